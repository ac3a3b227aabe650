Run s1: first synthesis at full size
====================================

The first synthesis of the complete RTL, with ``TRACKER_ENTRIES`` at 48 and no
clock gates yet in the link units, on the flow settings of the first flow commit
(CORNER WC, LVT first, ``-noabc``, empty adder map, hierarchical).

==========================  ==========
Figure                      Value
==========================  ==========
cells                       133,168
flops                       24,687
cell area                   17,617 um2
macro area                  7,935 um2
synthesis time              5 min 49 s
==========================  ==========

The plan expected about 50,000 cells. The count per unit showed where they went.
The deskew FIFOs (11,256 cells), the CRC check (3,323) and link transmit (4,395)
held their data in plain enabled flops, each with a mux in front, and the
tracker cost about 318 cells an entry. ASAP7's DFFHQN also brings an inverter
with most flops.

What followed:

- The link units got clock gates on their register banks (deskew to 4,974
  cells, CRC check to 2,423, link transmit to 3,181, counted by synthesis of
  each unit alone).
- ``TRACKER_ENTRIES`` went to 32, the smallest allowed. No tracker size comes
  near 50,000 cells, so the planned size was corrected in the specification
  (plan, Size) instead.

The logs of this run were not kept, and its netlist was not placed.
