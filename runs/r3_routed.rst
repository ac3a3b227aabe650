Run r3: global route with room on M2 and M3, routed and streamed
================================================================

The clock tree database of run r2, routed globally again with
``flow/grt_pre.tcl`` (commit c72a5f4), which sets the adjustments to 0.50 on
M2, 0.40 on M3 and 0.25 on M4 to M7 in place of the platform's 0.25 on every
layer. Twelve threads.

=========  ===========================  ===========================
Layer      Demand, run r2 (usage)       Demand, run r3 (usage)
=========  ===========================  ===========================
M2         443,900 (47.4%)              326,750 (52.7%)
M3         485,346 (36.1%)              429,098 (41.6%)
M4         342,355 (33.2%)              403,953 (39.2%)
M5         86,523 (8.0%)                147,488 (13.7%)
M6         144,241 (19.0%)              193,806 (25.5%)
M7         2,341 (0.3%)                 6,892 (0.9%)
=========  ===========================  ===========================

Usage is of the derated resources, which are smaller on M2 and M3 in run r3.
No layer overflowed in either run, and the incremental routes after repair
wrote no congestion report. A quarter of the M2 demand moved up to M4 to M7,
and the wire grew only from 1,081,426 um to 1,082,381 um.

Repair at global route found 1,084 setup endpoints (1,768 in run r2), ended at
+0.51 ps, and added 495 hold buffers; the stage took 35 minutes and left
117,796 cells.

Detailed route
--------------

The first start, on twelve threads in an earlier session, was stopped halfway
through the first iteration when that session ended. At the same marks it ran
well ahead of run r2's:

==========  ===============================  ===============================
Progress    Run r2 (elapsed, violations)     Run r3 (elapsed, violations)
==========  ===============================  ===============================
30%         17:30, 11,171                    12:58, 9,082
50%         33:10, 11,171                    20:59, 9,082
==========  ===============================  ===============================

Run r2's second iteration had done a tenth of its work in 18 minutes, so a
routed database at the router's own end was out of reach in one session. The
run was therefore routed for one iteration only, so that the whole level could
be streamed and judged however dirty: ``DETAILED_ROUTE_END_ITERATION=0`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on make's command line, fourteen threads.
(A start with the value 1 ran into the second iteration, since the router
counts the end iteration in, and was stopped there.) The first iteration gives
the same result at twelve and fourteen threads.

The stage took 72 minutes (pin access 7, the iteration 64) and 42.4 GB at its
peak, and left 42,737 violations:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    597      0    447      0     51      0      9      0
   EOL                  0   1701      0    260      0    310      0     30      0     12      0      0
   Metal Spacing       60    886      0   2405      0   1460      0    344      0     72      0      1
   Recheck             47   8462      0   5280      0   1403      0    221      0     29      0      1
   Short                0   2800    126    824     40   1002     58    198     11    133      0      1
   eolKeepOut           0  10683      0   1060      0   1542      0    123      0     48      0      0

The wire is 862,903 um (M2 169,859, M3 265,203, M4 241,259, M5 73,817, M6
109,067, M7 3,696) with 1,346,398 vias. The violations lie all over the
standard-cell area, not in a few hot spots: in 50 um tiles, the densest is the
lane logic at the west edge (3,853 in the tile at x 0 to 50, y 50 to 100 um)
and the channel tiles by the macros hold a few hundred. Most are end-of-line
keep-outs and unfinished rechecks on M2, where the cells' pins are reached,
which the later iterations of the router exist to clear.

Finish
------

Fill, the final report with the extracted parasitics read at each corner (11
minutes) and the GDS took 14 minutes. The routed picture is
``doc/images/maia_mmb_routed.png``. The final report (``flow/final_report.tcl``):

::

   cells 117796 (no taps, end caps or fill), 11769 buffers, SLVT 19.3%, cell area 18219.4 um2, utilization 58.1%

   clock      corner check   WNS (ps)     TNS (ps)  failing
   clk_core   slow   setup      -33.5       -703.1       49
   rx_clk_0   slow   setup       18.2          0.0        0
   pclk       slow   setup      106.8          0.0        0
   clk_core   fast   hold        -7.4         -7.4        1
   rx_clk_0   fast   hold         4.9          0.0        0
   pclk       fast   hold        10.3          0.0        0

The other receive clocks meet setup by 52.0 ps or more and hold by 6.6 ps or
more. The worst ``clk_core`` path runs from ``u_lookup/tracker_join_entry[1]``
through the tracker's match into ``u_rob/ticket_ready[25]``; the global route
had met it. Two of its gates take 140.6 ps and 193.7 ps with loads under 1 fF
(excerpt below), which is the wire that the router left detoured or shorted,
so the routed slack is judged only once the route is clean:

::

        3    2.7   42.8   72.7  381.6 v u_lookup/tracker_join_entry[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       48   39.4   69.7   32.5  450.5 v u_tracker/place12490/Y (BUFx6f_ASAP7_75t_L)
        1    0.7   23.4  140.6  591.1 v u_tracker/_27191_/Y (OA211x2_ASAP7_75t_R)
       ...
       51   63.9   68.4   59.7 1293.7 ^ u_rob/place11058/Y (BUFx10_ASAP7_75t_L)
        1    0.6   27.4  193.7 1487.4 ^ u_rob/_28791_/Y (OA31x2_ASAP7_75t_SL)
                  27.4    0.0 1487.4 ^ u_rob/ticket_ready[25]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)

The project's own scripts on the final database, with the flow's extracted
parasitics (``make signoff-checks`` steps, run one by one):

::

   clock      corner   sinks   min (ps)   max (ps)  skew (ps)   limit (ps) verdict
   clk_core   slow     19066      265.3      360.5       95.2     350 / 80 FAIL (insertion, skew)
   rx_clk_3   slow      1122      140.2      156.5       16.4     350 / 80 PASS
   pclk       slow       155       67.0       70.7        3.7       - / 80 PASS
   clk_core   fast     19066      173.9      250.1       76.2       - / 80 PASS

   bus                    corner  bits  datapath (ps)  skew (ps)      limit verdict
   lane 1 read pointer    slow       5          120.5       91.4 1000 / 300 PASS

``make gray-report`` passes all eight buses at both corners (the worst row
above), and ``make gray-cases`` fails its bad case as it should. ``make
scan-shift`` shifts the pattern through all 32 chains of the final netlist
(23,677 flops, the longest chain 828). Its bad case first stopped with
``drives 0 scan inputs``: the routed netlist has hold buffers between a flop's
QN and the next SI, which the case's chain walk did not follow; it now walks
through buffers and delay cells, and the check then fails the broken chain 26
as it should. ``make fourstate`` passes, and ``make check-floorplan`` on the
final database passes every item (58.1% utilization, 1.400:1, 19.3% SLVT).
``make views`` wrote the GDS, LEF, Liberty at SS and FF (one corner a session),
netlist, SPEF and constraints.

Whole sign-off run
------------------

``signoff run signoff/maia_mmb.toml -D variant=r3 --out build/signoff_full -j
11 --record`` on the configuration of commit 120743c took 81 minutes and ended
``SIGNOFF FAIL``: 19 checks passed; structure, crossings, routing, ir, drc, lvs,
slack, clocks and electrical failed; frozen, antenna, rebuilt, levels, faults
and record do not apply. Its figures are in ``runs/signoff.csv``.

==============  ==============================================================
Check           Result
==============  ==============================================================
structure       constant ``axi_bresp[0]`` and ``axi_rresp[0]``; 24 unread
                inputs (``apb_pwdata[31:16]``, ``axi_araddr[3:0]``,
                ``axi_awaddr[3:0]``); all as the interface chapter makes them
crossings       12,380 crossings with no entry: the lanes' write pointers' top
                bit, which synthesis keeps in one register with the Gray
                pointer's top bit, the elastic-buffer words, and the register
                bank's held values
routing         36 of 40 items fail, 24,605 violations in sign-off's count
drc             14 of 17 items fail on the 99 windows drawn
lvs             2,171 shorts
slack           func: setup -33.5 ps (SS), hold -7.4 ps (FF); shift: hold
                -15.5 ps on 257 endpoints from ``rx_data_*`` into
                ``u_lane*/input_data`` and removal -22.0 ps from ``presetn``
clocks          slew 104.9 ps at TT on 101 ``u_wcb`` clock pins (60 allowed)
electrical      slew over 0.32 ns on 423 pins at SS, 301 at FF
ir              3.22% on VDD and 3.87% on VSS at ``u_cache/u_tag2``
==============  ==============================================================

The bench, coverage (98.2% of lines and branches), mutants (27 of 30 and 19
of 20), gate-level simulation of both netlists, equivalence, power (94.9 mW at
TT on the workload), the SDC checks, placement, macros and grid pass.

The structure and crossing misses are of the configuration, not the design:
the ``[[allow]]`` and ``[[crossing]]`` entries were added, and ``signoff run
--only crossings,structure`` on the same database then passed both (7 of 7 and
19 of 19 items). The others wait for a clean route; the shift-mode hold and
removal misses and the IR drop at the tag block need their own fixes, which
are listed in ``signoff/pending``.

Restart on the routed database
------------------------------

To learn whether the route can be carried on across sessions, the router was
started again on this run's routed database (copied as the global route of a
scratch variant, three iterations asked, fourteen threads). It did not carry
the routes on: it assigned tracks again, counted no violations at 10% of its
first iteration, reached that mark after 9 minutes against 3 to 5 for a fresh
start, and printed DRT-1231 (a pin without access point) for six flop pins.
It was stopped there. A route that runs past one session therefore needs
either fewer iterations' work (less crowding on M2 and M3 at placement) or an
ECO route that destroys only the wires of the nets in violation and keeps the
rest; neither has been tried.

Decision
--------

The whole level has been streamed and judged once. Before the next full
route: find why the first iteration leaves violations over the whole standard
cell area (pin access on M2 at the present cell density, and global-route
adjustments nearer to the 0.65 and 0.5 on the two lowest routing layers that
cut detailed routing time elsewhere), add straps or cuts over the tag block
for the IR drop, give the shift mode's ``rx_data_*`` inputs and ``presetn``
hold and removal repair in the flow, and take the ``clk_core`` tree's insertion
and skew down (stronger trunk buffers, as in trial h of run t1), each judged at
the tree or at global route first.
