Run r2: clock trees, routing and GDS of the frozen RTL
======================================================

The placed database of run p5 (RTL of commit 5f92e0a) through the clock tree,
global route and detailed route with the hooks of commit 01bc560, eight
threads for the tree and twelve for routing.

Clock tree
----------

Before the tree the hooks put 4,826 free ``clk_core`` flops on 80 buffers of
60 to 61 flops and each lane's 98 free flops on two, cloned 116 of the 253
``clk_core`` gates, and stitched all 23,677 scan flops into the 32 chains, at
most 828 flops a chain, with 110.8 mm of scan wire. The tree took 34 s, and
the stage 8.5 minutes in all. Every ``clk_core`` register now sits two levels
below a gate or free-branch buffer, and that level six levels below the root
(the gates of one small group five). The macros hang on their own buffers at
the gates' level, 4.0 to 34.4 um from the tree net that feeds them.

``make clock-report`` on the tree stage's database, placement parasitics with M5
clock wires:

::

   clock      corner   sinks   min (ps)   max (ps)  skew (ps)   limit (ps) verdict
   clk_core   slow     19066      284.1      357.5       73.4     350 / 80 FAIL (insertion)
   rx_clk_0   slow      1122      146.6      154.2        7.6     350 / 80 PASS
   pclk       slow       155       69.8       71.5        1.6       - / 80 PASS
   clk_core   fast     19066      184.1      236.6       52.6       - / 80 PASS

The other receive clocks are within 12.1 ps of skew and 158.8 ps of insertion.
``clk_core`` misses its insertion cap by 7.5 ps. The latest sinks are in
``u_cache`` and ``u_rob`` by the south edge, the farthest from the root pin, six
BUFx12 levels and the gate level from it; every branch has the same depth, so
the spread left is the top tree's wire.

Before repair the tree stage read -200.9 ps of setup on 397 ``clk_core``
endpoints, the cloned gates' enables among the worst, and hold misses of -37.9
ps at SS and -33.2 ps at FF (792 endpoints). Repair ended with setup met at
+0.4 ps and hold at +9.9 ps (FF) after 2,183 hold buffers, against 15,996 in
run r1, with 117,142 cells, 11,122 buffers, 19.3% SLVT, 18,149.5 um2 of cells
and 58.0% utilization.

Global route
------------

Global routing to M7 ended with no overflow on any layer, 25.4% of the derated
resources used (M2 47.4%, M3 36.1%, M4 33.2%, M5 8.0%, M6 19.0%, M7 0.3%) and
1,081,426 um of wire. Repair then met setup at +0.14 ps after working through
1,768 endpoints whose worst were ``scan_en`` paths under the flow's 1,000 ps
bound (``-19.3 ps`` at ``u_lane0/read_hold_count[0]/SE``), and added 345 hold
buffers. The incremental routes after repair wrote no congestion report. The
stage took 42 minutes, 21 of them in setup repair. The design then had 117,688
cells.

Detailed route
--------------

Detailed routing ran on twelve threads. The pin access took 10 minutes and the
first iteration 1 hour 46 minutes, ending with 51,800 violations and 865,081 um
of wire, in 38.6 GB of memory (41.7 GB at its peak), mostly on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   2639      0    515      0    286      0     25
   Metal Spacing       53   1278      0   3037      0   1290      0    278
   Recheck             47   8660      0   5560      0   1374      0    178
   Short                0   5222    254   1436     36    865     52     95
   eolKeepOut           0  13851      0   1923      0   1389      0    114

The second iteration reached 10% after 18 minutes, still at 51,800
violations, in 41.3 GB. At that pace detailed routing would have taken hours
more than the session had left, so we stopped it there; run r2 has no routed
database. The violations sit on the layers where the cells' pins are reached,
while global routing had left M5 and M7 nearly empty. Run r3 routes globally
with room kept on M2 and M3 (``flow/grt_pre.tcl``).
