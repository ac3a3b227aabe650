# Scan flop swap, after the floorplan
#
# Each plain flop becomes the SDFH (or SDFL) of its drive strength. ASAP7's
# scan flops have only QN, like the DFFHQN that synthesis maps to, so D, CLK
# and QN carry over and the chains invert. Flops with an asynchronous clear
# have no scan twin and stay: they are the reset synchronizers' first two
# stages. SE goes to scan_en. SI is looped to the flop's own QN until the
# chains are stitched by location after global placement, which gives the
# placed timing the scan flop's delay and its SI load.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge drive vt
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
}

# Count what is left unscanned
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}

puts "Scan swap: [llength $plain_flops] flops swapped, [llength $unscanned] left unscanned"
foreach flop $unscanned {
  puts "  unscanned $flop"
}
