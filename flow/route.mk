# Clock trees, routing and the final stages of Maia-MMB
#
# Included at the end of flow/config.mk.

# Clock tree synthesis
#
# The trees are built from SLVT BUFx12 leaves under a BUFx24 root and BUFx16f
# trunk (trial h of run t1, 21 ps less insertion), with M5 wire parasitics,
# and clock gates are balanced as one level of the tree. Timing repair waits
# for the POST_CTS hook, which reads the constraints again once the tree
# exists, so that the port budgets count from the built tree.
#
# The trees' root nets keep the default wire rule, not the builder's double
# spacing. Each gate and free-branch buffer roots a tree of its own, so the
# 530 root nets with that rule lie among the cells, and 3,198 of the
# violations that run r3's router left after its first iteration were on
# them, 1,729 of those on M4 (run r8 record).
#
# Leaf clusters span 25 um at most, and cts_post.tcl moves each leaf buffer
# that stands across a macro from its sinks to their centroid: run r8's
# sign-off found 70.0 ps of clock slew at TT against 60 on 10 pins, nine of
# them on one leaf of a WCB mask gate whose buffer stood on the far side of a
# WCB macro from its flops. cts_post.tcl then puts a leaf buffer in front of
# each gate, free branch or macro buffer whose sinks are clocked over 70 ps
# before the latest sink (run r11n: 100.4 ps of spread from one ROB gate and
# two macros hung on trunk nets; 68.6 ps after). Before both, it splits each
# leaf buffer that drives more than 16 clock gates, free-branch or macro
# buffers (run r11's tree: 22 to 30 gates on four BUFx12 leaves, up to
# 90.0 ps of slew at TT on their gates' clock pins; run r12: the gates' pins
# at 46.4 ps at most). After the leaf buffers' move, each register sink that
# both L-shaped routes from its leaf buffer would take across a macro moves
# to a sibling leaf of the same gate's tree, or onto a copy of its buffer on
# its own side (run r12: one such flop east of both WCB macros, 69.5 ps of
# clock slew at TT and clk_core's latest sink; on run r12's placement, 34
# sinks moved and one copy, and no register sink is left across a macro). Each
# macro clock pin has a buffer of its own (run r12: the WCB register files'
# two clock pins on one BUFx4, 73.5 ps of clock slew at TT).

export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -no_insertion_delay -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx16f_ASAP7_75t_SL \
  -apply_ndr none -sink_clustering_max_diameter 25
export TREE_SDC_FILE = $(SDC_FILE)

# Global routing leaves room on M2 and M3 for pin access; the repair after it
# is the stage's own with setup alone (flow/grt_post.tcl)
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing: names made legal for the netlists first
export PRE_DETAIL_ROUTE_TCL = flow/route_pre.tcl

# Both corners. Repair keeps margins for what the router adds: run r3 lost
# 34 ps of setup between global and detailed routing, and its routed wires
# broke the slew limit on 423 pins.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Final report: parasitics per corner, timing, trees and area
export POST_FINAL_REPORT_TCL = flow/final_report.tcl

# Stages start again when their own hooks change
$(STAGE_RESULTS)/4_1_cts.odb: flow/scan_stitch.tcl flow/free_branches.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/route_figures.tcl
$(STAGE_RESULTS)/5_2_route.odb: flow/route_pre.tcl
$(STAGE_RESULTS)/5_1_grt.odb: flow/grt_pre.tcl flow/grt_post.tcl
