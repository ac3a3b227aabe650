Maia-MMB plan
=============

Maia-MMB is the emulated-memory bridge of the emulator interface chip, one of eight
on the chip, one per emulated memory channel. A design running in the emulator at
a few MHz issues DRAM reads and writes on an AXI4 port, and the bridge answers them
from a small read-ahead cache or from host memory over a four-lane host link. When
a read cannot be answered within the emulated latency, the bridge raises
``freeze`` and the chip stops the target clocks until the data is ready. This
document is the specification of the block: its units, memories, clocks, floorplan
and the sizes and margins behind them. What is seen at the ports and registers is
in the interface chapter, and the inner rules of the core and the link side are in
their own chapters.

The block is hardened flat in ASAP7 as one level, ``maia_mmb``. At about 113,000
synthesized cells (see Size below) a hierarchy would add a second clock tree and a
flat timing step and would buy nothing.

Data flow
---------

Reads enter at the east edge and are looked up in the cache. A hit returns from a
data macro. A miss goes west to the host link as a line request, and the returned
line comes back from the west into the reorder buffer (ROB) and the cache, and
leaves east in AXI ID order. Writes enter at the east edge, merge in the
write-combine buffer (WCB), and are flushed west to the host.

=================  ===========  ==============================================================
Unit               Clock        Job
=================  ===========  ==============================================================
``mmb_axi_if``     clk_core     AXI4 skid buffers on AR, AW, W, R and B, W burst buffer, burst
                                checks
``mmb_lookup``     clk_core     hit-or-freeze pipeline: tag read, four-way compare, tracker and
                                WCB match, credit check, retry and replay queues
``mmb_cache``      clk_core     tag and data arrays, valid flops, pseudo-LRU, pins, fill queue
                                and way mux
``mmb_prefetch``   clk_core     sequential prefetcher with four streams
``mmb_tracker``    clk_core     outstanding line requests, timers, re-requests, stale marks
``mmb_rob``        clk_core     64 line slots, 64 read tickets in per-ID queues, R scheduler
``mmb_wcb``        clk_core     32 line entries with byte masks, flush engine, B responses
``mmb_freeze``     clk_core     freeze register and its release
``mmb_lane_rx``    rx_clk_i,    elastic buffer per lane, Gray pointers, skip add and drop
                   clk_core
``mmb_deskew``     clk_core     per-lane deskew FIFOs, marker alignment, 256-bit flits
``mmb_crc_check``  clk_core     CRC-32 of received flits in two stages
``mmb_link_rx``    clk_core     flit decode, initialisation exchange, beat writes, acks
``mmb_link_tx``    clk_core     flit build, CRC-32, framing, four 32-bit lanes
``mmb_csr``        pclk and     APB registers, counters, handshake crossings
                   clk_core
wrappers           all          ``mmb_sram_*``, ``mmb_clock_gate``, ``mmb_sync``,
                                ``mmb_reset_sync``
=================  ===========  ==============================================================

Memories
--------

All twelve macros are on ``clk_core`` and single-ported, except the WCB register
files, which read and write in the same cycle.

===================  ======================  ================================  ===========================
Instances            Macro                   Row                               Contents
===================  ======================  ================================  ===========================
``u_data0..3``       fakeram_256x128         {set[5:0], beat[1:0]}             one way each, 16 KB in all
``u_tag0..3``        fakeram7_64x28          set                               24-bit tag, valid,
                                                                               prefetched, two zero bits
``u_rob_lo``,        fakeram_256x64          {slot[5:0], beat[1:0]}            64 line slots, 4 KB
``u_rob_hi``                                                                   
``u_wcb_lo``,        fakeregfile_128x64      {entry[4:0], beat[1:0]}           32 lines, 2 KB, bit mask
``u_wcb_hi``                                                                   from WSTRB
===================  ======================  ================================  ===========================

Address bits are line offset [5:0], set [11:6] and tag [35:12]. The 256 valid bits
and the pseudo-LRU state are flops that the core reset clears, so a read in the
first cycle after reset never sees an unknown tag. fakeram7_64x28 and
fakeregfile_128x64 ship no usable simulation model, so we keep our own in
``model/macros``.

Sizes and margins
-----------------

Link rate. A receive lane moves 64 bits at 400 MHz and a transmit lane 32 bits at
800 MHz, 25.6 Gb/s either way, so four lanes give 102.4 Gb/s. Framing takes 2
words in 1,024 and a 256-bit flit carries one 128-bit beat, so line data moves at
102.4 x 1022/1024 / 2 = 51.1 Gb/s, one 64-byte line every 8.02 core cycles.

Tracker. Sustained miss bandwidth is the number of entries over the host round
trip. With line reads alone, 32 entries keep the link busy over a round trip of up
to 32 x 8.02 = 257 core cycles (321 ns), and 64 entries over 513 cycles. The
count was to be set from the first synthesis to bring the placed design near
50,000 cells. It is 32, the smallest allowed, because the design is far larger
than planned whatever the tracker size (see Size).

ROB and tickets. 64 slots of one line hold the demand misses of 64 reads at once,
which covers the 32 tracker entries with room for reads that share an entry. Every
accepted read holds one of 64 tickets until its last R beat, so the ticket queues,
pin counts and reader counts never overflow, and a master that stops taking R is
held off at the AR channel.

WCB. 32 entries of one line each hold 2 KB of posted writes. A full WCB raises
``freeze`` because a write held back would show the emulated design a longer write
latency than its memory has.

Elastic buffer. Each lane's buffer holds 16 words and aims at half full. One skip
word in every frame of 1,024 words can be dropped or repeated, which covers
1/1,024 = 977 ppm. The receive clocks are within 300 ppm of 400 MHz and
``clk_core`` within 100 ppm of 800 MHz, so at most 400 ppm has to be covered.

Deskew. Each lane has an eight-word FIFO after its elastic buffer. The lanes may
arrive up to four words apart, skip handling can move them two more words apart
within a frame, and the common read strobe adds one word of sampling, so the
earliest lane leads by at most seven words. A word is queued in the cycle after
its strobe and taken at the next strobe, so that lane holds at most eight words,
the full depth. It never overflows, because a pop always comes before the push of
the same strobe, but there is no spare word.

Size. The plan counted about 9,400 um2 and 50,000 cells of logic. The first
synthesis of the full RTL with 48 tracker entries gave 133,168 cells and 24,687
flops, and after clock gating and with 32 entries it gives 113,133 cells, 23,734
flops and 15,503 um2 (run s2 in the run table). The estimate missed for three
reasons:

- The state is mostly flops. The WCB's byte masks and entry tables (4,627 flops),
  the ROB's tickets and per-ID queues (3,630), the four elastic buffers
  (16 x 64 bits and pointers, 4,916) and the deskew FIFOs (2,433) alone hold
  15,606 flops, which the plan counted at one cell each.
- ASAP7's only scannable flop, SDFH, has an inverted output, and synthesis maps to
  DFFHQN, so most flops bring an inverter with them. The 23,734 flops stand for
  about 45,000 cells before any logic.
- A tracker entry costs about 320 cells (line address, tag and generation, timer,
  beat mask and match logic), not 110, so 16 entries fewer save only about 5,000
  cells.

None of this state can go without breaking a requirement (the ticket count, the
WCB size, the elastic buffer depth and the deskew margin are derived above), so
we corrected the planned size instead: about 113,000 cells at synthesis and,
with 15 to 25% added by placement, repair and hold buffers, 130,000 to 140,000
placed. The specification's cell budget of 100,000 allows 1.5 times that at
synthesis, which 113,133 meets. The core grows to match, as the floorplan below
states.

The measured size came out below that estimate. Run r14, the run of record,
has 108,117 cells after synthesis and 114,057 routed (taps, end caps and fill
not counted), so the flow added 5.5% where we had allowed 15 to 25%. Leaving
six complex gates out of synthesis (run r6) took the synthesized count from
113,711 to 108,117. The larger part is the hold repair. The estimate took run
r1's 15,996 hold buffers, which came from clock gates buried two and three
levels down the tree. With every clock gate made one level of the tree (run
r2), run r14's hold repair put in 3,542 buffers (3,330 after the clock tree
and 212 in the ECO rounds). The 8,254 buffers that synthesis wrote and the
flow removes before placement also offset most of the 5,247 repair buffers
and 853 port buffers that placement puts back (run r15's logs, which equal
run r14's).

Freeze latency. The lookup pipeline takes the request in A0, reads the tags in A1,
decides in A2 and sets the freeze register in A3. The output changes at A4, four
cycles after acceptance, against the bound of five. The pipeline never stalls
after acceptance, because every resource a read may need (ticket, ROB slot, room
in the retry and replay queues) is reserved before AR is accepted.

Hit rate. A hit reads four 128-bit beats from one data way, one per cycle, so one
ID's hit stream returns a line every four core cycles. Hits never pass through the
ROB, because the single-ported ROB would need four writes and four reads a line.

Clocks and resets
-----------------

==============  ===============  ==================  ==================================  ===================
Clock           Port, edge       Period func/shift   Contents                            Insertion / skew
==============  ===============  ==================  ==================================  ===================
clk_core        ``clk_core``, N  1.25 ns / 10 ns     all but the items below             350 ps / 80 ps
rx_clk_0..3     ``rx_clk_i``, W  2.49925 ns / 10 ns  write side of a lane's elastic       350 ps / 80 ps
                                                     buffer and its Gray write pointer
pclk            ``pclk``, N      10 ns / 10 ns       APB register bank                   none / 80 ps
==============  ===============  ==================  ==================================  ===================

The receive clocks are timed at 400 MHz plus 300 ppm, their fastest. All clocks are
asynchronous to one another. The only crossings are the eight Gray pointer buses
of the elastic buffers, the reset synchronizers and the register bank's
handshakes, all behind ``mmb_sync``. Each Gray bus is bounded by a maximum delay of
1.0 ns, and its bit-to-bit skew is held within 300 ps by our own report.

Each domain has its own active-low reset port. A reset is asserted asynchronously
at the port and released through ``mmb_reset_sync``. Its first two flops clear at
once and release on the clock, and two plain flops behind them carry the change
into the domain, so assertion is synchronous too and no flop of live logic sees
the reset change inside its setup window. All other flops use a synchronous
reset. A lane's elastic buffer is reset on both sides by either the lane reset or
the core reset, and restarts only when both sides are out of reset, so its Gray
pointers restart together. Every ready output is gated by its domain's
synchronized reset.

In the shift mode every clock runs at 100 MHz from its own port. ``scan_en`` opens
every clock gate and selects the chain muxes, and ``scan_mode`` hands each reset
port straight to its domain so that resets are controllable in test. A lane's
write side then takes only its lane reset port and its read side only the core
reset port, so that in test no reset port reaches a flop of another clock. Scan is full
scan with SDFH flops in chains that never mix clocks, so no lockup latches are
needed, and no chain is longer than about 1,000 flops. There are 32 chains: 23 on
``clk_core`` (19,044 scan flops, at most 829 a chain), two on each receive clock
(1,120 flops a lane) and one on ``pclk`` (153 flops). We first fixed 24 chains
from the planned size. At the placed flop counts of run p3 that would have put
about 1,270 flops in every ``clk_core`` chain, and one clock a chain with at most
about 1,000 flops needs at least 29, so the count went to 32. The reset synchronizers'
first two flops have an asynchronous clear and stay out of the chains.

Clock gates (``ICGx2_ASAP7_75t_L`` behind ``mmb_clock_gate``) sit on register banks
of 32 to 128 flops in the cache control, the ROB and WCB entries, the tracker
entries and the elastic buffers. Each gate is one stage of the tree at the level
above the leaf buffers, and free branches take a buffer at that level, so gated
and free branches have the same depth.

Floorplan
---------

The core is about 1.4:1, with its long side east to west along the data flow, and
is sized at 52% utilization (cells and macros over the core). The first estimate
was about 9,400 um2 of cells and 7,935 um2 of macros, which gave about
216 x 154 um. The synthesized area is 15,503 um2 of cells and 7,935 um2 of
macros, so the core needs (15,503 + 7,935) / 0.52 = 45,074 um2, about
251 x 179 um at 1.4:1.

RTL freeze. The RTL is frozen at commit 5f92e0a. Its synthesis (run p5) gives
15,526.5 um2 of cells and 7,935.3 um2 of macros, so at 52% the core needs
(15,526.5 + 7,935.3) / 0.52 = 45,118.8 um2. At 1.4:1 that is
sqrt(45,118.8 x 1.4) = 251.33 um by 251.33 / 1.4 = 179.52 um. On the grid the
core is 664 rows of 0.270 um (179.280 um, also 83 macro steps of 2.160 um) by
4,648 sites of 0.054 um (250.992 um, 1.4 x 179.280), which is 44,997.8 um2, so
the frozen netlist fills (15,526.5 + 7,935.3) / 44,997.8 = 52.1% of it. The
core sits 2.16 um inside the die on every side: the die is 255.312 x 183.600
um. Later RTL changes need a reason from a report, a review or a failing test.
Release 1.2's RTL is the frozen RTL with release 1.1's address slot and
release 1.2's five mends (release notes 1.2). Its synthesis (run r17) gives
15,856.6 um2 of cells, which with the macros fill 52.9% of the same core.

- The four data macros stand along the south edge in the eastern half as two
  mirrored pairs, each pair's pins facing a shared channel of about 14 um, with
  their clock pins at the north ends. The way mux and fill register sit at the
  channel mouths.
- The two ROB macros stand along the south edge in the middle as one mirrored
  pair, between the link receive logic to the west and the data macros to the east.
- The four tag macros sit as a 2 x 2 block north of the data macros, beside the
  lookup logic. The two WCB register files stand as a mirrored pair at the north
  edge, between the AXI write intake to the east and the link transmit logic to the
  west.
- Lane logic sits at the west edge in lane order, north to south, beside its pins,
  with deskew, CRC check and link decode to its east and link transmit in the
  north-west. Tracker, lookup and freeze sit in the centre, the AXI front end along
  the east edge, and the register bank in the north-west beside the APB pins.
- On the west edge each lane's receive and transmit pins form one group with
  ``rx_clk_i`` in its middle. On the east edge AR and R take the southern half and
  AW, W and B the northern half. ``clk_core`` sits at the middle of the north edge.
  There are no pins on the south edge.
- Macros block M1 to M4 only, so signals and straps cross them on M5 to M7.
  Channels between macros and the core edge get soft blockages so that the placer
  does not pack them.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's
supply pins, where the chip grid on M8 and M9 lands. No net of the block goes
above M7. Static IR drop must stay within 3% of the supply on each rail at the
signed-off workload, with the SRAM power of the requirements added (5 mW per
256x128, 3 mW per 256x64 and per 128x64, 1 mW per 64x28). The analysis is fed
only where the chip's M8 straps would cross our M7 straps, not on every strap. The
integration notes state that feed model.

Clock trees
-----------

The ``clk_core`` tree is built from the north-edge pin with M5 clock wires and
aims at 320 ps of insertion, which leaves 30 ps under the cap of 350 ps. The
macros' clock pins are taken off before the tree is built and hung on the register
tree after it. Each ``rx_clk_i`` tree stays inside its lane's region at the west
edge. Insertion is at most 350 ps at the slow corner and skew at most 80 ps at
every corner, measured by our own script over every register and macro clock pin.

The sinks are the register clock pins and the macro clock pins. A clock gate
is a stage of the tree and not a sink. We read each sink's arrival of the
rising edge, on which every register and macro is clocked, with the late
derate of 5% on every cell and wire of the tree. Insertion is the latest of
these arrivals and skew is their spread. The 350 ps and 80 ps are held to this
measure. One derate at every sink leaves the skew as the tree's own imbalance,
and the variation between a launching and a capturing register is already in
every timing path, because sign-off times them early on one side and late on
the other. On run r14's final database (rebuilt exactly by run r15, whose copy
was measured) ``clk_core`` reads 264.4 to 337.2 ps at SS, so 337.2 ps of
insertion and 72.8 ps of skew.

The chip team builds the neighbours' trees to this insertion, and needs the
whole window in which an edge can reach the block's sinks as well. That window
runs from the earliest early-derated rising arrival to the latest late-derated
one, 230.8 to 337.2 ps for ``clk_core`` at SS, which is what OpenSTA's
``report_clock_latency`` gives. The latest falling arrival is 361.4 ps. The
clock reports among the views give all three figures for every clock at SS
and FF.

Timing
------

Every target holds at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The
SRAM views are typical only and carry a 10% derate. The known hard paths are each
registered at both ends:

- The A2 decision. Tag macro clock-to-output (about 240 ps with derate), a 24-bit
  compare and a four-way OR are merged with the registered match vectors and the
  credit check into the decision flop.
- The tracker match in A1, a 32 x 30-bit compare from the registered address and a
  32-input OR.
- The 128-bit beat paths from link decode in the west to the ROB and data macros in
  the south, with a register stage at the macro channel mouths.
- CRC-32 over 224 bits in two stages, on receive and transmit.
- AXI inputs and outputs with budgets of 500 ps, whose skid registers sit at the
  east edge.

Flops are LVT, since 18,000 SLVT flops alone would break the SLVT cap of 25% of
cells. Clock buffers and gates may be SLVT where the insertion cap needs them, and
repair uses SLVT only where a path needs it.

Verification
------------

The interface chapter, the reference model in ``model/`` and two Murphi models
(``make model``) come before the RTL. The testbench is self-checking, written from
the interface chapter, and has at most twelve runs. The test plan is in the
verification chapter.
