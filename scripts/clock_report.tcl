# Clock insertion and skew of every tree, at one corner
#
# Reads a database with its clock trees built (CLOCK_ODB), the flow's
# constraints and, where given, that corner's SPEF (CLOCK_SPEF); without it the
# wires are estimated from placement. The sinks are every register and macro
# clock pin of each clock. Insertion is the latest arrival, skew the spread of
# arrivals over all sinks of the clock. Only the corner in CORNERS is loaded,
# since pin arrivals come from one corner. Prints a row a clock and exits 1 on
# any miss or on a clock without sinks. Run through the ORFS Makefile's run
# target, once for the slow corner and once for the fast one.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
  puts "CLOCK FAIL: load exactly one corner, slow or fast, not '$corner'"
  exit 1
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # The trees are built and routed for M5, not for the platform's clock wire.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Limits of the specification, in ps: insertion at SS, skew at every corner
set limits {
  clk_core {350 80}
  rx_clk_0 {350 80}
  rx_clk_1 {350 80}
  rx_clk_2 {350 80}
  rx_clk_3 {350 80}
  pclk     {{} 80}
}

set failures 0
puts [format "%-10s %-6s %7s %10s %10s %10s %12s %s" clock corner sinks "min (ps)" "max (ps)" "skew (ps)" "limit (ps)" verdict]

foreach {clock_name limit} $limits {
  lassign $limit insertion_limit skew_limit
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    puts "CLOCK FAIL $clock_name: no such clock in the constraints"
    incr failures
    continue
  }
  set sinks [all_registers -clock $clock -clock_pins]
  if {![llength $sinks]} {
    puts "CLOCK FAIL $clock_name: no register or macro clock pin"
    incr failures
    continue
  }

  set arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "CLOCK FAIL $clock_name: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {$latest - $earliest}]

  set missed {}
  if {$corner eq "slow" && $insertion_limit ne "" && $latest > $insertion_limit} {
    lappend missed insertion
  }
  if {$skew > $skew_limit} {
    lappend missed skew
  }
  set shown_limit [expr {$corner eq "slow" && $insertion_limit ne "" ? "$insertion_limit / $skew_limit" : "- / $skew_limit"}]
  set verdict [expr {[llength $missed] ? "FAIL ([join $missed {, }])" : "PASS"}]
  if {[llength $missed]} {
    incr failures
  }
  puts [format "%-10s %-6s %7d %10.1f %10.1f %10.1f %12s %s" $clock_name $corner [llength $arrivals] \
    $earliest $latest $skew $shown_limit $verdict]
}

if {$failures} {
  puts "CLOCK REPORT FAILED: $failures misses"
  exit 1
}
puts "CLOCK REPORT PASSED"
