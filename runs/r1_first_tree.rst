Run r1: first clock tree and global route
=========================================

The hooks of ``flow/route.mk`` on the placed database of run p3 (RTL of commit
efc0beb, 24 scan chains), four threads for the tree and eight for routing. The
chains were stitched by location before the tree, one clock a chain. The
macros' clock pins were taken off before the tree and hung on leaf nets of the
register tree after it, and the tree was built from SLVT BUFx12 with M5 clock
parasitics.

All 23,677 scan flops went into the 24 chains of that netlist, one clock a
chain and none ending inside a synchronizer. The 15 chains on ``clk_core`` held
1,269 to 1,270 flops each, the lane chains 560 and the ``pclk`` chain 153. That
count is what raised the chain count to 32, which gives 828 flops a ``clk_core``
chain in later runs.

The first four attempts stopped in our own hook after the tree. A buffer that the
tree builder adds as a dummy load has no output net, which the leaf search did
not expect, and the run record read the slack of a path after a second path
search had freed it (``Signal 11 received``). Both are fixed in the hooks.

The tree misses its targets on ``clk_core``:

=============  ==================  ==========  ==================  ==========
Clock          SS insertion (ps)   SS skew     FF insertion (ps)   FF skew
=============  ==================  ==========  ==================  ==========
clk_core       270.5 to 428.0      157.5       173.6 to 292.0      118.4
rx_clk_0..3    about 140 to 185    39 to 43    89 to 118           26 to 27
pclk           61.5 to 75.4        13.9        38.7 to 47.5        8.8
=============  ==================  ==========  ==================  ==========

These figures are the tree builder's own latency report, whose sinks include
the clock gates. Our clock report (``make clock-report``, one session a corner,
placement parasitics with M5 clock wires) counts only register and macro clock
pins, and fails the tree on ``clk_core`` alone:

::

   clk_core   slow     19066      309.2      428.0      118.8     350 / 80 FAIL (insertion, skew)
   rx_clk_0   slow      1122      159.6      181.1       21.5     350 / 80 PASS
   pclk       slow       155       72.8       75.4        2.6       - / 80 PASS
   clk_core   fast     19066      197.5      292.0       94.5       - / 80 FAIL (skew)

The other lane clocks pass at both corners with 22.7 ps of skew at most.

The latest sink is ``u_wcb/u_wcb_lo/u_macro/rclk``. The tree builder put the 253
clock gates on a tree of their own, four to five levels deep, and the 4,826
ungated flops on the register tree, six to seven levels deep, and balanced the
two with chains of delay cells placed unevenly. Inside one unit, the path from
``u_wcb/g_entry[15].after_field[0]`` to ``g_entry[10].after_field[0]/SI`` had
two delay buffers on its launch branch (clock at 286.8 ps) and three on its
capture branch (399.4 ps), 112 ps apart, and missed hold by 60.8 ps at SS.

Repair after the tree fixed setup and put in 15,996 hold buffers, and still left
misses:

::

   Found 15261 endpoints with hold violations
   [WARNING RSZ-0064] Unable to repair all hold checks within margin
   [INFO RSZ-0032] Inserted 15996 hold buffers

=============  ==========  =======================  =========================
Clock          Setup SS    Hold SS (WNS, TNS, n)    Hold FF (WNS, TNS, n)
=============  ==========  =======================  =========================
clk_core       met         -30.4, -541.1 ps, 60     -37.8, -6,778.2 ps, 918
rx_clk_0..3    met         +28.6 ps or more         +5.0 ps or more
pclk           met         +34.1 ps                 +10.1 ps
=============  ==========  =======================  =========================

The design then had 129,557 cells without taps, 24,869 buffers, 19,015.3 um2 of
cells (59.9% utilization) and 16.3% SLVT, inside the 15 to 25% growth that the
plan expected from placement and repair.

Global routing to M7 ended with no overflow on any layer after four extra
iterations, with 23.3% of the derated resources used (M2 43.9%, M3 33.0%, M4
29.5%, M5 7.3%, M6 18.4%, M7 0.4%) and 1,011,405 um of wire. Pin access took 21
of its 25 minutes. Detailed routing was started with its iterations capped at 12.
Its first iteration reached 60% after 58 minutes with 19,988 violations, in 29 to
33 GB of memory, and we stopped it there, because it could not have finished
with a GDS and a sign-off run in the time left. No routed database exists yet.

The tree is the next work. The gated and free branches must reach the same
depth, as the plan asks, rather than be balanced by delay chains, which points
to building the gates into the register tree (or ``-no_insertion_delay`` on the
gate tree) and then a second tree run. The hold misses follow from the skew and
are not to be repaired before it.
