# Placement gate of the CI flow
#
# Reads a placed database and one SDC, and fails on an SDC query that matches
# nothing, on anything that check_setup reports (unconstrained endpoints among
# it), on a macro that is unfixed, off the site grid, outside the core or on
# another macro, and on a supply pin that is not on its net or a grid that
# check_power_grid rejects. Run through the ORFS Makefile's run target with
# GATE_ODB and GATE_SDC set.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "GATE FAIL: $text"
}

# SDC queries that match nothing
#
# The SDC is sourced at the top level with each query wrapped, so that an
# empty answer is caught where OpenSTA would only warn.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename ::$query ::gate_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [gate_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "SDC: QUERY $args matches nothing"
    }
    return $found
  }]
}

source $::env(GATE_SDC)

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename ::$query {}
  rename ::gate_$query ::$query
}

# Unconstrained endpoints and the rest of check_setup
#
# In scan shift every clock gate has SE held at 1, and OpenSTA then passes no
# clock edge through it, so the gated registers show as unclocked. The shift
# mode is left to signoff's early run, which times them.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match *shift.sdc $::env(GATE_SDC)]} {
  puts "GATE NOTE: check_setup skipped for $::env(GATE_SDC), see signoff's early run"
} else {
  sta::redirect_string_begin
  check_setup -verbose
  set setup_text [string trim [sta::redirect_string_end]]
  if {$setup_text ne ""} {
    puts $setup_text
    fail "check_setup reports problems with $::env(GATE_SDC)"
  }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "expected 12 macros, found [llength $macros]"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name has orientation [$inst getOrient], which its LEF does not allow"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the site grid"
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# The cells are not legalized yet, so the grid is judged with its fixed
# instances, the macros among them, and the cells by their pins' nets above.
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    fail "power grid $supply: $message"
  }
}

if {[llength $failures]} {
  puts "GATE FAILED: [llength $failures] problems in $::env(GATE_ODB) with $::env(GATE_SDC)"
  exit 1
}
puts "GATE PASSED: $::env(GATE_ODB) with $::env(GATE_SDC)"
