# Before detailed routing: one name for each net and instance
#
# Verilog keeps instances and nets in one namespace, and the tree hooks give a
# free-branch buffer or a cloned gate the name of the net that it drives. Each
# such net takes a _net suffix here, before any netlist of the routed design
# is written.

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    error "route_pre: cannot rename net $name"
  }
  incr renamed
}
puts "Nets renamed apart from their drivers' instances: $renamed"
