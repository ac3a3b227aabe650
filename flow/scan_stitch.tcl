# Scan chains stitched by location, before the clock tree
#
# The chains follow the port plan of the constraints: the last scan port
# shifts on pclk, the eight before it two to a lane on its receive clock, and
# all others on clk_core. The flops that share a clock net, behind one clock
# gate or free-branch buffer, form a branch, and a chain takes each branch's
# flops one after another, so that most shift paths join flops of one branch,
# whose clocks arrive together, and few need hold buffers. The branches are
# cut into strips of equal flop count from west to east, one strip a chain,
# and each chain visits the branches of the west half of its strip going
# south and those of the east half coming back north, so that both of its
# ends lie near the scan pins on the north edge. Flops inside a synchronizer
# never end a chain, since their output would then reach a port.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set lane_chains_from [expr {$chain_count - 9}]
set chain_clocks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $lane_chains_from} {
    lappend chain_clocks clk_core
  } elseif {$chain < $chain_count - 1} {
    lappend chain_clocks rx_clk_[expr {($chain - $lane_chains_from) / 2}]
  } else {
    lappend chain_clocks pclk
  }
}

# Scan flops of each clock, with their centres
proc scan_flops_of {clock_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    # a branch's flops in one tile of 20 um form a piece, so that a bank
    # spread across the core is not walked from end to end
    set tile [expr {int([$box xMin] / (20.0 * $dbu))}],[expr {int([$box yMin] / (20.0 * $dbu))}]
    set branch [[[$inst findITerm CLK] getNet] getName]/$tile
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $branch]
  }
  return $flops
}

# Serpentine through bands of four rows, north to south or back
proc serpentine {flops direction} {
  set band_height 1.08
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
  }
  set band_keys [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set band_keys [lreverse $band_keys]
  }
  set order {}
  set eastward 1
  foreach key $band_keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc in_synchronizer {inst} {
  return [string match *_sync.* [$inst getName]]
}

# Pieces of branches with their centres
proc branch_pieces {flops} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [lindex $flop 3] $flop
  }
  set pieces {}
  dict for {branch piece} $members {
    set x 0.0
    set y 0.0
    foreach flop $piece {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    lappend pieces [list [expr {$x / [llength $piece]}] [expr {$y / [llength $piece]}] $piece]
  }
  return $pieces
}

# Cut a domain into chains
proc domain_chains {flops count} {
  # branches from west to east, each branch's flops together
  set ordered {}
  foreach piece [lsort -real -index 0 [branch_pieces $flops]] {
    lappend ordered {*}[lsort -real -index 1 [lindex $piece 2]]
  }
  set total [llength $ordered]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set pieces [lsort -real -index 0 [branch_pieces [lrange $ordered $first $last]]]
    set half [expr {[llength $pieces] / 2}]
    set chain {}
    foreach piece [lsort -real -decreasing -index 1 [lrange $pieces 0 [expr {$half - 1}]]] {
      lappend chain {*}[serpentine [lindex $piece 2] south]
    }
    foreach piece [lsort -real -index 1 [lrange $pieces $half end]] {
      lappend chain {*}[serpentine [lindex $piece 2] north]
    }

    # Move the nearest flop outside a synchronizer to the end
    set end [expr {[llength $chain] - 1}]
    if {[in_synchronizer [lindex $chain $end 0]]} {
      set swap $end
      while {$swap > 0 && [in_synchronizer [lindex $chain $swap 0]]} {
        incr swap -1
      }
      set moved [lindex $chain $swap]
      set chain [lreplace $chain $swap $swap]
      lappend chain $moved
    }
    lappend chains $chain
  }
  return $chains
}

# Port buffers take the master that the flow gave the other inputs
set port_buffer [[[lindex [[[$block findBTerm axi_arvalid] getNet] getITerms] 0] getInst] getMaster]

proc place_near_pin {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set chains_of [dict create]
foreach clock_name [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $clock_name]]
  dict set chains_of $clock_name [domain_chains [scan_flops_of $clock_name] $count]
}

set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $report [format "%-5s %-9s %6s %8s  %s" chain clock flops "wire um" "first flop -> last flop"]

set taken [dict create]
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock_name [lindex $chain_clocks $chain]
  dict incr taken $clock_name
  set index [dict get $taken $clock_name]
  set flops [lindex [dict get $chains_of $clock_name] [expr {$index - 1}]]

  # scan_in through a port buffer to the first SI
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $in_net
  place_near_pin $in_buffer $in_port
  set previous $in_net

  set length 0.0
  set last_x ""
  foreach flop $flops {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$last_x ne ""} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    incr stitched
  }

  # The RTL ties scan_out low: the tie cell gives way to a port buffer
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIELO* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_near_pin $out_buffer $out_port

  puts $report [format "%-5d %-9s %6d %8.0f  %s -> %s" $chain $clock_name [llength $flops] $length \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}

# Every scan flop must now be in a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $report "stitched $stitched of $scan_flops scan flops"
close $report
if {$stitched != $scan_flops} {
  error "scan stitch: [expr {$scan_flops - $stitched}] scan flops are in no chain"
}

global_connect
puts "Scan stitch: $stitched flops in $chain_count chains, report in 4_scan_chains.rpt"
