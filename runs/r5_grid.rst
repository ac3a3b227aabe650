Run r5: doubled M7 straps, to global route
==========================================

Run r4's settings with the power grid of commit 6d44485: M7 straps of 1.088 um
every 5.4 um for each net, in place of 0.544 um every 10.8 um, and no separate
grid over the tag macros. Synthesis is run r4's (the netlist of record). This
is the database that the grid change reaches through the whole flow, saved at
global route for the router.

Static drop
-----------

Run r3's whole sign-off run put the worst drop at the tag macros (3.22% on
VDD, 3.87% on VSS). Its drop scripts (one per supply, as sign-off wrote them,
with run r3's power of each instance and its source points) were run again on
run r4's placed cells under each candidate grid, with the sources moved onto
the new straps at the same M8 crossings. On run p5's placement, which carries
run r3's grid, the scripts came within 0.1 point of sign-off's figures.

=========================================  ===========  ===========
Grid                                       VDD drop     VSS drop
=========================================  ===========  ===========
run r3's grid, run p5's placed cells       3.16%        3.78%
tag grid: M5 and M6 every 1.08 um over     4.68%        6.53%
the tags, in place of the core straps
M7 straps twice as many (0.544 um, 5.4)    2.44%        2.91%
M7 straps twice as many, with tag grid     2.69%        2.79%
M7 straps twice as many and twice as wide  2.01%        2.58%
=========================================  ===========  ===========

Each tag macro draws 3.3 mW at the workload. Most of the drop lay along the
M7 straps between the M8 crossings, 10 to 20 um away, and the tag grid made it
worse because it took the core's M5 and M6 straps off the macros and reached
M7 at only a few places. The last row is the grid of this run. Sign-off has
not yet judged it on a routed database, so ``maia_mmb:ir`` stays open.

Placement, tree and global route
--------------------------------

===========================  ================  ================
Figure                       run r4            run r5
===========================  ================  ================
placed cells (no taps)       109,279           109,300
placed WNS, SS (ideal)       -0.6 ps           -0.5 ps
clk_core registers, tree     279.1-341.6 ps    294.7-342.4 ps
setup and hold, tree         +16.9 / +9.8 ps   +17.0 / +9.5 ps
setup and hold, global       +18.2 / +10.0 ps  +20.1 / +10.0 ps
route
cells after global route     119,147           119,441
cell area                    18,959.6 um2      19,011.7 um2
M2 and M3 usage              61.6%, 49.3%      62.3%, 50.0%
overflow                     none              none
===========================  ================  ================

The tree is read with placement parasitics and M5 clock wires, before the
tree's repair. Global route took 39 minutes on four threads, with other runs
on the machine.

First iteration of the detailed router
--------------------------------------

Eleven threads, with run r6's tree and global route sharing the machine:

==========  =========================  =========================
Progress    Run r4 (elapsed, count)    Run r5 (elapsed, count)
==========  =========================  =========================
30%         15:25, 8,824               18:29, 9,087
50%         30:43, 8,824               32:22, 9,087
60%         50:58, 16,910              48:51, 17,057
==========  =========================  =========================

The grid does not change the router's work. The route was stopped at 60% to
give the machine to run r6, at 34.0 GB. The global route database
(``5_1_grt.odb``) is kept for a full route.
