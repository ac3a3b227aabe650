Release 1.2
===========

Release 1.2 is release 1.1's function with five faults mended, laid out anew
from its RTL with release 1.0.1's flow. Two of the faults lost or corrupted
data, two hung the read path, and one was a clock-domain crossing that a
zero-delay simulation cannot show. The ports, pins, outline, budgets and
throughput are release 1.1's, and the ID register reads 0x4D4D_4203.

=========  =========================  ==========================================
Release    Commit                     Design database
=========  =========================  ==========================================
1.0.1      e273b7d                    run r14 (rebuilt by runs r15 and r16)
1.1        6b8049b                    run x2, the ECO on run r14's database
                                      (rebuilt by run x3)
1.2        e47eccb                    run r17, the flow on release 1.2's RTL
=========  =========================  ==========================================

Each release is named by its commit. At release 1.1's commit, ``make
signoff`` builds release 1.1 (the base, the ECO of ``eco/axi_ready`` and its
checks) and ``make signoff-1.0.1`` release 1.0.1. The patches, ECO scripts
and configuration of release 1.1 stay in the tree at release 1.2, outside
the build and CI.

What changed
------------

=====================================  ============================================  ==========================
Fault in release 1.1                   Mend                                          Bench check (run)
=====================================  ============================================  ==========================
A stale or dropped tracker entry       The tracker waits for the cycle in which the  AR not ready in one cycle
retired one cycle before its last      beat enters the fill queue; a last beat       for each miss with its
beat entered the fill queue, and the   taken at the fifth tick stops the             beats apart (freeze)
pop landed on its next allocation,     re-request
which then never retired (reads
parked on it hung); a clean entry
wasted its tag write bubble
An acknowledge taken in the cycle in   An entry freed in the cycle of its re-send    acknowledge released 38 to
which the write timeout started the    is not sent again                             47 cycles ahead of a
entry's re-send let the re-send run                                                  re-send, the next line
on into the entry's next flush                                                       read back (registers)
``READ_TIMEOUT`` near its floor        ``READ_TIMEOUT``, ``WRITE_TIMEOUT`` and       64 misses at
livelocked the read path against a     ``INIT_TIMEOUT`` act as at least 1,024        ``READ_TIMEOUT`` 64 answered
host that replaces older answers, and  cycles (interface chapter, Registers)         (registers); the link up
``INIT_TIMEOUT`` 64 kept the link                                                    with init answers after 50
down for a host slower than 45 ns                                                    and 100 ns (core_reset);
                                                                                     no re-request within 1,000
                                                                                     cycles from any entry
                                                                                     (registers)
Read data holding the skip or marker   The receiver finds the frame's marker and     ``ALIGN_LOSSES`` and
value broke reception (alignment       skips by their place in the frame (link       ``CRC_ERRORS`` unchanged in
losses, CRC errors)                    chapter, Elastic buffer)                      F1 to F4 (link_errors)
A core reset alone cleared the         The register bank's toggles and held values   ``make csr-cdc``, the bank
register bank's toggles and held       run through a core reset                      alone with core resets in
values while ``pclk`` could be                                                       the window
loading them
=====================================  ============================================  ==========================

Each check fails on release 1.1's RTL and passes on release 1.2's
(verification chapter, the table of fixes taken out). Beside the mends, the
ID reads 0x4D4D_4203 (release 1.1: 0x4D4D_4202), and sign-off's crossing
entry for the lanes' binary write pointers names the top bit alone, the one
register that synthesis shares with the Gray pointer's top bit. Nothing else
changed: the hit stream of one line every four core cycles, the link at
102.4 Gb/s each way and freeze within five core cycles of a read's
acceptance stand, as the bench measures them.

Run of record
-------------

Run r17 (``runs/r17_release_1_2.rst``) is the flow to GDS on release 1.2's
RTL at the pinned fourteen threads. Its whole sign-off run,
``signoff run signoff/maia_mmb.toml -D variant=base --record`` (``make
signoff-record``), wrote the figures into ``runs/signoff.csv`` and ended in::

   SIGNOFF PASS maia_mmb: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ==================  ==================
Figure                                 Release 1.2 (r17)   Release 1.1 (x2)
=====================================  ==================  ==================
setup at SS (sign-off)                 +6.4 ps             +13.2 ps
hold at FF (sign-off)                  +4.0 ps             +4.0 ps
setup at SS (flow's final report)      +6.4 ps             +7.7 ps
cells (flow's final report)            114,435             114,168
cell area                              19,437.0 um2        19,347.1 um2
synthesized cells (sign-off)           108,187             108,037
clk_core insertion and skew at SS      259.2 to 336.0 ps,  264.4 to 337.2 ps,
                                       76.9 ps             72.8 ps
rx_clk_0..3 insertion at SS, at most   180.7 ps            178.5 ps
power at TT, workload                  101.03 mW           100.96 mW
static IR drop, worst                  2.77%               2.76%
mutants caught (all, control)          29 of 30, 19 of 20  28 of 30, 19 of 20
line and branch coverage               98.2%, 98.2%        98.2%, 98.2%
=====================================  ==================  ==================

Views
-----

``make views`` on run r17's final database wrote release 1.2's views into
``build/views``, and ``make views-commit`` copied the LEF, the Liberty
models, the constraints views and the clock reports into ``views/1.2``.
The LEF is not release 1.1's: 465 pins sit at other points of their edges
(integration notes, Releases). The clock reports show 1,133 sinks a lane
(1,122 in release 1.1), the eleven new frame-position registers of each
lane among them.

.. include:: views_checksums_1.2.inc

Open items
----------

``signoff/pending`` lists what is open for release 1.2, one a row:

- The release run, ``signoff run signoff/maia_mmb.toml --release``, on run
  r17's database with ``views/1.2`` and run r17's rows of
  ``runs/signoff.csv``, has no recorded verdict.

- The pins: release 1.2 is laid out anew, and the flow places each pin
  inside its interface's edge region from the placement, so 465 of the 952
  pins moved along their edges against release 1.1's LEF (3.0 um at the
  median, 44.6 um at most). The edges, layers and order rules hold, but the
  chip must take release 1.2's LEF. Placing the pins from the previous
  release's LEF is not built.
- ``make signoff`` from a clean checkout of release 1.2 has not been run end
  to end. Run r17 ran the flow once, restarted at global route from its own
  clock tree stage, and its last round again after the slew repair.

Known weaknesses, not open items of sign-off: the freeze run's sweep of a
write against a prefetch's last beat passes on release 1.1 as well, the
tracker's re-request against a completing answer has no check that shows it
at the ports, and the timeout floor rests on an assumed host turnaround of
under about 500 ns (verification chapter, Limits of the bench; interface
chapter, Registers).

Rebuilding
----------

From a clean checkout, ``make signoff`` builds and signs off release 1.2:
the flow to GDS at fourteen threads, the views, the whole sign-off run in
both modes and the project's own scripts.
