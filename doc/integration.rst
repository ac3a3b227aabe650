Integration notes
=================

Maia-MMB is delivered as one hardened block, ``maia_mmb``, with a LEF abstract,
Liberty views at the slow and fast corners, a GDS and a gate netlist. The chip
places eight copies, one per emulated memory channel. This chapter gives what
the chip team needs to place, feed and time a copy. Ports and their behaviour
are in the interface chapter.

Outline and pins
----------------

The outline and pin positions are those of the routed database named in the
README. Pins sit on M4 and M5 along three edges and never on the south edge,
so copies can abut south to north.

=============  ======  ==============================================================
Interface      Edge    Notes
=============  ======  ==============================================================
PHY receive    west    one group per lane, north to south in lane order, with
                       ``rx_clk_i`` in the middle of its group
PHY transmit   west    ``tx_data_i`` beside its lane's receive group
AXI4           east    AR and R in the southern half, AW, W and B in the northern half
APB            north   western part, beside the register bank
Core           north   ``clk_core`` at the middle of the edge, ``rst_core_n`` beside it
Freeze         north   ``freeze``, driven straight from a flop
Scan           north   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=============  ======  ==============================================================

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, running north to south.
No net of the block uses M8 or above, so the chip's M8 and M9 grid may run over it
freely. The chip must drop a via stack from M8 onto every M7 strap that its M8
straps cross.

The block was analysed with its grid fed only at those crossings. We assumed
chip M8 strap pairs (VDD and VSS) every 50 um, running east to west, and a
source point at each crossing of an M8 strap with a block M7 strap of the same
net. The specification's limit of 3% static drop is the block's own, measured
from those points to the cell rails. The drop of the chip grid above M7 and of
the bumps is the chip's and comes on top. A chip grid with a wider M8 pitch than
50 um will see more drop inside the block than the figure that was signed off.

The SRAM macros are powered from the same VDD and VSS. Their power in the
analysis is the specification's (5 mW a fakeram_256x128, 3 mW a fakeram_256x64
and a fakeregfile_128x64, 1 mW a fakeram7_64x28).

Clocks
------

=============  =================  ================================================
Clock          Insertion (SS)     Notes
=============  =================  ================================================
``clk_core``   aim 320 ps,        built from the north-edge pin on M5, clock gates
               at most 350 ps     as one stage of the tree, macros on the register
                                  tree
``rx_clk_i``   at most 350 ps     each tree inside its lane's region at the west
                                  edge
``pclk``       not bounded        register bank only, skew at most 80 ps
=============  =================  ================================================

The trees of run r2, read at the tree stage with placement parasitics and M5
clock wires (``make clock-report``), reach the registers and macros at 284.1 to
357.5 ps on ``clk_core`` at SS (184.1 to 236.6 ps at FF), 141.5 to 158.8 ps on
the receive clocks and 69.8 to 71.5 ps on ``pclk``. No routed figures exist yet.

The chip should build the trees that feed ``clk_core`` and ``rx_clk_i`` so that
the neighbours' registers see about the same insertion delay as the block's own.
The port budgets below count from the mean clock arrival at the block's
registers, so the chip-level timing of an interface only adds up when both ends
have matching insertion.

All six clocks are asynchronous to one another. The chip must not time paths
between them. Each crossing inside the block is bounded by a maximum delay and
is either a synchronizer (the Gray pointers, the register bank's request and
done toggles, the resets) or data held stable while such a synchronizer's
output selects or loads it (the elastic-buffer words, the register bank's held
values). Sign-off's crossing check classifies all of them from the listed
entries (run r3, after the entries were completed).

Port budgets
------------

Budgets are for the functional mode and count from the mean arrival of the
port's clock at the block's registers. An input budget is the time that the
chip may use outside the block, and an output budget is the time that the block
uses inside it. In the shift mode every port has 40% of the 10 ns period.

==============================  ===========  ===============  ===============
Ports                           Clock        Input (min/max)  Output (max)
==============================  ===========  ===============  ===============
``rx_data_i``, ``rx_valid_i``   rx_clk_i     150 / 1,250 ps
``tx_data_i``                   clk_core                      560 ps
``axi_*``                       clk_core     0 / 500 ps       500 ps
``freeze``                      clk_core                      680 ps
``apb_*``                       pclk         0 / 4,000 ps     4,000 ps
==============================  ===========  ===============  ===============

Every input is timed with a BUFx4_ASAP7_75t_L driver and every output with a
10 fF load.

Resets and test
---------------

Each clock domain has its own active-low reset port, which may be asserted at any
time without a clock. The block synchronizes assertion and release itself, so
the chip only has to keep a reset low for at least four edges of the domain's
clock. ``scan_mode`` must be held low in functional operation. It hands each
reset port straight to its domain, so the tester controls the resets in scan.
``scan_en`` opens every clock gate and selects the chain inputs. The chains do
not mix clocks and need no lockup latches at the block boundary.
