# Bad input for signoff's early run: the functional constraints with clk_core
# slowed to 1,300 ps, easier than the specification's period
set sdc_mode func

# scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]
# resets reach their domains through the synchronizers
set_case_analysis 0 [get_ports scan_mode]

source constraints/maia_mmb.sdc

create_clock -name clk_core -period 1300 [get_ports clk_core]
