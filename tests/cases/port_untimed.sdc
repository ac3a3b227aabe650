# Bad input for the port report: the functional mode with the transmit
# outputs cut from timing, so that interface has no timed port
source constraints/func.sdc

# deliberately untimed, for the bad case
set_false_path -to [get_ports tx_data_*]
