# After the clock tree: macros on the register tree, constraints again, repair

set block [ord::get_db_block]

# Leaf buffers of a clock net's tree: the tree's buffers whose nets drive
# registers. Clock gates are not crossed, since their outputs are other clocks.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [$iterm isInputSignal]} {
        # the tree's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set drives_registers 1
      }
    }
    if {$drives_registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

set leaves_of [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [tree_leaves $root]
  }

  # nearest leaf to the macro's clock pin
  set box [$iterm getBBox]
  set best $root
  set best_distance ""
  foreach leaf [dict get $leaves_of $net_name] {
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Macro clock %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [expr {$best_distance eq "" ? 0 : $best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
