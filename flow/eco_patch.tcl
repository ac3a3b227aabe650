# Functional ECO stage on a routed database
#
# Applies the patch that scripts/eco_patch.py wrote (ECO_PATCH) to ECO_ODB
# inside an incremental global route, removes the cells that the patch left
# without a load, places the new cells with every other cell locked, and
# routes only the nets whose pins changed. The result is ECO_OUT, with fill
# and supply connections, ready for the final report.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Every cell and the pins of every net before the patch, to tell the new
# cells and the nets whose pins changed
set base_names [dict create]
foreach inst [$block getInsts] {
  dict set base_names [$inst getName] 1
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}
proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::base_names [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

remove_fillers
source $::env(FASTROUTE_TCL)
source flow/grt_pre.tcl
global_route -start_incremental

# Patch
source $::env(ECO_PATCH)
set added_names [dict create]
foreach inst $eco_added {
  dict set added_names [$inst getName] 1
}
puts "ECO: [llength $eco_added] cells added"

# Cells without a load. Registers, macros and clock cells are never removed.
proc drives_a_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

set removed {}
set candidates $eco_freed
while {[llength $candidates]} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $added_names $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [drives_a_load $inst]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } elseif {[$iterm isInputSignal]} {
        lappend eco_touched [$net getName]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend next [[$other getInst] getName]
          }
        }
      }
    }
    lappend removed "$name [$master getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  set candidates $next
}
puts "ECO: [llength $removed] cells removed"
foreach line $removed {
  puts "ECO removed: $line"
}
global_connect

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Timing of the new logic. The patch's cells come at the sizes that the
# patched RTL's synthesis gave them, before any repair, and one of them may
# drive what release 1.0.1's repaired cell drove (run x1: an AND2x2 on the
# lookup's accept net, 81.7 ps). Under the func constraints and placement
# parasitics, repair_timing may size, swap and buffer the new cells and the
# nets whose pins changed; every other cell and net is dont_touch, so the
# rest of the design stays as routed. The marks are cleared afterwards.
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set touchable_nets [dict create]
foreach name $eco_touched {
  dict set touchable_nets $name 1
}
set frozen_insts {}
set frozen_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $base_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && ![dict exists $touchable_nets $name]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
proc report_new_paths {label} {
  set pins {}
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  puts "ECO timing $label: [llength [new_cells]] new cells"
  report_checks -path_delay max -through $pins -group_path_count 3 -format end
  report_checks -path_delay max -through $pins -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -through $pins -group_path_count 3 -format end
}
report_new_paths before
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes 50 -verbose
detailed_placement
report_new_paths after
foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set repair_cells 0
foreach inst [new_cells] {
  if {![dict exists $added_names [$inst getName]]} {
    incr repair_cells
  }
  lassign [$inst getLocation] x y
  puts "ECO placed: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
puts "ECO: [llength [new_cells]] new cells, $repair_cells of them from the timing repair"

# Wires of every net whose pins changed: those the patch named and those
# whose pins differ from the start (the repair's)
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend eco_touched $name
  }
}
set rerouted 0
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
