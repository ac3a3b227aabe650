# After the clock tree: macros on the register tree, constraints again, repair

set block [ord::get_db_block]

# Each macro's clock pins hang on the tree at the gates' level: a buffer near
# the macro, fed from the top-level tree net nearest to it (a net that drives
# clock gates or free-branch buffers), stands in for the gate and leaf
# levels of the registers. On a leaf net instead, the macros were clocked 40
# ps after the latest register.
proc gate_level_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set feeds_gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match *_free_* [$inst getName]]} {
        set feeds_gates 1
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    if {$feeds_gates} {
      lappend found $net
    }
  }
  return $found
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set nets_of [dict create]
set macro_nets [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[dict exists $macro_nets $inst_name]} {
    $iterm connect [dict get $macro_nets $inst_name]
    continue
  }
  if {![dict exists $nets_of $net_name]} {
    dict set nets_of $net_name [gate_level_nets [$block findNet $net_name]]
  }

  # nearest gate-level net to the macro's clock pin
  set box [$iterm getBBox]
  set best [$block findNet $net_name]
  set best_distance ""
  foreach net [dict get $nets_of $net_name] {
    lassign [net_driver_location $net] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # the macro's own buffer beside its clock pin, legalized below
  set buffer [odb::dbInst_create $block $macro_buffer "${inst_name}_clock_buffer"]
  set buffered [odb::dbNet_create $block "${inst_name}_clock"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  set x [expr {max([$core xMin], min([$core xMax] - [$macro_buffer getWidth], [$box xMin] - 2 * $row_height))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$macro_buffer getHeight], [$box yMin]))}]
  $buffer setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $buffer setPlacementStatus PLACED
  dict set macro_nets $inst_name $buffered
  puts [format "Macro clock %s/%s on %s through its buffer, %.1f um from the net's driver" $inst_name $pin_name \
    [$best getName] [expr {$best_distance eq "" ? 0 : $best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Each leaf buffer of the tree to its sinks' centroid. The tree builder
# leaves a leaf buffer near its branch point, and where a gate's registers lie
# on both sides of a WCB macro, the buffer stood on the far side of the macro
# from its nine sinks: the router took the leaf wire round the macro's end on
# M3 and M4, and run r8's sign-off read 70.0 ps of clock slew at TT on those
# sinks (10.5 ps at the buffer's output). Run r10's tree had 298 leaf buffers
# over 10 um from their sinks' centroid; moved there, the placed estimate of
# clk_core's latency at SS changed by under 1 ps (mean +0.9, max -0.4).
proc move_leaf_buffers {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master] || [[$inst getMaster] isBlock]} {
        set leaf 0
        break
      }
      lappend sinks $inst
    }
    if {!$leaf || $driver eq "" || [llength $sinks] == 0 || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      set box [$sink getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set center_x [expr {$sum_x / [llength $sinks]}]
    set center_y [expr {$sum_y / [llength $sinks]}]
    set box [$driver getBBox]
    set distance [expr {(abs($center_x - ([$box xMin] + [$box xMax]) / 2) + \
      abs($center_y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    if {$distance <= $limit_um} {
      continue
    }
    set master [$driver getMaster]
    $driver setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
    incr moved
  }
  return $moved
}
puts "Leaf buffers moved to their sinks' centroid: [move_leaf_buffers $block 10]"
detailed_placement

# Port budgets count from the built tree
set ::clock_tree_built 1
puts "Constraints again from $::env(TREE_SDC_FILE)"
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

source flow/route_figures.tcl
estimate_parasitics -placement
report_all_figures $::env(REPORTS_DIR)/4_cts_before_repair.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_all_figures $::env(REPORTS_DIR)/4_cts_figures.rpt
