# Maia-MMB

Maia-MMB is the emulated-memory bridge of an emulator interface chip. A design
running in the emulator issues DRAM reads and writes on an AXI4 port, and the
bridge answers them from a small read-ahead cache (four ways of 4 KB) or from host
memory over a four-lane host link, raising `freeze` to stop the target clocks
whenever a read cannot be answered in time. It is hardened flat in ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks, with twelve SRAM macros, a 1.25 ns
core clock, four 400 MHz receive clocks and an APB register bank.

![Routed Maia-MMB, run r17](doc/images/maia_mmb_routed.png)

*The routed design of run r17 (255 x 184 um), release 1.2's run of record:
the data ways and the ROB pair along the south edge, the tag block above
them, the WCB pair at the north edge and the lane logic at the west edge.
Drawn by `make finish` (`flow/layout_image.tcl`) and scaled by `make
doc-images`; the placed picture of the same run is
`doc/images/maia_mmb_placed.png`.*

**Status: release 1.2 (commit e47eccb) is signed off: run r17's whole sign-off run ended in
SIGNOFF PASS in both modes (29 checks passed; frozen, antenna, levels, faults
and record not applicable), with the project's own scripts passing
(`runs/r17_release_1_2.rst`). Open for release 1.2 (`signoff/pending`): its
release run, the pins that moved against release 1.1, and its rebuild by
`make signoff` from a clean checkout. Releases 1.1 (commit 6b8049b) and
1.0.1 (commit e273b7d) are signed off and build at their commits, each
rebuilt from a clean checkout (runs x3 and r16).**

Release 1.2 (`doc/release_notes_1_2.rst`) mends five faults of release 1.1:
a tracker entry that retired one cycle early and hung the reads parked on
its next allocation, a write acknowledge that met its flush's re-send and
corrupted the entry's next flush, timeouts short enough to livelock the read
path and the link's bring-up (all three now act as at least 1,024 cycles),
read data holding the skip or marker value, which broke reception, and a core
reset that could corrupt an APB read of a core register. Each has a check
that fails on release 1.1's RTL. The block is laid out anew from release
1.2's RTL (run r17) with release 1.0.1's flow, so its ports, budgets and
floorplan are release 1.1's, but 465 of its 952 pins moved along their edges
(`signoff/pending`). The ID reads 0x4D4D_4203.

| Release | Commit | Design database | Signed off by |
|---|---|---|---|
| 1.2 | e47eccb | run r17, the flow on release 1.2's RTL | `make signoff` (`signoff/maia_mmb.toml`) |
| 1.1 | 6b8049b | run x2: the ECO on release 1.0.1's database (rebuilt by run x3) | `make signoff` at that commit |
| 1.0.1 | e273b7d | run r14 (rebuilt by runs r15 and r16) | `make signoff-1.0.1` at release 1.1's commit, `make signoff` at its own |
| 1.0 | 439fba9 | run r14 | `make signoff` at that commit |

Release 1.1's ECO patches, scripts and configuration (`eco/axi_ready`,
`scripts/eco_patch.py`, `scripts/eco_splice.py`, `flow/eco_patch.tcl`,
`signoff/maia_mmb_axi_ready.toml`) stay in the tree and run at commit
6b8049b; release 1.2 does not use them.

## Targets and results

Each figure names the run that gave it (see `runs/`). Run r17 is the flow of
commit a838510 on release 1.2's RTL at fourteen threads, its last round
(threshold-voltage swaps) run again with commit d632371's
`flow/eco_vt.tcl`; its whole sign-off run wrote `runs/signoff.csv`.

| Target (the specification's) | Limit | Release 1.2 (r17) | Source |
|---|---|---|---|
| clk_core period at SS, placed (WNS) | 1.25 ns, WNS -62 ps or better | -3.8 ps | placement report |
| setup at SS and hold at FF after the clock tree | met | +18.1 ps and +9.8 ps (placement parasitics) | clock tree stage |
| global route | no overflow to M7 | no overflow on any layer | global route |
| routed setup at SS, func (WNS, TNS) | met | +6.4 ps, TNS 0 (sign-off's slack check); +6.4 ps in the flow's final report | sign-off |
| routed hold at FF, func | met | +4.0 ps (sign-off's slack check) | sign-off |
| routed hold and removal, shift | met | sign-off's slack check passes in both modes (hold +4.0 ps) | sign-off |
| rx_clk_0..3 and pclk, routed | met | setup +67.2 ps and hold +6.2 ps or more | final report |
| hit_cycles_per_line | 4.0 at most | 4.000 | sign-off (bench) |
| link_rx_gbps | 102.4 at least | 102.400 | sign-off (bench) |
| link_tx_gbps | 102.4 at least | 102.400 | sign-off (bench) |
| freeze within five cycles of a read that does not hit | every read | held in every run | bench assertion |
| every accepted read answered at every register value | every read | the checks of release 1.2's mends pass | bench, `make csr-cdc` |
| synthesized cells | 150,000 at most (1.5 x 100,000) | 108,187 (without the six complex gates) | sign-off |
| cells (no taps) | planned 130,000 to 140,000 | 114,435 routed | final report |
| utilization (cells and macros over the core) | 52% at synthesis | 52.9% at synthesis, 60.8% routed | synthesis, final report |
| die area | 46,876 um2 at most | 46,875.3 um2 (255.312 x 183.600 um) | sign-off |
| aspect ratio | 1.4:1 | 1.400 | `make check-floorplan` |
| SLVT share | 25% of cells at most | 19.5% routed | final report |
| mutants caught | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 (95%); survivors 2 (proved to change no output) and 96 (a listed miss) | sign-off |
| line and branch coverage | 90% each | 98.2%, 98.2% | sign-off |
| clk_core insertion and skew at SS | 350 ps and 80 ps at most | 259.2 to 336.0 ps, 76.9 ps (FF: 176.2 to 240.2 ps, 63.9 ps) | `views/1.2/maia_mmb_clocks_slow.rpt` and `_fast.rpt` |
| rx_clk_0..3 insertion and skew, pclk skew | 350 ps and 80 ps at most | 180.7 ps and 14.0 ps at most; 9.4 ps | the same reports |
| clock slew at TT | 60 ps at most | register clock pins 44.3 ps (sign-off's clocks check); clock gates' and macros' clock pins 57.4 ps at the 473 clock gates and 14 macro clock pins (`make gate-slew`) | sign-off and own check |
| Gray buses: datapath and bit-to-bit skew | 1,000 ps and 300 ps at most | 138.6 ps and 114.5 ps at most (SS) | `make gray-report` |
| scan chains shift their pattern | all 32 | all 32, 23,721 flops, final netlist | `make scan-shift` |
| no control output unknown after reset | none | none | `make fourstate` |
| no path from an input port to an output port | none | none (603 inputs, 341 outputs) | `make port-paths` |
| detailed route | clean | clean after five iterations, 13.4 minutes | detailed route |
| DRC, LVS | clean | both pass | sign-off |
| IR drop, static | 3% at most | 2.77% at worst | sign-off |
| power at TT, workload | (reported) | 101.03 mW, of it 67.9 mW in the macros | sign-off |

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/maia_mmb.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check in Icarus, the lookup proof (`make
formal-inflight`) and the register bank's crossing check (`make csr-cdc`),
each with its bad case, and beside them the flow from synthesis through
global placement. On that database it runs
the flow's own gate in each mode (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early`,
the floorplan and scan target check and the bad cases in `tests/cases`, each
of which its check must reject, side by side. The flow runs at eleven
threads and sign-off at four jobs while both are going.

CI took 25 minutes at release 1.1, with release 1.1's bench and coverage on
the patched sources as a third side, which release 1.2 no longer has; the
register bank's crossing check adds under a minute. CI took 35 minutes on commit 80fac1d, from a clean clone with an empty HOME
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
| `make signoff` | release 1.2 from a clean checkout: the flow to GDS, the views, the whole sign-off run in both modes (`signoff/maia_mmb.toml`) into `build/signoff_full`, compared with `runs/signoff.csv` and the committed views in `views/1.2`, and the project's own scripts below (outside CI) |
| `make port-paths` | no path from an input port to an output port on the final database; `make port-paths-cases` runs its bad case, a copy with `axi_awready` driven from `axi_arvalid` through a buffer |
| `make csr-cdc` | the register bank alone in Icarus with core resets placed around its handshakes: every value loaded across is stable since its toggle; `make csr-cdc-cases` runs its bad case, release 1.1's `mmb_csr` |
| `make signoff-checks` | the views, sign-off run and own scripts on the final database of `FLOW_VARIANT` as it stands, without a flow step; `make own-checks` runs the own scripts alone |
| `make signoff-record` | `make signoff-checks` that also writes the run's figures into `runs/signoff.csv` and its views into `views/1.2`, for the run of record only |
| `make clock-report` | insertion and skew of every tree at SS and FF, over every register and macro clock pin; `make clock-report-cases` runs its bad case |
| `make gray-report` | datapath delay and bit-to-bit skew of the eight Gray pointer buses at SS and FF; `make gray-cases` runs its bad case |
| `make gate-slew` | clock slew at TT at the 433 clock gates' CLK pins and the 14 macro clock pins, which sign-off's clocks check does not read; `make gate-slew-cases` runs its bad case |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist; `make scan-shift-cases` runs its bad case |
| `make views` | the hand-off views in `build/views`: GDS, DEF, LEF, Liberty at SS and FF, both netlists, SPEF, each mode's constraints (read alone in OpenSTA as a check) and the clock insertion and skew reports at SS and FF; `make views-commit` copies the LEF, Liberty, SDC and clock reports into `views/1.2`, `make views-checksums` lists every view's checksum, `make views-cases` runs the bad cases |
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
match `runs/signoff.csv` and `views/1.2`. The sign-off command's own jobs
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
| `tests/` | the four-state check, the register bank's crossing check, the bad cases of the project's own checks and the patches of one formal proof |
| `constraints/` | the flow's SDC and the two sign-off modes, func and shift |
| `flow/` | the ORFS configuration and the hooks of each stage |
| `scripts/` | the project's own checks: floorplan and scan targets with the SLVT share, clock insertion and skew, clock-gate slew, Gray buses, scan shift simulation |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification and the other chapters, in reStructuredText |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the committed LEF, Liberty, SDC and clock reports of each release: release 1.0.1's in `views/`, release 1.1's in `views/1.1`, release 1.2's in `views/1.2` |
| `eco/` | release 1.1's ECO patches, which run with its scripts (`scripts/eco_patch.py`, `scripts/eco_splice.py`, `flow/eco_patch.tcl`) and configuration (`signoff/maia_mmb_axi_ready.toml`) at release 1.1's commit, 6b8049b, and are outside release 1.2's build and CI |
