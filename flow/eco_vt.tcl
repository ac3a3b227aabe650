# Last ECO round: threshold-voltage swaps only, on the routed database
#
# After the ECO rounds have routed the block again, the final report's
# extraction can leave a few picoseconds of setup open (run r8e: -0.4 ps on
# two endpoints). A swap between the kit's LVT, RVT and SLVT flavours of a
# cell keeps its footprint and pins, so the route stands and only the GDS is
# written again. Reads ECO_ODB with ECO_SPEF at both corners and one mode's
# constraints (ECO_SDC), repairs setup with ECO_SETUP_MARGIN by swaps alone,
# checks that no instance moved or changed its footprint, and writes ECO_OUT.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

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

# Footprint of every instance before the swaps
set block [ord::get_db_block]
proc footprint {inst} {
  set master [$inst getMaster]
  return [list [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint $inst] [[$inst getMaster] getName]]
}

# Nets that have wires now, which must all keep them
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

# The resizer reports each swap to the global router, which must be set up
# for it: without it, the first swap crashed in GlobalRouter::addDirtyNet.
# The incremental global route is not ended, since ending it takes the wires
# off every net that a swapped cell touches (run r8f: two nets left open).
source $::env(FASTROUTE_TCL)
source flow/grt_pre.tcl
global_route -start_incremental
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_last_gasp \
  -match_cell_footprint -repair_tns 100 -verbose

foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    error "eco_vt: net [$net getName] lost its wires"
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_vt: new instance $name: only swaps are allowed here"
  }
  lassign [dict get $before $name] place master
  if {$place ne [footprint $inst]} {
    error "eco_vt: $name changed its place or footprint"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco_vt: instances were removed"
}
puts "ECO VT: $swapped instances swapped, none moved"

puts "ECO VT slack after"
report_slack_table stdout
write_db $::env(ECO_OUT)
