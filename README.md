# Maia-MMB

Maia-MMB is the emulated-memory bridge of an emulator interface chip. A design
running in the emulator issues DRAM reads and writes on an AXI4 port, and the
bridge answers them from a small read-ahead cache (four ways of 4 KB) or from host
memory over a four-lane host link, raising `freeze` to stop the target clocks
whenever a read cannot be answered in time. It is hardened flat in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, with twelve SRAM macros, a 1.25 ns
core clock, four 400 MHz receive clocks and an APB register bank.

![Routed Maia-MMB, run r14](doc/images/maia_mmb_routed.png)

*The routed design of run r14 (255 x 184 um), the run of record, routed
clean after the route stage and again after the ECO rounds: the data ways
and the ROB pair along the south edge, the tag block above them, the WCB
pair at the north edge and the lane logic at the west edge. Drawn by `make
finish` (`flow/layout_image.tcl`) and scaled by `make doc-images`; the
placed picture of the same placement is `doc/images/maia_mmb_placed.png`.*

**Status: release 1.1 (commit 6b8049b) is signed off: run x2's whole sign-off run (SIGNOFF
PASS, 29 checks passed) and its release run (SIGNOFF PASS, 31 checks
passed, record, rebuilt and lock checks among them), with the project's own
scripts passing. Its rebuild by `make signoff` from a clean checkout is
still open (`signoff/pending`). Release 1.0.1 (commit e273b7d) is signed off
and stays buildable; release 1.0 (commit 439fba9) is the one before it.** Release 1.1 (`doc/release_notes_1_1.rst`) is release 1.0.1's
routed database with one functional ECO: the AXI4 address slot is given a
cycle ahead from registers, so that no output depends on an input in the
same cycle (the one arc, `axi_arvalid` to `axi_awready`, is gone), and the
ID reads 0x4D4D_4202. The ECO adds 152 cells, removes 41, moves none and
reroutes only the nets that it touches; the AXI4 input slack rises from
+12.8 ps to +25.5 ps at SS. Releases 1.0 and 1.0.1 carry the design
database of run r14, whose whole sign-off run ended in SIGNOFF PASS in both
modes, with the project's own scripts passing (see
`doc/release_notes.rst`). Release 1.0.1 changes no cell or wire. It makes
the SDC views stand alone, adds the per-clock insertion and skew reports to
the views, writes the GDS and SPEF so that they rebuild to their checksums,
pins the flow's thread count, adds bench checks for the mutants that survived
release 1.0, and corrects the documents. The RTL of release 1.0.1 is frozen
(commit 5f92e0a; see the plan, Floorplan); release 1.1's RTL is that RTL
with the patches in `eco/axi_ready`.

| Release | Commit | Design database | Signed off by |
|---|---|---|---|
| 1.1 | 6b8049b | run x2: the ECO on release 1.0.1's database | `make signoff` (the ECO's configuration, `signoff/maia_mmb_axi_ready.toml`) |
| 1.0.1 | e273b7d | run r14 (rebuilt by runs r15 and r16) | `make signoff-1.0.1` (`signoff/maia_mmb.toml`) |
| 1.0 | 439fba9 | run r14 | `make signoff` at that commit |

Run r14 is the run of record: the flow of commit dc78e07 restarted at the
clock tree stage from run r13's placement (run r13 being the whole flow from a
clean checkout of commit 9045896), fourteen threads. Its whole sign-off run
ended in **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels, faults
and record not applicable), and `runs/signoff.csv` holds its figures. Its
release run (`signoff run signoff/maia_mmb.toml --release`) ended in
**SIGNOFF PASS** (30 checks passed). The record is
`runs/r13_crossing_sinks.rst`. Run r15, `make signoff` from a clean checkout of
commit 8113596, rebuilt it exactly (`runs/r15_clean_checkout.rst`). On that
database the release run of release 1.0.1 (commit 80fac1d's views, bench and
configuration) ended in **SIGNOFF PASS** (30 checks passed, record, rebuilt and
lock checks among them), and the project's own scripts passed; both are
recorded in the same file. Release 1.0.1 is commit e273b7d; run r16,
`make signoff` from a clean checkout of it, ended with status 0 and SIGNOFF
PASS, its record and rebuilt checks passing and every view matching its
checksum, in 6 h 10 min on a shared machine (`runs/r16_clean_checkout.rst`).
`signoff/pending` lists what is open for release 1.1; nothing is open for release 1.0.1.

## Targets and results

Each figure names the run that gave it (see `runs/`) and the commit of its
sources. Every run from p5 on is of the frozen RTL (commit 5f92e0a). Run r14
is the flow of commit dc78e07 from the placement of run r13 (commit 9045896,
clean checkout; the two commits differ in the clock tree hook alone), with
its whole sign-off run, whose figures are in `runs/signoff.csv`.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core period at SS, placed (WNS) | 1.25 ns, WNS -62 ps or better | +7.5 ps; +4.8 ps | p5, 5f92e0a; r6, 1d36898 |
| setup at SS and hold at FF after the clock tree | met | +19.2 ps and +9.2 ps (`clk_core`, placement parasitics) | r14, dc78e07 |
| setup at SS, global route | met | +13.8 ps after the stage's repair (global route repairs setup alone; hold is repaired after routing) | r14, dc78e07 |
| routed setup at SS, func (WNS, TNS) | met | +12.8 ps, TNS 0 (sign-off's slack check); +7.9 ps in the flow's final report | r14 sign-off |
| routed hold at FF, func | met | +4.0 ps (sign-off's slack check and the final report) | r14 sign-off |
| routed hold and removal, shift | met | sign-off's slack check passes in both modes (hold +4.0 ps at FF) | r14 sign-off |
| rx_clk_0..3 and pclk, routed | met | setup +30.1 ps and hold +4.1 ps or more | r14, final report |
| hit_cycles_per_line | 4.0 at most | 4.000 | r14 sign-off (bench) |
| link_rx_gbps | 102.4 at least | 102.400 | r14 sign-off (bench) |
| link_tx_gbps | 102.4 at least | 102.400 | r14 sign-off (bench) |
| freeze within five cycles of a read that does not hit | every read | held in every run | bench assertion, 5f92e0a |
| synthesized cells | 150,000 at most (1.5 x 100,000) | 108,117 (without the six complex gates) | r14 sign-off |
| cells (no taps) | planned 130,000 to 140,000 | 114,057 routed | r14, final report |
| utilization (cells and macros over the core) | 52% at synthesis | 60.6% routed | r14, final report |
| die area | 46,876 um2 at most | 46,875.3 um2 (255.312 x 183.600 um) | r14 sign-off |
| aspect ratio | 1.4:1 | 1.400 | r14 (`make check-floorplan`) |
| SLVT share | 25% of cells at most | 19.6% routed | r14, final report |
| mutants caught | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 (95%); one survivor proved to change no output, one a listed miss | release 1.0.1's bench (sign-off's mutant check); r14 sign-off passed with 27 of 30 |
| line and branch coverage | 90% each | 98.2%, 98.2% | r3 sign-off, 5f92e0a; r14 sign-off passes |
| clk_core insertion and skew at SS | 350 ps and 80 ps at most | 264.4 to 337.2 ps, 72.8 ps (FF: 176.2 to 241.8 ps, 65.5 ps); late-derated rising edge at every register and macro clock pin | r14, `views/maia_mmb_clocks_slow.rpt` and `_fast.rpt` (`make views`, sign-off's parasitics) |
| rx_clk_0..3 insertion and skew, pclk skew | 350 ps and 80 ps at most | 178.5 ps and 16.0 ps at most; 3.2 ps | r14, the same reports |
| clock slew at TT | 60 ps at most | register clock pins 46.8 ps (sign-off's clocks check); clock gates' and macros' clock pins 47.7 ps (`make gate-slew`) | r14 sign-off and own check |
| Gray buses: datapath and bit-to-bit skew | 1,000 ps and 300 ps at most | 127.5 ps and 90.5 ps at most (SS) | r14, `make gray-report` |
| scan chains shift their pattern | all 32 | all 32, final netlist | r14, `make scan-shift` |
| no control output unknown after reset | none | none | four-state check, 5f92e0a |
| global route overflow to M7 | none | none | r14 |
| detailed route | clean | clean after five iterations, 19.0 minutes; clean again after the ECO rounds | r14 |
| DRC, LVS | clean | both pass | r14 sign-off |
| IR drop, static | 3% at most | 2.33% VDD, 2.76% VSS, at `u_cache/u_tag2` | r14 sign-off |
| power at TT, workload | (reported) | 101.0 mW, of it 67.9 mW in the macros | r14 sign-off |

Release 1.1 (run x2, the ECO on the base rebuilt at commit 0745d69; its
whole sign-off run with `signoff/maia_mmb_axi_ready.toml`, recorded in
`runs/signoff.csv` under `maia_mmb_axi_ready`) changes these figures and
leaves every other one above as it is:

| Target (the specification's) | Limit | Release 1.1 (x2) | Release 1.0.1 (r14) |
|---|---|---|---|
| routed setup at SS, func (sign-off) | met | +13.2 ps | +12.8 ps |
| routed hold at FF (sign-off) | met | +4.0 ps | +4.0 ps |
| AXI4 port setup at SS (`make port-budget`) | met | +25.5 ps in, +177.1 ps out | +12.8 ps, +12.8 ps |
| AXI4 input hold at FF | met | +9.9 ps | +17.0 ps |
| path from an input port to an output port (`make port-paths`) | (none, release 1.1) | none | `axi_arvalid` to `axi_awready` |
| ECO size against its goals | 152 added, 41 removed, 0 moved, 397 nets | met (sign-off's goals check) | \- |
| mutants caught | 85% of all, 70% of control | 28 of 30 (93.3%), 19 of 20 (95%) | 29 of 30, 19 of 20 |
| cells, cell area (final report) | (reported) | 114,168, 19,347.1 um2 | 114,057, 19,337.4 um2 |
| power at TT, workload | (reported) | 100.96 mW | 101.0 mW |

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/maia_mmb.toml --only lock,design,bench,mutants,coverage`
the four-state reset check in Icarus and the lookup proof (`make
formal-inflight`), each with its bad case; beside them release 1.1's bench
and coverage on the patched copy of the RTL (`make ci-eco-source`, sign-off's
design, bench and coverage checks of `signoff/maia_mmb_axi_ready.toml`, three
jobs); and beside both the flow from synthesis through global placement. On that database it runs
the flow's own gate in each mode (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early`,
the floorplan and scan target check and the bad cases in `tests/cases`, each
of which its check must reject, side by side. The flow runs at eleven
threads and sign-off at four jobs while both are going.

Release 1.1's bench and coverage (`make ci-eco-source`) joined CI after the timing below; alone, beside a flow run, they took 19 minutes. CI took 35 minutes on commit 80fac1d, from a clean clone with an empty HOME
(`.ci/run`), beside a sign-off release run of eight jobs: the flow and its
placed checks 27 minutes, the source checks with the lookup proof 35 minutes,
of which sign-off's mutant check is most. Release 1.0 ran the same checks one
after another in 56 minutes on an idle machine. The requirements aim at 20
minutes. What is left cannot be cut without dropping a check: sign-off's
bench, mutant and coverage checks take most of the 35 minutes at four jobs,
and on the other side synthesis of the full design (10 to 15 minutes on one
thread) and global placement (12 to 17 minutes) run one after the other, and
the flow through global placement is itself one of CI's checks.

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
| `make signoff` | release 1.1 from a clean checkout: the base flow to GDS (release 1.0.1's database), the ECO's synthesis, patch and stage (`make eco-synth eco-patch`), then `make eco-checks`: the ECO's views, its whole sign-off run (`signoff/maia_mmb_axi_ready.toml`) into `build/signoff_axi_ready`, the project's own scripts below on the ECO's database and `make port-paths` with its bad case (outside CI) |
| `make signoff-1.0.1` | release 1.0.1 alone from a clean checkout: the flow to GDS, the views, the whole sign-off run in both modes (`signoff/maia_mmb.toml`) into `build/signoff_full`, compared with `runs/signoff.csv` and the committed views in `views/`, and the own scripts; run r16, from a clean checkout of commit e273b7d (then `make signoff`), took 6 h 10 min on a shared machine, and run r15 (release 1.0's) 4 h 37 min |
| `make eco-source`, `make eco-synth` | the patches in `eco/axi_ready` applied to a copy of the sources in `build/eco/axi_ready`, and that copy synthesized as the flow variant `axi_ready` |
| `make eco-patch` | the patch found by `scripts/eco_patch.py` between that synthesis and the base's final database, then `make eco-stage`: applied, placed, sized and routed by `flow/eco_patch.tcl`, and the base's threshold-voltage round, final report and GDS |
| `make port-paths` | no path from an input port to an output port on the ECO's final database; `make port-paths-cases` runs its bad case, release 1.0.1's database, which has one |
| `make signoff-checks` | the views, sign-off run and own scripts on the final database of `FLOW_VARIANT` as it stands, without a flow step; `make own-checks` runs the own scripts alone |
| `make signoff-record` | `make signoff-checks` that also writes the run's figures into `runs/signoff.csv` and its views into `views/`, for the run of record only |
| `make clock-report` | insertion and skew of every tree at SS and FF, over every register and macro clock pin; `make clock-report-cases` runs its bad case |
| `make gray-report` | datapath delay and bit-to-bit skew of the eight Gray pointer buses at SS and FF; `make gray-cases` runs its bad case |
| `make gate-slew` | clock slew at TT at the 433 clock gates' CLK pins and the 14 macro clock pins, which sign-off's clocks check does not read; `make gate-slew-cases` runs its bad case |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist; `make scan-shift-cases` runs its bad case |
| `make views` | the hand-off views in `build/views`: GDS, DEF, LEF, Liberty at SS and FF, both netlists, SPEF, each mode's constraints (read alone in OpenSTA as a check) and the clock insertion and skew reports at SS and FF; `make views-commit` copies the LEF, Liberty, SDC and clock reports into `views/`, `make views-checksums` lists every view's checksum, `make views-cases` runs the bad cases |
| `make scan-handoff` | every scan chain with its clock, length and ports, and the test settings, into `doc/scan_handoff.rst`; `make scan-handoff-cases` runs its bad case |
| `make port-budget` | each interface's port slack against its budget at SS and FF; `make port-budget-cases` runs its bad case |
| `make leakage-report` | leakage by unit, threshold voltage and macro; `make leakage-report-cases` runs its bad case |
| `make doc-images` | the committed pictures, scaled from the flow's layout images |
| `make model` | the two Murphi models (outside CI) |
| `make formal-inflight` | the k-induction proof that the lookup mutant which the bench cannot kill (re-entry flags cleared at every A3) changes no output; `make formal-inflight-cases` runs its bad case (outside CI) |

`build/` is where every run writes. It may be a link to a cache folder.

The flow always runs at fourteen threads (`FLOW_THREADS` in the Makefile), the
count that made run r14, because the detailed router's result depends on the
count. Another count (`make signoff FLOW_THREADS=8`) gives another database,
still a valid one, but not the released one, and its figures and views will not
match `runs/signoff.csv` and `views/`. The sign-off command's own jobs
(`SIGNOFF_JOBS`, eight by default) do not change any result.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts at
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, and SymbiYosys with Yices. `make model` also needs Debian's `rumur` and a C compiler.
`.ci/run` installs the Debian packages that the checks use and stops if a tool
is missing.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog of every unit, one module a file, and the macro wrappers |
| `model/` | the transaction-level reference model, own models of two macros, the Murphi models |
| `tb/` | the self-checking testbench |
| `tests/` | the four-state check, the bad cases of the project's own checks and the patches of one formal proof |
| `constraints/` | the flow's SDC and the two sign-off modes, func and shift |
| `flow/` | the ORFS configuration and the hooks of each stage |
| `scripts/` | the project's own checks: floorplan and scan targets with the SLVT share, clock insertion and skew, clock-gate slew, Gray buses, scan shift simulation |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification and the other chapters, in reStructuredText |
| `runs/` | the table of runs and a record of each run that decided something |
