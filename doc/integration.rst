.. |run| replace:: r17

Integration notes
=================

Maia-MMB is delivered as one hardened block, ``maia_mmb``, and the chip places
eight copies, one per emulated memory channel. This chapter gives what the chip
team needs to place, feed and time a copy. Ports and their behaviour are in the
interface chapter, the views and their checksums in the release notes, and the
scan chains in the scan hand-off.

Every figure here names the run and the report that gave it. Run |run| is
the flow to GDS of commit a838510 on release 1.2's RTL, at fourteen threads,
with its last round (threshold-voltage swaps) run again with the
``flow/eco_vt.tcl`` of commit d632371 (``runs/r17_release_1_2.rst``). Its
figures are measured on the run's final database with the parasitics that
its sign-off run extracted from it (``build/signoff_full/parasitics/SS.spef``,
``FF.spef`` and ``TT.spef``). ASAP7 has one set of extraction rules, and the
three files are the same byte for byte. Power and the static drop are those
of run |run|'s whole sign-off run. To swap the figures for another run, we
run the commands named below with ``FLOW_VARIANT`` set to it, copy the
numbers into the tables and change the run at the top of this file.

Releases
--------

Release 1.2 is laid out anew from its RTL, not patched as an ECO. Its pins
keep their edges, layers and order rules, but 465 of the 952 pins have moved
along their edge against release 1.1's LEF (3.0 um at the median and 44.6 um
at most, for ``axi_rdata[1]``). The chip must therefore take release 1.2's
LEF, from ``views/1.2``. The figures of releases 1.1 and 1.0.1 are in their
release notes.

Views
-----

``make views`` writes the views from the final database of a run into
``build/views``. The chip team reads the LEF abstract for placement and routing,
the Liberty models at SS and FF for timing, the GDS for the stream-out, the
netlists with and without physical cells for simulation and LVS, and the DEF
and SPEF when it times the block flat. The LEF, the Liberty models, the
constraints of each mode and the clock reports are also committed, those of
release 1.2 under ``views/1.2``.

The Liberty models are written from the functional mode's constraints, one
corner a session, without the driving cell on any input and with the clock
source latency at zero, so they carry the block's own tree insertion and no
more. The constraints come as one file a mode (see below). The SRAM macros
have no layout in the kit, so the GDS leaves them empty.

Constraints views
~~~~~~~~~~~~~~~~~

``maia_mmb_func.sdc`` and ``maia_mmb_shift.sdc`` hold the constraints of the
functional and the scan shift mode. Each is the mode's own file with the shared
constraints written in, and neither sources another file or calls sign-off's
clock-arrival procedures, so the views stand alone. OpenSTA reads either one with
nothing but the Liberty of the cells and macros, the view netlist
``maia_mmb.v`` and the SPEF. ``make views`` reads both that way at SS and fails
on any error or warning and on an object that matches nothing.

These files are for timing the block alone, flat, with its netlist and
parasitics. The chip's own timing reads the Liberty models, not these files.

The port budgets count from the mean clock arrival at the block's registers.
The project's constraints find that arrival on whatever database is loaded,
through sign-off's ``at_mean_arrival``, which names the register clock pin
nearest the mean as the reference pin of every input and output delay. In the
views each call is replaced by the pin that it chose on the final database,
written by name near the top of the file, for example::

   set reference_pin(clk_core) {u_rob/slot_readers[410]$_SDFF_PN0_/CLK}
   set core_clock [list -clock clk_core -reference_pin [get_pins $reference_pin(clk_core)]]

The choice depends on the corners that are loaded. With one corner,
``at_mean_arrival`` takes the pin nearest that corner's mean, so SS and FF can
pick different registers, but a view names one pin for both. ``make views``
therefore picks the pins in a session that loads SS and FF together and reads
the final SPEF before the constraints. There ``at_mean_arrival`` takes the pin
whose larger offset from the two corners' means is the smallest, so the one
file counts from the mean at SS and at FF alike. On run |run|'s final
database the pins are as below. The offsets are the pin's arrival less the
mean, measured in such a session with the final SPEF. The shift mode takes
other pins than the functional mode for five clocks, since its case analysis
moves the means (by up to 5.0 ps, ``rx_clk_1`` at SS) and many registers lie
close to the mean.

============  ===========  ==============================================================  ==========  ==========
Clock         Mode         Reference pin                                                   Offset at   Offset at
                                                                                           SS          FF
============  ===========  ==============================================================  ==========  ==========
``clk_core``  func         ``u_rob/slot_readers[410]$_SDFF_PN0_/CLK``                      -0.01 ps    0.00 ps
``rx_clk_0``  func         ``u_lane0/g_entry[11].entry_word[6]$_DFF_P_/CLK``               -0.01 ps    0.00 ps
``rx_clk_1``  func         ``u_lane1/g_entry[7].entry_word[50]$_DFF_P_/CLK``               +0.04 ps    +0.11 ps
``rx_clk_2``  func         ``u_lane2/g_entry[9].entry_word[59]$_DFF_P_/CLK``               0.00 ps     -0.01 ps
``rx_clk_3``  func         ``u_lane3/g_entry[11].entry_word[46]$_DFF_P_/CLK``              +0.04 ps    -0.01 ps
``pclk``      func, shift  ``u_csr/init_timeout_value[0]$_SDFF_PN0_/CLK``                  +0.10 ps    +0.17 ps
``clk_core``  shift        ``u_rob/ticket_ready[21]$_SDFF_PN0_/CLK``                       -0.10 ps    +0.02 ps
``rx_clk_0``  shift        ``u_lane0/input_data[50]$_DFF_P_/CLK``                          +0.22 ps    -0.24 ps
``rx_clk_1``  shift        ``u_lane1/input_valid$_SDFF_PN0_/CLK``                          +0.02 ps    +0.03 ps
``rx_clk_2``  shift        ``u_lane2/input_data[50]$_DFF_P_/CLK``                          -0.15 ps    +0.16 ps
``rx_clk_3``  shift        ``u_lane3/u_read_pointer_sync.first_stage[0]$_DFF_P_/CLK``      -0.19 ps    +0.20 ps
============  ===========  ==============================================================  ==========  ==========

Timed with the functional view in place of the project's constraints
(``scripts/port_budget.tcl`` with ``PORT_SDC`` set to the view), run |run|'s
final database gives the port slacks below, next to those of ``make
port-budget``. Both read the flow's extraction, ``6_final.spef``. The two differ
only through the reference pins. ``make port-budget`` loads one corner a
session and reads the constraints before the SPEF, so its registers are the
ones nearest each corner's mean without the wires. With the wires they are up
to 3.2 ps off the mean (``clk_core`` at FF), and the view's pins are not.

==============  =========  ================  ============  ==============  ============
Ports           Direction  Setup, SS, make   Setup, SS,    Hold, FF, make  Hold, FF,
                           port-budget       view          port-budget     view
==============  =========  ================  ============  ==============  ============
PHY receive     in         +986.6 ps         +988.4 ps     +156.1 ps       +157.1 ps
PHY transmit    out        +431.4 ps         +429.2 ps     +54.9 ps        +53.0 ps
AXI4            in         +37.1 ps          +39.3 ps      +5.3 ps         +7.2 ps
AXI4            out        +192.5 ps         +190.3 ps     +65.2 ps        +63.3 ps
``freeze``      out        +277.1 ps         +274.9 ps     +116.8 ps       +114.9 ps
APB             in         +5,181.2 ps       +5,177.9 ps   +9.8 ps         +12.5 ps
APB             out        +5,420.4 ps       +5,423.7 ps   +53.3 ps        +50.6 ps
``scan_in``     in         +438.6 ps         +440.9 ps     +8.8 ps         +10.7 ps
``scan_out``    out        +423.0 ps         +420.8 ps     +56.5 ps        +54.6 ps
resets          in         +331.0 ps         +333.3 ps     no check        no check
==============  =========  ================  ============  ==============  ============

Outline and pins
----------------

The block is 255.312 x 183.600 um. Its 950 signal pins sit on M4 along the west
and east edges and on M5 along the north edge, and none is on the south edge,
so copies can abut south to north. The counts below are of the final database
of run |run| (``make port-budget``).

=============  ======  =====  ====  ====================================================
Interface      Edge    Layer  Pins  Ports
=============  ======  =====  ====  ====================================================
PHY receive    west    M4     268   ``rx_data_i``, ``rx_valid_i``, ``rx_clk_i``, ``rx_rst_n_i``
PHY transmit   west    M4     128   ``tx_data_i``
AXI4           east    M4     402   ``axi_*``
APB            north   M5     83    ``apb_*``, ``pclk``, ``presetn``
Core           north   M5     2     ``clk_core``, ``rst_core_n``
Freeze         north   M5     1     ``freeze``
Scan           north   M5     66    ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=============  ======  =====  ====  ====================================================

The clock pins are at these places, measured from the block's lower left
corner to the pin's centre (run |run|, ``make port-budget``):

=============  ======  =====  =================
Clock pin      Edge    Layer  Position
=============  ======  =====  =================
``clk_core``   north   M5     x = 128.076 um
``pclk``       north   M5     x = 31.020 um
``rx_clk_0``   west    M4     y = 149.388 um
``rx_clk_1``   west    M4     y = 104.268 um
``rx_clk_2``   west    M4     y = 87.084 um
``rx_clk_3``   west    M4     y = 41.196 um
=============  ======  =====  =================

The LEF abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
It obstructs M1 to M7 over the whole outline, with the signal pins at the edges
and the supply pins on M7 inside that obstruction, so the chip's routes end at
the pins on the block's edge. The obstructions also cover the threshold-voltage
implant layers, which are not routing layers.

Power
-----

The block's supply pins are its M7 straps, which run north to south from y =
2.151 um to 181.449 um (run |run|, ``make port-budget``):

======  =======  ======  =========  ==========================  ==========
Net     Layer    Straps  Width      First and last strap (x)    Pitch
======  =======  ======  =========  ==========================  ==========
VDD     M7       46      0.640 um   6.860 and 249.860 um        5.4 um
VSS     M7       47      0.640 um   4.160 and 252.560 um        5.4 um
======  =======  ======  =========  ==========================  ==========

No net of the block uses M8 or above, so the chip's M8 and M9 grid may run over
it freely. The chip must drop a via stack from M8 onto every M7 strap that its
M8 straps of the same net cross.

The static drop was analysed with the grid fed only at those crossings. We
assumed chip M8 strap pairs every 50 um running east to west, with VDD at y =
16.8, 66.8, 116.8 and 166.8 um and VSS 5.4 um above each, and a source point at
every crossing of such a strap with a block M7 strap of the same net. On the
straps of run |run| that gives 184 source points on VDD and 188 on VSS. The
specification's limit of 3% static drop is the block's own, measured from
those points to the cell rails. The drop of the chip grid above M7 and of the
bumps is the chip's and comes on top, and a chip grid with a wider M8 pitch
than 50 um will see more drop inside the block.

=====  ================  =========================  =======  =======================
Rail   Static drop       Worst place                Limit    Source
=====  ================  =========================  =======  =======================
VDD    2.34% (16.4 mV)   ``u_cache/u_tag2`` macro   3%       sign-off of run |run|
VSS    2.77% (19.4 mV)   ``u_cache/u_tag2`` macro   3%       sign-off of run |run|
=====  ================  =========================  =======  =======================

Both rails meet the limit, and the tag macro ``u_cache/u_tag2`` is the worst
place on both.

Sign-off's power check of run |run| gave 101.0 mW at TT for the bench's
workload at the 1.25 ns period. The check's table of power by instance, from
the same activity, adds up to 65.0 mW. Of that, 33.1 mW is in the cells and
31.9 mW is what the macros' Liberty views give. The whole run's 101.0 mW is
that sum plus the specification's figures for the macros, 36.0 mW for the
twelve (5 mW a fakeram_256x128, 3 mW a fakeram_256x64 and a
fakeregfile_128x64, 1 mW a fakeram7_64x28), so 67.9 mW of it is counted in
the macros. By unit, the table of run |run| (sign-off's power check,
``power/instances.tsv``, summed by the instance path's first level) gives:

================  ====================  ======================
Unit              Cells                 Macros, Liberty views
================  ====================  ======================
``u_cache``       1.23 mW               18.33 mW
``u_wcb``         1.67 mW               8.93 mW
``u_rob``         3.00 mW               4.63 mW
``u_tracker``     1.34 mW
``u_deskew``      1.31 mW
``u_link_tx``     1.14 mW
``u_axi_if``      0.74 mW
``u_lane0..3``    0.50 to 0.68 mW each
``u_crc_check``   0.55 mW
``u_lookup``      0.50 mW
``u_csr``         0.40 mW
``u_prefetch``    0.37 mW
``u_link_rx``     0.30 mW
top level         18.17 mW
Total             33.14 mW              31.89 mW
================  ====================  ======================

The top level holds the upper levels of the clock trees, which are SLVT, the
hold buffers and the port buffers. The SLVT cells take 19.5 mW of the cells'
33.1 mW.

Leakage does not depend on the workload, and ``make leakage-report`` reads it at
TT (0.7 V, 25 C) from the kit's typical Liberty. For run |run| it gives 678.8 uW
in the cells and 1,546.8 uW in the twelve macros, whose Liberty views give every
macro the same placeholder of 128.9 uW. The SLVT cells are 19.5% of the cells
and leak 87.6% of the cells' leakage:

===========  ============  =====================  ====================
Threshold    Cells         Leakage at TT          Share of the cells'
===========  ============  =====================  ====================
LVT          34,818        79.8 uW                11.8%
RVT          57,334        4.4 uW                 0.7%
SLVT         22,283        594.5 uW               87.6%
Macros       12            1,546.8 uW
Total                      2,225.6 uW
===========  ============  =====================  ====================

Eight bridges therefore add 8 x 2,225.6 uW = 17.8 mW of leakage at TT to the
chip. Of that, 8 x 678.8 uW = 5.4 mW is in the cells and 8 x 1,546.8 uW =
12.4 mW is the macros' placeholder, which the chip team should replace by the
leakage of its real SRAMs. By unit, the leakage of run
|run| at TT is:

================  ====================  ===========
Unit              Cells                 Macros
================  ====================  ===========
``u_cache``       18.6 uW               1,031.2 uW
``u_rob``         45.0 uW               257.8 uW
``u_wcb``         35.6 uW               257.8 uW
``u_tracker``     33.9 uW
``u_crc_check``   18.9 uW
``u_link_tx``     16.7 uW
``u_deskew``      13.8 uW
``u_lane0..3``    10.1 to 10.6 uW each
``u_prefetch``    8.4 uW
``u_axi_if``      8.0 uW
``u_lookup``      6.1 uW
``u_csr``         5.4 uW
``u_link_rx``     2.1 uW
top level         424.8 uW
================  ====================  ===========

Clocks
------

All six clocks are asynchronous to one another, and the chip must not time
paths between them. Each crossing inside the block is bounded by a maximum delay
and is either a synchronizer (the Gray pointers, the register bank's request and
done toggles, the resets) or data held stable while such a synchronizer's
output selects or loads it. The core reset clears neither the register bank's
toggles nor the values they announce, because ``pclk`` learns of that reset
only two of its edges later and may be loading a value at the moment it
arrives.

The trees reach the registers and macros as below. A sink is a register clock
pin or a macro clock pin (``clk`` on the SRAMs, ``rclk`` and ``wclk`` on the
two WCB register files). The clock gates are stages of the tree and are not
sinks. Every arrival counts from a BUFx4 driving the clock pin, as the
specification times every port.

Insertion and skew are read on the rising edge, on which every register and
macro of the block is clocked, with the late derate of 5% on every cell and
wire of the tree. Insertion is the latest of these arrivals and skew is their
spread over all sinks of the clock. This is the measure that the
specification's 350 ps of insertion and 80 ps of skew are held to. With the
same derate at every sink, the skew is the tree's own imbalance. The variation
between a launching and a capturing register is already in every setup and
hold path, which sign-off times early on one side and late on the other, so it
is not counted into the skew a second time.

The figures are those of run |run|, measured on its final database with the
parasitics that sign-off extracts from it (``make views``, which writes
``maia_mmb_clocks_slow.rpt`` and ``maia_mmb_clocks_fast.rpt``, or ``make
clock-report`` with sign-off's ``SS.spef`` and ``FF.spef``).

=============  ======  ==================  =========  ==================  =========  ==============
Clock          Sinks   Arrival at SS       Skew, SS   Arrival at FF       Skew, FF   Limit at SS
=============  ======  ==================  =========  ==================  =========  ==============
``clk_core``   19,068  259.2 to 336.0 ps   76.9 ps    176.2 to 240.2 ps   63.9 ps    350 / 80 ps
``rx_clk_0``   1,133   149.0 to 161.7 ps   12.8 ps    98.1 to 109.1 ps    11.0 ps    350 / 80 ps
``rx_clk_1``   1,133   148.3 to 161.5 ps   13.2 ps    97.9 to 110.3 ps    12.3 ps    350 / 80 ps
``rx_clk_2``   1,133   161.8 to 172.2 ps   10.4 ps    105.7 to 115.8 ps   10.1 ps    350 / 80 ps
``rx_clk_3``   1,133   166.6 to 180.7 ps   14.0 ps    110.5 to 123.0 ps   12.5 ps    350 / 80 ps
``pclk``       155     73.1 to 82.5 ps     9.4 ps     47.3 to 57.5 ps     10.3 ps    80 ps skew
=============  ======  ==================  =========  ==================  =========  ==============

Every tree meets its limits at SS, ``clk_core`` with 14.0 ps of insertion
and 3.1 ps of skew to spare. The 19,068 sinks of ``clk_core`` are 19,054
register clock pins and 14 macro clock pins. The macros' clock pins arrive
at 271.8 to 284.1 ps at SS, inside the registers' range. Each lane's
1,133 sinks include the 11 registers that find the frame's skip by its place
in the frame.

The chip should build the trees that feed ``clk_core`` and ``rx_clk_i`` so that
the neighbours' registers see about the same insertion as the block's own. The
port budgets below count from the mean clock arrival at the block's registers,
so the chip-level timing of an interface only adds up when both ends have
matching insertion. For those trees the chip team also needs the whole window
in which an edge can reach the block's sinks, from the earliest early-derated
rising arrival to the latest late-derated one. That window is what OpenSTA's
``report_clock_latency`` gives (225.6 to 336.0 ps for ``clk_core`` at SS). It
is wider than the skew, mostly because of the 10% between the two derates, and
it is not the measure that the limits are held to. The latest falling arrival
is given beside it, although no register or macro of the block is clocked on
that edge.

=============  ==================  ==================  ============  ============
Clock          Early to late, SS   Early to late, FF   Fall, SS      Fall, FF
=============  ==================  ==================  ============  ============
``clk_core``   225.6 to 336.0 ps   153.7 to 240.2 ps   362.1 ps      257.7 ps
``rx_clk_0``   128.2 to 161.7 ps   84.9 to 109.1 ps    172.9 ps      112.1 ps
``rx_clk_1``   127.8 to 161.5 ps   85.0 to 110.3 ps    173.5 ps      114.2 ps
``rx_clk_2``   140.0 to 172.2 ps   92.0 to 115.8 ps    183.7 ps      119.8 ps
``rx_clk_3``   142.9 to 180.7 ps   94.9 to 123.0 ps    193.9 ps      128.2 ps
``pclk``       61.1 to 82.5 ps     40.1 to 57.5 ps     87.1 ps       60.5 ps
=============  ==================  ==================  ============  ============

The Liberty models carry each tree's insertion in their clock tree arcs, which
count from an ideal edge at the pin because the models are written without a
driving cell. Run |run|'s views, as ``make views`` wrote them into
``build/views`` from the final database with the flow's own extraction
(``6_final.spef``), give these rising-edge values, the first entry of each
table:

=============  =====================  =====================
Clock          Tree at SS, min/max    Tree at FF, min/max
=============  =====================  =====================
``clk_core``   212.5 / 294.7 ps       152.2 / 218.9 ps
``rx_clk_0``   119.6 / 137.8 ps       82.5 / 96.6 ps
``rx_clk_1``   120.7 / 138.9 ps       83.3 / 98.4 ps
``rx_clk_2``   125.8 / 141.7 ps       88.3 / 101.6 ps
``rx_clk_3``   128.4 / 149.5 ps       91.6 / 108.6 ps
``pclk``       51.8 / 65.0 ps         36.4 / 48.7 ps
=============  =====================  =====================

Port budgets
------------

Budgets are those of the functional mode and count from the mean arrival of the
port's clock at the block's registers. Both kinds are time that the chip uses
outside the block. An input arrives at most its budget after the clock edge, and
an output must be at the pin its budget before the next edge. Every input is
timed with a BUFx4_ASAP7_75t_L driver and every output with a 10 fF load.

The slack is what is left inside the block with those budgets (run |run|,
``make port-budget``, with sign-off's extracted parasitics and the functional
mode's constraints as sign-off reads them). Setup is at SS and hold at FF.
Both sessions read ``SS.spef``, which is the same file as ``FF.spef``.

================  ============  ===========  =====================  ===========  ==========
Ports             Direction     Clock        Budget (min / max)     Setup, SS    Hold, FF
================  ============  ===========  =====================  ===========  ==========
PHY receive       in            rx_clk_i     150 / 1,250 ps         +986.6 ps    +156.1 ps
PHY transmit      out           clk_core     0 / 560 ps             +431.4 ps    +54.9 ps
AXI4              in            clk_core     0 / 500 ps             +37.1 ps     +5.3 ps
AXI4              out           clk_core     0 / 500 ps             +192.5 ps    +65.2 ps
``freeze``        out           clk_core     0 / 680 ps             +277.1 ps    +116.8 ps
APB               in            pclk         0 / 4,000 ps           +5,181.2 ps  +9.8 ps
APB               out           pclk         0 / 4,000 ps           +5,420.4 ps  +53.3 ps
``scan_in``       in            chain's      0 / 40% of period      +438.6 ps    +8.8 ps
``scan_out``      out           chain's      0 / 40% of period      +423.0 ps    +56.5 ps
resets            in            own domain   1,000 ps at most       +331.0 ps    no check
================  ============  ===========  =====================  ===========  ==========

``make port-paths`` finds no path from an input port to an output port on run
|run|'s final database, so no output depends on an input in the same cycle.
The worst AXI4 input path at SS runs from ``axi_arvalid`` into the AXI4
interface's ``arready_q`` register, and the worst AXI4 output is
``axi_bvalid``, which comes from the core reset synchronizer. At FF the AXI4
inputs hold with the least to spare, from ``axi_wstrb[4]`` into the strobe
field of the first burst slot, and their 5.3 ps are close to the block's own
worst hold (Margins below).

Margins
~~~~~~~

The block alone closes with +6.4 ps of setup slack at SS and +4.0 ps of hold
slack at FF in both modes (sign-off of run |run|). The setup figure is a path
inside the block, from ``ack_tag[0]`` of the link receiver into
``generation[51]`` of the write buffer, and the hold figure is the cache's
write data into a data macro. These are all the margin that the chip has. Flat
timing at the chip reads hold a few picoseconds worse than the block alone,
because the block's clock pins are then driven by the chip's trees with their
own slew and variation in place of the BUFx4 that the block's constraints
assume. That leaves little of the +4.0 ps, so the chip team should expect some
hold repair inside the block's paths at the chip level.

Eight AXI4 inputs are unread (``axi_araddr[3:0]`` and ``axi_awaddr[3:0]``), two
AXI4 outputs are constant (``axi_bresp[0]`` and ``axi_rresp[0]``) and 16 APB
inputs are unread (``apb_pwdata[31:16]``), so they have no path. Every other port
is timed.

Gray pointer buses
------------------

Each lane passes a 5-bit Gray write pointer from its receive clock into
``clk_core`` and a 5-bit Gray read pointer back. The datapath runs from the
launching register's clock pin to the first synchronizer stage, and the
bit-to-bit skew is the spread of the bits' arrivals at that stage, clock
latency included. The limits are 1,000 ps of datapath and 300 ps of skew (run
|run|, ``make gray-report`` with sign-off's extracted parasitics):

=======================  ==================  ============  ==================  ============
Bus                      Datapath, SS        Skew, SS      Datapath, FF        Skew, FF
=======================  ==================  ============  ==================  ============
lane 0 write pointer     101.1 ps            54.3 ps       53.2 ps             31.4 ps
lane 0 read pointer      109.0 ps            83.5 ps       56.5 ps             50.2 ps
lane 1 write pointer     124.7 ps            77.8 ps       64.3 ps             43.1 ps
lane 1 read pointer      115.9 ps            86.8 ps       60.0 ps             51.5 ps
lane 2 write pointer     116.9 ps            71.2 ps       60.4 ps             39.9 ps
lane 2 read pointer      121.6 ps            90.9 ps       62.4 ps             52.1 ps
lane 3 write pointer     118.9 ps            72.2 ps       61.3 ps             39.9 ps
lane 3 read pointer      138.6 ps            114.5 ps      68.8 ps             63.3 ps
=======================  ==================  ============  ==================  ============

All eight buses meet both limits at both corners.

Resets and freeze
-----------------

Each clock domain has its own active-low reset port, which may be asserted at
any time without a clock. The block synchronizes assertion and release itself,
so the chip only has to keep a reset low for at least four edges of the domain's
clock. In the functional mode the reset ports reach only the synchronizers'
first two flops, with a bound of 1,000 ps from the port and no hold check, and
run |run| meets that bound with 331.0 ps to spare at SS (``make port-budget``,
from ``rst_core_n`` into a lane's synchronizer).

``freeze`` is driven straight from a flop on ``clk_core``, and the chip's target
clock generator has 680 ps of each 1.25 ns period for it, up to the next edge at
the block's registers. The block delivers it with 277.1 ps to spare at SS, and
it holds 116.8 ps longer than the hold budget asks at FF (run |run|, ``make
port-budget``).

``scan_mode`` must be held low in functional operation. In scan it hands each
reset port straight to its domain, so the tester controls the resets, and
``scan_en`` opens every clock gate and selects the chain inputs. The chains do
not mix clocks and need no lockup latches at the block boundary. The flow's
first ECO round repairs hold under the shift mode's constraints as well, and
in that mode sign-off of run |run| meets hold with +4.0 ps at FF and removal
with +17.1 ps at FF (``presetn`` into its synchronizer).
