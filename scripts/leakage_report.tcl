# Leakage of the routed block at TT, by unit, by threshold voltage and in the
# macros
#
# Leakage does not depend on the workload, so no activity is read, and the
# state-dependent tables are weighted by OpenSTA's default probabilities.
# The macros' Liberty views are the kit's typical ones. Exits 1 if a placed
# cell has no Liberty view, since its leakage would silently count as zero.

foreach lib_file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}
read_db $::env(LEAKAGE_ODB)

set scene [sta::cmd_scene]
set failures 0
set by_unit [dict create]
set by_threshold [dict create]
set cells_by_threshold [dict create]
set macros 0.0
set macro_count 0
set total 0.0
set logic_cells 0

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[$cell liberty_cell] eq "NULL"} {
    puts "LEAKAGE FAIL: $name ($master) has no Liberty view"
    incr failures
    continue
  }
  set leakage [lindex [sta::instance_power $cell $scene] 2]
  set total [expr {$total + $leakage}]
  # the tree's upper levels and the port buffers count as the top level
  set unit [lindex [split $name /] 0]
  if {![string match u_* $unit] || [string first / $name] < 0} {
    set unit "top level"
  }
  set kind [expr {[string match fake* $master] ? "macros" : "cells"}]
  dict set by_unit $unit $kind [expr {[dict exists $by_unit $unit $kind] ? [dict get $by_unit $unit $kind] + $leakage : $leakage}]
  if {$kind eq "macros"} {
    set macros [expr {$macros + $leakage}]
    incr macro_count
    continue
  }
  incr logic_cells
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    puts "LEAKAGE FAIL: $master is of no known threshold voltage"
    incr failures
    continue
  }
  set threshold [dict get {SL SLVT L LVT R RVT} $suffix]
  dict set by_threshold $threshold [expr {[dict exists $by_threshold $threshold] ? [dict get $by_threshold $threshold] + $leakage : $leakage}]
  dict incr cells_by_threshold $threshold
}

if {$failures} {
  puts "LEAKAGE REPORT FAILED: $failures errors"
  exit 1
}
if {$total <= 0.0} {
  puts "LEAKAGE REPORT FAILED: no leakage found"
  exit 1
}

proc microwatts {watts} {
  return [format %.1f [expr {$watts * 1e6}]]
}

puts [format "%-12s %12s %12s %8s" unit "cells (uW)" "macros (uW)" share]
foreach unit [lsort [dict keys $by_unit]] {
  set cells [expr {[dict exists $by_unit $unit cells] ? [dict get $by_unit $unit cells] : 0.0}]
  set unit_macros [expr {[dict exists $by_unit $unit macros] ? [dict get $by_unit $unit macros] : 0.0}]
  puts [format "%-12s %12s %12s %7.1f%%" $unit [microwatts $cells] [microwatts $unit_macros] \
    [expr {100.0 * ($cells + $unit_macros) / $total}]]
}
set cell_total [expr {$total - $macros}]
puts [format "%-12s %12s %14s %8s" threshold "leakage (uW)" "of cells' (%)" cells]
foreach threshold {LVT RVT SLVT} {
  set value [expr {[dict exists $by_threshold $threshold] ? [dict get $by_threshold $threshold] : 0.0}]
  set count [expr {[dict exists $cells_by_threshold $threshold] ? [dict get $cells_by_threshold $threshold] : 0}]
  puts [format "%-12s %12s %13.1f%% %8d (%.1f%% of cells)" $threshold [microwatts $value] \
    [expr {100.0 * $value / $cell_total}] $count [expr {100.0 * $count / $logic_cells}]]
}
puts "cells [microwatts $cell_total] uW, $macro_count macros [microwatts $macros] uW"
puts "total leakage [microwatts $total] uW, eight copies [microwatts [expr {8 * $total}]] uW"
puts "LEAKAGE REPORT DONE"
