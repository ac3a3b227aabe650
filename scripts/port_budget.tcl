# Port timing of each interface against its budget, at one corner
#
# Reads the final database (PORT_ODB), that corner's SPEF (PORT_SPEF) and the
# functional mode's constraints (PORT_SDC) as sign-off reads them, with the
# driving cell and load. The slow session gives setup slack, the fast one hold
# slack. The slow session also prints the pin map and the supply pins. Exits 1
# on an interface whose ports are missing or not timed at all, since its row
# would otherwise read as met.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
  puts "PORT FAIL: load exactly one corner, slow or fast, not '$corner'"
  exit 1
}
if {![file readable $::env(PORT_SPEF)]} {
  puts "PORT FAIL: cannot read the parasitics $::env(PORT_SPEF)"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# Interfaces: name, input ports, output ports
set interfaces {
  {PHY receive}  {rx_data_* rx_valid_*}     {}
  {PHY transmit} {}                         {tx_data_*}
  {AXI4}         {axi_*}                    {axi_*}
  {freeze}       {}                         {freeze}
  {APB}          {apb_*}                    {apb_*}
  {scan}         {scan_in*}                 {scan_out*}
  {resets}       {rst_core_n presetn rx_rst_n_*} {}
}

set failures 0
proc fail {message} {
  puts "PORT FAIL: $message"
  incr ::failures
}

proc ports_of {patterns direction} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq $direction} {
        lappend ports $port
      }
    }
  }
  return $ports
}

# The worst path through the given ports; empty if none is timed
proc worst_path {side ports delay} {
  set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "%-13s %-6s %-6s %-6s %5s %6s %11s  %s" interface way corner check ports timed "slack (ps)" "worst path"]

foreach {name inputs outputs} $interfaces {
  foreach way {in out} patterns [list $inputs $outputs] {
    if {![llength $patterns]} {
      continue
    }
    set ports [ports_of $patterns [expr {$way eq "in" ? "input" : "output"}]]
    if {![llength $ports]} {
      fail "$name: no $way port matches $patterns"
      continue
    }

    # ports with a timed path of this kind
    set timed 0
    foreach port $ports {
      if {[worst_path [expr {$way eq "in" ? "from" : "to"}] $port $delay] ne ""} {
        incr timed
      }
    }
    set path [worst_path [expr {$way eq "in" ? "from" : "to"}] $ports $delay]
    if {$path eq ""} {
      if {$name eq "resets" && $check eq "hold"} {
        puts [format "%-13s %-6s %-6s %-6s %5d %6d %11s  %s" $name $way $corner $check [llength $ports] 0 - \
          "no hold check (set_false_path -hold)"]
        continue
      }
      fail "$name: no $way port is timed for $check"
      continue
    }
    set shown [format %.1f [get_property $path slack]]
    puts [format "%-13s %-6s %-6s %-6s %5d %6d %11s  %s -> %s" $name $way $corner $check [llength $ports] $timed $shown \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Pin map and supply pins, from the database

if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  proc edge_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
  }

  set groups {
    {PHY receive}  {rx_data_* rx_valid_* rx_clk_* rx_rst_n_*}
    {PHY transmit} {tx_data_*}
    {AXI4}         {axi_*}
    {freeze}       {freeze}
    {APB}          {apb_* pclk presetn}
    {core}         {clk_core rst_core_n}
    {scan}         {scan_*}
  }
  set counts [dict create]
  set unplaced {}
  foreach bterm [$block getBTerms] {
    set pin_name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set group ""
    foreach {group_name patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          set group $group_name
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group eq ""} {
      fail "port $pin_name is in no interface of the pin map"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      fail "port $pin_name has [llength $bpins] pins, not one shape"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [edge_of $box $die]
    set layer [[$box getTechLayer] getName]
    dict incr counts "$group|$edge|$layer"
    if {$pin_name in {clk_core pclk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3}} {
      puts [format "clock pin %-9s %-5s %-3s at x %.3f y %.3f um" $pin_name $edge $layer \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  puts [format "%-13s %-6s %-5s %5s" interface edge layer pins]
  foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] group edge layer
    puts [format "%-13s %-6s %-5s %5d" $group $edge $layer [dict get $counts $key]]
  }

  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      fail "no supply pin $net_name"
      continue
    }
    set xs {}
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend layers [[$box getTechLayer] getName]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        set span [format "%.3f to %.3f" [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    set xs [lsort -real $xs]
    set pitches {}
    for {set index 1} {$index < [llength $xs]} {incr index} {
      lappend pitches [format %.3f [expr {[lindex $xs $index] - [lindex $xs [expr {$index - 1}]]}]]
    }
    puts [format "supply %s: %d shapes on %s, %.3f um wide, y %s um, x %.3f to %.3f um, pitch %s um" \
      $net_name [llength $xs] [lsort -unique $layers] $width $span [lindex $xs 0] [lindex $xs end] [lsort -unique $pitches]]
  }
}

if {$failures} {
  puts "PORT REPORT FAILED: $failures errors"
  exit 1
}
puts "PORT REPORT DONE"
