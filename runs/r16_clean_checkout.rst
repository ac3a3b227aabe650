Run r16: release 1.0.1 rebuilt from a clean checkout
====================================================

Release 1.0.1 is commit e273b7d. Run r16 is ``make signoff`` on a clean
checkout of that commit with an empty ``build`` folder, as the README gives
it to a new user: the flow to GDS at its pinned fourteen threads, the views,
the whole sign-off run in both modes and the project's own scripts::

   make signoff

23 December 2026, 18:32:24 to 00:41:59: status 0, 6 h 09 min 34 s of wall
time, 25.8 GB of peak memory in one process. The machine was shared for the
whole run: another flow run at four threads and a second sign-off run ran
beside it, so the wall time is longer than on an idle machine (release 1.0's
clean rebuild took 2 h 16 min alone on the same kind of machine). Stage
ends, from the logs' last writes: the flow to GDS about 21:44 (3 h 12 min),
the views about 22:47, the sign-off run about 00:15, then the own scripts.

Results
-------

The whole sign-off run, ``signoff run signoff/maia_mmb.toml -D variant=base
--out build/signoff_full``, with the committed ``runs/signoff.csv`` (run
r14's) as its record, ended in::

   SIGNOFF PASS maia_mmb: 29 passed; not applicable: lock, frozen, antenna, levels, faults

- The record check compared the run's figures with ``runs/signoff.csv`` and
  passed: the rebuilt database has run r14's setup (+12.8 ps at SS), hold
  (+4.0 ps at FF) and the other recorded figures.
- The rebuilt check found all seven committed views of release 1.0.1 (the
  two clock reports among them) equal to those just built.
- Every one of the 17 files in the release notes' checksum table matched its
  SHA-256, the GDS and the two SPEF files included, which are written with
  fixed dates from release 1.0.1 on.
- The lock check is not applicable in a checkout that stands alone; the
  release run of release 1.0.1 (run r15's record) passed it beside the locked
  limits.
- The project's own scripts in the target all ended with status 0.

Since the GDS and the SPEF equal run r14's byte for byte, the flow's final
report figures in the runs table are taken as run r14's; the report itself
was not read again.

What it shows
-------------

A clean checkout of release 1.0.1 rebuilds run r14's database, views and
sign-off figures with one command and no setting on its command line, since
the flow's thread count is pinned in the Makefile. Run r14 stays the run of
record of releases 1.0 and 1.0.1.

Not recorded here: the stage-by-stage times of the flow (the machine was
shared, so they would not tell a user what to expect; run r15's record gives
them for a quieter machine). The run's build folder and logs stayed on the
machine that ran it and are not part of the repository.
