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

.PHONY: synth floorplan place early check-floorplan ci-flow clean

synth:
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=flow/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=flow/layout_image.tcl RUN_LOG_NAME_STEM=3_6_layout_image \
		IMAGE_ODB=$(PLACED) IMAGE_FILE=$(REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen OR_ARGS=-gui

early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED) --out $(EARLY_OUT)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(PLACED)

# CI: the flow through global placement, its own gate on that database,
# signoff's early check and the floorplan check, each failing the target
ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	for sdc in constraints/maia_mmb.sdc constraints/func.sdc constraints/shift.sdc; do \
		$(ORFS) run RUN_SCRIPT=flow/gate.tcl RUN_LOG_NAME_STEM=gate GATE_ODB=$(GLOBAL_PLACED) GATE_SDC=$$sdc || exit 1; \
	done
	signoff run signoff/$(DESIGN).toml --early $(GLOBAL_PLACED) --out $(EARLY_OUT)
	$(MAKE) --no-print-directory check-floorplan PLACED=$(GLOBAL_PLACED)

clean:
	rm -rf build/flow/logs/asap7/$(DESIGN) build/flow/objects/asap7/$(DESIGN) \
		build/flow/reports/asap7/$(DESIGN) build/flow/results/asap7/$(DESIGN) $(EARLY_OUT)

-include model/murphi/model.mk

# ---------------------------------------------------------------------------
# The project's own bench runs (sign-off builds the bench itself; these are
# for work between sign-off runs). The plusargs come from design.json.
BENCH_DIR = build/tb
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
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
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
