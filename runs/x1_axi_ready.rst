Run x1: the AXI4 ready ECO of release 1.1
==========================================

Release 1.1 gives the AXI4 address slot a cycle ahead from registered state,
so that ``axi_awready`` no longer follows ``axi_arvalid`` through a gate, and
reads ID 0x4D4D_4202 (interface chapter, Address slot). Run x1 made that
change as an ECO on release 1.0.1's final database, which is run r14's as run
r15 rebuilt it, with the commands that ``make signoff`` runs after the base's
flow (``make eco-synth eco-patch``), at four threads beside run r16. A run at
``FLOW_THREADS`` (fourteen) may route the 87 nets differently.

The patch
---------

``scripts/eco_patch.py`` simulated the patched RTL's synthesis and the base's
final database with the same values, paired the three registers that
synthesis leaves unnamed by the values at their inputs, and found four named
nets and nine register inputs whose values differ. Every other register
input, clock gate enable, macro pin and output port carries the same value in
both.

==========================  ==========================================================
Change                      Cells
==========================  ==========================================================
``axi_arready``             rebuilt: ``arready_q & rst_n & ~awready_q``
``axi_awready``             rebuilt: ``awready_q & rst_n``
``read_accept``,            rebuilt from the new readies
``write_accept``
``awready_q``               input reconnected: ``axi_awvalid & write_ready_next``, with
                            ``write_ready_next`` copied, since it reads ``write_accept``
``beat_count[2:0]``,        inputs reconnected, since they read ``write_accept`` through
``complete``,               logic that synthesis shares differently
``wready_q``
``read_valid``,             inputs reconnected to the rebuilt ``read_accept`` and
``write_valid``             ``write_accept``
``apb_prdata[1:0]``         inputs reconnected: the ID's two changed bits
==========================  ==========================================================

The patched RTL's synthesis has 107,948 cells against the base's 108,117, and
differs in units that the patch does not touch (``u_cache`` 108 cells fewer,
``u_wcb`` 57 more), because synthesis maps each unit anew. A patch taken from
the netlists by cell name would have been far larger; by value, only 29
cells were new.

The patch added 29 cells and removed 27, the old drivers that no cell read
after it. No cell was resized and none moved. The 87 nets whose pins changed
were routed again, and no other.

Where the new cells landed: 17 cells in ``u_axi_if`` and three in
``u_lookup`` stand at the east edge between x = 210 and 247 um and y = 119
and 140 um, among the AXI registers whose inputs they drive. The nine cells
of the ID in ``u_csr`` stand between x = 22 and 30 um and y = 171 and 179 um,
beside the APB read data registers at the north-west corner. The greatest
move of a new cell from its starting point by the detailed placer was 1.2 um.

Stages
------

=======================================  ===========  ==================================
Stage                                    Elapsed      Figures
=======================================  ===========  ==================================
synthesis of the patched RTL             7.5 min      107,948 cells
patch (``scripts/eco_patch.py``)         4 min        29 cells added, 27 removed
ECO stage (``flow/eco_patch.tcl``)       51 min       87 nets routed; first iteration
                                                      292 violations, 0 after the fourth,
                                                      44 min of detailed routing, 20.6 GB
final report                             17 min
threshold-voltage round                  8 min        no swap (clk_core setup +13.2 ps
                                                      with the functional constraints)
final report and GDS                     19 min
=======================================  ===========  ==================================

The detailed router took the whole block's pin access and its first
iteration over every region, however few nets were open, so most of the
stage's time is the router's own and does not shrink with the patch.

Sign-off
--------

``signoff run signoff/maia_mmb_axi_ready.toml --out build/signoff_axi_ready
-j 8`` on run x1's final database ended in::

   SIGNOFF FAIL maia_mmb: 25 passed; failed: gatesim, equiv, rtl, goals, record

Passed: frozen (seven items), lvs, placement, crossings, bench (20 items),
coverage, grid, power, electrical, parasitics, slack, corners, drc, mutants,
exceptions, clocks, constrained, sdc, macros, ir and routing. The failures,
as read from the run's reports:

- equiv: the next states of ``apb_prdata[0]`` and ``apb_prdata[1]`` differ
  from the patched RTL's synthesis. The patch had reused an existing net for
  one of the ID's inputs whose value differed from the synthesis's in one of
  the 7,168 simulated vectors. Cause found; fix: the patch now reuses only
  nets that it can trust (ports, register and macro outputs, named nets, the
  rebuilt nets and their buffered copies) and copies the rest of the fan-in.
- gatesim: every run stopped at cycle 0 with ``axi_awready high after a
  cycle without axi_awvalid waiting``. Gate simulation starts from a random
  power-up state, in which ``awready_q`` may be 1 before reset has been seen.
  Cause found; fix: the bench's port checks start after the eighth cycle.
- rtl: 2,646 of 23,529 registers and two macro inputs (``u_wcb``'s
  ``waddr_in[0]``) reported as differing from the patched RTL, most of them
  in units that the patch does not touch (``u_cache.fill_drop_entry``
  among them). Not diagnosed in this run.
- goals: 111 nets rerouted against the goal of 100 (87 nets were destroyed;
  the router took 24 neighbours too).
- record: the check stopped with an error; not looked into in this run.

Timing: setup at SS in func +7.4 ps, on ``axi_arvalid`` through the new
AND2x2 that drives ``read_accept`` (81.7 ps, a fanout of the lookup's
accept logic) into ``arready_q``; release 1.0.1's worst was +12.8 ps. Hold at
FF +4.0 ps as before. The patch's cells came at synthesis's sizes with no
repair, so the next run sizes them (``flow/eco_patch.tcl``, timing of the new
logic).

Run x1 is not a release: the next run (x2) takes the fixes above.
