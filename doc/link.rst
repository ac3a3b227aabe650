Link side
=========

The host link has four lanes each way. On receive, each lane has an elastic
buffer (``mmb_lane_rx``) that carries its 64-bit words from ``rx_clk_i`` into
``clk_core``. The deskew (``mmb_deskew``) lines the four lanes up on their
markers and builds one 256-bit flit from one word of each lane, and the CRC check
(``mmb_crc_check``) passes on the 224-bit body of every flit whose CRC is good.
On transmit, ``mmb_link_tx`` takes init, read and write requests, builds their
flits, adds the CRC and sends them on four 32-bit lanes. The framing and flit
layout are those of the interface specification, section Host link.

Receive path
------------

============================  =========  ===================================================
Stage                         Clock      Registers
============================  =========  ===================================================
input register                rx_clk_i   word and valid from the PHY pins
elastic buffer write          rx_clk_i   16 x 64 storage, write pointer, Gray copy,
                                         frame position
pointer synchronizers         both       two flops per bit (``mmb_sync``)
elastic buffer read           clk_core   head flags, lane word, marker and skip flags
deskew FIFO                   clk_core   8 x 65 per lane (word and frame start mark)
flit register                 clk_core   256 bits, loaded when all four FIFOs hold a word
CRC stage 1                   clk_core   body, received CRC, CRC of each body half
CRC stage 2                   clk_core   body valid or CRC error
============================  =========  ===================================================

The deskew raises ``read_strobe`` every other core cycle, and every lane reads one
word at each strobe. Since clk_core runs at twice the lane word rate, the strobe
reads words exactly as fast as a lane clock at nominal frequency writes them. The
lane words arrive in the cycles between strobes and flits leave in strobe cycles,
so at most one flit every other cycle reaches the CRC check.

Elastic buffer
~~~~~~~~~~~~~~

Each buffer holds 16 words of 64 bits. Every word is a bank of 64 flops behind its
own clock gate, which the write enable of that word opens. The write and read
pointers are five bits wide (four address bits and a wrap bit) and cross to the
other side as Gray codes. Each Gray bus leaves a register of its own domain and
enters the first flop of an ``mmb_sync`` with no logic between them.

=====================  ==================  ==================  ===================================
Bus                    Source register     Destination         Use
=====================  ==================  ==================  ===================================
write pointer          ``write_gray``      ``u_write_pointer_  fill seen by the read side
                       (rx_clk_i)          sync`` (clk_core)
read pointer           ``read_gray``       ``u_read_pointer_   fill seen by the write side
                       (clk_core)          sync`` (rx_clk_i)
=====================  ==================  ==================  ===================================

The clk_core registers that take a stored word or its flags load only while the
fill seen through the synchronized write pointer says the word is present. The
word was then written at least three core cycles earlier and is stable.

Each side sees the other pointer late by the two synchronizer flops and one
register that converts the Gray code back to binary. The read side therefore sees
the fill about one and a half words low, and the write side sees it about three
words high. The thresholds are set on each side's own view so that the true fill
stays near eight words:

======================  =========================  =================================
Action                  Condition                  True fill when it acts
======================  =========================  =================================
drop a skip on write    write view of 11 or more   8 or more
repeat a skip on read   read view of 5 or less     7 or less
start reading           read view of 6 or more     about 8
======================  =========================  =================================

A skip is repeated at most once. With the thresholds above the true fill stays
between 6 and 10 words, which leaves at least 6 words to full and 6 words to
empty.

Flit data may hold any value, the marker and skip values included, so we find
the frame's own skip by its place, directly after the frame's marker, and never
by the value of the word before it. The write side counts the lane's words
(``write_position``, 10 bits). A word of the marker value is the frame's marker
when the count expects one, a frame after the last, or when the count is not
locked (``write_locked`` low after a reset or a missing marker). Only a marker
that the locked count expects can drop a skip, so two markers a frame apart
come before the first drop. The write side decides with the marker, from the
fill it sees then, and does not write the next word, which is the frame's skip.
It stores that marker with bit 2 set. Bit 2 is clear in the markers of all four
lanes, so a stored marker still reads as a marker, and the flag tells the read
side that the word after it is flit data.

On the read side, the deskew raises ``lane_marker_due`` for a lane where its
next word can be the frame's marker. That is every word before the lanes are
aligned, and only the word after flit word 1,022 once they are. The read side
takes a word of the marker value there, with bit 2 clear, as a marker followed
by its skip, and only that skip is repeated. The lane flags a word as a skip
only when it is that skip or its repeated copy, so a flit word of the skip
value goes to the deskew as data. For example, a flit word of the lane 0 marker
value followed by one of the skip value is neither dropped nor repeated, and
after a dropped skip a first flit word of the skip value is taken as flit data.

The lane clocks are within 300 ppm of 400 MHz and the plan takes clk_core within
100 ppm, so the lane word rate and the strobe rate differ by at most 400 ppm. That
moves the fill by 0.41 words in a frame of 1,024 words. One skip in each frame can
be dropped or repeated, which corrects 1/1,024, or 977 ppm, so the correction has
2.4 times the drift. If a frame loses its skip word, the fill moves by less than
half a word, far inside the 6 words of headroom.

The four lanes of one direction come from one far-end transmitter and send their
frames in step, so they carry the same word rate. A lane whose PHY clock runs
faster than that rate shows it by cycles with ``rx_valid_i`` low, and the read
side then repeats skips as if the far end were slow. Lanes with different word
rates cannot stay aligned, whatever the buffers do.

Start and restart
~~~~~~~~~~~~~~~~~

The lane's write side and read side are reset by the AND of ``rx_rst_n_i`` and
``rst_core_n``, through one ``mmb_reset_sync`` in each clock. A short reset pulse
leaves the two synchronizers at different times, so after its own reset each side
keeps its pointer at zero for a hold time: 8 lane cycles on the write side and 16
core cycles on the read side. The hold covers the longest difference between the
two synchronizers (four lane cycles) and the pointer latency, so both pointers and
their synchronized copies are zero before either side moves.

After the hold the read side waits until it sees six words in the buffer and then
reads one word at every strobe. If it finds the buffer empty at a strobe, it waits
for six words again, so a lane that ran dry starts again near half full. The
write side drops a word that finds the buffer full. Both events break the lane's
frame count, and the deskew then loses and regains alignment.

The read side's synchronized reset is ``lane_rst_n``, which resets that lane's
intake in the deskew and drops alignment.

Deskew
~~~~~~

Each lane's intake follows the frame position of its words:

==========  ==========================================  ===================
State       On a valid word                             Next state
==========  ==========================================  ===================
search      the lane's own marker, bit 2 set or clear   skips
skips       a word that the lane flags as the frame's   data
            skip is removed, any other word is queued
            with the frame start mark
data        words 2 to 1,022 of the frame are queued    data
data        after word 1,022 the lane's marker          skips
data        after word 1,022 any other word             alignment lost
==========  ==========================================  ===================

A flit leaves when all four FIFOs hold a word. The four head words then carry the
frame start mark either all or none, and the first flit after a search must carry
it on every lane. The lanes are aligned from that flit on.

The FIFO is eight words deep. Words are queued in the cycle after a strobe and
taken at the next strobe, so a lane that leads the latest lane by n words holds
n + 1 words before the first pop: its lead, and the word that it queues in the
same cycle as the latest lane's first word. The lead at the deskew input is made
up as follows:

==========================================  =========
Part                                        Words
==========================================  =========
lane skew at the pins (specification)       4
difference between two lanes' fills         2
synchronizer sampling, one strobe           1
lead of the earliest lane                   7
words held by the earliest lane             8
==========================================  =========

All lanes carry the same word rate, so their fills move together, and two lanes
differ only by where each one's thresholds happen to act. In the worst case the
earliest lane fills all eight words and no word is spare. It still does not
overflow, since an overflow needs a push into a full FIFO and the pop comes
first. A lane that leads by more overflows its FIFO, which drops alignment, and
the next search meets the same skew again.

Alignment is lost, and every lane searches again, on any of these events:

==============================================  ===================================
Event                                           Seen in
==============================================  ===================================
no marker, or another lane's marker, after      the lane's intake
word 1,022
head words disagree on the frame start mark     the flit output
a FIFO overflows while aligned                  the lane's intake
a lane's ``lane_rst_n`` is low                  the deskew
==============================================  ===================================

``align_loss`` pulses once for each loss while aligned, and ``aligned`` falls in
the same cycle. The next markers realign the lanes, so a loss costs the rest of
its frame and at most one more frame (5.1 us).

During a search a data word may look like a lane's marker. A lane whose FIFO
overflows before the lanes are aligned has locked on such a word, and searches
again alone. A lane that sees its marker again before alignment moves its lock to
the newer marker. The other lanes keep their place in both cases.

CRC check
~~~~~~~~~

The CRC of the interface specification is linear in the body bits, so each CRC bit
is the XOR of a fixed set of body bits. The function ``crc32_rows`` of
``mmb_pkg`` forms that matrix at elaboration, for the CRC check and the transmit
path alike, and each XOR tree is split at bit 112 of the body.

=======  ====================================================  ================
Stage    Work                                                  Depth
=======  ====================================================  ================
1        CRC of body bits [111:0] and of bits [223:112],       7 XOR levels
         each up to 112 inputs per CRC bit
2        sum of the two halves, compare with the received      1 XOR, 1 XOR,
         CRC, body valid or CRC error                          32-input OR
=======  ====================================================  ================

The body output is the stage 1 body register. It holds for two cycles because a
new flit comes at most every other cycle, and ``body_valid`` comes from stage 2
in the second of those cycles. A flit with a bad CRC gives a one-cycle
``crc_error`` and no ``body_valid``.

Transmit path
-------------

Each transmit lane sends one 32-bit word every core cycle in frames of 1,024
words:

===========  ====================================================
Word         Content on lane i
===========  ====================================================
0            marker ``32'hC5A3_9600`` + i
1            skip ``32'h1E5C_A300``
2k + 2       flit k bits [64i+31:64i], k = 0 to 510
2k + 3       flit k bits [64i+63:64i+32]
===========  ====================================================

A slot with no flit carries the idle flit, which is all zeros. A frame holds 511
flits, so the lanes carry 102.4 Gb/s of lane bits and 511 x 256 bits in 1,280 ns,
or 102.2 Gb/s, of flit bits.

A request passes three registers before its lanes:

==============  ===========================================================
Register        Content
==============  ===========================================================
body            the 224-bit body, built from the request fields
CRC halves      the body and the CRC of each body half
finished flit   the body and the sum of the two halves
==============  ===========================================================

Each register loads when the one ahead of it is empty or empties in the same
cycle, and the finished flit empties when the second word of its slot has been
sent. A request is taken whenever the body register is empty or moves on, so the
three registers form a queue of three flits. From the body register to the
finished flit takes two cycles and a slot lasts two cycles, so with requests
pending the finished flit is refilled before every slot and no slot goes idle.
While the marker and skip words go out, the queue fills and the ready outputs fall.

Requests are taken in this order:

=========================================  ===============================
Pending                                    Taken
=========================================  ===============================
init, with or without others               init
read and write                             the one not taken last time
read only, or write only                   that one
=========================================  ===============================

A request is taken in the cycle in which its valid and ready are both high. The
ready outputs depend on the registers and on the other requests' valid, never on
their own valid. Unused fields of each flit type are zero, and the write tag is
carried in tag bits [136:132] with bit 137 zero.

Clock gates
-----------

Every register bank of the link side that loads on one common enable sits behind
its own ``mmb_clock_gate``, so its flops need no enable multiplexer. Pointers,
counters, frame state and valid bits stay on the free clock with their reset, and
the gated banks hold data only and have no reset. ``scan_en`` opens every gate in
scan shift.

=================  ==========================================  =====  ===========  =============================
Module             Bank                                        Flops  Gates        Enable
=================  ==========================================  =====  ===========  =============================
``mmb_lane_rx``    elastic buffer word                         64     16 per lane  write of that word
``mmb_lane_rx``    lane word to deskew                         64     1 per lane   read at a strobe
``mmb_deskew``     FIFO entry, word and frame start mark       65     8 per lane   push into that entry
``mmb_deskew``     flit register, one lane's word              64     4            pop
``mmb_crc_check``  stage 1 body half                           112    2            ``flit_valid``
``mmb_crc_check``  received CRC and the two half sums          96     1            ``flit_valid``
``mmb_link_tx``    body register half                          112    2            request taken
``mmb_link_tx``    CRC register body half                      112    2            CRC register loads
``mmb_link_tx``    CRC register half sums                      64     1            CRC register loads
``mmb_link_tx``    finished flit half                          128    2            finished flit loads
=================  ==========================================  =====  ===========  =============================

Resets
------

===============  ==========================================================
Reset            Effect on the link side
===============  ==========================================================
``rst_core_n``   every elastic buffer on both sides, the deskew, the CRC
                 check and the transmit queue are cleared. Requests in the
                 queue are lost. The transmit lanes send zeros while in
                 reset and start with a marker after it.
``rx_rst_n_i``   lane i's elastic buffer on both sides and its deskew
                 intake are cleared, and alignment is lost until all four
                 lanes find their markers again. Transmit is not affected.
===============  ==========================================================
