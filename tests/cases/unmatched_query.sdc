# Bad input for the placement gate: the project's constraints and one
# exception whose query matches nothing
source constraints/maia_mmb.sdc

# names a register that the netlist does not have
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_no_such_unit/no_such_flop/D]
