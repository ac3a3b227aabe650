Run p3: placement meets the placed timing target
================================================

Placement on the 250.992 x 179.280 um core with the SDC fixes of run p2, RTL of
commit efc0beb, eight threads. Stage times were 67 s for the floorplan, 33 s
for macro placement, 29 s for taps, 35 s for the power grid, 135 s for
placement without pins, 37 s for pins, 576 s for global placement, 116 s for
repair and 174 s for detailed placement, 25 minutes in all.

Repair after global placement found only three violating endpoints:

::

   0* | ... | -25.201 | ... | 3 | u_lookup/slots_available\[5\]$_SDFF_PN0_/D
   final | ... | 0.231 | ... | 0 | u_lookup/slots_available\[5\]$_SDFF_PN0_/D

Our placement report on the detailed placement, with ideal clocks:

=========================  ============  ============
Clock                      WNS SS (ps)   WNS FF (ps)
=========================  ============  ============
clk_core                   -3.7          -11.7 (hold)
rx_clk_0 .. rx_clk_3       660.7 to 753  12.9 to 13.6
pclk                       769.6         13.6
=========================  ============  ============

The placed design has 108,189 cells without taps, 23,697 flops, 16,893.3 um2 of
cells and a utilization of 55.2%, with 15.4% SLVT. The clk_core figure meets the
placed target of -62 ps. The hold figure at FF is before any hold repair and
before the clock tree, so it decides nothing yet.

The worst path ran from ``u_lookup/tracker_join_entry[1]`` through the tracker
and the ROB's scan of its 64 slots (``slot_freed`` arrives at 840 ps) into the
lookup's slot counter, 21 cells deep. The counter now forms both sums ahead of
``slot_freed``, which only selects between them, with the same cycle behaviour,
and all nine bench runs still pass.

The committed picture is of run p4, which followed.
