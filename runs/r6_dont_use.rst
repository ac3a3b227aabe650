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

Fourteen threads, the machine otherwise idle:

==========  =========================  =========================
Progress    Run r5 (elapsed, count)    Run r6 (elapsed, count)
==========  =========================  =========================
30%         18:29, 9,087               11:52, 6,906
==========  =========================  =========================

At the 30% mark the first iteration counts 24% fewer violations than in runs
r3 to r5.
