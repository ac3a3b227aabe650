.. |run_of_record| replace:: r14
.. |verdict| replace:: SIGNOFF PASS in its whole sign-off run (29 checks passed) and SIGNOFF PASS in its release run (30 checks passed)

Release 1.0.1
=============

Release 1.0.1 is the hardened Maia-MMB block, ``maia_mmb``, with the views that
the chip team needs to place eight copies, feed them and time them. Its
design database is release 1.0's, that of run |run_of_record|, and sign-off
gave that run |verdict|. Release 1.0.1 changes no cell, wire or port. It
corrects the hand-off and the bench around that database, as listed below.
How the chip uses the views is in the integration notes, and the scan chains
are in the scan hand-off.

=========  ===========================  =====================================
Release    Commit                       Design database
=========  ===========================  =====================================
1.0        439fba9                      run r14, rebuilt exactly by run r15
1.0.1      e273b7d                      run r14, rebuilt exactly by runs r15, r16
=========  ===========================  =====================================

Each release is named by its commit. A tag may point at the same commit, but
a checkout by hash is the one to rely on.

Changes from release 1.0
------------------------

- The two SDC views stand alone. Release 1.0's sourced the sign-off
  installation's own Tcl file to find the register that each port budget
  counts from. Each view now names that register clock pin, as it was chosen
  on the final database, and ``make views`` reads both views in OpenSTA with
  nothing but the Liberty, the view netlist and the SPEF (integration notes,
  Constraints views).
- The per-clock insertion and skew reports at SS and FF are views of their
  own, ``maia_mmb_clocks_slow.rpt`` and ``maia_mmb_clocks_fast.rpt``, written
  by ``make views`` from sign-off's extraction and committed under ``views/``.
  Each gives, for every clock, registers and macro clock pins apart, the
  measure that the limits are held to and the early-to-late window that the
  chip team builds its neighbours' trees to (integration notes, Clocks).
- The GDS and the two SPEF files are written with fixed dates, so that a
  rebuild gives the same bytes and the checksums below hold for every rebuild.
- The flow runs at fourteen threads whatever the machine (``FLOW_THREADS`` in
  the Makefile), the count that made run r14. Release 1.0's ``make signoff``
  ran it at eight unless told otherwise, which gives another database.
- The bench has new checks for the surviving mutants of release 1.0
  (verification chapter, Results and Limits of the bench). Sign-off's
  mutant check now catches 29 of 30 mutants (96.7%) and 19 of 20 in control
  logic (95%). Of the two survivors, one is proved to change no output
  (``make formal-inflight``) and one, a ROB slot's reader count, stays a
  listed miss.
- The documents give the worst paths of run r14, the block's own margins, the
  measured size against the plan's estimate and what the clock reports
  measure, and CI runs its checks side by side.

Run of record
-------------

==========================  ==========================================
Item                        Value
==========================  ==========================================
Commit                      e273b7d (release 1.0: 439fba9)
Run                         |run_of_record|
Sign-off verdict            |verdict|
==========================  ==========================================

Only ``SIGNOFF PASS`` from ``signoff run signoff/maia_mmb.toml --release`` on
the run of record releases the block. That run allows no open item.

Views
-----

``make views`` writes every view from the final database of one run into
``build/views``. The LEF, the two Liberty files, the two SDC files and the two
clock reports are also committed under ``views/``, each with a first line that
names its generator (the run is named in these notes), and sign-off's rebuilt
check compares those copies with the ones just built. The GDS, the DEF, the
netlists and the parasitics stay in ``build/views`` and go to the chip team as files of the release.

==============================  ==============================================================
File                            Content
==============================  ==============================================================
``maia_mmb.lef``                abstract, signal pins on M4 and M5 at the edges, VDD and VSS
                                on the M7 straps, M1 to M7 obstructed
``maia_mmb_slow.lib``           timing model at SS, functional mode, trees' insertion included
``maia_mmb_fast.lib``           timing model at FF, functional mode, trees' insertion included
``maia_mmb_func.sdc``           constraints of the functional mode, standing alone
``maia_mmb_shift.sdc``          constraints of the scan shift mode, standing alone
``maia_mmb_clocks_slow.rpt``    insertion, skew and early-to-late window of every clock at SS
``maia_mmb_clocks_fast.rpt``    the same at FF
``maia_mmb.gds``                layout, with the kit's cells merged and the macros empty
``maia_mmb.def``                placed and routed design
``maia_mmb.v``                  netlist without physical cells
``maia_mmb_physical.v``         netlist with taps, fill and decaps, and supply connections
``maia_mmb_slow.spef``          parasitics, one extraction for both corners
``maia_mmb_fast.spef``          the same file as ``maia_mmb_slow.spef``
``model/*.sdc``                 the constraints as each timing model was written from them,
                                and the reference pins that the SDC views name
==============================  ==============================================================

ASAP7 has one set of extraction rules, so the flow extracts the parasitics once
and the same SPEF serves the slow and the fast corner. The SPEF views are the
flow's extraction. The clock reports read sign-off's own, which sets the via
resistances first, so they give the figures that sign-off's parasitics give.
The GDS carries zero dates in its library and structure headers, and the SPEF
a ``*DATE`` of 1 January 1970, so that a rebuild writes the same bytes.

Checksums
~~~~~~~~~

``make views-checksums`` writes the table below and ``build/views/SHA256SUMS``.
It is written from the views that ``make views`` of release 1.0.1 wrote on
run r15's final database, which is run r14's rebuilt byte for byte
(``build/views/RUN`` holds the flow variant, ``base``). A rebuild from a clean
checkout should give the same bytes for every file. Two runs of ``make views``
on that database, each with its own sign-off extraction, wrote the same
bytes for every file. Run r16, ``make signoff`` from a clean checkout of
release 1.0.1, rebuilt every one of them to its checksum, the GDS and the
two SPEF files included.

.. include:: views_checksums.inc

Open items
----------

Every item that sign-off or our own scripts do not yet pass is listed in
``signoff/pending``, one a row, with its figure and cause. The release needs that
list empty. At this commit it holds no row: the three rows open on
run r11 (``make signoff`` failing on the own clock report,
clk_core's insertion and skew, and the clock gates' clock slew) are closed
by run r14, whose own clock report reads 264.4 to 337.2 ps and 72.8 ps of
skew at SS, and whose clock gates and macro clock pins read 47.7 ps at most
at TT. The release run on run r14 (``signoff run signoff/maia_mmb.toml
--release -D variant=base --out build/signoff_release -j 14``, 21:17 to
22:01, after the record run had written ``runs/signoff.csv``) ended in::

   SIGNOFF PASS maia_mmb: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared the run's 18 figures with ``runs/signoff.csv`` and
passed. That was release 1.0, commit 439fba9.

For release 1.0.1 the release run was repeated on run r15's final database,
with release 1.0.1's views, bench and configuration (working checkout at
commit 80fac1d, ``-j 8``, 93 min). It ended in::

   SIGNOFF PASS maia_mmb: 30 passed; not applicable: frozen, antenna, levels, faults

with its record check (18 figures against ``runs/signoff.csv``), its rebuilt
check (seven committed views) and its lock check passing. The project's own
scripts passed on the same database. The record is
``runs/r15_clean_checkout.rst``, Release 1.0.1 on the same database.

Run r16 is ``make signoff`` from a clean checkout of commit e273b7d with an
empty build folder: status 0 in 6 h 10 min on a shared machine, with::

   SIGNOFF PASS maia_mmb: 29 passed; not applicable: lock, frozen, antenna, levels, faults

its record check (against run r14's ``runs/signoff.csv``) and rebuilt check
(seven views) passing, every own script passing and all 17 checksums below
matched. Its database equals run r14's. The record is
``runs/r16_clean_checkout.rst``.

How run r14 was made
--------------------

Run r13 is the whole flow from a clean checkout of commit 9045896
(``make finish``, fourteen threads). Run r14 is the flow of commit dc78e07,
whose flow differs from it only in the clock tree hook (``flow/cts_post.tcl``), restarted at
the clock tree stage from run r13's databases up to placement, fourteen
threads. Its whole sign-off run is ``make signoff-checks SIGNOFF_RECORD=--record
VIEWS_BUILT=1`` on its final database, after ``make views`` and ``make
views-commit``, and the release run is ``signoff run signoff/maia_mmb.toml
--release`` on the same database. Sign-off does not accept ``--record`` and
``--release`` in one run. The record is ``runs/r13_crossing_sinks.rst``.

Run r15 is ``make signoff NUM_CORES=14`` (release 1.0's command, with the
thread count given) from a clean checkout of commit
8113596, which holds run r14's flow sources, views and figures, with an
empty ``build``: the flow to GDS, the views and the whole sign-off run in
both modes, then the project's own scripts, in one command. It ended with
status 0 in 4 h 37 min (2 h 48 min of flow, 6 min of views, 79 min of
sign-off, 25 min of own scripts), its sign-off run in ``SIGNOFF PASS`` (29
passed) with the record check against ``runs/signoff.csv`` and the rebuilt
check against ``views/`` passing. Every figure of its final report and of
sign-off equals run r14's, and the views it wrote are the same byte for
byte, so the release is rebuilt from committed files alone. The release
run was then repeated on run r15's database, from the working checkout at
commit 373b348 (81 min), and ended in ``SIGNOFF PASS maia_mmb: 30 passed``
with its record, lock and rebuilt checks passing. The record is
``runs/r15_clean_checkout.rst``.

Rebuilding from a clean checkout
--------------------------------

With ``NAME`` as the flow variant of the run of record, the whole release is
rebuilt and judged from a clean checkout of the release commit by::

   make signoff FLOW_VARIANT=NAME
   signoff run signoff/maia_mmb.toml --release -D variant=NAME

``make signoff`` runs the flow to GDS, writes the views into ``build/views``,
and then runs the whole sign-off run in both modes and our own scripts. Its
rebuilt check compares the committed views with those just written, so the
committed views must be those of the run of record: ``make
signoff-record``, run once on the run of record, copies them into
``views/`` before its sign-off run and writes the run's figures into
``runs/signoff.csv``.

To prepare the release on the run of record, the committed views, the
checksums and the scan hand-off are written again, and the figures of the
integration notes are measured again, by::

   make views views-commit views-checksums FLOW_VARIANT=NAME
   make scan-handoff port-budget leakage-report FLOW_VARIANT=NAME
   make views-cases scan-handoff-cases port-budget-cases leakage-report-cases FLOW_VARIANT=NAME
   make clock-report-cases FLOW_VARIANT=NAME CLOCK_ODB=build/flow/results/asap7/maia_mmb/NAME/6_final.odb \
      SPEF_slow=build/signoff_full/parasitics/SS.spef

The last line runs the bad case of each of these scripts, each of which must
fail with the line that its target names.

The clock and Gray bus figures come from ``make clock-report`` and ``make
gray-report``, which ``make signoff`` runs.
