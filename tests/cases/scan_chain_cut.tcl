# Bad input for the scan hand-off: the SI of chain 26's first flop is cut
# from the scan_in[26] buffer, so the chain cannot be walked, and the
# database is written to BAD_ODB
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# From the port through its buffer, and any hold buffers, to the first SI
set net [[$block findBTerm "scan_in\[26\]"] getNet]
set first_input ""
for {set depth 0} {$depth < 16 && $first_input eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first_input $iterm
      set cut_net $net
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set net $next
}
if {$first_input eq ""} {
  error "scan_chain_cut case: no SI found behind scan_in\[26\]"
}

$first_input disconnect
puts "scan_chain_cut case: cut [[$first_input getInst] getName]/SI from [$cut_net getName]"
write_db $::env(BAD_ODB)
