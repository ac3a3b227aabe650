Run p4: placement of record
===========================

Repair and detailed placement on the global placement of run c3, whose netlist
has 32 scan chains and the retimed slot counter (RTL of commit 57d9af4):
113,831 cells and 15,505.9 um2 at synthesis. Repair started 0.705 ps short on a
WCB byte mask and ended at +9.6 ps after one resize:

::

   0*    | ... | -0.705 | ... | 6 | u_wcb/g_entry\[17\].mask_field\[32\]
   final | ... | +9.602

=========================  ================  ===================
Clock                      WNS SS (ps)       hold WNS FF (ps)
=========================  ================  ===================
clk_core                   +9.6              -12.1 (259 ends)
rx_clk_0 .. rx_clk_3       +311.0 to +351.3  +12.9 to +13.6
pclk                       +395.0            +13.6
=========================  ================  ===================

The placed design has 108,895 cells without taps, 23,697 scan flops, 16,904.1
um2 of cells, 55.2% utilization and 14.8% SLVT. Global placement met its
routability target (317 overflowed tiles, 0.22%). No global route was run on
this database. Hold is before any hold repair and with ideal clocks.

The worst path is now the WCB's first-free search, a chain of 15 AO21 cells
from ``u_wcb/entry_live[30]`` to the byte masks, at +9.6 ps. It is the next
candidate for an RTL change if the clock tree costs more than that.
