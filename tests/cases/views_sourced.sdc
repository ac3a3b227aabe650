# Bad input for the view check: a functional view that still sources the
# shared constraints, so it reads only where that file is
set sdc_mode func

# scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]
# resets reach their domains through the synchronizers
set_case_analysis 0 [get_ports scan_mode]

source constraints/maia_mmb.sdc
