The core
========

The core is everything on ``clk_core`` between the AXI port and the link: the
front end (``mmb_axi_if``), the lookup pipeline (``mmb_lookup``), the cache
(``mmb_cache``), the tracker (``mmb_tracker``), the reorder buffer with the read
tickets and the response scheduler (``mmb_rob``), the write-combine buffer
(``mmb_wcb``), the prefetcher (``mmb_prefetch``), the freeze register
(``mmb_freeze``) and the decode of received flits (``mmb_link_rx``). This chapter
describes them as built. What is seen at the ports is in the interface chapter,
and the link side is in its own chapter.

Every read, write and prefetch passes one pipeline of four stages, A0 to A3, and
the pipeline never stalls once a request is in it. Everything that a read may have
to wait for is therefore reserved before its address is taken, and a read that
must wait leaves the pipeline at A3 for a ticket queue, the retry queue or the
replay queue. All core flops use ``core_rst_n`` from ``u_core_reset_sync`` as a
synchronous reset, and every ready and valid output of the AXI port is gated by
it.

Lookup pipeline
---------------

=====  ==========================================================================
Cycle  Work
=====  ==========================================================================
A0     AR or AW handshake. The address, ID, length, size and burst are
       registered at the east edge. At most one address is taken in a cycle,
       and the slot is given a cycle ahead (interface chapter, Address slot).
       Release 1.0.1 took reads first, with ``axi_awready`` low in a cycle in
       which a read was taken.
A1     The four tag macros are read at the set of the request. The tracker and
       the WCB compare the line address with every live entry and register
       their match vectors. A new read takes its ticket.
A2     Four-way tag compare with the valid flops, merged with the match vectors,
       the credit check and the bypasses below. The decision is registered.
A3     The decision acts: the ticket is written and, on its first lookup, joins
       its ID queue. A miss allocates a tracker entry and a ROB slot, a write
       merges into or allocates a WCB entry and invalidates its line, and a read
       that waits takes a place in the retry or replay queue. The freeze
       register is set for every read that is not answered as a hit.
A4     ``freeze`` is high at the north edge, four cycles after the handshake.
=====  ==========================================================================

The stages hold, besides the request, a record of the last allocation and the
last write one cycle past A3 (called A4 in the RTL). State that changes after the
match vectors were taken in A1 is merged into the A2 decision:

==============================  ==================================================
Change after A1                 Effect in A2
==============================  ==================================================
tracker allocation in A3 or A4  the request matches the new entry, and a write
                                marks it stale too
write in A3 or A4               the line is held in the WCB, the read waits
tag write in this cycle         the line hits in the way being written
victim chosen in this cycle     a hit in that set and way is dropped
entry retired or freed          the match vectors are masked with the live flags
                                of this cycle
==============================  ==================================================

A tag write needs the tag macros' port, so it takes a bubble in A1. Re-entries
from the retry and replay queues and prefetch requests take bubbles too. A bubble
is reserved one cycle ahead: the port's ready outputs are low in the next cycle,
and the bubble enters A1 in the cycle after. Tag writes come first, then
re-entries (one in the pipeline at a time, replays before retries), then
prefetches.

The A2 decision for a read, in order of priority:

=======================================  ========  ==============================
Condition                                Decision  Freeze
=======================================  ========  ==============================
illegal burst                            error     no
line held in the WCB                     wait      yes, retry queue
line valid in the cache                  hit       no
demand entry, all four beats received    ROB hit   no
demand entry, beats missing              join      yes
prefetch entry                           park      yes, replay queue
credit                                   allocate  yes
no credit                                retry     yes, retry queue
=======================================  ========  ==============================

A prefetch is dropped when its line is in the WCB, the cache or the tracker, or
when the tracker has no spare entry. A write with an illegal burst is answered
with SLVERR at A3 and changes nothing. Any other write merges into the open WCB
entry of its line, or allocates a new one that waits behind an entry of the same
line whose flush is in flight. Every write marks stale the tracker entries of its
line, and a write that hits invalidates its cache line at A3.

Credit is a free tracker entry and fewer read tags outstanding than the window of
the init answer, with the allocation of the request in A3 counted. The window is
zero until the link is up, so no read request is sent before that.

Tickets and ordering
--------------------

Every accepted read holds one of 64 tickets from its AR handshake to the
handshake of its last R beat, whatever its decision. The count is taken at the
handshake and the ticket number in A1. A ticket is linked at A3 of its first lookup into
the queue of its AXI ID, so responses of one ID leave in the order of their AR
handshakes. A read that re-enters from a queue keeps its place in its ID queue,
and its ticket is rewritten at each A3.

=================  =====  ==========================================================
Ticket field       Bits   Use
=================  =====  ==========================================================
kind               2      pending, hit, ROB or error
place              6      set of a hit, or ROB slot
way                2      way of a hit
ID, start, length  14     burst, written at the first lookup
wrap               1      WRAP burst
ready              1      a hit or error, or a ROB slot with all beats written
waiting            1      the read raised ``freeze`` and has no line yet
next, has next     7      link in the ID queue
head               1      first ticket of its ID queue
=================  =====  ==========================================================

Each ID has a tail pointer and a busy flag. A hit ticket pins its line against
replacement: when a victim is chosen, the ticket table is searched for live hit
tickets of that set, so a line is pinned for as long as any ticket holds it and
the count can never overflow. A ROB slot counts its readers in seven bits, enough
for every ticket.

AR is taken only when, after the handshakes of the cycle, a ticket is free, a ROB
slot can be reserved, and both queues have room for every read in A1 to A3 plus
the new one. The ROB reservation is given back at A3 by a hit, a ROB hit, a join
and an error read, turned into a slot by an allocation, and kept by a read that
waits. A full ROB therefore holds ``axi_arready`` low and never raises
``freeze``.

Retry and replay queues
-----------------------

=================  ====  ===================================================
Field              Bits  Use
=================  ====  ===================================================
valid, in flight   2     place taken, read in the pipeline again
reason             2     credit, WCB acknowledge or prefetch
entry              6     WCB entry or tracker entry waited for
done               1     that entry has been freed or retired
ticket, line       36    the read
=================  ====  ===================================================

Places 0 to 3 are the retry queue, taken by reads that wait for credit or for a
WCB acknowledge, and places 4 to 7 are the replay queue, taken by reads parked on
a prefetch in flight. A read keeps the place it first took through every
re-entry, whatever it waits for next, so no read ever needs room in the other
queue. A credit wait is ready whenever credit is free, the others when their
entry is freed or retired. A place taken for an entry that is already gone is
ready at once. A re-entering read is looked up again from A1 and gives back its
place when it hits, joins or allocates.

A read that waits for a WCB acknowledge or a prefetch is looked up again only
after its entry is freed or retired, and it takes exactly one bubble for that.
If the entry is freed or retires in cycle F, the place is ready in F + 1. With
no other bubble pending it reserves one in that cycle, the port's ready outputs
are low in F + 2, and the read is in A1 in F + 3. For a place taken for an entry
that was already gone, F is the cycle of its A3. Before F the waiting read takes
no bubble. For example, with no fill, prefetch or credit wait in the core,
``axi_arready`` stays high while a single read waits for the acknowledge of its
line's flush, and it is low for exactly one cycle between the acknowledge and
the read request that the re-lookup sends.

Tracker
-------

``TRACKER_ENTRIES`` is 32 (32 to 64, set at the top from the first synthesis, see the plan). Entry number is the host
read tag.

==============  ====  =================================================================
Field           Bits  Use
==============  ====  =================================================================
live            1     entry in use
line            30    line address, behind a clock gate per entry
slot, demand    7     ROB slot of a demand miss; a prefetch owns no slot
generation      2     of the tag, advanced at allocation and at each re-request
received        4     beats taken, one bit each
stale           1     a write to the line came after the allocation
send, sent      2     request pending, request sent once
age             3     timeout ticks since the request was sent
way, assigned   3     victim way of the fill
queued          3     beats in the fill queue and fill register
dropped         1     the fill was dropped
==============  ====  =================================================================

An entry's life:

#. Allocated at A3 with its request pending. The request goes to ``mmb_link_tx``
   when the link is up, lowest entry first.
#. Each returned beat is taken only when the tag is live and its generation, line
   and beat match an entry beat not yet received, so duplicates and late answers
   are dropped. A taken beat is written to the ROB slot of a demand entry and
   pushed into the fill queue unless the entry is stale or its fill is dropped.
#. The timeout is counted in ticks of a quarter of ``READ_TIMEOUT``, rounded up.
   After five ticks without all four beats the request is sent again under the
   same tag with the next generation, between one and 1.25 timeouts after it was
   last sent. A last beat taken in the cycle of the fifth tick completes the
   entry, and the request is not sent again.
#. When all four beats are received and none is left in the fill queue, a clean
   entry asks for a tag write, and a stale or dropped one retires at once. A
   beat is counted in the fill queue from the cycle after it is taken, when it
   is pushed or refused, so the entry waits for that cycle too. The
   entry stays live, and open to stale marks, until that point. A stale entry
   still answers the reads that joined it before the write, is never joined
   again, and never writes its tag.
#. Retiring releases the ROB slot's owner and wakes the replays that were parked
   on the entry.

Fill queue and tag write
------------------------

The fill queue holds eight beats (entry, beat, 128 bits of data), two lines. Its
head is handled as follows:

#. A beat of a stale or dropped entry is discarded.
#. The first beat of an entry with no way picks a victim in three cycles: the set
   is registered, the ways pinned by hit tickets and the ways held by other fills
   of the set are registered, and then the victim is chosen, preferring an
   invalid way and then the pseudo-LRU way. The victim's valid bit is cleared
   before any of its data is overwritten. If every way is pinned or held, the
   fill is dropped. A hit at A3 in the pin-register cycle or in the choice
   cycle also blocks its way, because its ticket is not yet in the ticket table
   that the pins are taken from.
#. Other beats move to the fill register and are written to their way in a cycle
   in which no hit reads that way. Hits always have priority.

A beat that finds the queue full drops the whole fill of its entry. The demand
data is in the ROB already, so this costs only a later miss. The tag word is
written in a bubble as the 24-bit tag, the valid bit, the prefetched bit and two
zero bits, and the valid flop is set in the same cycle. A write to the line at A3
in that cycle cancels the tag write, since it marks the entry stale.

Cache state
-----------

==================  =================  ========================================
Structure           Size               Use
==================  =================  ========================================
valid flops         4 x 64             one gated bank per way, cleared by reset
pseudo-LRU          64 x 3             two gated banks, touched by hits at A3 and
                                       by victims
tag macros          4 x 64 x 28        row = set
data macros         4 x 256 x 128      row = {set, beat}
fill queue          8 x 136            one gated register per place
==================  =================  ========================================

WCB and flush engine
--------------------

The W beats of a burst are taken into a four-beat burst buffer in the front end,
and AW is taken only when the whole burst is held, the WCB has a free entry, no
other write is between AW and the end of its merge, and the B queue has room.
At A1 the burst is copied into the WCB's holder, so the burst buffer can take the
next burst at once. From the cycle after A3 the beats merge into the register
files at {entry, beat}, one a cycle, with each WSTRB bit driving eight bits of the
write mask, and the byte-valid mask of the entry collects the strobes. The B
response is queued with the last beat merged, after the line was invalidated at
A3.

==============  ====  ============================================================
Field           Bits  Use
==============  ====  ============================================================
live            1     entry in use
line            30    line address, behind a clock gate
byte valid      64    bytes written, behind a clock gate
sending         1     flush in flight, no more merges
sent            1     all four flits sent, waiting for the acknowledge
after           6     an older entry of the line that must be acknowledged first
generation      2     advanced at allocation and at each re-send
age, re-send    4     write timeout ticks, re-send pending
==============  ====  ============================================================

A write takes the open or sending state of its line's entry from the state
seen in A2, so a flush that started after its A1 makes it allocate a new entry
behind that one. It waits behind the older entry only while that entry is still
live at A3 and is not acknowledged in that cycle. Otherwise the new entry could
take the same entry number and wait behind itself for good.

Entries flush in allocation order. The head of the order starts when its last
beat has been merged, no write in A2 or A3 is about to merge into it, and its
older entry, if any, has been acknowledged. The engine reads the four beats from
the register files two ahead of the link port, sends the bytes that no write
covered as zero, and marks the entry sent after the fourth flit. An acknowledge
is taken only when the tag is live and sent and its generation and line match,
and it frees the entry. An entry sent without an acknowledge for five ticks of a
quarter of ``WRITE_TIMEOUT`` is sent again with the next generation, ahead of new
flushes. An entry freed by an acknowledge in the cycle in which its re-send
would start is not sent again, so every flit of one tag and generation belongs
to one flush.

Response scheduler
------------------

The scheduler takes the ready head tickets in turn over the ticket numbers. A
pick register, a next-burst register and a current-burst register form a short
queue, so the following burst is loaded while the current one sends its beats.
A hit burst reads its beats from its data macro at {set, beat}, a ROB burst from
its slot at {slot, beat}, and an error burst sends zero beats with SLVERR. Beats
leave in burst order, with WRAP positions as in the interface chapter. A ROB
read gives way to a beat write from the link, which has no flow control.

The macro outputs are registered after the way mux, and the beat is pushed into
the four-beat R queue two cycles after the read. The R queue and the R output
register hold five beats, and the scheduler issues a read only while fewer than
five beats are between the read and the R handshake. That loop is five cycles
long, so one ID's hit stream keeps a beat every cycle and a line every four
cycles. The last beat of a ROB burst decrements its slot's readers, and a slot is
freed when its tracker entry has retired and no reader is left. A join or ROB hit
decided at A2 keeps the entry's slot number even when the entry retires in that
cycle, and a slot that a read joins at A3 is not freed in that cycle, even when
its entry has retired and it has no reader yet.

Prefetcher
----------

The prefetcher keeps four sequential streams, each with its last demand line and
the next line to request. A demand miss that allocates, or a hit on a line whose
tag has the prefetched bit, moves the stream whose last line is at most three
lines behind, or starts a new stream in the oldest one. A stream asks for its next
line while fewer than two lines past its last demand line have been requested,
and the request enters A1 in a
bubble. It is sent only when ``CONTROL`` enables prefetch, and only while the
tracker has more than four free entries beyond the reads that wait for credit and
the window has as many unused tags, so prefetches never take the entries that
demand misses need. A prefetch whose line is already cached, in flight or in the
WCB is dropped at A2.

Freeze
------

``freeze`` is a register that every read not answered as a hit sets at the end of
A3, so the pin is high in A4. It stays high while any ticket is waiting or the WCB is full. A ticket stops
waiting when its ROB slot has all four beats written, or when a later lookup
answers it as a hit. A read in the retry or replay queue keeps its ticket waiting,
so ``freeze`` also covers reads that wait for credit or for an acknowledge.

Link receive
------------

After each core reset ``mmb_link_rx`` sends an init flit with sequence zero and
sends it again with the next sequence whenever ``INIT_TIMEOUT`` runs out. Every
received flit is dropped until an init answer with the latest sequence arrives,
whose window, limited to 1 to 64, becomes the credit window. Read data and
acknowledges are checked one cycle after the flit is registered, and a taken beat
reaches the ROB's macro register and the fill queue one cycle later. A flit of
another type, or one that fails its check, is dropped and counted. Idle flits are
not counted.

Events
------

Each event is a one-cycle pulse to the register bank.

==================  ===================================================================
Event               Source
==================  ===================================================================
hit                 A3 of a read's first lookup answered as a hit or ROB hit
miss                A3 of a read's first lookup that raises ``freeze``
retry               a read request or a flush sent again; two in one cycle are counted
                    over two cycles
prefetch            the first send of a prefetch entry's request
dropped             a received flit with a good CRC that is not idle and is not taken
crc error           the CRC check
align loss          the deskew
==================  ===================================================================

Sizes
-----

=======================  =======  =============================================================
Item                     Size     Reason
=======================  =======  =============================================================
tickets                  64       one per ROB slot, so a full ROB and a full ticket table agree
retry and replay         4 + 4    A1 to A3 hold at most three reads, so an empty queue lets a
queues                            read be taken in every cycle
R queue and register     5 beats  equal to the five-cycle loop from a macro read to the credit
                                  coming back, for one beat a cycle
fill queue               8 beats  two lines, the link's line rate of one per 8.02 cycles against
                                  hits that may hold a way for four cycles at a time
prefetch reserve         4        entries and credits kept for demand misses; each stream has
                                  at most two lines past its last demand line requested
write rate               8        cycles from one AW to the next for four-beat bursts, against
                                  8.02 cycles a line on the link
read and write timeout   5 ticks  of a quarter of the register value, rounded up
=======================  =======  =============================================================

Clock gates
-----------

Register banks that load together sit behind ``mmb_clock_gate``, with
``scan_en`` on every gate's test pin. The data banks have no reset, and a bank
that the reset clears has the reset in its enable.

==============================  ======================  ===============================
Bank                            Flops a gate            Enable
==============================  ======================  ===============================
tracker entry request fields    37                      allocation of the entry
ticket fields                   25                      A3 update of the ticket
WCB entry line and after        35                      allocation of the entry
WCB entry byte-valid mask       64                      allocation or merge
cache valid bits                64 (one way)            reset, tag write, victim,
                                                        invalidate
pseudo-LRU                      96 (32 sets)            reset, hit, victim
fill queue place                136                     push to the place
fill register                   145                     pop of the queue
ROB macro register              136                     beat from the link
W burst beat, WCB holder beat   144                     beat taken, AW taken
AR and AW registers             49 and 52               handshake
R queue place, R output         141, 134                push, load
flush queue place               146                     read from the register files
decoded flit, checked beat      187, 144                flit valid, beat taken
retry and replay place          42                      A3 write of the place
==============================  ======================  ===============================

Timing
------

The hard paths are registered at both ends. The A2 decision starts at the tag
macros' outputs and the registered match vectors, and the 24-bit compare is its
longest arm. The tracker and WCB compares in A1 start at the A1 request, which is
the east-edge AR or AW register or a bubble register. The 128-bit beat path from
the link decode to the ROB and data macros passes three registers: the decoded
flit, the checked beat and the ROB macro register or fill queue. The R data passes
the way mux register, the R queue and the R output register at the east edge.
Every AXI output comes from a register, gated with the synchronized reset. In
release 1.0.1 ``axi_awready`` was ``axi_arvalid`` gated with the registered
readies, so one gate lay between the AXI input and output budgets.
