# Gray pointer buses of the elastic buffers, at one corner
#
# Reads a database with its clock trees built (GRAY_ODB), the flow's
# constraints and, where given, that corner's SPEF (GRAY_SPEF); without it the
# wires are estimated from placement. Each lane has two buses: its write
# pointer into clk_core (u_write_pointer_sync) and its read pointer back into
# its receive clock (u_read_pointer_sync). For every bit, the datapath delay
# runs from the launching register's clock pin to the first synchronizer
# stage's D pin (latest arrival at D less the clock's arrival at the launching
# register). The bus's bit-to-bit skew is the spread of D arrivals over its
# bits, clock latency included: latest late arrival less earliest early one.
# The limits are the specification's: 1,000 ps of datapath and 300 ps of skew.
# GRAY_CASE names a Tcl file sourced after the parasitics, for the bad inputs
# of tests/cases. Prints a row a bus and exits 1 on any miss or on any bus
# that is not found whole.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRAY_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
  puts "GRAY FAIL: load exactly one corner, slow or fast, not '$corner'"
  exit 1
}
if {[info exists ::env(GRAY_SPEF)] && $::env(GRAY_SPEF) ne ""} {
  read_spef $::env(GRAY_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set pointer_bits 5
set datapath_limit 1000.0
set skew_limit 300.0
set failures 0

# A cell's pin by its library name
proc pin_named {cell name} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# First synchronizer stages of the pointer buses, by lane, synchronizer and bit
set first_stages [dict create]
foreach cell [all_registers -cells] {
  if {[regexp {^u_lane([0-3])/(u_(?:write|read)_pointer_sync)\.first_stage\\?\[([0-9]+)\\?\]} \
      [get_full_name $cell] -> lane sync bit]} {
    dict lappend first_stages "$lane $sync $bit" $cell
  }
}

# The first stage's D pins of one synchronizer, in bit order
proc first_stage_pins {lane sync} {
  set pins {}
  for {set bit 0} {$bit < $::pointer_bits} {incr bit} {
    if {![dict exists $::first_stages "$lane $sync $bit"]} {
      return ""
    }
    set cells [dict get $::first_stages "$lane $sync $bit"]
    if {[llength $cells] != 1} {
      return ""
    }
    set pin [pin_named [lindex $cells 0] D]
    if {$pin eq ""} {
      return ""
    }
    lappend pins $pin
  }
  return $pins
}

# The clock pin of the register that launches a pin's data, through buffers
# and inverters only; empty where other logic or no register drives it
proc launch_clock_pins {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set clock_pin [pin_named $cell CLK]
    if {$clock_pin ne ""} {
      return [list $clock_pin]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return {}
    }
    set pin $inputs
  }
  return {}
}

proc worst {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${kind}_$edge]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

if {[info exists ::env(GRAY_CASE)] && $::env(GRAY_CASE) ne ""} {
  source $::env(GRAY_CASE)
}

puts [format "%-22s %-6s %5s %14s %10s %10s %s" bus corner bits "datapath (ps)" "skew (ps)" "limit" verdict]

foreach lane {0 1 2 3} {
  foreach {direction sync} {write u_write_pointer_sync read u_read_pointer_sync} {
    set bus "lane $lane $direction pointer"
    set pins [first_stage_pins $lane $sync]
    if {[llength $pins] != $pointer_bits} {
      puts "GRAY FAIL $bus: the $pointer_bits first-stage D pins of u_lane$lane/$sync are not all found"
      incr failures
      continue
    }
    set datapath 0.0
    set latest ""
    set earliest ""
    set broken 0
    foreach pin $pins {
      set clock_pins [launch_clock_pins $pin]
      set late [worst $pin max]
      set early [worst $pin min]
      if {[llength $clock_pins] != 1 || $late eq "" || $early eq ""} {
        puts "GRAY FAIL $bus: [get_full_name $pin] is not driven from one register through buffers alone, or has no arrival"
        set broken 1
        break
      }
      set launch_clock [get_property [lindex $clock_pins 0] arrival_max_rise]
      if {![string is double -strict $launch_clock]} {
        puts "GRAY FAIL $bus: no clock arrival at [get_full_name [lindex $clock_pins 0]]"
        set broken 1
        break
      }
      set datapath [expr {max($datapath, $late - $launch_clock)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    }
    if {$broken} {
      incr failures
      continue
    }
    set skew [expr {$latest - $earliest}]
    set missed {}
    if {$datapath > $datapath_limit} {
      lappend missed datapath
    }
    if {$skew > $skew_limit} {
      lappend missed skew
    }
    if {[llength $missed]} {
      incr failures
    }
    puts [format "%-22s %-6s %5d %14.1f %10.1f %10s %s" $bus $corner [llength $pins] $datapath $skew \
      "1000 / 300" [expr {[llength $missed] ? "FAIL ([join $missed {, }])" : "PASS"}]]
  }
}

if {$failures} {
  puts "GRAY REPORT FAILED: $failures misses"
  exit 1
}
puts "GRAY REPORT PASSED"
