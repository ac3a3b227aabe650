# Pin placement by interface and edge
#
# West: one group per lane, lanes 0 to 3 from north to south, each with its
# receive and transmit pins around rx_clk_i. East: AR and R in the southern
# half, AW, W and B in the northern half. North: APB in the west part, clk_core
# in the middle over the WCB channel, then the core reset, freeze and scan. No
# pins on the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Port names matching a pattern, bus bits from the top down
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary -decreasing $names]
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_matching $pattern]
  }
  return $names
}

proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

# West edge, PHY lanes
set lane_height [expr {$die_height / 4}]
foreach lane {0 1 2 3} {
  set lane_pins [ports_of [list "tx_data_$lane\\\[*" rx_valid_$lane rx_rst_n_$lane "rx_data_$lane\\\[*"]]
  set middle [expr {[llength $lane_pins] / 2}]
  set lane_pins [linsert $lane_pins $middle rx_clk_$lane]
  set top [expr {$die_height - $lane * $lane_height}]
  set_io_pin_constraint -region left:[span [expr {$top - $lane_height}] $top] -pin_names $lane_pins -group -order
}

# East edge, AXI4
set read_pins [ports_of {axi_ar* axi_r*}]
set write_pins [ports_of {axi_aw* axi_w* axi_b*}]
set_io_pin_constraint -region right:[span 0 [expr {$die_height / 2}]] -pin_names $read_pins
set_io_pin_constraint -region right:[span [expr {$die_height / 2}] $die_height] -pin_names $write_pins

# North edge
set apb_pins [ports_of {pclk presetn apb_*}]
set core_pins [ports_of {rst_core_n freeze}]
set scan_pins [ports_of {scan_*}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region top:[span [expr {0.08 * $die_width}] [expr {0.40 * $die_width}]] -pin_names $apb_pins
set_io_pin_constraint -region top:[span [expr {$middle - 0.5}] [expr {$middle + 0.5}]] -pin_names clk_core
set_io_pin_constraint -region top:[span [expr {0.58 * $die_width}] [expr {0.62 * $die_width}]] -pin_names $core_pins
set_io_pin_constraint -region top:[span [expr {0.64 * $die_width}] [expr {0.95 * $die_width}]] -pin_names $scan_pins
