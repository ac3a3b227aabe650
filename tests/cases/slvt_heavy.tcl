# Bad input for the floorplan check: swaps every LVT and RVT logic cell that
# has an SLVT twin to that twin, flops aside, which lifts the SLVT share far
# above 25%, and writes the database to BAD_ODB
read_db $::env(GOOD_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "slvt_heavy: $swapped cells swapped to SLVT"
write_db $::env(BAD_ODB)
