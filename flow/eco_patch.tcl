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
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $eco_added {
  lassign [$inst getLocation] x y
  puts "ECO placed: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Wires of every net whose pins changed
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
