# Figures for the run records, shared by the tree, route and final hooks

# Setup at the slow corner and hold at both, per capture clock
proc report_slack_table {channel} {
  puts $channel [format "%-10s %-6s %-5s %10s %12s %8s" clock corner check "WNS (ps)" "TNS (ps)" failing]
  foreach {check scene} {max slow min slow min fast max fast} {
    foreach clock [all_clocks] {
      # Each search frees the paths of the one before, so the slack is read at once.
      set worst [find_timing_paths -path_delay $check -scenes $scene -to $clock -group_path_count 1]
      if {![llength $worst]} {
        puts $channel [format "%-10s %-6s %-5s %10s %12s %8s" [get_name $clock] $scene $check - - -]
        continue
      }
      set worst_slack ""
      foreach path_end $worst {
        if {$worst_slack eq "" || [$path_end slack] < $worst_slack} {
          set worst_slack [$path_end slack]
        }
      }
      set failing [find_timing_paths -path_delay $check -scenes $scene -to $clock -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set total 0.0
      foreach path_end $failing {
        set total [expr {$total + [$path_end slack]}]
      }
      puts $channel [format "%-10s %-6s %-5s %10.1f %12.1f %8d" [get_name $clock] $scene \
        [expr {$check eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst_slack] \
        [sta::time_sta_ui $total] [llength $failing]]
    }
  }
}

# Insertion and skew of every tree at both corners
proc report_tree_table {channel} {
  foreach scene {slow fast} {
    foreach clock [all_clocks] {
      puts $channel "== [get_name $clock] at $scene"
      sta::redirect_string_begin
      report_clock_latency -clocks $clock -scenes $scene -include_internal_latency -digits 1
      puts $channel [sta::redirect_string_end]
    }
  }
}

# Clock arrival at register and macro clock pins apart, worst corner (the
# slow one for the latest arrival)
proc report_sink_split {channel} {
  puts $channel [format "%-10s %-9s %6s %9s %9s %9s %9s" clock sinks count "min (ps)" "mean" "max" "spread"]
  foreach clock [all_clocks] {
    set arrivals(registers) {}
    set arrivals(macros) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
      lappend arrivals($kind) $arrival
    }
    foreach kind {registers macros} {
      set values $arrivals($kind)
      if {![llength $values]} {
        continue
      }
      set values [lsort -real $values]
      set total 0.0
      foreach value $values {
        set total [expr {$total + $value}]
      }
      puts $channel [format "%-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] $kind [llength $values] \
        [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
}

# Cells without taps, end caps and fill, flops, SLVT share and utilization
proc report_area_line {channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set buffers 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $cell_area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
  puts $channel [format "cells %d (no taps, end caps or fill), %d buffers, SLVT %.1f%%, cell area %.1f um2, utilization %.1f%%" \
    $cells $buffers [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * ($area + $macro_area) / $core_area}]]
}

proc report_all_figures {file_name} {
  puts "Figures into $file_name"
  set channel [open $file_name w]
  report_area_line $channel
  flush $channel
  puts $channel ""
  report_slack_table $channel
  flush $channel
  puts $channel ""
  report_sink_split $channel
  puts $channel ""
  report_tree_table $channel
  close $channel
  set channel [open $file_name r]
  puts [read $channel]
  close $channel
}
