# Clock slew at the clock gates' CLK pins and the macros' clock pins, at TT
#
# Sign-off's clocks check reads the slew at the register clock pins only; its
# clock slew limit (60 ps at TT) is read here as holding at every clock pin,
# so this script reads the integrated clock gates' CLK pins and the SRAM
# macros' clock pins (clk, rclk and wclk). It loads the kit's
# TT libraries and the SRAMs' one view (ADDITIONAL_LIBS), the database with
# its trees built (GATE_SLEW_ODB), the flow's constraints with propagated
# clocks and the extracted parasitics (GATE_SLEW_SPEF). GATE_SLEW_CASE names
# a bad case sourced before timing. Prints the ten worst pins and exits 1 on
# any pin over the limit, on a gate without a slew, or with no gate at all.
# Run through the ORFS Makefile's run target.

set limit_ps 60.0

foreach name {GATE_SLEW_ODB GATE_SLEW_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "GATE SLEW FAIL: $name names no file"
    exit 1
  }
}
set tt_libs {}
foreach lib [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/*_TT_nldm_*.lib*]] {
  if {![string match *SRAM* $lib] && ![string match *FAKE* $lib]} {
    lappend tt_libs $lib
  }
}
if {![llength $tt_libs]} {
  puts "GATE SLEW FAIL: no TT library in $::env(PLATFORM_DIR)/lib/NLDM"
  exit 1
}
foreach lib [concat $tt_libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(GATE_SLEW_ODB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SLEW_SPEF)
if {[info exists ::env(GATE_SLEW_CASE)] && $::env(GATE_SLEW_CASE) ne ""} {
  source $::env(GATE_SLEW_CASE)
}

set rows {}
set failures 0
set gates 0
set macro_pins 0
foreach inst [get_cells -hierarchical *] {
  set ref [get_property $inst ref_name]
  if {[string match ICG* $ref]} {
    set pins [get_pins [get_full_name $inst]/CLK]
    incr gates
  } elseif {[string match fake* $ref]} {
    set pins [get_pins -quiet [get_full_name $inst]/*clk]
    incr macro_pins [llength $pins]
  } else {
    continue
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "GATE SLEW FAIL: no slew at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend rows [list $slew [get_full_name $pin]]
  }
}
if {!$gates || !$macro_pins} {
  puts "GATE SLEW FAIL: $gates clock gates and $macro_pins macro clock pins found, both wanted"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit_ps} {
    incr over
  }
}
puts [format "clock gates: %d, macro clock pins: %d, worst clock slew at TT %.1f ps, %d over %.0f ps" \
  $gates $macro_pins [lindex $rows 0 0] $over $limit_ps]
foreach row [lrange $rows 0 9] {
  puts [format "%8.1f ps  %s%s" {*}$row [expr {[lindex $row 0] > $limit_ps ? "  FAIL" : ""}]]
}
if {$over || $failures} {
  puts "GATE SLEW FAILED: $over pins over the limit, $failures without a slew"
  exit 1
}
puts "GATE SLEW PASSED"
