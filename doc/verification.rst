Maia-MMB verification
=====================

The testbench ``maia_mmb_tb`` drives the bridge, instance ``dut`` with its
default parameters, only through its ports, and checks everything it sees
against the interface specification (Maia-MMB interface). It was written from
that specification and from the port list and shared constants of the RTL, not
from the RTL's logic. It is self-checking. A run prints ``BENCH FAIL`` with the
time, core cycle and rule for every error it finds, and ends with the line
``BENCH PASS`` only when it found none.

The bench has four parts around the bridge:

=======================  ===================================================================
File                     Contents
=======================  ===================================================================
``model/mmb_ref_model``  transaction-level reference model: memory image, burst rules,
                         acceptance order, per-ID order of R and B
``tb/mmb_tb_pkg``        shared state of a run, the AXI transaction class, flit helpers
``tb/mmb_host_link``     the host: four receive lanes at their own clocks, the four
                         transmit lanes, host memory, answers, errors it can inject
``tb/mmb_axi_master``    the emulated design's AXI master and the response scoreboard,
                         with the freeze check
``tb/mmb_apb_master``    the system control APB master
``tb/maia_mmb_tb``       clocks, resets, the bridge, the watchdog and the runs
=======================  ===================================================================

Files are compiled in the order above, after the RTL and its macro models. The
bench imports ``mmb_pkg`` for flit field positions, markers and the CRC
function, and writes no file, uses no DPI and reaches into no instance of the
bridge.

Clocks
------

``clk_core`` runs at the period given by ``+period_ns`` (1.25 ns), ``pclk`` at
10 ns, and each ``rx_clk_i`` at 2.5 ns with its own offset of up to 300 ppm.
The lane clocks keep their edges on a real-valued grid, so an offset of a few
ppm survives the 1 ps time precision. The workload run uses nominal lane
clocks, the others use four different offsets each. At its end the link_errors
run sets the lane clocks to nominal, then all to 300 ppm fast and then all to
300 ppm slow, and the host keeps each lane's place in its slot schedule across
each change.

Reference model
---------------

The model keeps a memory image of the host: every line starts with a
deterministic content computed from its line address and beat, and every legal
write is applied to it in the order of its AW handshake. The bridge takes at
most one address a cycle, so the handshakes give the order of acceptance
directly.

A read takes its expected bytes from the image at its AR handshake. A write
taken while a read of the same line is still open (its last beat not yet
handshaken) adds its bytes to that read as allowed values, because the
interface specification leaves that order free: each byte may come back with
either value. The model allows exactly this and no more, so it neither forces
the bridge to see such a write nor to miss it.

Bursts follow the AXI4 port rules: size 4, INCR of 1 to 4 beats inside the line
or WRAP of 2 or 4 beats. The model gives the beat order of each (a four-beat
WRAP starting at beat 2 returns beats 2, 3, 0, 1). Any other burst must return
``len`` + 1 beats of zero data with SLVERR, or SLVERR on B after all its W
beats, and changes nothing.

R beats of one ID must come in AR order and B responses of one ID in AW order.
The beats of one burst must be contiguous, with ``axi_rlast`` on the last.

A core reset loses every open request. The model then drops them and copies the
host memory as it stands when the reset is released, because the writes that
reached the host survive and the others are lost, as the specification says.

Host link model
---------------

The host receives the four 32-bit transmit lanes on ``clk_core``, finds the
markers, checks the skip word and the frame length, assembles flits and checks
their CRC and unused fields. It answers:

- an init with an init answer carrying the sequence number and its request
  window, after dropping every request and partial flush it held,
- a read request with four data flits from the host memory as it stands when
  the request arrives, in any beat order, interleaved with other answers,
  delayed, and on request duplicated or held back,
- the four write data flits of a WCB tag and generation with one acknowledge,
  after writing the masked bytes to its memory.

The host holds one request per tag, and a newer request on a tag replaces the
held one and purges its unsent answers. The bridge may finish a line from beats
of an older generation, so a new request on a held tag is always taken as a
replacement.

On receive, the host decides the content of each word slot once, and each lane
sends slot n when its own clock reaches the slot's scheduled time plus its skew
of up to three words. The schedule runs at the slowest lane's period, so faster
lanes leave gaps in ``rx_valid``, and in some runs all lanes pause together for
a slot after a frame's skip word, which keeps the skew and adds gaps. A run
can also ask for such pauses in the middle of a frame. Words with ``rx_valid``
low carry random data, sometimes a marker or a skip pattern.

A run can choose the lane 0 and lane 1 words of chosen beats of read data (the
bytes 0 to 7 and 8 to 15 of the beat). The host writes them into its memory and
into the model's image, and it can send chosen beats only in the first flit
slot of a frame, one a frame, or keep them out of that slot.

The host can corrupt chosen flits in either direction (read requests, inits and
write data on transmit, data, acknowledges and init answers on receive) and one
marker. It can also send flits that the bridge must drop: flits of an unknown
type, repeated beats, and poisoned data (the inverted line) under a replaced
generation or, after a core reset, under the tags of requests from before it.
Poisoned data that the bridge takes shows up as wrong data at the scoreboard.
The host itself never sends a poisoned flit that the live request, or the next
generation on its way, could take.

Checks
------

================================================  ==============================================
Check                                             Rule of the interface specification
================================================  ==============================================
R data, resp, last, ID order, burst contiguity    AXI4 port, Reads, Requests that meet
B resp and ID order                               Writes
AW taken only after all its W beats, no W beat    Writes
taken while an earlier burst waits for its AW
no AR and AW handshake in one cycle               Requests that meet
R and B valid held and payload stable             Reads
ready and valid outputs low from the third edge   Clocks and resets
after ``rst_core_n`` falls until it rises,
``apb_pready`` likewise after ``presetn``
freeze high five cycles after every read that     Freeze
cannot hit (see below)
freeze low when nothing is open at the end        Freeze
transmit framing, CRC and unused fields           Host link
one request per tag, no more than the window      Initialisation and credits
outstanding, no request before the init answer,
each repeated init with the next sequence number
read and flush sent again after one to 1.25       Registers (``READ_TIMEOUT``,
timeouts                                          ``WRITE_TIMEOUT``)
flushes of one line in order                      Requests that meet (flush against re-write)
AR ready in every cycle while reads wait for an   Reads, and the core chapter's Retry and
acknowledge or are parked on a held prefetch,     replay queues
and not ready in exactly one cycle from the
acknowledge to the re-lookup's read request
no slot of a held read given to another read,     Reads
and every ROB slot free again after reads joined
one slot while others were read (64 reads taken
with RREADY low)
register values, errors, counters, STATUS         Registers
every open request finished at the end            (watchdog and end of run)
================================================  ==============================================

The freeze check
----------------

The specification bounds ``freeze``: it rises at most five ``clk_core`` cycles
after the AR handshake of every read that is not answered as a hit. From
outside we cannot always tell a hit, so the bench checks only reads that
certainly cannot hit. For a legal read of line L taken at cycle c, let the base
be the later of the last core reset release and the AW handshake of the last
legal write to L taken before c. If the host has completed no answer for L
(all four beats sent with a good CRC, counted over every request and
generation, poisoned and repeated copies included) between the base and cycle
c + 5, then ``freeze`` must be high at the edge c + 5.

This cannot fire falsely. Without such an answer the line cannot be valid in
the cache (a write invalidates it, and every fill of older data is stale), it
cannot be complete in the reorder buffer, and no read can have been looked up
again as a hit. So freeze, once raised for this read, cannot have fallen by
c + 5. The check covers reads of lines never fetched, written since they were
fetched, and still in flight.

It leaves out reads of lines that may be cached (fetched and not written
since), including lines whose fill may have been dropped or evicted, reads
whose line completed at the host within the five cycles, illegal bursts, and
reads around a core reset. It never checks that a hit leaves freeze low, and it
checks the release of freeze only where a run waits for freeze to fall (the L3
case, O2, L7 and the end of every run).

Model counterexamples
---------------------

The four counterexamples of the Murphi models (Maia-MMB model checking,
Findings) are repeated as directed cases M1 to M4. The bench cannot see the
receive latency or the pipeline stages, so each case sweeps the cycle that its
counterexample needs over a window, timed from an event that the bench does
see: the cycle in which the host sends a flit on its first lane, or the last R
beat of a read. A receive latency of 4 to 40 cycles from the host's first lane
to the flit check is assumed for the windows of M1 and M2 (lane buffers near six
words, up to three words of skew, the deskew and CRC stages). The prefetcher is
off in M2 to M4, and M2 to M4 run first in their runs, while the cache is empty,
so that a line read into an empty set is the first fill of that set and takes
the same way as every other first fill.

M3 and M4 need a fill that waits in the fill queue. A hit stream of one ID reads
one line in every cycle, so a fill into the way of that line waits until the R
channel carries a burst of another read. A blocker line, the first fill of
another empty set, is read just ahead of the line of the case, and its R burst
waits behind a held miss of its ID. The case line's own R burst then lets the
blocker's beats through, and its own beats stay behind.

====  ====================  ========  =============================  ================================  ====================================
Case  Counterexample        Run       Task                           Sweep                             Checks
====  ====================  ========  =============================  ================================  ====================================
M1    AFTER_CHECKS_LIVE     ordering  acknowledge_during_rewrite     AW of the re-write 2 to 45        both B OKAY, both flushes at the
                                                                     cycles after the host sends the   host, the read after the re-write
                                                                     held acknowledge of the first     returns its data, freeze falls,
                                                                     flush, then a read of the line    32 writes taken with acknowledges
                                                                                                       held after the sweep
M2    VICTIM_SEES_A3_HIT    freeze    victim_against_hit             read of A 2 to 33 cycles after    A, E and then B to D return their
                                                                     the host sends E's first beat,    data, freeze falls, MISS_COUNT
                                                                     with B to D pinned behind a held  shows whether A hit
                                                                     miss
M3    JOIN_KEEPS_SLOT       freeze    join_on_retiring_slot          second read of Y 1 to 16 cycles   Y's data twice, no unknown R bit,
                                                                     after Y's last R beat, all ways   freeze falls, MISS_COUNT shows ROB
                                                                     of Y's set pinned, Y's beats      hit or miss, 64 reads taken with
                                                                     behind a blocker, then a miss of  RREADY low after the sweep
                                                                     another line
M4    ENTRY_HOLDS_SLOT      ordering  slot_held_until_retirement     second read of X 1 to 12 cycles   X's data, the other line's data, 64
                                                                     after X's last R beat, X's fill   reads taken with RREADY low after
                                                                     waiting behind a blocker, the     the sweep
                                                                     read behind a held miss of its
                                                                     ID, then a miss of another line
====  ====================  ========  =============================  ================================  ====================================

In M4 the miss of another line would take X's ROB slot if the slot were freed
before X's entry retires, and its data would then reach the held second read of
X. The results of the four cases are listed under Results.

Figures
-------

The workload run prints three figure lines.

``FIGURE hit_cycles_per_line`` is the largest of four hit phases on 32 lines
read beforehand: 200 reads with one ID, 200 reads over 16 IDs, one miss
followed by 200 hits on the same ID, and 200 hits on eight IDs while a
sequential miss stream on a ninth makes the prefetcher fill. Each phase counts
core cycles from the first R beat to the last R beat of its reads, inclusive,
and divides by the lines returned in that window (the miss stream's lines
included), so an R channel that is busy every cycle gives 4.0.

``FIGURE link_rx_gbps`` and ``FIGURE link_tx_gbps`` are measured in a window
where both directions are saturated at nominal clocks: reads of new lines and
full-line writes of new lines are offered faster than the link can carry them,
and the host sends acknowledges ahead of read data. The receive window is two
whole frames from a marker on lane 0, timed at lane 0's own clock edges, and
counts 256 bits for every framing slot and every slot that carried the first
good copy of a beat for a held request or a good acknowledge of the latest
generation. The transmit window is four whole frames from a marker and counts
128 bits for every framing cycle and both cycles of every good read request and
of every write data flit that became part of a flush that the host completed.
Idle, repeated, corrupted and stale flits count zero.

Runs
----

=========================  ====================================  ====================================  ================
Run (plusargs)             Drives                                Checks                                Covers
=========================  ====================================  ====================================  ================
``+test=workload``         hit phases, then both link            scoreboard, freeze check, prints the  O4, O5, O6, B1,
                           directions saturated, nominal clocks  three figures                         R5
``+test=random +seed=1``   900 + 600 random transactions on hot  scoreboard, order-free cases, freeze  L6 (minor parts)
                           lines and sequential runs, 16 IDs,    check, R and B stability
                           INCR/WRAP and 8% illegal bursts,
                           RREADY and BREADY spells, lanes
                           slower than nominal (skip add),
                           skew, pauses, repeated beats
``+test=random +seed=2``   as seed 1, lanes faster (skip drop),  as seed 1, credit stalls              L2 (random)
                           window 12, acknowledges first
``+test=random +seed=3``   as seed 1, window 33, in-order host   as seed 1, prefetch switched off      registers
                           with 400 ns delays, W gaps            midway
``+test=ordering``         AW of a re-write at 44 offsets after  scoreboard after each case, no AW     O1, L2, R1, R2,
                           its line's held acknowledge is sent,  before its W beats, flushes of a      flush against
                           a second read of a line at 12         line in order, both flushes of a      re-write,
                           offsets after its last R beat while   re-written line at the host, exactly  prefetch against
                           its fill waits behind a hit stream,   32 writes and 64 reads taken with     write, merging,
                           O1 reads in each of the 8 cycles      acknowledges or RREADY held after     M1, M4
                           after B and at 32 offsets from the    the sweeps
                           acknowledge, acknowledge ahead of
                           older read data, L2 credit wait and
                           prefetch while in the WCB, write
                           while a fill waits behind hits, read
                           during a half-sent W burst and 40 AW
                           with the W channel stopped, re-write
                           during a flush, merging, one-beat
                           writes in all 32 WCB entries,
                           re-writes that wait for the
                           acknowledge of their line with 1 to
                           31 entries in flight
``+test=freeze``           a second read of a line whose fill    freeze check, exactly 64 reads taken  O2, O3, L3, L7,
                           is dropped at 16 offsets after its    with RREADY low (hits and misses),    R5, R6, M2, M3
                           last R beat, a read of the only       freeze low while AR waits, freeze
                           unpinned line of a set at 32 offsets  high while the WCB is full or reads
                           after the host sends the first beat   wait, MISS_COUNT of each sweep step,
                           of a miss to that set, back-to-back   AR ready while reads are parked or
                           AR with RREADY low 100 cycles, 90     wait for an acknowledge, AR not
                           cached reads with RREADY low, 160     ready in one cycle for the re-lookup
                           reads of one line, demand reads
                           parked on held prefetches, 200-line
                           sequential run, second reads joining
                           demand misses on ROB slots 0 to 61,
                           reads of one ID held in the ROB
                           behind a held line while other IDs
                           hit and miss, 70 reads with RREADY
                           held while frozen, WCB full with
                           acknowledges held, three misses in
                           consecutive cycles with every credit
                           used, six reads of lines in the WCB,
                           one read waiting for a held           AR not ready in exactly one cycle
                           acknowledge, six misses with their    for each miss with its beats apart,
                           beats apart, a write to a             the requests held with every answer
                           prefetched line at 14 offsets (two    held the same before and after the
                           passes) after the host sends its      offset sweep
                           last beat, with a stream of misses
``+test=core_reset``       core reset in cycles with AR, W or R  no handshake from the third edge of   L4, L5, L6, R3,
                           handshakes high, with 32 reads and 8  reset, first-cycle accesses,          R4
                           flushes held, during a flush, with    poisoned old answers dropped, reads
                           the init answered late, the init      of flushed lines, repeated inits,
                           lost and its answer lost, with the    link up and a read answered within
                           release just after a marker, with     2,000 cycles at ``INIT_TIMEOUT`` 64,
                           ``INIT_TIMEOUT`` 64 and init answers  APB values in core reset, every
                           after 50 and 100 ns, APB access in    filled line hits, exactly 64 misses
                           core reset, then four fill sweeps of  taken with RREADY low
                           the empty cache
``+test=lane_reset``       each ``rx_rst_n_i`` alone in mid-     recovery by timeouts, AXI access in   L8
                           traffic                               the first cycle after each reset
``+test=link_errors``      100 request, 100 data, 10 write and   every read completes, freeze low,     L1, L4
                           10 acknowledge flits corrupted, one   CRC_ERRORS, RETRIES, ALIGN_LOSSES,
                           marker of the wrong lane, unknown     DROPPED exact, ALIGN_LOSSES and
                           flit types, repeated beats, answers   CRC_ERRORS unchanged in F1 to F4
                           held past two read timeouts with
                           poisoned older generations, then
                           read data with framing values: the
                           skip value as lane 0 word of the
                           first flit of three frames at
                           nominal clocks (F1) and with fast
                           lanes (F3), and the lane 0 marker
                           value followed by the skip value in
                           the beats of 1,000 lines with fast
                           lanes (F2) and of 400 lines with
                           slow lanes and two pauses (F4)
``+test=registers``        APB reset values, writable bits,      register values and errors, counter   registers,
                           errors, prefetch on and off,          relations, timeout intervals and      SLVERR bursts,
                           counters, STATUS, read timeouts of    floors, every read of the full        L6 (APB)
                           1, 200 and 1,500, 64 misses to new    window answered within 4,000
                           lines offered at once with            cycles, flushes of a line in order
                           ``READ_TIMEOUT`` 64 to a host that    and the line written after the
                           answers at once in request order,     acknowledge read back, after the
                           write timeout of 256, an              acknowledge met the re-send,
                           acknowledge released 38 to 47         SLVERR bursts, presetn alone
                           cycles ahead of a re-send at write
                           timeout 1,024 with the WCB full (10
                           steps), every legal and illegal
                           burst shape, ``presetn`` in
                           mid-access
``+test=rob_slots``        from a fresh bridge: 56 reads of one  scoreboard, exactly 64 reads taken    ROB slots
                           ID held in the ROB on slots 1 to 56   with RREADY low and the prefetcher
                           behind a held line while other IDs    off after the joins
                           hit on every set and miss, then
                           eight times one-beat reads of eight
                           lines (three a line) leaving their
                           slots while up to 39 reads of a
                           ninth line at the host join it, with
                           0 to 48 (in steps of eight) and 55
                           reads held below them
=========================  ====================================  ====================================  ================

Every run has a watchdog (80 us of simulated time, 150 us in the ordering and
freeze runs, ``+watchdog_us`` to change it) and ends by waiting until every request has finished and
``freeze`` is low.

Results
-------

All ten runs were built with Verilator 5.046 (``--binary --timing``, timescale
1ns/1ps), with the kit's fakeram models with their write corrected and a
behavioural clock gate, and run with ``+period_ns=1.25``. Sign-off's bench
check (``signoff run --only lock,design,bench``) passes all ten, and they took
14.3 s of simulation together in that check (252 us of simulated time). That
check ran before M2 was moved ahead of M3 in the freeze run. The final bench
was run with ``make bench`` only, and all ten runs pass there in 11.9 s.
The re-lookup checks and the ``rob_slots`` run were added after that. All
eleven runs then passed on the unchanged RTL in an unoptimised Verilator build
(``-O0``, 95 s of simulation together, 22 s for the longest run, ordering). Neither
``make bench`` nor sign-off's bench check has been run on them yet.

==========================  ============  =====  ==================
Figure                      Run           Value  Goal
==========================  ============  =====  ==================
``hit_cycles_per_line``     ``workload``  4.000  4.0 at most
``link_rx_gbps``            ``workload``  102.4  102.4 at least
``link_tx_gbps``            ``workload``  102.4  102.4 at least
==========================  ============  =====  ==================

The four model counterexamples pass on the RTL. Their sweeps reach the
following points in the final ``make bench`` run, as far as the ports show
them:

====  ==================================================================
Case  Result
====  ==================================================================
M1    every one of the 44 re-writes took its AW in the planned cycle,
      both flushes of each line reached the host, 32 writes were taken
      with acknowledges held afterwards
M2    A hit at offsets 2 to 27 and missed from 28 cycles on, where E's
      victim choice had taken A's way. E's first R beat came 34 to 37
      cycles after the host sent its last beat.
M3    the second read of Y was a ROB hit at 1 and 2 cycles after Y's
      last R beat and a miss from 3 cycles on, so the sweep crosses the
      retirement of Y's entry. 64 reads were taken with RREADY low
      afterwards.
M4    all 12 second reads of X returned X's data from behind the held
      miss, after the miss of another line, and 64 reads were taken
      with RREADY low afterwards
====  ==================================================================

The directed cases were each run once on a copy of the RTL from which the fix
they aim at had been taken out again, selected by a plusarg. The design itself
was not changed for this. The rows of release 1.2's mends were run on release
1.2's bench with release 1.1's RTL: the floors and the frame skip with all of
it, the tracker and the WCB with that unit's file alone in place of the mended
one.

=========================================  ===========  ====================================
Fix taken out                              Run          Result
=========================================  ===========  ====================================
stale mark once all beats are in (R1)      ordering     old data returned, freeze check
AW only with all its W beats (R2)          ordering     AW taken after one of four W beats
init sent again on timeout (R3)            core_reset   init not sent again, watchdog
read timeout floor of 1,024                registers    58 of the 64 reads of the full window
                                                        still open after 4,000 cycles
init timeout floor of 1,024                core_reset   link down and the read open after
                                                        2,000 cycles, 32 inits sent
tracker waits for the fill queue push      freeze       AR not ready in 2 cycles for 5 of the
                                                        6 misses with their beats apart
no re-send of an entry freed in the cycle  registers    a flush of line L after its
                                                        acknowledge, then wrong bytes in the
                                                        line written after it
frame skip found by its place              link_errors  ALIGN_LOSSES and CRC_ERRORS rise in
                                                        F1, F2, F3 and F4
AR only with a free ticket (R5)            freeze       90 cached reads taken with RREADY low
room in both queues before AR (R6)         freeze       reads lost, watchdog
freeze held while the WCB is full (L7)     freeze       freeze low while the WCB is full
=========================================  ===========  ====================================

Sign-off's mutant check (``signoff run --only mutants``) caught 27 of the 30
mutants drawn over all modules (26 needed) and 19 of the 20 drawn in control
logic (14 needed), in 11 to 14 minutes of wall time. On the frozen RTL (commit
5f92e0a) it drew a new survivor and caught 26 of 30 and 19 of 20 (29 minutes on
two jobs): the prefetcher's oldest-stream pointer held at stream 0
(``stream_victim``), so a new stream always replaced stream 0. The registers run
now reads four sequential streams four at a time and counts misses: one a
stream is right, and a copy of the RTL with that pointer held at 0 fails with
``four streams: 19 misses in 32 reads, 4 expected (one a stream)``. In the
whole sign-off run of run r3, after that case was added, the check caught 27
of 30 and 19 of 20 again (56 minutes of wall time beside the other checks);
the survivors are the three listed under Limits. Sign-off's
crossing check ran for the first time in that run and found crossings that the
configuration did not list; they are now listed (see the integration notes and
``signoff/maia_mmb.toml``). The first mutant run found that the RTL as Yosys writes it did not pass
the bench: the byte-valid merge in ``mmb_wcb`` used a variable part-select on
the left of an assignment, which Yosys writes as a select with a negative index
that Verilator reads as index zero, so only beat 0 of a write was marked valid.
The merge now uses constant part-selects, with the same function.

The four survivors of that run are answered by new checks. Each was tried on
a copy of the RTL with the mutant written in by hand, in the same unoptimised
build, with the mutant's place taken from sign-off's mutated netlist (replay
place 5 for ``place_done``, slot 52 and slot 42 for the two ``slot_readers``
mutants):

=================================  ==========  ============================================
Mutant                             Run         Result on the mutated copy
=================================  ==========  ============================================
``place_done`` of place 5 set in   freeze      fails: O2, AR not ready in 50 of 300
every cycle                                    cycles while two reads are parked on held
                                               prefetches, 0 expected
slot 52's reader count taken down  rob_slots   fails: a held read of ID 0 (line
in every cycle that the current                044063c0) returns another line's data
burst points at slot or set 52
slot 42 keeps its count when a     rob_slots   passes (see Limits)
join on another slot comes with
its last-beat issue
``place_inflight`` cleared at      rob_slots   passes, proved to change no output (see
every A3                                       Limits)
=================================  ==========  ============================================

Sign-off's mutant check on the new bench (``signoff run
signoff/maia_mmb.toml --only bench,mutants,coverage --out build/signoff_mut
-j 6``, release 1.0.1's bench on the frozen RTL, 28 minutes for the mutant
check on a machine shared with other runs) caught 29 of the 30 mutants drawn
over all modules (96.7%, 26 needed) and 19 of the 20 drawn in control logic
(95%, 14 needed). The ``place_done`` mutant was caught by the freeze run and
the slot 52 ``slot_readers`` mutant by the ``rob_slots`` run. The two
survivors are ``place_inflight`` (mutant 2), which the proof under Limits
shows to change no output, and the slot 42 ``slot_readers`` mutant (mutant
96), which stays a listed miss. Sign-off counts mutant 2 as a survivor,
since it proves no mutant equivalent in a design of this size. The bench
runs and the coverage check passed in the same run.

Sign-off's coverage check (``signoff run --only coverage``, RTL of commit
5f92e0a, no exclusions) gives 98.2% of lines (1,542 of 1,570) and 98.2% of
branches (611 of 622), again in the whole sign-off run of run r3. CI runs it on every landing from RTL freeze on. The lines and branches not
reached are the register bank's read while the core is not running, the deskew's
relock, a lane read strobe with an empty buffer, init answers with a window of
0 or above 64, and the ``scan_mode`` arm of the reset synchronizer.

Limits of the bench
-------------------

- The freeze check covers only reads that certainly cannot hit (see above).
  Only the cached-read case of the freeze run also checks that hits leave
  ``freeze`` low.
- A host answer is checked only through the data that reaches the AXI port.
  The bench cannot see whether the bridge took or dropped a given beat, so a
  "used" flit in the link figures is the host's view.
- A fill may be dropped when the fill queue is full, which the specification
  allows. With 32 answers released at once, two of 32 lines were not cached
  afterwards, so the fill sweeps release one set at a time and the cached-read
  case of the freeze run reads its 16 lines one at a time. Read all at once,
  they left 2 to 6 of its 250 reads missing with some seeds.
- The host model learns of a core reset from the bench and drops partial
  flushes then, instead of detecting it on the link.
- Lane skew at the pins stays below four words (three words plus less than one
  word of clock phase). A skew of exactly four words is not driven.
- The tracker size is not visible at the ports. With every answer held, the
  RTL keeps 32 read requests outstanding, so the case of 48 outstanding reads
  in L4 ran with 32 at the host. The fill sweeps require the same number in
  every sweep, not a number from the specification.
- R4 is checked only where it shows at the ports: no handshake from the third
  edge of a reset. Metastability and a reset edge inside the setup window do
  not exist in RTL simulation, and the synchronizer structure is a matter for
  sign-off's crossing check. The register bank's handshakes are checked on
  their own with core resets inside that window (``make csr-cdc``, below).
- The lookup's re-entry flags cleared at every A3 (``place_inflight``, the
  condition of ``if (place_pop)`` stuck at 1) change no output. The flags are
  read only through ``place_ready``, which is masked by ``reentry_inflight``
  except at a grant. Only a grant sets a flag, and it sets ``reentry_inflight``
  too. The re-entry's own A3 clears both and carries the granted place in
  ``a3_queue_index``, so whenever ``reentry_inflight`` is low every flag is
  zero, with or without the mutant. A k-induction proof shows this
  (``make formal-inflight``: SymbiYosys, smtbmc with yices, depth 12, on a
  copy of ``mmb_lookup`` read with ``read_slang``). The copy is
  ``rtl/mmb_lookup.sv`` with ``tests/formal/lookup_inflight.patch`` applied:
  it holds the mutant, a register that follows the unmutated flags, the place
  fields free in every cycle, and assertions that outside a re-entry both flag
  vectors are zero, with five strengthening assertions on the single re-entry
  in A1 to A3. It passes in about a second (``DONE (PASS``, successful proof
  by k-induction). ``make formal-inflight-cases`` applies
  ``tests/formal/lookup_inflight_uncleared.patch``, whose flags are never
  cleared, and that proof fails at step 8, as it must. Two cover properties (a
  re-entry that waits again, one that pops) were reached in seven steps in a
  run that is not in the repository.
- One slot-count mutant survives: slot 42 keeps its count when one of its
  reads issues its last beat in the same cycle as a join on another slot
  (``slot_readers``, ``ticket_slot == 6'(index)`` inverted on the decrement).
  The ``rob_slots`` run sets up that cycle. A debug build of the mutated copy
  showed it once, in the step with 40 reads held below, and slot 42 was left
  with one reader and never freed. The capacity check after it still took 64
  reads with RREADY low, because one of its misses was given slot 0 again,
  and the data of that read did not show the reuse. Why the reservation
  count let the 64th read in was not found, and this was not looked at on
  the unmutated RTL. The mutant stays a listed miss.
- Release 1.1's mutant check (run x2's whole sign-off run, on the patched
  copy of the RTL and its bench) caught 28 of 30 mutants over all modules
  (93.3%) and 19 of 20 in control logic (95%). Its survivors are mutant 2
  (``place_inflight``, the one proved above), mutant 96 (the slot 42
  ``slot_readers`` miss above) and mutant 13, new in this draw: in
  ``mmb_deskew``, ``pop_good && !restart_request`` inverted in the statement
  under ``if (!rst_n)`` that sets ``flit_valid``. It passed every bench run
  of release 1.1 and was not analysed. Release 1.2's bench catches it, in
  the link errors run.
- Release 1.2's mutant check (run r17's whole sign-off run) caught 29 of 30
  mutants over all modules (96.7%) and 19 of 20 in control logic (95%). Its
  survivors are mutant 2 (``place_inflight``, proved above) and mutant 96
  (the slot 42 ``slot_readers`` miss above). A first check on release 1.2's
  sources left mutant 103 too, ``u_tracker.age[23]`` bit 2 stuck at 1, which
  re-requests entry 23 after one or two ticks; the registers run now holds
  the answers of 32 misses and fails on any request sent again within 1,000
  cycles, which a copy of the RTL with that bit held at 1 fails.
- The model counterexamples M1 to M4 are swept around their critical cycles,
  but the bench cannot see that a step met the cycle. M2 and M3 show from
  MISS_COUNT on which side of the victim choice or of the retirement a step
  fell. M1 and M4 show nothing of the kind, and their windows rest on the
  assumed receive latency of 4 to 40 cycles (M1) and on the fill of X waiting
  behind the blocker (M4). Each case runs with one seed and one set of lane
  clocks.
- M3 and M4 hold a fill back only if every first fill of an empty set takes
  the same way as the hit-stream line, because the victim choice depends only
  on the set's own valid and pseudo-LRU bits. If it did not, the fill would not
  wait and the case would still check data but not the slot rule.
- M2 may not reach its critical cycle. A debug build with a probe on the
  victim choice (not part of the bench, run on the freeze run before M2 was
  moved ahead of M3) showed 28 to 30 cycles from the host sending E's first
  beat to the choice. At one offset A's ticket was pinned a cycle before the
  pin register, and at the next A's lookup met the choice and missed, so no
  step put A's A3 hit on the pin-register or choice cycle. The same run also
  showed that the ROB check of M3 had put lines into six of M2's sets, so D
  evicted A there. M2 now runs first, and its hits and misses now change over
  once, between offsets 27 and 28, but the probe was not run again.
- M1 to M4 were not run on a copy of the RTL with their rule taken out, so it
  is not shown that they fail without it.
- F3 checks a dropped skip ahead of a first flit word of the skip value only
  if one of its three frames drops its skip, which the ports do not show. A
  debug build with a probe on the lanes (not part of the bench) showed such a
  frame on lane 0 in F3, and skips dropped in F2 and repeated in F4 while
  their data went by. Marker and skip values in flit data while the lanes
  search for their markers are not driven.
- The freeze run's sweep of a write against the last beat of a prefetch
  passes on release 1.1 as well. A probe in a debug build showed one step
  meeting the cycle there, and the freed entry was taken again in the next
  cycle, but its wrapped fill count came back to zero and the entry retired,
  so the ports showed nothing. The cause is caught by the check of one AR
  low cycle for each miss with its beats apart, which fails on release 1.1.
- ``scan_en`` and ``scan_mode`` are held low, and no run uses scan.
- Counter wrap-around, and ``axi_arready`` not depending on ``axi_arvalid``,
  are not checked.

The project's own checks
------------------------

Sign-off measures neither these targets nor the scan chains, so short scripts of
our own cover them. Each fails when it cannot run (a missing file or report, no
arrival at a pin, a row that does not parse) and was seen to fail on the bad
input named here. ``make signoff`` runs them all on the routed design.

=============================  =============================================  ==========================================
Check                          What it measures                               Bad input and how it fails
=============================  =============================================  ==========================================
``make fourstate``             Icarus, every flop and memory unknown at       ``tests/cases/fourstate_freeze_unreset.sed``
                               start: no control output unknown from the      takes the freeze register's reset out;
                               third core edge of a reset on, with a read     ``freeze`` stays unknown
                               taken in the first cycle after it
``make csr-cdc``               Icarus, RTL only, also in CI: ``mmb_csr``      ``tests/cases/csr_cdc_unmended.patch``
                               alone, ``pclk`` and                            turns it back into release 1.1's
                               ``clk_core`` at unrelated periods, 600 reads   ``mmb_csr``, whose core reset clears the
                               of ``HIT_COUNT`` and 600 configuration         toggles and the snapshot; ``CSR CDC
                               writes with a core reset placed around each.   FAIL ... read_data_reg loaded ... from a
                               Every value loaded across is unchanged since   snapshot that changed ... after the done
                               the toggle that announced it, each read        toggle`` (``make csr-cdc-cases``)
                               returns a count of its time or zero, and the
                               written configuration reaches the core
``make port-paths``            OpenSTA on the final database in the           ``tests/cases/port_path_through.tcl``
                               functional mode: no path from an input port    drives ``axi_awready`` from
                               to an output port                              ``axi_arvalid`` through a buffer;
                                                                              ``PORT PATHS: axi_arvalid to
                                                                              axi_awready`` (``make
                                                                              port-paths-cases``)
``make clock-report``          insertion and skew over every register and     ``tests/cases/clock_late_leaf.tcl`` puts
                               macro clock pin of each clock, one corner a    500 fF more on one ``clk_core`` leaf net;
                               session (350 ps at SS and 80 ps)               ``clk_core all ... FAIL (insertion, skew)``
                                                                              (``make clock-report-cases``)
``make formal-inflight``       k-induction: the lookup's re-entry flags       ``tests/formal/lookup_inflight_uncleared.patch``
                               cleared at every A3 change no output (see      never clears the flags; the proof fails at
                               Limits of the bench)                           step 8 (``make formal-inflight-cases``)
``make gray-report``           each of the eight Gray buses: datapath delay   ``tests/cases/gray_skew.tcl`` loads lane
                               from the launching clock pin to the first      0's write pointer bit 2 with 1,000 fF;
                               synchronizer stage (1,000 ps) and bit-to-bit   ``lane 0 write pointer ... FAIL
                               arrival skew (300 ps), at SS and FF            (datapath, skew)``
``make scan-shift``            Verilator, zero delay: a pseudo-random         ``tests/cases/scan_broken_chain.py`` cuts
                               stream through each of the 32 chains of the    flop 300 out of chain 26; ``SCAN SHIFT
                               final netlist, checked at ``scan_out`` with    FAIL: 1 of 32 chains do not deliver the
                               the chain report's length and inversion        pattern: 26``
``make check-floorplan``       outline, utilization, SLVT share (25% at       ``tests/cases/macro_turned.tcl`` (``CHECK
                               most), macros, channels, pins, scan swap and   FAIL pair_wcb_lo``),
                               chains, routing layers, and each receive       ``tests/cases/slvt_heavy.tcl`` (``CHECK
                               tree inside its lane's registers               FAIL slvt_share``, 78.3%) and
                                                                              ``tests/cases/rx_tree_outside.tcl``
                                                                              (``CHECK FAIL rx_tree_0``)
=============================  =============================================  ==========================================

The scan shift check is two-state and zero-delay: it shows that every chain is
connected in order with the length and inversion that the chain report gives,
not that the chains meet hold at speed, which sign-off's timing checks in the
shift mode. All clocks toggle together in it, so a chain that mixed clocks
would pass; the floorplan check and the stitch hook keep one clock a chain.
The SRAM outputs are tied to 0 in it. On the tree stage's netlist of run r2
every chain delivered its pattern. The floorplan check's rule that either no
chain or all 32 are stitched has not been seen to fail on a bad input: CI's
database is from before the tree stage, and no case with some chains cut was
written.
