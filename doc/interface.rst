Maia-MMB interface
==================

Maia-MMB serves the AXI4 reads and writes of one emulated DRAM channel. Reads are
answered from a four-way read-ahead cache or fetched from host memory over a
four-lane host link, and writes are merged in a write-combine buffer (WCB) and
flushed to the host. When a read cannot be answered within the emulated latency,
the bridge raises ``freeze`` so that the chip's target clock generator stops the
emulated design until the data is ready. This page gives what is seen at the
ports and registers, which is enough to verify the block from outside. The inner
structure is in the plan.

Clocks and resets
-----------------

================  =====================  ==========================================
Clock             Frequency (func)       Logic
================  =====================  ==========================================
``clk_core``      800 MHz                everything except the items below
``rx_clk_0..3``   400 MHz, +-300 ppm     write side of that lane's elastic buffer
``pclk``          100 MHz                APB register bank
================  =====================  ==========================================

All three kinds of clock are asynchronous to one another. In scan shift every
clock runs at 100 MHz from its own port.

Each domain has an active-low reset port (``rst_core_n``, ``rx_rst_n_0..3``,
``presetn``). A reset may be asserted at any time, asynchronously. It is released
through a synchronizer. The synchronizer also carries the assertion into the
domain on clock edges, so the logic enters reset at the third edge of its own
clock after the port falls and leaves it after the fourth edge of its own clock
after the port rises, the last edge at which its flops take their reset values. Every
ready output of a domain (``axi_arready``, ``axi_awready``, ``axi_wready``,
``apb_pready``) is low while the logic behind it is in reset (the three AXI
readies also in the first cycle after it, since their flops leave reset low),
and the valid outputs (``axi_rvalid``, ``axi_bvalid``) are low in that time, so no
port accepts a transfer while its logic is in reset. A transfer taken in the two
edges between the port falling and the logic entering reset is lost with the
reset, like every other transfer in flight.

What a reset of one domain alone does:

==================  ==========================================================================
Reset               Effect
==================  ==========================================================================
``rst_core_n``      The cache, tracker, ROB, WCB, ticket queues, counters and ``freeze`` are
                    cleared. Reads and writes that were accepted and not yet answered are
                    lost, with no R or B response. Written data that was merged in the WCB
                    and not yet acknowledged by the host is lost too, even if its B response
                    was given. Every lane's elastic buffer and the deskew are reset on both
                    sides. After release the bridge sends an initialisation flit and
                    ignores every received flit until the host answers it. Register values
                    of the APB bank are kept and take effect again.
``rx_rst_n_i``      Lane i's elastic buffer (both sides) and its deskew FIFO are reset. The
                    link receives nothing until all four lanes have aligned on markers
                    again. Flits lost meanwhile are recovered by the timeouts below. No
                    other state changes, and the AXI port keeps working.
``presetn``         The APB registers return to their reset values, and the core takes the
                    new values a few cycles later. The counters and the core's state are
                    kept.
==================  ==========================================================================

A read accepted in the first cycle after ``rst_core_n`` is released misses (the
cache is empty) and is answered once the link is up.

Ports
-----

All AXI, transmit and ``freeze`` ports are on ``clk_core``. Lane i's receive ports
are on ``rx_clk_i``. APB ports are on ``pclk``.

=======================  ====  =====  ===================================================
Port                     Dir   Width  Description
=======================  ====  =====  ===================================================
``clk_core``             in    1      core clock
``rst_core_n``           in    1      core reset, active low
``rx_clk_i``             in    1      lane i receive clock from the PHY (i = 0..3)
``rx_rst_n_i``           in    1      lane i reset, active low
``rx_data_i``            in    64     lane i received word
``rx_valid_i``           in    1      lane i word valid; a word with valid low is ignored
``tx_data_i``            out   32     lane i transmitted word, one every ``clk_core`` cycle
``axi_ar*``              in    \-     AXI4 read address: valid, id[3:0], addr[35:0],
                                      len[7:0], size[2:0], burst[1:0]; ready is an output
``axi_r*``               out   \-     AXI4 read data: valid, id[3:0], data[127:0],
                                      resp[1:0], last; ready is an input
``axi_aw*``              in    \-     AXI4 write address, fields as for AR
``axi_w*``               in    \-     AXI4 write data: valid, data[127:0], strb[15:0],
                                      last; ready is an output
``axi_b*``               out   \-     AXI4 write response: valid, id[3:0], resp[1:0];
                                      ready is an input
``freeze``               out   1      high while the emulated design must be stopped
``pclk``                 in    1      APB clock
``presetn``              in    1      APB reset, active low
``apb_psel``             in    1      APB select
``apb_penable``          in    1      APB enable
``apb_pwrite``           in    1      APB write
``apb_paddr``            in    12     APB byte address
``apb_pwdata``           in    32     APB write data
``apb_prdata``           out   32     APB read data
``apb_pready``           out   1      APB ready
``apb_pslverr``          out   1      APB error
``scan_en``              in    1      scan shift enable; opens every clock gate
``scan_mode``            in    1      test mode; hands the reset ports through to the flops
``scan_in``              in    32     scan chain inputs
``scan_out``             out   32     scan chain outputs
=======================  ====  =====  ===================================================

``scan_en`` and ``scan_mode`` are held low in functional operation.

AXI4 port
---------

The port is an AXI4 slave with 16 IDs, 128-bit data and 36-bit addresses. Lock,
cache, protection, QoS, region and user signals are not present. Address bits
[3:0] are ignored, so every beat is a whole aligned 16-byte beat.

A burst is legal when ``size`` is 4 (16 bytes) and either ``burst`` is INCR with
``len`` of 0 to 3 and all beats inside one 64-byte line, or ``burst`` is WRAP with
``len`` of 1 or 3. Any other burst gets SLVERR and changes nothing: a read returns
``len`` + 1 beats of zero data with SLVERR, and a write takes all its W beats and
returns SLVERR on B. A WRAP burst of four beats starting at beat 2 returns beats
2, 3, 0, 1 of the line.

Reads
~~~~~

``axi_arready`` is high when the bridge can take a read now. It is low in reset,
when all 64 read tickets are held,
when no ROB slot is free, and when the retry or replay queue could not hold every
read still being looked up. It is also low for one cycle ahead of every bubble
that the core takes for a tag write, a re-lookup of a waiting read or a
prefetch (see the core chapter, Retry and replay queues). A read holds its
ticket from its AR handshake to its
last R beat, so a master that stops taking R will see ``axi_arready`` fall after at
most 64 reads. ``axi_arready`` does not depend on ``axi_arvalid``.

Responses of one ID leave in the order of their AR handshakes. Responses of
different IDs may leave in any order. The beats of one burst are sent together,
with no beat of another burst between them, and ``axi_rlast`` marks the last.
``axi_rvalid`` never falls before its handshake, and R data is stable while it is
held.

Writes
~~~~~~

The bridge takes the W beats of a burst into its front end before it takes the
burst's address, so a write address is accepted only after all its beats have
been received. W beats may arrive before, with or after their AW. The front end
holds the beats of one burst, and ``axi_wready`` is low while it holds a complete
burst that has not been accepted. ``axi_awready`` is low in reset, while the
beats of its burst are not all held, and while the WCB has no free entry. It
rises only in the cycle after a waiting ``axi_awvalid`` is seen (see Address
slot below).

Writes are posted. B responses of one ID leave in the order of their AW
handshakes. A B response is given once the write's data is merged in the WCB and
its line is invalid in the cache.

Address slot
~~~~~~~~~~~~

The bridge takes at most one address (AR or AW) in a cycle. The slot is given
one cycle ahead from registered state, so no ready output depends on an input
in the same cycle. The write gets it for one cycle when, at the end of the
cycle before, ``axi_awvalid`` was high without a handshake and the write path
could take the address (its burst's beats all held, a last beat taken in that
cycle included, a free WCB entry, no other
write between AW and the end of its merge, room in the B queue, no core bubble
ahead). In that cycle ``axi_awready`` is high and ``axi_arready`` is low. In
every other cycle ``axi_awready`` is low and ``axi_arready`` follows the read
path alone, as given under Reads.

===========================================  ==========================================
Case                                         Outcome
===========================================  ==========================================
Reads only                                   ``axi_arready`` stays high as long as the
                                             read path can take reads.
AR and AW offered in the same cycle, both    The read is taken in that cycle and the
paths ready                                  write in the next.
A write waits while AR is offered every      The write is taken in the cycle after its
cycle                                        address is seen with the write path
                                             ready, and the reads lose that one cycle.
Address offered in the first cycle after     Both readies are low in that cycle,
reset                                        because their flops leave reset low. A
                                             read is taken in the next cycle, a write
                                             one cycle after it is seen with its
                                             burst complete.
===========================================  ==========================================

Neither channel can be starved. A write that the write path can take waits
exactly one cycle for the slot, whatever AR does. ``axi_awready`` is never high
in two cycles in a row (a taken write holds the write path busy until its
merge), so the writes hold ``axi_arready`` low for at most one cycle at a time.
Release 1.0.1 gave the slot to a read in its own cycle (``axi_awready`` fell
combinationally with a read handshake), so that a stream of reads held a write
for as long as it lasted.

Requests that meet
~~~~~~~~~~~~~~~~~~

Every accepted request has a place in one order of acceptance, since the bridge
takes at most one address in a cycle.

==================================  ====================================================================
Case                                Outcome
==================================  ====================================================================
Read after write                    A read returns, in each byte, the data of the last write to that
                                    byte whose AW handshake came before the read's AR handshake, or the
                                    host's data if there was none. This holds whether the write is
                                    still in the WCB, being flushed, or acknowledged.
Write while a read is outstanding   A write to a line accepted after a read of that line, while the read
                                    has not returned its last beat, may or may not be seen by the read.
                                    Each byte returns either value, so the order is free. Each read is
                                    free on its own, so a read accepted later may return the older value
                                    after an earlier one returned the newer.
Two reads of one line               Each returns the line as it stands at its acceptance, or with the
                                    bytes of a write accepted after it as the row above allows, and
                                    each on its own, so the two may disagree. The second may share the
                                    first one's host request. Their order is the per-ID rule above;
                                    across IDs it is free.
Read of a line held in the WCB      The read raises ``freeze``, the line is flushed, and the read is
                                    answered with the host's merged line after the acknowledge.
Prefetch against write              A write to a line that is being prefetched stops that prefetch from
                                    entering the cache. Later reads of the line see the write.
Fill against hit                    Hits have priority on a cache way. A fill that cannot be written in
                                    time is dropped. Only timing and the hit count show it.
Flush against re-write              A write to a line whose flush is in flight is merged into a second
                                    WCB entry, which is sent only after the first is acknowledged. The
                                    host therefore sees the flushes of a line in order.
Two writes to one line              They merge into one entry when the first has not started to flush.
                                    The later write wins in each byte that both write, whatever their
                                    IDs.
Timeouts and late answers           A read request that has not been answered within the read timeout
                                    is sent again under the same tag with the next generation. An
                                    answer with an older generation, a different line address, or for
                                    a tag that is not live is dropped and counted. A flush that has not
                                    been acknowledged within the write timeout is sent again the same
                                    way. An acknowledge that arrives as the flush is due to be sent
                                    again is either taken, and the flush is not sent again, or dropped
                                    as an older generation once the new one has started.
==================================  ====================================================================

Freeze
------

``freeze`` is a registered output. It rises at most five ``clk_core`` cycles after
the AR handshake of every read that is not answered as a hit. A read is a hit when
its line is valid in the cache, or complete in the ROB, when it is looked up. Every
other read raises ``freeze``: a miss, a read of a line held in the WCB, a read
that joins a prefetch in flight, and a miss that finds no free tracker entry or
no host credit. ``freeze`` also rises when the WCB is full.

``freeze`` falls when every read that raised it either has its whole line in the
ROB or has been looked up again as a hit, no read waits for a credit or a WCB
acknowledge, and the WCB has a free entry. The AXI port keeps working while
``freeze`` is high.

Host link
---------

Lanes and frames
~~~~~~~~~~~~~~~~

The link has four lanes in each direction. A receive lane carries one 64-bit word
per ``rx_clk_i`` cycle when ``rx_valid_i`` is high, and a transmit lane one 32-bit
word per ``clk_core`` cycle, so each lane moves 25.6 Gb/s.

The four receive lanes carry words at one rate, set by the host's transmitter.
Each lane's PHY delivers them on its recovered clock ``rx_clk_i``, which may run up
to 300 ppm faster than that rate, with ``rx_valid_i`` low in the gaps. The lanes'
clocks differ in phase and wander independently, so they are asynchronous to each
other, but over a frame every lane delivers the same number of words.

Each lane is framed in frames of 1,024 words. Word 0 of a frame is the alignment
marker of that lane and word 1 is a skip word. Words 2 to 1,023 carry flits. The
four lanes of one direction send their frames in step.

==========  =========================================  ============================
Word        Receive (64 bits)                          Transmit (32 bits)
==========  =========================================  ============================
marker      ``64'hC5A3_965A_3CE1_7B00`` + lane number  ``32'hC5A3_9600`` + lane number
skip        ``64'h1E5C_A369_A5C3_8400``                ``32'h1E5C_A300``
==========  =========================================  ============================

The receiver drops a skip word when its elastic buffer is above half full and
repeats one when it is below half full, so a received frame may carry zero, one
or two skip words after its marker. The receiver takes the word after the marker
and its skips as the first flit word, counts 1,022 flit words and then expects the
next marker. It tells the marker and the skips from flit words by their place in
the frame, so once the lanes are aligned a flit word may hold any value, the
marker and skip values included. A missing marker, or a marker of the wrong
lane, loses alignment, which is counted, and the receiver searches for markers again. The lanes of one
direction may be skewed by up to four words at the receiver. The transmit lanes
send zero words while the core is in reset.

Flits
~~~~~

A flit is 256 bits. On receive, lane i carries bits [64i+63:64i] of a flit in one
word, so a flit arrives in one word time. On transmit, lane i carries bits
[64i+31:64i] in its first word and [64i+63:64i+32] in its second, so a flit takes
two ``clk_core`` cycles.

=========  ==========  ==================================================
Bits       Field       Use
=========  ==========  ==================================================
[127:0]    data        one 16-byte beat of a line
[131:128]  type        flit type, below
[137:132]  tag         tracker entry (reads) or WCB entry (writes)
[139:138]  generation  two-bit generation of the tag
[141:140]  beat        beat index within the line
[157:142]  mask        byte mask of a write beat, bit n for byte n
[187:158]  line        line address, bits [35:6] of the byte address
[195:188]  sequence    initialisation sequence number
[202:196]  window      request window of an initialisation answer, 1 to 64
[223:203]  reserved    zero
[255:224]  crc         CRC-32 of bits [223:0]
=========  ==========  ==================================================

The CRC uses the polynomial ``32'h04C1_1DB7`` with no reflection, a start value of
zero and no final inversion, over bits 223 down to 0 in that order. An all-zero
flit therefore has a valid CRC and is the idle flit.

=====  ============  =========  =====================================================
Type   Name          Direction  Fields used
=====  ============  =========  =====================================================
0      idle          both       none; sent when there is nothing else
1      init          to host    sequence
2      read request  to host    tag, generation, line
3      write data    to host    tag, generation, beat, mask, line, data
9      init answer   to bridge  sequence, window
10     read data     to bridge  tag, generation, beat, line, data
11     write ack     to bridge  tag, generation, line
=====  ============  =========  =====================================================

Fields that a type does not use are zero. A received flit of any other type is
dropped and counted.

Initialisation and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

After every release of ``rst_core_n`` the bridge sends an init flit, and sends it
again with the next sequence number whenever the init timeout runs out without a
matching answer. The host must drop every request that it holds from before the
init, and then answer with an init answer that carries the sequence number and
the request window, the number of read tags that it can hold at once. The bridge
drops every received flit until an init answer with the sequence of its latest
init arrives. An init answer that arrives while the link is up is dropped and
counted. Until then no read request is sent, and reads that miss wait for
credit. Each direction of the link delivers flits in the order in which they
were sent, so an init answer reaches the bridge after every flit that the host
sent before it. This is why the sequence number may restart at zero after every
core reset.

A read request may be sent only while fewer than the window's number of read tags
are outstanding. The host holds at most one request per tag: a request with a
newer generation replaces the one it holds, and the host never answers the old
one after that. Each request is answered with four read data flits, one per beat,
in any order and interleaved in any way with other answers. The host answers the
four write data flits of one WCB tag and generation with one write ack once it
has all four, after it has written the data to its memory. The beats of a flush
with a zero mask still count.

Data that arrives for a tag, generation and line that match a live request is
taken once per beat. Anything else, including a repeated beat, is dropped and
counted.

CRC errors
~~~~~~~~~~

A received flit with a bad CRC is dropped and counted. The requests whose answers
were lost are recovered by the read and write timeouts.

Registers
---------

The APB bank is on ``pclk``. Registers are 32 bits wide at word addresses. An
access to an unlisted address, a write to a read-only register, or an access that
is not a whole aligned word returns ``apb_pslverr`` high and changes nothing; such
reads return zero. ``apb_pready`` may stay low for a few cycles while a value
crosses to or from ``clk_core``. An access while the core is in reset completes
with the register bank's own values and, for the counters and ``STATUS``, with
zero.

=======  =================  ====  ===========  ===============================================
Address  Name               Kind  Reset value  Description
=======  =================  ====  ===========  ===============================================
0x000    ``ID``             RO    0x4D4D_4203  block identification (0x4D4D_4202 in release 1.1,
                                               0x4D4D_4201 in release 1.0.1)
0x004    ``CONTROL``        RW    0x0000_0001  bit 0: prefetch enable
0x008    ``READ_TIMEOUT``   RW    0x0000_0800  bits [15:0]: core cycles before a read is
                                               requested again; values below 1,024 act as
                                               1,024, which covers the answers of a full
                                               window queued at the host (see below)
0x00C    ``WRITE_TIMEOUT``  RW    0x0000_0800  bits [15:0]: core cycles before a flush is sent
                                               again; values below 1,024 act as 1,024, since
                                               an acknowledge can wait behind the same answers
0x010    ``INIT_TIMEOUT``   RW    0x0000_1000  bits [15:0]: core cycles before an init flit is
                                               sent again; values below 1,024 act as 1,024, so
                                               that the answer arrives before the next init
0x014    ``STATUS``         RO    0x0000_0000  bit 0: link up (init answered); bit 1: all lanes
                                               aligned; bit 2: ``freeze``; bits [14:8]: window
0x020    ``HIT_COUNT``      RO    0            reads answered as hits at their first lookup
0x024    ``MISS_COUNT``     RO    0            reads that raised ``freeze``
0x028    ``CRC_ERRORS``     RO    0            received flits with a bad CRC
0x02C    ``RETRIES``        RO    0            read requests and flushes sent again
0x030    ``FREEZES``        RO    0            rising edges of ``freeze``
0x034    ``PREFETCHES``     RO    0            prefetch requests sent
0x038    ``DROPPED``        RO    0            received flits with a good CRC that were dropped
0x03C    ``ALIGN_LOSSES``   RO    0            losses of lane alignment
=======  =================  ====  ===========  ===============================================

The counters are 32 bits, wrap, and are cleared by the core reset. Unused bits read
zero.

The three timeouts share one floor of 1,024 cycles, which comes from the host's
answer queue. A host that answers in request order may hold, ahead of a new
request's answer, the answers of every other tag of a window of 64 and up to 32
write acknowledges. With the request's own line that is 64 x 8.02 + 32 x 2.0 =
577 cycles of the receive link. The transmit pipeline adds up to 8 cycles and
the receive path (elastic buffer, deskew and CRC check) up to about 40, so 1,024
cycles leave about 400 cycles (500 ns) for the host's own turnaround. A request
is sent again one to 1.25 timeouts after it was sent, so never before the floor.
With a shorter timeout the repeated requests replace answers that have not yet
left the queue, and once enough reads are outstanding no answer gets out at all.
An acknowledge waits in the same queue, and its timer starts at the flush's last
flit, so the write timeout has the same floor. An init answer must reach the
bridge before the init is sent again, because the next init carries a new
sequence number and the answer to the old one is dropped. A host that is always
slower than the init timeout therefore never brings the link up. The floor of
1,024 cycles covers the round trip of the init and its answer (the host's
turnaround plus up to about 50 cycles) even behind a full queue of data sent
before the init.

Throughput
----------

A stream of reads of lines already in the cache returns one line every four core
cycles with one ID or many. The host link moves 102.4 Gb/s of lane bits in each
direction. Framing takes 2 words in 1,024 and each flit carries one 128-bit beat,
so line data moves at 102.4 x 1022/1024 / 2 = 51.1 Gb/s each way on receive, one
line every 8.02 core cycles. On transmit a flit takes two words per lane, so a
line of write data also moves at 51.1 Gb/s.

The workload run of the testbench reports three figures:

- ``hit_cycles_per_line``: core cycles from the first to the last R beat, over the
  lines returned, on a stream of reads of lines already cached.
- ``link_rx_gbps`` and ``link_tx_gbps``: lane bits per ns over whole frames of a
  window in which both directions are saturated at nominal clocks, counting the
  framing words and the words of flits that carried a request, a data beat or an
  acknowledge that was used. An idle or dropped flit counts zero. Each reaches
  102.4 only when no flit slot is wasted.
