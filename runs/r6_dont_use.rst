Run r6: six complex gates left out of synthesis and repair
==========================================================

Run r3's M2 router violations, counted by the cell under them (run r4
record), gathered on OA211x2, AO221, OA33x2, AO33x2, OA222x2 and AO32, at 0.45
to 1.6 a cell against 0.05 for a NAND2 and 0.02 for an inverter. Run r6 adds
those six to ``DONT_USE_CELLS`` for synthesis and every repair, with run r5's
grid and the rest of run r5's settings. The RTL is the frozen RTL, so
equivalence, gate simulation and scan are to be redone on the new netlist by
the next whole sign-off run.

===========================  ================  ================
Figure                       run r5            run r6
===========================  ================  ================
synthesized cells            113,711           108,117
synthesized cell area        15,526.5 um2      15,857.1 um2
placed cells (no taps)       109,300           104,356
placed cell area             16,972.2 um2      17,368.5 um2
placed WNS, SS (ideal)       -0.5 ps           +4.8 ps
clk_core registers, tree     294.7-342.4 ps    266.4-342.6 ps
setup and hold, tree         +17.0 / +9.5 ps   -4.0 / +9.6 ps
setup and hold, global       +20.1 / +10.0 ps  +13.4 / +10.0 ps
route
cells after global route     119,441           114,322
cell area, global route      19,011.7 um2      19,378.5 um2
M2 and M3 usage              62.3%, 50.0%      62.0%, 48.9%
overflow                     none              none
===========================  ================  ================

The tree is read with placement parasitics and M5 clock wires. Setup after
the tree missed by 4.0 ps on one endpoint, and global route's repair reached
+13.4 ps, short of its 20 ps margin. Synthesis took 9 minutes, placement 29,
the tree 22 and global route 28, on four threads with other runs on the
machine.

Detailed route
--------------

Fourteen threads, with a CI run of eight threads sharing the machine for the
whole first iteration:

==========  =========================  =========================
Progress    Run r3 (elapsed, count)    Run r6 (elapsed, count)
==========  =========================  =========================
pin access  6 min 48 s                 15 s
30%         9:11, 9,082                11:52, 6,906
60%         27:30, 17,731              37:37, 13,531
80%         44:51, 22,771              56:48, 16,383
100%        63:33, 27,294              78:41, 18,121
end of      42,737                     32,561
iteration
peak        42.4 GB                    43.4 GB
memory
==========  =========================  =========================

Run r5 counted 9,087 at its 30% mark, so the six gates' removal, not the
grid, made the difference. The first iteration ended with 24% fewer
violations than run r3's, and with 64% fewer M2 end-of-line keep-outs:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    855      0    560      0     63      0     10      0
   EOL                  0    456      0    162      0    341      0     42      0     10      0      2
   Metal Spacing       72    498      0   1827      0   1783      0    507      0     98      0      3
   Recheck             43   7257      0   4988      0   1825      0    304      0     23      0      0
   Short                0   1310     62    579     38   1417    124    337     17    114      0     10
   eolKeepOut           0   3876      0    736      0   1948      0    222      0     36      0      6

=================  ==========  ==========
Type, layer        run r3      run r6
=================  ==========  ==========
eolKeepOut, M2     10,683      3,876
EOL, M2            1,701       456
Short, M2          2,800       1,310
Recheck, M2        8,462       7,257
Recheck, M3        5,280       4,988
Metal spacing, M3  2,405       1,827
Metal spacing, M4  1,460       1,783
=================  ==========  ==========

The wire is 926,725 um (M2 141,872, M3 265,933, M4 291,127, M5 100,037).
The count is still three times the 10,000 at which the later iterations would
be expected to converge quickly, and most of what is left are rechecks on M2
and M3 and spacing on M3 and M4.

The second iteration, on the machine alone, reached its 10% mark after 16
minutes 51 seconds at 42.6 GB, so it would take close to three hours by
itself, as in run r2. The route was stopped there. The global route database
(``5_1_grt.odb``) is kept.

Decision
--------

Leaving the six gates out is kept in the flow. A route to the router's end
still needs the first iteration to leave far fewer violations, since each
later iteration costs about as much as the first while most of the cell area
has violations in it. The next steps are to count run r6's remaining M2 and
M3 violations by the cell under them (a first iteration with
``DETAILED_ROUTE_END_ITERATION=0`` writes the report) and leave out the next
worst gates, and to read the M3 and M4 spacing violations against the
power grid's M2 to M5 via stacks. Each is judged by the first iteration again.
