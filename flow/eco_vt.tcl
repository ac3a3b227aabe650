# Last ECO round: threshold-voltage swaps only, on the routed database
#
# After the ECO rounds have routed the block again, the final report's
# extraction can leave a few picoseconds of setup open (run r8e: -0.4 ps on
# two endpoints). A swap between the kit's LVT, RVT and SLVT flavours of a
# cell keeps its footprint and pins, so the route stands and only the GDS is
# written again.
#
# ECO_VT_STEP = choose reads ECO_ODB with ECO_SPEF at both corners and one
# mode's constraints (ECO_SDC), repairs setup with ECO_SETUP_MARGIN by swaps
# alone, and writes the swaps into ECO_SWAPS. Its database is not kept: the
# resizer's swaps took the wires off the swapped cells' nets (run r8f).
# ECO_VT_STEP = apply reads ECO_ODB again, makes those swaps with odb alone,
# checks that no instance moved or changed its footprint and that every net
# keeps its wires, and writes ECO_OUT.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set step $::env(ECO_VT_STEP)
if {$step ni {choose apply}} {
  error "eco_vt: ECO_VT_STEP must be choose or apply, not '$step'"
}

# The global router hears of every swap, and must be set up for it: without
# it, the first swap crashed in GlobalRouter::addDirtyNet. Its incremental
# route is never ended, since that reroutes the touched nets.
source $::env(FASTROUTE_TCL)
source flow/grt_pre.tcl
global_route -start_incremental

proc footprint {inst} {
  set master [$inst getMaster]
  return [list [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
}

if {$step eq "choose"} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  if {![file exists $::env(ECO_SPEF)]} {
    error "eco_vt: no parasitics at $::env(ECO_SPEF)"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set_dont_use $::env(DONT_USE_CELLS)
  source flow/route_figures.tcl
  puts "ECO VT slack before"
  report_slack_table stdout

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
  repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_last_gasp \
    -match_cell_footprint -repair_tns 100 -verbose
  puts "ECO VT slack after"
  report_slack_table stdout

  # An SLVT cell's inputs load their net more than its LVT twin's, so a swap
  # can take a net over the slew limit (run r17: an AO22 input at 327.7 ps
  # against 320 ps, driven by an LVT BUFx2). The driver of each such net
  # takes the SLVT flavour of its own footprint.
  with_output_to_variable slews { report_check_types -max_slew -violators }
  foreach line [split $slews \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      error "eco_vt: slew over its limit at $pin_name, and its driver [get_full_name $cell] is a $master"
    }
    replace_cell $cell $faster
    puts "ECO VT slew: $pin_name over its limit, driver [get_full_name $cell] from $master to $faster"
  }
  with_output_to_variable slews { report_check_types -max_slew -violators }
  if {[regexp {VIOLATED} $slews]} {
    puts $slews
    error "eco_vt: slew still over its limit after the driver swaps"
  }
  report_slack_table stdout

  set stream [open $::env(ECO_SWAPS) w]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco_vt: new instance $name: only swaps are allowed here"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
      puts $stream [list $name [dict get $before $name] $master]
      incr swapped
    }
  }
  close $stream
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco_vt: instances were removed"
  }
  puts "ECO VT: $swapped swaps chosen, in $::env(ECO_SWAPS)"
  exit
}

# apply
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
}
set stream [open $::env(ECO_SWAPS)]
set swaps [split [string trim [read $stream]] \n]
close $stream
set swapped 0
foreach swap $swaps {
  if {$swap eq ""} {
    continue
  }
  lassign $swap name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco_vt: $name is not a $from"
  }
  set place [footprint $inst]
  if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
    error "eco_vt: $name could not become a $to"
  }
  if {$place ne [footprint $inst]} {
    error "eco_vt: $name changed its place or footprint"
  }
  incr swapped
}
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    error "eco_vt: net [$net getName] lost its wires"
  }
}
puts "ECO VT: $swapped instances swapped, none moved, every wired net keeps its wires"
write_db $::env(ECO_OUT)
