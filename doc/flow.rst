Implementation flow
===================

Maia-MMB is built with OpenROAD-flow-scripts (ORFS) on the ASAP7 platform,
flat, from ``flow/config.mk`` and our own hooks in ``flow/``. The top-level
Makefile calls the ORFS Makefile from the project root with that configuration,
and every stage writes its database under ``build/flow``, so a change restarts
the flow at the first stage whose inputs changed. Each hook that a stage sources
is also a dependency of that stage's database.

Stages and hooks
----------------

==================  ===========================  =============================================
Stage               Hook                         Work
==================  ===========================  =============================================
synthesis           ``cell_count.tcl``           Yosys with the slang front end, cells and
                                                 flops counted per unit afterwards
floorplan           ``scan_swap.tcl``            every plain flop becomes its SDFH twin, SE on
                                                 ``scan_en``, SI looped until the chains are
                                                 stitched
macro placement     ``macro_place.tcl``          the twelve macros at fixed places and
                                                 orientations, soft blockages in the channels
taps                ``tapcell.tcl``              taps 25 um apart, end caps on every row
power grid          ``pdn.tcl``                  rails, straps and the M7 supply pins
pin placement       ``pins.tcl``                 pins by interface and edge
global placement    ``supply_connect.tcl``       supplies of the new cells connected
repair              ``place_repair.tcl``         timing repair at both corners after the
                                                 stock design repair
detailed placement  ``place_report.tcl``         placed cells, utilization, SLVT share and the
                                                 worst paths of each clock and corner
clock tree          ``cts_pre.tcl``,             the macros' clock pins taken off the tree,
                    ``free_branches.tcl``,       SLVT gates, free-branch buffers, large
                    ``scan_stitch.tcl``          gates cloned, chains stitched by branch, M5
                                                 clock parasitics
after the tree      ``cts_post.tcl``             each macro on its own buffer at the gates'
                                                 level, leaf buffers across a macro moved
                                                 to their sinks, early gates given a leaf
                                                 buffer, the SDC read again, repair at both
                                                 corners
global route        ``grt_pre.tcl``,             65% of M2 and half of M3 kept free, so wires
                    ``grt_post.tcl``             move up to M4 to M7; setup repair alone
detailed route      ``route_pre.tcl``            nets that share a name with the instance that
                                                 drives them renamed, for legal netlists
final report        ``final_report.tcl``         parasitics per corner, timing, trees and area
CI gate             ``gate.tcl``                 fails on an unconstrained endpoint, a
                                                 constraint that matches nothing, an illegal
                                                 macro or an unconnected supply
picture             ``layout_image.tcl``         the layout as a PNG
==================  ===========================  =============================================

Synthesis
---------

Synthesis maps for the slow corner (``CORNER = WC``) with LVT first, so flops and
clock buffers are LVT, and with RVT and SLVT for logic. ``SYNTH_ARGS = -noabc``
and an empty adder map keep Yosys's own fast adders, which ABC and the stock
FAx1 map would turn into slow chains. Note that ``-noabc`` only drops the ABC
pass inside Yosys's ``synth``, and the flow still maps each module with ABC's
speed script. Its area script gave 2.5% more cells (run s3). Synthesis is hierarchical, so cells keep
their unit's name in the reports. DFFHQx4 is in ``DONT_USE_CELLS`` (given on the
make command line, because the platform overwrites the variable), since it has no
scan twin. So are six complex gates (OA211x2, AO221, OA33x2, AO33x2, OA222x2
and AO32), whose many pins in a narrow footprint drew 0.45 to 1.6 router
violations each in run r3, against 0.05 for a NAND2. Without them synthesis
gives 108,117 cells in place of 113,711 for 2% more area, and the router's
first iteration ended with 32,561 violations against run r3's 42,737 (run r6). The clock gates are instantiated in the RTL as ``ICGx2_ASAP7_75t_L``
behind ``mmb_clock_gate`` and are kept as they are.

The flop swap runs after the floorplan rather than in synthesis, because ASAP7
has no scan flop with an asynchronous clear and the ORFS scan insertion does not
work on this platform. ASAP7's SDFH has only an inverted output, like the DFFHQN
that synthesis maps to, so D, CLK and QN carry over unchanged and the chains
invert. The twenty reset synchronizer flops with an asynchronous clear stay plain.

Floorplan
---------

The core is sized at 52% utilization (cells and macros over the core) and 1.4:1
from the synthesized area of run s2, 15,503.2 um2 of cells and 7,935.3 um2 of
macros:

- Core area (15,503.2 + 7,935.3) / 0.52 = 45,074 um2, which is 251.2 x 179.4 um
  at 1.4:1.
- On the grid that gives 664 rows of 0.270 um (179.280 um, also 83 macro steps of
  2.160 um) by 4,648 sites of 0.054 um (250.992 um), so 44,997.8 um2 and 52.1%.
- The core sits 2.16 um inside the die on every side, which keeps its origin on
  the row and M4 track grids. The die is 255.312 x 183.600 um.

Macro origins step by sites in x and by eight rows (2.16 um) in y, which is also a
multiple of the M4 track pitch, so the macros' M4 pins land on tracks. Pairs face
each other across a 14 um pin channel, the west macro mirrored (MY) and the east
one in R0. The AXI read front end keeps a 16 um strip between the data ways and
the east edge.

==========================  ====================  ===========  ===============================
Macros                      Master                Orientation  Place
==========================  ====================  ===========  ===============================
``u_data0``, ``u_data2``    fakeram_256x128       MY           south edge, eastern half, two
``u_data1``, ``u_data3``    fakeram_256x128       R0           pairs with a channel each
``u_rob_lo``                fakeram_256x64        MY           south edge, middle, one pair
``u_rob_hi``                fakeram_256x64        R0
``u_tag0``, ``u_tag1``      fakeram7_64x28        MY           2 x 2 block over the data ways,
``u_tag2``, ``u_tag3``      fakeram7_64x28        R0           14 um above them
``u_wcb_lo``                fakeregfile_128x64    MY           north edge, middle, its channel
``u_wcb_hi``                fakeregfile_128x64    R0           under the ``clk_core`` pin
==========================  ====================  ===========  ===============================

Rows stop 2 um from every macro. The five pin channels carry soft blockages so
that global placement does not pack them, and repair can still put buffers there.

Pins sit on the west, north and east edges as the plan describes, none on the
south edge. Bus bits are kept in order within their group.

Power grid
----------

==========  =========  ==========  ===========  ==============================
Layer       Width      Pitch       Direction    Use
==========  =========  ==========  ===========  ==============================
M1, M2      0.018 um   0.54 um     east-west    rails along the rows
M5          0.12 um    5.4 um      north-south  straps, also over the macros
M6          0.288 um   5.4 um      east-west    straps
M7          0.64 um    5.4 um      north-south  straps, the block's supply pins
==========  =========  ==========  ===========  ==============================

The rails join each M5 strap through a stack of one V2, one V3 and one V4
cut (``add_pdn_connect -max_columns 1``). pdngen's default sizes each cut
array to the crossing, which gave three V2 cuts and a 0.1 um M3 landing at
every rail, so that the M3 tracks under each strap pair were taken over the
whole height, and run r3's router left about nine times the average of its M3
violations there. One cut a layer leaves the drop as it was (run r8 record).

The macros bring their supply pins up on M4, and the M5 straps drop vias onto
them. Most of the static drop lies along the M7 straps between the chip's M8
crossings, and the tag macros, which draw 3.3 mW each at the workload, see the
most of it. Run r3's M7 straps of 0.544 um every 10.8 um gave 3.2% on VDD and
3.9% on VSS there, against the 3% limit. Twice as many straps at twice the
width gave 2.0% and 2.6% when sign-off's drop script was run on run r4's placed
database with run r3's power, and sign-off measured 2.00% and 2.63% on run
r8's route. Those 1.088 um straps broke the deck's widest M7 (M7.W.2, 0.64
um), so the straps are now 0.64 um wide at the same pitch and west edges;
sign-off's drop scripts on run r8's routed database with the narrower straps
gave 2.34% and 2.72%. A separate grid over the tag macros, with M5 and
M6 straps every 1.08 um, was tried first and made it worse (4.7% and 6.5%),
because it took the core straps off the macros and joined M7 at few places. The V6 cuts between M6 and M7 use a cut pitch of 0.078 um, because
pdngen's default arrays break the kit's V6 spacing. Nothing goes above M7.

Placement
---------

Global placement is timing-driven and routability-driven at a target density of
0.62, and every cell carries a site of padding on each side in global and
detailed placement, so no two cells abut. With the padding the placer raises
the density to a uniform 0.66 of the padded area. After it, the stock design repair fixes slew, capacitance and fanout, and
our repair hook runs ``repair_timing`` at both corners with every violating
endpoint in scope (``TNS_END_PERCENT = 100``). The stock metrics reports take
several minutes a stage at this size and are skipped. The detailed placement hook
writes our own report instead.

The flow reads ``constraints/maia_mmb.sdc`` alone, as the functional mode with
``scan_en`` free, so that the chains' SI paths are timed and get hold repair.
Four settings differ from the sign-off modes, and each has its reason in the
SDC. ``scan_mode`` is held at 0, and the paths from ``scan_en`` are false for
hold, since both sign-off modes hold it constant. The receive inputs take the
shift mode's hold bound of 0 ps in place of the functional 150 ps, and the core
and APB resets are checked for removal as in the shift mode, so that one hold
repair serves both modes. Run r3, repaired under the functional bounds alone,
missed shift-mode hold by 15.5 ps on 257 receive inputs and removal by 22 ps
on ``presetn``.

Repair keeps margins for the router. Setup is repaired to 20 ps and hold to
10 ps, and slew and capacitance to 80% of their limits, since run r3 lost 34
ps of setup between global and detailed routing and broke the slew limit on
423 pins once routed.

Clock trees and routing
-----------------------

The settings of the clock tree stage and later are in ``flow/route.mk``. The
plan makes every clock gate one stage of the tree, at the level above the leaf
buffers, with the free branches buffered at the same level, so ``cts_pre.tcl``
shapes the nets before the tree builder runs:

- The macros' clock pins are taken off the net, because the tree builder would
  otherwise give them a tree of their own.
- The clock gates become SLVT ``ICGx4``, which the plan allows where the
  insertion cap needs it.
- The flops that no gate drives, on ``clk_core`` and the four receive clocks,
  are cut by location into groups of about 64, and each group hangs on a
  ``BUFx4`` SLVT buffer at its centre (``free_branches.tcl``).
- A ``clk_core`` gate whose bank has more than 96 flops or spans more than 80
  um is cloned, with the same enable and test enable, and each copy drives the
  half of the bank on its side, so that every bank gets two levels of leaf
  buffers.
- The scan chains are then stitched (``scan_stitch.tcl``). The flops behind
  one gate or buffer form a branch, cut into tiles of 20 um, and a chain takes
  each piece's flops one after another, so most shift paths join flops whose
  clocks arrive together. Each clock domain's pieces are cut into strips of
  equal flop count from west to east, one strip a chain, and each chain visits
  the pieces of the west half of its strip going south and those of the east
  half coming back north, so both ends lie near the scan pins on the north
  edge. No chain ends on a flop inside a synchronizer.

The root nets then carry only gates and free-branch buffers, which the tree
builder takes as sinks of one kind and balances without delay chains
(``-no_insertion_delay``), and it builds the leaf levels below each of them.
The trees use SLVT BUFx12 leaves under a BUFx24 root and BUFx16f trunk
buffers, with M5 clock parasitics. Their root nets route with the default
wire rule (``-apply_ndr none``): every gate and free-branch buffer roots a
tree, so the builder's double-spaced root nets lay among the cells, and they
touched 3,198 of run r3's first-iteration violations (run r8 record). After the tree,
``cts_post.tcl`` gives each macro clock pin its own ``BUFx4`` beside it, fed
from the top-level tree net nearest to it, so the macros sit at the gates'
level as well (one ``BUFx4`` for both clock pins of a WCB register file read
73.5 ps of clock slew at TT, run r12; one a pin, 47.7 ps at most on every
gate and macro clock pin, run r14). Four corrections of the built tree
follow:

- A leaf buffer that drives more than 16 clock gates, free-branch or macro
  buffers is split: its loads are cut at the median of their longer spread
  until no part is over 16, and each part gets a copy of the buffer at its
  centroid (run r11's tree had BUFx12 leaves with 22 to 30 gates and up to
  90.0 ps of clock slew at TT on the gates' pins).

- A leaf buffer that stands across a macro from its sinks moves to their
  centroid. The builder leaves each leaf buffer near its branch point, and
  where a WCB gate's flops lie on both sides of a WCB macro, one buffer stood
  west of the macro and its nine flops east of it; the router took the leaf
  wire round the macro's end, and sign-off read 70 ps of clock slew at TT on
  those flops, against 60 (run r8). A straight line from the buffer to the
  centroid that crosses a macro marks the leaf: 44 on run r10's tree, 55 on
  run r11's.
- A register sink that both L-shaped routes from its leaf buffer would take
  across a macro moves to the nearest leaf of the same gate's tree whose
  buffer reaches it within 25 um without crossing a macro, or onto a copy of
  its leaf buffer on its own side. On run r12's route one WCB mask flop east
  of both WCB macros, on a buffer west of them, read 69.5 ps of clock slew
  at TT and was ``clk_core``'s latest sink (80.7 ps of skew); with 34 sinks
  moved and one copy, run r14 reads 46.8 ps on every register clock pin and
  72.8 ps of skew at SS.
- A gate, free-branch buffer or macro buffer whose sinks are clocked more
  than 70 ps before the clock's latest sink gets a leaf buffer (BUFx12, SLVT)
  in front of its clock input, one a round for up to three rounds. The
  builder hangs a few gates on a trunk net beside the leaf buffers, and on
  run r11's placement one ROB gate and two macros were clocked 22 to 31 ps
  before any other sink, so that ``clk_core``'s sinks spread 109 ps; with
  the buffers, 67.0 ps (run r11e).

Timing repair follows, after the constraints are read again so that the port
budgets count from the built tree, at both corners.

The first tree (run r1) missed its targets, because the tree builder put the
clock gates on a tree of their own and balanced it against the register tree
with chains of delay cells. Run t1 records the trials that led to the present
tree. Routing runs to M7 only. With the platform's 25% adjustment on every
layer, global routing used 47% of M2 and 0.3% of M7, and detailed routing of
run r2 ended its first iteration with 51,800 violations, most of them on M2
and M3, where the cells' pins are reached. ``grt_pre.tcl`` now keeps 65% of M2
and half of M3 free before global routing, and 15% of M4 to M7, so that wires
move up; it sets the adjustments right before the route, so the placer, which
reads the floorplan's, is not affected. After global routing,
``grt_post.tcl`` runs the stage's own repair sequence with setup alone
(``SKIP_INCREMENTAL_REPAIR`` keeps the stock one out): on run r11's
placement the stock hold repair stalled on a WCB scan input, adding one
buffer a pass with its slack unchanged. Hold was repaired after the tree,
and the ECO rounds repair it again on the routed block. The run records in
``runs/`` give the figures.

Detailed routing runs with the stock settings, up to 64 iterations, with
antenna repair after it. Until run r6 it took over an hour an iteration and
left tens of thousands of violations after the first (run r3: 42,737 after
64 minutes on fourteen threads), so run r3 was routed for one iteration only
(``DETAILED_ROUTE_END_ITERATION=0`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on
make's command line), to judge the whole level however dirty. With the trees'
root nets on the default rule and one cut a layer in the grid's rail stacks,
run r8's first iteration took 11 minutes, and the route ended clean after
five iterations and 33 minutes on fourteen threads, at a peak of 22.1 GB,
with no antenna violation (run r8 record). A stopped route cannot be taken
up again: started on a routed database, the router assigns tracks to every
guide again and routes from its first iteration, with the old wires as
obstacles (run r3c, in the same record).

After routing and fill, ``make finish`` runs ECO rounds on the fill stage's
database (``flow/eco.tcl``), first under the shift mode's constraints and then
under the functional mode's, each in a session of its own, since the two
modes' constraints cannot be unloaded from one session. A round extracts the
parasitics and repairs slew, setup and hold; the test ports that the mode
holds constant (``scan_en`` and ``scan_mode``) are freed for the slew repair
alone, since their nets reach every lane and sign-off judges their slew.
The last round then destroys every signal net's wires and routes the whole
block again from the global route. Routing only the touched nets among the
kept wires does not work with this router: given run r8's clean route and
the 30 nets that the shift round had touched, it took up every guide again
and counted 1.45 million violations at its 30% mark, and was stopped. The
functional round repairs setup with 10 ps of margin, since run r8e's new
route took 1.6 ps of what the round had left.

After the final report, ``make eco-vt`` (``flow/eco_vt.tcl``) repairs setup
by threshold-voltage swaps alone, which keep every footprint and pin, so the
route stands. It runs in two sessions: the first reads the report's
parasitics, lets the resizer choose the swaps and writes them to a file; the
second makes them with odb on the routed database and fails if any instance
moved or changed its footprint, or if any net lost its wires. The resizer's
own swaps took the wires off the swapped cell's nets (run r8f). The final
report and the GDS are then written again. On run r8e one swap took setup
at SS from -0.4 ps to +12.1 ps.

The final report (``flow/final_report.tcl``) reads the extracted parasitics
once for each corner and writes the figures, the trees and the worst path of
each clock.

Functional ECO
--------------

Release 1.1 changed the AXI4 address slot and the ID register (interface
chapter, Address slot) as an ECO on release 1.0.1's final database, so that
none of the block's 114,000 cells moved. The ECO's targets run at release
1.1's commit. Release 1.2 is laid out from its own RTL (run r17), because
its mends add registers and take the reset off others, and the patch script
below neither creates a register nor pairs one whose reset changed. The RTL and bench changes are patches
in ``eco/axi_ready``, which ``make eco-source`` applies to a copy of the
sources in ``build/eco/axi_ready``. ``make eco-synth`` synthesizes that copy
with the base's settings into the flow variant ``axi_ready``, and that
netlist is the equivalence reference of the ECO's sign-off. The synthesis is
incremental. It runs inside the copy, so that Yosys reads the same relative
file names as the base's, and ``scripts/eco_splice.py`` then takes every
unit whose RTL file the patches leave alone from the base's synthesis and
only the changed units (``u_axi_if`` and ``u_csr``) from the new one. Yosys
names its cells after their source file and line and numbers them across
the design, and the names set the order in which the mapper takes them, so
a whole new synthesis maps untouched units differently: in run x2's first
pass every unit differed from the base's, and sign-off's equivalence check
left 34 registers of the link transmitter undecided, which it fails. With
the incremental synthesis the check passed.

No tool computes the patch, so ``scripts/eco_patch.py`` finds it by
simulation. It reads the synthesized netlist and the base's final database
and gives both the same random values at every input port, register output
and macro output, in blocks of different densities of ones so that wide
decodes are hit too. Nets that carry the same function then carry the same
values. Registers that synthesis left unnamed are paired by the value at
their inputs. A net with an RTL name (``read_accept``, ``axi_awready``) whose
value differs is rebuilt in place: it keeps its loads, and its driver is
replaced by a copy of the synthesized fan-in. Every register input, clock gate
enable, macro input and output port that still differs is then reconnected
to such a copy, in front of any hold or port buffers that only it reads. A
copy stops at an existing net with the value that it needs, so that only the
logic that is really new is added, but only at a net that it can trust to
carry that function: an input port, a register or macro output, a net with
an RTL name, a rebuilt net, or a buffered copy of one of these. Run x1 also
reused unnamed nets of matching values, and one of them differed from the
synthesized function in one vector of 7,168, which sign-off's equivalence
check found on ``apb_prdata[1:0]``. Scan outputs, which scan insertion
rewired, are not compared. A value match is not a proof: a difference that
the random values never show would leave a wrong patch, which the
equivalence check of sign-off would then fail.

``flow/eco_patch.tcl`` applies the patch inside an incremental global route,
removes the cells that lost every load, places the new cells with every other
cell locked, and sizes them: the patch comes at the sizes of a synthesis
without repair, and in run x1 an AND2x2 that took over the lookup's accept
net cost 81.7 ps and left the AXI4 input path at +7.4 ps. Under the
functional constraints with placement parasitics, ``repair_timing`` may size,
swap and buffer only the new cells and the nets whose pins changed; every
other cell and net is marked dont_touch for the step, and the marks are
cleared after it. The stage then destroys the wires of the nets whose pins
changed and routes them again. With the incremental global route this routes only those nets,
unlike run r8's attempt without it (Clock trees and routing above). The
variant then takes the base's threshold-voltage round, the final report and
the GDS (``make eco-stage``).

Results
-------

Run p4 (placement of the 32-chain netlist, RTL of commit 57d9af4) gives, at SS
with scan flops, clock gates, 5% OCV and the specification's uncertainty, and
with ideal clocks:

=============================  ===========================
Figure                         Value
=============================  ===========================
synthesized cells              113,831
placed cells (no taps)         108,895
flops                          23,697 scan, 20 plain
cell area                      16,904.1 um2
utilization                    55.2%
SLVT share                     14.8%
clk_core WNS / TNS (SS)        +9.6 ps / 0
rx_clk_0..3 WNS (SS)           +311.0 ps or more
pclk WNS (SS)                  +395.0 ps
clk_core hold WNS (FF)         -12.1 ps, before hold repair
=============================  ===========================

The first placement (run p3) missed by 3.7 ps on a path from the tracker join
register through the ROB's scan of its 64 slots into the lookup's slot counter.
The counter now forms both results ahead of the late ``slot_freed`` and only
selects between them, which keeps its cycle behaviour. The worst path of run p4
is the WCB's search for its first free entry, 20 cells from
``u_wcb/entry_live[30]`` to an entry's byte mask, with 9.6 ps to spare. Clock
trees, routing and the final checks are not part of these figures.
