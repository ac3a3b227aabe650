# Bad input for the placement gate: moves the second data way onto the first
# and writes the database to BAD_ODB
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_data0?u_macro [$inst getName]]} {
    set first $inst
  }
  if {[string match *u_data1?u_macro [$inst getName]]} {
    set second $inst
  }
}
set box [$first getBBox]
$second setPlacementStatus PLACED
$second setLocation [expr {[$box xMin] + 5400}] [$box yMin]
$second setPlacementStatus FIRM
write_db $::env(BAD_ODB)
