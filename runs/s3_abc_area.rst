Run s3: synthesis with ABC's area script
========================================

Run r3's router left violations all over the cell area, and fewer, larger
cells would give it fewer pins to reach. We synthesized the frozen RTL again
with ``ABC_AREA=1`` on make's command line and everything else as in
``flow/config.mk`` (variant ``a1``), and compared it with the netlist of
record (variant ``base``, the same one that run r4 rebuilds).

Note that ``SYNTH_ARGS = -noabc`` does not keep ABC out of the flow. It only
drops the ABC pass inside Yosys's ``synth``, and the flow then maps every
module with its own ABC call. The log of record says ``Using ABC speed
script``, and that script buffers and resizes after mapping.

=====================  ================  ================
Figure                 speed script      area script
=====================  ================  ================
cells                  113,711           116,522
flops                  23,734            23,734
cell area              15,526.5 um2      15,801.9 um2
INVx1                  14,802            16,832
buffers (BUF*)         8,870             7,609
synthesis time         6 min 4 s         5 min 13 s
=====================  ================  ================

The area script gives 2.5% more cells and 1.8% more area, so it does not
reach the fewer, larger cells that it was tried for, and it was not taken to
placement. Most cells are fixed by the RTL. The 23,734 flops are DFFHQN (the
only flop with a scan twin), whose inverted output brings an INVx1 with most of
them, and the buffers that the speed script adds are under 8% of the cells.
Routability has to come from placement instead (run r4).
