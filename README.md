# Maia-MMB

Maia-MMB is the emulated-memory bridge of an emulator interface chip. A design
running in the emulator issues DRAM reads and writes on an AXI4 port, and the
bridge answers them from a small read-ahead cache (four ways of 4 KB) or from host
memory over a four-lane host link, raising `freeze` to stop the target clocks
whenever a read cannot be answered in time. It is hardened flat in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, with twelve SRAM macros, a 1.25 ns
core clock, four 400 MHz receive clocks and an APB register bank.

![Placed Maia-MMB, run p5](doc/images/maia_mmb_placed.png)

*The placed design of run p5 (255 x 184 um): the data ways and the ROB pair
along the south edge, the tag block above them, the WCB pair at the north edge
and the lane logic at the west edge. Drawn by `make place` (`flow/layout_image.tcl`)
and scaled by `make doc-images`.*

**Status: not signed off.** The RTL is frozen (commit 5f92e0a; see the plan,
Floorplan). Its placement meets the timing target, and its clock trees, with
every gate one level of the tree, meet setup and hold after repair at both
corners, as does its global route to M7, which has no overflow (run r2). The
`clk_core` tree misses its insertion cap by 7.5 ps. Detailed routing of run r2
had ended its first iteration with 51,800 violations, most on M2 and M3, when
it was stopped, so no routed database, GDS or whole sign-off run exists yet.
Run r3 routes globally again with room kept on M2 and M3, which moved a quarter
of the M2 demand up; its detailed route is the next step. Every open item is
listed with its figure in `signoff/pending`.

## Targets and results

Each figure names the run that gave it (see `runs/`) and the commit of its
sources; p5 and r2 are runs of the frozen RTL (commit 5f92e0a) with the hooks
of commit 01bc560.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core period at SS, placed (WNS) | 1.25 ns, WNS -62 ps or better | +7.5 ps | p5, 5f92e0a |
| rx_clk_0..3 at SS, placed (WNS) | 2.49925 ns, met | +328.9 ps or more | p5, 5f92e0a |
| pclk at SS, placed (WNS) | 10 ns, met | +394.5 ps | p5, 5f92e0a |
| setup at SS and hold at FF after the clock tree | met | +0.4 ps and +9.9 ps (`clk_core`) | r2, 01bc560 |
| hit_cycles_per_line | 4.0 at most | 4.000 | bench workload, 5f92e0a |
| link_rx_gbps | 102.4 at least | 102.400 | bench workload, 5f92e0a |
| link_tx_gbps | 102.4 at least | 102.400 | bench workload, 5f92e0a |
| freeze within five cycles of a read that does not hit | every read | held in every run | bench assertion, 5f92e0a |
| synthesized cells | 150,000 at most (1.5 x 100,000) | 113,711 | p5, 5f92e0a |
| cells (no taps) | planned 130,000 to 140,000 | 109,037 placed, 117,688 after global route | p5, r2 |
| utilization (cells and macros over the core) | 52% at synthesis | 52.1% synthesized, 55.3% placed, 58.0% after the tree | p5, r2 |
| aspect ratio | 1.4:1 | 1.400 | floorplan of p5 |
| SLVT share | 25% of cells at most | 16.0% placed, 19.3% after the tree | p5, r2 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; the new survivor is caught by a bench case added since (not rerun) | sign-off mutants, 5f92e0a |
| line and branch coverage | 90% each | 98.2%, 98.2% | sign-off coverage, 5f92e0a |
| clk_core insertion and skew at SS | 350 ps and 80 ps at most | 357.5 ps and 73.4 ps (52.6 ps at FF) | r2 tree, placement parasitics |
| rx_clk_0..3 insertion and skew, pclk skew | 350 ps and 80 ps at most | 158.8 ps and 12.1 ps at most; 1.6 ps | r2 tree, placement parasitics |
| Gray buses: datapath and bit-to-bit skew | 1,000 ps and 300 ps at most | 122.3 ps and 90.8 ps at most (SS) | r2 tree, placement parasitics |
| scan chains shift their pattern | all 32 | all 32 | r2 tree netlist |
| no control output unknown after reset | none | none | four-state check, 5f92e0a |
| global route overflow to M7 | none | none | r2, 01bc560 |
| IR drop, DRC, LVS, routed timing | see `signoff/maia_mmb.limits.toml` | not measured: no routed database yet | none |

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/maia_mmb.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check in Icarus with its bad case, and the flow from
synthesis through global placement. On that database it runs the flow's own
gate in each mode (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), `signoff run --early` and the floorplan
and scan target check, and then the bad cases in `tests/cases`, each of which
its check must reject. It takes about 70 minutes on eight threads.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run of `design.json` |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check on the placed database |
| `make fourstate` | the four-state reset check in Icarus |
| `make cts`, `make route`, `make finish` | the clock trees, routing, and fill, final report and GDS, in `build/flow` |
| `make signoff` | the whole level from a clean checkout: the flow to GDS, the whole sign-off run in both modes into `build/signoff_full`, and the project's own scripts below on the routed design (outside CI) |
| `make clock-report` | insertion and skew of every tree at SS and FF, over every register and macro clock pin |
| `make gray-report` | datapath delay and bit-to-bit skew of the eight Gray pointer buses at SS and FF; `make gray-cases` runs its bad case |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist; `make scan-shift-cases` runs its bad case |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the constraints |
| `make doc-images` | the committed picture, scaled from the flow's layout image |
| `make model` | the two Murphi models (outside CI) |

`build/` is where every run writes. It may be a link to a cache folder.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts at
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog and KLayout. `make model` also needs Debian's `rumur` and a C compiler.
`.ci/run` installs the Debian packages that the checks use and stops if a tool
is missing.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog of every unit, one module a file, and the macro wrappers |
| `model/` | the transaction-level reference model, own models of two macros, the Murphi models |
| `tb/` | the self-checking testbench |
| `tests/` | the four-state check and the bad cases of the project's own checks |
| `constraints/` | the flow's SDC and the two sign-off modes, func and shift |
| `flow/` | the ORFS configuration and the hooks of each stage |
| `scripts/` | the project's own checks: floorplan and scan targets with the SLVT share, clock insertion and skew, Gray buses, scan shift simulation |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification and the other chapters, in reStructuredText |
| `runs/` | the table of runs and a record of each run that decided something |
