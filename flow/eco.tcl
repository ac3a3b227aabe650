# ECO round on a routed database under one mode's constraints
#
# Reads ECO_ODB with ECO_SPEF at both corners, or parasitics extracted here
# without it, and the constraints of one mode (ECO_SDC), repairs slew, setup and hold there, and routes only the
# nets that the repair touched. The result is ECO_OUT, with fill and supply
# connections, ready for the final report.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_OUT).spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT).spef
  }
}
set_dont_use $::env(DONT_USE_CELLS)

source flow/route_figures.tcl
proc report_slack {label} {
  puts "ECO slack $label"
  report_slack_table stdout
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}
report_slack before

# Pins and placement of every instance, to find the nets to route again
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source flow/grt_pre.tcl
global_route -start_incremental

repair_design -verbose
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing -setup -verbose -repair_tns 100
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report extracts the new wires
report_slack after
write_db $::env(ECO_OUT)
