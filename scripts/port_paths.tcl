# Combinational paths from an input port to an output port
#
# Reads a final database (PATHS_ODB) with the functional mode's constraints
# (PATHS_SDC) and lists every path that starts at an input port and ends at
# an output port, constrained or not. Exits 1 if there is one, or if the
# design has no ports to search.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![llength $inputs] || ![llength $outputs]} {
  puts "PORT PATHS FAIL: [llength $inputs] input and [llength $outputs] output ports in $::env(PATHS_ODB)"
  exit 1
}

set paths [find_timing_paths -from $inputs -to $outputs -unconstrained -group_path_count 1000 -endpoint_path_count 1000 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "PORT PATHS: $start to $end, slack [get_property $path slack]"
}
if {[llength $paths]} {
  puts "PORT PATHS FAIL: [llength $paths] paths from an input port to an output port"
  exit 1
}
puts "PORT PATHS PASS: no path from any of [llength $inputs] input ports to any of [llength $outputs] output ports"
