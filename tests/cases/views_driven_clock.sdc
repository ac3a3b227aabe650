# Bad input for the views: the functional mode with a driving cell on the
# core clock port, which the timing model would count into every arc
source constraints/func.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
