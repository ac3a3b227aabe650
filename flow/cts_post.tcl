# After the clock tree: macros on the register tree, constraints again, repair

set block [ord::get_db_block]

# Each macro's clock pins hang on the tree at the gates' level: a buffer near
# the macro, fed from the top-level tree net nearest to it (a net that drives
# clock gates or free-branch buffers), stands in for the gate and leaf
# levels of the registers. On a leaf net instead, the macros were clocked 40
# ps after the latest register. Each clock pin has a buffer of its own: the
# WCB register files have two (rclk and wclk, 25 fF each), and one BUFx4 for
# both gave them 73.5 ps of clock slew at TT in run r12 (the other macros'
# single pins: 38.7 ps at most).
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
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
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
  set buffer [odb::dbInst_create $block $macro_buffer "${inst_name}_${pin_name}_clock_buffer"]
  set buffered [odb::dbNet_create $block "${inst_name}_${pin_name}_clock"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  set x [expr {max([$core xMin], min([$core xMax] - [$macro_buffer getWidth], [$box xMin] - 2 * $row_height))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$macro_buffer getHeight], [$box yMin]))}]
  $buffer setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock %s/%s on %s through its buffer, %.1f um from the net's driver" $inst_name $pin_name \
    [$best getName] [expr {$best_distance eq "" ? 0 : $best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Overloaded gate-level leaves split. The tree builder's clusters of clock
# gates keep to neither its size limit of 20 nor its diameter: run r11's
# tree had leaf buffers (BUFx12) driving 22, 26, 28 and 30 gates, whose CLK
# pins read up to 90.0 ps of slew at TT, and behind the one with 22, 56.7 ps
# of delay at SS made clk_core's latest sinks (352.4 ps against 350). Each
# leaf buffer that drives clock gates, free-branch or macro buffers and has
# more than CTS_GATE_LEAF_MAX loads (16) is cloned: its loads are cut in two
# at the median of their longer spread, again until no part is over the
# limit, and each buffer stands at its part's centroid, fed from the
# original's input net.
proc gate_leaf_loads {net} {
  set driver ""
  set loads {}
  set gate_level 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]] || [$master isBlock]} {
        set gate_level 1
      }
    }
  }
  if {$driver eq "" || !$gate_level || ![string match clkbuf_* [$driver getName]]} {
    return {}
  }
  return [list $driver $loads]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_in_parts {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lappend points [concat [iterm_center $iterm] [list $iterm]]
  }
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lindex $p 2}]
  set second [lmap p [lrange $sorted $half end] {lindex $p 2}]
  return [concat [split_in_parts $first $limit] [split_in_parts $second $limit]]
}

proc place_at_centroid {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc split_gate_leaves {block limit} {
  set added 0
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set found [gate_leaf_loads $net]
    if {[llength $found] && [llength [lindex $found 1]] > $limit} {
      lappend targets [list $net {*}$found]
    }
  }
  foreach target $targets {
    lassign $target net driver loads
    set master [$driver getMaster]
    set input_net [[$driver findITerm A] getNet]
    set parts [split_in_parts $loads $limit]
    place_at_centroid $driver [lindex $parts 0]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master "[$driver getName]_split_$index"]
      set clone_net [odb::dbNet_create $block "[$net getName]_split_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect $input_net
      [$clone findITerm Y] connect $clone_net
      foreach iterm $part {
        $iterm connect $clone_net
      }
      place_at_centroid $clone $part
      incr added
    }
    puts [format "Gate-level leaf %s split: %d loads in parts of %s" [$driver getName] [llength $loads] \
      [join [lmap part $parts {llength $part}] ", "]]
  }
  return $added
}
set gate_leaf_max [expr {[info exists ::env(CTS_GATE_LEAF_MAX)] ? $::env(CTS_GATE_LEAF_MAX) : 16}]
puts "Gate-level leaf buffers added by splitting (more than $gate_leaf_max loads): [split_gate_leaves $block $gate_leaf_max]"

# Leaf buffers across a macro from their sinks, moved to the sinks' centroid.
# The tree builder leaves a leaf buffer near its branch point, and where a
# gate's registers lie on both sides of a WCB macro, the buffer stood on the
# far side of the macro from its nine sinks: the router took the leaf wire
# round the macro's end on M3 and M4, and run r8's sign-off read 70.0 ps of
# clock slew at TT on those sinks (10.5 ps at the buffer's output).
# CTS_LEAF_MOVE selects the leaves: "macro" moves those whose straight line
# from the buffer to the sinks' centroid crosses a macro, "all" every leaf
# buffer over 10 um from that centroid, "none" none.
proc segment_crosses {x0 y0 x1 y1 boxes} {
  set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / 500))}]
  for {set i 0} {$i <= $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        return 1
      }
    }
  }
  return 0
}

proc move_leaf_buffers {block mode limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach net [$block getNets] {
    if {$mode eq "none" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set dummies {}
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
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } else {
        lappend sinks $inst
      }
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
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / double($dbu)}]
    if {$distance <= $limit_um} {
      continue
    }
    if {$mode eq "macro" && ![segment_crosses $driver_x $driver_y $center_x $center_y $macro_boxes]} {
      continue
    }
    set master [$driver getMaster]
    set old_location [$driver getLocation]
    $driver setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
    # the tree builder's dummy loads on the net go with their buffer: left
    # behind, each kept a wire across the macro
    set new_location [$driver getLocation]
    foreach load $dummies {
      set location [$load getLocation]
      $load setLocation [expr {[lindex $location 0] + [lindex $new_location 0] - [lindex $old_location 0]}] \
        [expr {[lindex $location 1] + [lindex $new_location 1] - [lindex $old_location 1]}]
    }
    puts [format "Leaf buffer %s moved %.1f um to its %d sinks' centroid" [$driver getName] $distance [llength $sinks]]
    incr moved
  }
  return $moved
}
set leaf_move [expr {[info exists ::env(CTS_LEAF_MOVE)] ? $::env(CTS_LEAF_MOVE) : "macro"}]
puts "Leaf buffers moved to their sinks' centroid ($leaf_move): [move_leaf_buffers $block $leaf_move 10]"
detailed_placement

# Register sinks across a macro from their leaf buffer. The tree builder's
# clusters keep neither their diameter nor the macros: on run r12's tree,
# u_wcb/g_entry[24]'s mask leaf buffer stood west of both WCB macros with six
# of its sinks, and its seventh flop lay east of them, 39 um away. Either
# L-shaped route from the buffer to that flop crossed a macro, the router
# took the wire round the macros' end, and sign-off read 69.5 ps of clock
# slew at TT on that flop (the only register clock pin over 60 ps), which was
# also clk_core's latest sink (340.9 ps at SS, 80.7 ps of skew). Each
# register sink whose both L-shaped routes from its leaf buffer cross a macro
# moves to the nearest other leaf net fed from the same net (the same gate's
# tree, so the same clock and enable), whose buffer reaches it within
# CTS_SINK_REACH um (25, the clusters' diameter) without crossing a macro;
# the sinks that no such leaf takes get a copy of their leaf buffer at their
# centroid, fed from the same net, one copy for the sinks of each side.
proc box_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc route_crosses {from to boxes} {
  # 1 when both L-shaped routes between the two points cross a macro
  lassign $from x0 y0
  lassign $to x1 y1
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    set hit 0
    foreach segment [list [list $x0 $y0 $cx $cy] [list $cx $cy $x1 $y1]] {
      lassign $segment sx sy ex ey
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {max($sx, $ex) > $bx0 && min($sx, $ex) < $bx1 && max($sy, $ey) > $by0 && min($sy, $ey) < $by1} {
          set hit 1
        }
      }
    }
    if {!$hit} {
      return 0
    }
  }
  return 1
}

proc register_leaf_nets {block} {
  # leaf net -> {driver {register clock iterms}} for every clock net that
  # drives registers only, from a tree buffer
  set leaves [dict create]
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
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
        set leaf 0
        break
      }
      if {[$master isSequential]} {
        lappend sinks $iterm
      }
    }
    if {$leaf && $driver ne "" && [llength $sinks] && [string match clkbuf_* [$driver getName]]} {
      dict set leaves $net [list $driver $sinks]
    }
  }
  return $leaves
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mend_crossing_sinks {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set leaves [register_leaf_nets $block]
  # the leaf nets fed from each net
  set fed [dict create]
  dict for {net item} $leaves {
    set feed [[[lindex $item 0] findITerm A] getNet]
    if {$feed ne "NULL"} {
      dict lappend fed $feed $net
    }
  }
  set moved 0
  set copies 0
  dict for {net item} $leaves {
    lassign $item driver sinks
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set origin [box_center $driver]
    set orphans {}
    foreach iterm $sinks {
      set point [box_center [$iterm getInst]]
      if {![route_crosses $origin $point $boxes]} {
        continue
      }
      set best ""
      set best_distance ""
      foreach sibling [dict get $fed $input] {
        if {$sibling eq $net} {
          continue
        }
        set other [box_center [lindex [dict get $leaves $sibling] 0]]
        set distance [manhattan $other $point]
        if {$distance <= $reach && ![route_crosses $other $point $boxes] && \
            ($best eq "" || $distance < $best_distance)} {
          set best $sibling
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm connect $best
        puts [format "Crossing sink %s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
          [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
        incr moved
      } else {
        lappend orphans $iterm
      }
    }
    # the rest by side: a copy of the leaf buffer for each group of sinks
    # that no route from an earlier group's copy reaches without a macro; a
    # buffer across from all its sinks moves to the first group instead
    set index 0
    set keep_driver [expr {[llength $orphans] < [llength $sinks]}]
    while {[llength $orphans]} {
      set seed [box_center [[lindex $orphans 0] getInst]]
      set group {}
      set rest {}
      foreach iterm $orphans {
        if {[route_crosses $seed [box_center [$iterm getInst]] $boxes]} {
          lappend rest $iterm
        } else {
          lappend group $iterm
        }
      }
      if {!$keep_driver} {
        place_at_centroid $driver $group
        puts [format "Crossing sinks of %s: its buffer moved to %d of them" [$net getName] [llength $group]]
        set keep_driver 1
        set orphans $rest
        continue
      }
      incr index
      set master [$driver getMaster]
      set copy [odb::dbInst_create $block $master "[$driver getName]_side_$index"]
      set copy_net [odb::dbNet_create $block "[$net getName]_side_$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach iterm $group {
        $iterm connect $copy_net
      }
      place_at_centroid $copy $group
      puts [format "Crossing sinks of %s: %d on a copy of its buffer, %s" [$net getName] [llength $group] [$copy getName]]
      incr copies
      set orphans $rest
    }
  }
  return [list $moved $copies]
}
set sink_reach [expr {[info exists ::env(CTS_SINK_REACH)] ? $::env(CTS_SINK_REACH) : 25}]
lassign [mend_crossing_sinks $block $sink_reach] crossing_moved crossing_copies
puts "Register sinks across a macro from their leaf buffer: $crossing_moved moved to another leaf, $crossing_copies buffer copies"

detailed_placement

# Port budgets count from the built tree
set ::clock_tree_built 1
puts "Constraints again from $::env(TREE_SDC_FILE)"
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

source flow/route_figures.tcl
estimate_parasitics -placement

# Early gates delayed. The tree builder takes each gate as one sink, and
# hangs a few of them on a trunk net beside the leaf buffers: run r11n's
# u_rob/g_ticket[20] gate clocked its 12 flops at 241 ps, 22 ps before any
# other register, and clk_core's sinks spread 100.4 ps against 80. Each
# gate, free branch or macro buffer whose sinks arrive more than
# CTS_EARLY_LIMIT ps (70, 10 below the specification's 80) before the
# clock's latest sink gets a leaf buffer in front of its clock input, one a
# round, for three rounds at most.
proc clock_entry {pin} {
  # the clock input of the gate, free-branch buffer or macro buffer above a
  # sink's clock pin
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $candidate name] in {CLK A}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    if {[string match ICG* [get_property $cell ref_name]] || [string match *_free_* $name] || \
        [string match *_clock_buffer $name]} {
      return $input
    }
    if {![string match clkbuf_* $name]} {
      return ""
    }
    set pin $input
  }
  return ""
}

proc delay_early_gates {limit_ps} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set inserted 0
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && [string is double $arrival]} {
        lappend arrivals [list $arrival $pin]
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    set latest [lindex [lsort -real -index 0 $arrivals] end 0]
    set entries [dict create]
    foreach item $arrivals {
      lassign $item arrival pin
      if {$arrival >= $latest - $limit_ps} {
        continue
      }
      set input [clock_entry $pin]
      if {$input ne ""} {
        dict set entries [get_full_name $input] $input
      }
    }
    dict for {name input} $entries {
      # a leaf buffer between the entry's clock input and its net, in odb
      set iterm [sta::sta_to_db_pin $input]
      set entry [$iterm getInst]
      set net [$iterm getNet]
      set index [incr ::early_buffer_count]
      set buffer [odb::dbInst_create $block $buffer_master "clk_early_buffer_$index"]
      set buffered [odb::dbNet_create $block "clk_early_net_$index"]
      $buffered setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      $iterm connect $buffered
      set location [$entry getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      puts [format "Early gate %s (%s): a leaf buffer in front, latest sink %.1f ps" $name [get_name $clock] $latest]
      incr inserted
    }
  }
  return $inserted
}
set ::early_buffer_count 0
set early_limit [expr {[info exists ::env(CTS_EARLY_LIMIT)] ? $::env(CTS_EARLY_LIMIT) : 70}]
for {set round 1} {$round <= 3} {incr round} {
  set count [delay_early_gates $early_limit]
  puts "Early gates, round $round: $count buffers"
  if {$count == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_all_figures $::env(REPORTS_DIR)/4_cts_before_repair.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_all_figures $::env(REPORTS_DIR)/4_cts_figures.rpt
