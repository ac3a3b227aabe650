# Verilog netlist of a flow database, for the scan shift check
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_VERILOG)
