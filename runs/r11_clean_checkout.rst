Run r11: the flow and the run of record from a clean checkout
=============================================================

Two causes read before the run, then run r11 itself: the whole flow from a
clean checkout (``make finish``, then ``make signoff-record``), fourteen
threads pinned (``NUM_CORES=14``), in a build folder that started empty.

The rtl check on run r8g's netlist, alone
-----------------------------------------

Run r8's whole sign-off run failed its rtl check (2,900 registers' next
states differ, 40 RTL registers without a partner). Read against run r3's
pass:

- The synthesized netlists of runs r3 and r6 hold the same 23,734 registers
  under the same names, save three of ``u_csr`` that Yosys numbers
  (``_5268_`` to ``_5270_`` against ``_4946_`` to ``_4948_``). The final
  netlists of runs r3 and r8 differ only in those three names and in which
  ``u_rob`` ticket gates have a split copy. Both lack ``a4_allocate_line``,
  which synthesis merged into ``a4_write_line`` in both.
- The fan-in of the WCB macros' ``waddr_in[0]``, the one macro input that
  the check called different, is the same logic in runs r3 and r8 (the
  merge position from ``merge_index[0]``, ``holder_position[0]`` and
  ``holder_position[2]``).
- In run r8, the check took 6,084 s, sharing the machine with the rest of the
  whole run, and read the RTL a second time in its optimised form
  (``rtl/read_slang-optimised`` in its folder) an hour after the first read;
  run r3's check, alone, took 2,064 s and read the RTL once.

Sign-off's overview says that ``patience`` multiplies every tool's time-out.
With ``patience = 3`` in ``signoff/maia_mmb.toml`` (commit 6f6d5d1), the rtl
check alone on run r8g's final netlist passes every item in 1,865 s: 309 of
309 outputs, 23,729 of 23,877 registers' next states (148 rest on 20,000
random cycles), 23,762 registers' clocks and resets, 1,146 of 1,146 macro
inputs, and no difference in 64 random runs of 20,000 cycles. The only
failing item was the pending row itself, which is now removed. Whether the
check passes inside a whole run with the longer time-outs is for run r11 to
show.

Leaf buffers across the WCB macros (run r10m, tree only)
--------------------------------------------------------

Run r8f's 70.7 ps of clock slew at TT (10 pins) was reproduced in an own
timing session on its database (the same pins, 66.6 to 70.7 ps). Nine of them
are the sinks of one leaf net of ``u_wcb/g_entry[19]``'s mask gate:

- the leaf buffer (BUFx24) drives 17.7 fF with 10.5 ps of slew at its output,
  and the sinks see 65.9 ps after 19.6 ps of wire delay;
- the buffer stands at x = 129 um, west of the WCB macro ``u_wcb_hi``
  (x = 134.7 to 143.0 um, y = 146.9 to 180.5 um), and its nine flops east
  of it (x = 151 to 161 um); the routed leaf wire runs south on M3 to
  y = 144.6 um, round the macro's end, and back north on M3 and M4;
- the gate's 64 mask flops lie on both sides of both WCB macros, and the
  tree builder leaves each leaf buffer near its branch point, which for this
  leaf lies between the macros.

Run r10's tree (leaf clusters within 25 um) keeps that buffer at the same
place, and 298 leaf buffers over 10 um from their sinks' centroid, the
worst 35.4 um. Run r10m moves each of them to its sinks' centroid on run
r10's tree database and legalizes (``detailed_placement``); with placement
parasitics (default wire model):

==========================================  ==================  ==================
Figure                                      run r10 (as built)  run r10m (moved)
==========================================  ==================  ==================
leaf buffers over 10 um from the centroid   298                 1
clk_core registers, SS                      297.5-401.3 ps      297.5-400.9 ps
clk_core registers, mean                    349.7 ps            350.6 ps
clk_core setup at SS                        -21.6 ps            -22.0 ps
==========================================  ==================  ==================

The latencies here are higher than run r10's own report, since this session
used the default wire model and not the tree stage's M5 clock wires; the
comparison is between the two columns. ``flow/cts_post.tcl`` made the move
after the tree from commit 649ee40 on, and from commit caf3d05 on moves only
the leaf buffers with a macro between them and their sinks (44 of the 298 on
run r10's tree). The g_entry[19] leaf buffer then
stands at x = 157 um, beside its flops; the net above it, driven by a
BUFx24 with four loads, crosses the macro instead.

Run r11 as first started, and runs r11n, r11m and r11e (tree and global route)
------------------------------------------------------------------------------

Run r11 first started at 00:41 from a clean checkout of commit 6f6d5d1,
which was brought forward to commit 50ffb16 during placement (the changes
touched only the tree stage's hook, the sign-off configuration and the
Makefile's record target). Synthesis, floorplan and placement took 46
minutes on fourteen threads. With every leaf buffer over 10 um from its
sinks moved (320 of them), the tree stage ended at 01:27, and the global
route stage's repair then stalled: its hold repair brought the worst slack
to 0.6 ps short of the 10 ps margin on ``u_wcb/g_entry[8].mask_field[11]``'s
scan input, and from there added one buffer a pass with the slack unchanged
(230 buffers in three minutes). The run was stopped at 01:45.

Runs r11n, r11m and r11e build the tree again on run r11's placed database,
in the same flow variant folder layout, with fourteen threads shared:

=============================================  ===========  ===========  ===============
Figure, after the tree (placement parasitics)  r11n         r11m         r11e
=============================================  ===========  ===========  ===============
leaf buffers moved                             none         55 (macro)   55 (macro)
early gates given a leaf buffer                \-           \-           50
clk_core registers, SS                         241.4-341.8  241.4-341.8  274.8-341.8
clk_core macros, SS                            232.4-329.0  232.4-329.0  274.8-329.0
clk_core spread over all sinks                 109.4 ps     109.4 ps     67.0 ps
setup at SS, hold at FF (clk_core)             \-           \-           +19.1 / +9.4 ps
=============================================  ===========  ===========  ===============

- The spread is the tree's on this placement, not the leaf buffers' move:
  with no move it is the same (run r11n). Its early end is one ROB gate,
  ``u_rob/g_ticket[20]``, hung on the trunk net ``clknet_3_4_0_clk_core``
  beside four leaf buffers (12 flops at 241 to 243 ps), and the data0 and
  data1 macros, whose buffers hang on the same trunk net (232 and 235 ps);
  the next register is at 263 ps.
- Run r11m's global route stage stalled as run r11 did, on
  ``u_wcb/g_entry[26].mask_field[63]``'s scan input (170 passes, one buffer
  each), so the stall is not the leaves' move either. It was stopped.
- Run r11e is the tree of commit caf3d05: leaf buffers moved only where a
  macro stands between a buffer and its sinks' centroid, and a leaf buffer
  (BUFx12, SLVT) in front of each gate, free-branch buffer or macro buffer
  whose sinks are clocked more than 70 ps before the clock's latest sink, one
  a round for three rounds (36, 13 and 1 buffers).

Run r11 from the tree on (commit caf3d05)
-----------------------------------------

Run r11 started again at 02:21 from a clean checkout of commit caf3d05 in a
folder of its own, with the build folder of its first start, from which
the tree stage's and later results were removed. Synthesis, floorplan and
placement were not repeated: their inputs are the same in both commits, and
the checkout's files were dated before those results, so that make took
them as up to date. Fourteen threads throughout (``NUM_CORES=14``).

=====================  ============  ================================================
Stage                  Elapsed       Figures
=====================  ============  ================================================
synthesis              7 min         first start, commit 6f6d5d1
floorplan              2.5 min       first start
placement              21.5 min      first start, beside the rtl check on run r8g
clock tree             11.4 min      as run r11e: 55 leaf buffers moved, 50 early
                                     gates given a buffer; spread 67.0 ps; setup
                                     +19.1 ps at SS, hold +9.4 ps at FF
global route           14.5 min      no overflow, 1,148,661 um; setup +18.45 ps,
                                     hold -6.02 ps (not repaired here)
detailed route         33 min        26,556, 2,213, 773, 7 and 0 violations after
                                     the five iterations (31.5 min), peak 21.6 GB
=====================  ============  ================================================

The tree and global route stages gave the same figures as run r11e, which
ran them on seven threads.

=====================  ============  ================================================
Stage (from 03:24)     Elapsed       Figures
=====================  ============  ================================================
fill                   2 min
ECO round, shift       8 min         37 nets touched; no miss before or after
ECO round, func        47 min        before: setup +9.4 ps at SS, hold -53.6 ps at
                                     SS (3 endpoints) and -57.7 ps at FF (40); 212
                                     hold buffers, 558 nets touched; the block
                                     routed again in 35.4 min (26,397, 2,044, 784,
                                     10, 4, 1, 1 and 0 violations), peak 24.9 GB;
                                     after: setup +10.9 ps, hold +5.0 ps at FF
final report           14 min
threshold-voltage ECO  8 min         one swap (``u_tracker/_20756_``, OR2x2 RVT to
                                     SLVT), every wired net keeps its wires
final report, GDS      15 min        setup +12.9 ps at SS, hold +2.7 ps at FF
                                     (clk_core); 114,190 cells, 19,343.3 um2,
                                     60.6%, SLVT 19.5%
views                  4 min
=====================  ============  ================================================

From the tree to the GDS the flow took 2 h 37 min, and with synthesis,
floorplan and placement 3 h 8 min. Which endpoints carried the 57.7 ps hold
misses before the functional ECO round, after the global route stage's
setup-only repair, was not read.

What the final report shows against the trees' targets:

- ``clk_core``'s registers are clocked at 267.7 to 352.4 ps at SS and its
  macros at 270.7 to 330.0 ps, so its insertion (352.4 ps against 350) and
  its spread (84.6 ps against 80) both miss, where run r8's routed tree met
  both (331.6 and 73.5 ps). The latest sink, ``u_wcb/g_entry[2]``'s mask
  flops, is reached through ``clkbuf_leaf_19_clk_core``, a BUFx12 of the top
  tree driving 22 gates and 35.8 fF (56.7 ps of delay at SS), and then
  through one of the moved leaf buffers, whose net from the gate's root
  buffer now runs round the WCB macro (41.3 ps, BUFx24).
- An own timing session at TT on the first final report's database and
  parasitics finds the register clock pins at 52.1 ps at most, against 60
  (run r8: 70.0 ps), but 110 clock-gate CLK pins over 50 ps, the worst 90.0
  ps, on the same overloaded top-tree leaves: they drive 13 to 28 gates each.
  Sign-off's clock slew check reads the 23,697 register clock pins only.

Both point at the top tree's leaf clusters: the gates of one bank stand
within a few microns of each other, so a 25 um cluster holds up to 28 of
them. A limit on the cluster's size is the next change to judge, at the
tree stage and then routed.

The whole sign-off run (``make signoff-record``)
------------------------------------------------

``make signoff-record`` wrote the views at 05:00 to 05:04 (4 minutes), copied
the LEF, Liberty and SDC into ``views/``, and ran the whole sign-off run in
both modes with ``--record`` from 05:04 to 06:40 (96 minutes; the routing
check was the last, at 5,682 s). Its verdict::

   SIGNOFF PASS maia_mmb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable there because the clean checkout stood in a folder
with no locked limits beside it; the lock check passes in the working
checkout and in CI. ``record`` wrote its 16 figures into ``runs/signoff.csv``
(setup +12.9 ps, hold +2.7 ps, 101.1 mW, 19,343 um2 of cells, 906,625 um of
wire, 108,117 synthesized cells) without comparing them. Among the checks:
rtl passes in 3,770 s inside the whole run, with ``patience = 3``; clocks
passes (the register clock slew at TT under 60 ps); static drop 2.34% on VDD
and 2.76% on VSS at ``u_cache/u_tag2``.

The project's own scripts then run on the same database. ``make
clock-report`` with sign-off's parasitics of each corner, run beside them,
fails: ``clk_core`` at 267.7 to 352.4 ps at SS (insertion and skew both
missed) and 178.0 to 253.6 ps at FF (75.6 ps); the receive trees and
``pclk`` pass. So ``make signoff-record`` ends in failure although sign-off
passes, and run r11 is not yet a run that releases the block.
