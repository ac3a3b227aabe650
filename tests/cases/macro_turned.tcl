# Bad input for the floorplan check: turns the east WCB macro to MY, so that
# its pins face away from the pair's channel, and writes the database to
# BAD_ODB
read_db $::env(GOOD_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_wcb_hi?u_macro [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_ODB)
