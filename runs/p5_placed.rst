Run p5: placement of the frozen RTL
===================================

Synthesis through detailed placement of the RTL with the shift-mode reset
change of the lanes (see the design review, change C3), with the hooks of
commit 79ba4d5, eight threads. Synthesis gave 113,711 cells with 23,734 flops
and 317 clock gates, 15,526.5 um2 of cells and 7,935.3 um2 of macros.

=========================  ================  ===================
Clock                      WNS SS (ps)       hold WNS FF (ps)
=========================  ================  ===================
clk_core                   +7.5              -11.9 (256 ends)
rx_clk_0 .. rx_clk_3       +328.9 to +357.4  +12.9 to +13.6
pclk                       +394.5            +13.6
=========================  ================  ===================

The placed design has 109,037 cells without taps, 23,697 flops, 16,944.7 um2 of
cells, 55.3% utilization and 16.0% SLVT. Hold is before any hold repair and
with ideal clocks. The worst path runs from the lookup's placement reason
``u_lookup/place_reason[13]`` to the prefetcher's next stream address, 21
cells deep, at +7.5 ps. This database is the start of run r2.
