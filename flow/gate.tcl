# Placement gate of the CI flow
#
# Reads a placed database (GATE_ODB) and one SDC (GATE_SDC), and exits 1 on a
# query or exception that matches nothing, on anything that check_setup
# reports (unconstrained endpoints among it), on a macro that is unfixed, off
# the site grid, outside the core or on another macro, and on a supply pin
# that is not on its net or a grid that check_power_grid rejects.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::failures {}

proc fail {text} {
  lappend ::failures $text
  puts "GATE FAIL: $text"
}

# Arguments of an SDC command by name, with long object lists cut short
proc describe {arguments} {
  set words {}
  foreach argument $arguments {
    set names {}
    foreach object $argument {
      set name $object
      if {[regexp {^_[0-9a-f]+_p_} $object] && [catch {get_full_name $object} name] && [catch {get_name $object} name]} {
        set name $object
      }
      lappend names $name
    }
    if {[llength $names] > 3} {
      set names [concat [lrange $names 0 1] "... [llength $names] objects"]
    }
    lappend words [join $names " "]
  }
  return [join $words " "]
}

# Queries and exceptions of the SDC
#
# The SDC is sourced with its queries and exceptions wrapped. Every pattern of
# a query must match on its own, since OpenSTA only warns and returns what
# the other patterns found. Each exception is kept, to be traced once the SDC
# is complete. OpenSTA reads the calling line back as a Tcl list to name the
# SDC line in its messages, so the wrappers' calls avoid {*}.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
set ::exception_calls {}

proc query_patterns {arguments} {
  set flags {}
  set patterns {}
  set whole 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -of_objects {
        set whole 1
        lappend flags $argument [lindex $arguments [incr index]]
      }
      -filter - -hsc {
        lappend flags $argument [lindex $arguments [incr index]]
      }
      -quiet {}
      default {
        if {[string match -* $argument]} {
          lappend flags $argument
        } else {
          lappend patterns {*}$argument
        }
      }
    }
  }
  return [list $flags $patterns $whole]
}

foreach query $queries {
  rename ::$query ::gate_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 ::gate_QUERY]]
    if {"-quiet" in $args} {
      return $found
    }
    lassign [query_patterns $args] flags patterns whole
    if {$whole || ![llength $patterns]} {
      if {![llength $found]} {
        fail "SDC: QUERY $args matches nothing"
      }
    } else {
      foreach pattern $patterns {
        if {![llength [uplevel 1 [concat ::gate_QUERY -quiet $flags [list $pattern]]]]} {
          fail "SDC: QUERY $pattern matches nothing"
        }
      }
    }
    return $found
  }]
}

rename ::all_registers ::gate_all_registers
proc ::all_registers {args} {
  set found [uplevel 1 [linsert $args 0 ::gate_all_registers]]
  if {![llength $found]} {
    fail "SDC: all_registers $args matches nothing"
  }
  return $found
}

foreach command $exceptions {
  rename ::$command ::gate_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exception_calls [list COMMAND $args]
    uplevel 1 [linsert $args 0 ::gate_COMMAND]
  }]
}

if {[catch {source $::env(GATE_SDC)} message]} {
  fail "SDC: $::env(GATE_SDC) stops with: $message"
}

foreach command [concat $queries all_registers $exceptions] {
  rename ::$command {}
  rename ::gate_$command ::$command
}

# Unconstrained endpoints and the rest of check_setup
#
# In the shift mode every clock gate has SE held at 1, and OpenSTA then
# passes no clock edge through it, so the gated registers would show as
# unclocked. For this check only, the shift mode's scan enable is held at the
# scan flops instead, which selects the same chain inputs and leaves the
# gates' clocks to propagate.
set mode_sdc [file tail $::env(GATE_SDC)]
if {$mode_sdc eq "shift.sdc"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
  puts "GATE NOTE: scan_en held at the scan flops' SE pins for check_setup, not at the clock gates"
}

sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
  puts $setup_text
  fail "check_setup reports problems with $mode_sdc"
}

# Exceptions that match no path
#
# A false path that removes only hold or only setup checks is traced on the
# other kind, which it leaves. A full false path leaves its paths
# unconstrained, so it is traced among those. Bounds and multicycles keep
# their paths.
foreach call $::exception_calls {
  lassign $call command arguments
  set selection {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend selection $argument [lindex $arguments [incr index]]
    }
  }
  set search {-path_delay max}
  if {$command eq "set_false_path"} {
    if {"-setup" in $arguments} {
      set search {-path_delay min}
    } elseif {"-hold" ni $arguments} {
      set search {-unconstrained -path_delay max}
    }
  } elseif {$command eq "set_min_delay" || "-hold" in $arguments} {
    set search {-path_delay min}
  }
  if {[catch {find_timing_paths {*}$search {*}$selection -group_path_count 1} paths]} {
    fail "SDC: $command [describe $arguments] cannot be traced: $paths"
  } elseif {![llength $paths]} {
    fail "SDC: $command [describe $arguments] matches no path"
  }
}
puts "GATE NOTE: [llength $::exception_calls] exceptions traced"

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
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
puts "GATE NOTE: $supply_pins supply pins checked"

# The cells are not legalized yet, so the grid is judged with its fixed
# instances, the macros among them, and the cells by their pins' nets above.
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    fail "power grid $supply: $message"
  }
}

if {[llength $::failures]} {
  puts "GATE FAILED: [llength $::failures] problems in $::env(GATE_ODB) with $::env(GATE_SDC)"
  exit 1
}
puts "GATE PASSED: $::env(GATE_ODB) with $::env(GATE_SDC)"
