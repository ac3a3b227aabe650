# Placed timing and area, for the run records and the RTL engineers
#
# Setup at the slow corner and hold at the fast one, per capture clock, with
# ideal clocks, and the worst setup paths of each clock with their logic
# depth. Written to the reports folder as 3_place_timing.rpt.

estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]

proc say {channel text} {
  puts $channel $text
  puts $text
}

# Cells between the launching and the capturing register or port, without
# and with buffers and inverters
proc logic_depth {path_end} {
  set pins [[$path_end path] pins]
  set ends {}
  foreach pin [list [lindex $pins 0] [lindex $pins end]] {
    if {[$pin instance] ne "NULL"} {
      lappend ends [get_full_name [$pin instance]]
    }
  }
  set logic {}
  set all {}
  foreach pin $pins {
    # ports have no instance
    set inst [$pin instance]
    if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL" || [get_full_name $inst] in $ends} {
      continue
    }
    set cell [$inst liberty_cell]
    lappend all [get_full_name $inst]
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      lappend logic [get_full_name $inst]
    }
  }
  return [list [llength [lsort -unique $logic]] [llength [lsort -unique $all]]]
}

# Cells without taps and end caps, flops, SLVT share and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
say $report [format "Placed design: %d cells (no taps or end caps), %d flops, %d SLVT (%.1f%%)" \
  $cells $flops $slvt [expr {100.0 * $slvt / $cells}]]
say $report [format "Cell area %.1f um2, macro area %.1f um2, utilization %.1f%% of %.1f um2" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]

foreach {check scene} {max slow min fast} {
  say $report ""
  say $report [format "%-10s %-6s %10s %12s %10s" clock corner "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay $check -scenes $scene -to $clock \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end $ends {
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      say $report [format "%-10s %-6s %10s %12s %10s" $name $scene - - -]
      continue
    }
    say $report [format "%-10s %-6s %10.1f %12.1f %10d" $name $scene \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  }
}

say $report ""
say $report "Worst setup paths at the slow corner, 20 endpoints a clock"
foreach clock [all_clocks] {
  set ends [find_timing_paths -path_delay max -scenes slow -to $clock \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    lassign [logic_depth $path_end] depth cells
    set start [lindex [[[$path_end path] start_path] pins] 0]
    say $report [format "%-9s %8.1f ps  depth %2d (%2d with buffers)  %s -> %s" [get_name $clock] \
      [sta::time_sta_ui [$path_end slack]] $depth $cells [get_full_name $start] [get_full_name [$path_end pin]]]
  }
}

close $report

# The worst setup path of each clock in full, for the run records
set paths_file $::env(REPORTS_DIR)/3_place_paths.rpt
file delete -force $paths_file
foreach clock [all_clocks] {
  report_checks -path_delay max -scenes slow -to $clock -group_path_count 1 \
    -format full_clock -fields {fanout cap slew} -digits 1 >> $paths_file
}
