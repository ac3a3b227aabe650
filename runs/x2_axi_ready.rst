Run x2: the AXI4 ready ECO of release 1.1, with the fixes of run x1
===================================================================

Run x2 is the ECO of release 1.1 (interface chapter, Address slot) made again
with the two fixes that run x1's sign-off asked for: the patch reuses only
nets that it can trust, and the ECO stage sizes the new cells (flow chapter,
Functional ECO). It ran on an idle fifteen-core machine at the pinned
fourteen threads, from an empty build folder, with the commands that ``make
signoff`` runs:

- ``make finish`` (the base, release 1.0.1), 03:19 to 05:07 (1 h 48 min). Its
  final report equals run r14's: 114,057 cells, 19,337.4 um2, setup +7.9 ps
  at SS and hold +4.0 ps at FF, clk_core 264.4 to 337.2 ps at SS. This is
  the start of the ECO, release 1.0.1's final database rebuilt.
- ``make eco-synth`` beside it (the patched RTL's synthesis, 3 min).
- ``make eco-patch`` and the ECO stage and final steps that it calls.

The first pass of the ECO, from 05:07, took a whole new synthesis of the
patched copy under ``build/eco/axi_ready/rtl``. Sign-off's equivalence check
on its database (``signoff run ... --only rtl,equiv,gatesim``, before the
threshold-voltage round) passed ``rtl`` (7 of 7 items, 1,633 s) and
``gatesim`` (24 of 24), but left 34 registers of the link transmitter
(``u_link_tx.high_sum``) undecided. That synthesis differed from the base's
in every unit, since Yosys names cells after their source path and line and
numbers them across the design, and the names set the order in which the
mapper takes them; with the same relative file names, seven units still
differed. The pass was stopped in its final report, and ``make eco-synth``
now synthesizes the copy under the base's file names and takes every unit
whose RTL the patches leave alone from the base's synthesis
(``scripts/eco_splice.py``: ``u_axi_if`` and ``u_csr`` anew, 27 modules from
the base). The second pass, from 05:49, is the run recorded below. A check
of the recipe, ``make eco-synth`` in a fresh checkout of commit 0745d69 with
a plain build folder and only the base's netlist in it, wrote the same
``1_2_yosys.v`` byte for byte and the same ``1_synth.odb``.

The patch
---------

``scripts/eco_patch.py`` (``build/flow/reports/asap7/maia_mmb/axi_ready/eco_patch.txt``):

==========================  ==========================================================
Change                      Cells
==========================  ==========================================================
``axi_arready``             rebuilt: ``arready_q & rst_n & ~awready_q``
``axi_awready``             rebuilt: ``awready_q & rst_n``
``read_accept``,            rebuilt from the new readies
``write_accept``
``awready_q``               input reconnected: ``axi_awvalid & write_ready_next``, with
                            ``write_ready_next`` copied whole, down to register outputs
                            and named nets (the lookup's window and tracker counts)
``beat_count[2:0]``,        inputs reconnected, since they read ``write_accept``
``complete``
``read_valid``,             inputs reconnected to the rebuilt ``read_accept`` and
``write_valid``             ``write_accept``
``apb_prdata[1:0]``         inputs reconnected: the ID's two changed bits
==========================  ==========================================================

Three registers that synthesis leaves unnamed (``u_csr``) were paired by the
values at their inputs. With reuse limited to trusted nets the patch is 150
cells (run x1: 29), most of them the copy of the write path's readiness in
``u_lookup`` (77 cells), which run x1 had taken from unnamed nets of the
base.

==========================  ===========  ===========================================
Figure                      Run x2       Run x1
==========================  ===========  ===========================================
cells added by the patch    150          29
cells added by the sizing   2            none (no sizing)
cells resized (sizing)      1            none
cells removed (no load)     41           27
nets whose pins changed     305          87
cells moved                 0            0
==========================  ===========  ===========================================

The sizing step (``repair_timing`` on the new cells only, functional
constraints, placement parasitics) found the worst path through a new cell
at +3.7 ps: ``axi_arvalid`` through the input buffers and the new AND2x2
that drives ``read_accept`` (81.2 ps, four loads, 14.1 fF) into the lookup's
slot logic and ``arready_q``. It swapped that AND2 to SLVT (55.2 ps) and
buffered one net with two buffers, which left the path at +33.7 ps with
the same parasitics. Every other cell and net was dont_touch, so the
endpoints elsewhere that the step's margin of 20 ps also counted were left
as they were.

Where the new cells landed: 25 cells in ``u_axi_if`` at the east edge (x =
174 to 252 um, y = 119 to 141 um) among the AXI registers; 48 in ``u_csr``
at the north-west corner (x = 19 to 29 um, y = 171 to 181 um) beside the
APB read data registers; 77 in ``u_lookup`` spread along a band from x = 56
to 245 um at y = 121 to 141 um, between the lookup's counters on the west
and the AXI registers on the east; the two repair buffers at x = 167 um, y
= 131 um. The detailed placer moved no new cell more than 2.0 um from where
the patch put it.

Stages
------

=======================================  ===========  ==================================
Stage                                    Elapsed      Figures
=======================================  ===========  ==================================
base flow to GDS (``make finish``)       1 h 48 min   equal to run r14
incremental synthesis (second pass)      8 min        the patched copy, then the splice
                                                      and its database
patch (``scripts/eco_patch.py``)         1.3 min      150 cells, 9 pins, 4 nets rebuilt
ECO stage (``flow/eco_patch.tcl``)       13 min       sizing: 2 buffers, 1 VT swap; 305
                                                      nets routed; detailed route 8.3 min,
                                                      607, 10, 10 and 0 violations, peak
                                                      24.2 GB; no antenna violation
final report, threshold-voltage round,   22 min       no swap chosen
final report and GDS, picture
=======================================  ===========  ==================================

The detailed router again took the whole block's pin access and its first
iteration over every region, so the stage's time is mostly the router's own.

Final database
--------------

The flow's final report (``6_final_figures.rpt``) of run x2 against run
r14's:

=============================  ==================  ==================
Figure                         Run x2              Run r14
=============================  ==================  ==================
cells (no taps, end caps,      114,168             114,057
fill)
buffers                        13,312              13,305
cell area                      19,347.1 um2        19,337.4 um2
utilization                    60.6%               60.6%
SLVT share                     19.6%               19.6%
setup at SS, clk_core          +7.7 ps             +7.9 ps
hold at FF, clk_core           +4.0 ps             +4.0 ps
=============================  ==================  ==================

In both, the flow's worst setup path at SS is ``axi_rready`` into
``arready_q`` through the lookup's slot logic, an AXI4 input path that the
ECO does not touch. Its cells are the same in both; it reads 0.2 ps worse in
run x2, which comes from its nets' parasitics and was not looked into
further.

Sign-off
--------

Run x2's whole sign-off run, the ECO configuration's run of record, on its
final database (commit b25b653's configuration without its [[rebuilt]]
entries, which came after; 06:25 to 07:24, 59 min, eleven jobs, beside
``make views``)::

   signoff run signoff/maia_mmb_axi_ready.toml -D variant=axi_ready --out build/signoff_axi_ready -j 11 --record

ended in::

   SIGNOFF PASS maia_mmb_axi_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the configuration's 16 figures into ``runs/signoff.csv`` under the
name ``maia_mmb_axi_ready`` (release 1.0.1's rows, ``maia_mmb``, stay as
they were). The checks that run x1 failed:

- equiv: 6 of 6 items (706 s), against the incremental synthesis. On the
  first pass's database, against the whole new synthesis, it had left 34
  registers undecided.
- rtl: 7 of 7 items (2,550 s); 148 of 72,856 compare points rest on the
  random cycles (``u_crc_check.high_sum``), as in release 1.0.1.
- gatesim: 24 of 24 items.
- goals: 8 of 8 items, each figure within the goal set before the run
  (152 cells added, 41 removed, none moved, 397 nets rerouted at most).
- frozen: 7 of 7 items (ports, pins, pin order, outline, placement with the
  41 listed removals, clock tree, and the rest).
- record: not applicable, since this run wrote it.

The other checks passed as in release 1.0.1: bench 20 of 20, coverage,
mutants (28 of 30 and 19 of 20 caught; survivors listed in the verification
chapter, Limits of the bench), drc, lvs, crossings, grid, ir, power,
electrical, parasitics, slack, corners, clocks, sdc, constrained,
exceptions, macros, routing, placement, structure, size and design.

=========================  ==================  ==================
Figure (sign-off)          Run x2              Run r14
=========================  ==================  ==================
setup slack, SS            +13.2 ps            +12.8 ps
hold slack, FF             +4.0 ps             +4.0 ps
synthesized cells          108,037             108,117
cell area                  19,347.1 um2        19,337.4 um2
wire length                907,646 um          906,195 um
power at TT, workload      100.96 mW           100.97 mW
timed endpoints            98,548              98,548
=========================  ==================  ==================

Own scripts
-----------

``make own-checks FLOW_VARIANT=axi_ready SIGNOFF_OUT=build/signoff_axi_ready``
with the patched RTL for the four-state check and the base's scan chain
report (the ECO adds no flop), 07:23 to 07:38, status 0:

- ``make clock-report``: CLOCK REPORT PASSED at SS and FF; clk_core 264.4 to
  337.2 ps and 72.8 ps of skew at SS over 19,068 sinks, as in release 1.0.1;
  pclk 69.7 to 73.0 ps (release 1.0.1: 69.3 to 72.5 ps). Its bad case failed
  as it must.
- ``make gray-report``: GRAY REPORT PASSED at both corners, 127.5 ps of
  datapath and 90.5 ps of skew at most at SS; its bad case failed as it must.
- ``make gate-slew``: 433 clock gates and 14 macro clock pins, 47.7 ps at
  most at TT, GATE SLEW PASSED.
- ``make scan-shift``: SCAN SHIFT PASS on all 32 chains of the ECO's final
  netlist; its bad case (chain 26) failed as it must.
- ``make fourstate`` on the patched RTL: FOURSTATE PASS.
- ``make formal-inflight``: proved; its bad case failed as it must.
- ``make check-floorplan`` on the ECO's final database: FLOORPLAN CHECK
  PASSED.

``make port-paths`` beside the sign-off run: ``PORT PATHS PASS: no path from
any of 603 input ports to any of 341 output ports``. Its bad case, release
1.0.1's database, failed as it must with ``PORT PATHS: axi_arvalid to
axi_awready``.

``make views`` on run x2's database, beside the sign-off run (06:25 to
06:53): every view written, both SDC views read alone in OpenSTA. ``make
eco-views-commit`` copied them into ``views/1.1``; the LEF equals release
1.0.1's byte for byte. ``make scan-handoff`` on run x2's database wrote the
same 32 chains and 23,677 flops as release 1.0.1's hand-off.

Worst paths
-----------

Setup at SS, functional mode, from the run's ``timing/func/SS/setup.rpt``:

=======  ======================================  ======================================
Slack    Startpoint                              Endpoint
=======  ======================================  ======================================
0.0132   ``u_tracker/tag_write_entry[0]``        ``u_rob/slot_owned[44]``
0.0138   ``u_tracker/tag_write_entry[0]``        ``u_rob/slot_owned[28]`` and ``[12]``
0.0153   ``u_tracker/tag_write_entry[0]``        ``u_rob/slot_owned[36]``
=======  ======================================  ======================================

The combinational arc, release 1.0.1's worst path at +12.8 ps, is gone, so
the worst setup path is release 1.0.1's second, the tracker's tag write
pointer into the ROB slot that the new ticket owns (20 cells in
``u_tracker``, six in ``u_rob``; run r14's record, Worst paths), at the same
+13.2 ps. No path through a new cell is among the worst. Hold at FF is
release 1.0.1's worst path, ``u_wcb/g_entry[14].line_field[0]`` to
``u_wcb/g_entry[12].line_field[1]``, at +4.0 ps.

The AXI4 port slacks (``make port-budget FLOW_VARIANT=axi_ready`` with this
run's ``SS.spef``; integration notes, Release 1.1): inputs +25.5 ps at SS
(``axi_rready`` to ``arready_q``, release 1.0.1: +12.8 ps on the arc),
outputs +177.1 ps (release 1.0.1: +12.8 ps), input hold +9.9 ps at FF
(``axi_wvalid`` to ``complete``, release 1.0.1: +17.0 ps). The input hold
margin is the one given back: the ECO reconnects ``complete``'s input to new
logic with fewer stages from ``axi_wvalid``.

Release run
-----------

After the record run wrote ``runs/signoff.csv`` and ``make
eco-views-commit`` wrote ``views/1.1``, with the [[rebuilt]] entries added
to the configuration (commit b25b653) and ``build`` holding run x2's
database and views, 07:25 to 08:24 (59 min, ten jobs, beside the own
scripts until 07:38)::

   signoff run signoff/maia_mmb_axi_ready.toml -D variant=axi_ready --release --out build/signoff_axi_ready_release -j 10

ended in::

   SIGNOFF PASS maia_mmb_axi_ready: 31 passed; not applicable: antenna, levels, faults

Its record check compared 18 figures with the rows that the record run had
written and passed, its rebuilt check found the seven views of
``views/1.1`` equal to those in ``build/views_axi_ready``, and its lock
check passed against the locked limits.

Not run: ``make signoff`` from a clean checkout as one command (listed in
``signoff/pending``). Release 1.0.1's own rebuild and sign-off from a clean
checkout is run r16.
