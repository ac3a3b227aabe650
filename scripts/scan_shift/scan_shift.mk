# Scan shift simulation of the gate-level netlist (Verilator, zero delay)

SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAIN_REPORT ?= $(REPORTS)/4_scan_chains.rpt
SCAN_CHAINS ?= 32
SCAN_RUN ?= final
SCAN_JOBS ?= 4
SCAN_TIMEOUT ?= 600

SCAN_DIR = build/scan_shift
SCAN_RUN_DIR = $(SCAN_DIR)/$(SCAN_RUN)
SCAN_SCRIPTS = scripts/scan_shift
SCAN_PREP = python3 $(SCAN_SCRIPTS)/scan_shift_prep.py

# Kit cell models
SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
SCAN_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)
SCAN_CELLS = $(SCAN_DIR)/models/cells.v

$(SCAN_CELLS): $(SCAN_SCRIPTS)/cell_models.sh
	@test $(words $(SCAN_LIBERTY)) = 15 || { echo "SCAN SHIFT FAIL: found $(words $(SCAN_LIBERTY)) of 15 Liberty files in $(SCAN_LIB_DIR)"; exit 1; }
	mkdir -p $(dir $@)
	$(SCAN_SCRIPTS)/cell_models.sh $@ $(SCAN_LIBERTY)

# Netlist copy, memory and physical cell stubs, DUT instance and testbench build
SCAN_COPY = $(SCAN_RUN_DIR)/sim_netlist.v

$(SCAN_COPY): $(SCAN_NETLIST) $(SCAN_SCRIPTS)/scan_shift_prep.py
	mkdir -p $(dir $@)
	$(SCAN_PREP) netlist --netlist $(SCAN_NETLIST) --out $@

$(SCAN_RUN_DIR)/stubs.v: $(SCAN_COPY) $(SCAN_CELLS) tb/models/icg_cell.sv $(SCAN_SCRIPTS)/icg_cells.sv $(SCAN_SCRIPTS)/scan_shift_prep.py
	mkdir -p $(dir $@)
	$(SCAN_PREP) stubs --netlist $(SCAN_COPY) --models $(SCAN_CELLS) tb/models/icg_cell.sv $(SCAN_SCRIPTS)/icg_cells.sv \
		--lef $(SCAN_LEF) --macros '^fake(ram|regfile)' --out $@

$(SCAN_RUN_DIR)/dut_instance.svh: $(SCAN_COPY) $(SCAN_SCRIPTS)/scan_shift_prep.py
	$(SCAN_PREP) instance --netlist $(SCAN_COPY) --top $(DESIGN) --count $(SCAN_CHAINS) --out $@

# The shift itself runs in under a second, so the build is made quick instead:
# Verilator's DFG pass is skipped and the C++ is compiled without optimization,
# which takes the build of a 120,000-cell netlist from about 10 minutes to 3.
SCAN_VERILATOR_SPEED = -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(SCAN_RUN_DIR)/Vscan_shift_tb: $(SCAN_COPY) $(SCAN_CELLS) $(SCAN_RUN_DIR)/stubs.v \
		$(SCAN_RUN_DIR)/dut_instance.svh tb/models/icg_cell.sv $(SCAN_SCRIPTS)/icg_cells.sv $(SCAN_SCRIPTS)/scan_shift_tb.sv
	@echo "scan shift: compiling $(SCAN_NETLIST)"
	@start=$$(date +%s); \
	verilator --binary --timing -j $(SCAN_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module scan_shift_tb -GChains=$(SCAN_CHAINS) -I$(SCAN_RUN_DIR) \
		-Mdir $(SCAN_RUN_DIR)/obj -o ../Vscan_shift_tb $(SCAN_VERILATOR_SPEED) \
		$(SCAN_CELLS) tb/models/icg_cell.sv $(SCAN_SCRIPTS)/icg_cells.sv $(SCAN_RUN_DIR)/stubs.v $(SCAN_COPY) \
		$(SCAN_SCRIPTS)/scan_shift_tb.sv > $(SCAN_RUN_DIR)/build.log 2>&1 \
		|| { tail -30 $(SCAN_RUN_DIR)/build.log; echo "SCAN SHIFT FAIL: the testbench does not build"; exit 1; }; \
	echo "scan shift: compiled in $$(( $$(date +%s) - start )) s"

# The chain table is parsed ahead of the build, so that a bad report fails at once
.PHONY: scan-shift scan-shift-cases scan-shift-netlist
scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: netlist $(SCAN_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SCAN_RUN_DIR)
	@rm -f $(SCAN_RUN_DIR)/chains.hex $(SCAN_RUN_DIR)/shift.log
	@$(SCAN_PREP) chains --report $(SCAN_CHAIN_REPORT) --count $(SCAN_CHAINS) --out $(SCAN_RUN_DIR)/chains.hex
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SCAN_RUN_DIR)/Vscan_shift_tb
	@start=$$(date +%s); status=0; \
	timeout $(SCAN_TIMEOUT) $(SCAN_RUN_DIR)/Vscan_shift_tb +chains=$(SCAN_RUN_DIR)/chains.hex \
		> $(SCAN_RUN_DIR)/shift.log 2>&1 || status=$$?; \
	grep -E '^(chain |SCAN SHIFT)' $(SCAN_RUN_DIR)/shift.log; \
	echo "scan shift: simulated in $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] || { echo "SCAN SHIFT FAIL: the simulation exited with status $$status"; exit 1; }; \
	[ "$$(grep -c '^SCAN SHIFT' $(SCAN_RUN_DIR)/shift.log)" = 1 ] \
		&& grep -qx 'SCAN SHIFT PASS' $(SCAN_RUN_DIR)/shift.log \
		&& [ "$$(grep -cE '^chain +[0-9]+ .* PASS$$' $(SCAN_RUN_DIR)/shift.log)" = $(SCAN_CHAINS) ] \
		&& ! grep -qE '^chain .*FAIL' $(SCAN_RUN_DIR)/shift.log \
		|| { grep -q '^SCAN SHIFT FAIL' $(SCAN_RUN_DIR)/shift.log \
			|| echo "SCAN SHIFT FAIL: no clean verdict in $(SCAN_RUN_DIR)/shift.log"; exit 1; }

# Bad case: chain 26 skips its 300th flop, so the check must fail on that chain alone
SCAN_CASE_DIR = $(SCAN_DIR)/broken_chain
SCAN_CASE_FAIL = SCAN SHIFT FAIL: 1 of $(SCAN_CHAINS) chains do not deliver the pattern: 26

scan-shift-cases:
	mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/scan_broken_chain.py --netlist $(SCAN_NETLIST) --report $(SCAN_CHAIN_REPORT) \
		--chain 26 --link 300 --out $(SCAN_DIR)/broken_chain.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_RUN=broken_chain SCAN_NETLIST=$(SCAN_DIR)/broken_chain.v \
		> $(SCAN_CASE_DIR)/case.log 2>&1; then \
		echo "scan-shift-cases: the check passed a netlist with a broken chain"; exit 1; fi
	@grep -qx '$(SCAN_CASE_FAIL)' $(SCAN_CASE_DIR)/case.log \
		|| { tail -40 $(SCAN_CASE_DIR)/case.log; echo "scan-shift-cases: the check failed without '$(SCAN_CASE_FAIL)'"; exit 1; }
	@grep -E '^chain 26 ' $(SCAN_CASE_DIR)/case.log
	@echo "scan-shift-cases: failed as expected with: $(SCAN_CASE_FAIL)"

# Netlist from a database, for runs ahead of the final netlist
SCAN_ODB ?= $(RESULTS)/4_cts.odb
SCAN_ODB_NETLIST ?= $(SCAN_DIR)/dev_netlist.v

scan-shift-netlist:
	mkdir -p $(dir $(SCAN_ODB_NETLIST))
	SCAN_ODB=$(SCAN_ODB) SCAN_VERILOG=$(SCAN_ODB_NETLIST) \
		openroad -no_init -exit -threads $(SCAN_JOBS) $(SCAN_SCRIPTS)/write_netlist.tcl
