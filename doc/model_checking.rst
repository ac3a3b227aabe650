Model checking
==============

The ordering and replay rules of the bridge are checked with two small Murphi
models. The message model follows the messages between the target, the
bridge's tables and the host, one message at a time. The lookup model follows
the lookup pipeline cycle by cycle, with every table that it reads in A1 and A2
and writes in A3. Both are in ``model/murphi`` and run with ``make model``,
which is not part of CI.

``make model`` translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it on four threads with a limit of 300 s. A model
fails on an error trace, a deadlock, a time-out, or a log without the
verifier's summary. Everything is built in ``build/murphi``.

Sizes
-----

Both models run at the smallest size at which requests collide: two tracker
entries against a request window of one tag, two WCB entries, two read tickets
and ROB slots, and one AXI ID. Two entries let a stale entry and a new entry of
the same line live together, and a window of one lets a second miss wait for
credit while the first is outstanding. Two WCB entries let a write meet the
flush of its own line, and two tickets of one ID give the order check its two
responses. The message model keeps one line, because the collisions on the
link are all between requests of one line. The lookup model needs a second
line in the same set for the prefetcher and for a fill that evicts a line.
Each run ends after a fixed number of requests from the target, so that every
state can drain.

The message model was cut to this size. With two lines and no limit on
requests and faults, a 300 s run on four threads explored 14.4 million states
with 1.2 million still queued and did not finish.

==========================  ==========================  ==========================
Parameter                   Message model               Lookup model
==========================  ==========================  ==========================
lines                       1                           2, in one set
cache ways                  1                           1
tracker entries, window     2, 1                        2, 1
WCB entries                 2                           2
tickets and ROB slots       2                           2
beats of a read answer      2                           2
flits of a flush            1                           not modelled
requests in a run           3 reads, 2 writes           3 reads, 2 writes
faults in a run             1 core reset, 1 loss of     none
                            each flit kind
queues                      3 flits each way            fill queue 2 beats, retry
                                                        and replay 2 places each
==========================  ==========================  ==========================

Results
-------

Both models pass. The figures are from one ``make model`` run on 2026-12-20,
four threads, with the wall time of each verifier:

============  ====================  ==========  ==========
Model         File                  States      Run time
============  ====================  ==========  ==========
message       ``mmb_messages.m``    5,422,915   65 s
lookup        ``mmb_lookup.m``      3,971,728   85 s
============  ====================  ==========  ==========

Each model has a switch for every rule that it found missing or confirmed
(``ENTRY_HOLDS_SLOT`` in the message model, ``VICTIM_SEES_A3_HIT``,
``JOIN_KEEPS_SLOT`` and ``AFTER_CHECKS_LIVE`` in the lookup model). Set to
false, each one gives back its counterexample, listed under Findings with the
states the verifier searched before it stopped (one thread).

Message model
-------------

The target issues reads and writes while ``freeze`` is low and takes R in ID
order. The bridge decides each request in one step against the cache valid
state, the tracker, the WCB and the ROB slots, and sends read requests, flushes
and init flits on a queue to the host. The host keeps one request per tag and
answers its requests in any order. It writes a flush to its memory before it
acknowledges it, and drops everything it holds when an init flit arrives. Each
direction of the link delivers flits in the order they were sent.

Every flit that the bridge receives is checked against the state that should
expect it. An answer of an older generation to a live entry is dropped. Any
other answer that does not fit a live entry and its line, a beat received
twice, and any flit from before a core reset that arrives after the link has
come up stop the checker with an error.

The environment may, in any state:

- lose one flit of each kind (a CRC error), with at most one loss waiting for
  its timeout at a time,
- time out a read request or a flush, after a loss, or early when no older copy
  of any request is in flight,
- time out the first init early, and every later init after a loss, each
  repeat with the next sequence number,
- assert the core reset once, leaving everything in flight on the link and in
  the host.

A copy of a request or answer carries its age, the number of times its entry
has been sent again since the copy left, in place of the two-bit generation.
The bridge takes an answer of age zero, which is the current generation as
long as no copy reaches age four, and the model stops with an error if one
would. The init sequence restarts at zero after a core reset, as the core
chapter states, and four values of it cover one early repeat and one repeat
for each lost init or init answer.

The model leaves out the prefetcher and cache conflicts (it has one line), the
beat-by-beat flush (a flush is one flit), burst lengths and error bursts, the
lane and frame level of the link, and the cycle timing of the bridge, which is
the lookup model's part.

Lookup model
------------

One rule firing is one ``clk_core`` cycle. The inputs of the cycle are an AR or
AW handshake (reads first, none in a cycle reserved for a bubble), one host
event (a read data beat of a live entry or the acknowledge of a flushing WCB
entry) and the target's R handshake. The firing then moves every register to
the next edge:

- A1 reads the tag word and registers the tracker and WCB match vectors.
- A2 compares the tag with the valid flops and merges the match vectors with
  the bypasses of the core chapter: tracker allocation and write in A3 and A4,
  the tag write and the victim of this cycle, and the live flags of this cycle.
  The decision follows the priority table of the core chapter.
- A3 writes the ticket, links it to its ID queue on the first lookup, allocates
  a tracker entry and ROB slot, merges or allocates a WCB entry, marks stale the
  entries of the write's match vector, invalidates a hit, and takes or keeps a
  retry or replay place. The freeze register is set here.
- The bubble is reserved one cycle ahead, with tag writes first, then
  re-entries (one in the pipeline at a time, replays first), then prefetches.
- Fill beats go through the fill queue, the three-cycle victim choice, the way
  and the tag write in a bubble. A write of the line at A3 cancels the tag
  write of that cycle. A beat that finds the fill queue full drops its fill.
- The prefetcher has one stream, which asks for the other line after a demand
  allocation or a hit on a prefetched line. A prefetch is dropped at A2 as the
  core chapter states.
- ROB slots are freed one cycle after their entry has retired and their last
  reader has read them, and AR waits for a ticket, a ROB reservation and room
  in both queues for every read in A1 to A3 and the new one.

The host answers every read request once, beat by beat, in any cycle and in any
order, with the memory contents of the cycle in which the entry was allocated,
which is the oldest answer it can give. A WCB acknowledge may come in any cycle
after the flush has started.

The model leaves out losses, generations, timeouts and resets (the message
model's part), error bursts and burst lengths, the pseudo-LRU (one way), the
port priority of hits over fill beats on a data macro (fill beats are written
one a cycle), the beat timing of R (a burst leaves in one cycle), the merge
beats of a write (one cycle) and B handshakes. The prefetch reserve of four
entries is scaled to zero, since the model has two entries.

Properties
----------

Both models check four properties.

Ownership
  In both models a ROB slot's reader count equals the tickets that read it, a
  ROB ticket reads a used slot of its own line, a hit ticket's way holds its
  line until it has been read, a line has at most one live tracker entry that
  no write has passed, and a line held in the WCB is invalid in the cache with
  its entries stale. The message model also checks that every held ticket is
  queued once in its ID queue, that a waiting read holds its own reserved slot
  and that a line has at most one open and one flushing WCB entry. The lookup
  model also checks that a valid way holds the data of its tag.

Data
  The checker picks one write, at any point of the run, as the watched write.
  Every copy of its line that exists when the write is taken is marked older.
  Each later read of the line must return data that includes the watched
  write, unless a core reset lost the write before the host wrote it. A flush
  of older data may not reach the host after the watched write has.

Order
  The target keeps its own list of reads in AR order for the ID, and each R
  burst must carry the line of the oldest one.

Deadlock
  The verifier stops on any state in which no rule changes the state. A run
  that has made all its requests and drained, with ``freeze`` low, fires a rule
  of its own so that it does not count as a deadlock. A livelock that cycles
  without draining is not looked for, because rumur's liveness pass took far
  longer than the limit at these sizes.

Findings
--------

The lookup model found three rules that the core chapter does not state and
that the design needs. The RTL already follows each of them, so they are gaps
in the specification and not in the logic. The message model confirmed one
stated rule.

.. list-table::
   :header-rows: 1
   :widths: 16 46 26 12

   * - Switch
     - Counterexample with the rule left out
     - Rule
     - States
   * - ``AFTER_CHECKS_LIVE``
     - A write to line X allocates WCB entry 0, which starts its flush. A second
       write to X reaches A2, finds entry 0 flushing and decides to allocate
       behind it, and a read of X follows it. The host acknowledges entry 0 in
       that same cycle. At A3 the second write allocates the lowest free entry,
       which is entry 0 again, and waits behind itself. Its flush never starts,
       the read waits for its acknowledge, and ``freeze`` stays high
       (deadlock).
     - A write waits behind an older entry of its line only while that entry
       is live at A3 and not acknowledged in that cycle.
     - 133,414
   * - ``VICTIM_SEES_A3_HIT``
     - A read of X misses, and its prefetch of Y is allocated. X's tag write
       takes the bubble in the cycle in which a second read of X is at A2, which
       hits through the tag-write bypass. Y's first beat starts the victim
       choice. The pins are registered while the second read is at A3, before
       its hit ticket exists, so the choice takes X's way and Y's beats
       overwrite the line that the hit ticket still has to read.
     - The victim choice also blocks the way of a hit at A3 in the cycle in
       which the pins are registered and in the cycle of the choice.
     - 841,843
   * - ``JOIN_KEEPS_SLOT``
     - A read of Y misses. Its fill is dropped because the only way is pinned by
       a hit ticket. When that read has taken its R burst, a second read of Y is
       at A2, finds the entry complete (ROB hit), and the entry retires in the
       same cycle. In the next cycle the slot has no owner and no reader, so it
       is freed while the second read joins it at A3.
     - A ROB slot that a read joins at A3 is not freed in that cycle.
     - 1,375,931
   * - ``ENTRY_HOLDS_SLOT`` (message)
     - A read misses, its line arrives and the target takes it, which frees the
       ROB slot while the entry still waits for its tag write. A second read of
       the line is answered as a ROB hit and joins the free slot.
     - A slot is freed only when its entry has retired and no reader is left,
       as the core chapter states.
     - 9,003

Each counterexample is also a directed case of the testbench, which sweeps its
critical cycle (Maia-MMB verification, Model counterexamples):

- ``AFTER_CHECKS_LIVE``: ``acknowledge_during_rewrite`` in the ordering run, passed.
- ``VICTIM_SEES_A3_HIT``: ``victim_against_hit`` in the freeze run, passed, but
  its sweep is not shown to reach the choice cycle.
- ``JOIN_KEEPS_SLOT``: ``join_on_retiring_slot`` in the freeze run, passed.
- ``ENTRY_HOLDS_SLOT``: ``slot_held_until_retirement`` in the ordering run, passed.

Two changes to the lookup model show how far its checks reach. Without the
invalidation of a hit at A3 by a write, the ownership check stops after
449,745 states (one thread). Without the stale check at allocation, the model
passes with exactly the same 3,971,728 states, so that check never fires: a
read or prefetch that allocates has already seen every write of its line in
A2, through the WCB match or the write bypasses of A3 and A4. The check stays
as the core chapter states it, but no test can make it matter. The message
model gives the same result (5,422,915 states without the check).

In the message model, a write that does not mark its line's entries stale
stops the ownership check after 1,340 states. With that check also removed,
the data check stops after 10,880 states: the fill of a read that was in
flight during the write makes the old line valid again, and a read issued
after the write's B hits it.

The message model found no error with the init sequence restarting at zero
after a core reset. An init answer from before the reset may be taken as the
answer to the new init. Every flit that the host sent before that answer has
then arrived already, and the host sees the new init before any request sent
after it, because each direction of the link keeps its order. The design
relies on that order, which the interface chapter should state.

Decisions
---------

Besides the rules above, the models had to fix the following points, which
the specification leaves open or states only for reads.

- A write marks stale the entries of its A1 match vector and of the tracker
  allocations bypassed into its A2 (A3 and A4), as a read would match them.
- A write takes the open or flushing state of the WCB entry of its line from
  the state in A2, so a flush that starts after the write's A1 makes it
  allocate behind that entry.
- An A2 decision to join or take a ROB hit keeps the entry's slot number, which
  is still valid at A3 when the entry retires in A2's cycle.
- The host answers every init flit, and answers to reads and flushes travel in
  the order the host sent them. Read answers of one request may come in any
  order, and answers of different requests interleave.
- A read request and a flush may time out at any time once they have been
  sent. Only one early repeat (with no loss behind it) is in flight at a time,
  which keeps the two-bit generation from wrapping onto a live copy in the
  model.
- The first init may time out before its answer comes. Every later repeat
  follows a lost init or init answer.
- The target stops all AR, AW and R handshakes while ``freeze`` is high, since
  its clocks are stopped.
