# Bad input for the placement gate: takes one tag macro's VDD pin off its net
# and writes the database to BAD_ODB
read_db $::env(GOOD_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_tag3?u_macro [$inst getName]]} {
    [$inst findITerm VDD] disconnect
  }
}
write_db $::env(BAD_ODB)
