Run x3: release 1.1 rebuilt from a clean checkout
=================================================

Release 1.1 is commit 6b8049b. Run x3 is ``make signoff`` on a clean checkout
of that commit with an empty ``build`` folder (a plain folder, not a link):
the base to GDS at its pinned fourteen threads, the ECO of ``eco/axi_ready``
on it (``make eco-synth eco-patch``), then ``make eco-checks``, which writes
the views, runs the ECO configuration's whole sign-off run in both modes and
the project's own scripts::

   make signoff

24 December 2026, 21:55:29 to 00:46:45: status 0, 2 h 51 min 15 s of wall
time, 25.3 GB of peak memory in one process. The machine was shared for most
of the run: bench builds, sign-off source checks and, from 23:59, the flow of
run r17 at fourteen threads ran beside it. Stage ends, from the files'
write times: the base's GDS 23:07 (1 h 12 min), the ECO's GDS 23:31, the
views 23:46, the sign-off run 00:32, then the own scripts.

Results
-------

The whole sign-off run, ``signoff run signoff/maia_mmb_axi_ready.toml -D
variant=axi_ready --out build/signoff_axi_ready``, with the committed
``runs/signoff.csv`` (run x2's rows) as its record, ended in::

   SIGNOFF PASS maia_mmb_axi_ready: 30 passed; not applicable: lock, antenna, levels, faults

- The record check compared the run's figures with run x2's rows and passed
  (18 of 18 items).
- The rebuilt check found the seven views of ``views/1.1`` equal to those
  just built (7 of 7).
- The frozen and goals checks passed against the base rebuilt in the same
  run: the ECO removed only the 41 cells that the configuration lists and
  stayed within run x2's size goals.
- All 17 files of release 1.1's checksum table matched their SHA-256 in
  ``build/views_axi_ready``, the GDS and both SPEF files included.
- The lock check is not applicable in a checkout that stands alone; the
  release run of release 1.1 passed it beside the locked limits.
- The own scripts all ended with status 0: clock reports at both corners,
  Gray report and its bad case, gate slew, scan shift of all 32 chains and
  its bad case, the four-state check on the patched RTL, the lookup proof
  and its bad case, the floorplan check, ``make port-paths`` (no path from
  any of 603 inputs to any of 341 outputs) and its bad case on release
  1.0.1's database (``axi_arvalid`` to ``axi_awready``).

Sign-off's crossings check, run afterwards on the same final database with
the lanes' write pointer entry narrowed to ``u_lane*.write_pointer[4]``,
passed (19 of 19 items), the top bit of each lane's write pointer being the
entry's only match.

What it shows
-------------

A clean checkout of release 1.1 rebuilds run x2's database, views and
sign-off figures with one command and no setting on its command line. Run x2
stays the run of record of release 1.1. The run's build folder and logs
stayed on the machine that ran it and are not part of the repository.
