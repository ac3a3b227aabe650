# Bad case for the clock report: 500 fF of extra wire load on the net of one
# clk_core register's clock pin, which makes that leaf late enough to fail
# both insertion and skew at SS
set sink [lindex [all_registers -clock [get_clocks clk_core] -clock_pins] 0]
set net [get_nets -of_objects $sink]
set_load 500 $net
puts "clock_late_leaf case: 500 fF on [get_full_name $net]"
