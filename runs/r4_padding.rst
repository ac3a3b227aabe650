Run r4: padded placement, judged at global route and by the router's first iteration
====================================================================================

Run r3's detailed router left 42,737 violations after its first iteration,
spread over the whole cell area. Read against run r3's placement in 10 um
tiles, they grew with the cells' local density and pin density, from 0.25 per
um2 in tiles 10 to 20% full to 1.5 in tiles over 70% (correlation 0.69
with cell area and 0.65 with pin count, over 357 tiles), and in 40,424 places
two cells abutted. Run r4 put every fix that this reading justified into one
run, on the frozen netlist (the same netlist as variant ``base``, rebuilt by
synthesis) and the hooks of commit 6d44485, except for its power grid:

- a site of padding on each side of every cell in global and detailed
  placement;
- global-route adjustments of 0.65 on M2, 0.50 on M3 and 0.15 on M4 to M7;
- repair margins of 20 ps (setup), 10 ps (hold) and 20% (slew and
  capacitance);
- the tree's BUFx24 root and BUFx16f trunk;
- the flow's hold bounds of the shift mode on the receive inputs and resets.

Its grid had a separate grid over the tag macros (M5 and M6 straps every 1.08
um), which raised the estimated drop there and was replaced before run r5 (see
the power grid section of the flow chapter). The M5 and M6 straps do not
change placement, so run r4 stands for run r5 at the router.

Placement, tree and global route
--------------------------------

===========================  ================  ================
Figure                       run p5 / r3       run r4
===========================  ================  ================
placed cells (no taps)       109,037           109,279
abutting cell pairs          40,424            0
10 um tiles, 90th pct. full  62%               58%
10 um tiles, fullest         75%               66%
placed WNS, SS (ideal)       +7.5 ps           -0.6 ps
clk_core sinks after tree    284.1-357.5 ps    279.1-341.6 ps
                             (r2)
setup and hold, tree         +0.4 / +9.9 ps    +16.9 / +9.8 ps
setup and hold, global       +0.5 / +10 ps     +18.2 / +10.0 ps
route
cells after global route     117,796           119,147
utilization                  58.1% (routed)    59.8%
M2 and M3 usage              52.7%, 41.6%      61.6%, 49.3%
overflow                     none              none
===========================  ================  ================

Usage is of the derated resources, which are smaller on M2 and M3 in run r4.
Global placement took 13 minutes, the tree 11 and global route 27 (eight
threads).

First iteration of the detailed router
--------------------------------------

Twelve threads, against run r3's fourteen. The router's progress marks:

==========  =========================  =========================
Progress    Run r3 (elapsed, count)    Run r4 (elapsed, count)
==========  =========================  =========================
pin access  6 min 48 s                 21 s
30%         9:11, 9,082                15:25, 8,824
60%         27:30, 17,731              50:58, 16,910
100%        63:33, 27,294              \-
==========  =========================  =========================

Pin access became twenty times faster, since no two cells' pins now meet, but
the iteration itself left 3 to 5% fewer violations at the same marks. The
elapsed times of run r4 are not comparable, because global route and
placement of run r5 and r6 shared the machine. The route was stopped at 60%,
since the count already showed that padding and the adjustments do not bring
the first iteration near the 10,000 violations at which later iterations
converge quickly. Its peak memory at that point was 33.5 GB.

The density reading was therefore not the cause. The violations of run r3 on
M2 were then counted by the cell under them (17,288 of them lie on a cell),
which showed them gathered on a few complex gates with many pins in a narrow
footprint:

==============  ===========  ==========  =================
Master          violations   cells       violations a cell
==============  ===========  ==========  =================
SDFHx1          5,564        23,677      0.23
OA211x2         4,656        10,410      0.45
AO221x1         478          304         1.57
OA33x2          560          440         1.27
AO33x2          91           82          1.11
OA222x2         84           128         0.66
AO32x1          365          657         0.56
NAND2x1         640          12,060      0.05
INVx1           255          15,145      0.02
==============  ===========  ==========  =================

Run r6 takes those six gates out of synthesis and repair.
