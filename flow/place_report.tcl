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
  set ends [list [get_full_name [[lindex $pins 0] instance]] [get_full_name [[lindex $pins end] instance]]]
  set logic {}
  set all {}
  foreach pin $pins {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [get_full_name $inst] in $ends} {
      continue
    }
    lappend all [get_full_name $inst]
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      lappend logic [get_full_name $inst]
    }
  }
  return [list [llength [lsort -unique $logic]] [llength [lsort -unique $all]]]
}

set area_text [report_design_area]
say $report "Placed design: [sta::network_leaf_instance_count] instances"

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
    set start [lindex [[$path_end path] pins] end]
    say $report [format "%-9s %8.1f ps  depth %2d (%2d with buffers)  %s -> %s" [get_name $clock] \
      [sta::time_sta_ui [$path_end slack]] $depth $cells [get_full_name $start] [get_full_name [$path_end pin]]]
  }
}

close $report
