# Before the clock tree: scan chains, macro clock pins, clock wire model

source flow/scan_stitch.tcl

# The macros' clock pins leave the tree builder's sinks, which would put them
# on a macro tree of their own clocked far from the flops. cts_post.tcl hangs
# them on the register tree.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"

# The platform's clock wire is 51 ohm/um; the tree runs on M4 to M7.
set_wire_rc -clock -layer M5
