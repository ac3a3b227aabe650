.. |run| replace:: r14

Integration notes
=================

Maia-MMB is delivered as one hardened block, ``maia_mmb``, and the chip places
eight copies, one per emulated memory channel. This chapter gives what the chip
team needs to place, feed and time a copy. Ports and their behaviour are in the
interface chapter, the views and their checksums in the release notes, and the
scan chains in the scan hand-off.

Every figure here names the run and the report that gave it. Most are of
run |run|, the run whose sign-off run is recorded in
``runs/r13_crossing_sinks.rst``. Run |run| is the flow of commit dc78e07,
restarted at the clock tree stage from run r13's placement, with fourteen
threads. Run r13 was the whole flow from a clean checkout of commit 9045896,
and between commits 9045896 and dc78e07 the flow changes only in
``flow/cts_post.tcl``, the clock tree hook. Run r15, ``make signoff`` from a
clean checkout of commit 8113596, rebuilt run |run|'s final database with
the same figures and the same views byte for byte
(``runs/r15_clean_checkout.rst``). The timing figures of run |run|
are measured on its final database with the parasitics that sign-off
extracted from it (``build/signoff_full/parasitics/SS.spef``, ``FF.spef`` and
``TT.spef``). ASAP7 has one set of extraction rules, and the SS and FF files
are the same byte for byte. Power and the static drop are those of run
|run|'s whole sign-off run. To swap the figures for another run, we run
the commands named below with ``FLOW_VARIANT`` set to it, copy the numbers
into the tables and change the run at the top of this file.

Release 1.1
-----------

Release 1.1 is release 1.0.1's database with the AXI4 ready ECO (release
notes of release 1.1; run x2, ``runs/x2_axi_ready.rst``). It keeps every
port, pin, budget, clock tree, scan chain and cell place of release 1.0.1,
adds 152 cells and removes 41. The rest of this chapter gives release
1.0.1's figures (run |run|), which hold for release 1.1 except where this
section says otherwise. Release 1.1's views are committed under
``views/1.1``.

No output depends on an input in the same cycle any more: ``make
port-paths`` finds no path from an input port to an output port on run x2's
final database, where it finds ``axi_arvalid`` to ``axi_awready`` on release
1.0.1's. The AXI4 port slacks on run x2's final database, from ``make
port-budget FLOW_VARIANT=axi_ready`` with the parasitics of run x2's
sign-off run (``build/signoff_axi_ready/parasitics/SS.spef``), against
release 1.0.1's (run |run|):

==========  =========  ==================  ==================  ==================================
Ports       Direction  Setup, SS, 1.1      Setup, SS, 1.0.1    Worst path in 1.1
==========  =========  ==================  ==================  ==================================
AXI4        in         +25.5 ps            +12.8 ps            ``axi_rready`` to ``arready_q``
AXI4        out        +177.1 ps           +12.8 ps            ``axi_bvalid`` from the core
                                                               reset synchroniser
==========  =========  ==================  ==================  ==================================

==========  =========  ==================  ==================  ==================================
Ports       Direction  Hold, FF, 1.1       Hold, FF, 1.0.1     Worst path in 1.1
==========  =========  ==================  ==================  ==================================
AXI4        in         +9.9 ps             +17.0 ps            ``axi_wvalid`` to ``complete``
AXI4        out        +54.9 ps            +54.9 ps            ``axi_bid[1]``
==========  =========  ==================  ==================  ==================================

The AXI4 input hold margin falls from +17.0 ps to +9.9 ps: the ECO
reconnects the input of the write path's ``complete`` register to new logic
with fewer stages from ``axi_wvalid`` than the old. It stays above the
block's worst hold (+4.0 ps at FF). Every other interface's slack is within
2 ps of release 1.0.1's, except the APB inputs' setup (+5,177.1 ps against
+5,189.8 ps), where the new ID logic of ``u_csr`` sits in the read data
path, and their hold (+13.2 ps against +11.3 ps).

Views
-----

``make views`` writes the views from the final database of a run into
``build/views``. The chip team reads the LEF abstract for placement and routing,
the Liberty models at SS and FF for timing, the GDS for the stream-out, the
netlists with and without physical cells for simulation and LVS, and the DEF
and SPEF when it times the block flat. The LEF, the Liberty models and the
constraints of each mode are also committed under ``views/``.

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

   set reference_pin(clk_core) {u_wcb/g_entry[6].line_field[9]$_DFF_P_/CLK}
   set core_clock [list -clock clk_core -reference_pin [get_pins $reference_pin(clk_core)]]

The choice depends on the corners that are loaded. With one corner,
``at_mean_arrival`` takes the pin nearest that corner's mean, so SS and FF can
pick different registers, but a view names one pin for both. ``make views``
therefore picks the pins in a session that loads SS and FF together and reads
the final SPEF before the constraints. There ``at_mean_arrival`` takes the pin
whose larger offset from the two corners' means is the smallest, so the one
file counts from the mean at SS and at FF alike. On run r15's final database
(the same as run |run|'s) the pins are as below. The offsets are the pin's
arrival less the mean, measured in such a session with the final SPEF. Those
of the shift mode's lane clocks were not measured. The shift mode takes other
pins than the functional mode for five clocks, since its case analysis changes
the means by up to 1.1 ps (``clk_core`` at FF) and many registers lie that close to
the mean.

============  ===========  ==============================================================  ==========  ==========
Clock         Mode         Reference pin                                                   Offset at   Offset at
                                                                                           SS          FF
============  ===========  ==============================================================  ==========  ==========
``clk_core``  func         ``u_wcb/g_entry[6].line_field[9]$_DFF_P_/CLK``                  +0.05 ps    +0.08 ps
``rx_clk_0``  func         ``u_lane0/g_entry[14].entry_word[14]$_DFF_P_/CLK``              +0.13 ps    -0.17 ps
``rx_clk_1``  func         ``u_lane1/g_entry[0].entry_word[23]$_DFF_P_/CLK``               +0.03 ps    +0.02 ps
``rx_clk_2``  func         ``u_lane2/g_entry[6].entry_word[2]$_DFF_P_/CLK``                +0.08 ps    -0.15 ps
``rx_clk_3``  func         ``u_lane3/g_entry[11].entry_word[33]$_DFF_P_/CLK``              -0.05 ps    +0.08 ps
``pclk``      func, shift  ``u_csr/write_timeout_value[14]$_SDFF_PN0_/CLK``                +0.03 ps    -0.02 ps
``clk_core``  shift        ``u_csr/counter[1][10]$_SDFFCE_PN0P_/CLK``                      +0.02 ps    +0.05 ps
``rx_clk_0``  shift        ``u_lane0/write_hold_count[0]$_SDFFE_PN0N_/CLK``
``rx_clk_1``  shift        ``u_lane1/input_data[36]$_DFF_P_/CLK``
``rx_clk_2``  shift        ``u_lane2/input_data[52]$_DFF_P_/CLK``
``rx_clk_3``  shift        ``u_lane3/u_write_reset_sync.release_stages[1]$_DFF_PN0_/CLK``
============  ===========  ==============================================================  ==========  ==========

Timed with the functional view in place of the project's constraints
(``scripts/port_budget.tcl`` with ``PORT_SDC`` set to the view), run r15's
final database gives the port slacks below, next to those of ``make
port-budget``. Both read the flow's extraction, ``6_final.spef``. The two differ
only through the reference pins. ``make port-budget`` loads one corner a
session and reads the constraints before the SPEF, so its registers are the
ones nearest each corner's mean without the wires. With the wires they are up
to 6.6 ps off the mean (``clk_core`` at FF), and the view's pins are not.

==============  =========  ================  ============  ==============  ============
Ports           Direction  Setup, SS, make   Setup, SS,    Hold, FF, make  Hold, FF,
                           port-budget       view          port-budget     view
==============  =========  ================  ============  ==============  ============
PHY receive     in         +989.9 ps         +987.1 ps     +155.4 ps       +158.4 ps
PHY transmit    out        +426.0 ps         +432.6 ps     +43.3 ps        +50.1 ps
AXI4            in         +12.8 ps          +12.8 ps      +17.0 ps        +10.2 ps
AXI4            out        +12.8 ps          +12.8 ps      +54.9 ps        +61.7 ps
``freeze``      out        +292.4 ps         +299.0 ps     +96.3 ps        +103.1 ps
APB             in         +5,189.8 ps       +5,189.8 ps   +11.3 ps        +11.5 ps
APB             out        +5,447.7 ps       +5,447.8 ps   +50.5 ps        +50.3 ps
``scan_in``     in         +326.0 ps         +319.5 ps     +16.5 ps        +9.7 ps
``scan_out``    out        +419.9 ps         +426.4 ps     +51.6 ps        +58.4 ps
resets          in         +460.2 ps         +453.6 ps     no check        no check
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
``pclk``       north   M5     x = 36.396 um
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
straps of run |run| that gives 184 source points on VDD and 188 on VSS. The specification's limit of 3% static
drop is the block's own, measured from those points to the cell rails. The drop
of the chip grid above M7 and of the bumps is the chip's and comes on top, and a
chip grid with a wider M8 pitch than 50 um will see more drop inside the block.

=====  ================  =========================  =======  =======================
Rail   Static drop       Worst place                Limit    Source
=====  ================  =========================  =======  =======================
VDD    2.33% (16.3 mV)   ``u_cache/u_tag2`` macro   3%       sign-off of run r14
VSS    2.76% (19.3 mV)   ``u_cache/u_tag2`` macro   3%       sign-off of run r14
=====  ================  =========================  =======  =======================

Both rails meet the limit. The tag block, whose macros draw their current
through the straps above them, stays the worst place on both.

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
``u_cache``       1.26 mW               18.34 mW
``u_wcb``         1.66 mW               8.93 mW
``u_rob``         3.01 mW               4.63 mW
``u_deskew``      1.33 mW
``u_tracker``     1.31 mW
``u_link_tx``     1.14 mW
``u_axi_if``      0.73 mW
``u_lane0..3``    0.51 to 0.71 mW each
``u_crc_check``   0.53 mW
``u_lookup``      0.50 mW
``u_csr``         0.40 mW
``u_prefetch``    0.37 mW
``u_link_rx``     0.31 mW
top level         18.03 mW
Total             33.07 mW              31.90 mW
================  ====================  ======================

The top level holds the upper levels of the clock trees, which are SLVT, the
hold buffers and the port buffers. The SLVT cells take 19.4 mW of the cells'
33.1 mW.

Leakage does not depend on the workload, and ``make leakage-report`` reads it at
TT (0.7 V, 25 C) from the kit's typical Liberty. For run |run| it gives 656.2 uW
in the cells and 1,546.8 uW in the twelve macros, whose Liberty views give every
macro the same placeholder of 128.9 uW. The SLVT cells are 19.6% of the cells
and leak 87.3% of the cells' leakage:

===========  ============  =====================  ====================
Threshold    Cells         Leakage at TT          Share of the cells'
===========  ============  =====================  ====================
LVT          34,364        79.0 uW                12.0%
RVT          57,379        4.5 uW                 0.7%
SLVT         22,314        572.7 uW               87.3%
Macros       12            1,546.8 uW
Total                      2,203.0 uW
===========  ============  =====================  ====================

Eight bridges therefore add 8 x 2,203.0 uW = 17.6 mW of leakage at TT to the
chip. Of that, 8 x 656.2 uW = 5.2 mW is in the cells and 8 x 1,546.8 uW =
12.4 mW is the macros' placeholder, which the chip team should replace by the
leakage of its real SRAMs. By unit, the leakage of run
|run| at TT is:

================  ====================  ===========
Unit              Cells                 Macros
================  ====================  ===========
``u_cache``       18.1 uW               1,031.2 uW
``u_rob``         43.2 uW               257.8 uW
``u_wcb``         34.8 uW               257.8 uW
``u_tracker``     32.7 uW
``u_link_tx``     18.0 uW
``u_crc_check``   16.2 uW
``u_deskew``      13.4 uW
``u_lane0..3``    10.4 to 12.5 uW each
``u_prefetch``    8.4 uW
``u_axi_if``      7.6 uW
``u_csr``         6.1 uW
``u_lookup``      6.1 uW
``u_link_rx``     2.1 uW
top level         404.6 uW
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

The figures are those of run |run|, measured on run r15's exact rebuild of its
final database with the parasitics that sign-off extracts from it (``make
views``, which writes ``maia_mmb_clocks_slow.rpt`` and
``maia_mmb_clocks_fast.rpt``, or ``make clock-report`` with sign-off's
``SS.spef`` and ``FF.spef``).

=============  ======  ==================  =========  ==================  =========  ==============
Clock          Sinks   Arrival at SS       Skew, SS   Arrival at FF       Skew, FF   Limit at SS
=============  ======  ==================  =========  ==================  =========  ==============
``clk_core``   19,068  264.4 to 337.2 ps   72.8 ps    176.2 to 241.8 ps   65.5 ps    350 / 80 ps
``rx_clk_0``   1,122   144.5 to 156.1 ps   11.6 ps    96.3 to 106.7 ps    10.4 ps    350 / 80 ps
``rx_clk_1``   1,122   146.9 to 163.0 ps   16.0 ps    97.0 to 112.0 ps    14.9 ps    350 / 80 ps
``rx_clk_2``   1,122   159.7 to 173.0 ps   13.3 ps    104.1 to 116.9 ps   12.7 ps    350 / 80 ps
``rx_clk_3``   1,122   165.6 to 178.5 ps   12.9 ps    109.8 to 122.1 ps   12.4 ps    350 / 80 ps
``pclk``       155     69.3 to 72.5 ps     3.2 ps     46.0 to 49.4 ps     3.4 ps     80 ps skew
=============  ======  ==================  =========  ==================  =========  ==============

Every tree meets its limits at SS, ``clk_core`` with 12.8 ps of insertion
and 7.2 ps of skew to spare. The 19,068 sinks of ``clk_core`` are 19,054
register clock pins and 14 macro clock pins. The macros' clock pins arrive
at 265.9 to 299.2 ps at SS, inside the registers' range.

The chip should build the trees that feed ``clk_core`` and ``rx_clk_i`` so that
the neighbours' registers see about the same insertion as the block's own. The
port budgets below count from the mean clock arrival at the block's registers,
so the chip-level timing of an interface only adds up when both ends have
matching insertion. For those trees the chip team also needs the whole window
in which an edge can reach the block's sinks, from the earliest early-derated
rising arrival to the latest late-derated one. That window is what OpenSTA's
``report_clock_latency`` gives (230.8 to 337.2 ps for ``clk_core`` at SS). It
is wider than the skew, mostly because of the 10% between the two derates, and
it is not the measure that the limits are held to. The latest falling arrival
is given beside it, although no register or macro of the block is clocked on
that edge.

=============  ==================  ==================  ============  ============
Clock          Early to late, SS   Early to late, FF   Fall, SS      Fall, FF
=============  ==================  ==================  ============  ============
``clk_core``   230.8 to 337.2 ps   153.8 to 241.8 ps   361.4 ps      258.8 ps
``rx_clk_0``   123.9 to 156.1 ps   83.2 to 106.7 ps    167.7 ps      109.5 ps
``rx_clk_1``   126.5 to 163.0 ps   84.2 to 112.0 ps    175.1 ps      115.7 ps
``rx_clk_2``   138.5 to 173.0 ps   90.8 to 116.9 ps    185.0 ps      121.2 ps
``rx_clk_3``   141.7 to 178.5 ps   94.6 to 122.1 ps    191.9 ps      127.8 ps
``pclk``       57.2 to 72.5 ps     38.7 to 49.4 ps     76.6 ps       51.3 ps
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
``clk_core``   218.1 / 295.9 ps       152.3 / 220.5 ps
``rx_clk_0``   119.2 / 136.3 ps       82.4 / 96.0 ps
``rx_clk_1``   119.6 / 140.6 ps       82.5 / 100.1 ps
``rx_clk_2``   124.2 / 142.6 ps       86.9 / 102.6 ps
``rx_clk_3``   128.3 / 148.5 ps       91.6 / 108.2 ps
``pclk``       50.8 / 58.4 ps         36.2 / 42.2 ps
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
PHY receive       in            rx_clk_i     150 / 1,250 ps         +989.9 ps    +155.4 ps
PHY transmit      out           clk_core     0 / 560 ps             +426.0 ps    +43.3 ps
AXI4              in            clk_core     0 / 500 ps             +12.8 ps     +17.0 ps
AXI4              out           clk_core     0 / 500 ps             +12.8 ps     +54.9 ps
``freeze``        out           clk_core     0 / 680 ps             +292.4 ps    +96.3 ps
APB               in            pclk         0 / 4,000 ps           +5,189.8 ps  +11.3 ps
APB               out           pclk         0 / 4,000 ps           +5,447.7 ps  +50.5 ps
``scan_in``       in            chain's      0 / 40% of period      +326.0 ps    +16.5 ps
``scan_out``      out           chain's      0 / 40% of period      +419.9 ps    +51.6 ps
resets            in            own domain   1,000 ps at most       +460.2 ps    no check
================  ============  ===========  =====================  ===========  ==========

In release 1.0.1 the worst AXI4 input and output path is the one
combinational arc of the block, from ``axi_arvalid`` to ``axi_awready``,
which is low in a cycle in which a read address is taken. Between the two
budgets of 500 ps that path has 210 ps inside the block at SS, after the
40 ps of setup uncertainty, and it leaves 12.8 ps of them. Release 1.1 has
no such arc (Release 1.1 above).

Margins
~~~~~~~

The block alone closes with +12.8 ps of setup slack at SS and +4.0 ps of
hold slack at FF in both modes (sign-off of run r14). The setup figure is the
AXI4 arc above, and the worst paths inside the block are listed in run r14's
record (``runs/r13_crossing_sinks.rst``, Worst paths). These are all the margin
that the chip has. Flat timing at the chip reads hold a few picoseconds worse
than the block alone, because the block's clock pins are then driven by the
chip's trees with their own slew and variation in place of the BUFx4 that the
block's constraints assume. That leaves little of the +4.0 ps, so the chip team
should expect some hold repair inside the block's paths at the chip level.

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
lane 0 write pointer     117.8 ps            69.7 ps       61.1 ps             38.6 ps
lane 0 read pointer      108.9 ps            80.8 ps       56.7 ps             51.3 ps
lane 1 write pointer     112.4 ps            62.5 ps       59.9 ps             36.0 ps
lane 1 read pointer      113.3 ps            85.1 ps       58.8 ps             51.4 ps
lane 2 write pointer     127.5 ps            81.6 ps       65.8 ps             45.0 ps
lane 2 read pointer      118.7 ps            90.5 ps       61.0 ps             53.3 ps
lane 3 write pointer     103.7 ps            57.7 ps       53.9 ps             32.8 ps
lane 3 read pointer      109.8 ps            82.7 ps       57.1 ps             49.7 ps
=======================  ==================  ============  ==================  ============

All eight buses meet both limits at both corners.

Resets and freeze
-----------------

Each clock domain has its own active-low reset port, which may be asserted at
any time without a clock. The block synchronizes assertion and release itself,
so the chip only has to keep a reset low for at least four edges of the domain's
clock. In the functional mode the reset ports reach only the synchronizers'
first two flops, with a bound of 1,000 ps from the port and no hold check, and
run |run| meets that bound with 460.2 ps to spare at SS (``make port-budget``,
from ``rst_core_n`` into a lane's synchronizer).

``freeze`` is driven straight from a flop on ``clk_core``, and the chip's target
clock generator has 680 ps of each 1.25 ns period for it, up to the next edge at
the block's registers. The block delivers it with 292.4 ps to spare at SS, and
it holds 96.3 ps longer than the hold budget asks at FF (run |run|, ``make
port-budget``).

``scan_mode`` must be held low in functional operation. In scan it hands each
reset port straight to its domain, so the tester controls the resets, and
``scan_en`` opens every clock gate and selects the chain inputs. The chains do
not mix clocks and need no lockup latches at the block boundary. In the shift
mode, sign-off of run r8, before any ECO round, meets hold (+12.6 ps at FF)
and removal, and the flow's first ECO round repairs under the shift
constraints as well.
