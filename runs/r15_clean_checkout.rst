Run r15: make signoff end to end from a clean checkout
======================================================

Run r14, the run of record, was the flow restarted at the clock tree from run
r13's placement, and its sign-off run was ``make signoff-checks`` on its
final database. Run r15 is the whole level as the README gives it, in one
command on a clean checkout of commit 8113596 (the flow sources of run r14),
with ``build`` empty, fourteen threads::

   make signoff NUM_CORES=14

22:28:55 to 03:06:32 (4 h 37 min 37 s, 25.7 GB of peak memory in one process). A continuous integration run of the same commit
(``.ci/run`` with an empty ``HOME``, at the lowest scheduling priority)
shared the machine until 23:27; it passed.

Stages
------

=====================  ==================  ==========================================
Stage                  Elapsed             Figures
=====================  ==================  ==========================================
synthesis              11.2 min            108,117 cells
floorplan              5.0 min
placement              24.9 min            global placement 13.1 min
clock tree             10.7 min            14 macro clock buffers, 55 leaf buffers
                                           moved, 34 crossing sinks moved and one
                                           buffer copy, as in run r14
global route           12.5 min            no overflow, 1,148,468 um (run r14: the
                                           same)
detailed route         27.1 min            26,289, 2,183, 825, 9 and 0 violations
                                           (run r14: the same), peak 21.5 GB
fill                   1.7 min
ECO rounds             39.8 min            shift: 1 hold buffer, 30 nets touched;
                                           func: 211 hold buffers, 601 nets
                                           touched, the block routed again, peak
                                           25.1 GB (run r14: the same)
threshold-voltage      21.1 min            one swap
swap
final report           12.7 min
GDS and picture        1.2 min
flow to GDS            2 h 48 min          the first hour beside the CI run
views                  6.2 min             the LEF, both Liberty models and both
                                           SDC files equal the committed ones byte
                                           for byte
sign-off run           78.7 min            SIGNOFF PASS, 29 passed
own scripts            24.6 min            all pass
=====================  ==================  ==========================================

The stage times are those of the logs' last writes; the machine has fifteen
cores, and the flow ran alone on it after 23:27.

Figures
-------

The flow's final report (``6_final_figures.rpt``) equals run r14's: 114,057
cells, 13,305 buffers, SLVT 19.6%, 19,337.4 um2 of cell area, 60.6%
utilization; setup +7.9 ps at SS and hold +4.0 ps at FF on clk_core, no
failing endpoint in any clock at either corner; clk_core's registers at
264.4 to 337.2 ps at SS (72.8 ps), its macros at 265.9 to 299.2 ps.

The whole sign-off run, ``signoff run signoff/maia_mmb.toml -D variant=base
--out build/signoff_full -j 14``, with the committed ``runs/signoff.csv``
(run r14's) as its record::

   SIGNOFF PASS maia_mmb: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its record check compared the run's 18 figures with ``runs/signoff.csv``
and passed; the rebuilt check found the five committed views equal to those
just built. The lock check is not applicable in a checkout that stands alone; run
r14's record run, made beside the locked limits, compared them with the
copy in ``signoff/`` and passed. Sign-off's figures
equal run r14's: setup +12.8 ps at SS, hold +4.0 ps at FF (func and shift),
register clock slew 46.8 ps at TT, static IR drop 2.76% at most (19.3 mV),
power 101.0 mW at TT with 67.9 mW in the macros, 906,195 um of wire.

The project's own scripts in the same target, with sign-off's parasitics:

- ``make clock-report``: clk_core 264.4 to 337.2 ps at SS, skew 72.8 ps;
  176.2 to 241.8 ps at FF, 65.5 ps; rx_clk_0 to 3 at 178.5 ps and 16.0 ps
  at most at SS; pclk 3.2 ps; CLOCK REPORT PASSED at both corners;
- ``make gray-report``: the eight buses at 127.5 ps of datapath and 90.5 ps
  of skew at most (SS), GRAY REPORT PASSED at both corners; its bad case
  fails as expected;
- ``make gate-slew`` with sign-off's TT parasitics: 433 clock gates and 14
  macro clock pins, 47.7 ps at most, GATE SLEW PASSED;
- ``make scan-shift``: SCAN SHIFT PASS on all 32 chains; its bad case fails
  as expected (chain 26);
- ``make fourstate``: FOURSTATE PASS;
- ``make check-floorplan`` on the final database: FLOORPLAN CHECK PASSED
  (32 of 32 chains stitched).

``make signoff`` ended with status 0.

What it shows
-------------

From a clean checkout of commit 8113596, ``make signoff`` runs the flow to
GDS, the views and the whole sign-off run in both modes, and ends in
success (status 0), with SIGNOFF PASS and every own script passing, in
4 h 37 min 37 s on fourteen threads. The run rebuilt run r14's final
database: every figure of the flow's final report and of sign-off equals run
r14's, and the views are the same byte for byte, so run r14 stays the run of
record, and release 1.0's views are those that this command rebuilds.

Release run on the rebuilt database
-----------------------------------

After the run, ``signoff run signoff/maia_mmb.toml --release -D
variant=base --out build/signoff_release -j 14`` was run in the working
checkout at commit 373b348 (records only after commit 8113596), with
``build`` holding run r15's final database and views. It took 81 min 37 s of
wall time and ended in::

   SIGNOFF PASS maia_mmb: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared the 18 figures with ``runs/signoff.csv`` (run r14)
and passed; its lock check passed against the locked limits; its rebuilt
check passed against ``views/``. Setup +12.8 ps and hold +4.0 ps, as in run
r14. The mutant check left the four survivors listed under the bench's
limits in the verification chapter.

Release 1.0.1 on the same database
----------------------------------

Release 1.0.1 changes no cell or wire, so it was judged on run r15's final
database again, from the working checkout at commit 80fac1d with ``build``
holding that database. The steps, each on its own:

- ``make views``, with the stand-alone SDC views, the clock reports from
  sign-off's extraction and the dated views written with fixed dates, 14:55
  to 15:42 (46.8 min, beside the mutant check below). Every file equals, byte
  for byte, the views that an earlier ``make views`` on the same database
  wrote with its own extraction, and both SDC views read alone in OpenSTA
  (``VIEW CHECK DONE ... reads alone at slow with 6 clocks``). ``make
  views-commit`` and ``make views-checksums`` then wrote ``views/`` and the
  checksum table of the release notes.
- ``signoff run signoff/maia_mmb.toml --only bench,mutants,coverage --out
  build/signoff_mut -j 6`` on release 1.0.1's bench: bench 19 of 19 items
  (710 s), coverage 3 of 3, mutants 29 of 30 caught (96.7%) and 19 of 20 in
  control logic (95%), 1,676 s for the mutant check. The survivors are
  ``place_inflight`` (proved to change no output by ``make
  formal-inflight``) and one ``slot_readers`` mutant of slot 42, a listed
  miss.
- The project's own scripts on the final database with the parasitics of run
  r15's whole sign-off run, 15:46 to 16:16, every one with status 0:
  ``make clock-report`` (``CLOCK REPORT PASSED``, clk_core 264.4 to 337.2 ps
  and 72.8 ps at SS) and its new bad case (``clk_core all ... 430.8 166.5
  ... FAIL (insertion, skew)``), ``make gray-report`` (``GRAY REPORT
  PASSED``) and its bad case, ``make gate-slew`` (``GATE SLEW PASSED``),
  ``make scan-shift`` (``SCAN SHIFT PASS``, 32 chains) and its bad case,
  ``make fourstate`` (``FOURSTATE PASS``), ``make formal-inflight`` (``DONE
  (PASS``) and its bad case (``DONE (FAIL``, as it must), ``make
  check-floorplan`` (``FLOORPLAN CHECK PASSED``) and ``make views-cases``
  (five bad cases, each failing with its line).
- The release run, ``signoff run signoff/maia_mmb.toml --release -D
  variant=base --out build/signoff_release -j 8``, 15:46 to 17:19 (93 min,
  beside the CI trial below), ended in::

     SIGNOFF PASS maia_mmb: 30 passed; not applicable: frozen, antenna, levels, faults

  Its record check compared the 18 figures with ``runs/signoff.csv`` (run
  r14) and passed (setup +12.8 ps, hold +4.0 ps, 101.0 mW), its rebuilt check
  compared the seven committed views, the two clock reports among them, with
  those just written, and its lock check passed.

Not run: ``make signoff`` from a clean checkout of release 1.0.1 (run r16).
With the longer views step it takes about five hours, more than was left.
Its flow is release 1.0's with the thread count that run r15 gave on its
command line, so it should rebuild run r14's database again, but that has
not been shown. The whole sign-off run of release 1.0.1 is the release run
above, which holds every check of the whole run with the release bars on
top. ``.ci/run`` on a clean clone of commit 80fac1d with an empty HOME ran
beside the release run and passed in 35 min 25 s (the flow side 27 min, the
source side 35 min).
