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
threads sharing it for the last six:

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
