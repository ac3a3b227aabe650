Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show. A second review of the amended
plan added the cases R1 to R6. Each row gives the failing case, its severity, the
fix now in the design, and the test or run that covers it. Run names are those of
the testbench (``+test=NAME``) and of the Murphi models (``make model``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The line was invalidated only at the flush acknowledge. A read whose A1 fell
       in the two cycles after the acknowledge hit the old line, and a host that
       acknowledged a flush before older read data let a later read join a stale
       tracker entry.
     - serious
     - The first write to a line invalidates it at A3, before B is returned. An
       entry allocated while the WCB holds its line starts stale, and stale entries
       are never joined.
     - ``+test=ordering`` (reads in the 8 cycles after B and at 32 offsets around the
       acknowledge, acknowledge ahead of older read data); message model of ``make
       model``
   * - O2
     - A demand read that joined a prefetch in flight had no ROB slot, or one that
       had missed the first beats, so freeze waited for a line that never came.
     - serious
     - Such a read parks in the replay queue of four, raises freeze, and is looked
       up again when the prefetch has completed and its fill is written or dropped.
     - ``+test=freeze`` (demand read joining a prefetch whose last beats the host
       holds, 200-line sequential run, then all 64 slots free); lookup model
   * - O3
     - A hit waiting for R held A3, so a miss behind it reached its decision late,
       without bound when RREADY was low.
     - serious
     - A0 to A3 never stall after acceptance. Decided reads wait in per-ID ticket
       queues, and every resource a read may need is reserved before AR is accepted.
     - the bench's freeze assertion in every run; ``+test=freeze`` (back-to-back AR
       with RREADY low for 100 cycles)
   * - O4
     - Hits of one ID went through the single-ported ROB at eight cycles a line.
     - serious
     - Hits never pass through the ROB. A hit ticket holds its set and way, the line
       is pinned, and it is read from its data macro at the head of its queue.
     - ``+test=workload`` (one ID, one miss then 200 hits): 4.0 cycles a line
   * - O5
     - The hit target was waived while a fill wrote the same way.
     - minor
     - Hits have priority on a data macro, fill beats wait in an eight-beat fill
       queue, and a fill that cannot be held is dropped.
     - ``+test=workload`` (hit phase with prefetch fills): 4.0 cycles a line
   * - O6
     - A link figure that counts all lane bits reads 102.4 Gb/s whatever the
       traffic.
     - minor
     - The figures count framing words and only the flits that carried a used
       request, data beat or acknowledge.
     - ``+test=workload`` (both directions saturated): 102.4 Gb/s each way

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A request or grant dropped for a bad CRC never returned its credit, so after
       enough errors the count reached zero with nothing outstanding and freeze never
       fell.
     - serious
     - Credits are per tag. The host gives its request window in the initialisation
       exchange, a re-request reuses its tag with the next generation, and the host
       keeps one request per tag.
     - ``+test=link_errors`` (100 request, 100 data, 10 write and 10 acknowledge
       flits corrupted, one marker); message model (one loss of each flit kind)
   * - L2
     - A miss that waited for credit allocated on an old WCB decision, so a write
       merged meanwhile was not seen and the fill left pre-write data valid. A
       prefetch issued while the WCB held the line did the same.
     - serious
     - The stale check is made in the allocation cycle for demand misses, retries and
       prefetches, and a retried read is looked up again from A1.
     - ``+test=ordering`` (credit wait with a write merged, prefetch while the line
       is in the WCB); ``+test=random +seed=2``; lookup model
   * - L3
     - A full ROB raised freeze, but its slots drain only through R, which stops with
       the target clocks.
     - serious
     - AR is accepted only when a ROB slot and a ticket can be reserved, so a full
       ROB holds ARREADY low and never raises freeze.
     - ``+test=freeze`` (70 reads with RREADY held while frozen: exactly 64 taken,
       freeze falls, all return in ID order)
   * - L4
     - After a core reset alone, or after two timeouts, a late answer for another
       line passed the tag check and was written valid under the wrong tag.
     - serious
     - Returned flits are taken only when tag, two-bit generation and line address
       match a live entry. After a core reset the bridge drops every received flit
       until the host answers a new initialisation flit.
     - ``+test=core_reset`` (32 reads and 8 flushes outstanding, old answers after
       the reset, reads in the first cycle after it; 32 rather than 48 because the
       tracker has 32 entries); ``+test=link_errors`` (answers held past two
       timeouts)
   * - L5
     - Tag valid bits in the tag SRAMs survived a core reset, so a line invalidated
       by a write was hit afterwards, and a read in the first cycle after reset saw
       unknown tags.
     - serious
     - The 256 valid bits are flops that the core reset clears.
     - ``+test=core_reset`` (reset during a flush, then reads of the flushed lines);
       the four-state check (``make fourstate``)
   * - L6
     - A port could accept a transfer at the edge where its logic was reset.
     - minor
     - Every ready output and apb_pready is gated by the domain's synchronized reset.
     - ``+test=core_reset`` and ``+test=registers`` (resets asserted with handshakes
       high, ready and valid low from the third edge)
   * - L7
     - Freeze raised by a full WCB fell at once.
     - minor
     - The release rule also needs a free WCB entry.
     - ``+test=freeze`` (acknowledges held until the WCB is full: freeze high for 300
       cycles)
   * - L8
     - A lane reset alone left the lane's read side running, so its Gray pointer
       jumped several bits and stale words reached deskew.
     - minor
     - Each lane reset also resets that lane's read side and deskew through a
       synchronizer in clk_core, and the lane restarts only when both sides are out
       of reset.
     - ``+test=lane_reset`` (each lane reset alone in mid-traffic, a read in the
       first cycle after it)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The link carries 102.4 Gb/s only as raw lane bits. Line data moves at 51.1
       Gb/s, one line every 8.02 core cycles, so a hit stream that outruns the cache
       runs at the fill rate.
     - serious
     - The link targets are lane rates measured as in O6, the plan derives the
       payload rate, and the hit target is measured on lines already cached.
     - ``+test=workload``: 4.0 cycles a line and 102.4 Gb/s each way
   * - B2
     - With a clock gate on every path, clk_core insertion would reach 345 to 380 ps
       against the cap of 350 ps.
     - serious
     - Each gate is one stage of the tree with free branches buffered at the same
       level, clock buffers and gates may be SLVT, and the tree aims at 320 ps.
     - not yet covered: needs the clock tree run and the insertion and skew script
   * - B3
     - The block takes the whole 3% IR budget although the chip grid's drop adds to
       it.
     - serious
     - No change to the limit, which the requirements set for the block at its own
       supply pins. The analysis is fed only at the chip's M8 crossings, and the
       integration notes state that feed model.
     - not yet covered: needs the routed database and sign-off's ir check
   * - B4
     - Hold repair on the 1,132 macro inputs adds more than 10% to the cell count.
     - minor
     - The plan expects 15 to 25% more cells after placement and repair, and
       TRACKER_ENTRIES is set from the first synthesis.
     - run p3: 108,189 placed cells before hold repair, against 113,133 synthesized.
       The count after hold repair needs the routed run

Second review
-------------

The second review worked six cases through the amended plan. Each held for the
plan, and the design took the fix below before its RTL was written. Each test was
also seen to fail on a copy of the RTL with its fix taken out again, except for
R4, whose hazard RTL simulation cannot show.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write to line X passed A3 while X's fill waited in the fill queue after its
       tracker entry was freed. The fill then wrote old data and a valid tag, and a
       later read hit it.
     - serious
     - A tracker entry stays live, and open to stale marking, until its fill has
       written the tag or been dropped. Reads parked on a prefetch replay only after
       that.
     - ``+test=ordering`` (write to a line whose fill waits behind 80 hits, then a
       read of it)
   * - R2
     - Freeze could stop the W beats that a flush of a partly merged WCB entry waited
       for, and 32 write addresses accepted ahead of their data filled the WCB for
       good.
     - serious
     - AW is accepted only when all its W beats are held in the AXI front end. They
       are merged without waiting for the port, and the flush engine keeps off an
       entry until its last beat is merged.
     - ``+test=ordering`` (W stalled after 2 of 4 beats, 40 AW with W stopped), and
       the bench's check in every run that no AW is taken before its beats
   * - R3
     - One lost initialisation flit or answer, or an answer sent before the lanes
       realigned after a core reset, left the bridge frozen until the next reset.
     - serious
     - The initialisation flit is sent again on its own timeout until it is answered.
       It carries a sequence number that the answer returns, and the host drops all
       earlier requests before it answers.
     - ``+test=core_reset`` (answer 1.2 us late, a lost init, a lost answer, and an
       answer sent before the lanes realign)
   * - R4
     - Asynchronously asserted resets reached synchronous-reset flops beside live
       logic inside their setup window, and a ready output could fall too late for
       the master.
     - serious
     - Each reset synchronizer is followed by two plain flops in its domain, and
       every flop and ready gate takes its reset from the second, so assertion is
       synchronous too.
     - ``+test=core_reset`` and ``+test=registers`` (no handshake from the third edge
       of a reset). Metastability does not exist in RTL simulation, so the
       synchronizer structure is left to sign-off's crossings check, not run yet
   * - R5
     - Hits and reads that shared a demand entry's slot gave back their ROB slot at
       A3, so nothing bounded the tickets waiting for R and a store of 64 overflowed.
     - serious
     - AR is accepted only when a ticket is free. Every read holds its ticket from A0
       to its last R beat, and pin and reader counts are sized for all 64 tickets.
     - ``+test=freeze`` (90 reads of cached lines with RREADY low: exactly 64 taken,
       freeze low)
   * - R6
     - Reads accepted in the cycles before AR could be stopped all missed without
       credit, and one retry slot could hold only one of them. Reads waiting for a
       WCB acknowledge had no place to wait.
     - serious
     - The retry slot is a queue of four that also takes WCB waits. AR is accepted
       only when both queues have room for every read still undecided, and a read
       that re-enters keeps its place until it hits, joins or allocates.
     - ``+test=freeze`` (three misses in consecutive cycles with no credit, six reads
       waiting for held acknowledges, replay queue in a 200-line sequential run)

Changes after the review
------------------------

Two changes to the plan came from the first synthesis and placement, and a
third from the shift-mode timing of the placed design. They were worked
through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan sized the block at about 50,000 cells. The full RTL synthesizes to
       113,133 cells, so the planned core (216 x 154 um) would have been filled to
       about 70%, beyond the 52% that the floorplan needs.
     - serious
     - The planned size is corrected in the plan (Size), with the reasons, and the
       core is sized from the synthesized area. TRACKER_ENTRIES is 32, the smallest
       allowed.
     - runs s2 and p3 (55.2% placed utilization on the new core)
   * - C2
     - 24 scan chains with one clock each would have held about 1,270 flops in every
       clk_core chain, above the plan's limit of about 1,000.
     - minor
     - 32 chains: 23 on clk_core, two a lane and one on pclk.
     - the chain report of the clock tree run and the floorplan check
       (``scan_ports``)
   * - C3
     - In shift, ``scan_mode`` handed each lane's combined reset request (lane reset
       and core reset) straight to both sides of the elastic buffer, so
       ``rst_core_n``, timed as a ``clk_core`` input with 4,000 ps of budget,
       reached the write side's registers on ``rx_clk_i`` under the crossing bound
       of 1,000 ps. Placed timing in shift on the database of run p4:
       ``u_lane3/write_gray[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  977.3 4701.7
       -3724.4 (VIOLATED)``.
     - serious
     - In test each side takes only the reset port of its own clock: the write side
       the lane reset, the read side the core reset. The functional behaviour is
       unchanged (``mmb_lane_rx``).
     - the same report on the database of run p5: ``No paths found`` from
       ``rst_core_n`` to any receive clock; all ten bench runs
