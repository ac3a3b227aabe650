Runs r7 and r8: plain root nets and single-cut grid stacks
==========================================================

Run r6's first router iteration took 79 minutes and 43.4 GB and still left
32,561 violations, so a route to the router's end did not fit in a session.
This record reads run r3's violation report (the only complete report of a
first iteration; run r6's route was stopped in its second) against the clock
trees and the power grid, and judges two fixes at global route and by the
router's first iteration.

Restarting the router
---------------------

A route that is stopped at a session's end would only be useful if the
router could take it up again. Run r3c copied run r3's one-iteration database
(``5_2_route.odb``) into a new variant as its global route database and
started the router on it with twelve threads. The router assigned tracks to
every guide again and began its first iteration from zero violations, with
the old wires in place as obstacles: seven flop pins had no access point left
(DRT-1231), and the iteration reached its 20% mark after about 14 minutes,
against run r3's 30% mark at 9 minutes from a clean start. The run was
stopped. A route therefore has to run to the router's end in one session.

Reading run r3's violations
---------------------------

The report lists each violation with the nets it touches. Two groups stand
out against their share of the design:

- The tree builder gives the root net of each tree a non-default rule of
  double spacing. Each clock gate and free-branch buffer roots a tree of its
  own, so run r6 has 528 such root nets, and one more at the top of the core
  tree, spread among the cells. 3,198 violations touched a root net (7.5% of
  42,737), 1,729 of them on M4, 568 on M3 and 479 on M5.
- The grid joins the M2 rails to every M5 strap by a stack of V2, V3 and V4
  vias. pdngen sizes each cut array to the crossing, which gave three V2 cuts
  and a 0.1 um wide M3 landing at every rail, so that the strap pair's
  column of M3 tracks is taken over its whole height. Counted by their
  distance east of the strap pair's west edge, modulo the 5.4 um pitch, M3
  violations numbered 1,820 in the 0.2 um bin at the straps against about 200
  in each bin elsewhere, and M4 violations 739 against about 110.

Runs
----

Both runs start from run r6's placed database (netlist without the six
complex gates, commit 1d36898) and keep its settings otherwise.

- Run r7 builds the trees again with ``-apply_ndr none``, so that the root
  nets route with the default rule.
- Run r8 does the same, and first builds the grid again on the placed
  database (``pdngen -ripup``, then ``flow/pdn.tcl`` with
  ``add_pdn_connect -max_columns 1`` on the M2 to M5 connection). Each stack
  then has one cut a layer and a 0.04 um M3 landing. The cells, the rails and
  the straps are unchanged, so placement is not run again; a flow from the
  floorplan builds this grid before placement, which does not read the
  straps.

Sign-off's drop script, run on run r4's placed database with run r3's power
as in the power grid section of the flow chapter, gave 2.01% on VDD and
2.58% on VSS with the single-cut stacks, the same as with three cuts: each
stack carries about 8 uA.

=============================  ================  ================  ================
Figure                         run r6            run r7            run r8
=============================  ================  ================  ================
tree stage, setup and hold     -4.0 / +9.6 ps    -4.0 / +9.6 ps    -4.0 / +9.6 ps
clk_core registers, tree       266.4-342.6 ps    266.4-342.6 ps    266.4-342.6 ps
setup and hold, global route   +13.4 / +10.0 ps  +19.0 / +10.0 ps  +20.1 / +10.0 ps
cells after global route       114,322           114,265           114,226
cell area, global route        19,378.5 um2      19,361.6 um2      19,359.4 um2
M3 resources                   \-                894,247           917,089
M2 and M3 usage                62.0%, 48.9%      61.8%, 48.2%      61.9%, 47.7%
overflow                       none              none              none
=============================  ================  ================  ================

The tree is read with placement parasitics, so the wire rule does not change
its figures. The tree stage took 10 minutes and global route 16 to 17, on
seven threads each with both runs side by side.

A third variant was meant to let clock wires use M2 and M3. It was stopped
during global route and is not counted: the flow sets the routing layers at
the floorplan, so ``MIN_CLK_ROUTING_LAYER`` given at a later stage did not
change anything.

First iteration of the detailed router, run r8
----------------------------------------------

Fourteen threads; the stopped third variant's global route (seven threads)
shared the machine for the first eleven minutes.

==========  =========================  =========================
Progress    Run r6 (elapsed, count)    Run r8 (elapsed, count)
==========  =========================  =========================
pin access  15 s                       13 s
30%         11:52, 6,906               3:01, 4,423
60%         37:37, 13,531              6:39, 8,686
80%         56:48, 16,383              9:23, 10,924
end of      78:41, 32,561              12:00, 26,678
iteration
peak        43.4 GB                    20.0 GB
memory
==========  =========================  =========================

The iteration ran six and a half times faster than run r6's, at less than
half the memory, and ended with 18% fewer violations. Run r7 was not routed,
so the share of each change in the speed is not known. The counts by type
and layer:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    417      0    184      0     42      0      4      0
   EOL                  0    481      0     98      0    270      0     10      0      1      0      0
   Metal Spacing       66    442      0    808      0    816      0     37      0      6      0      6
   Recheck             39   7065      0   4815      0   1515      0    198      0     24      0      0
   Short                0   1248     62    435     14    734     32    168     11     78      0      0
   eolKeepOut           0   3906      0    496      0   2081      0     66      0      3      0      0

M3 metal spacing fell from 1,827 to 808 and M4 metal spacing from 1,783 to
816. The single-cut stacks moved part of the grid's share from M3 to M4:
3,254 of the 4,927 M4 violations lie within 0.2 um of a strap pair's
column, and 2,833 touch a supply net, at the small single-cut M4 landings.

Detailed route to the router's end, run r8
------------------------------------------

Run r8's global route database was then routed with the stock settings (up
to 64 iterations, antenna repair after the route), fourteen threads, with
the machine otherwise idle for the first 27 minutes and a CI run of eight
threads sharing it for the last five:

=========  ==========  ===========
Iteration  Elapsed     Violations
=========  ==========  ===========
0          11:05       26,678
1          12:58       2,182
2          4:33        948
3          1:30        3
4          0:05        0
=========  ==========  ===========

The stage took 33 minutes 7 seconds with pin access and the antenna check,
at a peak of 22.1 GB, and ended with no violation and no antenna violation.
The route has 908,946 um of wire (M2 138,297, M3 263,247, M4 292,724, M5
88,941, M6 122,274, M7 3,462) and 1,264,861 vias.

Finishing and the whole sign-off run, run r8
--------------------------------------------

The ECO rounds of ``make finish`` were started on the clean route. The shift
round repaired 9 slew violations with 9 buffers, found no setup or hold
violation, and marked 30 nets for routing. Its router, given those nets among
the kept wires, assigned tracks to all 1,345,990 guides again and counted
1,453,395 violations at its 30% mark and 3,207,445 at 80%, so it was
stopped (see run r8e for the rounds as they now stand). Run r8 was finished
without ECO rounds: fill cells, final report (12 minutes) and GDS (1 minute).

Final report, extracted parasitics at both corners:

=============================  =====================================
Figure                         run r8
=============================  =====================================
cells (no taps, caps, fill)    114,226, of them 13,415 buffers
cell area, utilization         19,359.5 um2, 60.7%
SLVT share                     19.6%
clk_core setup at SS           -8.0 ps, TNS -20.8 ps, 8 endpoints
clk_core hold at FF            +3.5 ps
rx_clk_0..3 setup, hold        +63.4 ps, +5.9 ps or more
pclk setup, hold               +93.0 ps, +9.0 ps
clk_core registers at SS       258.1 to 331.6 ps (73.5 ps spread)
clk_core macros at SS          261.0 to 304.3 ps
=============================  =====================================

The whole sign-off run (``signoff run signoff/maia_mmb.toml -D variant=r8``,
eight jobs, with the views of run r8 committed first) took 110 minutes,
sharing the machine with run r8e's ECO rounds and a CI run, and ended in
``SIGNOFF FAIL``:

- passed: lock, size, placement, design, grid, equiv, bench, coverage,
  macros, parasitics, corners, gatesim, power, mutants, exceptions,
  constrained, sdc, goals (the die of 46,875 um2);
- failed: rtl. The final netlist did not match the RTL: 2,900 of 23,781
  registers' next states differ (``u_cache.fill_drop_entry[0]`` and on),
  the ``waddr_in[0]`` inputs of both WCB macros are unmatched, 40 registers
  of the RTL (``u_lookup.a4_allocate_line[28]`` and on) and 4 of the netlist
  (``u_cache.select_step[2]`` and three in ``u_csr``) have no partner, and
  ``u_axi_if.arready_q`` is undecided. Run r3's netlist passed this check.
  Run r8's netlist is run r6's synthesis without the six complex gates; the
  equiv check (final against synthesized netlist) and gate simulation of
  every bench run pass on it. Whether synthesis merged registers that the
  check then cannot pair, or the netlist differs, has not been read yet;
- failed: record, since ``runs/signoff.csv`` holds run r3's figures (cell
  area 19,359 against 18,219 um2, power 101.4 against 94.9 mW);
- passed apart from a pending row with nothing left under it: rebuilt,
  structure, crossings, lvs, ir (2.00% on VDD and 2.63% on VSS), routing;
- open: slack (setup -8.0 ps at SS in func on 8 endpoints, the worst from
  ``u_tracker/tag_write_entry[0]`` to the enable of ``u_cache/g_valid[0]``'s
  clock gate; hold and removal pass in both modes), electrical (slew over
  0.32 ns on 83 pins at SS, the worst 0.794 ns at ``u_lane3/_4868_/A2`` on the
  ``scan_mode`` net), clocks (70.0 ps of clock slew at TT against 60 on 10 of
  23,697 pins, nine of them on one leaf of ``u_wcb/g_entry[19]``'s mask gate),
  drc (M7.W.2, the widest M7 of 0.64 um, at 84 places: the 1.088 um M7
  straps; the other DRC items pass).

The ``scan_mode`` net reaches every lane from its port. The flow holds it
constant, so repair never buffered it, and sign-off judges its slew. The
leaf behind the clock slew has nine flops spread 32 x 15 um, driven from a
BUFx24 at its corner.

ECO rounds, run r8e
-------------------

Run r8e takes run r8's fill-stage database through the ECO rounds as
``flow/eco.tcl`` and ``make eco`` now run them: each mode's round frees
``scan_en`` and ``scan_mode`` for the slew repair, and the last round
destroys every signal net's wires and routes the block again. Eight threads,
with run r8's sign-off run and a CI run sharing the machine.

- Shift round (14 minutes 29 seconds): 10 slew violations repaired with 12
  buffers, among them the ``scan_mode`` net's; no setup or hold violation;
  38 nets touched, not routed.
- Functional round (56 minutes): setup missed on 8 endpoints, 7 cells
  resized, 3 of them up and 4 to a faster threshold voltage; 12 hold buffers
  on 10 endpoints; 46 nets touched, then the wires of all 113,355 signal
  nets destroyed and the block routed again: 26,648, 2,049, 824, 4 and 0
  violations after iterations 0 to 4, no antenna violation.
- Final report (15 minutes): 114,250 cells, 19,361.7 um2, setup -0.4 ps at
  SS on 2 endpoints (TNS -0.5 ps), hold +5.4 ps at FF, clk_core registers
  257.3 to 333.0 ps at SS.

The functional round had repaired setup to +1.2 ps with the old wires, and
the new route took 1.6 ps of it. The rounds now keep a setup margin of 10
ps (``ECO_SETUP_MARGIN``).

Threshold-voltage ECO and narrower M7 straps, run r8f
-----------------------------------------------------

``flow/eco_vt.tcl`` (``make eco-vt``, run by ``make finish`` after the final
report) reads the final report's parasitics, repairs setup with a 5 ps
margin by threshold-voltage swaps alone, and checks that no instance moved,
changed its footprint, appeared or went away, so the route stands. Its first
run crashed in the global router's callback on the first swap; with the
global router's incremental mode opened around the repair it ran. On run
r8e's database it swapped one cell (``u_tracker/place14806``, a BUFx6f, to
SLVT) and took setup at SS from -0.4 ps to +12.1 ps, hold at FF staying
+5.4 ps. Closing the incremental global route after the repair, however,
took the wires off the two nets of the swapped buffer, which sign-off's LVS
of run r8f found open. A test on run r8e's database showed the wires still
there after an odb swap and gone after ``global_route -end_incremental``;
without that call the resizer's own swap still took them off. The script
now runs in two steps: the first chooses the swaps with the resizer and
writes them to a file, and the second makes them with odb alone on the
routed database and fails if any net loses its wires. Run r8g is run r8f
made so: one swap chosen and made, every wired net kept its wires.

Sign-off on run r8f, layout and timing checks (``--only`` lock, rebuilt,
size, placement, structure, design, grid, crossings, lvs, macros,
electrical, parasitics, slack, corners, gatesim, power, ir, routing, drc,
clocks, sdc, constrained, exceptions, goals; ten jobs):

- electrical, slack and drc now pass: no pin over the slew limit, setup and
  hold met in both modes at every corner, and no M7 wider than 0.64 um;
- ir passes with the narrower straps: 2.34% on VDD and 2.76% on VSS;
- lock, rebuilt (the views of run r8f), size, placement, structure, design,
  grid, crossings, macros, corners, gatesim, power, exceptions, constrained
  and sdc pass;
- clocks stays open: 70.7 ps of clock slew at TT on the same 10 pins, since
  run r8f keeps run r8's tree;
- routing had not ended when this record was written, and is expected to
  fail on the two open nets;
- lvs and parasitics fail on the two nets that the swap left open
  (``u_tracker/net14805`` and ``u_tracker/net14809``), which run r8g routes.


Run r8f is that database with the power grid of ``flow/pdn.tcl`` built again
(``pdngen -ripup``, then the grid with 0.64 um M7 straps), followed by the
final report (15 minutes), the GDS and the views. Its final report gives
setup +13.8 ps at SS and hold +5.4 ps at FF for clk_core, 114,250 cells, and
clk_core registers at 257.2 to 332.4 ps at SS.

Leaf clusters within 25 um, run r10 (tree only)
-----------------------------------------------

Run r10 builds the trees again on run r8's placed database with
``-sink_clustering_max_diameter 25`` added, to judge the change at the tree
stage before a routed run does. With placement parasitics and M5 clock
wires:

=============================  ================  ================
Figure                         run r8            run r10
=============================  ================  ================
cells after the tree           113,480           113,657
buffers                        12,669            12,888
clk_core registers             266.4-342.6 ps    262.9-338.8 ps
clk_core macros                273.1-316.8 ps    259.6-326.4 ps
setup at SS, hold at FF        -4.0 / +9.6 ps    +15.8 / +8.0 ps
=============================  ================  ================

All of clk_core's sinks then spread over 79.2 ps (259.6 to 338.8 ps) at
this stage, against 80 ps. Run r8's spread fell by 2.8 ps from the tree to
the route, but this margin is small, and the routed figure is still to be
read.

Run r8g's final report gives setup +12.0 ps at SS and hold +5.4 ps at FF
for clk_core, and sign-off's lvs and parasitics checks pass on it (7 of 7
and 3 of 3 items), so the two nets keep their wires.
