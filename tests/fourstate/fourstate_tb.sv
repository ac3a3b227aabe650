// Four-state reset check of maia_mmb in Icarus
//
// Every flop and memory starts unknown. All six resets fall together, are held
// for 16 core cycles and are released together, with a read of an uncached
// line waiting on AR from the release on, so that it is taken in the first
// cycle after the reset ends. From the third core edge after the resets fall,
// every control output must be 0 or 1 for 2,000 cycles.
`timescale 1ns/1ps

module fourstate_tb;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [3:0]  rx_clk = '0;
  logic [3:0]  rx_rst_n = '1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;

  logic [31:0]  tx_data [4];
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         freeze;
  logic         apb_psel = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  scan_out;

  int cycles_after_fall = -1000;
  int unknown_edges = 0;
  bit read_taken = 1'b0;

  maia_mmb dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rx_clk_0    (rx_clk[0]),
    .rx_rst_n_0  (rx_rst_n[0]),
    .rx_data_0   (64'd0),
    .rx_valid_0  (1'b0),
    .rx_clk_1    (rx_clk[1]),
    .rx_rst_n_1  (rx_rst_n[1]),
    .rx_data_1   (64'd0),
    .rx_valid_1  (1'b0),
    .rx_clk_2    (rx_clk[2]),
    .rx_rst_n_2  (rx_rst_n[2]),
    .rx_data_2   (64'd0),
    .rx_valid_2  (1'b0),
    .rx_clk_3    (rx_clk[3]),
    .rx_rst_n_3  (rx_rst_n[3]),
    .rx_data_3   (64'd0),
    .rx_valid_3  (1'b0),
    .tx_data_0   (tx_data[0]),
    .tx_data_1   (tx_data[1]),
    .tx_data_2   (tx_data[2]),
    .tx_data_3   (tx_data[3]),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (4'd3),
    .axi_araddr  (36'h0_0001_2340),
    .axi_arlen   (8'd3),
    .axi_arsize  (3'd4),
    .axi_arburst (2'b01),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awid    (4'd0),
    .axi_awaddr  (36'd0),
    .axi_awlen   (8'd0),
    .axi_awsize  (3'd4),
    .axi_awburst (2'b01),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (128'd0),
    .axi_wstrb   (16'd0),
    .axi_wlast   (1'b0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .freeze      (freeze),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  // clocks
  always #0.625 clk_core = ~clk_core;
  always #5 pclk = ~pclk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    always #(1.2496 + 0.0001 * lane) rx_clk[lane] = ~rx_clk[lane];
  end

  // Outputs are sampled mid-cycle, where they hold the value that the next
  // edge takes, because Icarus gives no order between this process and the
  // design's at the edge itself.
  always @(posedge clk_core) begin
    cycles_after_fall++;
  end

  always @(negedge clk_core) begin
    if (cycles_after_fall >= 3) begin
      if ((^{axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid, freeze}) === 1'bx) begin
        unknown_edges++;
        if (unknown_edges <= 10) begin
          $display("FOURSTATE FAIL cycle %0d: arready %b awready %b wready %b rvalid %b bvalid %b freeze %b",
                   cycles_after_fall, axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid, freeze);
        end
      end
      if (axi_rvalid === 1'b1 && (^{axi_rid, axi_rresp, axi_rlast}) === 1'bx) begin
        unknown_edges++;
        $display("FOURSTATE FAIL cycle %0d: R valid with unknown rid %b rresp %b rlast %b",
                 cycles_after_fall, axi_rid, axi_rresp, axi_rlast);
      end
      if ((^{tx_data[0], tx_data[1], tx_data[2], tx_data[3]}) === 1'bx) begin
        unknown_edges++;
        if (unknown_edges <= 10) begin
          $display("FOURSTATE FAIL cycle %0d: transmit lanes unknown", cycles_after_fall);
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (axi_arvalid && axi_arready === 1'b1) begin
      read_taken = 1'b1;
      axi_arvalid <= 1'b0;
      $display("read taken at core edge %0d after the resets fell", cycles_after_fall);
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && cycles_after_fall >= 24 && (^{apb_pready, apb_pslverr}) === 1'bx) begin
      unknown_edges++;
      $display("FOURSTATE FAIL: apb_pready %b apb_pslverr %b in reset", apb_pready, apb_pslverr);
    end
    if (presetn && (^{apb_pready, apb_pslverr}) === 1'bx) begin
      unknown_edges++;
      $display("FOURSTATE FAIL: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr);
    end
  end

  initial begin
    #0.2;
    rst_core_n = 1'b0;
    rx_rst_n = '0;
    presetn = 1'b0;
    cycles_after_fall = 0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rx_rst_n = '1;
    presetn = 1'b1;
    axi_arvalid = 1'b1;
    repeat (2000) @(negedge clk_core);
    if (!read_taken) begin
      $display("FOURSTATE FAIL: the read was never taken");
      unknown_edges++;
    end
    if (unknown_edges == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d edges with unknown outputs", unknown_edges);
    end
    $finish;
  end

endmodule
