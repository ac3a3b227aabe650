Run r3: global route with room on M2 and M3
===========================================

The clock tree database of run r2, routed globally again with
``flow/grt_pre.tcl`` (commit c72a5f4), which sets the adjustments to 0.50 on
M2, 0.40 on M3 and 0.25 on M4 to M7 in place of the platform's 0.25 on every
layer. Twelve threads.

=========  ===========================  ===========================
Layer      Demand, run r2 (usage)       Demand, run r3 (usage)
=========  ===========================  ===========================
M2         443,900 (47.4%)              326,750 (52.7%)
M3         485,346 (36.1%)              429,098 (41.6%)
M4         342,355 (33.2%)              403,953 (39.2%)
M5         86,523 (8.0%)                147,488 (13.7%)
M6         144,241 (19.0%)              193,806 (25.5%)
M7         2,341 (0.3%)                 6,892 (0.9%)
=========  ===========================  ===========================

Usage is of the derated resources, which are smaller on M2 and M3 in run r3.
No layer overflowed in either run, and the incremental routes after repair
wrote no congestion report. A quarter of the M2 demand moved up to M4 to M7,
and the wire grew only from 1,081,426 um to 1,082,381 um.

Repair at global route found 1,084 setup endpoints (1,768 in run r2), ended at
+0.51 ps, and added 495 hold buffers; the stage took 35 minutes and left
117,796 cells.

Its detailed route was started on twelve threads at the end of the session
and stopped when the session ended, halfway through the first iteration. At
the same marks it ran well ahead of run r2's:

==========  ===============================  ===============================
Progress    Run r2 (elapsed, violations)     Run r3 (elapsed, violations)
==========  ===============================  ===============================
30%         17:30, 11,171                    12:58, 9,082
50%         33:10, 11,171                    20:59, 9,082
==========  ===============================  ===============================

No routed database exists from it. The next session starts detailed routing
from this global route.
