# Bad input for the placement gate: clocks but no port delays, so every port
# path is an unconstrained endpoint or startpoint
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk_$lane -period 2499.25 [get_ports rx_clk_$lane]
}
