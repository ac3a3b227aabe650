# Maia-MMB build
#
# The physical flow is ORFS driven by flow/config.mk, built under build/flow.
# Each target restarts from the first stage whose inputs changed.

DESIGN = maia_mmb
FLOW_VARIANT ?= base
RESULTS = build/flow/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS = build/flow/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. Six complex gates
# with many pins in a narrow footprint carried 0.45 to 1.6 of run r3's M2
# router violations each, against 0.05 for a NAND2, so they are left out too.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
	OA211x2_ASAP7* AO221x*_ASAP7* OA33x2_ASAP7* AO33x2_ASAP7* OA222x2_ASAP7* AO32x*_ASAP7*

# The flow runs at a fixed thread count. The detailed router's result depends
# on it, so another count gives another database, still valid but not the
# released one (run r14 and its rebuild r15 ran at fourteen). The sign-off
# command's SIGNOFF_JOBS is free.
FLOW_THREADS = 14
SIGNOFF_JOBS ?= 8

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_VARIANT=$(FLOW_VARIANT) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' NUM_CORES=$(FLOW_THREADS)

PLACED ?= $(RESULTS)/3_place.odb
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb
EARLY_OUT = build/signoff_early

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

# The ECO rounds (see eco) edit the fill stage's database before the final
# report and the GDS are written from it.
finish: route
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	$(MAKE) --no-print-directory eco
	$(ORFS) finish
	$(MAKE) --no-print-directory eco-vt
	$(ORFS) finish
	$(ORFS) run RUN_SCRIPT=flow/layout_image.tcl RUN_LOG_NAME_STEM=6_layout_image \
		IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_FILE=$(abspath $(REPORTS))/6_final.png QT_QPA_PLATFORM=offscreen

early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED) --out $(EARLY_OUT) -j $(SIGNOFF_JOBS)

CHECK_FLOORPLAN_LOG ?= check_floorplan

check-floorplan:
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_FLOORPLAN_LOG) CHECK_ODB=$(PLACED)

# CI: the flow through global placement, then its own gate on that database
# in each mode, signoff's early check, the floorplan check and the bad cases
# side by side, each failing the target. Every step prints its start time.
ci-flow:
	@date +"ci-flow: synthesis and floorplan from %T"
	$(MAKE) --no-print-directory floorplan
	@date +"ci-flow: global placement from %T"
	$(ORFS) 3_3_place_gp
	@date +"ci-flow: gate, early sign-off, floorplan check and bad cases from %T"
	$(MAKE) --no-print-directory -j $(CI_CHECK_JOBS) --output-sync=target ci-placed-checks PLACED=$(GLOBAL_PLACED)
	@date +"ci-flow: done at %T"

CI_CHECK_JOBS = 6
GATE_SDCS = maia_mmb func shift

.PHONY: ci-placed-checks ci-early $(addprefix gate-,$(GATE_SDCS))
ci-placed-checks: $(addprefix gate-,$(GATE_SDCS)) ci-early check-floorplan check-cases

$(addprefix gate-,$(GATE_SDCS)): gate-%:
	$(ORFS) run RUN_SCRIPT=flow/gate.tcl RUN_LOG_NAME_STEM=gate_$* GATE_ODB=$(GLOBAL_PLACED) GATE_SDC=constraints/$*.sdc

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(GLOBAL_PLACED) --out $(EARLY_OUT) -j $(SIGNOFF_JOBS)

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

# Each case builds its bad database from the good one where it needs one.
CASE_NAMES = clocks_only unmatched_query macro_overlap supply_open macro_turned slvt_heavy rx_tree_outside
BAD_ODB_CASES = macro_overlap supply_open macro_turned slvt_heavy rx_tree_outside

.PHONY: check-cases $(addprefix case-,$(CASE_NAMES)) $(addprefix bad-odb-,$(BAD_ODB_CASES))
check-cases: $(addprefix case-,$(CASE_NAMES))
	@echo "check-cases: every bad input failed as expected"

$(addprefix bad-odb-,$(BAD_ODB_CASES)): bad-odb-%:
	mkdir -p $(CASES)
	$(ORFS) run RUN_SCRIPT=tests/cases/$*.tcl RUN_LOG_NAME_STEM=case_$*_odb GOOD_ODB=$(GOOD_ODB) BAD_ODB=$(abspath $(CASES))/$*.odb > $(CASES)/$*_odb.log 2>&1

case-clocks_only:
	mkdir -p $(CASES)
	$(call expect_failure,clocks_only,$(GATE) RUN_LOG_NAME_STEM=case_clocks_only GATE_ODB=$(GOOD_ODB) GATE_SDC=tests/cases/clocks_only.sdc,GATE FAIL: check_setup reports problems)

case-unmatched_query:
	mkdir -p $(CASES)
	$(call expect_failure,unmatched_query,$(GATE) RUN_LOG_NAME_STEM=case_unmatched_query GATE_ODB=$(GOOD_ODB) GATE_SDC=tests/cases/unmatched_query.sdc,GATE FAIL: SDC: get_pins u_no_such_unit/no_such_flop/D matches nothing)

case-macro_overlap: bad-odb-macro_overlap
	$(call expect_failure,macro_overlap,$(GATE) RUN_LOG_NAME_STEM=case_macro_overlap GATE_ODB=$(CASES)/macro_overlap.odb GATE_SDC=constraints/maia_mmb.sdc,GATE FAIL: macros .* overlap)

case-supply_open: bad-odb-supply_open
	$(call expect_failure,supply_open,$(GATE) RUN_LOG_NAME_STEM=case_supply_open GATE_ODB=$(CASES)/supply_open.odb GATE_SDC=constraints/maia_mmb.sdc,GATE FAIL: supply pin u_cache/u_tag3/u_macro/VDD is not on a POWER net)

case-macro_turned: bad-odb-macro_turned
	$(call expect_failure,macro_turned,$(MAKE) --no-print-directory check-floorplan PLACED=$(CASES)/macro_turned.odb CHECK_FLOORPLAN_LOG=case_macro_turned,CHECK FAIL pair_wcb_lo)

case-slvt_heavy: bad-odb-slvt_heavy
	$(call expect_failure,slvt_heavy,$(MAKE) --no-print-directory check-floorplan PLACED=$(CASES)/slvt_heavy.odb CHECK_FLOORPLAN_LOG=case_slvt_heavy,CHECK FAIL slvt_share)

case-rx_tree_outside: bad-odb-rx_tree_outside
	$(call expect_failure,rx_tree_outside,$(MAKE) --no-print-directory check-floorplan PLACED=$(CASES)/rx_tree_outside.odb CHECK_FLOORPLAN_LOG=case_rx_tree_outside,CHECK FAIL rx_tree_0)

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

.PHONY: ci ci-source signoff-source
signoff-source:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_OUT) -j $(SIGNOFF_JOBS)

# The source checks and the flow run side by side, eleven threads for the flow
# and four jobs for sign-off. The source checks write their own log, which is
# shown in full only when they fail.
CI_FLOW_THREADS = 11
CI_SIGNOFF_JOBS = 4

ci:
	@date +"ci: from %T"
	$(MAKE) --no-print-directory -j 2 ci-source ci-flow FLOW_THREADS=$(CI_FLOW_THREADS) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)
	@date +"ci: done at %T"

ci-source:
	@date +"ci-source: sign-off source checks, the four-state check, the lookup proof and the register bank crossing check from %T"
	@mkdir -p build
	@if $(MAKE) --no-print-directory signoff-source fourstate fourstate-cases formal-inflight formal-inflight-cases \
			csr-cdc csr-cdc-cases > build/ci_source.log 2>&1; then \
		grep -E '^SIGNOFF|^FOURSTATE|^fourstate-cases:|^formal-inflight|^CSR CDC|^case csr' build/ci_source.log; \
		date +"ci-source: passed at %T"; \
	else \
		tail -80 build/ci_source.log; \
		date +"ci-source: FAILED at %T"; \
		exit 1; \
	fi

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
# Clock crossings of the register bank alone in Icarus, with core resets placed
# around its handshakes: every value that pclk loads from the core, and every
# configuration that the core loads from pclk, must be stable from the toggle
# that announced it. The bad case is release 1.1's mmb_csr, which must fail.
CSR_CDC_DIR = build/csr_cdc
CSR_CDC_RTL ?= rtl/mmb_csr.sv
CSR_CDC_RUN ?= good

.PHONY: csr-cdc csr-cdc-cases
csr-cdc:
	mkdir -p $(CSR_CDC_DIR)
	iverilog -g2012 -o $(CSR_CDC_DIR)/$(CSR_CDC_RUN).vvp -s csr_cdc_tb rtl/mmb_pkg.sv rtl/mmb_sync.sv \
		rtl/mmb_reset_sync.sv $(CSR_CDC_RTL) tests/csr_cdc/csr_cdc_tb.sv > $(CSR_CDC_DIR)/$(CSR_CDC_RUN).build.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(CSR_CDC_DIR)/$(CSR_CDC_RUN).build.log; exit 1; }
	timeout 300 vvp -n $(CSR_CDC_DIR)/$(CSR_CDC_RUN).vvp > $(CSR_CDC_DIR)/$(CSR_CDC_RUN).log 2>&1; status=$$?; \
		grep '^CSR CDC' $(CSR_CDC_DIR)/$(CSR_CDC_RUN).log | sed -n '1,3p;$$p'; \
		test $$status = 0 && grep -q '^CSR CDC PASS' $(CSR_CDC_DIR)/$(CSR_CDC_RUN).log

csr-cdc-cases:
	rm -rf $(CSR_CDC_DIR)/unmended
	mkdir -p $(CSR_CDC_DIR)/unmended $(CASES)
	cp rtl/mmb_csr.sv $(CSR_CDC_DIR)/unmended/mmb_csr.sv
	cd $(CSR_CDC_DIR)/unmended && patch -s mmb_csr.sv < $(CURDIR)/tests/cases/csr_cdc_unmended.patch
	$(call expect_failure,csr_cdc_unmended,$(MAKE) --no-print-directory csr-cdc CSR_CDC_RUN=unmended CSR_CDC_RTL=$(CSR_CDC_DIR)/unmended/mmb_csr.sv,CSR CDC FAIL)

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

.PHONY: clock-report clock-report-cases
clock-report:
	status=0; for corner in slow fast; do \
		spef=$$(test $$corner = slow && echo "$(SPEF_slow)" || echo "$(SPEF_fast)"); \
		$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
			CORNERS=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$$spef || status=1; \
	done; exit $$status

# Bad case: 500 fF more on one clk_core leaf net, so insertion and skew fail
clock-report-cases:
	mkdir -p $(CASES)
	$(call expect_failure,clock_late_leaf,$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=case_clock_late_leaf CORNERS=slow CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(SPEF_slow) CLOCK_CASE=tests/cases/clock_late_leaf.tcl,^clk_core  *all .*FAIL (insertion.*skew))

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
# Clock slew at the clock gates' CLK pins at TT (outside CI, on a routed
# database with its extraction), which sign-off's clocks check does not read
GATE_SLEW_ODB ?= $(RESULTS)/6_final.odb
GATE_SLEW_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: gate-slew gate-slew-cases
gate-slew:
	$(ORFS) run RUN_SCRIPT=scripts/gate_slew.tcl RUN_LOG_NAME_STEM=gate_slew \
		GATE_SLEW_ODB=$(abspath $(GATE_SLEW_ODB)) GATE_SLEW_SPEF=$(abspath $(GATE_SLEW_SPEF))

gate-slew-cases:
	mkdir -p $(CASES)
	$(call expect_failure,gate_slew_load,$(ORFS) run RUN_SCRIPT=scripts/gate_slew.tcl RUN_LOG_NAME_STEM=case_gate_slew GATE_SLEW_ODB=$(abspath $(GATE_SLEW_ODB)) GATE_SLEW_SPEF=$(abspath $(GATE_SLEW_SPEF)) GATE_SLEW_CASE=tests/cases/gate_slew_load.tcl,u_axi_if/u_ar_gate.u_icg/CLK  FAIL)

# ---------------------------------------------------------------------------
# Hand-off views into build/views: GDS, LEF, Liberty at each corner (one
# session a corner), netlists, DEF, SPEF, the constraints of each mode and
# the clock reports
VIEWS_DIR = build/views
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEWS_PARASITICS = $(VIEWS_DIR)_parasitics

# The LEF, Liberty, SDC and clock reports are committed under views/ by
# views-commit, and sign-off's rebuilt check compares those copies with the
# ones in build/views.
COMMITTED_VIEWS = $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	$(DESIGN)_clocks_slow.rpt $(DESIGN)_clocks_fast.rpt

# A view SDC read in OpenSTA with only the Liberty, the view netlist and the SPEF
VIEW_SDC_CHECK = $(ORFS) run OPENROAD_EXE=$(shell command -v sta) RUN_SCRIPT=scripts/view_sdc_check.tcl CORNERS=slow

.PHONY: views views-commit views-checksums views-cases
views:
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) is missing"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	echo $(FLOW_VARIANT) > $(VIEWS_DIR)/RUN
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=constraints/func.sdc || exit 1; \
	done
	# The GDS and SPEF carry their write time, fixed here so that a rebuild
	# gives the same bytes.
	python3 scripts/view_dates.py gds $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(RESULTS)/6_final.def $(VIEWS_DIR)/$(DESIGN).def
	# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
	python3 scripts/view_dates.py spef $(RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN)_slow.spef
	ln -f $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	# Clock insertion and skew at each corner, from sign-off's own extraction,
	# which sets the via resistances first and so differs from 6_final.spef
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only parasitics \
		--out $(VIEWS_PARASITICS) -j $(SIGNOFF_JOBS)
	for corner in slow fast; do \
		spef=$(abspath $(VIEWS_PARASITICS))/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
		$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=views_clocks_$$corner \
			CORNERS=$$corner CLOCK_ODB=$(VIEWS_ODB) CLOCK_SPEF=$$spef CLOCK_RUN=$(FLOW_VARIANT) \
			CLOCK_REPORT=$(abspath $(VIEWS_DIR))/$(DESIGN)_clocks_$$corner.rpt || exit 1; \
	done
	# Each mode's SDC as one file that reads alone, with the shared constraints
	# in place of their source line and each at_mean_arrival resolved into the
	# register clock pin that flow/views.tcl chose at SS and FF together
	for mode in func shift; do \
		view=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc; \
		pins=$(VIEWS_DIR)/model/$(DESIGN)_$${mode}_reference_pins.sdc; \
		$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_pins_$$mode 'CORNERS=slow fast' \
			VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=constraints/$$mode.sdc \
			VIEWS_REFERENCES=$(abspath $(VIEWS_DIR))/model/$(DESIGN)_$${mode}_reference_pins.sdc || exit 1; \
		{ echo "# Generated by make views (Makefile, flow/views.tcl) from constraints/$$mode.sdc and constraints/$(DESIGN).sdc on the final database, do not edit"; \
			sed -e '\|^source constraints/$(DESIGN).sdc$$|{r constraints/$(DESIGN).sdc' -e 'd' -e '}' constraints/$$mode.sdc \
			| sed -e '\|^source /opt/signoff/sdc.tcl$$|{r '$$pins -e 'd' -e '}' \
				-e 's/\[at_mean_arrival \([^]]*\)\]/[list -clock \1 -reference_pin [get_pins $$reference_pin(\1)]]/'; } > $$view; \
		grep -q '^create_clock' $$view && grep -q '^set reference_pin' $$view \
			|| { echo "views: constraints/$$mode.sdc and constraints/$(DESIGN).sdc are not laid out as expected"; exit 1; }; \
		$(VIEW_SDC_CHECK) RUN_LOG_NAME_STEM=views_check_$$mode VIEW_SDC=$$view \
			VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef || exit 1; \
	done
	ls -l $(VIEWS_DIR)

# Bad cases: a driving cell on clk_core in the model's constraints and a view
# SDC that sources a file. The date fix must refuse a DEF given as a GDS, a
# GDS without its BGNLIB record and a SPEF header without *DATE.
views-cases:
	mkdir -p $(CASES)
	$(call expect_failure,views_driven_clock,$(ORFS) run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=case_views_driven_clock CORNERS=slow VIEWS_DIR=$(abspath $(CASES))/views_driven_clock VIEWS_SDC=tests/cases/views_driven_clock.sdc,views: the model's constraints give the clock port clk_core a driving cell)
	$(call expect_failure,views_sourced,$(VIEW_SDC_CHECK) RUN_LOG_NAME_STEM=case_views_sourced VIEW_SDC=tests/cases/views_sourced.sdc VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef,VIEW FAIL: tests/cases/views_sourced.sdc line 10 sources a file)
	$(call expect_failure,views_not_gds,python3 scripts/view_dates.py gds $(RESULTS)/6_final.def $(CASES)/views_not_gds.gds,view_dates: .*: not a GDSII stream)
	python3 tests/cases/views_no_bgnlib.py $(RESULTS)/6_final.gds $(CASES)/views_no_bgnlib.gds
	$(call expect_failure,views_no_bgnlib,python3 scripts/view_dates.py gds $(CASES)/views_no_bgnlib.gds $(CASES)/views_no_bgnlib_fixed.gds,view_dates: .*: no BGNLIB record)
	head -n 40 $(RESULTS)/6_final.spef | sed '/^\*DATE /d' > $(CASES)/views_undated.spef
	$(call expect_failure,views_undated,python3 scripts/view_dates.py spef $(CASES)/views_undated.spef $(CASES)/views_undated_fixed.spef,view_dates: .*: no \*DATE line in the header)

VIEWS_COMMITTED = views/1.2

views-commit:
	mkdir -p $(VIEWS_COMMITTED)
	for view in $(COMMITTED_VIEWS); do \
		test -s $(VIEWS_DIR)/$$view || { echo "views-commit: $(VIEWS_DIR)/$$view is missing"; exit 1; }; \
		cp $(VIEWS_DIR)/$$view $(VIEWS_COMMITTED)/$$view || exit 1; \
	done
	@echo "views-commit: $(COMMITTED_VIEWS) copied into $(VIEWS_COMMITTED)/ from run $$(cat $(VIEWS_DIR)/RUN)"

# Checksums of every file in build/views, for the release notes
VIEWS_CHECKSUMS = doc/views_checksums_1.2.inc

views-checksums:
	@run=$$(cat $(VIEWS_DIR)/RUN 2>/dev/null); \
	test -n "$$run" || { echo "views-checksums: no views in $(VIEWS_DIR), or no run named in $(VIEWS_DIR)/RUN"; exit 1; }; \
	cd $(VIEWS_DIR) && find . -type f ! -name SHA256SUMS ! -name RUN -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS || exit 1; \
	{ echo ".. Generated by make views-checksums (Makefile) from $(VIEWS_DIR), do not edit."; echo; \
		echo "The views of run $$run, as \`\`make views\`\` wrote them, have these sizes and checksums."; echo; \
		echo "============================================  ============  ================================================================"; \
		echo "File                                          Bytes         SHA-256"; \
		echo "============================================  ============  ================================================================"; \
		while read sum file; do printf '%-44s  %12s  %s\n' "$$file" "$$(stat -c %s $$file)" "$$sum"; done < SHA256SUMS; \
		echo "============================================  ============  ================================================================"; \
	} > $(abspath $(VIEWS_CHECKSUMS)).partial || exit 1; \
	mv $(abspath $(VIEWS_CHECKSUMS)).partial $(abspath $(VIEWS_CHECKSUMS))
	@echo "views-checksums: $$(wc -l < $(VIEWS_DIR)/SHA256SUMS) files in $(VIEWS_CHECKSUMS) and $(VIEWS_DIR)/SHA256SUMS"

# Scan chains and test settings for the test team, walked on the final
# database into doc/scan_handoff.rst; scan-handoff-cases runs its bad case
SCAN_HANDOFF_ODB ?= $(RESULTS)/6_final.odb
SCAN_HANDOFF_RUN ?= $(FLOW_VARIANT)

.PHONY: scan-handoff scan-handoff-cases
scan-handoff:
	$(ORFS) run RUN_SCRIPT=scripts/scan_handoff.tcl RUN_LOG_NAME_STEM=scan_handoff \
		SCAN_HANDOFF_ODB=$(SCAN_HANDOFF_ODB) SCAN_HANDOFF_RST=$(abspath doc/scan_handoff.rst) \
		SCAN_CHAIN_REPORT=$(abspath $(SCAN_CHAIN_REPORT)) SCAN_HANDOFF_RUN=$(SCAN_HANDOFF_RUN)

scan-handoff-cases:
	mkdir -p $(CASES)
	rm -f $(CASES)/scan_chain_cut.rst
	$(ORFS) run RUN_SCRIPT=tests/cases/scan_chain_cut.tcl RUN_LOG_NAME_STEM=case_scan_chain_cut_odb \
		GOOD_ODB=$(SCAN_HANDOFF_ODB) BAD_ODB=$(abspath $(CASES))/scan_chain_cut.odb > $(CASES)/scan_chain_cut_odb.log 2>&1
	$(call expect_failure,scan_chain_cut,$(ORFS) run RUN_SCRIPT=scripts/scan_handoff.tcl RUN_LOG_NAME_STEM=case_scan_chain_cut SCAN_HANDOFF_ODB=$(CASES)/scan_chain_cut.odb SCAN_HANDOFF_RST=$(abspath $(CASES))/scan_chain_cut.rst,SCAN HANDOFF FAIL: chain 26: the scan path from scan_in.26. reaches 0 scan inputs)
	@test ! -e $(CASES)/scan_chain_cut.rst || { echo "scan-handoff-cases: the page was written for a broken chain"; exit 1; }
	$(call expect_failure,scan_chain_cut_floorplan,$(MAKE) --no-print-directory check-floorplan PLACED=$(CASES)/scan_chain_cut.odb,CHECK FAIL scan_chains)

# Port timing of each interface at SS setup and FF hold in the functional
# mode, with the pin map, one session a corner (outside CI, routed database)
PORT_ODB ?= $(RESULTS)/6_final.odb
PORT_SPEF ?= $(abspath $(RESULTS))/6_final.spef

.PHONY: port-budget port-budget-cases
port-budget:
	status=0; for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=scripts/port_budget.tcl RUN_LOG_NAME_STEM=port_budget_$$corner \
			CORNERS=$$corner PORT_ODB=$(PORT_ODB) PORT_SPEF=$(PORT_SPEF) PORT_SDC=constraints/func.sdc || status=1; \
	done; exit $$status

# Bad case: the transmit outputs untimed, so that interface must fail
port-budget-cases:
	mkdir -p $(CASES)
	$(call expect_failure,port_untimed,$(ORFS) run RUN_SCRIPT=scripts/port_budget.tcl RUN_LOG_NAME_STEM=case_port_untimed CORNERS=slow PORT_ODB=$(PORT_ODB) PORT_SPEF=$(PORT_SPEF) PORT_SDC=tests/cases/port_untimed.sdc,PORT FAIL: PHY transmit: no out port is timed for setup)

# Leakage at TT by unit, threshold voltage and macros (outside CI)
LEAKAGE_ODB ?= $(RESULTS)/6_final.odb

.PHONY: leakage-report leakage-report-cases
leakage-report:
	$(ORFS) run RUN_SCRIPT=scripts/leakage_report.tcl RUN_LOG_NAME_STEM=leakage_report LEAKAGE_ODB=$(LEAKAGE_ODB)

# Bad case: the macros' Liberty views left out, so their leakage would read zero
leakage-report-cases:
	mkdir -p $(CASES)
	$(call expect_failure,leakage_no_macro_views,$(ORFS) run RUN_SCRIPT=scripts/leakage_report.tcl RUN_LOG_NAME_STEM=case_leakage_no_macro_views LEAKAGE_ODB=$(LEAKAGE_ODB) ADDITIONAL_LIBS=,LEAKAGE FAIL: .*(fake[a-z0-9_]*) has no Liberty view)

# ---------------------------------------------------------------------------
# The whole level from a clean checkout: the flow to GDS, the whole sign-off
# run in both modes, and the project's own scripts and their bad cases on the
# routed design, each run even if one before it failed; the target fails if any
# did. The own scripts read the parasitics that the sign-off run extracted for
# each corner. Outside CI.
SIGNOFF_OUT = build/signoff_full
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_RECORD =
SIGNOFF_SPEF_slow = $(abspath $(SIGNOFF_OUT))/parasitics/SS.spef
SIGNOFF_SPEF_fast = $(abspath $(SIGNOFF_OUT))/parasitics/FF.spef

.PHONY: signoff signoff-checks
signoff: finish
	$(MAKE) --no-print-directory signoff-checks

# The same on the final database of FLOW_VARIANT as it stands, with no flow step
signoff-checks:
	status=0; \
	if [ -z "$(VIEWS_BUILT)" ]; then $(MAKE) --no-print-directory views || status=1; fi; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
		$(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own scripts on the final database of FLOW_VARIANT, with the
# parasitics of the sign-off run in SIGNOFF_OUT
.PHONY: own-checks
own-checks:
	status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(RESULTS)/6_final.odb \
		SPEF_slow=$(SIGNOFF_SPEF_slow) SPEF_fast=$(SIGNOFF_SPEF_fast) || status=1; \
	$(MAKE) --no-print-directory clock-report-cases CLOCK_ODB=$(RESULTS)/6_final.odb \
		SPEF_slow=$(SIGNOFF_SPEF_slow) || status=1; \
	$(MAKE) --no-print-directory gray-report GRAY_ODB=$(RESULTS)/6_final.odb \
		SPEF_slow=$(SIGNOFF_SPEF_slow) SPEF_fast=$(SIGNOFF_SPEF_fast) || status=1; \
	$(MAKE) --no-print-directory gray-cases GRAY_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory gate-slew GATE_SLEW_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/TT.spef || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory scan-shift-cases || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory formal-inflight formal-inflight-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory port-paths port-paths-cases || status=1; \
	$(MAKE) --no-print-directory csr-cdc csr-cdc-cases || status=1; \
	exit $$status

# The same, writing the run's figures into runs/signoff.csv and its views into
# views/: only for the run of record, since every other run is compared with
# that file and those views. Sign-off refuses --release in the same run
# ("write it in a run of your own"), so the release run is a run of its own.
.PHONY: signoff-record
signoff-record:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-commit
	$(MAKE) --no-print-directory signoff-checks SIGNOFF_RECORD=--record VIEWS_BUILT=1

# ---------------------------------------------------------------------------
# ECO rounds on the fill stage's database, one session a mode, each
# repairing under that mode's constraints with freshly extracted parasitics,
# the constant test ports freed for the slew repair. The shift mode goes
# first, since its hold repair adds delay that the functional round must see.
# The last round routes the whole block again (see flow/eco.tcl).
ECO_MODES ?= shift func
ECO_STAGE = $(RESULTS)/6_1_fill.odb
ECO_CONSTANT_PORTS = scan_en scan_mode

.PHONY: eco
eco:
	test -f $(ECO_STAGE)
	last=$(lastword $(ECO_MODES)); \
	for mode in $(ECO_MODES); do \
		route=none; if [ $$mode = $$last ]; then route=all; fi; \
		$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_$$mode \
			ECO_ODB=$(abspath $(ECO_STAGE)) ECO_SDC=constraints/$$mode.sdc \
			ECO_OUT=$(abspath $(RESULTS))/eco_$$mode.odb ECO_ROUTE=$$route \
			'ECO_CONSTANT_PORTS=$(ECO_CONSTANT_PORTS)' || exit 1; \
		cp $(RESULTS)/eco_$$mode.odb $(ECO_STAGE); \
	done

# Threshold-voltage swaps alone against the final report's parasitics, which
# keep the route (flow/eco_vt.tcl); make finish then writes the report and
# the GDS again from the swapped database.
.PHONY: eco-vt
eco-vt:
	test -f $(RESULTS)/6_final.spef
	$(ORFS) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt_choose ECO_VT_STEP=choose \
		ECO_ODB=$(abspath $(ECO_STAGE)) ECO_SPEF=$(abspath $(RESULTS))/6_final.spef \
		ECO_SDC=constraints/func.sdc ECO_SWAPS=$(abspath $(RESULTS))/eco_vt_swaps.txt
	$(ORFS) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt_apply ECO_VT_STEP=apply \
		ECO_ODB=$(abspath $(ECO_STAGE)) ECO_SWAPS=$(abspath $(RESULTS))/eco_vt_swaps.txt \
		ECO_OUT=$(abspath $(RESULTS))/eco_vt.odb
	cp $(RESULTS)/eco_vt.odb $(ECO_STAGE)

# Scan shift simulation of the final netlist
include scripts/scan_shift/scan_shift.mk

# ---------------------------------------------------------------------------
# Proof that the lookup's re-entry flags cleared at every A3 (a mutant that the
# bench cannot kill) change no output: a copy of mmb_lookup with that mutant,
# the unmutated update beside it and the invariants that tie them, proved by
# k-induction. The bad case leaves the flags set, which must fail.
FORMAL_DIR = build/formal

.PHONY: formal-inflight formal-inflight-cases
formal-inflight:
	$(MAKE) --no-print-directory formal-inflight-run FORMAL_PATCH=tests/formal/lookup_inflight.patch FORMAL_NAME=lookup_inflight
	grep -q 'DONE (PASS' $(FORMAL_DIR)/lookup_inflight/lookup_inflight/logfile.txt
	@echo "formal-inflight: proved"

formal-inflight-cases:
	! $(MAKE) --no-print-directory formal-inflight-run FORMAL_PATCH=tests/formal/lookup_inflight_uncleared.patch FORMAL_NAME=lookup_uncleared
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/lookup_uncleared/lookup_inflight/logfile.txt
	@echo "formal-inflight-cases: the proof failed on flags that are never cleared, as it must"

.PHONY: formal-inflight-run
formal-inflight-run:
	rm -rf $(FORMAL_DIR)/$(FORMAL_NAME)
	mkdir -p $(FORMAL_DIR)/$(FORMAL_NAME)
	cp rtl/mmb_pkg.sv tests/formal/lookup_inflight.sby $(FORMAL_DIR)/$(FORMAL_NAME)/
	cp rtl/mmb_lookup.sv $(FORMAL_DIR)/$(FORMAL_NAME)/lookup_inflight.sv
	cd $(FORMAL_DIR)/$(FORMAL_NAME) && patch -s lookup_inflight.sv < $(CURDIR)/$(FORMAL_PATCH)
	cd $(FORMAL_DIR)/$(FORMAL_NAME) && timeout 1800 sby -f lookup_inflight.sby

# ---------------------------------------------------------------------------
# No combinational path from an input port to an output port on the final
# database (outside CI). The bad case drives axi_awready from axi_arvalid
# through a buffer.
PATHS_ODB ?= $(RESULTS)/6_final.odb

.PHONY: port-paths port-paths-cases
port-paths:
	$(ORFS) run RUN_SCRIPT=scripts/port_paths.tcl RUN_LOG_NAME_STEM=port_paths CORNERS=slow \
		PATHS_ODB=$(abspath $(PATHS_ODB)) PATHS_SDC=constraints/func.sdc

port-paths-cases:
	mkdir -p $(CASES)
	$(ORFS) run RUN_SCRIPT=tests/cases/port_path_through.tcl RUN_LOG_NAME_STEM=case_port_path_through_odb \
		GOOD_ODB=$(abspath $(PATHS_ODB)) BAD_ODB=$(abspath $(CASES))/port_path_through.odb > $(CASES)/port_path_through_odb.log 2>&1
	$(call expect_failure,port_path_through,$(ORFS) run RUN_SCRIPT=scripts/port_paths.tcl RUN_LOG_NAME_STEM=case_port_paths CORNERS=slow PATHS_ODB=$(abspath $(CASES))/port_path_through.odb PATHS_SDC=constraints/func.sdc,PORT PATHS: axi_arvalid to axi_awready)
