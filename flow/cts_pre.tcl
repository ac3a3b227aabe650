# Before the clock tree: macro clock pins, gates and free branches, scan
# chains, the clock wire model and the receive and APB trees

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

# Gates and free-branch buffers as one stage of the core and receive trees,
# which the tree builder then takes as plain sinks of one level
# (-no_insertion_delay): balancing their subtrees by delay chains had cost
# 40 ps of insertion and no skew. The gates become SLVT ICGx4, which the plan
# allows where the insertion cap needs it: with the LVT ICGx2 of synthesis the
# clk_core tree reached 416 ps against 350.
foreach inst [$block getInsts] {
  if {[string match ICGx2_ASAP7_75t_L [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}
source flow/free_branches.tcl
foreach clock_port {clk_core rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3} {
  insert_free_branches $clock_port BUFx4_ASAP7_75t_SL 64
}
split_wide_gates clk_core 96 80

# Chains by branch and location, now that the branches exist
source flow/scan_stitch.tcl

# The platform's clock wire is 51 ohm/um; the tree runs on M4 to M7.
set_wire_rc -clock -layer M5
