# Scan chains of a routed database, as a reStructuredText page for the test team
#
# Walks every chain from its scan_in port to its scan_out port, through the
# port buffers and the hold buffers that repair put between a QN and the next
# SI, and writes SCAN_HANDOFF_RST only if every chain walks clean. Anything
# else on a scan path, a branch, a loop, a chain that ends on another chain's
# port or a scan flop in no chain stops it with SCAN HANDOFF FAIL and exit 1.

read_db $::env(SCAN_HANDOFF_ODB)
set block [ord::get_db_block]
# The run named in the hand-off: SCAN_HANDOFF_RUN, or else the flow variant
set variant [expr {[info exists ::env(SCAN_HANDOFF_RUN)] && $::env(SCAN_HANDOFF_RUN) ne "" ? $::env(SCAN_HANDOFF_RUN) : $::env(FLOW_VARIANT)}]
set failures 0

proc fail {message} {
  puts "SCAN HANDOFF FAIL: $message"
  incr ::failures
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)\w*_ASAP7_75t_\w+$} [master_of $inst]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [master_of $inst]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

# Clock port and edge of a clock pin's net
set clock_of_net [dict create]

proc clock_source {net} {
  set first [$net getName]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set key [$net getName]
    if {[dict exists $::clock_of_net $key]} {
      lassign [dict get $::clock_of_net $key] port edge
      if {$inverted} {
        set edge [expr {$edge eq "rising" ? "falling" : "rising"}]
      }
      return [list $port $edge]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [list [$bterm getName] [expr {$inverted ? "falling" : "rising"}]]
        dict set ::clock_of_net $first $result
        return $result
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" "no driver on [$net getName]"]
    }
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list "" "[$driver getName] ($master) in the clock path"]
    }
  }
  return [list "" "no clock port within 64 cells"]
}

# The next link of a chain: from a net, through buffers alone, to the scan
# inputs and scan_out ports that it reaches
proc next_links {net} {
  set links {}
  set buffers 0
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend links [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
          lappend links [list flop $inst]
        } elseif {[is_buffer $inst]} {
          set output [output_iterm $inst]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            incr buffers
          }
        }
      }
    }
    set frontier $next
  }
  return [list $links $buffers]
}

# Ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  fail "no scan_in ports in $::env(SCAN_HANDOFF_ODB)"
  exit 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    fail "scan_in\[$chain\] has no scan_out\[$chain\]"
  }
}
if {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  fail "there are more scan_out ports than the $chain_count scan_in ports"
}

# Walk each chain
set visited [dict create]
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set buffers 0
  set clocks [dict create]
  set end ""
  while {$end eq ""} {
    lassign [next_links $net] links found
    incr buffers $found
    set where [expr {[llength $flops] ? "after flop [llength $flops] ([[lindex $flops end] getName])" : "from scan_in\[$chain\]"}]
    if {[llength $links] != 1} {
      fail "chain $chain: the scan path $where reaches [llength $links] scan inputs or scan ports, not one"
      break
    }
    lassign [lindex $links 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      fail "chain $chain: the scan path $where comes back to $name, already in chain [dict get $visited $name]"
      break
    }
    dict set visited $name $chain
    lappend flops $target
    lassign [clock_source [[$target findITerm CLK] getNet]] port edge
    if {$port eq ""} {
      fail "chain $chain: cannot trace the clock of $name: $edge"
      break
    }
    dict incr clocks "$port $edge"
    set output [$target findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "chain $chain: $name has no QN net"
      break
    }
    set net [$output getNet]
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain: scan_in\[$chain\] leads to $end"
    continue
  }
  if {![llength $flops]} {
    fail "chain $chain: no scan flop between scan_in\[$chain\] and $end"
    continue
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain mixes clocks: [dict keys $clocks]"
    continue
  }
  lassign [lindex [dict keys $clocks] 0] port edge
  lappend rows [list $chain $port $edge [llength $flops] $buffers [expr {[llength $flops] % 2}]]
}

# Every scan flop in exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {[dict size $visited] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are in no chain"
}

# The page says that every scan flop is an SDFH and that the flops outside
# the chains are the reset synchronizers' release flops
set plain_flops 0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {[string match SDF* $master] && ![string match SDFH* $master]} {
    fail "scan flop [$inst getName] is a $master, not an SDFH"
  }
  if {[string match DFF* $master]} {
    incr plain_flops
    if {![string match *_reset_sync.release_stages* [$inst getName]]} {
      fail "[$inst getName] ($master) is a flop outside the chains that is not a reset synchronizer's release flop"
    }
  }
}

# Lengths against the flow's chain report
if {[info exists ::env(SCAN_CHAIN_REPORT)] && $::env(SCAN_CHAIN_REPORT) ne ""} {
  if {![file readable $::env(SCAN_CHAIN_REPORT)]} {
    fail "cannot read the chain report $::env(SCAN_CHAIN_REPORT)"
  } else {
    set stream [open $::env(SCAN_CHAIN_REPORT)]
    set reported [dict create]
    foreach line [split [read $stream] \n] {
      if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\d+\s+\S+\s+->\s+\S+$} $line -> chain clock length]} {
        dict set reported $chain [list $clock $length]
      }
    }
    close $stream
    if {[dict size $reported] != $chain_count} {
      fail "the chain report lists [dict size $reported] chains, the database has $chain_count"
    }
    foreach row $rows {
      lassign $row chain port edge length
      if {![dict exists $reported $chain]} {
        continue
      }
      if {[dict get $reported $chain] ne [list $port $length]} {
        fail "chain $chain: walked $length flops on $port, the chain report says [dict get $reported $chain]"
      }
    }
  }
}

# scan_en reaches every scan flop's SE and every clock gate's SE through buffers
set scan_enable_pins [dict create]
set frontier [list [[$block findBTerm scan_en] getNet]]
for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend next [[output_iterm $inst] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        dict set scan_enable_pins [$inst getName] [master_of $inst]
      }
    }
  }
  set frontier $next
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [master_of $inst]]} {
    incr gates
  }
}
set enabled_flops 0
set enabled_gates 0
dict for {name master} $scan_enable_pins {
  if {[string match SDF* $master]} {
    incr enabled_flops
  } elseif {[string match ICG* $master]} {
    incr enabled_gates
  }
}
if {$enabled_flops != $scan_flops || $enabled_gates != $gates} {
  fail "scan_en reaches the SE pins of $enabled_flops of $scan_flops scan flops and $enabled_gates of $gates clock gates"
}

if {$failures} {
  puts "SCAN HANDOFF FAILED: $failures errors, [file tail $::env(SCAN_HANDOFF_RST)] not written"
  exit 1
}

# The page

# A simple table; a row whose first cell is empty continues the row above
proc simple_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return $lines
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

set longest 0
set odd_chains {}
foreach row $rows {
  set longest [expr {max($longest, [lindex $row 3])}]
  if {[lindex $row 5]} {
    lappend odd_chains [lindex $row 0]
  }
}
if {[llength $odd_chains] == 0} {
  set odd_sentence "Every chain here has an even number of flops."
} elseif {[llength $odd_chains] == 1} {
  set odd_sentence "Chain [lindex $odd_chains 0] is the only one of odd length."
} else {
  set odd_sentence "Chains [join [lrange $odd_chains 0 end-1] {, }] and [lindex $odd_chains end] are of odd length."
}

set chain_rows {}
foreach row $rows {
  lassign $row chain port edge length buffers odd
  lappend chain_rows [list $chain "``$port``" $edge $length "``scan_in\[$chain\]``" "``scan_out\[$chain\]``" \
    [expr {$odd ? "complement" : "pattern"}]]
}

set setting_rows {
  {``scan_en`` 1 0 {selects SI on every scan flop and opens every clock gate}}
  {``scan_mode`` 1 1 {hands each reset port straight to its domain, past the synchronizer,}}
  {{} {} {} {and gives each lane's two sides their own reset port}}
  {``rst_core_n`` 1 1 {synchronous reset of the ``clk_core`` domain and the lanes' core side}}
  {``rx_rst_n_0..3`` 1 1 {synchronous reset of the lane's ``rx_clk`` side only}}
  {``presetn`` 1 1 {synchronous reset of the ``pclk`` domain}}
}

set lines [list \
  ".. Generated by make scan-handoff (scripts/scan_handoff.tcl) from the final" \
  "   database of run $variant, do not edit." \
  "" \
  "Scan hand-off" \
  "=============" \
  "" \
  "Maia-MMB has $chain_count scan chains with [grouped $scan_flops] scan flops in all, the longest" \
  "of $longest flops. Every scan flop is the kit's muxed-scan SDFH, and no chain mixes" \
  "clocks. The chains below were walked on the final database of run $variant, from" \
  "each ``scan_in`` port to its ``scan_out`` port, through the port buffers and the" \
  "hold buffers on the way." \
  "" \
  "The SDFH has only an inverted output, so each flop inverts the bit that it passes" \
  "on, and a chain with an odd number of flops delivers the complement of the pattern" \
  "shifted in. The last column gives which of the two appears. $odd_sentence" \
  "" \
  "Chains" \
  "------" \
  ""]
lappend lines {*}[simple_table {Chain Clock Edge Flops "Scan in" "Scan out" "At scan_out"} $chain_rows]
lappend lines {*}[list \
  "" \
  "Test settings" \
  "-------------" \
  "" \
  "The test controls and resets below are those of the RTL and of the shift mode's" \
  "constraints. ``scan_en`` and ``scan_mode`` are held low in functional operation." \
  "In the database of run $variant, ``scan_en`` reaches the SE pin of all" \
  "[grouped $enabled_flops] scan flops and all $enabled_gates clock gates through buffers alone." \
  ""]
lappend lines {*}[simple_table {Port Shift Capture Effect} $setting_rows]
lappend lines {*}[list \
  "" \
  "In shift every scan flop takes SI whatever its reset, so the reset ports do not" \
  "disturb the chains, and the scan shift simulation holds them high. A reset port" \
  "that is low in a capture cycle resets its domain at that clock edge. A reset port" \
  "that is low also clears, without a clock, the two release flops of its" \
  "synchronizer, which are the only flops outside the chains ($plain_flops in all)." \
  "" \
  "Every clock runs at 100 MHz in shift. The shift mode's constraints time" \
  "``rst_core_n`` and ``presetn`` as inputs of their clocks and bound the ``rx_rst_n``" \
  "ports by a maximum delay."]

file mkdir [file dirname $::env(SCAN_HANDOFF_RST)]
set partial $::env(SCAN_HANDOFF_RST).partial
set stream [open $partial w]
puts $stream [join $lines \n]
close $stream
file rename -force $partial $::env(SCAN_HANDOFF_RST)

foreach row $rows {
  lassign $row chain port edge length buffers odd
  puts [format "chain %2d  %-9s %-7s %4d flops  scan_in\[%d\] -> scan_out\[%d\]" $chain $port $edge $length $chain $chain]
}
puts "SCAN HANDOFF PASSED: $chain_count chains, $scan_flops flops, written to $::env(SCAN_HANDOFF_RST)"
