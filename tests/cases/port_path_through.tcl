# Bad input for the port path check: a buffer from axi_arvalid drives
# axi_awready in place of its register, and the database goes to BAD_ODB
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set from_net [[$block findBTerm axi_arvalid] getNet]
set to_net [[$block findBTerm axi_awready] getNet]

foreach iterm [$to_net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_port_path]
$buffer setLocation 0 0
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $from_net
[$buffer findITerm Y] connect $to_net
write_db $::env(BAD_ODB)
