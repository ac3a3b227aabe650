# Bad case of scripts/gate_slew.tcl: 60 fF more on the net of one clock gate's
# CLK pin, which takes its slew far over 60 ps at TT
set_load 60 [get_nets -of_objects [get_pins u_axi_if/u_ar_gate.u_icg/CLK]]
