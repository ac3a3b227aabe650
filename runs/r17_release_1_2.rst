Run r17: release 1.2 laid out from its RTL
==========================================

Release 1.2 mends five faults of release 1.1 (release notes 1.2). Its RTL
is release 1.1's (release 1.0.1's frozen RTL with the patches of
``eco/axi_ready``) with those mends, and the block is laid out anew from it
with the flow of release 1.0.1, unchanged, rather than patched as an ECO.
The mends add registers (11 a lane for the frame position, on ``rx_clk_i``)
and take the core reset off 36 registers of the register bank, and the ECO
scripts of release 1.1 neither create a register nor pair one whose reset
changed: a trial of them with both sets of patches, on release 1.0.1's
database as run x3 rebuilt it, stopped with
``net u_csr/_0510_ of the synthesis has no match in the layout and is not
driven by logic`` (the register ``config_seen``, renamed from
``$_SDFF_PN0_`` to ``$_DFF_P_`` by synthesis). A new run also stitches the new
registers into the scan chains.

``make finish`` ran at the pinned fourteen threads on a fifteen-core machine
shared with run x3's sign-off and the sign-off source checks.

Restart
-------

The run started at 23:59:47 and had reached the end of the clock tree stage
at 00:23:27 when the RTL files were written again with the same content (a
commit made in the checkout), so the flow's next target found them newer
than its synthesis and began the whole flow again. It was stopped in the
second global placement's first step. That step had written
``3_1_place_gp_skip_io.odb`` byte for byte equal to the first pass's, so the
first pass's placement and clock tree stage were put back, the results were
given their stage order in time, and ``make finish`` went on from global
route at 00:29:50, to 01:24. The synthesis and floorplan files of the
database are the second pass's, equal in content to the first pass's.

Stages
------

=========================  ===================================================
Stage                      Result
=========================  ===================================================
synthesis                  108,187 cells, 23,778 flops, 15,856.6 um2
placement                  104,784 cells, 56.3% (cells and macros over the
                           core); clk_core -3.8 ps at SS with placement
                           parasitics (run r14: +7.5 ps)
clock tree                 setup +18.1 ps at SS, hold +9.8 ps at FF after its
                           repair
global route               no overflow on any layer; setup +20.4 ps after the
                           stage's repair (with its 20 ps margin)
detailed route             27,429, 2,075, 800, 3 and 0 violations in five
                           iterations, 13 min 25 s, 21.7 GB
final report               114,435 cells, 19,437.0 um2, 60.8%, SLVT 19.5%;
                           setup +6.4 ps at SS, hold +4.0 ps at FF
=========================  ===================================================

The worst placed paths run from the lookup's ``place_valid`` into the
prefetcher's ``stream_next``, 21 logic levels, as in run r14; none of the
mended units is on them.

Clock trees at SS in the final report:

==========  =========  =======  ===========  ========
Clock       Sinks      Count    Insertion    Spread
==========  =========  =======  ===========  ========
clk_core    registers  19,054   259.2 to     76.9 ps
                                336.0 ps
clk_core    macros     12       271.8 to     12.3 ps
                                284.1 ps
rx_clk_0    registers  1,133    149.0 to     12.8 ps
                                161.7 ps
rx_clk_3    registers  1,133    166.6 to     14.0 ps
                                180.7 ps
pclk        registers  155      73.1 to      9.4 ps
                                82.5 ps
==========  =========  =======  ===========  ========

Slew repair
-----------

The first whole sign-off run (``make signoff-record``, from 01:41) was
stopped after 24 minutes, when every check but rtl, routing, clocks, sdc,
constrained, exceptions, ir and goals had ended. All had passed but one::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_rob/_21915_/B2 0.3277 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_rob/_21915_/B2 0.3277 ns (at most 0.32)

The pin is an SLVT AO22x1 input on a two-pin net driven by an LVT BUFx2
(``u_rob/place14458``). The flow's own extraction gives the same 327.7 ps,
so the violation was in the final database. The ECO rounds had left it,
and the threshold-voltage round chose no swap in this run, so nothing
looked at slew after the last routing. The round's choose step
(``flow/eco_vt.tcl``, commit d632371) now swaps the driver of every net
over the slew limit to the SLVT flavour of its footprint, which keeps the
wires. Run again on run r17's fill-stage database (``make eco-vt``, then the
final report, the GDS and the picture), it made that one swap. Setup (+6.4
ps at SS) and hold (+4.0 ps at FF) in the final report did not change.

Sign-off
--------

The second whole sign-off run, ``make signoff-record SIGNOFF_JOBS=14``
(views at 02:18, sign-off from 02:34 to 03:09, then the own scripts), ended
in::

   SIGNOFF PASS maia_mmb: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote 16 figures into ``runs/signoff.csv``. From its report:

=================================  ==============================================
Figure                             Value
=================================  ==============================================
setup at SS, func (slack check)    +6.4 ps, TNS 0; shift +545.7 ps
hold at FF, both modes             +4.0 ps
electrical                         13 of 13 items, no slew over its limit
synthesized cells                  108,187
mutants caught                     29 of 30 (96.7%), 19 of 20 (95%); survivors
                                   2 (proved to change no output) and 96 (a
                                   listed miss)
line and branch coverage           98.2%, 98.2%
crossings                          19 of 19 items; ``u_lane*.write_pointer[4]``
                                   matches the top bit of each lane alone
register clock slew at TT          44.3 ps
power at TT, workload              101.03 mW, 67.9 mW of it in the macros
static drop                        2.34% VDD, 2.77% VSS, at ``u_cache/u_tag2``
routing, DRC, LVS                  pass
=================================  ==============================================

The worst setup path at SS now lies inside the block, from ``ack_tag[0]`` of
the link receiver into ``generation[51]`` of the write buffer (integration
notes), where run r14's was the AXI4 arc at +12.8 ps.

The own scripts of ``make own-checks`` all ended with status 0, each bad
case failing as it must:

=========================  ==================================================
Check                      Result on run r17
=========================  ==================================================
``make clock-report``      clk_core 259.2 to 336.0 ps, 76.9 ps at SS; every
                           tree within 350 ps and 80 ps
``make gray-report``       lane 3's read pointer worst: 138.6 ps datapath,
                           114.5 ps skew at SS (1,000 ps and 300 ps)
``make gate-slew``         473 clock gates and 14 macro clock pins, 57.4 ps
                           at TT at worst (60 ps; run r14: 47.7 ps at 433
                           gates)
``make scan-shift``        all 32 chains, 23,721 flops, longest 828
``make fourstate``         pass
``make formal-inflight``   proved; the bad case fails
``make check-floorplan``   46 items pass; SLVT 19.5%
``make port-paths``        no path from 603 inputs to 341 outputs
``make csr-cdc``           600 reads and 600 configuration writes, every
                           loaded value stable since its toggle
=========================  ==================================================

What was not run
----------------

The flow was not run a second time from an empty build folder (``make
signoff`` from a clean checkout of release 1.2).
