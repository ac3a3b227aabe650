# ECO round on a routed database under one mode's constraints
#
# Reads ECO_ODB with ECO_SPEF at both corners, or parasitics extracted here
# without it, and the constraints of one mode (ECO_SDC), and repairs slew,
# setup and hold there. The test ports that the mode holds constant
# (ECO_CONSTANT_PORTS) are freed for the slew repair alone: their nets reach
# every lane, and sign-off judges their slew even where they are constant.
#
# ECO_ROUTE = none leaves the wires as they are, for a later round to route.
# ECO_ROUTE = all destroys every signal net's wires and routes the whole
# block again from the global route. The router does not route a few nets
# among kept wires: given the touched nets alone on run r8's clean route, it
# took every guide again and counted 1.45 million violations at its 30% mark.
# The result is ECO_OUT, with fill and supply connections, ready for the
# final report.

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

set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
if {$route_mode ni {none all}} {
  error "eco: ECO_ROUTE must be none or all, not '$route_mode'"
}

# The constant test ports' values in this mode, from its constraints
set constant_ports {}
set stream [open $::env(ECO_SDC)]
set sdc_text [read $stream]
close $stream
foreach port [expr {[info exists ::env(ECO_CONSTANT_PORTS)] ? $::env(ECO_CONSTANT_PORTS) : ""}] {
  if {![regexp "set_case_analysis (\[01\]) \\\[get_ports $port\\\]" $sdc_text -> value]} {
    error "eco: $::env(ECO_SDC) holds no constant on port $port"
  }
  lappend constant_ports $port $value
}

# Pins and placement of every instance, to count the nets that the repair touches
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

foreach {port value} $constant_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -verbose
foreach {port value} $constant_ports {
  set_case_analysis $value [get_ports $port]
}
# Setup keeps a margin for the route that follows: run r8e's func round
# repaired to +1.2 ps and its new route left -0.4 ps.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing -setup -setup_margin $setup_margin -verbose -repair_tns 100
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  incr touched
}
puts "ECO: $touched nets touched"
global_route -end_incremental

if {$route_mode eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed nets destroyed, routing the block again"
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report extracts the new wires
report_slack after
write_db $::env(ECO_OUT)
