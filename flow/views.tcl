# Hand-off views of the routed block, one corner a session
#
# Writes the abstract LEF and the Liberty timing model of the corner in
# CORNERS from 6_final.odb with its SPEF, into VIEWS_DIR. Only one corner is
# loaded, since with both the fast model took the slow clock-to-output. The
# constraints are read without the input driving cell, which the model would
# otherwise count into every arc of the clock port.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
  error "views: load exactly one corner, slow or fast, not '$corner'"
}

set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# the model carries the tree's insertion; the source latency is the chip's
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
puts "Views of corner $corner written into $::env(VIEWS_DIR)"
