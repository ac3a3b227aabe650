# Maia-MMB scan shift mode, every clock at 100 MHz from its own port

set sdc_mode shift

# chains shift, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# reset ports drive their domains directly in test
set_case_analysis 1 [get_ports scan_mode]

source constraints/maia_mmb.sdc
