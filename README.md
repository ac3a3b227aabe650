# Maia-MMB

Maia-MMB is the emulated-memory bridge of an emulator interface chip. A design
running in the emulator issues DRAM reads and writes on an AXI4 port, and the
bridge answers them from a small read-ahead cache (four ways of 4 KB) or from host
memory over a four-lane host link, raising `freeze` to stop the target clocks
whenever a read cannot be answered in time. It is hardened flat in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, with twelve SRAM macros, a 1.25 ns
core clock, four 400 MHz receive clocks and an APB register bank.

![Routed Maia-MMB, run r8](doc/images/maia_mmb_routed.png)

*The routed design of run r8 (255 x 184 um), routed to the detailed router's
end with no violation: the data ways and the ROB pair along the south edge,
the tag block above them, the WCB pair at the north edge and the lane logic
at the west edge. Drawn by `make finish` (`flow/layout_image.tcl`) and scaled
by `make doc-images`; the placed picture of run r6 (padded cells) is
`doc/images/maia_mmb_placed.png`.*

**Status: not signed off.** The RTL is frozen (commit 5f92e0a; see the plan,
Floorplan). Run r3 took it to a routed and streamed database and through a
whole sign-off run in both modes (`runs/signoff.csv`), which fails. Its
detailed route was stopped after the router's first iteration, which takes
an hour at this size, so that layout still has 42,737 router violations,
2,171 shorts in the sign-off LVS, and routed timing of -33.5 ps (setup, SS)
and -7.4 ps (hold, FF). The whole run also found 423 pins over the slew
limit, IR drop of 3.2% (VDD) and 3.9% (VSS) at a tag macro against 3%, and
hold and removal misses in the shift mode.

Runs r4 to r6 went after those causes, each judged at global route and by
the router's first iteration. Padding every cell made the router's pin access
twenty times faster but left its first iteration as long and as dirty as
before (run r4). Doubling the M7 straps in number and width brought the
estimated drop at the tag macros to 2.0% and 2.6% (run r5). Leaving six
complex gates out of synthesis cut the cells by 5% and the violations left by
the router's first iteration by 24%, to 32,561 (run r6). The flow now also repairs with margins for the
router, takes the shift mode's hold bounds where they are tighter, and runs
ECO rounds under each mode after routing. No run after r3 has reached the
router's end, so none of these has been judged by sign-off on a routed
database yet. Every open item is listed with its figure and cause in
`signoff/pending`.

## Targets and results

Each figure names the run that gave it (see `runs/`) and the commit of its
sources. Every run from p5 on is of the frozen RTL (commit 5f92e0a); r2 has
the hooks of commit 01bc560, r3 those of c72a5f4, and r3's whole sign-off run
(`runs/signoff.csv`) is of commit 120743c's configuration. Run r3's route is
one iteration of the detailed router, so its routed figures are of a layout
with 42,737 router violations. Runs r5 and r6 stopped in the router's first
iteration, so their latest figures are of global route.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core period at SS, placed (WNS) | 1.25 ns, WNS -62 ps or better | +7.5 ps; +4.8 ps | p5, 5f92e0a; r6, 1d36898 |
| setup at SS and hold at FF after the clock tree | met | +0.4 ps and +9.9 ps (`clk_core`); +17.0 ps and +9.5 ps | r2, 01bc560; r5, 6d44485 |
| setup at SS and hold at FF, global route | met | +0.5 ps and +10 ps; +20.1 ps and +10.0 ps; +13.4 ps and +10.0 ps | r3, c72a5f4; r5, 6d44485; r6, 1d36898 |
| routed setup at SS, func (WNS, TNS) | met | -33.5 ps, -0.703 ns on 49 endpoints | r3 sign-off |
| routed hold at FF, func | met | -7.4 ps (one macro data pin) | r3 sign-off |
| routed hold and removal, shift | met | -15.5 ps on 257 endpoints (hold, FF), -22.0 ps (removal, SS) | r3 sign-off |
| rx_clk_0..3 and pclk, routed | met | setup +18.2 ps and hold +4.9 ps or more | r3, final report |
| hit_cycles_per_line | 4.0 at most | 4.000 | r3 sign-off (bench) |
| link_rx_gbps | 102.4 at least | 102.400 | r3 sign-off (bench) |
| link_tx_gbps | 102.4 at least | 102.400 | r3 sign-off (bench) |
| freeze within five cycles of a read that does not hit | every read | held in every run | bench assertion, 5f92e0a |
| synthesized cells | 150,000 at most (1.5 x 100,000) | 113,711 (108,117 without the six complex gates) | r3 sign-off (r6, 1d36898) |
| cells (no taps) | planned 130,000 to 140,000 | 117,796 routed; 114,322 at global route | r3; r6, 1d36898 |
| utilization (cells and macros over the core) | 52% at synthesis | 52.1% synthesized, 58.1% routed | r3 (`make check-floorplan`) |
| aspect ratio | 1.4:1 | 1.400 | r3 (`make check-floorplan`) |
| SLVT share | 25% of cells at most | 19.3% routed | r3 (`make check-floorplan`) |
| mutants caught | 85% of all, 70% of control | 27 of 30 (90%), 19 of 20 (95%) | r3 sign-off, 5f92e0a |
| line and branch coverage | 90% each | 98.2%, 98.2% | r3 sign-off, 5f92e0a |
| clk_core insertion and skew at SS | 350 ps and 80 ps at most | 360.5 ps and 95.2 ps (76.2 ps at FF); 294.7 to 342.4 ps at the registers after the tree, placement parasitics | r3, `make clock-report`; r5, 6d44485 |
| rx_clk_0..3 insertion and skew, pclk skew | 350 ps and 80 ps at most | 156.5 ps and 16.4 ps at most; 3.7 ps | r3, `make clock-report` |
| clock slew at TT | 60 ps at most | 104.9 ps on 101 `u_wcb` clock pins | r3 sign-off |
| Gray buses: datapath and bit-to-bit skew | 1,000 ps and 300 ps at most | 120.5 ps and 91.4 ps at most (SS) | r3, `make gray-report` |
| scan chains shift their pattern | all 32 | all 32, final netlist | r3, `make scan-shift` |
| no control output unknown after reset | none | none | four-state check, 5f92e0a |
| global route overflow to M7 | none | none | r3, c72a5f4 |
| detailed route | clean | 42,737 router violations after one iteration; 32,561 after the first iteration | r3; r6, 1d36898 |
| DRC, LVS | clean | 14 of 17 DRC items fail (99 of 494 windows); 2,171 shorts | r3 sign-off |
| IR drop, static | 3% at most | 3.22% VDD, 3.87% VSS at `u_cache/u_tag2`; 2.01% and 2.58% estimated with the doubled M7 straps | r3 sign-off; r5 record, 6d44485 |
| power at TT, workload | (reported) | 94.9 mW, of it 67.8 mW in the macros | r3 sign-off |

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
| `make cts`, `make route`, `make finish` | the clock trees, routing, and fill, ECO rounds in each mode, final report and GDS, in `build/flow` |
| `make eco` | the ECO rounds alone on the fill stage's database: repair under the shift and then the functional constraints, then the whole block routed again |
| `make signoff` | the whole level from a clean checkout: the flow to GDS, the views, the whole sign-off run in both modes into `build/signoff_full`, compared with `runs/signoff.csv`, and the project's own scripts below on the routed design (outside CI); not yet run end to end, since the detailed route takes longer than a session at this size |
| `make signoff-checks` | the same views, sign-off run and own scripts on the final database of `FLOW_VARIANT` as it stands, without a flow step |
| `make signoff-record` | `make signoff-checks` that also writes the run's figures into `runs/signoff.csv`, for the run of record only |
| `make clock-report` | insertion and skew of every tree at SS and FF, over every register and macro clock pin |
| `make gray-report` | datapath delay and bit-to-bit skew of the eight Gray pointer buses at SS and FF; `make gray-cases` runs its bad case |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist; `make scan-shift-cases` runs its bad case |
| `make views` | the hand-off views in `build/views`: GDS, DEF, LEF, Liberty at SS and FF, both netlists, SPEF and each mode's constraints; `make views-commit` copies the LEF, Liberty and SDC into `views/`, `make views-checksums` lists every view's checksum, `make views-cases` runs the bad case |
| `make scan-handoff` | every scan chain with its clock, length and ports, and the test settings, into `doc/scan_handoff.rst`; `make scan-handoff-cases` runs its bad case |
| `make port-budget` | each interface's port slack against its budget at SS and FF; `make port-budget-cases` runs its bad case |
| `make leakage-report` | leakage by unit, threshold voltage and macro; `make leakage-report-cases` runs its bad case |
| `make doc-images` | the committed pictures, scaled from the flow's layout images |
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
