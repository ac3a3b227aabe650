# Clock insertion and skew of every tree at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Pin arrivals come from one corner, so only one may be loaded.
set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
  puts "CLOCK FAIL: load exactly one corner, slow or fast, not '$corner'"
  exit 1
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
  read_spef $spef
} else {
  # The trees are built and routed for M5, not for the platform's clock wire.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# A bad case from tests/cases, where given
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# Limits of the specification in ps, insertion at SS and skew at every corner
set limits {
  clk_core {350 80}
  pclk     {{} 80}
  rx_clk_0 {350 80}
  rx_clk_1 {350 80}
  rx_clk_2 {350 80}
  rx_clk_3 {350 80}
}

# Macro clock pins by clock. The register files' write clock pins (wclk) have
# no timing check in their Liberty view, so all_registers leaves them out.
set macro_cells [dict create]
set macro_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set macro_cells [$inst getName] 1
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend macro_pins [get_name $clock] $pin
    }
  }
}
if {![dict size $macro_cells]} {
  puts "CLOCK FAIL: the database has no macro"
  exit 1
}

# Earliest and latest of a list of arrivals
proc span {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

# One row of the table
set ::row_format "%-9s %-10s %6s %14s %14s %6s %15s %14s %14s  %-7s %s"
proc row {clock sinks late early fall limit verdict} {
  if {![llength $late]} {
    return [format $::row_format $clock $sinks 0 - - - - - - $limit $verdict]
  }
  lassign [span $late] late_min late_max
  set early_min [lindex [span $early] 0]
  set fall_max [lindex [span $fall] 1]
  set figures {}
  foreach value [list $late_min $late_max [expr {$late_max - $late_min}] $early_min \
      [expr {$late_max - $early_min}] $fall_max] {
    lappend figures [format %.1f $value]
  }
  return [format $::row_format $clock $sinks [llength $late] {*}$figures $limit $verdict]
}

set corner_name [dict get {slow SS fast FF} $corner]
set lines [list \
  "# Clock arrivals at the sinks in ps at $corner_name, from the clock port behind the constraints' input driver" \
  "# Late and early: cell and wire delays derated by 1.05 and 0.95 as in the constraints" \
  "# Insertion is late rise max and skew is late rise max - min, the measure that the limits are held to" \
  "# Early-to-late is late rise max - early rise min, late fall max the latest falling edge" \
  "# Sinks: register clock pins and macro clock pins, both in all, clock gates not included" \
  [format $::row_format clock sinks pins "late rise min" "late rise max" skew "early rise min" early-to-late \
    "late fall max" limit verdict]]

set failures 0
foreach clock_name [lsort [dict keys $limits]] {
  lassign [dict get $limits $clock_name] insertion_limit skew_limit
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    puts "CLOCK FAIL $clock_name: no such clock in the constraints"
    incr failures
    continue
  }

  # Sinks by kind, each arrival counted from its edge at the clock source. The
  # limits are held to the late-derated rising edge at the register and macro
  # clock pins, while the early rising and the late falling edges are given for
  # the chip's trees. all_registers leaves the clock gates out.
  lassign [$clock waveform] rise_edge fall_edge
  set rise_edge [sta::time_sta_ui $rise_edge]
  set fall_edge [sta::time_sta_ui $fall_edge]
  foreach kind {registers macros} {
    set late($kind) {}
    set early($kind) {}
    set fall($kind) {}
  }
  set sinks(macros) [expr {[dict exists $macro_pins $clock_name] ? [dict get $macro_pins $clock_name] : {}}]
  set sinks(registers) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $macro_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend sinks(registers) $pin
    }
  }
  foreach kind {registers macros} {
    foreach pin $sinks($kind) {
      set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_fall]]
      set measured 1
      foreach arrival $arrivals {
        if {![string is double -strict $arrival]} {
          set measured 0
        }
      }
      if {!$measured} {
        puts "CLOCK FAIL $clock_name: no arrival at [get_full_name $pin]"
        incr failures
        continue
      }
      lassign $arrivals late_rise early_rise late_fall
      lappend late($kind) [expr {$late_rise - $rise_edge}]
      lappend early($kind) [expr {$early_rise - $rise_edge}]
      lappend fall($kind) [expr {$late_fall - $fall_edge}]
    }
  }
  if {![llength $late(registers)]} {
    puts "CLOCK FAIL $clock_name: no register clock pin"
    incr failures
    continue
  }

  # Limits over all sinks
  set late(all) [concat $late(registers) $late(macros)]
  set early(all) [concat $early(registers) $early(macros)]
  set fall(all) [concat $fall(registers) $fall(macros)]
  lassign [span $late(all)] earliest latest
  set missed {}
  if {$corner eq "slow" && $insertion_limit ne "" && $latest > $insertion_limit} {
    lappend missed insertion
  }
  if {$latest - $earliest > $skew_limit} {
    lappend missed skew
  }
  set shown_limit [expr {$corner eq "slow" && $insertion_limit ne "" ? "$insertion_limit/$skew_limit" : "-/$skew_limit"}]
  set verdict [expr {[llength $missed] ? "FAIL ([join $missed {, }])" : "PASS"}]
  if {[llength $missed]} {
    incr failures
  }

  lappend lines [row $clock_name all $late(all) $early(all) $fall(all) $shown_limit $verdict]
  foreach kind {registers macros} {
    lappend lines [row $clock_name $kind $late($kind) $early($kind) $fall($kind) - -]
  }
}

foreach line $lines {
  puts $line
}

# The view, with its generator and run on the first line
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set source [file tail $::env(CLOCK_ODB)]
  if {$spef ne ""} {
    append source " with [file tail $spef]"
  }
  set stream [open $::env(CLOCK_REPORT).partial w]
  puts $stream "# Generated by make views (scripts/clock_report.tcl) from run $::env(CLOCK_RUN), $source, corner $corner, do not edit"
  puts $stream [join $lines \n]
  close $stream
  file rename -force $::env(CLOCK_REPORT).partial $::env(CLOCK_REPORT)
}

if {$failures} {
  puts "CLOCK REPORT FAILED: $failures misses"
  exit 1
}
puts "CLOCK REPORT PASSED"
