# Maia-MMB emulated-memory bridge: the specification's limits for sign-off.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0, fakeregfile_128x64 = 3.0, fakeram7_64x28 = 1.0 }

[timing]
max_delay_ns = 1.0

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 2.49925
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Clocks, scan shift mode
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Ports, functional mode
[[timing.port]]
name = ["rx_data_*", "rx_valid_*"]
modes = ["func"]
input_ns = [0.150, 1.250]

[[timing.port]]
name = ["tx_data_*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["freeze"]
modes = ["func"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port and mode, scan shift included, and the drivers and loads
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput, from the workload run of the bench
[[goal]]
figure = "bench_hit_cycles_per_line"
max = 4.0

[[goal]]
figure = "bench_link_rx_gbps"
min = 102.4

[[goal]]
figure = "bench_link_tx_gbps"
min = 102.4

# Outline, fixed at RTL freeze: the die of 255.312 x 183.600 um (46,875.3 um2)
# that holds the core sized for 52% starting utilization at 1.4:1
[[goal]]
figure = "die_area_um2"
max = 46876.0
