# Cell count of the synthesized netlist, total, flops and by unit
#
# A unit is the top-level instance that a cell's name starts with. Cells of
# modules that synthesis flattened into the top count under "top".

read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

array set unit_cells {}
array set unit_flops {}
set cells 0
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  set unit top
  regexp {^([^/]+)/} [$inst getName] -> unit
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_flops($unit) 0
  }

  incr cells
  incr unit_cells($unit)
  set cell_area [expr {$cell_area + $area}]
  if {[string match ICG* [$master getName]]} {
    incr gates
  } elseif {[$master isSequential]} {
    incr flops
    incr unit_flops($unit)
  }
}

set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-28s %8s %8s" unit cells flops]
  foreach unit [lsort [array names unit_cells]] {
    puts $channel [format "%-28s %8d %8d" $unit $unit_cells($unit) $unit_flops($unit)]
  }
  puts $channel [format "%-28s %8d %8d" total $cells $flops]
  puts $channel "clock gates $gates, macros $macros"
  puts $channel [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
}
close $report
