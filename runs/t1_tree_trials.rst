Run t1: clock tree trials
=========================

Ten clock tree builds on the placed database of run p4, each through the
tree alone (no repair), read with placement parasitics and M5 clock wires at
the slow corner, to find a tree with the gates as one level. The figures are
the clock arrivals at the 19,054 register clock pins of ``clk_core``; the
receive clocks are given where they changed.

=====  =================================================  ===============  ========  ==============
Trial  Change against the first tree (run r1)             clk_core (ps)    Spread    rx_clk spread
=====  =================================================  ===============  ========  ==============
a      80 free-branch buffers (BUFx4 LVT, about 61 flops  313.8 to 415.7   101.9     16 to 22
       each) at the gates' level
b      a with SLVT ICGx4 gates, SLVT buffers and          280.2 to 377.6   97.4      85 to 86
       ``-no_insertion_delay``
c      a with ``-no_insertion_delay`` only                266.8 to 380.1   113.3     85 to 89
d      b with insertion delay (delay chains)              319.0 to 425.7   106.7     15 to 22
e      b with leaf clusters of 30 and 60 um               251.6 to 372.2   120.6     86
e2     e with insertion delay                             265.3 to 414.6   149.3     15 to 22
f      b with free branches on the receive clocks too,    280.2 to 377.6   97.4      9 to 11
       chains stitched by branch
g      f with gates of over 96 flops or a span over 80    299.7 to 373.1   73.4      9 to 11
       um cloned, each copy driving half the bank
h      g with a BUFx24 root and BUFx16f trunk buffers     290.2 to 352.3   62.1      \-
i      g with BUFx16f for all tree buffers and a BUFx24   273.5 to 347.4   73.9      \-
       root
=====  =================================================  ===============  ========  ==============

With free-branch buffers the root net carried only gates and buffers, and the
tree builder took all 333 as one kind of sink (``Clock net "clk_core" has 333
sinks``), where run r1 had split them into a gate tree and a register tree.
``-balance_levels`` had no effect (``[WARNING CTS-0132] -balance_levels is
obsolete``). With insertion delay on, the builder still added 55 delay buffers
and the top tree ran five to ten levels deep.

Reading each sink's path in trial b showed where the spread came from. Gates
with two levels below them had 280.2 to 325.8 ps and gates with three 315.5 to
377.6 ps; the tree builder gave three levels to banks of over about 140 flops
and to banks spread over a wide area. The latest free branches were those of
``u_axi_if`` at the east edge. Without insertion delay the gates in the
receive trees were not balanced against the free flops (85 ps); free branches
there brought the spread to 11 ps. Cloning the large and spread gates (116 of
them) gave every bank two levels and brought ``clk_core`` to 73.4 ps.

A second ``clock_tree_synthesis`` call in one session, tried so that the
receive trees could keep insertion delay, stopped with ``[ERROR CTS-0065]
Normalized values in the LUT should be in the range [1, 1023]``.

Trial f also showed the cost of stitching the chains by branch: 113.6 mm of
scan wire against 34.1 mm by location alone. Branch by branch, most shift
paths join flops whose clocks arrive together, which run r1 had to mend with
hold buffers.

The macros hung on leaf nets arrived 40 ps after the latest register (399 ps
in run r2's first build), so they now hang on their own buffer at the gates'
level. Trial g's recipe, with that, is the tree of run r2.

Trials h and i were built while run r2 was in detailed routing, after its tree
had missed the insertion cap by 7.5 ps. Stronger trunk buffers took 21 to 26
ps off the latest register on this placement, so the next tree is to use a
BUFx24 root and BUFx16f trunk buffers (trial h, which also narrowed the spread).
