// Maia-MMB emulated-memory bridge
module maia_mmb
  import mmb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  // core clock and reset
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // PHY receive, lane 0
  input  logic                    rx_clk_0,
  input  logic                    rx_rst_n_0,
  input  logic [63:0]             rx_data_0,
  input  logic                    rx_valid_0,

  // PHY receive, lane 1
  input  logic                    rx_clk_1,
  input  logic                    rx_rst_n_1,
  input  logic [63:0]             rx_data_1,
  input  logic                    rx_valid_1,

  // PHY receive, lane 2
  input  logic                    rx_clk_2,
  input  logic                    rx_rst_n_2,
  input  logic [63:0]             rx_data_2,
  input  logic                    rx_valid_2,

  // PHY receive, lane 3
  input  logic                    rx_clk_3,
  input  logic                    rx_rst_n_3,
  input  logic [63:0]             rx_data_3,
  input  logic                    rx_valid_3,

  // PHY transmit
  output logic [31:0]             tx_data_0,
  output logic [31:0]             tx_data_1,
  output logic [31:0]             tx_data_2,
  output logic [31:0]             tx_data_3,

  // AXI4 read address
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [ID_BITS-1:0]      axi_arid,
  input  logic [ADDR_BITS-1:0]    axi_araddr,
  input  logic [7:0]              axi_arlen,
  input  logic [2:0]              axi_arsize,
  input  logic [1:0]              axi_arburst,

  // AXI4 read data
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [ID_BITS-1:0]      axi_rid,
  output logic [BEAT_BITS-1:0]    axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    axi_rlast,

  // AXI4 write address
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [ID_BITS-1:0]      axi_awid,
  input  logic [ADDR_BITS-1:0]    axi_awaddr,
  input  logic [7:0]              axi_awlen,
  input  logic [2:0]              axi_awsize,
  input  logic [1:0]              axi_awburst,

  // AXI4 write data
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [BEAT_BITS-1:0]    axi_wdata,
  input  logic [STRB_BITS-1:0]    axi_wstrb,
  input  logic                    axi_wlast,

  // AXI4 write response
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [ID_BITS-1:0]      axi_bid,
  output logic [1:0]              axi_bresp,

  // target clock control
  output logic                    freeze,

  // APB
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
