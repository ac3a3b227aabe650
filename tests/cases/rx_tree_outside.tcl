# Bad input for the floorplan check: moves one clock gate of lane 0's receive
# tree to the east edge of the core, far outside the lane's registers, and
# writes the database to BAD_ODB
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set moved ""
foreach iterm [[[$block findBTerm rx_clk_0] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set core [$block getCoreArea]
    $inst setLocation [expr {[$core xMax] - 20000}] [[$inst getBBox] yMin]
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  error "rx_tree_outside: no gate on rx_clk_0"
}
puts "rx_tree_outside: moved $moved"
write_db $::env(BAD_ODB)
