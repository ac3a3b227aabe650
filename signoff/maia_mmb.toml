# Maia-MMB sign-off, flat, ASAP7
include = "signoff/maia_mmb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/maia_mmb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/maia_mmb/base/6_final.odb"
gds = "build/flow/results/asap7/maia_mmb/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

# Crossings: the Gray pointers of the four elastic buffers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.write_gray"]
reason = "lane 0 Gray write pointer, rx_clk_0 into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.read_gray"]
reason = "lane 0 Gray read pointer, clk_core into rx_clk_0"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane1.write_gray"]
reason = "lane 1 Gray write pointer, rx_clk_1 into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane1.read_gray"]
reason = "lane 1 Gray read pointer, clk_core into rx_clk_1"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane2.write_gray"]
reason = "lane 2 Gray write pointer, rx_clk_2 into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane2.read_gray"]
reason = "lane 2 Gray read pointer, clk_core into rx_clk_2"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane3.write_gray"]
reason = "lane 3 Gray write pointer, rx_clk_3 into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane3.read_gray"]
reason = "lane 3 Gray read pointer, clk_core into rx_clk_3"

# Crossings: resets. In shift, scan_mode hands the ports straight to their
# domains, so that mode has an entry of its own.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn", "rx_rst_n_0", "rx_rst_n_1", "rx_rst_n_2", "rx_rst_n_3"]
modes = ["shift"]
reason = "in scan shift the reset ports drive their domains directly, held by the tester"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn", "rx_rst_n_0", "rx_rst_n_1", "rx_rst_n_2", "rx_rst_n_3"]
modes = ["func"]
reason = "each reset port reaches its domains only through mmb_reset_sync"

# Crossings: the register bank's handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_request", "u_csr.read_request"]
reason = "register bank request toggles, pclk into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_seen", "u_csr.core_loaded", "u_csr.read_done", "u_csr.core_running"]
reason = "register bank acknowledge toggles and core status, clk_core into pclk"
