# Maia-MMB sign-off, flat, ASAP7
include = "signoff/maia_mmb.limits.toml"
design = "design.json"
# Every tool's time-out tripled. Run r8's whole sign-off run shared the
# machine with its own checks and took 6,084 s for the rtl check, which then
# read the RTL a second time in its optimised form and paired 40 registers
# fewer; run r3's netlist, whose registers carry the same names, passed the
# same check in 2,064 s alone.
patience = 3

# The flow variant whose results are judged (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/maia_mmb/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/maia_mmb/$variant/6_final.odb"
gds = "build/flow/results/asap7/maia_mmb/$variant/6_final.gds"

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

# Power and drop at the bench's workload. The grid is fed only where the chip's
# M8 straps would cross our M7 straps: VDD and VSS pairs every 50 um running
# east to west, centred on the core (VDD at y = 16.8, 66.8, 116.8 and 166.8 um,
# VSS 5.4 um above each), on every M7 strap of the same net.

# The top bit of a Gray count equals the top bit of its binary count, and
# synthesis keeps one register for both: the synchroniser's top first stage
# is fed from the binary write pointer's register, and that bit alone is named.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_pointer[4]"]
reason = "top bit of each lane's Gray write pointer, one register with the binary pointer's top bit, rx_clk_i into clk_core"

# Elastic buffer words: written in rx_clk_i, read in clk_core once the
# synchronised write pointer shows them written
[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry[*].entry_word"]
reason = "elastic-buffer words, read in clk_core only at entries that the synchronised Gray write pointer shows written"

# Register bank: held data beside the request-acknowledge handshakes
[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_prefetch", "u_csr.hold_read_timeout", "u_csr.hold_write_timeout", "u_csr.hold_init_timeout"]
reason = "configuration held in pclk from the request toggle until its acknowledge, loaded in clk_core when the synchronised request changes"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_select"]
reason = "register index held in pclk while a read request is open, taken in clk_core when the synchronised request changes"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_snapshot"]
reason = "read value held in clk_core from its done toggle until the next request, taken in pclk when the synchronised done changes"

# Netlist structure: ports that the interface chapter leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (0b00) or SLVERR (0b10) only (interface, AXI4 port), so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "address bits [3:0] are ignored, every beat being a whole aligned 16-byte beat (interface, AXI4 port)"


[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 6.860, 16.8], ["M7", 12.260, 16.8], ["M7", 17.660, 16.8], ["M7", 23.060, 16.8], ["M7", 28.460, 16.8], ["M7", 33.860, 16.8], ["M7", 39.260, 16.8], ["M7", 44.660, 16.8], ["M7", 50.060, 16.8], ["M7", 55.460, 16.8], ["M7", 60.860, 16.8], ["M7", 66.260, 16.8], ["M7", 71.660, 16.8], ["M7", 77.060, 16.8], ["M7", 82.460, 16.8], ["M7", 87.860, 16.8], ["M7", 93.260, 16.8], ["M7", 98.660, 16.8], ["M7", 104.060, 16.8], ["M7", 109.460, 16.8], ["M7", 114.860, 16.8], ["M7", 120.260, 16.8], ["M7", 125.660, 16.8], ["M7", 131.060, 16.8], ["M7", 136.460, 16.8], ["M7", 141.860, 16.8], ["M7", 147.260, 16.8], ["M7", 152.660, 16.8], ["M7", 158.060, 16.8], ["M7", 163.460, 16.8], ["M7", 168.860, 16.8], ["M7", 174.260, 16.8], ["M7", 179.660, 16.8], ["M7", 185.060, 16.8], ["M7", 190.460, 16.8], ["M7", 195.860, 16.8], ["M7", 201.260, 16.8], ["M7", 206.660, 16.8], ["M7", 212.060, 16.8], ["M7", 217.460, 16.8], ["M7", 222.860, 16.8], ["M7", 228.260, 16.8], ["M7", 233.660, 16.8], ["M7", 239.060, 16.8], ["M7", 244.460, 16.8], ["M7", 249.860, 16.8],
  ["M7", 6.860, 66.8], ["M7", 12.260, 66.8], ["M7", 17.660, 66.8], ["M7", 23.060, 66.8], ["M7", 28.460, 66.8], ["M7", 33.860, 66.8], ["M7", 39.260, 66.8], ["M7", 44.660, 66.8], ["M7", 50.060, 66.8], ["M7", 55.460, 66.8], ["M7", 60.860, 66.8], ["M7", 66.260, 66.8], ["M7", 71.660, 66.8], ["M7", 77.060, 66.8], ["M7", 82.460, 66.8], ["M7", 87.860, 66.8], ["M7", 93.260, 66.8], ["M7", 98.660, 66.8], ["M7", 104.060, 66.8], ["M7", 109.460, 66.8], ["M7", 114.860, 66.8], ["M7", 120.260, 66.8], ["M7", 125.660, 66.8], ["M7", 131.060, 66.8], ["M7", 136.460, 66.8], ["M7", 141.860, 66.8], ["M7", 147.260, 66.8], ["M7", 152.660, 66.8], ["M7", 158.060, 66.8], ["M7", 163.460, 66.8], ["M7", 168.860, 66.8], ["M7", 174.260, 66.8], ["M7", 179.660, 66.8], ["M7", 185.060, 66.8], ["M7", 190.460, 66.8], ["M7", 195.860, 66.8], ["M7", 201.260, 66.8], ["M7", 206.660, 66.8], ["M7", 212.060, 66.8], ["M7", 217.460, 66.8], ["M7", 222.860, 66.8], ["M7", 228.260, 66.8], ["M7", 233.660, 66.8], ["M7", 239.060, 66.8], ["M7", 244.460, 66.8], ["M7", 249.860, 66.8],
  ["M7", 6.860, 116.8], ["M7", 12.260, 116.8], ["M7", 17.660, 116.8], ["M7", 23.060, 116.8], ["M7", 28.460, 116.8], ["M7", 33.860, 116.8], ["M7", 39.260, 116.8], ["M7", 44.660, 116.8], ["M7", 50.060, 116.8], ["M7", 55.460, 116.8], ["M7", 60.860, 116.8], ["M7", 66.260, 116.8], ["M7", 71.660, 116.8], ["M7", 77.060, 116.8], ["M7", 82.460, 116.8], ["M7", 87.860, 116.8], ["M7", 93.260, 116.8], ["M7", 98.660, 116.8], ["M7", 104.060, 116.8], ["M7", 109.460, 116.8], ["M7", 114.860, 116.8], ["M7", 120.260, 116.8], ["M7", 125.660, 116.8], ["M7", 131.060, 116.8], ["M7", 136.460, 116.8], ["M7", 141.860, 116.8], ["M7", 147.260, 116.8], ["M7", 152.660, 116.8], ["M7", 158.060, 116.8], ["M7", 163.460, 116.8], ["M7", 168.860, 116.8], ["M7", 174.260, 116.8], ["M7", 179.660, 116.8], ["M7", 185.060, 116.8], ["M7", 190.460, 116.8], ["M7", 195.860, 116.8], ["M7", 201.260, 116.8], ["M7", 206.660, 116.8], ["M7", 212.060, 116.8], ["M7", 217.460, 116.8], ["M7", 222.860, 116.8], ["M7", 228.260, 116.8], ["M7", 233.660, 116.8], ["M7", 239.060, 116.8], ["M7", 244.460, 116.8], ["M7", 249.860, 116.8],
  ["M7", 6.860, 166.8], ["M7", 12.260, 166.8], ["M7", 17.660, 166.8], ["M7", 23.060, 166.8], ["M7", 28.460, 166.8], ["M7", 33.860, 166.8], ["M7", 39.260, 166.8], ["M7", 44.660, 166.8], ["M7", 50.060, 166.8], ["M7", 55.460, 166.8], ["M7", 60.860, 166.8], ["M7", 66.260, 166.8], ["M7", 71.660, 166.8], ["M7", 77.060, 166.8], ["M7", 82.460, 166.8], ["M7", 87.860, 166.8], ["M7", 93.260, 166.8], ["M7", 98.660, 166.8], ["M7", 104.060, 166.8], ["M7", 109.460, 166.8], ["M7", 114.860, 166.8], ["M7", 120.260, 166.8], ["M7", 125.660, 166.8], ["M7", 131.060, 166.8], ["M7", 136.460, 166.8], ["M7", 141.860, 166.8], ["M7", 147.260, 166.8], ["M7", 152.660, 166.8], ["M7", 158.060, 166.8], ["M7", 163.460, 166.8], ["M7", 168.860, 166.8], ["M7", 174.260, 166.8], ["M7", 179.660, 166.8], ["M7", 185.060, 166.8], ["M7", 190.460, 166.8], ["M7", 195.860, 166.8], ["M7", 201.260, 166.8], ["M7", 206.660, 166.8], ["M7", 212.060, 166.8], ["M7", 217.460, 166.8], ["M7", 222.860, 166.8], ["M7", 228.260, 166.8], ["M7", 233.660, 166.8], ["M7", 239.060, 166.8], ["M7", 244.460, 166.8], ["M7", 249.860, 166.8],
]
sources.VSS = [
  ["M7", 4.160, 22.2], ["M7", 9.560, 22.2], ["M7", 14.960, 22.2], ["M7", 20.360, 22.2], ["M7", 25.760, 22.2], ["M7", 31.160, 22.2], ["M7", 36.560, 22.2], ["M7", 41.960, 22.2], ["M7", 47.360, 22.2], ["M7", 52.760, 22.2], ["M7", 58.160, 22.2], ["M7", 63.560, 22.2], ["M7", 68.960, 22.2], ["M7", 74.360, 22.2], ["M7", 79.760, 22.2], ["M7", 85.160, 22.2], ["M7", 90.560, 22.2], ["M7", 95.960, 22.2], ["M7", 101.360, 22.2], ["M7", 106.760, 22.2], ["M7", 112.160, 22.2], ["M7", 117.560, 22.2], ["M7", 122.960, 22.2], ["M7", 128.360, 22.2], ["M7", 133.760, 22.2], ["M7", 139.160, 22.2], ["M7", 144.560, 22.2], ["M7", 149.960, 22.2], ["M7", 155.360, 22.2], ["M7", 160.760, 22.2], ["M7", 166.160, 22.2], ["M7", 171.560, 22.2], ["M7", 176.960, 22.2], ["M7", 182.360, 22.2], ["M7", 187.760, 22.2], ["M7", 193.160, 22.2], ["M7", 198.560, 22.2], ["M7", 203.960, 22.2], ["M7", 209.360, 22.2], ["M7", 214.760, 22.2], ["M7", 220.160, 22.2], ["M7", 225.560, 22.2], ["M7", 230.960, 22.2], ["M7", 236.360, 22.2], ["M7", 241.760, 22.2], ["M7", 247.160, 22.2], ["M7", 252.560, 22.2],
  ["M7", 4.160, 72.2], ["M7", 9.560, 72.2], ["M7", 14.960, 72.2], ["M7", 20.360, 72.2], ["M7", 25.760, 72.2], ["M7", 31.160, 72.2], ["M7", 36.560, 72.2], ["M7", 41.960, 72.2], ["M7", 47.360, 72.2], ["M7", 52.760, 72.2], ["M7", 58.160, 72.2], ["M7", 63.560, 72.2], ["M7", 68.960, 72.2], ["M7", 74.360, 72.2], ["M7", 79.760, 72.2], ["M7", 85.160, 72.2], ["M7", 90.560, 72.2], ["M7", 95.960, 72.2], ["M7", 101.360, 72.2], ["M7", 106.760, 72.2], ["M7", 112.160, 72.2], ["M7", 117.560, 72.2], ["M7", 122.960, 72.2], ["M7", 128.360, 72.2], ["M7", 133.760, 72.2], ["M7", 139.160, 72.2], ["M7", 144.560, 72.2], ["M7", 149.960, 72.2], ["M7", 155.360, 72.2], ["M7", 160.760, 72.2], ["M7", 166.160, 72.2], ["M7", 171.560, 72.2], ["M7", 176.960, 72.2], ["M7", 182.360, 72.2], ["M7", 187.760, 72.2], ["M7", 193.160, 72.2], ["M7", 198.560, 72.2], ["M7", 203.960, 72.2], ["M7", 209.360, 72.2], ["M7", 214.760, 72.2], ["M7", 220.160, 72.2], ["M7", 225.560, 72.2], ["M7", 230.960, 72.2], ["M7", 236.360, 72.2], ["M7", 241.760, 72.2], ["M7", 247.160, 72.2], ["M7", 252.560, 72.2],
  ["M7", 4.160, 122.2], ["M7", 9.560, 122.2], ["M7", 14.960, 122.2], ["M7", 20.360, 122.2], ["M7", 25.760, 122.2], ["M7", 31.160, 122.2], ["M7", 36.560, 122.2], ["M7", 41.960, 122.2], ["M7", 47.360, 122.2], ["M7", 52.760, 122.2], ["M7", 58.160, 122.2], ["M7", 63.560, 122.2], ["M7", 68.960, 122.2], ["M7", 74.360, 122.2], ["M7", 79.760, 122.2], ["M7", 85.160, 122.2], ["M7", 90.560, 122.2], ["M7", 95.960, 122.2], ["M7", 101.360, 122.2], ["M7", 106.760, 122.2], ["M7", 112.160, 122.2], ["M7", 117.560, 122.2], ["M7", 122.960, 122.2], ["M7", 128.360, 122.2], ["M7", 133.760, 122.2], ["M7", 139.160, 122.2], ["M7", 144.560, 122.2], ["M7", 149.960, 122.2], ["M7", 155.360, 122.2], ["M7", 160.760, 122.2], ["M7", 166.160, 122.2], ["M7", 171.560, 122.2], ["M7", 176.960, 122.2], ["M7", 182.360, 122.2], ["M7", 187.760, 122.2], ["M7", 193.160, 122.2], ["M7", 198.560, 122.2], ["M7", 203.960, 122.2], ["M7", 209.360, 122.2], ["M7", 214.760, 122.2], ["M7", 220.160, 122.2], ["M7", 225.560, 122.2], ["M7", 230.960, 122.2], ["M7", 236.360, 122.2], ["M7", 241.760, 122.2], ["M7", 247.160, 122.2], ["M7", 252.560, 122.2],
  ["M7", 4.160, 172.2], ["M7", 9.560, 172.2], ["M7", 14.960, 172.2], ["M7", 20.360, 172.2], ["M7", 25.760, 172.2], ["M7", 31.160, 172.2], ["M7", 36.560, 172.2], ["M7", 41.960, 172.2], ["M7", 47.360, 172.2], ["M7", 52.760, 172.2], ["M7", 58.160, 172.2], ["M7", 63.560, 172.2], ["M7", 68.960, 172.2], ["M7", 74.360, 172.2], ["M7", 79.760, 172.2], ["M7", 85.160, 172.2], ["M7", 90.560, 172.2], ["M7", 95.960, 172.2], ["M7", 101.360, 172.2], ["M7", 106.760, 172.2], ["M7", 112.160, 172.2], ["M7", 117.560, 172.2], ["M7", 122.960, 172.2], ["M7", 128.360, 172.2], ["M7", 133.760, 172.2], ["M7", 139.160, 172.2], ["M7", 144.560, 172.2], ["M7", 149.960, 172.2], ["M7", 155.360, 172.2], ["M7", 160.760, 172.2], ["M7", 166.160, 172.2], ["M7", 171.560, 172.2], ["M7", 176.960, 172.2], ["M7", 182.360, 172.2], ["M7", 187.760, 172.2], ["M7", 193.160, 172.2], ["M7", 198.560, 172.2], ["M7", 203.960, 172.2], ["M7", 209.360, 172.2], ["M7", 214.760, 172.2], ["M7", 220.160, 172.2], ["M7", 225.560, 172.2], ["M7", 230.960, 172.2], ["M7", 236.360, 172.2], ["M7", 241.760, 172.2], ["M7", 247.160, 172.2], ["M7", 252.560, 172.2],
]

# Hand-off views: the copies committed under views/1.2 against those that make
# views has just written into build/views. Each view's first line names the
# run it was written from, so views of another run differ too.
[[rebuilt]]
committed = "views/1.2/maia_mmb.lef"
built = "build/views/maia_mmb.lef"

[[rebuilt]]
committed = "views/1.2/maia_mmb_slow.lib"
built = "build/views/maia_mmb_slow.lib"

[[rebuilt]]
committed = "views/1.2/maia_mmb_fast.lib"
built = "build/views/maia_mmb_fast.lib"

[[rebuilt]]
committed = "views/1.2/maia_mmb_func.sdc"
built = "build/views/maia_mmb_func.sdc"

[[rebuilt]]
committed = "views/1.2/maia_mmb_shift.sdc"
built = "build/views/maia_mmb_shift.sdc"

[[rebuilt]]
committed = "views/1.2/maia_mmb_clocks_slow.rpt"
built = "build/views/maia_mmb_clocks_slow.rpt"

[[rebuilt]]
committed = "views/1.2/maia_mmb_clocks_fast.rpt"
built = "build/views/maia_mmb_clocks_fast.rpt"
