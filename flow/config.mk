# Maia-MMB on ORFS, ASAP7, flat
#
# Read by the ORFS Makefile from the project's root. DONT_USE_CELLS is given on
# make's command line by the top-level Makefile, because the platform
# overwrites it here.

export PLATFORM = asap7
export DESIGN_NAME = maia_mmb
export DESIGN_NICKNAME = maia_mmb
export WORK_HOME ?= build/flow
export NUM_CORES ?= 14

MACRO_DIR = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x128 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64

# Synthesis

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/maia_mmb.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Both corners from the floorplan on, each with the SRAMs' typical views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
#
# Sized from the synthesis of the frozen RTL: 15,526.5 um2 of cells and
# 7,935.3 um2 of macros. At 52% utilization the core needs
# (15,526.5 + 7,935.3) / 0.52 = 45,118.8 um2, or 251.3 x 179.5 um at 1.4:1.
# On the grid that is 664 rows of 0.270 um (179.280 um, also 83 macro steps
# of 2.160 um) by 4,648 sites of 0.054 um (250.992 um = 1.4 x 179.280), so
# 44,997.8 um2 and 52.1%. The core sits 2.16 um inside the die edge, which
# keeps its origin on the row and M4 track grids both.

export DIE_AREA = 0 0 255.312 183.600
export CORE_AREA = 2.16 2.16 253.152 181.440

export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# Placement

export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export PLACE_PINS_ARGS = -exclude bottom:*
export PLACE_DENSITY = 0.62

# One site of padding on each side of every cell, so that no two cells' pins
# meet. It made the router's pin access twenty times faster (run r4).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/supply_connect.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/place_report.tcl
export TNS_END_PERCENT = 100

# The stock metrics take minutes a stage at this size; the placement report
# hook gives the figures that the runs need.
export SKIP_REPORT_METRICS = 1

# Routing layers

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Stages start again when their own hooks change
export FLOW_VARIANT ?= base
STAGE_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(STAGE_RESULTS)/2_1_floorplan.odb: flow/scan_swap.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: flow/pins.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: flow/supply_connect.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: flow/place_repair.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: flow/place_report.tcl

# Clock trees, routing and the final stages
-include flow/route.mk
