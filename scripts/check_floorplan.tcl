# Floorplan and scan targets of a placed Maia-MMB
#
# Holds a placed database (CHECK_ODB) and the flow's settings to the plan:
# outline and utilization, keep-outs, pin edges, macro places and
# orientations, the scan flop swap and chains so far, and the routing layers.
# Run through the ORFS Makefile's run target, which gives it the flow's
# settings. Prints one line a check and exits 1 on any miss.

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Flow settings

check max_routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), M7 wanted"
check min_routing_layer [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), M2 wanted"
check corners [expr {$::env(CORNERS) eq "slow fast"}] "CORNERS '$::env(CORNERS)', 'slow fast' wanted"
check flop_vt [expr {[lindex $::env(ASAP7_USE_VT) 0] eq "LVT"}] "ASAP7_USE_VT '$::env(ASAP7_USE_VT)', LVT first wanted"
check dont_use_dffhq [expr {"DFFHQx4_ASAP7_75t_*" in $::env(DONT_USE_CELLS)}] "DFFHQx4 in DONT_USE_CELLS"

# Outline and utilization
#
# The outline is sized so that the synthesized cells and the macros fill 52%
# of the core, at 1.4:1 with the long side east to west.

set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
check aspect_ratio [expr {$aspect >= 1.35 && $aspect <= 1.45}] [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

set synth_report $::env(REPORTS_DIR)/synth_cells.txt
if {[file exists $synth_report]} {
  set text [read [set channel [open $synth_report]]]
  close $channel
  regexp {cell area ([0-9.]+) um2, macro area ([0-9.]+) um2} $text -> synth_cell_area synth_macro_area
  set sizing [expr {100.0 * ($synth_cell_area + $synth_macro_area) / $core_area}]
  check sizing_utilization [expr {$sizing >= 50.0 && $sizing <= 54.0}] [format "synthesized cells and macros fill %.1f%% of the core, 52%% wanted" $sizing]
} else {
  check sizing_utilization 0 "$synth_report is missing"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check placed_utilization [expr {$placed <= 70.0}] [format "cells and macros fill %.1f%% of the core, at most 70%% wanted" $placed]

# SLVT share: at most 25% of the standard cells, taps and fill left out
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
check slvt_share [expr {$logic_cells > 0 && $slvt_share <= 25.0}] [format "%d of %d cells SLVT, %.1f%%, at most 25%% wanted" $slvt_cells $logic_cells $slvt_share]

# Macros
#
# Each pair is mirrored, MY on the west and R0 on the east, with about 14 um of
# pin channel between them.

proc macro {pattern} {
  global macros
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set names {data0 data1 data2 data3 rob_lo rob_hi tag0 tag1 tag2 tag3 wcb_lo wcb_hi}
set found 1
foreach name $names {
  set place($name) [macro *u_${name}?u_macro]
  if {$place($name) eq ""} {
    set found 0
  }
}
check macros_found [expr {$found && [llength $macros] == 12}] "[llength $macros] macros, the twelve of the plan wanted"

if {$found} {
  foreach {west east} {data0 data1 data2 data3 rob_lo rob_hi tag0 tag2 tag1 tag3 wcb_lo wcb_hi} {
    set west_box [$place($west) getBBox]
    set east_box [$place($east) getBBox]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set orientations "[$place($west) getOrient] [$place($east) getOrient]"
    check pair_$west [expr {$orientations eq "MY R0" && $channel >= 13.9 && $channel <= 14.5}] \
      [format "%s %s, %.3f um pin channel" $west $orientations $channel]
  }

  foreach name {data0 data1 data2 data3 rob_lo rob_hi} {
    set offset [um [expr {[[$place($name) getBBox] yMin] - [$core yMin]}]]
    check south_$name [expr {$offset == 0}] [format "%s %.3f um above the south core edge, flush wanted" $name $offset]
  }

  set data_west [[$place(data0) getBBox] xMin]
  check data_east_half [expr {$data_west >= ([$core xMin] + [$core xMax]) / 2}] \
    [format "data ways from x = %.3f um, eastern half wanted" [um $data_west]]

  set data_top [[$place(data0) getBBox] yMax]
  set tag_gap [um [expr {[[$place(tag0) getBBox] yMin] - $data_top}]]
  check tags_north [expr {$tag_gap >= 14.0}] [format "tag block %.3f um north of the data ways" $tag_gap]

  foreach name {wcb_lo wcb_hi} {
    set gap [um [expr {[$core yMax] - [[$place($name) getBBox] yMax]}]]
    check north_$name [expr {$gap >= 0 && $gap < 2.16}] [format "%s %.3f um below the north core edge" $name $gap]
  }
}

# Keep-outs
#
# Soft blockages cover each pin channel, and rows keep the halo from every
# macro.

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
if {$found} {
  foreach {west east} {data0 data1 data2 data3 rob_lo rob_hi tag0 tag2 wcb_lo wcb_hi} {
    set x0 [[$place($west) getBBox] xMax]
    set x1 [[$place($east) getBBox] xMin]
    set y0 [[$place($west) getBBox] yMin]
    set y1 [[$place($east) getBBox] yMax]
    if {$west eq "tag0"} {
      set y1 [[$place(tag3) getBBox] yMax]
    }
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    check channel_$west $covered "soft blockage over the $west and $east channel"
  }
}

set halo [expr {round(2.0 * $dbu)}]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo + 1 && [$row_box xMin] < [$box xMax] + $halo - 1 &&
        [$row_box yMax] > [$box yMin] - $halo + 1 && [$row_box yMin] < [$box yMax] + $halo - 1} {
      incr intruding
    }
  }
}
check macro_halo [expr {$intruding == 0}] "$intruding rows within 2 um of a macro"

# Pins by edge
#
# West: the lanes, 0 to 3 from north to south. East: AR and R in the southern
# half, AW, W and B in the northern half. North: the rest. South: none.

set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
    continue
  }
  set x [expr {([$boxes xMin] + [$boxes xMax]) / 2}]
  set y [expr {([$boxes yMin] + [$boxes yMax]) / 2}]
  if {$x <= [$die xMin] + $dbu} {
    set edge west
  } elseif {$x >= [$die xMax] - $dbu} {
    set edge east
  } elseif {$y >= [$die yMax] - $dbu} {
    set edge north
  } else {
    set edge south
  }
  set pin_y($name) $y

  if {[regexp {^(rx_|tx_data_)} $name]} {
    set wanted west
  } elseif {[regexp {^axi_(ar|r)} $name]} {
    set wanted east_south
  } elseif {[regexp {^axi_} $name]} {
    set wanted east_north
  } else {
    set wanted north
  }
  set where $edge
  if {$edge eq "east"} {
    set where [expr {$y < $middle_y ? "east_south" : "east_north"}]
  }
  if {$where ne $wanted} {
    lappend misplaced "$name ($where)"
  }
}
check pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 9]"

foreach lane {0 1 2 3} {
  set lane_low($lane) ""
  set lane_high($lane) ""
  foreach name [array names pin_y] {
    if {[regexp "^(rx_clk|rx_rst_n|rx_valid|rx_data|tx_data)_$lane" $name]} {
      if {$lane_low($lane) eq "" || $pin_y($name) < $lane_low($lane)} {
        set lane_low($lane) $pin_y($name)
      }
      if {$lane_high($lane) eq "" || $pin_y($name) > $lane_high($lane)} {
        set lane_high($lane) $pin_y($name)
      }
    }
  }
}
set order_ok 1
foreach lane {0 1 2} {
  set next [expr {$lane + 1}]
  if {$lane_low($lane) eq "" || $lane_high($next) eq "" || $lane_low($lane) <= $lane_high($next)} {
    set order_ok 0
  }
}
check lane_order $order_ok "lane pins from 0 in the north to 3 in the south"

set clock_box [[$block findBTerm clk_core] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
check clk_core_middle [expr {abs($clock_x - $middle_x) <= 2 * $dbu}] [format "clk_core at x = %.3f um, the middle of the north edge wanted" [um $clock_x]]

# Scan
#
# Every flop is a scan flop but the reset synchronizers' first two stages,
# which have an asynchronous clear. Scan flops are LVT. Chains are stitched
# after global placement, so before that none is counted.

set plain {}
set async {}
set scan_flops 0
set other_vt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    incr scan_flops
    if {![string match *_ASAP7_75t_L $master]} {
      incr other_vt
    }
  } elseif {[regexp {^DFFASRHQN} $master]} {
    lappend async [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
check scan_swap [expr {[llength $plain] == 0 && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain flops left [lrange $plain 0 4]"
check scan_flop_vt [expr {$other_vt == 0}] "$other_vt scan flops not LVT"

set stray {}
foreach name $async {
  if {![regexp {reset_sync.*release_stages} $name]} {
    lappend stray $name
  }
}
check unscanned_flops [expr {[llength $stray] == 0}] "[llength $async] flops with an asynchronous clear, [llength $stray] of them outside the reset synchronizers"

set chains 0
set chain_ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr chain_ports
  }
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  # through the port buffers and the repair's repeaters to the first flop's
  # SI: run r12's final database had eight buffers in front of two chains'
  # first flops (north-edge ports to the WCB entries), which a walk of eight
  # hops took for unstitched chains
  set net [$bterm getNet]
  for {set hop 0} {$hop < 64 && $net ne ""} {incr hop} {
    set next ""
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "SI"} {
        incr chains
        set next ""
        break
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
}
check scan_ports [expr {$chain_ports == 32}] "$chain_ports scan inputs, 32 wanted"
check scan_chains [expr {$chains == 0 || $chains == $chain_ports}] "$chains of $chain_ports chains stitched, none before the tree stage and all after it"

# Routing layers
#
# Signal pins on M4 and M5, supply pins and straps no higher than M7.

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M7"} {
          lappend high "[$bterm getName] on $layer"
        }
      } elseif {$layer ni {M4 M5}} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > 7} {
        lappend high "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
check routing_layers [expr {[llength $high] == 0}] "[llength $high] pins or straps off their layers [lrange $high 0 4]"

# Receive trees: once the trees exist, every buffer and gate of each rx_clk_i
# tree lies inside the box of that lane's registers, 5 um around
for {set lane 0} {$lane < 4} {incr lane} {
  set port [$block findBTerm rx_clk_$lane]
  set nets [list [$port getNet]]
  set tree_cells {}
  set xs {}
  set ys {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
          set output [$out getNet]
        }
      }
      if {$output ne ""} {
        lappend tree_cells $inst
        lappend nets $output
      } else {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if {![llength $tree_cells]} {
    check rx_tree_$lane 1 "no tree built yet on rx_clk_$lane"
    continue
  }
  set margin [expr {5 * $dbu}]
  set x_low [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y_low [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set y_high [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set outside {}
  foreach inst $tree_cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low || [$box yMax] > $y_high} {
      lappend outside [$inst getName]
    }
  }
  check rx_tree_$lane [expr {[llength $outside] == 0}] [format "%d tree cells, %d outside the lane's box (%.1f to %.1f, %.1f to %.1f um) %s" \
    [llength $tree_cells] [llength $outside] [um $x_low] [um $x_high] [um $y_low] [um $y_high] [lrange $outside 0 2]]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures misses in $::env(CHECK_ODB)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $::env(CHECK_ODB)"
