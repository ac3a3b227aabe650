# Maia-MMB build
#
# The physical flow is ORFS driven by flow/config.mk, built under build/flow.
# Each target restarts from the first stage whose inputs changed.

DESIGN = maia_mmb
FLOW_VARIANT ?= base
RESULTS = build/flow/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS = build/flow/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_VARIANT=$(FLOW_VARIANT) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

PLACED ?= $(RESULTS)/3_place.odb
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb
EARLY_OUT = build/signoff_early
NUM_CORES ?= 8

.PHONY: synth floorplan place cts route finish early check-floorplan ci-flow check-cases clean

synth:
	$(ORFS) synth
	$(MAKE) --no-print-directory $(REPORTS)/synth_cells.txt

$(REPORTS)/synth_cells.txt: $(RESULTS)/1_synth.odb flow/cell_count.tcl
	$(ORFS) run RUN_SCRIPT=flow/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=flow/layout_image.tcl RUN_LOG_NAME_STEM=3_6_layout_image \
		IMAGE_ODB=$(PLACED) IMAGE_FILE=$(abspath $(REPORTS))/3_place.png QT_QPA_PLATFORM=offscreen

# The clock trees, routing and the final stages, each from the stage before
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish
	$(ORFS) run RUN_SCRIPT=flow/layout_image.tcl RUN_LOG_NAME_STEM=6_layout_image \
		IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_FILE=$(abspath $(REPORTS))/6_final.png QT_QPA_PLATFORM=offscreen

early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED) --out $(EARLY_OUT) -j $(NUM_CORES)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(PLACED)

# CI: the flow through global placement, its own gate on that database in
# each mode, signoff's early check and the floorplan check, each failing the
# target. Every step prints its start time for the budget.
ci-flow:
	@date +"ci-flow: synthesis and floorplan from %T"
	$(MAKE) --no-print-directory floorplan
	@date +"ci-flow: global placement from %T"
	$(ORFS) 3_3_place_gp
	@date +"ci-flow: gate from %T"
	for sdc in constraints/maia_mmb.sdc constraints/func.sdc constraints/shift.sdc; do \
		$(ORFS) run RUN_SCRIPT=flow/gate.tcl RUN_LOG_NAME_STEM=gate_$$(basename $$sdc .sdc) \
			GATE_ODB=$(GLOBAL_PLACED) GATE_SDC=$$sdc || exit 1; \
	done
	@date +"ci-flow: early sign-off from %T"
	signoff run signoff/$(DESIGN).toml --early $(GLOBAL_PLACED) --out $(EARLY_OUT) -j $(NUM_CORES)
	@date +"ci-flow: floorplan check from %T"
	$(MAKE) --no-print-directory check-floorplan PLACED=$(GLOBAL_PLACED)
	@date +"ci-flow: done at %T"

# Bad inputs from tests/cases. Each must make its check fail with the line
# given, or the target fails.
CASES = build/flow/cases
GOOD_ODB ?= $(GLOBAL_PLACED)
GATE = $(ORFS) run RUN_SCRIPT=flow/gate.tcl

define expect_failure
	@echo "case $(1): expecting '$(3)'"
	@if $(2) > $(CASES)/$(1).log 2>&1; then echo "case $(1): the check passed a bad input"; exit 1; fi
	@grep -q -e "$(3)" $(CASES)/$(1).log || { echo "case $(1): the check failed without '$(3)'"; exit 1; }
	@echo "case $(1): failed as expected with: $$(grep -m1 -e "$(3)" $(CASES)/$(1).log)"
endef

check-cases:
	mkdir -p $(CASES)
	$(call expect_failure,clocks_only,$(GATE) RUN_LOG_NAME_STEM=case_clocks_only GATE_ODB=$(GOOD_ODB) GATE_SDC=tests/cases/clocks_only.sdc,GATE FAIL: check_setup reports problems)
	$(call expect_failure,unmatched_query,$(GATE) RUN_LOG_NAME_STEM=case_unmatched_query GATE_ODB=$(GOOD_ODB) GATE_SDC=tests/cases/unmatched_query.sdc,GATE FAIL: SDC: get_pins u_no_such_unit/no_such_flop/D matches nothing)
	$(ORFS) run RUN_SCRIPT=tests/cases/macro_overlap.tcl RUN_LOG_NAME_STEM=case_macro_overlap_odb GOOD_ODB=$(GOOD_ODB) BAD_ODB=$(abspath $(CASES))/macro_overlap.odb > $(CASES)/macro_overlap_odb.log 2>&1
	$(call expect_failure,macro_overlap,$(GATE) RUN_LOG_NAME_STEM=case_macro_overlap GATE_ODB=$(CASES)/macro_overlap.odb GATE_SDC=constraints/maia_mmb.sdc,GATE FAIL: macros .* overlap)
	$(ORFS) run RUN_SCRIPT=tests/cases/supply_open.tcl RUN_LOG_NAME_STEM=case_supply_open_odb GOOD_ODB=$(GOOD_ODB) BAD_ODB=$(abspath $(CASES))/supply_open.odb > $(CASES)/supply_open_odb.log 2>&1
	$(call expect_failure,supply_open,$(GATE) RUN_LOG_NAME_STEM=case_supply_open GATE_ODB=$(CASES)/supply_open.odb GATE_SDC=constraints/maia_mmb.sdc,GATE FAIL: supply pin u_cache/u_tag3/u_macro/VDD is not on a POWER net)
	$(ORFS) run RUN_SCRIPT=tests/cases/macro_turned.tcl RUN_LOG_NAME_STEM=case_macro_turned_odb GOOD_ODB=$(GOOD_ODB) BAD_ODB=$(abspath $(CASES))/macro_turned.odb > $(CASES)/macro_turned_odb.log 2>&1
	$(call expect_failure,macro_turned,$(MAKE) --no-print-directory check-floorplan PLACED=$(CASES)/macro_turned.odb,CHECK FAIL pair_wcb_lo)
	$(ORFS) run RUN_SCRIPT=tests/cases/slvt_heavy.tcl RUN_LOG_NAME_STEM=case_slvt_heavy_odb GOOD_ODB=$(GOOD_ODB) BAD_ODB=$(abspath $(CASES))/slvt_heavy.odb > $(CASES)/slvt_heavy_odb.log 2>&1
	$(call expect_failure,slvt_heavy,$(MAKE) --no-print-directory check-floorplan PLACED=$(CASES)/slvt_heavy.odb,CHECK FAIL slvt_share)
	$(ORFS) run RUN_SCRIPT=tests/cases/rx_tree_outside.tcl RUN_LOG_NAME_STEM=case_rx_tree_outside_odb GOOD_ODB=$(GOOD_ODB) BAD_ODB=$(abspath $(CASES))/rx_tree_outside.odb > $(CASES)/rx_tree_outside_odb.log 2>&1
	$(call expect_failure,rx_tree_outside,$(MAKE) --no-print-directory check-floorplan PLACED=$(CASES)/rx_tree_outside.odb,CHECK FAIL rx_tree_0)
	@echo "check-cases: every bad input failed as expected"

clean:
	rm -rf build/flow/logs/asap7/$(DESIGN) build/flow/objects/asap7/$(DESIGN) \
		build/flow/reports/asap7/$(DESIGN) build/flow/results/asap7/$(DESIGN) $(EARLY_OUT)

-include model/murphi/model.mk

# ---------------------------------------------------------------------------
# The project's own bench runs (sign-off builds the bench itself; these are
# for work between sign-off runs). The plusargs come from design.json.
BENCH_DIR = build/tb
BENCH_JOBS ?= 4
BENCH_FILES = $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + (d["bench"] or {}).get("files", [])))')
BENCH_RUNS = $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(a.replace(" ", ",") for a in (d["bench"] or {}).get("plusargs", [])))')

# The kit's fakeram models OR each write into the old word; the bench runs on
# run-time copies that store the written word, as the macro does.
KIT_RAMS = fakeram_256x128 fakeram_256x64

$(BENCH_DIR)/Vmaia_mmb_tb: $(BENCH_FILES) model/macros/*.sv tb/models/icg_cell.sv design.json
	mkdir -p $(BENCH_DIR)/macros
	for ram in $(KIT_RAMS); do \
		sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(FLOW_HOME)/platforms/asap7/verilog/$$ram.v > $(BENCH_DIR)/macros/$$ram.v; \
		grep -q 'mem\[addr_in\] <= wd_in;' $(BENCH_DIR)/macros/$$ram.v || { echo "bench: cannot correct $$ram"; exit 1; }; \
	done
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module maia_mmb_tb -Mdir $(BENCH_DIR) -o Vmaia_mmb_tb \
		$(BENCH_DIR)/macros/*.v model/macros/*.sv tb/models/icg_cell.sv \
		$(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench
bench: $(BENCH_DIR)/Vmaia_mmb_tb
	@status=0; for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		$(BENCH_DIR)/Vmaia_mmb_tb $$args +period_ns=1.25 > $(BENCH_DIR)/$$run.log 2>&1; \
		last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
		echo "$$run: $${last:-no verdict}"; \
		[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# CI: sign-off's source checks with mutants, the flow through global placement
# with its gate, sign-off's early check and the floorplan check, and the bad
# cases that each own check must reject.
SIGNOFF_CI_OUT = build/signoff_ci

.PHONY: ci signoff-source
signoff-source:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_OUT)

ci: signoff-source fourstate fourstate-cases ci-flow check-cases

# ---------------------------------------------------------------------------
# Four-state reset check in Icarus: no control output is unknown from the third
# edge of a reset on, with a read taken in the first cycle after it ends.
FOURSTATE_DIR = build/fourstate
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(FOURSTATE_DIR)/macros.stamp: design.json
	mkdir -p $(FOURSTATE_DIR)/macros
	for ram in $(KIT_RAMS); do \
		sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/specify/,/endspecify/d' \
			$(FLOW_HOME)/platforms/asap7/verilog/$$ram.v > $(FOURSTATE_DIR)/macros/$$ram.v; \
		grep -q 'mem\[addr_in\] <= wd_in;' $(FOURSTATE_DIR)/macros/$$ram.v || { echo "fourstate: cannot correct $$ram"; exit 1; }; \
	done
	touch $@

# FOURSTATE_RTL names the RTL to simulate, so that a bad case can swap one file.
FOURSTATE_RTL ?= $(DESIGN_FILES)
FOURSTATE_RUN ?= good

.PHONY: fourstate fourstate-cases
fourstate: $(FOURSTATE_DIR)/macros.stamp
	iverilog -g2012 -o $(FOURSTATE_DIR)/$(FOURSTATE_RUN).vvp -s fourstate_tb \
		$(FOURSTATE_DIR)/macros/*.v model/macros/*.sv tb/models/icg_cell.sv \
		$(FOURSTATE_RTL) tests/fourstate/fourstate_tb.sv > $(FOURSTATE_DIR)/$(FOURSTATE_RUN).build.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(FOURSTATE_DIR)/$(FOURSTATE_RUN).build.log; exit 1; }
	timeout 300 vvp -n $(FOURSTATE_DIR)/$(FOURSTATE_RUN).vvp > $(FOURSTATE_DIR)/$(FOURSTATE_RUN).log 2>&1 || true
	grep 'FOURSTATE' $(FOURSTATE_DIR)/$(FOURSTATE_RUN).log | tail -3
	test "$$(grep -c '^FOURSTATE PASS' $(FOURSTATE_DIR)/$(FOURSTATE_RUN).log)" = 1
	! grep -q '^FOURSTATE FAIL' $(FOURSTATE_DIR)/$(FOURSTATE_RUN).log

fourstate-cases: $(FOURSTATE_DIR)/macros.stamp
	sed -f tests/cases/fourstate_freeze_unreset.sed rtl/mmb_freeze.sv > $(FOURSTATE_DIR)/mmb_freeze_unreset.sv
	! cmp -s rtl/mmb_freeze.sv $(FOURSTATE_DIR)/mmb_freeze_unreset.sv
	if $(MAKE) --no-print-directory fourstate FOURSTATE_RUN=freeze_unreset \
		FOURSTATE_RTL="$(subst rtl/mmb_freeze.sv,$(FOURSTATE_DIR)/mmb_freeze_unreset.sv,$(DESIGN_FILES))"; then \
		echo "fourstate-cases: the check passed a design whose freeze register has no reset"; exit 1; \
	else \
		echo "fourstate-cases: the check failed the bad case, as it must"; \
	fi

# ---------------------------------------------------------------------------
# The committed pictures, scaled down from the flow's layout images
.PHONY: doc-images
doc-images:
	if test -f $(REPORTS)/3_place.png; then \
		convert $(REPORTS)/3_place.png -resize 800x -colors 32 -strip doc/images/maia_mmb_placed.png; fi
	if test -f $(REPORTS)/6_final.png; then \
		convert $(REPORTS)/6_final.png -resize 800x -colors 32 -strip doc/images/maia_mmb_routed.png; fi

# ---------------------------------------------------------------------------
# Clock insertion and skew of every tree, one session a corner (outside CI,
# from the clock tree stage on)
# SPEF_slow and SPEF_fast may name extracted parasitics for each corner, such as
# sign-off's; without them the wires are estimated from placement.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
SPEF_slow ?=
SPEF_fast ?=

.PHONY: clock-report
clock-report:
	status=0; for corner in slow fast; do \
		spef=$$(test $$corner = slow && echo "$(SPEF_slow)" || echo "$(SPEF_fast)"); \
		$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
			CORNERS=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$$spef || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Gray pointer buses of the elastic buffers, one session a corner (outside CI,
# from the clock tree stage on), with SPEF_slow and SPEF_fast as above
GRAY_ODB ?= $(RESULTS)/6_final.odb

.PHONY: gray-report gray-cases
gray-report:
	status=0; for corner in slow fast; do \
		spef=$$(test $$corner = slow && echo "$(SPEF_slow)" || echo "$(SPEF_fast)"); \
		$(ORFS) run RUN_SCRIPT=scripts/gray_report.tcl RUN_LOG_NAME_STEM=gray_report_$$corner \
			CORNERS=$$corner GRAY_ODB=$(GRAY_ODB) GRAY_SPEF=$$spef || status=1; \
	done; exit $$status

gray-cases:
	mkdir -p $(CASES)
	$(call expect_failure,gray_skew,$(ORFS) run RUN_SCRIPT=scripts/gray_report.tcl RUN_LOG_NAME_STEM=case_gray_skew CORNERS=slow GRAY_ODB=$(GRAY_ODB) GRAY_CASE=tests/cases/gray_skew.tcl,lane 0 write pointer .*FAIL (.*skew))

# ---------------------------------------------------------------------------
# Hand-off views into build/views: GDS, LEF, Liberty at each corner (one
# session a corner), netlist, SPEF and the constraints of each mode
VIEWS_DIR = build/views

.PHONY: views
views:
	mkdir -p $(VIEWS_DIR)/constraints
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef
	cp constraints/*.sdc $(VIEWS_DIR)/constraints/
	ls -l $(VIEWS_DIR)

# ---------------------------------------------------------------------------
# The whole level from a clean checkout: the flow to GDS, the whole sign-off
# run in both modes, and the project's own scripts and their bad cases on the
# routed design, each run even if one before it failed; the target fails if any
# did. The own scripts read the flow's extracted parasitics at both corners,
# since ASAP7 has one set of extraction rules. Outside CI.
SIGNOFF_OUT = build/signoff_full
FINAL_SPEF = $(abspath $(RESULTS))/6_final.spef

.PHONY: signoff signoff-checks
signoff: finish
	$(MAKE) --no-print-directory signoff-checks

# The same on the final database of FLOW_VARIANT as it stands, with no flow step
signoff-checks:
	status=0; \
	signoff run signoff/$(DESIGN).toml -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) -j $(NUM_CORES) \
		--record || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(RESULTS)/6_final.odb \
		SPEF_slow=$(FINAL_SPEF) SPEF_fast=$(FINAL_SPEF) || status=1; \
	$(MAKE) --no-print-directory gray-report GRAY_ODB=$(RESULTS)/6_final.odb \
		SPEF_slow=$(FINAL_SPEF) SPEF_fast=$(FINAL_SPEF) || status=1; \
	$(MAKE) --no-print-directory gray-cases GRAY_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory scan-shift-cases || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# Scan shift simulation of the final netlist
include scripts/scan_shift/scan_shift.mk
