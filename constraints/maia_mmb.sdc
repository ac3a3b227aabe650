# Maia-MMB constraints shared by the modes, in ps and fF
#
# func.sdc and shift.sdc set sdc_mode and hold the scan ports before they
# source this file. The flow reads it alone, as the functional mode with
# scan_en left free, so that shift paths are repaired too.

set flow_sdc [expr {![info exists sdc_mode]}]
if {$flow_sdc} {
  set sdc_mode func
}

if {$sdc_mode eq "shift"} {
  set core_period 10000
  set lane_period 10000
  set apb_period 10000
} else {
  set core_period 1250
  set lane_period 2499.25
  set apb_period 10000
}

set lanes {0 1 2 3}

# Clocks

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

foreach lane $lanes {
  create_clock -name rx_clk_$lane -period $lane_period [get_ports rx_clk_$lane]
  set_clock_uncertainty -setup 75 [get_clocks rx_clk_$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk_$lane]
}

create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Drivers and loads. The timing views leave the driver out, since the model
# would count it into every arc from the clock ports.

if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]
foreach lane $lanes {
  set lane_clock($lane) [at_mean_arrival rx_clk_$lane]
}

# Each port's budget is the specification's in the functional mode and 40% of
# its clock period everywhere else.
proc port_budget {mode functional period} {
  if {$mode eq "func" && $functional ne ""} {
    return $functional
  }
  return [expr {0.4 * $period}]
}

# clk_core: AXI4, east edge

set axi_inputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
  axi_rready axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst*
  axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set axi_outputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast
  axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_budget [port_budget $sdc_mode 500 $core_period]
set_input_delay {*}$core_clock -max $axi_budget $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max $axi_budget $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# clk_core: PHY transmit, west edge

set tx_outputs [get_ports {tx_data_0* tx_data_1* tx_data_2* tx_data_3*}]
set tx_budget [port_budget $sdc_mode 560 $core_period]
set_output_delay {*}$core_clock -max $tx_budget $tx_outputs
set_output_delay {*}$core_clock -min 0 $tx_outputs

# clk_core: freeze, north edge

set freeze_budget [port_budget $sdc_mode 680 $core_period]
set_output_delay {*}$core_clock -max $freeze_budget [get_ports freeze]
set_output_delay {*}$core_clock -min 0 [get_ports freeze]

# clk_core: test controls, north edge

if {$flow_sdc} {
  # The flow holds scan_mode functional. It is static in test and only
  # selects the reset bypass, and with it free the bypass would join the
  # crossings' bounds to the APB output budget (scan_mode to apb_pready).
  # The shift mode times the bypass at its own period.
  set_case_analysis 0 [get_ports scan_mode]
}

set test_controls [get_ports {scan_en scan_mode}]
set test_control_budget [port_budget $sdc_mode "" $core_period]
set_input_delay {*}$core_clock -max $test_control_budget $test_controls
set_input_delay {*}$core_clock -min 0 $test_controls

if {$flow_sdc} {
  # The flow leaves scan_en free only so that the chains' SI paths are timed
  # and hold-repaired. Both modes hold it constant, so in place of the
  # functional period its paths into every domain get a bound of 1,000 ps
  # from the pin, which keeps its endpoints constrained and its tree short.
  set_input_delay {*}$core_clock 0 [get_ports scan_en]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
  # scan_en is constant in both modes, so it has no hold relation
  set_false_path -hold -from [get_ports scan_en]
}

# rx_clk_0..3: PHY receive, west edge

# The flow takes the shift mode's hold bound of 0, the tighter of the two, so
# that its hold repair serves both modes.
foreach lane $lanes {
  set rx_inputs [get_ports "rx_data_$lane* rx_valid_$lane"]
  set rx_budget [port_budget $sdc_mode 1250 $lane_period]
  set rx_hold [expr {$sdc_mode eq "func" && !$flow_sdc ? 150 : 0}]
  set_input_delay {*}$lane_clock($lane) -max $rx_budget $rx_inputs
  set_input_delay {*}$lane_clock($lane) -min $rx_hold $rx_inputs
}

# pclk: APB, north edge

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_budget [port_budget $sdc_mode 4000 $apb_period]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chains, north edge
#
# Chains never mix clocks. Chains 0 to 22 shift on clk_core, each lane shifts
# two chains on its receive clock (23 and 24 on lane 0, up to 29 and 30 on
# lane 3), and chain 31 shifts on pclk.

for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain < 23} {
    set chain_clock $core_clock
    set chain_period $core_period
  } elseif {$chain < 31} {
    set chain_clock $lane_clock([expr {($chain - 23) / 2}])
    set chain_period $lane_period
  } else {
    set chain_clock $apb_clock
    set chain_period $apb_period
  }
  set chain_budget [port_budget $sdc_mode "" $chain_period]
  set_input_delay {*}$chain_clock -max $chain_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $chain_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Crossings
#
# The crossings are the elastic buffers' Gray pointers, which pass mmb_sync,
# with the buffer words they qualify, and the register bank's handshake
# toggles, with the held bundles they qualify. Each keeps a bound of 1,000 ps
# and no hold check, since the clocks are unrelated.

set crossing_delay 1000

foreach lane $lanes {
  # write pointer and buffer words into the core, unrelated clocks
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks clk_core]
  # unrelated clocks have no hold relation
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks clk_core]
  # read pointer and lane reset back to the write side, unrelated clocks
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk_$lane]
  # unrelated clocks have no hold relation
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk_$lane]
}

# register bank requests into the core, unrelated clocks
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# register bank answers back to APB, unrelated clocks
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Resets
#
# The reset ports are asynchronous to every clock. In the functional mode
# they reach only the synchronizers' clears, and each is bounded from the
# port to the registers. In shift, scan_mode hands them straight to their
# domains through the synchronizers' bypass, and the tester drives the core
# and APB resets like any other input of their clocks, with the 40% budget.

set reset_ports [get_ports {rst_core_n presetn rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3}]
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
foreach lane $lanes {
  set_input_delay {*}$lane_clock($lane) 0 [get_ports rx_rst_n_$lane]
}

if {$sdc_mode eq "shift"} {
  set reset_budget [port_budget $sdc_mode "" $core_period]
  set_input_delay {*}$core_clock -max $reset_budget [get_ports rst_core_n]
  set_input_delay {*}$apb_clock -max $reset_budget [get_ports presetn]
  set reset_ports [get_ports {rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3}]
}

set registers [all_registers]

# reset ports, asynchronous to every clock
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_ports -to $registers

# The flow checks removal from the core and APB resets as the shift mode
# does, so that the synchronizers' clear pins are repaired for both modes.
set hold_free_resets $reset_ports
if {$flow_sdc} {
  set hold_free_resets [get_ports {rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3}]
}
# reset release is synchronized, so no hold check from the ports
set_false_path -hold -from $hold_free_resets -to $registers
