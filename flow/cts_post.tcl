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
