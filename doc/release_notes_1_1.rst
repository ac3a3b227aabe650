Release 1.1
===========

Release 1.1 is release 1.0.1's hardened block with one functional change,
made as an ECO on release 1.0.1's routed database: the AXI4 address slot is
given a cycle ahead from registered state, so that no output of the block
depends on an input in the same cycle, and the ID register reads
0x4D4D_4202. Every other function, port, pin and budget is release 1.0.1's.

=========  =========================  ==========================================
Release    Commit                     Design database
=========  =========================  ==========================================
1.0.1      e273b7d                    run r14 (rebuilt by runs r15 and r16)
1.1        6b8049b                    run x2, the ECO on run r14's database
=========  =========================  ==========================================

Each release is named by its commit. Release 1.1's commit holds the patches,
the ECO scripts, its sign-off configuration, ``views/1.1`` and run x2's rows
of ``runs/signoff.csv``, the inputs of its release run.

Why
---

Release 1.0.1's worst setup path was its one combinational arc from an input
to an output, ``axi_arvalid`` to ``axi_awready`` (``axi_awready`` fell in the
cycle of a read handshake), at +12.8 ps at SS inside the 210 ps that the two
500 ps budgets leave. At the chip, that arc adds the block's delay to the
AXI4 fabric's own paths, and a fabric that makes ``axi_arvalid`` depend on
``axi_awready`` would close a combinational loop through the block. Every
other AXI4 output already came from a register.

What changed
------------

- ``axi_awready`` and ``axi_arready`` come from registers (with the reset
  port's gate). The write gets the address slot for one cycle when, at the
  end of the cycle before, a write address was waiting and the write path
  could take it; a read gets it in every other cycle. A write waits exactly
  one cycle for the slot and the reads lose at most one cycle in two, so
  neither channel can be starved; a stream of reads with no write waiting
  keeps ``axi_arready`` high as before (interface chapter, Address slot).
- The ID register reads 0x4D4D_4202 (release 1.0.1: 0x4D4D_4201), so that
  software can tell the two netlists apart.
- Nothing else: the hit stream of one line every four core cycles, the link
  at 102.4 Gb/s each way and freeze within five core cycles of a read's
  acceptance stand, as the bench measures them.

How it was made
---------------

The RTL and bench changes are patches in ``eco/axi_ready``, applied by
``make eco-source`` to a copy of the sources; release 1.0.1's RTL, bench and
flow scripts are unchanged, and ``make signoff-1.0.1`` still rebuilds and
signs off release 1.0.1 alone. The patched RTL's synthesis is the
equivalence reference. ``scripts/eco_patch.py`` found the changed logic by
simulating that synthesis and release 1.0.1's final database with the same
values, and ``flow/eco_patch.tcl`` copied it into the routed database, swept
the cells left without a load, placed and sized only the new cells with
every other cell locked, and routed only the nets whose pins changed (flow
chapter, Functional ECO). The ECO adds no register, so the scan chains and
the clock trees are release 1.0.1's.

Run of record
-------------

Run x2 (``runs/x2_axi_ready.rst``) is the ECO's run of record: the base
rebuilt from an empty build folder at fourteen threads (its final report
equal to run r14's), the patched RTL's synthesis, the patch and the ECO
stage, on one idle machine. Its whole sign-off run,
``signoff run signoff/maia_mmb_axi_ready.toml -D variant=axi_ready --record``,
wrote the ECO configuration's own rows (name ``maia_mmb_axi_ready``) into
``runs/signoff.csv`` and ended in::

   SIGNOFF PASS maia_mmb_axi_ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure                                 Release 1.1 (x2)    Release 1.0.1 (r14)
=====================================  ==================  ==================
setup at SS (sign-off)                 +13.2 ps             +12.8 ps
hold at FF (sign-off)                  +4.0 ps              +4.0 ps
AXI4 input setup at SS                 +25.5 ps             +12.8 ps
AXI4 output setup at SS                +177.1 ps            +12.8 ps
AXI4 input hold at FF                  +9.9 ps              +17.0 ps
path from an input to an output        none                 ``axi_arvalid`` to
                                                            ``axi_awready``
cells (flow's final report)            114,168              114,057
cell area                              19,347.1 um2         19,337.4 um2
clk_core insertion and skew at SS      264.4 to 337.2 ps,   264.4 to 337.2 ps,
                                       72.8 ps              72.8 ps
power at TT, workload                  100.96 mW            100.97 mW
mutants caught (all, control)          28 of 30, 19 of 20   29 of 30, 19 of 20
=====================================  ==================  ==================

Views
-----

``make views`` on run x2's final database wrote release 1.1's views into
``build/views_axi_ready``; ``make eco-views-commit`` copied the LEF, the
Liberty models, the constraints views and the clock reports into
``views/1.1`` and wrote the checksum table below. Release 1.0.1's views stay
in ``views/``. The LEF is release 1.0.1's byte for byte, since the ports,
pins, outline and obstructions did not change. The Liberty models, the
constraints views (one reference pin, ``pclk``'s, moved to another
register of ``u_csr``) and the clock reports are those of the new
database: clk_core's insertion and skew are release 1.0.1's, and pclk's
insertion is up to 0.5 ps later (69.7 to 73.0 ps at SS).

.. include:: views_checksums_1.1.inc

The port slacks are from ``make port-budget`` with the parasitics of each
run's sign-off run (integration notes, Release 1.1). The AXI4 input hold
margin falls because the ECO gives the write path's ``complete`` register
new input logic with fewer stages from ``axi_wvalid``; it stays above the
block's worst hold.

Open items
----------

The release run, ``signoff run signoff/maia_mmb_axi_ready.toml --release
-D variant=axi_ready --out build/signoff_axi_ready_release -j 10``, on run
x2's database with the views of ``views/1.1`` and the [[rebuilt]] entries
(07:25 to 08:24, 59 min), ended in::

   SIGNOFF PASS maia_mmb_axi_ready: 31 passed; not applicable: antenna, levels, faults

with its record check (18 figures against run x2's rows of
``runs/signoff.csv``), its rebuilt check (the seven views of ``views/1.1``)
and its lock check passing.

Run x3 (``runs/x3_clean_checkout.rst``), ``make signoff`` from a clean
checkout of release 1.1's commit with an empty build folder, ended with
status 0 and SIGNOFF PASS (30 passed), its record and rebuilt checks passing
and all 17 checksums below matching. Nothing is open for release 1.1.

Known weaknesses, not open items of sign-off:

- Mutant 13 of release 1.1's mutant draw (``mmb_deskew``, ``flit_valid``)
  survives the bench and was not analysed (verification chapter, Limits of
  the bench).
- The ECO's design lists the patched copy under ``build/eco/axi_ready``, and
  sign-off names its files by a path relative to the project that follows a
  linked build folder. Where ``build`` is a link, as on the machine of run
  x2, the names differ from a clean checkout's. The mutant draw and its
  report name the files so; whether the draw itself depends on the path was
  not checked.

Rebuilding
----------

At release 1.1's commit, ``make signoff`` from a clean checkout builds
release 1.1 (the base to GDS, then ``make eco-synth eco-patch eco-checks``),
and ``make signoff-1.0.1`` builds and signs off release 1.0.1 alone. Both
run the flow at fourteen threads, the count of runs r14 and x2. Release
1.2's tree no longer builds release 1.1.
