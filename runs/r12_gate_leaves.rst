Run r12: gate-level leaves split, the flow and the run of record from a clean checkout
======================================================================================

Run r12 is the third attempt at clk_core's tree figures (run r10: leaf
clusters within 25 um; run r11: macro-crossing leaf buffers moved and early
gates delayed). It is the whole flow from a clean checkout of commit
f1744a7 (``make finish``, then ``make signoff-record``) in a build folder
that started empty, fourteen threads pinned (``NUM_CORES=14``).

The change
----------

Run r11's top tree had four leaf buffers (BUFx12) that drove 26 to 30 clock
gates each, and one with 22 behind clk_core's latest sinks; the tree builder's
cluster limit of 20 does not hold for gate sinks. From commit f1744a7 on,
``flow/cts_post.tcl`` cuts the loads of every leaf buffer that drives clock
gates, free-branch or macro buffers and has more than 16 loads in two at the
median of their longer spread, again until no part is over 16, gives each
part a copy of the buffer at its centroid, fed from the original's input
net, and legalizes with the later ``detailed_placement``. The procedure was
first run on a small block made for it (one BUFx12 with 30 ICGx4 loads: two
parts of 15 on two buffers). On run r12's tree it split six leaves::

   clkbuf_leaf_4_clk_core   30 loads in parts of 15, 15
   clkbuf_leaf_19_clk_core  22 loads in parts of 11, 11
   clkbuf_leaf_22_clk_core  17 loads in parts of 8, 9
   clkbuf_leaf_15_clk_core  28 loads in parts of 14, 14
   clkbuf_leaf_24_clk_core  30 loads in parts of 15, 15
   clkbuf_leaf_39_clk_core  26 loads in parts of 13, 13

The flow
--------

=====================  ============  ================================================
Stage                  Elapsed       Figures
=====================  ============  ================================================
synthesis              3.3 min       from 11:27
floorplan              1.2 min
placement              9 min         global placement 5.6 min
clock tree             4.8 min       6 gate leaves split, 55 leaf buffers moved;
                                     clk_core registers 269.9 to 336.3 ps (spread
                                     66.5 ps, placement parasitics); setup +19.1 ps
                                     at SS, hold +8.9 ps at FF
global route           7.6 min       no overflow, 1,149,882 um; setup +18.7 ps,
                                     hold -7.7 ps (not repaired here)
detailed route         16.2 min      26,397, 2,103, 798, 11, 2, 1, 1 and 0
                                     violations after the eight iterations,
                                     906,977 um, peak 22.1 GB
fill                   0.3 min
ECO round, shift       4 min         before: hold -0.2 ps at FF (1 endpoint); 3 hold
                                     buffers, 26 nets touched; after +6.1 ps
ECO round, func        18.5 min      before: setup +4.9 ps at SS, hold -58.9 ps at
                                     SS (2 endpoints) and -57.7 ps at FF (80); 275
                                     hold buffers, 823 nets touched; the block
                                     routed again (26,914, 2,206, 971, 6, 1, 1
                                     and 0 violations); after: setup +12.9 ps
final report           6.4 min
threshold-voltage ECO  0.5 min       no swap chosen: no setup miss
final report, GDS      7 min         setup +8.1 ps at SS, hold +0.6 ps at FF
                                     (clk_core); 114,107 cells, 19,336.6 um2,
                                     60.6%, SLVT 19.5%
=====================  ============  ================================================

From synthesis to the GDS the flow took 1 h 27 min (11:27 to 12:54), against
run r11's 3 h 8 min on the same thread count; the stages' work was alike
(the same violation counts in the first two router iterations), and this
session's machine ran each stage in about half the time.

The trees on the final database
-------------------------------

``make clock-report`` on the final database with the flow's own extraction
(``6_final.spef``, both corners):

==========  ======  =======  ========  ========  =========  ==========  ==========
Clock       Corner  Sinks    Min (ps)  Max (ps)  Skew (ps)  Limit (ps)  Verdict
==========  ======  =======  ========  ========  =========  ==========  ==========
clk_core    SS      19,066   260.2     340.9     80.7       350 / 80    FAIL (skew)
clk_core    FF      19,066   172.4     247.8     75.4       \- / 80     PASS
rx_clk_0-3  SS      1,122    144.3     178.6     12.8-16.9  350 / 80    PASS
pclk        SS      155      69.5      72.3      2.8        \- / 80     PASS
==========  ======  =======  ========  ========  =========  ==========  ==========

Against run r11's 352.4 ps, clk_core's insertion is now under 350 ps, and
its skew at SS is 0.7 ps over 80 ps. The tree stage read 66.5 ps of spread
with placement parasitics; the routed tree reads 80.7 ps.

``make gate-slew`` (``scripts/gate_slew.tcl``, new with this run: the kit's
TT libraries, the SRAMs' one view, the flow's constraints with propagated
clocks) reads the 433 clock gates' CLK pins at 46.4 ps at most
(``u_rob/g_ticket[46]``'s gate and ``u_cache/u_write_gate``'s split gate),
none over 50 ps, both with the flow's extraction and with sign-off's TT
parasitics, against run r11's 110 pins over 50 ps and 90.0 ps at worst by the
probe that the script replaces. Its bad case (``make gate-slew-cases``, 60 fF
more on one gate's clock net) fails with 68.6 ps on that gate.

The whole sign-off run (``make signoff-record``)
------------------------------------------------

``make signoff-record`` ran from 14:11 to 15:07. Its verdict::

   SIGNOFF FAIL maia_mmb (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record

The clocks check reads one register clock pin over the limit in both modes:
``u_wcb/g_entry[24].mask_field[63]``'s CLK at 69.5 ps at TT against 60 ps
(1 of 23,697 pins), the same flop that is clk_core's latest sink. The own
clock report with sign-off's parasitics fails on clk_core's skew at SS, as
above; the Gray report and the scan shift simulation pass, and
``make check-floorplan`` on the final database reports one miss, not yet
read. Run r12 is therefore not a run of record: ``runs/signoff.csv`` and
``views/`` keep run r11's figures and views, and the clean checkout's
rewritten copies were not taken. The leaf net behind that flop was not yet
read.
