Runs r13 and r14: register sinks across a macro, and one buffer per macro clock pin
===================================================================================

Run r12's whole sign-off run failed the clocks check on one register clock
pin, ``u_wcb/g_entry[24].mask_field[63]``'s CLK at 69.5 ps at TT against
60 ps, the same flop that was clk_core's latest sink (340.9 ps at SS, 80.7 ps
of skew). Run r12's flow was run again from a clean checkout of commit
9365050 (same sources, fourteen threads) to read the cause on its databases;
its figures equalled run r12's (setup, hold, and 69.5 ps at that pin by the
probe below).

The cause
---------

On run r12's tree database, that flop's leaf buffer (a BUFx24 behind the
entry's mask gate) stood at x = 108.4 um, west of both WCB macros
(``u_wcb_lo`` from 112.3 to 120.6 um, ``u_wcb_hi`` from 134.7 to 143.0 um,
both 146.9 to 180.5 um in y), with six of its seven flops; the seventh stood
at x = 147.2 um, east of both. Both L-shaped routes from the buffer to it
cross a macro, and the router took the wire round the macros' north end. A
scan of every register leaf net on that database found 38 register sinks
whose both L-shaped routes from their leaf buffer cross a macro, 26 in the
WCB and 12 in the ROB, and 32 of the tree builder's dummy loads left behind
by moved leaf buffers. The leaf buffers' move of run r11
does not reach them: it moves a buffer only when the line to its sinks'
centroid crosses a macro.

A probe of every register and macro clock pin at TT (the kit's TT libraries,
the flow's constraints with propagated clocks and the flow's extraction) read,
besides that flop, the WCB register files' clock pins at 72.8 to 73.5 ps: each
of the two WCB macros has two clock pins (``rclk`` and ``wclk``, 25 fF each)
on one BUFx4, where the other macros' single pins read 38.7 ps at most.
Sign-off's clocks check reads only the register clock pins; the project's
own clock slew check (``make gate-slew``) now reads the macros' 14 clock pins
too, and on this database fails on those four.

The run's final database also failed the project's floorplan check on two
scan chains (30 of 32 stitched): eight repair buffers stand between the
``scan_in`` ports of two chains and their first flops, and the check walked
eight hops only. The walk now passes up to 64 buffers (32 of 32), and the cut
chain's database of ``make scan-handoff-cases`` makes it fail (31 of 32).

The changes
-----------

- Commit 9045896 (``flow/cts_post.tcl``): after the leaf buffers' move and a
  legalization, each register sink whose both L-shaped routes from its leaf
  buffer cross a macro moves to the nearest leaf net fed from the same net
  (the same gate's tree) whose buffer reaches it within 25 um without
  crossing a macro; the sinks that no such leaf takes get a copy of their
  leaf buffer at their centroid, one copy for each side. A moved leaf buffer
  takes the tree builder's dummy loads along. On run r12's placement: 34
  sinks moved, one copy with two sinks, and no register sink is left across
  a macro (the same scan on the tree database).
- Commit dc78e07 (``flow/cts_post.tcl``): each macro clock pin gets a
  buffer of its own.

Run r13
-------

Run r13 is the whole flow (``make finish``) from a clean checkout of commit
9045896, fourteen threads, 17:02 to 18:43 (1 h 41 min; the repeat of run r12
shared the machine until 18:02).

=====================  ============  ================================================
Stage                  Elapsed       Figures
=====================  ============  ================================================
synthesis              3.1 min
placement              11 min        global placement 7.2 min
clock tree             6.9 min       34 sinks moved, one copy; clk_core registers
                                     269.0 to 336.3 ps (spread 67.4 ps, placement
                                     parasitics); setup +19.1 ps at SS, hold +9.2 ps
                                     at FF
global route           9.4 min       no overflow, 1,148,922 um
detailed route         19.0 min      26,190, 2,164, 797, 6, 1, 1 and 0 violations,
                                     peak 21.4 GB
ECO rounds             \-            shift: 24 nets touched; func: 206 hold
                                     buffers, 580 nets touched, the block routed
                                     again (26,406, 2,204, 846, 7, 1, 1 and 0)
final report           7.5 min       setup +5.1 ps at SS, hold +4.0 ps at FF
                                     (clk_core); 114,079 cells, 19,331.6 um2,
                                     60.6%, SLVT 19.5%; no threshold-voltage swap
=====================  ============  ================================================

On its final database with the flow's extraction:

- every register clock pin at 47.5 ps at most at TT (the probe), against
  run r12's 69.5 ps; the WCB macros' clock pins still at 72.8 and 73.5 ps;
- ``make clock-report``: clk_core 260.9 to 331.4 ps at SS, skew 70.5 ps
  (run r12: 260.2 to 340.9 ps, 80.7 ps); 173.5 to 235.8 ps at FF, 62.3 ps;
  rx_clk_0 to 3 at 179.0 ps and 16.4 ps at most, pclk 3.3 ps; CLOCK REPORT
  PASSED.

Run r13 had no sign-off run: commit dc78e07 followed before its flow ended,
for the macro clock pins.

Run r14
-------

Run r14 is the flow of commit dc78e07 restarted at the clock tree from run
r13's databases up to placement (synthesis, floorplan and placement have the
same inputs in both commits), fourteen threads, 18:28 to 19:55 (1 h 27 min;
run r13's final stages shared the machine until 18:43).

=====================  ============  ================================================
Stage                  Elapsed       Figures
=====================  ============  ================================================
clock tree             5.1 min       14 macro clock buffers, 34 sinks moved, one
                                     copy; clk_core registers 269.0 to 336.3 ps
                                     (67.4 ps), macros 269.1 to 302.3 ps (run
                                     r13: to 324.2 ps); setup +19.2 ps at SS, hold
                                     +9.2 ps at FF (placement parasitics)
global route           7.5 min       no overflow, 1,148,468 um
detailed route         19.0 min      26,289, 2,183, 825, 9 and 0 violations,
                                     peak 21.5 GB
ECO rounds             30 min        shift: 1 hold buffer, 30 nets touched; func:
                                     211 hold buffers, 601 nets touched, the block
                                     routed again (26,808, 2,197, 811, 10, 1, 1 and
                                     0), peak 25.0 GB
final report, GDS      24 min        one threshold-voltage swap; setup +7.9 ps at
                                     SS, hold +4.0 ps at FF (clk_core); 114,057
                                     cells, 19,337.4 um2, 60.6%, SLVT 19.6%
=====================  ============  ================================================

On its final database with the flow's extraction:

- ``make gate-slew``: the 433 clock gates and the 14 macro clock pins at
  47.7 ps at most at TT (the WCB macros' pins: 73.5 ps in runs r12 and
  r13); the probe of every register clock pin: 46.8 ps at most;
- ``make clock-report``: clk_core 264.4 to 337.2 ps at SS, skew 72.8 ps;
  176.2 to 241.8 ps at FF, 65.5 ps; CLOCK REPORT PASSED;
- ``make check-floorplan``: FLOORPLAN CHECK PASSED.

The whole sign-off run
----------------------

The views (``make views`` and ``make views-commit``, 20:00 to 20:12), then
``make signoff-checks SIGNOFF_RECORD=--record VIEWS_BUILT=1`` (20:25 to
21:28, 62.6 min), fourteen threads, on run r14's final database. A first
attempt with ``--record`` and ``--release`` in one sign-off run stopped at
once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the release run follows as a run of
its own. The verdict::

   SIGNOFF PASS maia_mmb: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of the run (``report.json``; ``runs/signoff.csv`` holds the recorded
ones):

=================================  ==================================================
Figure                             Value
=================================  ==================================================
setup slack, func, SS / TT / FF    +12.8 / +74.3 / +109.6 ps
hold slack, func, FF / TT / SS     +4.0 / +13.3 / +26.5 ps (shift: the same)
register clock slew at TT          46.8 ps at most (clocks check, 40 items)
clock latency and skew (figures)   282.1 ps and 65.2 ps, the check's own measure
static IR drop                     VDD 2.33% (16.3 mV), VSS 2.76% (19.3 mV), both
                                   at ``u_cache/u_tag2``
power at TT, workload              101.0 mW, 67.9 mW of it in the macros
cells, cell area, wire             114,057 placed, 19,337.4 um2, 906,195 um
die area                           46,875.3 um2 (goal: 46,876 at most)
=================================  ==================================================

The project's own scripts in the same target, with sign-off's parasitics:

- ``make clock-report``: clk_core 264.4 to 337.2 ps at SS, skew 72.8 ps
  (limits 350 and 80 ps); 176.2 to 241.8 ps at FF, 65.5 ps; rx_clk_0 to 3
  at 178.5 ps and 16.0 ps at most; pclk 3.2 ps; CLOCK REPORT PASSED at both
  corners;
- ``make gray-report``: the eight buses at 127.5 ps of datapath and 90.5 ps
  of skew at most (SS), GRAY REPORT PASSED at both corners; its bad case
  fails as expected;
- ``make gate-slew`` with sign-off's TT parasitics: 433 clock gates and 14
  macro clock pins, 47.7 ps at most, GATE SLEW PASSED;
- ``make scan-shift``: SCAN SHIFT PASS on all 32 chains; its bad case fails
  as expected;
- ``make fourstate``: FOURSTATE PASS;
- ``make check-floorplan`` on the final database: FLOORPLAN CHECK PASSED.

The target ended with status 0. Run r14 is the run of record:
``runs/signoff.csv`` and ``views/`` (the two Liberty models changed; the
LEF and the SDC files are unchanged) now hold its figures and views. The
clock report's insertion and skew targets, missed by runs r10, r11 and r12,
are met on this fourth attempt.

The release run
---------------

``signoff run signoff/maia_mmb.toml --release -D variant=base --out
build/signoff_release -j 14`` on the same database, after the record run
had written ``runs/signoff.csv``, 21:17 to 22:01 (43.8 min)::

   SIGNOFF PASS maia_mmb: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared the run's 18 figures with ``runs/signoff.csv``
(within 2%) and passed.

Worst paths
-----------

Sign-off's slack check keeps the worst paths of each path group in
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. Run r14's own logs are no
longer on the machine, so the excerpts below are from the whole sign-off run of
run r15 (``build/signoff_full``), whose database is run r14's rebuilt byte for
byte with the same figures. Slacks are in ns, sorted across the path groups.

Setup at SS, functional mode:

=======  ======================================  ======================================
Slack    Startpoint                              Endpoint
=======  ======================================  ======================================
0.0128   ``axi_arvalid`` (input port)            ``axi_awready`` (output port)
0.0132   ``u_tracker/tag_write_entry[0]``        ``u_rob/slot_owned[44]``
0.0138   ``u_tracker/tag_write_entry[0]``        ``u_rob/slot_owned[12]`` and ``[28]``
=======  ======================================  ======================================

The first is the block's one combinational arc. Its budgets count from the
register clock pin that the constraints take as the mean arrival,
``u_rob/slot_readers[24]``'s CLK at 302.9 ps, so the input arrives at
802.9 ps, and the output is required at 1,012.9 ps::

                              0.5000    0.8029 v input external delay
     2    8.2133    0.0438    0.0383    0.8758 v input161/Y (BUFx2_ASAP7_75t_L)
     2    1.3375    0.0449    0.0360    0.9119 ^ u_axi_if/_3932_/Y (AOI21x1_ASAP7_75t_R)
     1    2.0704    0.0247    0.0449    0.9567 ^ u_axi_if/_4068_/Y (AND2x2_ASAP7_75t_R)
     1   10.3525    0.0584    0.0413    0.9981 ^ output662/Y (BUFx2_ASAP7_75t_SL)
                    0.0586    0.0021    1.0002 ^ axi_awready (out)
                             -0.5000    1.0129   output external delay
                                        0.0128   slack (MET)

Of its 197 ps inside the block, 112 ps are the input and output port
buffers and a hold buffer on ``axi_arvalid``. The second path runs from the
tracker's tag write pointer to the ROB slot that the new ticket owns, 20
cells in ``u_tracker`` and six in ``u_rob``. It is launched at 295.7 ps of
clock and captured at 252.5 ps, so the capture flop's earlier clock costs it
43.2 ps, more than three times its slack.

Hold at FF, functional mode (the shift mode's hold paths are the same):

=======  =============================================  =============================================
Slack    Startpoint                                     Endpoint
=======  =============================================  =============================================
0.0040   ``u_rob/g_ticket[42].place_field[1]``          ``u_rob/g_ticket[36].way_field[0]`` (SI)
0.0040   ``u_wcb/g_entry[14].line_field[0]``            ``u_wcb/g_entry[12].line_field[1]``
0.0041   ``u_lane3/g_entry[2].entry_word[43]``          ``u_lane3/g_entry[8].entry_word[24]``
=======  =============================================  =============================================

The first is a scan path from one flop's QN straight into the next flop's SI,
between two ROB tickets behind different clock gates, whose clock pins read
177.4 and 213.7 ps. The library checks hold at SI whatever ``scan_en`` holds,
so the functional mode sees the scan paths too, here with 36.3 ps of clock
skew against a 45.4 ps data path::

     4    6.8374    0.0406    0.0435    0.2209 v u_rob/g_ticket[42].place_field[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0409    0.0019    0.2228 v u_rob/g_ticket[36].way_field[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                              0.0100    0.2237   clock uncertainty
                             -0.0113    0.2124   clock reconvergence pessimism
                              0.0064    0.2188   library hold time
                                        0.0040   slack (MET)

Setup in the shift mode has its worst paths in the resets' maximum delay
group (+549.8 ps at SS, ``rx_rst_n_0`` to ``u_lane0/write_pointer[2]``), and
every clock group of that mode has more than 1.3 ns to spare at the 10 ns
shift period.

For more margin we would try these next, in this order. The AXI4 arc gains
most by taking ``axi_awready`` from a register, which removes the arc but
changes the interface's timing. Short of that, the hold buffer on
``axi_arvalid`` could give way to hold margin taken from the clock side. The
tracker-to-ROB path can gain from a useful-skew pass that
gives ``u_rob/slot_owned`` a later clock, since the flops' clock pins sit
on different leaves of the tree. The hold margin at FF rests on the scan
stitching: chains ordered by clock gate keep QN to SI paths inside one gate's
leaves, and a stitch order that crosses clock gates less often within a
chain would remove the worst hold paths that the ROB and the WCB show.
