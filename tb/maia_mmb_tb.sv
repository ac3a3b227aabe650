// Maia-MMB self-checking top-level testbench
module maia_mmb_tb;

  import mmb_pkg::*;
  import mmb_ref_model::*;
  import mmb_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_READ_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_WRITE_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_INIT_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_HIT_COUNT = 12'h020;
  localparam logic [11:0] REG_MISS_COUNT = 12'h024;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h028;
  localparam logic [11:0] REG_RETRIES = 12'h02C;
  localparam logic [11:0] REG_FREEZES = 12'h030;
  localparam logic [11:0] REG_PREFETCHES = 12'h034;
  localparam logic [11:0] REG_DROPPED = 12'h038;
  localparam logic [11:0] REG_ALIGN_LOSSES = 12'h03C;
  localparam logic [31:0] BLOCK_ID = 32'h4D4D_4203;

  // clocks and resets
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic [3:0]  rx_rst_n = '0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  real         core_period_ns = 1.25;
  real         rx_half_ns[4];
  real         rx_phase_ns[4];

  // DUT ports
  logic [3:0][63:0] rx_data;
  logic [3:0]       rx_valid;
  logic [3:0][31:0] tx_data;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [ID_BITS-1:0]   axi_arid;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0]           axi_arlen;
  logic [2:0]           axi_arsize;
  logic [1:0]           axi_arburst;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [ID_BITS-1:0]   axi_rid;
  logic [BEAT_BITS-1:0] axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rlast;
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [ID_BITS-1:0]   axi_awid;
  logic [ADDR_BITS-1:0] axi_awaddr;
  logic [7:0]           axi_awlen;
  logic [2:0]           axi_awsize;
  logic [1:0]           axi_awburst;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [BEAT_BITS-1:0] axi_wdata;
  logic [STRB_BITS-1:0] axi_wstrb;
  logic                 axi_wlast;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [ID_BITS-1:0]   axi_bid;
  logic [1:0]           axi_bresp;
  logic                 freeze;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  maia_mmb dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rx_clk_0    (rx_clk[0]),
    .rx_rst_n_0  (rx_rst_n[0]),
    .rx_data_0   (rx_data[0]),
    .rx_valid_0  (rx_valid[0]),
    .rx_clk_1    (rx_clk[1]),
    .rx_rst_n_1  (rx_rst_n[1]),
    .rx_data_1   (rx_data[1]),
    .rx_valid_1  (rx_valid[1]),
    .rx_clk_2    (rx_clk[2]),
    .rx_rst_n_2  (rx_rst_n[2]),
    .rx_data_2   (rx_data[2]),
    .rx_valid_2  (rx_valid[2]),
    .rx_clk_3    (rx_clk[3]),
    .rx_rst_n_3  (rx_rst_n[3]),
    .rx_data_3   (rx_data[3]),
    .rx_valid_3  (rx_valid[3]),
    .tx_data_0   (tx_data[0]),
    .tx_data_1   (tx_data[1]),
    .tx_data_2   (tx_data[2]),
    .tx_data_3   (tx_data[3]),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .freeze      (freeze),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  mmb_host_link u_host (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tx_data    (tx_data),
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid)
  );

  mmb_axi_master u_axi (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .freeze      (freeze),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  mmb_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      rx_half_ns[lane] = 1.25;
      rx_phase_ns[lane] = 0.1 + 0.37 * real'(lane);
    end
  end

  // Lane clocks keep their edges on a real-valued grid, so that offsets of a
  // few ppm survive the 1 ps time precision.
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      real edge_ns;
      #0.05;
      edge_ns = rx_phase_ns[lane];
      forever begin
        #(edge_ns - $realtime);
        rx_clk[lane] = ~rx_clk[lane];
        edge_ns += rx_half_ns[lane];
      end
    end
  end

  // core cycle count
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // freeze rises since the last core reset release
  longint freeze_rises = 0;
  logic   freeze_before = 1'b0;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      freeze_rises = 0;
      freeze_before = 1'b0;
    end else begin
      if (freeze && !freeze_before) begin
        freeze_rises++;
      end
      freeze_before = freeze;
    end
  end

  // port activity while the link window is open
  longint window_cycles = 0;
  longint window_aw_stalled = 0;
  longint window_w_stalled = 0;
  longint window_ar_stalled = 0;
  longint window_frozen = 0;
  longint window_aw_taken = 0;
  always @(posedge clk_core) begin
    if (u_host.tx_in_window()) begin
      window_cycles++;
      window_aw_stalled += longint'(axi_awvalid && !axi_awready);
      window_w_stalled += longint'(axi_wvalid && !axi_wready);
      window_ar_stalled += longint'(axi_arvalid && !axi_arready);
      window_frozen += longint'(freeze);
      window_aw_taken += longint'(axi_awvalid && axi_awready);
    end
  end

  // cycles with AR not ready, out of reset
  longint ar_not_ready = 0;
  always @(posedge clk_core) begin
    ar_not_ready += longint'(rst_core_n && !axi_arready);
  end

  // Wait of each write for the address slot, from the first cycle that ends
  // with its address waiting and its whole burst held to its AW handshake.
  // Waits outside slot_wait_low to slot_wait_high fail when AR was offered in
  // every cycle of the wait. In a read stream every low axi_arready must be
  // the write's slot, and never two cycles in a row.
  int     slot_wait_low = -1;
  int     slot_wait_high = -1;
  bit     slot_read_stream = 1'b0;
  bit     slot_burst_held = 1'b0;
  longint slot_seen_cycle = -1;
  bit     slot_ar_throughout = 1'b0;
  bit     slot_late_reported = 1'b0;
  bit     slot_ar_low_before = 1'b0;
  longint slot_last_beat_cycle = -1;
  longint slot_writes = 0;
  longint slot_writes_checked = 0;
  longint slot_wait_max = 0;
  longint slot_checked_wait_max = 0;
  longint slot_stream_cycles = 0;
  longint slot_stream_gaps = 0;
  longint slot_stream_reads = 0;
  longint slot_stream_writes = 0;
  longint slot_ar_low = 0;

  function automatic void slot_counters_clear();
    slot_writes = 0;
    slot_writes_checked = 0;
    slot_wait_max = 0;
    slot_checked_wait_max = 0;
    slot_stream_cycles = 0;
    slot_stream_gaps = 0;
    slot_stream_reads = 0;
    slot_stream_writes = 0;
    slot_ar_low = 0;
  endfunction

  always @(posedge clk_core) begin
    bit aw_handshake;
    bit w_last;
    longint waited;
    aw_handshake = axi_awvalid && axi_awready;
    w_last = axi_wvalid && axi_wready && axi_wlast;
    if (!rst_core_n) begin
      slot_burst_held = 1'b0;
      slot_seen_cycle = -1;
      slot_ar_low_before = 1'b0;
    end else begin
      if (w_last) begin
        slot_last_beat_cycle = longint'(cycle);
      end

      // waiting write
      if (slot_seen_cycle < 0 && axi_awvalid && !aw_handshake && (slot_burst_held || w_last)) begin
        slot_seen_cycle = longint'(cycle);
        slot_ar_throughout = 1'b1;
        slot_late_reported = 1'b0;
      end else if (slot_seen_cycle >= 0 && !axi_arvalid) begin
        slot_ar_throughout = 1'b0;
      end
      if (aw_handshake) begin
        if (slot_seen_cycle < 0) begin
          waited = 0;
          slot_ar_throughout = axi_arvalid;
        end else begin
          waited = longint'(cycle) - slot_seen_cycle;
        end
        slot_writes++;
        slot_wait_max = waited > slot_wait_max ? waited : slot_wait_max;
        if (slot_wait_high >= 0 && slot_ar_throughout) begin
          slot_writes_checked++;
          slot_checked_wait_max = waited > slot_checked_wait_max ? waited : slot_checked_wait_max;
          if (waited < slot_wait_low || (waited > slot_wait_high && !slot_late_reported)) begin
            fail($sformatf("write taken %0d cycles after it was seen with its burst held, %0d to %0d expected with AR offered throughout",
                           waited, slot_wait_low, slot_wait_high));
          end
        end
        slot_seen_cycle = -1;
      end else if (slot_seen_cycle >= 0 && slot_wait_high >= 0 && slot_ar_throughout && !slot_late_reported
                   && longint'(cycle) - slot_seen_cycle >= slot_wait_high) begin
        slot_late_reported = 1'b1;
        fail($sformatf("write seen with its burst held at cycle %0d not taken within %0d cycles, AR offered throughout",
                       slot_seen_cycle, slot_wait_high));
      end
      if (aw_handshake) begin
        slot_burst_held = 1'b0;
      end else if (w_last) begin
        slot_burst_held = 1'b1;
      end

      // read stream
      if (slot_read_stream) begin
        slot_stream_cycles++;
        slot_stream_reads += longint'(axi_arvalid && axi_arready);
        slot_stream_writes += longint'(aw_handshake);
        if (!axi_arvalid) begin
          slot_stream_gaps++;
        end else if (!axi_arready) begin
          slot_ar_low++;
          if (!axi_awready) begin
            fail("axi_arready low in a read stream in a cycle that is not the write's slot");
          end
          if (slot_ar_low_before) begin
            fail("axi_arready low for two cycles in a row in a read stream");
          end
        end
        slot_ar_low_before = axi_arvalid && !axi_arready;
      end else begin
        slot_ar_low_before = 1'b0;
      end
    end
  end

  // settings of the run
  string  test_name;
  int     seed = 0;
  int     read_timeout = 16'h0800;
  int     write_timeout = 16'h0800;
  int     init_timeout = 1024;
  real    watchdog_us = 80.0;
  int     fresh_counter = 0;
  bit     background_stop = 1'b0;
  int     jobs_running = 0;

  // run
  initial begin
    $timeformat(-9, 1, "", 0);
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    fresh_counter = 0;
    note($sformatf("test %s seed %0d clk_core period %0.4f ns", test_name, seed, core_period_ns));
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "ordering": test_ordering();
      "freeze": test_freeze();
      "core_reset": test_core_reset();
      "lane_reset": test_lane_reset();
      "link_errors": test_link_errors();
      "registers": test_registers();
      "rob_slots": test_rob_slots();
      "arbitration": test_arbitration();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #1.0;
    if (test_name == "ordering" || test_name == "freeze") begin
      watchdog_us = 150.0;
    end
    if (test_name == "registers") begin
      watchdog_us = 150.0;
    end
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    summary();
    $finish;
  end

  // helpers: time
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic abort(input string message);
    fail(message);
    summary();
    $finish;
  endtask

  // helpers: lane clocks
  task automatic set_lane_clocks(input int ppm[4], input int extra_ppm, input int skew[4]);
    real slowest;
    slowest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_half_ns[lane] = 1.25 * (1.0 + real'(ppm[lane]) * 1.0e-6);
      if (2.0 * rx_half_ns[lane] > slowest) begin
        slowest = 2.0 * rx_half_ns[lane];
      end
      u_host.lane_skew[lane] = real'(skew[lane]);
    end
    u_host.rx_slot_ns = slowest * (1.0 + real'(extra_ppm) * 1.0e-6);
    note($sformatf("lane clocks %0d %0d %0d %0d ppm, slot %0.6f ns, skew %0d %0d %0d %0d words",
                   ppm[0], ppm[1], ppm[2], ppm[3], u_host.rx_slot_ns, skew[0], skew[1], skew[2], skew[3]));
  endtask

  // helpers: APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    u_apb.transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h returned an error", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] unused;
    u_apb.transfer(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h returned an error", data, address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, %h expected", what, address, data, expected));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    bit error;
    logic [31:0] data;
    u_apb.transfer(write, address, write_data, data, error);
    if (!error) begin
      fail($sformatf("APB %s of %h completed without pslverr", write ? "write" : "read", address));
    end
    if (!write && data !== 32'd0) begin
      fail($sformatf("APB read of %h with pslverr returned %h, zero expected", address, data));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output longint value);
    logic [31:0] data;
    apb_read(address, data);
    value = longint'(data);
  endtask

  // helpers: bring-up
  task automatic configure_registers();
    apb_write(REG_READ_TIMEOUT, 32'(read_timeout));
    apb_write(REG_WRITE_TIMEOUT, 32'(write_timeout));
    apb_write(REG_INIT_TIMEOUT, 32'(init_timeout));
  endtask

  task automatic wait_link_up(input string what);
    logic [31:0] status;
    real start_ns;
    start_ns = $realtime;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[0] && status[1]) begin
        break;
      end
      if ($realtime - start_ns > 30000.0) begin
        abort($sformatf("%s: link not up after 30 us, STATUS %h", what, status));
      end
      #100.0;
    end
    if (status[14:8] != 7'(u_host.window)) begin
      fail($sformatf("%s: STATUS window %0d, host window %0d", what, status[14:8], u_host.window));
    end
    note($sformatf("%s: link up, STATUS %h", what, status));
  endtask

  task automatic bring_up();
    presetn = 1'b0;
    rst_core_n = 1'b0;
    rx_rst_n = '0;
    #20.3;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    configure_registers();
    #1.3;
    rx_rst_n = 4'hF;
    #3.7;
    rst_core_n = 1'b1;
    u_host.start(40.0);
    wait_link_up("bring-up");
  endtask

  // helpers: transactions
  function automatic line_t fresh_line();
    fresh_counter++;
    return make_line($urandom_range(63), 24'h10_0000 + 24'(fresh_counter * 7 + seed * 65536));
  endfunction

  function automatic line_t fresh_run_start(input int length);
    line_t line;
    fresh_counter += length + 1;
    line = make_line(0, 24'h20_0000 + 24'(fresh_counter + seed * 65536));
    return line + line_t'($urandom_range(63));
  endfunction

  function automatic axi_transaction new_read(input int id, input line_t line, input int start, input int len,
                                              input logic [1:0] burst);
    axi_transaction transaction;
    transaction = new();
    transaction.write = 1'b0;
    transaction.request.id = ID_BITS'(id);
    transaction.request.addr = line_address(line, start) | addr_t'($urandom_range(15));
    transaction.request.len = 8'(len);
    transaction.request.size = 3'd4;
    transaction.request.burst = burst;
    return transaction;
  endfunction

  function automatic axi_transaction new_write(input int id, input line_t line, input int start, input int len,
                                               input logic [1:0] burst, input bit full_strobes);
    axi_transaction transaction;
    transaction = new();
    transaction.write = 1'b1;
    transaction.request.id = ID_BITS'(id);
    transaction.request.addr = line_address(line, start) | addr_t'($urandom_range(15));
    transaction.request.len = 8'(len);
    transaction.request.size = 3'd4;
    transaction.request.burst = burst;
    for (int beat = 0; beat <= len; beat++) begin
      transaction.data.push_back(random_beat());
      if (full_strobes) begin
        transaction.strb.push_back('1);
      end else begin
        case ($urandom_range(3))
          0: transaction.strb.push_back('0);
          1: transaction.strb.push_back(16'h00FF << (4 * $urandom_range(2)));
          default: transaction.strb.push_back(16'($urandom()));
        endcase
      end
    end
    return transaction;
  endfunction

  function automatic axi_transaction issue(input axi_transaction transaction);
    if (!transaction.write) begin
      u_host.demanded[transaction.line()] = 1'b1;
    end
    return u_axi.issue(transaction);
  endfunction

  function automatic axi_transaction read_line(input int id, input line_t line);
    return issue(new_read(id, line, 0, 3, BURST_INCR));
  endfunction

  function automatic axi_transaction write_line(input int id, input line_t line);
    return issue(new_write(id, line, 0, 3, BURST_INCR, 1'b1));
  endfunction

  // a legal burst of random kind
  function automatic void random_legal_shape(output int start, output int len, output logic [1:0] burst);
    case ($urandom_range(3))
      0: begin
        burst = BURST_WRAP;
        len = 3;
        start = $urandom_range(3);
      end
      1: begin
        burst = BURST_WRAP;
        len = 1;
        start = $urandom_range(3);
      end
      default: begin
        burst = BURST_INCR;
        len = $urandom_range(3);
        start = $urandom_range(3 - len);
      end
    endcase
  endfunction

  // one of the illegal kinds
  function automatic axi_transaction illegal_transaction(input bit write, input int id, input line_t line, input int kind);
    axi_transaction transaction;
    int start;
    int len;
    logic [1:0] burst;
    logic [2:0] size;
    size = 3'd4;
    case (kind)
      0: begin
        burst = BURST_INCR;
        len = 1;
        start = 0;
        size = 3'd3;
      end
      1: begin
        burst = BURST_INCR;
        len = 0;
        start = 1;
        size = 3'd5;
      end
      2: begin
        burst = BURST_FIXED;
        len = $urandom_range(3);
        start = 0;
      end
      3: begin
        burst = 2'd3;
        len = 1;
        start = 0;
      end
      4: begin
        burst = BURST_INCR;
        len = 4 + $urandom_range(3);
        start = 0;
      end
      5: begin
        burst = BURST_INCR;
        len = 2 + $urandom_range(1);
        start = 2;
      end
      6: begin
        burst = BURST_WRAP;
        len = 0;
        start = 1;
      end
      7: begin
        burst = BURST_WRAP;
        len = 2;
        start = 0;
      end
      default: begin
        burst = BURST_WRAP;
        len = 7;
        start = 3;
      end
    endcase
    if (write) begin
      transaction = new_write(id, line, start, len, burst, 1'b0);
    end else begin
      transaction = new_read(id, line, start, len, burst);
    end
    transaction.request.size = size;
    return transaction;
  endfunction

  task automatic wait_done(input axi_transaction transaction, input int limit, input string what);
    int waited;
    waited = 0;
    while (!transaction.finished()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        abort($sformatf("%s: transaction %0d (%s line %h) not finished after %0d cycles", what, transaction.serial,
                        transaction.write ? "write" : "read", transaction.line(), limit));
      end
    end
  endtask

  task automatic wait_all(input int limit, input string what);
    int waited;
    waited = 0;
    while (u_axi.open_count() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        foreach (u_axi.open_transactions[serial]) begin
          note($sformatf("open: %0d %s ID %0d line %h accepted %0d", serial,
                         u_axi.open_transactions[serial].write ? "write" : "read",
                         u_axi.open_transactions[serial].request.id, u_axi.open_transactions[serial].line(),
                         u_axi.open_transactions[serial].accepted));
        end
        abort($sformatf("%s: %0d transactions still open after %0d cycles, freeze %0d", what, u_axi.open_count(),
                        limit, freeze));
      end
    end
  endtask

  task automatic wait_open_below(input int count);
    int waited;
    waited = 0;
    while (u_axi.open_count() >= count) begin
      @(posedge clk_core);
      waited++;
      if (waited > 40000) begin
        abort($sformatf("%0d transactions open for 40000 cycles", u_axi.open_count()));
      end
    end
  endtask

  task automatic expect_freeze_low(input int limit, input string what);
    int waited;
    waited = 0;
    while (freeze) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: freeze still high %0d cycles after the traffic ended", what, limit));
        break;
      end
    end
  endtask

  // random mixed traffic over a set of lines
  task automatic random_traffic(input int count, input line_t lines[$], input int write_percent,
                                input int illegal_percent, input int max_open, input int max_delay);
    axi_transaction transaction;
    line_t line;
    int start;
    int len;
    logic [1:0] burst;
    bit write;
    for (int n = 0; n < count; n++) begin
      wait_open_below(max_open);
      line = lines[$urandom_range(lines.size() - 1)];
      write = int'($urandom_range(99)) < write_percent;
      if (int'($urandom_range(99)) < illegal_percent) begin
        transaction = illegal_transaction(write, $urandom_range(15), line, $urandom_range(8));
      end else begin
        random_legal_shape(start, len, burst);
        if (write) begin
          transaction = new_write($urandom_range(15), line, start, len, burst, $urandom_range(1));
        end else begin
          transaction = new_read($urandom_range(15), line, start, len, burst);
        end
      end
      transaction.delay = $urandom_range(max_delay);
      void'(issue(transaction));
      if ($urandom_range(3) == 0) begin
        wait_cycles($urandom_range(4));
      end
    end
  endtask

  function automatic void add_lines(ref line_t lines[$], input int sets, input int tags_per_set, input int first_set,
                                    input int tag_base);
    for (int set = 0; set < sets; set++) begin
      for (int tag = 0; tag < tags_per_set; tag++) begin
        lines.push_back(make_line(first_set + set, tag_base + tag * 97));
      end
    end
  endfunction

  // R and B ready in spells, some of them long
  task automatic ready_spells();
    while (!background_stop) begin
      case ($urandom_range(5))
        0: u_axi.rready_low_until = longint'(cycle) + 100 + $urandom_range(200);
        1: u_axi.rready_percent = 30;
        2: u_axi.rready_percent = 70;
        3: u_axi.bready_percent = 40;
        default: begin
          u_axi.rready_percent = 100;
          u_axi.bready_percent = 100;
        end
      endcase
      wait_cycles(200 + $urandom_range(400));
    end
    u_axi.rready_percent = 100;
    u_axi.bready_percent = 100;
    u_axi.rready_low_until = -1;
  endtask

  // cycles per line over the window of a stream
  function automatic real cycles_per_line(input axi_transaction stream[$], output longint lines);
    longint first;
    longint last;
    first = -1;
    last = -1;
    foreach (stream[i]) begin
      if (first < 0 || stream[i].first_beat_cycle < first) begin
        first = stream[i].first_beat_cycle;
      end
      if (stream[i].done_cycle > last) begin
        last = stream[i].done_cycle;
      end
    end
    lines = 0;
    foreach (u_axi.rlast_cycles[i]) begin
      if (u_axi.rlast_cycles[i] >= first && u_axi.rlast_cycles[i] <= last) begin
        lines++;
      end
    end
    if (lines == 0) begin
      return 1.0e9;
    end
    return real'(last - first + 1) / real'(lines);
  endfunction

  // end of every run
  task automatic wait_jobs();
    int waited;
    waited = 0;
    while (jobs_running > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        abort("traffic jobs still running after 100000 cycles");
      end
    end
  endtask

  task automatic traffic_job(input int count, input line_t lines[$], input int write_percent,
                             input int illegal_percent, input int max_open, input int max_delay);
    jobs_running++;
    random_traffic(count, lines, write_percent, illegal_percent, max_open, max_delay);
    jobs_running--;
  endtask

  task automatic finish_run();
    background_stop = 1'b1;
    wait_jobs();
    wait_all(60000, "end of run");
    expect_freeze_low(3000, "end of run");
    if (model.open_reads() != 0 || model.open_writes() != 0) begin
      fail($sformatf("model still has %0d reads and %0d writes open", model.open_reads(), model.open_writes()));
    end
    summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void summary();
    note($sformatf("AR %0d AW %0d R beats %0d B %0d, reads done %0d, writes done %0d, lost to reset %0d, freeze checks %0d",
                   u_axi.ar_handshakes, u_axi.aw_handshakes, u_axi.r_beats, u_axi.b_responses, u_axi.reads_done,
                   u_axi.writes_done, u_axi.lost_count, u_axi.freeze_checks));
    note($sformatf("host: requests %0d (replaced %0d), answers %0d, flushes %0d, inits %0d, init answers %0d, acks %0d",
                   u_host.requests_received, u_host.requests_replaced, u_host.answers_completed,
                   u_host.flushes_completed, u_host.inits_received, u_host.init_answers_sent, u_host.acks_sent));
    note($sformatf("host: duplicates %0d, poisoned %0d, unknown %0d, rx corrupted %0d data %0d acks, tx corrupted %0d, markers %0d, pauses %0d, pool peak %0d",
                   u_host.duplicates_sent, u_host.poisoned_sent, u_host.unknown_sent, u_host.rx_data_corrupted,
                   u_host.rx_acks_corrupted, u_host.tx_corrupted, u_host.markers_corrupted, u_host.pauses,
                   u_host.pool_peak));
  endfunction

  // ---------------------------------------------------------------------------
  // workload: hit streams, link saturation, activity for power
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int ppm[4];
    int skew[4];
    line_t warm[$];
    line_t misses;
    axi_transaction stream[$];
    axi_transaction transaction;
    longint lines;
    real figure;
    real worst;
    ppm = '{0, 0, 0, 0};
    skew = '{0, 2, 1, 3};
    set_lane_clocks(ppm, 0, skew);
    u_host.window = 64;
    u_host.answer_delay_min_ns = 1.0;
    u_host.answer_delay_max_ns = 8.0;
    u_host.beat_spread_ns = 2.0;
    bring_up();

    // lines of the hit streams, sets 0 to 31
    for (int k = 0; k < 32; k++) begin
      warm.push_back(make_line(k, 24'h00_0A00));
      void'(read_line(k % 16, warm[k]));
    end
    wait_all(20000, "warm-up");
    wait_cycles(300);
    worst = 0.0;
    u_axi.measuring = 1'b1;

    // one ID
    u_axi.rlast_cycles.delete();
    stream.delete();
    for (int n = 0; n < 200; n++) begin
      stream.push_back(read_line(5, warm[n % 32]));
    end
    wait_all(20000, "hit stream, one ID");
    figure = cycles_per_line(stream, lines);
    note($sformatf("hit stream, one ID: %0d lines, %0.3f cycles per line", lines, figure));
    worst = figure > worst ? figure : worst;

    // many IDs
    u_axi.rlast_cycles.delete();
    stream.delete();
    for (int n = 0; n < 200; n++) begin
      stream.push_back(read_line(n % 16, warm[(n * 7) % 32]));
    end
    wait_all(20000, "hit stream, many IDs");
    figure = cycles_per_line(stream, lines);
    note($sformatf("hit stream, 16 IDs: %0d lines, %0.3f cycles per line", lines, figure));
    worst = figure > worst ? figure : worst;

    // one miss, then 200 hits of the same ID
    u_axi.rlast_cycles.delete();
    stream.delete();
    stream.push_back(read_line(7, make_line(60, 24'h00_0B00)));
    for (int n = 0; n < 200; n++) begin
      stream.push_back(read_line(7, warm[(n * 5) % 32]));
    end
    wait_all(20000, "one miss and 200 hits");
    figure = cycles_per_line(stream, lines);
    note($sformatf("one miss then 200 hits, one ID: %0d lines, %0.3f cycles per line", lines, figure));
    worst = figure > worst ? figure : worst;

    // hits while sequential misses make the prefetcher fill
    u_axi.rlast_cycles.delete();
    stream.delete();
    misses = make_line(40, 24'h00_0C00);
    for (int n = 0; n < 200; n++) begin
      stream.push_back(read_line(n % 8, warm[(n * 3) % 32]));
      if (n % 16 == 0 && n < 160) begin
        transaction = new_read(15, misses + line_t'(n / 16), 0, 3, BURST_INCR);
        void'(issue(transaction));
      end
    end
    wait_all(20000, "hits with prefetch fills");
    figure = cycles_per_line(stream, lines);
    note($sformatf("hits with concurrent fills, 8 IDs: %0d lines, %0.3f cycles per line", lines, figure));
    worst = figure > worst ? figure : worst;
    u_axi.measuring = 1'b0;

    saturate_link();
    $display("FIGURE hit_cycles_per_line %0.3f", worst);
    $display("FIGURE link_rx_gbps %0.3f", u_host.rx_gbps);
    $display("FIGURE link_tx_gbps %0.3f", u_host.tx_gbps);
  endtask

  // both link directions busy, then a window of whole frames
  task automatic saturate_link();
    int waited;
    u_host.interleave = 1'b0;
    u_host.shuffle_beats = 1'b0;
    u_host.answer_delay_min_ns = 1.0;
    u_host.answer_delay_max_ns = 4.0;
    u_host.beat_spread_ns = 0.0;
    u_host.ack_delay_min_ns = 1.0;
    u_host.ack_delay_max_ns = 4.0;
    u_host.ack_priority = 1'b1;
    background_stop = 1'b0;
    fork
      saturating_reads();
      saturating_writes();
    join_none
    wait_cycles(3000);
    u_host.measure_links(2, 4);
    waited = 0;
    while (u_host.rx_gbps < 0.0 || u_host.tx_gbps < 0.0) begin
      wait_cycles(100);
      waited += 100;
      if (waited > 20000) begin
        fail("link window did not close within 20000 cycles");
        break;
      end
    end
    background_stop = 1'b1;
    wait_all(40000, "link saturation");
    note($sformatf("transmit window: %0d cycles, AW waiting %0d, W waiting %0d, AR waiting %0d, freeze high %0d, AW taken %0d",
                   window_cycles, window_aw_stalled, window_w_stalled, window_ar_stalled, window_frozen,
                   window_aw_taken));
    note($sformatf("transmit window flits: idle %0d, init %0d, request %0d, write data %0d",
                   u_host.tx_window_flits[0], u_host.tx_window_flits[1], u_host.tx_window_flits[2],
                   u_host.tx_window_flits[3]));
    note($sformatf("link window: receive %0.3f Gb/s over slots %0d to %0d, transmit %0.3f Gb/s over cycles %0d to %0d",
                   u_host.rx_gbps, u_host.rx_window_first_slot, u_host.rx_window_end_slot, u_host.tx_gbps,
                   u_host.tx_window_start, u_host.tx_window_end));
  endtask

  task automatic saturating_reads();
    int n;
    n = 0;
    while (!background_stop) begin
      if (u_axi.queued_reads() < 6) begin
        void'(read_line(n % 16, fresh_line()));
        n++;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic saturating_writes();
    int n;
    n = 0;
    while (!background_stop) begin
      if (u_axi.queued_writes() < 3) begin
        void'(write_line((n * 5) % 16, fresh_line()));
        n++;
      end
      @(posedge clk_core);
    end
  endtask

  // ---------------------------------------------------------------------------
  // random: mixed traffic, lane clock offsets, host reordering
  // ---------------------------------------------------------------------------

  task automatic test_random();
    int ppm[4];
    int skew[4];
    line_t hot[$];
    line_t all[$];
    line_t start;
    int write_percent;
    axi_transaction transaction;
    int shape_start;
    int len;
    logic [1:0] burst;
    case (seed % 3)
      1: begin
        ppm = '{300, 120, 260, 40};
        skew = '{0, 3, 1, 2};
        set_lane_clocks(ppm, 150, skew);
        u_host.window = 64;
        u_host.answer_delay_max_ns = 60.0;
        u_host.duplicate_percent = 5;
        write_percent = 35;
      end
      2: begin
        ppm = '{-300, -120, -250, -60};
        skew = '{2, 0, 3, 1};
        set_lane_clocks(ppm, 0, skew);
        u_host.window = 12;
        u_host.answer_delay_max_ns = 150.0;
        u_host.ack_priority = 1'b1;
        u_host.duplicate_percent = 10;
        write_percent = 50;
      end
      default: begin
        ppm = '{-280, 290, 10, -150};
        skew = '{3, 1, 0, 2};
        set_lane_clocks(ppm, 100, skew);
        u_host.window = 33;
        u_host.answer_delay_max_ns = 400.0;
        u_host.interleave = 1'b0;
        u_host.shuffle_beats = 1'b0;
        u_host.duplicate_percent = 3;
        u_axi.wvalid_percent = 60;
        write_percent = 25;
      end
    endcase
    u_host.answer_delay_min_ns = 2.0;
    u_host.beat_spread_ns = 8.0;
    u_host.pause_percent = 25;
    bring_up();
    background_stop = 1'b0;
    fork
      ready_spells();
    join_none

    // hot lines: eight sets, six tags each
    add_lines(hot, 8, 6, 8 * (seed % 7), 24'h03_0000 + seed);
    random_traffic(900, hot, write_percent, 8, 40, 4);
    if (seed % 3 == 0) begin
      apb_write(REG_CONTROL, 32'd0);
    end

    // sequential runs for the prefetcher, with writes into them
    for (int run = 0; run < 6; run++) begin
      start = fresh_run_start(16);
      for (int k = 0; k < 16; k++) begin
        all.push_back(start + line_t'(k));
        random_legal_shape(shape_start, len, burst);
        transaction = new_read(run % 16, start + line_t'(k), shape_start, len, burst);
        void'(issue(transaction));
        if ($urandom_range(5) == 0) begin
          void'(issue(new_write($urandom_range(15), start + line_t'(k + 2), 0, 3, BURST_INCR, 1'b0)));
        end
        wait_cycles($urandom_range(12));
      end
    end
    wait_all(40000, "sequential runs");

    // everything together, fewer requests open
    foreach (hot[i]) begin
      all.push_back(hot[i]);
    end
    random_traffic(600, all, write_percent + 10, 5, 20, 2);
    background_stop = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // ordering: requests that meet on one line
  // ---------------------------------------------------------------------------

  task automatic test_ordering();
    int ppm[4];
    int skew[4];
    ppm = '{100, -100, 50, 0};
    skew = '{1, 0, 0, 2};
    set_lane_clocks(ppm, 50, skew);
    u_host.window = 64;
    u_host.answer_delay_min_ns = 2.0;
    u_host.answer_delay_max_ns = 20.0;
    bring_up();
    slot_held_until_retirement();
    acknowledge_during_rewrite();
    read_after_write_response();
    read_after_acknowledge();
    acknowledge_before_read_data();
    miss_waiting_for_credit();
    prefetch_while_line_in_buffer();
    write_while_fill_waits();
    read_during_partial_write();
    flush_against_rewrite();
    prefetch_against_write();
    writes_merging();
    apb_write(REG_WRITE_TIMEOUT, 32'h0000_4000);
    wait_cycles(100);
    buffer_sweep_partial();
    buffer_sweep_rewrite();
    for (int entries = 1; entries < WCB_ENTRIES; entries++) begin
      rewrite_waits_for_its_line(entries);
    end
    apb_write(REG_WRITE_TIMEOUT, 32'(write_timeout));
  endtask

  // Writes of fresh lines with the acknowledges held: exactly the 32 entries
  // of the write buffer are taken, so none was lost on the way
  task automatic buffer_capacity(input string what);
    longint base;
    longint last_count;
    int quiet;
    int waited;
    u_host.hold_acks = 1'b1;
    base = u_axi.aw_handshakes;
    for (int n = 0; n <= WCB_ENTRIES; n++) begin
      void'(write_line(n % 16, fresh_line()));
    end
    quiet = 0;
    waited = 0;
    last_count = base;
    while (quiet < 200 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
      quiet = u_axi.aw_handshakes == last_count ? quiet + 1 : 0;
      last_count = u_axi.aw_handshakes;
    end
    if (u_axi.aw_handshakes - base != WCB_ENTRIES) begin
      fail($sformatf("%s: %0d writes of fresh lines taken with acknowledges held, %0d expected", what,
                     u_axi.aw_handshakes - base, WCB_ENTRIES));
    end
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    wait_all(10000, what);
    expect_freeze_low(2000, what);
  endtask

  // Murphi case ENTRY_HOLDS_SLOT. A hit stream on line H keeps the way that a
  // first fill of an empty set takes busy, so the fill of a blocker line and
  // then the fill of X wait in the fill queue. X's R burst is taken at once,
  // which lets the blocker's beats through but not X's. A second read of X is
  // swept over the 12 cycles after X's last R beat and waits behind a held
  // miss, and a miss of another line follows it, which would take X's slot if
  // that slot were freed before X's entry retires.
  task automatic slot_held_until_retirement();
    line_t stream_line;
    line_t held;
    line_t blocker;
    line_t line;
    line_t other;
    axi_transaction first;
    axi_transaction again;
    axi_transaction next;
    real delay_min;
    real delay_max;
    real spread;
    apb_write(REG_CONTROL, 32'd0);
    delay_min = u_host.answer_delay_min_ns;
    delay_max = u_host.answer_delay_max_ns;
    spread = u_host.beat_spread_ns;
    u_host.answer_delay_min_ns = 10.0;
    u_host.answer_delay_max_ns = 10.0;
    u_host.beat_spread_ns = 0.0;
    u_host.interleave = 1'b0;
    stream_line = make_line(0, 24'h0F_0000 + 24'(seed));
    first = read_line(4, stream_line);
    wait_done(first, 3000, "ENTRY_HOLDS_SLOT stream line");
    wait_cycles(50);
    for (int offset = 0; offset < 12; offset++) begin
      held = make_line(62, 24'h0F_1000 + 24'(offset));
      blocker = make_line(1 + offset, 24'h0F_2000 + 24'(offset));
      line = make_line(13 + offset, 24'h0F_3000 + 24'(offset));
      other = make_line(63, 24'h0F_4000 + 24'(offset));
      u_host.held_lines[held] = 1'b1;
      void'(read_line(1, held));
      void'(read_line(1, blocker));
      first = read_line(0, line);
      for (int n = 0; n < 56; n++) begin
        void'(read_line(4, stream_line));
      end
      again = new_read(1, line, 0, 3, BURST_INCR);
      u_host.demanded[line] = 1'b1;
      u_axi.chain_offset = offset;
      u_axi.chained_read = again;
      u_axi.chain_after_serial = first.serial;
      wait_done(first, 3000, "ENTRY_HOLDS_SLOT first read");
      next = new_read(2, other, 0, 3, BURST_INCR);
      next.not_before = first.done_cycle + 3 + offset;
      void'(issue(next));
      wait_done(next, 3000, "ENTRY_HOLDS_SLOT miss after the second read");
      wait_cycles(20);
      if (again.finished()) begin
        fail("ENTRY_HOLDS_SLOT: second read answered ahead of the held miss of its ID");
      end
      u_host.release_line(held);
      wait_all(5000, "ENTRY_HOLDS_SLOT");
      note($sformatf("ENTRY_HOLDS_SLOT: second read of %h taken %0d cycles after the last R beat", line,
                     again.accept_cycle - first.done_cycle));
    end
    u_host.answer_delay_min_ns = delay_min;
    u_host.answer_delay_max_ns = delay_max;
    u_host.beat_spread_ns = spread;
    u_host.interleave = 1'b1;
    slot_capacity("ENTRY_HOLDS_SLOT");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // Murphi case AFTER_CHECKS_LIVE. A line is written, its flush reaches the
  // host and the acknowledge is held. The line is written again and read. The
  // acknowledge is released first, and the re-write's AW is swept over the 44
  // cycles after the host sends it, which puts the acknowledge into the
  // re-write's A2 for any receive latency from 4 to 40 cycles.
  task automatic acknowledge_during_rewrite();
    line_t line;
    axi_transaction first;
    axi_transaction second;
    axi_transaction read;
    int flushes;
    int decided;
    int waited;
    int on_time;
    on_time = 0;
    for (int offset = 2; offset < 46; offset++) begin
      line = fresh_line();
      u_host.hold_acks = 1'b1;
      flushes = u_host.flushes_completed;
      first = write_line(0, line);
      wait_done(first, 3000, "AFTER_CHECKS_LIVE first write");
      waited = 0;
      while (u_host.flushes_completed == flushes) begin
        @(posedge clk_core);
        waited++;
        if (waited > 3000) begin
          abort($sformatf("AFTER_CHECKS_LIVE: line %h not flushed", line));
        end
      end

      // the re-write's W beats go now, its AW waits for its cycle
      second = new_write(0, line, 0, 3, BURST_INCR, 1'b1);
      second.not_before = longint'(cycle) + 1000000;
      void'(issue(second));
      wait_cycles(16);
      decided = u_host.acks_decided;
      u_host.hold_acks = 1'b0;
      u_host.release_acks();
      waited = 0;
      while (u_host.acks_decided == decided) begin
        @(posedge clk_core);
        waited++;
        if (waited > 200) begin
          abort("AFTER_CHECKS_LIVE: the held acknowledge was not sent");
        end
      end
      second.not_before = u_host.ack_decided_cycle + offset;
      read = new_read(0, line, 0, 3, BURST_INCR);
      read.not_before = second.not_before + 1;
      void'(issue(read));
      wait_all(5000, "AFTER_CHECKS_LIVE");
      expect_freeze_low(500, "AFTER_CHECKS_LIVE");
      if (u_host.flushes_completed - flushes < 2) begin
        fail($sformatf("AFTER_CHECKS_LIVE: %0d flushes of line %h reached the host, 2 expected",
                       u_host.flushes_completed - flushes, line));
      end
      if (second.accept_cycle == second.not_before && read.accept_cycle > second.accept_cycle) begin
        on_time++;
      end else begin
        note($sformatf("AFTER_CHECKS_LIVE: AW at cycle %0d, planned %0d, read at %0d", second.accept_cycle,
                       second.not_before, read.accept_cycle));
      end
    end
    note($sformatf("AFTER_CHECKS_LIVE: %0d of 44 re-writes taken in their planned cycle", on_time));
    buffer_capacity("AFTER_CHECKS_LIVE");
  endtask

  // O1: a read in each of the eight cycles after a write's B
  task automatic read_after_write_response();
    line_t line;
    axi_transaction fill;
    axi_transaction write;
    axi_transaction read;
    for (int offset = 0; offset < 8; offset++) begin
      line = fresh_line();
      fill = read_line(1, line);
      wait_done(fill, 3000, "O1 fill");
      wait_cycles(60);
      write = write_line(2, line);
      read = new_read(3, line, 0, 3, BURST_INCR);
      u_host.demanded[line] = 1'b1;
      u_axi.chain_offset = offset;
      u_axi.chained_read = read;
      u_axi.chain_after_serial = write.serial;
      wait_done(write, 3000, "O1 write");
      wait_done(read, 3000, "O1 read after B");
      note($sformatf("O1: read of line %h accepted %0d cycles after the B", line, read.accept_cycle - write.done_cycle));
    end
  endtask

  // O1: reads around the moment the bridge takes the flush acknowledge
  task automatic read_after_acknowledge();
    line_t line;
    axi_transaction fill;
    axi_transaction write;
    axi_transaction read;
    int flushes;
    int waited;
    u_host.hold_acks = 1'b1;
    for (int offset = 0; offset < 32; offset++) begin
      line = fresh_line();
      fill = read_line(1, line);
      wait_done(fill, 3000, "O1 fill");
      wait_cycles(30);
      flushes = u_host.flushes_completed;
      write = write_line(2, line);
      wait_done(write, 3000, "O1 write");
      waited = 0;
      while (u_host.flushes_completed == flushes && waited < 100) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_host.flushes_completed == flushes) begin
        void'(read_line(3, line));
      end
      waited = 0;
      while (u_host.flushes_completed == flushes) begin
        @(posedge clk_core);
        waited++;
        if (waited > 4000) begin
          abort($sformatf("O1: line %h not flushed", line));
        end
      end
      wait_cycles(4);
      u_host.release_acks();
      u_host.hold_acks = 1'b1;
      read = new_read(4, line, 0, 3, BURST_WRAP);
      read.not_before = longint'(cycle) + 1 + offset;
      void'(issue(read));
      wait_all(5000, "O1 read after acknowledge");
    end
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
  endtask

  // O1: the host acknowledges a flush ahead of older read data
  task automatic acknowledge_before_read_data();
    line_t line;
    axi_transaction write;
    int waited;
    u_host.ack_priority = 1'b1;
    for (int iteration = 0; iteration < 4; iteration++) begin
      line = fresh_line();
      u_host.held_lines[line] = 1'b1;
      void'(read_line(1, line));
      waited = 0;
      while (!u_host.line_requested(line) && waited < 1000) begin
        @(posedge clk_core);
        waited++;
      end
      write = write_line(2, line);
      wait_done(write, 3000, "O1 write with old data held");
      void'(read_line(3, line));
      wait_cycles(300);
      u_host.release_line(line);
      wait_all(5000, "O1 acknowledge before data");
      void'(read_line(4, line));
      wait_all(5000, "O1 read after all");
    end
    u_host.ack_priority = 1'b0;
  endtask

  // L2: a miss waits for credit while a write to its line is merged
  task automatic miss_waiting_for_credit();
    line_t line;
    axi_transaction write;
    int waited;
    u_host.hold_answers = 1'b1;
    for (int n = 0; n < 48; n++) begin
      void'(read_line(n % 16, fresh_line()));
    end
    waited = 0;
    while (u_host.outstanding_requests() < 48 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    note($sformatf("L2: host holds %0d requests (%0d for lines never read), %0d reads waiting for AR, %0d open, freeze %0d",
                   u_host.outstanding_requests(), u_host.outstanding_prefetches(), u_axi.queued_reads(),
                   u_axi.open_count(), freeze));
    line = fresh_line();
    void'(read_line(5, line));
    wait_cycles(30);
    write = write_line(6, line);
    wait_done(write, 3000, "L2 write while a read waits for credit");
    void'(read_line(7, line));
    wait_cycles(100);
    u_host.release_answers();
    wait_all(8000, "L2");
    wait_cycles(100);
    void'(read_line(8, line));
    wait_all(3000, "L2 read after all");
  endtask

  // L2: a prefetch issued while the write buffer holds its line
  task automatic prefetch_while_line_in_buffer();
    line_t start;
    u_host.hold_acks = 1'b1;
    start = fresh_run_start(8);
    void'(write_line(1, start + 3));
    void'(write_line(2, start + 4));
    wait_all(3000, "L2 prefetch writes");
    for (int k = 0; k < 3; k++) begin
      void'(read_line(3, start + line_t'(k)));
    end
    wait_all(5000, "L2 prefetch reads");
    wait_cycles(200);
    u_host.release_acks();
    wait_cycles(200);
    void'(read_line(4, start + 3));
    void'(read_line(5, start + 4));
    wait_all(5000, "L2 reads of the written lines");
  endtask

  // case 1: a write while a fill of its line waits behind hits
  task automatic write_while_fill_waits();
    line_t hits[4];
    line_t line;
    axi_transaction write;
    longint start;
    int waited;
    for (int way = 0; way < 4; way++) begin
      hits[way] = make_line(50, 24'h05_0000 + 24'(way * 131 + seed));
      void'(read_line(way, hits[way]));
    end
    wait_all(5000, "case 1 warm-up");
    wait_cycles(100);
    for (int way = 0; way < 4; way++) begin
      line = make_line(52 + way, 24'h05_1000 + 24'(way * 17 + seed));
      for (int n = 0; n < 80; n++) begin
        void'(read_line(1, hits[way]));
      end
      wait_cycles(40);
      start = longint'(cycle);
      void'(read_line(2, line));
      waited = 0;
      while (!(answer_complete_cycle.exists(line) && answer_complete_cycle[line] > start) && waited < 600) begin
        @(posedge clk_core);
        waited++;
      end
      wait_cycles(30);
      write = write_line(3, line);
      wait_done(write, 3000, "case 1 write");
      wait_all(5000, "case 1 hits");
      wait_cycles(50);
      void'(read_line(4, line));
      wait_all(3000, "case 1 read");
    end
  endtask

  // case 2: a read of a line whose write burst is partly taken
  task automatic read_during_partial_write();
    line_t line;
    axi_transaction write;
    axi_transaction read;
    for (int variant = 0; variant < 2; variant++) begin
      line = fresh_line();
      if (variant == 1) begin
        read = read_line(1, line);
        wait_done(read, 3000, "case 2 fill");
      end
      u_axi.w_pause_after = 2;
      write = write_line(2, line);
      wait_cycles(60);
      read = read_line(3, line);
      wait_done(read, 3000, "case 2 read while the W channel is stalled");
      if (write.accepted) begin
        fail("case 2: AW accepted with two of four W beats");
      end
      u_axi.w_pause_after = -1;
      wait_done(write, 3000, "case 2 write");
      void'(read_line(4, line));
      wait_all(3000, "case 2 read after the write");
    end

    // 40 write addresses with no W beat: none may be taken, and reads of
    // their lines and of others go on
    begin
      line_t lines[$];
      longint base;
      u_axi.write_data_enable = 1'b0;
      base = u_axi.aw_handshakes;
      for (int n = 0; n < 40; n++) begin
        lines.push_back(fresh_line());
        void'(write_line(n % 16, lines[n]));
      end
      wait_cycles(100);
      for (int n = 0; n < 4; n++) begin
        read = read_line(n, lines[n]);
      end
      void'(read_line(5, fresh_line()));
      wait_cycles(400);
      if (u_axi.aw_handshakes != base) begin
        fail($sformatf("case 2: %0d write addresses taken with no W beat sent", u_axi.aw_handshakes - base));
      end
      if (u_axi.open_count() != 40) begin
        fail($sformatf("case 2: %0d requests open with the W channel stopped, only the 40 writes expected",
                       u_axi.open_count()));
      end
      u_axi.write_data_enable = 1'b1;
      wait_all(8000, "case 2 writes after the W channel restarts");
      for (int n = 0; n < 4; n++) begin
        void'(read_line(n, lines[n]));
      end
      wait_all(3000, "case 2 reads after the writes");
    end
  endtask

  // a write to a line whose flush is in flight
  task automatic flush_against_rewrite();
    line_t line;
    axi_transaction write;
    int flushes;
    int waited;
    u_host.hold_acks = 1'b1;
    for (int iteration = 0; iteration < 3; iteration++) begin
      line = fresh_line();
      flushes = u_host.flushes_completed;
      write = write_line(1, line);
      wait_done(write, 3000, "re-write first write");
      waited = 0;
      while (u_host.flushes_completed == flushes && waited < 300) begin
        @(posedge clk_core);
        waited++;
      end
      if (u_host.flushes_completed == flushes) begin
        void'(read_line(2, line));
      end
      write = issue(new_write(3, line, 1, 1, BURST_INCR, 1'b0));
      wait_done(write, 3000, "re-write second write");
      wait_cycles(200);
      u_host.release_acks();
      u_host.hold_acks = 1'b1;
      void'(read_line(4, line));
      wait_cycles(200);
      u_host.release_acks();
      wait_all(5000, "re-write read");
    end
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
  endtask

  // a write to a line that is being prefetched
  task automatic prefetch_against_write();
    line_t start;
    u_host.hold_unread_tail = 1'b1;
    start = fresh_run_start(8);
    void'(read_line(1, start));
    void'(read_line(1, start + 1));
    wait_all(3000, "prefetch against write, reads");
    wait_cycles(100);
    void'(write_line(2, start + 2));
    void'(write_line(2, start + 3));
    wait_all(3000, "prefetch against write, writes");
    u_host.hold_unread_tail = 1'b0;
    u_host.release_answers();
    wait_cycles(200);
    void'(read_line(3, start + 2));
    void'(read_line(3, start + 3));
    wait_all(3000, "prefetch against write, reads after");
  endtask

  // two writes to one line merging, reads between them
  task automatic writes_merging();
    line_t line;
    for (int iteration = 0; iteration < 8; iteration++) begin
      line = fresh_line();
      void'(issue(new_write(1, line, 0, 3, BURST_INCR, 1'b0)));
      void'(issue(new_read(2, line, 2, 3, BURST_WRAP)));
      void'(issue(new_write(9, line, 1, 1, BURST_WRAP, 1'b0)));
      void'(issue(new_read(2, line, 1, 1, BURST_WRAP)));
      void'(issue(new_write(4, line, 3, 0, BURST_INCR, 1'b0)));
      void'(issue(new_read(12, line, 0, 3, BURST_INCR)));
    end
    wait_all(8000, "merging writes");
  endtask

  // every write buffer entry holds a one-beat write with random strobes while
  // the acknowledges are held, then every line is read back
  task automatic buffer_sweep_partial();
    line_t lines[$];
    int quiet;
    longint last_count;
    u_host.hold_acks = 1'b1;
    for (int n = 0; n < WCB_ENTRIES; n++) begin
      lines.push_back(fresh_line());
      void'(issue(new_write(n % 16, lines[n], n % 4, 0, BURST_INCR, 1'b0)));
    end
    quiet = 0;
    last_count = -1;
    while (quiet < 200) begin
      @(posedge clk_core);
      quiet = u_host.flushes_completed == last_count ? quiet + 1 : 0;
      last_count = u_host.flushes_completed;
    end
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    wait_all(5000, "buffer sweep, partial writes");
    foreach (lines[n]) begin
      void'(read_line(n % 16, lines[n]));
    end
    wait_all(8000, "buffer sweep, reads");
  endtask

  // sixteen lines are written and flushed with the acknowledges held, then
  // written again, so each second entry waits for the first one of its line.
  // The acknowledges come back newest first.
  task automatic buffer_sweep_rewrite();
    line_t lines[$];
    int flushes;
    int waited;
    u_host.hold_acks = 1'b1;
    flushes = u_host.flushes_completed;
    for (int n = 0; n < 16; n++) begin
      lines.push_back(fresh_line());
      void'(write_line(n, lines[n]));
    end
    waited = 0;
    while (u_host.flushes_completed - flushes < 16 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_all(3000, "buffer sweep, first writes");
    foreach (lines[n]) begin
      void'(issue(new_write(n, lines[n], n % 4, 0, BURST_INCR, 1'b0)));
    end
    wait_all(3000, "buffer sweep, second writes");
    wait_cycles(200);
    while (u_host.held_acks() > 0) begin
      u_host.release_last_ack();
      wait_cycles(40);
    end
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    wait_cycles(400);
    foreach (lines[n]) begin
      void'(read_line(n, lines[n]));
    end
    wait_all(8000, "buffer sweep, reads after the second writes");
  endtask

  // A given number of lines is written and flushed with the acknowledges
  // held, so the next entry is the first one that can flush. It takes a second
  // write to one of these lines and must wait for that line's acknowledge
  // alone, which the host gives last.
  task automatic rewrite_waits_for_its_line(input int entries);
    line_t lines[$];
    int flushes;
    int waited;
    int chosen;
    u_host.hold_acks = 1'b1;
    flushes = u_host.flushes_completed;
    for (int n = 0; n < entries; n++) begin
      lines.push_back(fresh_line());
      void'(write_line(n % 16, lines[n]));
    end
    waited = 0;
    while (u_host.flushes_completed - flushes < entries && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    chosen = entries / 2;
    void'(issue(new_write(3, lines[chosen], entries % 4, 0, BURST_INCR, 1'b0)));
    wait_all(2000, "second write of a flushed line");
    u_host.release_acks_except(lines[chosen]);
    wait_cycles(120);
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    void'(read_line(5, lines[chosen]));
    wait_all(3000, "read after the second write");
  endtask

  // ---------------------------------------------------------------------------
  // freeze: bound, release and the cases that held it
  // ---------------------------------------------------------------------------

  task automatic test_freeze();
    int ppm[4];
    int skew[4];
    ppm = '{-200, 150, 0, -50};
    skew = '{1, 0, 2, 3};
    set_lane_clocks(ppm, 0, skew);
    u_host.window = 40;
    u_host.answer_delay_min_ns = 2.0;
    u_host.answer_delay_max_ns = 10.0;
    bring_up();
    victim_against_hit();
    join_on_retiring_slot();
    back_to_back_reads();
    hits_with_rready_low();
    read_joining_prefetch();
    reads_joining_demand();
    slots_behind_a_blocked_head(0, 40);
    slots_behind_a_blocked_head(20, 30);
    full_rob_holds_arready();
    full_buffer_holds_freeze();
    reads_while_credit_used();
    read_waiting_for_one_acknowledge();
    tag_write_bubble();
    stale_prefetch_last_beat();
  endtask

  // Four lines of an empty set are read one after the other, so they take
  // the four ways
  task automatic fill_set(input line_t lines[4], input string what);
    axi_transaction read;
    for (int way = 0; way < 4; way++) begin
      read = read_line(0, lines[way]);
      wait_done(read, 3000, what);
      wait_cycles(10);
    end
  endtask

  // Murphi case JOIN_KEEPS_SLOT. All four ways of Y's set are pinned by hit
  // tickets queued behind a held miss, so Y's fill is dropped. A hit stream
  // keeps the way of a blocker's fill busy, and Y's beats wait behind the
  // blocker in the fill queue until Y's own R burst gives the blocker's beats
  // their cycles, so Y's entry retires around Y's last R beat. A second read
  // of Y is swept over the 16 cycles after that beat, and a miss of another
  // line follows it.
  task automatic join_on_retiring_slot();
    line_t stream_line;
    line_t pinned[4];
    line_t held;
    line_t blocker;
    line_t line;
    line_t other;
    axi_transaction first;
    axi_transaction again;
    axi_transaction next;
    real delay_min;
    real delay_max;
    real spread;
    longint misses_before;
    longint misses;
    int joins;
    apb_write(REG_CONTROL, 32'd0);
    delay_min = u_host.answer_delay_min_ns;
    delay_max = u_host.answer_delay_max_ns;
    spread = u_host.beat_spread_ns;
    u_host.answer_delay_min_ns = 10.0;
    u_host.answer_delay_max_ns = 10.0;
    u_host.beat_spread_ns = 0.0;
    u_host.interleave = 1'b0;
    stream_line = make_line(0, 24'h11_0000 + 24'(seed));
    first = read_line(4, stream_line);
    wait_done(first, 3000, "JOIN_KEEPS_SLOT stream line");
    for (int way = 0; way < 4; way++) begin
      pinned[way] = make_line(1, 24'h11_1000 + 24'(way));
    end
    fill_set(pinned, "JOIN_KEEPS_SLOT set fill");
    wait_cycles(50);
    joins = 0;
    for (int offset = 0; offset < 16; offset++) begin
      read_register(REG_MISS_COUNT, misses_before);
      held = make_line(62, 24'h11_2000 + 24'(offset));
      blocker = make_line(2 + offset, 24'h11_3000 + 24'(offset));
      line = make_line(1, 24'h11_4000 + 24'(offset));
      other = make_line(63, 24'h11_5000 + 24'(offset));
      u_host.held_lines[held] = 1'b1;
      void'(read_line(1, held));
      foreach (pinned[way]) begin
        void'(read_line(1, pinned[way]));
      end
      void'(read_line(1, blocker));
      first = read_line(0, line);
      for (int n = 0; n < 52; n++) begin
        void'(read_line(4, stream_line));
      end
      again = new_read(0, line, 0, 3, BURST_INCR);
      u_axi.chain_offset = offset;
      u_axi.chained_read = again;
      u_axi.chain_after_serial = first.serial;
      wait_done(first, 3000, "JOIN_KEEPS_SLOT first read");
      next = new_read(2, other, 0, 3, BURST_INCR);
      next.not_before = first.done_cycle + 3 + offset;
      void'(issue(next));
      wait_done(again, 3000, "JOIN_KEEPS_SLOT second read");
      wait_done(next, 3000, "JOIN_KEEPS_SLOT miss after the second read");
      u_host.release_line(held);
      wait_all(5000, "JOIN_KEEPS_SLOT");
      expect_freeze_low(500, "JOIN_KEEPS_SLOT");

      // Z, the blocker, Y and the last line miss. The second read of Y
      // misses too once Y's entry has retired, and is a ROB hit before.
      read_register(REG_MISS_COUNT, misses);
      joins += int'(misses - misses_before == 4);
      note($sformatf("JOIN_KEEPS_SLOT: second read of %h taken %0d cycles after the last R beat, %s", line,
                     again.accept_cycle - first.done_cycle, misses - misses_before == 4 ? "ROB hit" : "miss"));
      if (misses - misses_before != 4 && misses - misses_before != 5) begin
        fail($sformatf("JOIN_KEEPS_SLOT: %0d misses counted, 4 or 5 expected", misses - misses_before));
      end
    end
    note($sformatf("JOIN_KEEPS_SLOT: %0d of 16 second reads were ROB hits", joins));
    u_host.answer_delay_min_ns = delay_min;
    u_host.answer_delay_max_ns = delay_max;
    u_host.beat_spread_ns = spread;
    u_host.interleave = 1'b1;
    slot_capacity("JOIN_KEEPS_SLOT");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // Murphi case VICTIM_SEES_A3_HIT. Set S holds A to D, and B to D are pinned
  // by hit tickets behind a held miss, so A's way is the only victim for the
  // miss of E. A read of A is swept over the 32 cycles after the host sends
  // E's first beat, which puts A's A3 on E's pin-register and choice cycles
  // for any receive latency from 4 to 30 cycles.
  task automatic victim_against_hit();
    line_t lines[4];
    line_t held;
    line_t line;
    axi_transaction hit;
    axi_transaction miss;
    int waited;
    longint misses_before;
    longint misses;
    int hits;
    apb_write(REG_CONTROL, 32'd0);
    hits = 0;
    for (int offset = 2; offset < 34; offset++) begin
      for (int way = 0; way < 4; way++) begin
        lines[way] = make_line(20 + offset, 24'h12_0000 + 24'(way));
      end
      fill_set(lines, "VICTIM_SEES_A3_HIT set fill");
      read_register(REG_MISS_COUNT, misses_before);
      held = make_line(62, 24'h12_1000 + 24'(offset));
      line = make_line(20 + offset, 24'h12_2000 + 24'(offset));
      u_host.held_lines[held] = 1'b1;
      u_host.held_lines[line] = 1'b1;
      void'(read_line(1, held));
      for (int way = 1; way < 4; way++) begin
        void'(read_line(1, lines[way]));
      end
      miss = read_line(2, line);
      waited = 0;
      while (!u_host.line_requested(line)) begin
        @(posedge clk_core);
        waited++;
        if (waited > 2000) begin
          abort($sformatf("VICTIM_SEES_A3_HIT: no request for line %h", line));
        end
      end
      hit = new_read(3, lines[0], 0, 3, BURST_INCR);
      hit.not_before = longint'(cycle) + 1000000;
      void'(issue(hit));
      wait_cycles(20);
      u_host.first_beat_cycle.delete(line);
      u_host.release_line(line);
      waited = 0;
      while (!u_host.first_beat_cycle.exists(line)) begin
        @(posedge clk_core);
        waited++;
        if (waited > 2000) begin
          abort($sformatf("VICTIM_SEES_A3_HIT: line %h not sent", line));
        end
      end
      hit.not_before = u_host.first_beat_cycle[line] + offset;
      wait_done(hit, 3000, "VICTIM_SEES_A3_HIT read of A");
      wait_done(miss, 3000, "VICTIM_SEES_A3_HIT read of E");
      wait_cycles(20);
      u_host.release_line(held);
      wait_all(5000, "VICTIM_SEES_A3_HIT");
      expect_freeze_low(500, "VICTIM_SEES_A3_HIT");
      if (hit.accept_cycle != hit.not_before) begin
        note($sformatf("VICTIM_SEES_A3_HIT: read of A taken at cycle %0d, planned %0d", hit.accept_cycle,
                       hit.not_before));
      end

      // Z and E miss. A misses too once E's victim choice has taken its way.
      read_register(REG_MISS_COUNT, misses);
      hits += int'(misses - misses_before == 2);
      note($sformatf("VICTIM_SEES_A3_HIT: A taken %0d cycles after E's first beat was sent, %s; E's first R beat %0d cycles after its last beat",
                     hit.accept_cycle - u_host.first_beat_cycle[line], misses - misses_before == 2 ? "hit" : "miss",
                     miss.first_beat_cycle - u_host.last_beat_cycle[line]));
      if (misses - misses_before != 2 && misses - misses_before != 3) begin
        fail($sformatf("VICTIM_SEES_A3_HIT: %0d misses counted, 2 or 3 expected", misses - misses_before));
      end
    end
    note($sformatf("VICTIM_SEES_A3_HIT: A hit in %0d of 32 offsets", hits));
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // O3: back-to-back AR, hits and misses, RREADY low for 100 cycles
  task automatic back_to_back_reads();
    line_t hits[$];
    axi_transaction transaction;
    for (int n = 0; n < 8; n++) begin
      hits.push_back(fresh_line());
      void'(read_line(n, hits[n]));
    end
    wait_all(5000, "O3 warm-up");
    wait_cycles(100);
    for (int round = 0; round < 3; round++) begin
      u_axi.rready_low_until = longint'(cycle) + 100;
      for (int n = 0; n < 32; n++) begin
        if (n % 3 == 0) begin
          transaction = new_read(n % 4, fresh_line(), 0, 3, BURST_INCR);
        end else begin
          transaction = new_read(n % 4, hits[n % 8], $urandom_range(3), 3, BURST_WRAP);
        end
        void'(issue(transaction));
      end
      wait_all(8000, "O3 back-to-back reads");
    end
  endtask

  // case 5: cached reads hold their tickets until their last R beat. With
  // RREADY low exactly 64 are taken, half of them of one line. The prefetcher
  // is off and the lines sit in sets of their own, so every read must hit.
  task automatic hits_with_rready_low();
    line_t hits[$];
    longint base;
    longint last_count;
    longint hits_before;
    longint misses_before;
    longint value;
    int quiet;
    int waited;
    int frozen;
    int start;
    int len;
    logic [1:0] burst;
    apb_write(REG_CONTROL, 32'd0);

    // One line at a time, because a fill may be dropped when many answers
    // arrive together and fill the fill queue
    for (int n = 0; n < 16; n++) begin
      hits.push_back(make_line(4 * n + 2, 24'h0B_0000 + 24'(n * 3 + seed)));
      wait_done(read_line(n, hits[n]), 3000, "case 5 warm-up");
      wait_cycles(10);
    end
    wait_cycles(100);
    read_register(REG_HIT_COUNT, hits_before);
    read_register(REG_MISS_COUNT, misses_before);
    u_axi.rready_forced_low = 1'b1;
    base = u_axi.ar_handshakes;
    for (int n = 0; n < 90; n++) begin
      random_legal_shape(start, len, burst);
      void'(issue(new_read($urandom_range(15), hits[n % 2 == 0 ? 0 : $urandom_range(15)], start, len, burst)));
    end
    quiet = 0;
    waited = 0;
    frozen = 0;
    last_count = base;
    while (quiet < 300 && waited < 5000) begin
      @(posedge clk_core);
      waited++;
      quiet = u_axi.ar_handshakes == last_count ? quiet + 1 : 0;
      last_count = u_axi.ar_handshakes;
      frozen += int'(freeze);
    end
    if (u_axi.ar_handshakes - base != 64) begin
      fail($sformatf("case 5: %0d cached reads taken with RREADY low, 64 expected", u_axi.ar_handshakes - base));
    end
    if (frozen != 0) begin
      fail($sformatf("case 5: freeze high for %0d cycles while only cached lines are read", frozen));
    end
    u_axi.rready_forced_low = 1'b0;
    wait_all(8000, "case 5 with RREADY low");

    // one line, a read in every cycle, RREADY high
    for (int n = 0; n < 160; n++) begin
      void'(read_line($urandom_range(15), hits[3]));
    end
    wait_all(8000, "case 5 one line");
    wait_cycles(50);
    read_register(REG_HIT_COUNT, value);
    note($sformatf("case 5: %0d hits of 250 reads", value - hits_before));
    read_register(REG_MISS_COUNT, value);
    if (value != misses_before) begin
      fail($sformatf("case 5: %0d reads of cached lines missed", value - misses_before));
    end
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // O2: a demand read joins a prefetch whose last beats the host holds
  task automatic read_joining_prefetch();
    line_t start;
    longint not_ready;
    int shape_start;
    int len;
    logic [1:0] burst;
    u_host.hold_unread_tail = 1'b1;
    start = fresh_run_start(12);
    void'(read_line(2, start));
    void'(read_line(2, start + 1));
    wait_all(3000, "O2 first reads");
    wait_cycles(100);
    void'(read_line(3, start + 2));
    void'(read_line(3, start + 3));
    void'(read_line(4, start + 4));
    wait_cycles(150);

    // A parked read takes no bubble before its prefetch retires.
    not_ready = ar_not_ready;
    wait_cycles(300);
    if (ar_not_ready != not_ready) begin
      fail($sformatf("O2: AR not ready in %0d of 300 cycles while two reads are parked on held prefetches, 0 expected",
                     ar_not_ready - not_ready));
    end
    u_host.hold_unread_tail = 1'b0;
    u_host.release_answers();
    wait_all(5000, "O2 joined reads");
    expect_freeze_low(2000, "O2");

    // long sequential run
    start = fresh_run_start(200);
    for (int k = 0; k < 200; k++) begin
      wait_open_below(32);
      random_legal_shape(shape_start, len, burst);
      void'(issue(new_read(k % 16, start + line_t'(k), shape_start, len, burst)));
    end
    wait_all(20000, "O2 sequential run");
    expect_freeze_low(2000, "O2 sequential run");
  endtask

  // Second reads that join a demand miss, on ROB slots from low to high: with
  // RREADY low, single misses take the lower slots first. The L3 check below
  // then finds every slot free again.
  task automatic reads_joining_demand();
    int singles[5];
    int pairs[5];
    line_t joined[$];
    singles = '{0, 20, 42, 53, 58};
    pairs = '{20, 22, 11, 5, 3};
    for (int round = 0; round < 5; round++) begin
      u_axi.rready_forced_low = 1'b1;
      for (int n = 0; n < singles[round]; n++) begin
        void'(read_line(n % 16, fresh_line()));
      end
      wait_cycles(40 + 12 * singles[round]);
      joined.delete();
      for (int n = 0; n < pairs[round]; n++) begin
        joined.push_back(fresh_line());
        u_host.held_lines[joined[n]] = 1'b1;
        void'(read_line(n % 16, joined[n]));
        void'(issue(new_read((n + 5) % 16, joined[n], n % 4, 3, BURST_WRAP)));
      end
      wait_cycles(150);
      foreach (joined[n]) begin
        u_host.release_line(joined[n]);
      end
      wait_cycles(100);
      u_axi.rready_forced_low = 1'b0;
      wait_all(8000, "reads joining a demand miss");
    end
  endtask

  // Reads of one ID wait in the ROB behind an older read whose line the host
  // holds, while other IDs hit on every set and miss on fresh lines. No slot
  // of a waiting read may be given to another read before it is sent. Reads of
  // a second held ID first take the lowest slots, so the waiting reads sit on
  // higher ones.
  task automatic slots_behind_a_blocked_head(input int low_slots, input int waiting);
    line_t cached[$];
    line_t held[2];
    int start;
    int len;
    logic [1:0] burst;
    apb_write(REG_CONTROL, 32'd0);
    for (int set = 0; set < 64; set++) begin
      cached.push_back(make_line(set, 24'h0E_0000 + 24'(low_slots * 3 + seed)));
      void'(read_line(set % 16, cached[set]));
    end
    wait_all(8000, "slots behind a blocked head, warm-up");
    for (int n = 0; n < 2; n++) begin
      held[n] = fresh_line();
      u_host.held_lines[held[n]] = 1'b1;
    end
    if (low_slots > 0) begin
      void'(read_line(1, held[1]));
      for (int n = 0; n < low_slots; n++) begin
        void'(read_line(1, fresh_line()));
      end
      wait_cycles(20 * low_slots);
    end
    void'(read_line(0, held[0]));
    for (int n = 0; n < waiting; n++) begin
      void'(read_line(0, fresh_line()));
    end
    wait_cycles(12 * waiting + 200);
    background_stop = 1'b0;
    for (int n = 0; n < 240; n++) begin
      wait_open_below(low_slots + waiting + 14);
      if (n % 3 == 0) begin
        void'(read_line(2 + n % 14, fresh_line()));
      end else begin
        random_legal_shape(start, len, burst);
        void'(issue(new_read(2 + n % 14, cached[(n * 7) % 64], start, len, burst)));
      end
    end
    wait_cycles(300);
    u_host.release_line(held[0]);
    if (low_slots > 0) begin
      u_host.release_line(held[1]);
    end
    wait_all(10000, "slots behind a blocked head");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // L3 and O2: with RREADY low, exactly 64 reads are taken and freeze falls
  task automatic full_rob_holds_arready();
    longint base;
    int waited;
    u_axi.stall_when_frozen = 1'b1;
    u_axi.rready_forced_low = 1'b1;
    base = u_axi.ar_handshakes;
    for (int n = 0; n < 70; n++) begin
      void'(read_line(n % 16, fresh_line()));
    end
    waited = 0;
    while (u_axi.ar_handshakes - base < 64) begin
      @(posedge clk_core);
      waited++;
      if (waited > 60000) begin
        abort($sformatf("L3: %0d of 70 reads taken with RREADY low, freeze %0d", u_axi.ar_handshakes - base, freeze));
      end
    end
    wait_cycles(400);
    if (u_axi.ar_handshakes - base != 64) begin
      fail($sformatf("L3: %0d reads taken with RREADY low, 64 expected", u_axi.ar_handshakes - base));
    end
    if (freeze) begin
      fail("L3: freeze high while every taken read has its data and AR waits");
    end
    u_axi.rready_forced_low = 1'b0;
    wait_all(10000, "L3 draining");
    u_axi.stall_when_frozen = 1'b0;
  endtask

  // L7: freeze stays high while the write buffer is full
  task automatic full_buffer_holds_freeze();
    longint base;
    longint last_count;
    int quiet;
    int waited;
    u_host.hold_acks = 1'b1;
    base = u_axi.aw_handshakes;
    for (int n = 0; n < 40; n++) begin
      void'(write_line(n % 16, fresh_line()));
    end
    quiet = 0;
    waited = 0;
    last_count = 0;
    while (quiet < 300) begin
      @(posedge clk_core);
      waited++;
      quiet = u_axi.aw_handshakes == last_count ? quiet + 1 : 0;
      last_count = u_axi.aw_handshakes;
      if (waited > 30000) begin
        break;
      end
    end
    if (u_axi.aw_handshakes - base != WCB_ENTRIES) begin
      fail($sformatf("L7: %0d writes to distinct lines taken with acknowledges held, %0d expected",
                     u_axi.aw_handshakes - base, WCB_ENTRIES));
    end
    for (int n = 0; n < 300; n++) begin
      if (!freeze) begin
        fail("L7: freeze low while the write buffer is full");
        break;
      end
      @(posedge clk_core);
    end
    for (int n = 0; n < 10; n++) begin
      u_host.release_one_ack();
      wait_cycles(60);
    end
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    wait_all(10000, "L7");
    expect_freeze_low(2000, "L7");
  endtask

  // case 6: three misses in consecutive cycles with every credit in use. With
  // the prefetcher off, reads are added one at a time until one finds no
  // credit. The answers of the first line then free one entry for that read,
  // so the credit is used up and the retry queue is empty when the next three
  // reads are taken back to back.
  task automatic reads_while_credit_used();
    axi_transaction reads[3];
    axi_transaction first;
    line_t lines[$];
    int requests_before;
    int waited;
    bit starved;
    apb_write(REG_CONTROL, 32'd0);
    u_host.hold_answers = 1'b1;
    starved = 1'b0;
    while (!starved && lines.size() < 80) begin
      requests_before = u_host.outstanding_requests();
      lines.push_back(fresh_line());
      void'(read_line(lines.size() % 16, lines[lines.size() - 1]));
      waited = 0;
      while (u_host.outstanding_requests() == requests_before && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      starved = u_host.outstanding_requests() == requests_before;
    end
    requests_before = u_host.outstanding_requests();
    u_host.release_line(lines[0]);
    waited = 0;
    while (!u_host.line_requested(lines[lines.size() - 1]) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(100);
    note($sformatf("case 6: host holds %0d requests, window %0d, read %0d waited for credit",
                   u_host.outstanding_requests(), u_host.window, lines.size()));
    for (int n = 0; n < 3; n++) begin
      reads[n] = read_line(n + 1, fresh_line());
    end
    wait_cycles(300);
    if (!freeze) begin
      fail("case 6: freeze low while reads wait for credit");
    end
    for (int n = 0; n < 3; n++) begin
      if (reads[n].finished()) begin
        fail("case 6: a read was answered while every credit was in use");
      end
    end
    u_host.release_answers();
    u_host.hold_answers = 1'b0;
    for (int n = 0; n < 3; n++) begin
      wait_done(reads[n], 8000, "case 6");
    end
    note($sformatf("case 6: reads taken at cycles %0d %0d %0d", reads[0].accept_cycle, reads[1].accept_cycle,
                   reads[2].accept_cycle));
    if (reads[2].accept_cycle - reads[0].accept_cycle != 2) begin
      fail("case 6 not exercised: the three reads were not taken in consecutive cycles");
    end
    wait_all(8000, "case 6 all");
    apb_write(REG_CONTROL, 32'd1);
    reads_waiting_for_acknowledges();
  endtask

  // case 6: six reads of lines held in the write buffer, back to back, wait
  // for acknowledges that the host holds
  task automatic reads_waiting_for_acknowledges();
    line_t lines[$];
    axi_transaction reads[$];
    int flushes;
    int waited;
    u_host.hold_acks = 1'b1;
    flushes = u_host.flushes_completed;
    for (int n = 0; n < 6; n++) begin
      lines.push_back(fresh_line());
      void'(write_line(n, lines[n]));
    end
    wait_all(3000, "case 6 writes");
    waited = 0;
    while (u_host.flushes_completed - flushes < 6 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    for (int n = 0; n < 6; n++) begin
      reads.push_back(read_line(8 + n, lines[n]));
    end
    wait_cycles(300);
    if (!freeze) begin
      fail("case 6: freeze low while six reads wait for acknowledges");
    end
    foreach (reads[n]) begin
      if (reads[n].finished()) begin
        fail($sformatf("case 6: read of line %h answered before its flush was acknowledged", lines[n]));
      end
    end
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    foreach (reads[n]) begin
      wait_done(reads[n], 5000, "case 6 reads after the acknowledges");
    end
    note($sformatf("case 6: reads of held lines taken at cycles %0d %0d %0d %0d %0d %0d", reads[0].accept_cycle,
                   reads[1].accept_cycle, reads[2].accept_cycle, reads[3].accept_cycle, reads[4].accept_cycle,
                   reads[5].accept_cycle));
    wait_all(5000, "case 6 acknowledges");
    expect_freeze_low(2000, "case 6 acknowledges");
  endtask

  // A read of a line whose flush waits for its acknowledge is looked up again
  // only after the acknowledge. It takes no bubble while it waits, so AR
  // stays ready, and exactly one for the re-lookup before its read request.
  task automatic read_waiting_for_one_acknowledge();
    axi_transaction read;
    line_t line;
    longint not_ready;
    int flushes;
    int waited;
    apb_write(REG_CONTROL, 32'd0);
    u_host.hold_acks = 1'b1;
    flushes = u_host.flushes_completed;
    line = fresh_line();
    void'(write_line(3, line));
    wait_all(3000, "re-lookup, write");
    waited = 0;
    while (u_host.flushes_completed == flushes && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(100);

    read = read_line(4, line);
    waited = 0;
    while (!read.accepted && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    not_ready = ar_not_ready;
    wait_cycles(400);
    if (ar_not_ready != not_ready) begin
      fail($sformatf("re-lookup: AR not ready in %0d of 400 cycles while one read waits for an acknowledge, 0 expected",
                     ar_not_ready - not_ready));
    end
    if (read.finished()) begin
      fail("re-lookup: read answered before its flush was acknowledged");
    end

    not_ready = ar_not_ready;
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    waited = 0;
    while (!u_host.line_requested(line)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 3000) begin
        abort("re-lookup: no read request for the line after its acknowledge");
      end
    end
    if (ar_not_ready - not_ready != 1) begin
      fail($sformatf("re-lookup: AR not ready in %0d cycles from the acknowledge to the read request, 1 expected",
                     ar_not_ready - not_ready));
    end
    note($sformatf("re-lookup: read request %0d cycles after the acknowledge was released, AR not ready in %0d of them",
                   waited, ar_not_ready - not_ready));
    wait_done(read, 5000, "re-lookup");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // A miss whose beats arrive far apart, with the prefetcher off, takes one
  // bubble for its tag write and no other, so AR is not ready in exactly one
  // cycle. The last beat finds the fill queue empty when it is taken.
  task automatic tag_write_bubble();
    axi_transaction read;
    longint not_ready;
    real spread;
    apb_write(REG_CONTROL, 32'd0);
    spread = u_host.beat_spread_ns;
    u_host.beat_spread_ns = 80.0;
    for (int n = 0; n < 6; n++) begin
      wait_cycles(50);
      not_ready = ar_not_ready;
      read = read_line(n, fresh_line());
      wait_done(read, 3000, "tag write bubble");
      wait_cycles(100);
      if (ar_not_ready - not_ready != 1) begin
        fail($sformatf("tag write bubble: AR not ready in %0d cycles for a miss of line %h with its beats apart, 1 expected",
                       ar_not_ready - not_ready, read.line()));
      end
    end
    u_host.beat_spread_ns = spread;
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // Requests that the bridge keeps at the host with every answer held, the
  // prefetcher off
  task automatic held_request_capacity(output int held);
    apb_write(REG_CONTROL, 32'd0);
    u_host.hold_answers = 1'b1;
    for (int n = 0; n < 40; n++) begin
      void'(read_line(n % 16, fresh_line()));
    end
    wait_cycles(800);
    held = u_host.outstanding_requests();
    u_host.release_answers();
    wait_all(10000, "held request capacity");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // A prefetch whose last beat is taken in the cycle in which a write to its
  // line is at A3 retires only once that beat has passed the fill queue. The
  // beats of every answer come apart, so the earlier beats of the prefetch of
  // A + 1 have left the fill queue when its last beat arrives. The write is
  // swept over the cycles after the host sends that beat, in two passes,
  // while A and A + 2 are held and a stream of misses takes the entries freed
  // around it. An entry that retired before its last beat left the fill queue
  // would be lost to its next allocation, which then may never retire, and
  // the bridge would keep fewer requests at the host afterwards.
  task automatic stale_prefetch_last_beat();
    line_t start;
    axi_transaction write;
    longint sent;
    real spread;
    int offset;
    int held_first;
    int held_last;
    int waited;
    held_request_capacity(held_first);
    spread = u_host.beat_spread_ns;
    u_host.beat_spread_ns = 60.0;
    for (int step = 0; step < 28; step++) begin
      offset = 16 + step % 14;
      start = fresh_run_start(4);
      u_host.held_lines[start] = 1'b1;
      u_host.held_lines[start + 2] = 1'b1;
      void'(read_line(1, start));
      waited = 0;
      while (!u_host.last_beat_cycle.exists(start + 1)) begin
        @(posedge clk_core);
        waited++;
        if (waited > 3000) begin
          abort($sformatf("stale prefetch: prefetch of line %h not answered", start + 1));
        end
      end
      sent = u_host.last_beat_cycle[start + 1];
      write = new_write(6, start + 1, 0, 0, BURST_INCR, 1'b0);
      write.not_before = sent + longint'(offset);
      void'(issue(write));
      for (int n = 0; n < 12; n++) begin
        axi_transaction read;
        read = new_read(7 + n % 8, fresh_line(), 0, 3, BURST_INCR);
        read.not_before = sent + longint'(offset) - 2;
        void'(issue(read));
      end
      wait_done(write, 2000, "stale prefetch write");
      u_host.release_line(start);
      u_host.release_line(start + 2);
      wait_all(5000, $sformatf("stale prefetch, offset %0d", offset));
      expect_freeze_low(2000, $sformatf("stale prefetch, offset %0d", offset));
    end
    u_host.beat_spread_ns = spread;
    held_request_capacity(held_last);
    note($sformatf("stale prefetch: %0d requests held with every answer held before the sweep, %0d after", held_first, held_last));
    if (held_last != held_first) begin
      fail($sformatf("stale prefetch: %0d requests held with every answer held after the sweep, %0d before", held_last, held_first));
    end
  endtask

  // ---------------------------------------------------------------------------
  // ROB slots: reuse, reader counts and capacity
  // ---------------------------------------------------------------------------

  // Runs in a fresh bridge, so that every slot starts free and unread.
  task automatic test_rob_slots();
    int ppm[4];
    int skew[4];
    ppm = '{120, -80, 0, 250};
    skew = '{2, 0, 3, 1};
    set_lane_clocks(ppm, 0, skew);
    bring_up();
    slots_behind_a_blocked_head(0, 56);
    for (int below = 0; below < 56; below += 8) begin
      joins_while_slots_are_read(below);
    end
    joins_while_slots_are_read(55);

    // With the prefetcher off every read of the check is a plain miss, so
    // the ROB slots and not the tickets limit it.
    apb_write(REG_CONTROL, 32'd0);
    wait_cycles(200);
    slot_capacity("joins while slots are read");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // One-beat reads of eight lines, three a line, leave their ROB slots while
  // reads of a ninth line, still at the host, join its own slot in the same
  // cycles. Reads held with RREADY low take the slots below, so the eight
  // lines take the next ones up.
  task automatic joins_while_slots_are_read(input int below);
    axi_transaction held[$];
    axi_transaction readers[$];
    line_t streamed[8];
    line_t joined;
    bit seen;
    int waited;
    apb_write(REG_CONTROL, 32'd0);
    u_axi.rready_forced_low = 1'b1;
    for (int n = 0; n < below; n++) begin
      held.push_back(read_line(n % 16, fresh_line()));
    end
    wait_cycles(40 + 12 * below);
    foreach (streamed[line]) begin
      streamed[line] = fresh_line();
      u_host.held_lines[streamed[line]] = 1'b1;
      readers.push_back(read_line(line, streamed[line]));
    end
    joined = fresh_line();
    u_host.held_lines[joined] = 1'b1;
    void'(read_line(8, joined));
    wait_cycles(100);
    u_axi.rready_forced_low = 1'b0;
    foreach (held[n]) begin
      wait_done(held[n], 8000, "joins while slots are read, held reads");
    end

    for (int n = 0; n < 16; n++) begin
      readers.push_back(issue(new_read(n % 8, streamed[n % 8], (n / 8) % 4, 0, BURST_INCR)));
    end
    wait_cycles(100);
    foreach (streamed[line]) begin
      u_host.release_line(streamed[line]);
    end
    seen = 1'b0;
    waited = 0;
    while (!seen) begin
      @(posedge clk_core);
      waited++;
      foreach (readers[n]) begin
        seen |= readers[n].first_beat_cycle >= 0;
      end
      if (waited > 4000) begin
        abort("joins while slots are read: no R beat of the streamed lines");
      end
    end

    // every ticket left, so that the joins keep coming while the slots are read
    for (int n = 0; n < TICKETS - 25; n++) begin
      void'(issue(new_read(8 + n % 8, joined, n % 4, 0, BURST_INCR)));
    end
    wait_cycles(200);
    u_host.release_line(joined);
    wait_all(8000, "joins while slots are read");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // ---------------------------------------------------------------------------
  // core reset alone
  // ---------------------------------------------------------------------------

  // A reset ends shortly before the next receive marker, so that the lanes
  // align at once and the link comes up without waiting a whole frame.
  task automatic wait_until_before_marker();
    real release_ns;
    release_ns = u_host.next_frame_ns(80.0) - 60.0;
    #(release_ns - $realtime);
  endtask

  task automatic core_reset_pulse(input int hold_cycles);
    @(negedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    wait_cycles(hold_cycles);
    wait_until_before_marker();
    #0.4;
    rst_core_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int ppm[4];
    int skew[4];
    ppm = '{250, -250, 100, -100};
    skew = '{0, 1, 2, 3};
    set_lane_clocks(ppm, 0, skew);
    u_host.window = 64;
    bring_up();
    reset_with_handshakes_high();
    reset_with_requests_outstanding();
    reset_during_flush();
    reset_with_init_trouble();
    registers_during_core_reset();
    cache_after_reset();
  endtask

  // After the last reset the cache is empty. With the prefetcher off, four
  // lines of one set take the four ways, then the fill sweeps below, and
  // every one of these lines must hit.
  task automatic cache_after_reset();
    line_t ways[$];
    axi_transaction read;
    longint misses_before;
    longint value;
    apb_write(REG_CONTROL, 32'd0);
    for (int way = 0; way < 4; way++) begin
      ways.push_back(make_line(57, 24'h0C_0000 + 24'(way * 5 + seed)));
      read = read_line(way, ways[way]);
      wait_done(read, 3000, "set fill");
      wait_cycles(20);
    end
    wait_cycles(100);
    read_register(REG_MISS_COUNT, misses_before);
    for (int round = 0; round < 2; round++) begin
      foreach (ways[way]) begin
        void'(read_line(4 + way, ways[way]));
      end
    end
    wait_all(3000, "set hits");
    wait_cycles(50);
    read_register(REG_MISS_COUNT, value);
    if (value != misses_before) begin
      fail($sformatf("four lines of one set after a reset: %0d of 8 reads missed", value - misses_before));
    end

    for (int pass = 0; pass < 4; pass++) begin
      fill_sweep(pass);
    end
    slot_capacity("after the fill sweeps");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // L6: the reset is asserted in a cycle whose handshakes are high
  task automatic reset_with_handshakes_high();
    line_t hot[$];
    line_t later[$];
    int waited;
    for (int round = 0; round < 3; round++) begin
      hot.delete();
      add_lines(hot, 4, 4, 16 * round, 24'h06_0000 + round);
      background_stop = 1'b0;
      fork
        traffic_job(200, hot, 40, 5, 24, 1);
      join_none
      wait_cycles(300);
      waited = 0;
      forever begin
        @(negedge clk_core);
        waited++;
        if ((round == 0 && axi_arvalid && axi_arready) || (round == 1 && axi_wvalid && axi_wready)
            || (round == 2 && axi_rvalid && axi_rready) || waited > 3000) begin
          break;
        end
      end
      #0.1;
      rst_core_n = 1'b0;
      note($sformatf("core reset asserted with handshakes high (round %0d, waited %0d)", round, waited));
      wait_cycles(16);

      // accesses queued for the first cycle after the release
      later.delete();
      add_lines(later, 2, 2, 40 + round, 24'h06_1000 + round);
      void'(read_line(14, later[0]));
      void'(issue(new_write(15, later[1], 0, 3, BURST_INCR, 1'b0)));
      void'(read_line(13, later[2]));
      wait_until_before_marker();
      #0.3;
      rst_core_n = 1'b1;
      wait_link_up("core reset with handshakes high");
      wait_jobs();
      wait_all(20000, "core reset with handshakes high");
    end
  endtask

  // L4: 48 reads and 8 flushes outstanding, old answers after the reset
  task automatic reset_with_requests_outstanding();
    line_t written[$];
    int flushes;
    int waited;
    flushes = u_host.flushes_completed;
    u_host.hold_answers = 1'b1;
    u_host.hold_acks = 1'b1;
    for (int n = 0; n < 8; n++) begin
      written.push_back(fresh_line());
      void'(write_line(n, written[n]));
    end
    wait_all(5000, "L4 writes");
    waited = 0;
    while (u_host.flushes_completed - flushes < 8 && waited < 1500) begin
      @(posedge clk_core);
      waited++;
    end
    note($sformatf("L4: %0d flushes held at the host", u_host.flushes_completed - flushes));
    for (int n = 0; n < 48; n++) begin
      void'(read_line(n % 16, fresh_line()));
    end
    waited = 0;
    while (u_host.outstanding_requests() < 48 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    note($sformatf("L4: host holds %0d requests", u_host.outstanding_requests()));
    for (int n = 0; n < 3; n++) begin
      void'(read_line(n, fresh_line()));
    end
    wait_cycles(50);
    u_host.poison_after_init = 1'b1;
    @(negedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    wait_cycles(2);
    u_host.hold_answers = 1'b0;
    u_host.release_acks();
    u_host.hold_acks = 1'b0;
    wait_cycles(20);
    for (int n = 0; n < 4; n++) begin
      void'(read_line(n, fresh_line()));
    end
    void'(write_line(4, fresh_line()));
    wait_until_before_marker();
    #0.6;
    rst_core_n = 1'b1;
    wait_link_up("L4 reset");
    wait_all(20000, "L4 reads after the reset");
    wait_cycles(500);
    u_host.poison_after_init = 1'b0;
    for (int n = 0; n < 8; n++) begin
      void'(read_line(n, written[n]));
    end
    wait_all(5000, "L4 reads of the written lines");
  endtask

  // L5: a core reset during a flush, then reads of the flushed lines
  task automatic reset_during_flush();
    line_t lines[$];
    int flushes;
    int waited;
    for (int n = 0; n < 4; n++) begin
      lines.push_back(fresh_line());
      void'(read_line(n, lines[n]));
    end
    wait_all(5000, "L5 fills");
    wait_cycles(100);
    u_host.hold_acks = 1'b1;
    flushes = u_host.flushes_completed;
    for (int n = 0; n < 4; n++) begin
      void'(write_line(n + 4, lines[n]));
    end
    wait_all(5000, "L5 writes");
    waited = 0;
    while (u_host.flushes_completed == flushes && waited < 600) begin
      @(posedge clk_core);
      waited++;
    end
    note($sformatf("L5: %0d flushes at the host before the reset", u_host.flushes_completed - flushes));
    core_reset_pulse(12);
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    for (int n = 0; n < 4; n++) begin
      void'(read_line(n + 8, lines[n]));
    end
    wait_link_up("L5 reset");
    wait_all(20000, "L5 reads");
  endtask

  // case 3: init answered late, init lost, init answer lost
  task automatic reset_with_init_trouble();
    line_t hot[$];
    int inits;
    add_lines(hot, 4, 3, 20, 24'h07_0000 + seed);
    for (int variant = 0; variant < 3; variant++) begin
      random_traffic(40, hot, 40, 0, 16, 2);
      inits = u_host.inits_received;
      case (variant)
        0: u_host.init_answer_delay_once_ns = 1600.0;
        1: u_host.lose_init = 1;
        default: u_host.lose_init_answer = 1;
      endcase
      core_reset_pulse(10);
      random_traffic(20, hot, 40, 0, 16, 2);
      wait_link_up($sformatf("init trouble %0d", variant));
      wait_all(20000, "init trouble");
      if (variant != 1 && u_host.inits_received - inits < 2) begin
        fail($sformatf("init trouble %0d: the init was not sent again", variant));
      end
      if (variant == 1 && (u_host.lose_init != 0 || u_host.inits_received - inits < 1)) begin
        fail("init trouble 1: the lost init was not sent again");
      end
    end
    init_answer_before_alignment();
    init_answer_slower_than_timeout();
  endtask

  // case 3: the reset ends just after a receive marker and the host answers
  // the first init at once, so the answer arrives before the lanes align and
  // only a repeated init can bring the link up
  task automatic init_answer_before_alignment();
    line_t hot[$];
    int inits;
    real release_ns;
    real up_ns;
    add_lines(hot, 2, 3, 36, 24'h07_8000 + seed);
    random_traffic(30, hot, 40, 0, 16, 2);
    inits = u_host.inits_received;
    @(negedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    wait_cycles(10);
    release_ns = u_host.next_frame_ns(0.0) + 12.0;
    #(release_ns - $realtime);
    rst_core_n = 1'b1;
    random_traffic(20, hot, 40, 0, 16, 2);
    wait_link_up("init answered before alignment");
    up_ns = $realtime;
    wait_all(20000, "init answered before alignment");
    note($sformatf("case 3: link up %0.1f ns after the release, %0d inits", up_ns - release_ns,
                   u_host.inits_received - inits));
    if (u_host.inits_received - inits < 2) begin
      fail("case 3: the link came up from an init answer sent before the lanes aligned");
    end
  endtask

  // case 3: INIT_TIMEOUT 64 acts as the floor of 1024, so a host that takes 50
  // or 100 ns to answer an init still brings the link up. Were 64 to act as
  // itself, every init would be sent again before its answer arrived.
  task automatic init_answer_slower_than_timeout();
    axi_transaction read;
    real delay;
    real delays[2];
    int inits;
    int waited;
    logic [31:0] status;
    delay = u_host.init_answer_delay_ns;
    delays = '{50.0, 100.0};
    apb_write(REG_INIT_TIMEOUT, 32'd64);
    foreach (delays[d]) begin
      u_host.init_answer_delay_ns = delays[d];
      inits = u_host.inits_received;
      core_reset_pulse(10);
      read = read_line(d, fresh_line());
      waited = 0;
      while (!read.finished() && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      apb_read(REG_STATUS, status);
      note($sformatf("INIT_TIMEOUT 64, init answered after %0.0f ns: link up %0d, read answered %0d after %0d cycles, %0d inits",
                     delays[d], status[0], read.finished(), waited, u_host.inits_received - inits));
      if (!read.finished()) begin
        fail($sformatf("INIT_TIMEOUT 64, init answered after %0.0f ns: link up %0d and the read open after 2000 cycles, %0d inits sent",
                       delays[d], status[0], u_host.inits_received - inits));
        apb_write(REG_INIT_TIMEOUT, 32'(init_timeout));
        u_host.init_answer_delay_ns = delay;
        wait_link_up("init answered slowly");
        wait_all(20000, "init answered slowly");
        apb_write(REG_INIT_TIMEOUT, 32'd64);
      end
    end
    u_host.init_answer_delay_ns = delay;
    apb_write(REG_INIT_TIMEOUT, 32'(init_timeout));
  endtask

  int sweep_capacity = 0;

  // 32 misses held at the host use every tracker entry, four lines in each of
  // eight empty sets. The host answers one set at a time, so the four fills of
  // a set choose their ways together, led by a different line in each pass.
  task automatic fill_sweep(input int pass);
    line_t lines[$];
    longint misses_before;
    longint value;
    int waited;
    u_host.hold_answers = 1'b1;
    for (int set = 0; set < 8; set++) begin
      for (int way = 0; way < 4; way++) begin
        lines.push_back(make_line(8 * pass + set, 24'h0D_0000 + 24'(pass * 64 + way * 13 + seed)));
        void'(read_line(lines.size() % 16, lines[lines.size() - 1]));
      end
    end
    waited = 0;
    while (u_host.outstanding_requests() < 32 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    // The bridge's capacity is not visible at the ports, but it must not
    // shrink from one sweep to the next.
    if (pass == 0) begin
      sweep_capacity = u_host.outstanding_requests();
      note($sformatf("fill sweep: host holds %0d requests", sweep_capacity));
    end else if (u_host.outstanding_requests() != sweep_capacity) begin
      fail($sformatf("fill sweep %0d: host holds %0d requests, %0d in the first sweep", pass,
                     u_host.outstanding_requests(), sweep_capacity));
    end
    u_host.hold_answers = 1'b0;
    for (int set = 0; set < 8; set++) begin
      u_host.release_line(lines[4 * set + pass]);
      wait_cycles(6);
      for (int way = 1; way < 4; way++) begin
        u_host.release_line(lines[4 * set + (pass + way) % 4]);
      end
      wait_cycles(80);
    end
    wait_all(8000, "fill sweep misses");
    wait_cycles(200);
    read_register(REG_MISS_COUNT, misses_before);
    foreach (lines[n]) begin
      void'(read_line(n % 16, lines[n]));
    end
    wait_all(5000, "fill sweep hits");
    wait_cycles(50);
    read_register(REG_MISS_COUNT, value);
    if (value != misses_before) begin
      fail($sformatf("fill sweep %0d: %0d of 32 reads of filled lines missed", pass, value - misses_before));
    end
  endtask

  // With RREADY low, 70 misses: every ROB slot is free again, so exactly 64 are
  // taken, as in the L3 case
  task automatic slot_capacity(input string what);
    longint base;
    longint last_count;
    int quiet;
    int waited;
    u_axi.rready_forced_low = 1'b1;
    base = u_axi.ar_handshakes;
    for (int n = 0; n < 70; n++) begin
      void'(read_line(n % 16, fresh_line()));
    end
    quiet = 0;
    waited = 0;
    last_count = base;
    while (quiet < 400 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
      quiet = u_axi.ar_handshakes == last_count ? quiet + 1 : 0;
      last_count = u_axi.ar_handshakes;
    end
    note($sformatf("%s: %0d reads taken with RREADY low", what, u_axi.ar_handshakes - base));
    if (u_axi.ar_handshakes - base != 64) begin
      fail($sformatf("%s: %0d reads taken with RREADY low, 64 expected", what, u_axi.ar_handshakes - base));
    end
    u_axi.rready_forced_low = 1'b0;
    wait_all(10000, what);
  endtask

  // registers read while the core is in reset
  task automatic registers_during_core_reset();
    logic [31:0] data;
    apb_write(REG_CONTROL, 32'd0);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_cycles(8);
    apb_expect(REG_CONTROL, 32'd0, "CONTROL in core reset");
    apb_expect(REG_READ_TIMEOUT, 32'(read_timeout), "READ_TIMEOUT in core reset");
    apb_expect(REG_HIT_COUNT, 32'd0, "HIT_COUNT in core reset");
    apb_expect(REG_MISS_COUNT, 32'd0, "MISS_COUNT in core reset");
    apb_expect(REG_FREEZES, 32'd0, "FREEZES in core reset");
    apb_read(REG_ID, data);
    if (data != BLOCK_ID) begin
      fail($sformatf("ID in core reset reads %h", data));
    end
    apb_write(REG_CONTROL, 32'd1);
    wait_until_before_marker();
    #0.7;
    rst_core_n = 1'b1;
    wait_link_up("after registers in core reset");
    apb_expect(REG_CONTROL, 32'd1, "CONTROL after core reset");
  endtask

  // ---------------------------------------------------------------------------
  // lane resets alone
  // ---------------------------------------------------------------------------

  task automatic test_lane_reset();
    int ppm[4];
    int skew[4];
    line_t hot[$];
    axi_transaction first;
    ppm = '{280, -150, 60, -290};
    skew = '{3, 0, 1, 2};
    set_lane_clocks(ppm, 100, skew);
    u_host.window = 64;
    read_timeout = 600;
    write_timeout = 600;
    u_host.pause_percent = 30;
    bring_up();
    add_lines(hot, 6, 5, 30, 24'h08_0000 + seed);
    background_stop = 1'b0;
    fork
      background_traffic(hot);
    join_none
    for (int lane = 0; lane < 4; lane++) begin
      wait_cycles(400 + $urandom_range(400));
      @(negedge rx_clk[lane]);
      #0.3;
      rx_rst_n[lane] = 1'b0;
      note($sformatf("lane %0d reset", lane));
      repeat (12) @(posedge rx_clk[lane]);
      wait_until_before_marker();
      #0.7;
      rx_rst_n[lane] = 1'b1;
      first = new_read(lane, hot[lane], 0, 3, BURST_INCR);
      first.not_before = longint'(cycle) + 1;
      void'(issue(first));
      wait_link_up($sformatf("lane %0d reset", lane));
    end
    background_stop = 1'b1;
    wait_jobs();
  endtask

  task automatic background_traffic(input line_t lines[$]);
    jobs_running++;
    while (!background_stop) begin
      random_traffic(8, lines, 35, 4, 24, 6);
      wait_cycles($urandom_range(40));
    end
    jobs_running--;
  endtask

  // ---------------------------------------------------------------------------
  // link errors: CRC, marker, duplicates, unknown flits, late answers
  // ---------------------------------------------------------------------------

  task automatic test_link_errors();
    int ppm[4];
    int skew[4];
    longint crc_before;
    longint dropped_before;
    longint retries_before;
    longint align_before;
    longint value;
    int duplicates;
    int unknown;
    int markers;
    line_t hot[$];
    ppm = '{-100, 200, -280, 150};
    skew = '{2, 3, 0, 1};
    set_lane_clocks(ppm, 0, skew);
    u_host.window = 64;
    read_timeout = 400;
    write_timeout = 400;
    bring_up();
    read_register(REG_CRC_ERRORS, crc_before);
    read_register(REG_RETRIES, retries_before);

    // L1: 100 request flits and 100 data flits corrupted
    u_host.corrupt_requests = 100;
    u_host.corrupt_request_percent = 50;
    u_host.corrupt_data = 100;
    u_host.corrupt_data_percent = 25;
    u_host.corrupt_acks = 10;
    u_host.corrupt_writes = 10;
    for (int n = 0; n < 300; n++) begin
      wait_open_below(40);
      if (n % 5 == 4) begin
        void'(write_line(n % 16, fresh_line()));
      end else begin
        void'(read_line(n % 16, fresh_line()));
      end
    end
    wait_all(40000, "L1 corrupted flits");
    expect_freeze_low(2000, "L1");
    note($sformatf("L1: %0d request flits and %0d data flits corrupted", 100 - u_host.corrupt_requests,
                   u_host.rx_data_corrupted));
    if (u_host.corrupt_requests != 0 || u_host.corrupt_data != 0 || u_host.corrupt_acks != 0
        || u_host.corrupt_writes != 0) begin
      fail("L1: the traffic did not carry 100 request, 100 data, 10 acknowledge and 10 write flits to corrupt");
    end
    wait_cycles(100);
    read_register(REG_CRC_ERRORS, value);
    if (value - crc_before != longint'(u_host.rx_data_corrupted + u_host.rx_acks_corrupted)) begin
      fail($sformatf("CRC_ERRORS rose by %0d, %0d flits were corrupted", value - crc_before,
                     u_host.rx_data_corrupted + u_host.rx_acks_corrupted));
    end
    crc_before = value;
    read_register(REG_RETRIES, value);
    if (value - retries_before < 120) begin
      fail($sformatf("RETRIES rose by %0d after 100 lost requests, 10 lost write flits and 10 lost acknowledges",
                     value - retries_before));
    end

    // L1: one marker
    read_register(REG_ALIGN_LOSSES, align_before);
    add_lines(hot, 4, 4, 12, 24'h09_0000 + seed);
    markers = u_host.markers_corrupted;
    u_host.corrupt_marker_lane = 2;
    while (u_host.markers_corrupted == markers) begin
      random_traffic(20, hot, 30, 0, 24, 8);
    end
    random_traffic(100, hot, 30, 0, 24, 8);
    wait_all(40000, "L1 marker");
    wait_link_up("marker corrupted");
    read_register(REG_ALIGN_LOSSES, value);
    if (value - align_before != 1) begin
      fail($sformatf("ALIGN_LOSSES rose by %0d after one corrupted marker", value - align_before));
    end

    // unknown flit types, then repeated beats
    read_register(REG_DROPPED, dropped_before);
    unknown = u_host.unknown_sent;
    u_host.unknown_flits = 6;
    random_traffic(60, hot, 20, 0, 24, 2);
    wait_all(20000, "unknown flits");
    wait_cycles(100);
    read_register(REG_DROPPED, value);
    if (value - dropped_before != longint'(u_host.unknown_sent - unknown)) begin
      fail($sformatf("DROPPED rose by %0d, %0d flits of unknown type were sent", value - dropped_before,
                     u_host.unknown_sent - unknown));
    end
    dropped_before = value;
    duplicates = u_host.duplicates_sent;
    u_host.duplicate_percent = 30;
    random_traffic(200, hot, 20, 0, 24, 2);
    wait_all(20000, "duplicates");
    u_host.duplicate_percent = 0;
    wait_cycles(100);
    read_register(REG_DROPPED, value);
    if (value - dropped_before != longint'(u_host.duplicates_sent - duplicates)) begin
      fail($sformatf("DROPPED rose by %0d, %0d repeated beats were sent", value - dropped_before,
                     u_host.duplicates_sent - duplicates));
    end

    // L4: answers delayed past two timeouts, older generations answered poisoned.
    // 120 acts as the floor of 1024, so the second request goes out within
    // 2,564 cycles and the answer comes 2,880 cycles after the first.
    apb_write(REG_READ_TIMEOUT, 32'd120);
    read_register(REG_RETRIES, retries_before);
    u_host.late_percent = 100;
    u_host.late_delay_ns = 3600.0;
    u_host.poison_replaced = 1'b1;
    void'($value$plusargs("trace=%d", u_host.trace));
    for (int n = 0; n < 24; n++) begin
      void'(read_line(n % 16, fresh_line()));
    end
    wait_all(20000, "L4 late answers");
    u_host.late_percent = 0;
    u_host.poison_replaced = 1'b0;
    apb_write(REG_READ_TIMEOUT, 32'(read_timeout));
    read_register(REG_RETRIES, value);
    note($sformatf("L4: %0d requests sent again, %0d poisoned flits", value - retries_before, u_host.poisoned_sent));
    if (value - retries_before < 48) begin
      fail($sformatf("L4: RETRIES rose by %0d for 24 answers held past two timeouts", value - retries_before));
    end
    read_register(REG_CRC_ERRORS, value);
    if (value != crc_before) begin
      fail($sformatf("CRC_ERRORS rose by %0d with no corrupted flit", value - crc_before));
    end
    framing_values(skew);
  endtask

  // Read data may hold any value, the skip and marker values included. At
  // nominal clocks the lane 0 word of the first flit of a frame equals the
  // skip word (F1). Then lane 0 carries the marker value followed by the skip
  // value in later flits while the elastic buffers drop skips (fast lanes, F2)
  // or repeat them (slow lanes, F4). F3 repeats F1 with fast lanes.
  task automatic framing_values(input int skew[4]);
    lane_clocks_while_running(0, skew);
    skip_value_first_flits("F1 skip value in first flits", 3);

    u_host.frame_start_barred = 1'b1;
    u_host.shuffle_beats = 1'b0;
    u_host.interleave = 1'b0;
    u_host.beat_spread_ns = 0.0;
    marker_then_skip("F2 fast lanes", -300, skew, 1000, 0);
    skip_value_first_flits("F3 skip value in first flits, fast lanes", 3);
    marker_then_skip("F4 slow lanes", 300, skew, 400, 2);
    u_host.frame_start_barred = 1'b0;
    u_host.shuffle_beats = 1'b1;
    u_host.interleave = 1'b1;
    u_host.beat_spread_ns = 5.0;
  endtask

  // The fill of fast lanes stays at the drop level after F2, so one of the
  // frames of F3 may drop its skip ahead of a first flit word of the skip value.
  task automatic skip_value_first_flits(input string what, input int count);
    longint align_before;
    longint crc_before;
    int sent;
    line_t line;
    read_register(REG_ALIGN_LOSSES, align_before);
    read_register(REG_CRC_ERRORS, crc_before);
    sent = u_host.frame_start_sent;
    u_host.frame_start_flits = count;
    for (int n = 0; n < count; n++) begin
      line = fresh_line();
      u_host.choose_lane_word(line, 0, 0, RX_SKIP);
      u_host.frame_start_beats[{line, 2'd0}] = 1'b1;
      void'(read_line(n, line));
    end
    wait_all(20000, what);
    if (u_host.frame_start_sent - sent != count) begin
      fail($sformatf("%s: %0d first flits with the skip value sent, %0d expected", what, u_host.frame_start_sent - sent,
                     count));
    end
    u_host.frame_start_flits = 0;
    framing_counters(what, align_before, crc_before);
  endtask

  task automatic lane_clocks_while_running(input int ppm_all, input int skew[4]);
    int ppm[4];
    real old_slot;
    ppm = '{ppm_all, ppm_all, ppm_all, ppm_all};
    old_slot = u_host.rx_slot_ns;
    set_lane_clocks(ppm, 0, skew);
    u_host.slot_changed(old_slot);
  endtask

  // Lane 0 words of beats 0 and 2 hold the marker value, of beats 1 and 3 the
  // skip value. The fill of fast lanes climbs to the drop level within four
  // frames. Slow lanes start near the drop level after fast ones, so pauses in
  // the middle of the traffic take their fill down to the repeat level at once.
  task automatic marker_then_skip(input string what, input int ppm, input int skew[4], input int count,
                                  input int pauses);
    longint align_before;
    longint crc_before;
    line_t start;
    lane_clocks_while_running(ppm, skew);
    read_register(REG_ALIGN_LOSSES, align_before);
    read_register(REG_CRC_ERRORS, crc_before);
    start = fresh_run_start(count + 16);
    for (int k = 0; k < count + 16; k++) begin
      for (int beat = 0; beat < 4; beat++) begin
        u_host.choose_lane_word(start + line_t'(k), beat, 0, beat % 2 == 0 ? RX_MARKER : RX_SKIP);
      end
    end
    for (int k = 0; k < count; k++) begin
      wait_open_below(40);
      void'(read_line(k % 16, start + line_t'(k)));
      if (k == 100) begin
        u_host.pause_requests = pauses;
      end
    end
    wait_all(20000, what);
    framing_counters(what, align_before, crc_before);
  endtask

  task automatic framing_counters(input string what, input longint align_before, input longint crc_before);
    longint value;
    wait_cycles(100);
    read_register(REG_ALIGN_LOSSES, value);
    if (value != align_before) begin
      fail($sformatf("%s: ALIGN_LOSSES rose by %0d", what, value - align_before));
    end
    read_register(REG_CRC_ERRORS, value);
    if (value != crc_before) begin
      fail($sformatf("%s: CRC_ERRORS rose by %0d", what, value - crc_before));
    end
    note($sformatf("%s: done at cycle %0d", what, cycle));
  endtask

  // ---------------------------------------------------------------------------
  // registers, APB reset, burst rules
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    int ppm[4];
    int skew[4];
    logic [11:0] unlisted[$];
    ppm = '{50, -50, 150, -150};
    skew = '{0, 0, 1, 1};
    set_lane_clocks(ppm, 0, skew);
    u_host.window = 48;

    // reset values with the core in reset
    presetn = 1'b0;
    rst_core_n = 1'b0;
    rx_rst_n = '0;
    #20.3;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_expect(REG_ID, BLOCK_ID, "ID");
    apb_expect(REG_CONTROL, 32'h0000_0001, "CONTROL reset value");
    apb_expect(REG_READ_TIMEOUT, 32'h0000_0800, "READ_TIMEOUT reset value");
    apb_expect(REG_WRITE_TIMEOUT, 32'h0000_0800, "WRITE_TIMEOUT reset value");
    apb_expect(REG_INIT_TIMEOUT, 32'h0000_1000, "INIT_TIMEOUT reset value");
    apb_expect(REG_STATUS, 32'h0000_0000, "STATUS in core reset");
    for (logic [11:0] address = REG_HIT_COUNT; address <= REG_ALIGN_LOSSES; address += 4) begin
      apb_expect(address, 32'd0, "counter in core reset");
    end

    // writable bits
    apb_write(REG_CONTROL, 32'hFFFF_FFFF);
    apb_expect(REG_CONTROL, 32'h0000_0001, "CONTROL writable bits");
    apb_write(REG_CONTROL, 32'hFFFF_FFFE);
    apb_expect(REG_CONTROL, 32'h0000_0000, "CONTROL bit 0 clear");
    apb_write(REG_READ_TIMEOUT, 32'hA5A5_1234);
    apb_expect(REG_READ_TIMEOUT, 32'h0000_1234, "READ_TIMEOUT writable bits");
    apb_write(REG_WRITE_TIMEOUT, 32'h5A5A_4321);
    apb_expect(REG_WRITE_TIMEOUT, 32'h0000_4321, "WRITE_TIMEOUT writable bits");
    apb_write(REG_INIT_TIMEOUT, 32'hFFFF_0155);
    apb_expect(REG_INIT_TIMEOUT, 32'h0000_0155, "INIT_TIMEOUT writable bits");

    // errors change nothing
    unlisted = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      apb_expect_error(1'b0, unlisted[i], 32'd0);
      apb_expect_error(1'b1, unlisted[i], 32'hFFFF_FFFF);
    end
    apb_expect_error(1'b1, REG_ID, 32'h0);
    apb_expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    apb_expect_error(1'b1, REG_HIT_COUNT, 32'h1234);
    apb_expect_error(1'b1, REG_ALIGN_LOSSES, 32'h1);
    apb_expect_error(1'b0, REG_CONTROL + 12'd1, 32'd0);
    apb_expect_error(1'b1, REG_CONTROL + 12'd2, 32'h1);
    apb_expect_error(1'b1, REG_READ_TIMEOUT + 12'd3, 32'hFFFF);
    apb_expect_error(1'b0, REG_ID + 12'd2, 32'd0);
    apb_expect(REG_ID, BLOCK_ID, "ID after errors");
    apb_expect(REG_CONTROL, 32'h0000_0000, "CONTROL after errors");
    apb_expect(REG_READ_TIMEOUT, 32'h0000_1234, "READ_TIMEOUT after errors");
    apb_expect(REG_INIT_TIMEOUT, 32'h0000_0155, "INIT_TIMEOUT after errors");

    // core up with prefetch off
    read_timeout = 2048;
    write_timeout = 2048;
    configure_registers();
    rx_rst_n = 4'hF;
    #3.7;
    rst_core_n = 1'b1;
    u_host.start(40.0);
    wait_link_up("registers");
    prefetch_control();
    prefetch_four_streams();
    counters_and_status();
    timeout_floor();
    timeout_full_window();
    write_timeout_interval();
    acknowledge_at_resend();
    burst_rules();
    apb_reset_alone();
  endtask

  // CONTROL bit 0 switches the prefetcher
  task automatic prefetch_control();
    line_t start;
    longint prefetches;
    int requests;
    start = fresh_run_start(24);
    requests = u_host.requests_received;
    for (int k = 0; k < 12; k++) begin
      void'(read_line(1, start + line_t'(k)));
      wait_cycles(20);
    end
    wait_all(8000, "prefetch off");
    wait_cycles(200);
    if (u_host.requests_received - requests != 12) begin
      fail($sformatf("prefetch off: %0d line requests for 12 sequential reads", u_host.requests_received - requests));
    end
    read_register(REG_PREFETCHES, prefetches);
    if (prefetches != 0) begin
      fail($sformatf("PREFETCHES is %0d with prefetch off", prefetches));
    end
    apb_write(REG_CONTROL, 32'd1);
    wait_cycles(50);
    start = fresh_run_start(24);
    requests = u_host.requests_received;
    for (int k = 0; k < 12; k++) begin
      void'(read_line(2, start + line_t'(k)));
      wait_cycles(40);
    end
    wait_all(8000, "prefetch on");
    wait_cycles(300);
    read_register(REG_PREFETCHES, prefetches);
    note($sformatf("prefetch on: %0d line requests for 12 sequential reads, PREFETCHES %0d",
                   u_host.requests_received - requests, prefetches));
    if (prefetches == 0) begin
      fail("PREFETCHES is 0 after sequential reads with prefetch on");
    end
  endtask

  // Four sequential streams read four at a time: the prefetcher keeps a stream
  // for each (the plan, Prefetcher), so once each stream has missed on its
  // first line, every later read of it is answered from a prefetched line.
  task automatic prefetch_four_streams();
    line_t start[4];
    longint misses_before;
    longint misses;
    for (int s = 0; s < 4; s++) begin
      start[s] = fresh_run_start(12);
    end
    wait_cycles(50);
    read_register(REG_MISS_COUNT, misses_before);
    for (int s = 0; s < 4; s++) begin
      void'(read_line(s, start[s]));
      wait_all(4000, "four streams, first reads");
      wait_cycles(300);
    end
    for (int k = 1; k < 8; k++) begin
      for (int s = 0; s < 4; s++) begin
        void'(read_line(s, start[s] + line_t'(k)));
      end
      wait_all(4000, "four streams, a read of each");
      wait_cycles(400);
    end
    read_register(REG_MISS_COUNT, misses);
    note($sformatf("four streams: %0d misses in 32 reads", misses - misses_before));
    if (misses - misses_before != 4) begin
      fail($sformatf("four streams: %0d misses in 32 reads, 4 expected (one a stream)", misses - misses_before));
    end
  endtask

  task automatic sequential_prefetch_check(input string what);
    line_t start;
    longint prefetches_before;
    longint prefetches_after;
    read_register(REG_PREFETCHES, prefetches_before);
    start = fresh_run_start(24);
    for (int k = 0; k < 12; k++) begin
      void'(read_line(2, start + line_t'(k)));
      wait_cycles(40);
    end
    wait_all(8000, what);
    wait_cycles(300);
    read_register(REG_PREFETCHES, prefetches_after);
    if (prefetches_after == prefetches_before) begin
      fail($sformatf("%s: PREFETCHES unchanged by sequential reads with CONTROL at its reset value", what));
    end
  endtask

  // HIT_COUNT, MISS_COUNT and FREEZES against the bench's own counts
  task automatic counters_and_status();
    longint hits;
    longint misses;
    longint freezes;
    longint reads_before;
    logic [31:0] status;
    line_t lines[$];
    for (int n = 0; n < 12; n++) begin
      lines.push_back(fresh_line());
    end
    random_traffic(150, lines, 30, 10, 16, 3);
    wait_all(20000, "counters traffic");
    wait_cycles(300);
    read_register(REG_HIT_COUNT, hits);
    read_register(REG_MISS_COUNT, misses);
    read_register(REG_FREEZES, freezes);
    reads_before = legal_reads_since_release();
    if (hits + misses != reads_before) begin
      fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d, %0d legal reads taken", hits, misses, reads_before));
    end
    if (freezes != freeze_rises) begin
      fail($sformatf("FREEZES %0d, freeze rose %0d times", freezes, freeze_rises));
    end
    apb_read(REG_STATUS, status);
    if (status != {17'd0, 7'(u_host.window), 5'd0, freeze, 2'b11}) begin
      fail($sformatf("STATUS %h when quiet", status));
    end

    // illegal bursts change no counter
    for (int kind = 0; kind < 9; kind++) begin
      void'(issue(illegal_transaction(1'b0, kind, lines[kind], kind)));
    end
    wait_all(5000, "illegal reads");
    wait_cycles(100);
    apb_expect(REG_HIT_COUNT, 32'(hits), "HIT_COUNT after illegal reads");
    apb_expect(REG_MISS_COUNT, 32'(misses), "MISS_COUNT after illegal reads");
  endtask

  longint   legal_reads_taken = 0;
  longint   legal_reads_base = 0;
  request_t taken_request;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      legal_reads_base = legal_reads_taken;
    end else if (axi_arvalid && axi_arready) begin
      taken_request.id = axi_arid;
      taken_request.addr = axi_araddr;
      taken_request.len = axi_arlen;
      taken_request.size = axi_arsize;
      taken_request.burst = axi_arburst;
      if (burst_legal(taken_request)) begin
        legal_reads_taken++;
      end
    end
  end

  function automatic longint legal_reads_since_release();
    return legal_reads_taken - legal_reads_base;
  endfunction

  // read and write timeouts below 1024 act as 1024
  localparam int TIMEOUT_FLOOR = 1024;

  task automatic timeout_floor();
    line_t line;
    longint first_cycle;
    longint interval;
    int requests;
    int waited;
    int timeouts[3];
    int acting;
    line_t held[$];
    logic [31:0] control;
    timeouts = '{1, 200, 1500};
    foreach (timeouts[t]) begin
      acting = timeouts[t] < TIMEOUT_FLOOR ? TIMEOUT_FLOOR : timeouts[t];
      apb_write(REG_READ_TIMEOUT, 32'(timeouts[t]));
      wait_cycles(20);
      line = fresh_line();
      u_host.held_lines[line] = 1'b1;
      requests = u_host.requests_replaced;
      void'(read_line(3, line));
      waited = 0;
      while (!u_host.line_requested(line) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      first_cycle = longint'(cycle);
      while (u_host.requests_replaced == requests && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      interval = longint'(cycle) - first_cycle;
      note($sformatf("READ_TIMEOUT %0d: request sent again after %0d cycles", timeouts[t], interval));
      if (interval < acting - 4 || interval > 5 * acting / 4 + 40) begin
        fail($sformatf("READ_TIMEOUT %0d: request sent again after %0d cycles", timeouts[t], interval));
      end
      u_host.release_line(line);
      wait_all(5000, "timeout floor");
    end

    // every tracker entry waits the floor: 32 misses with their answers held
    // fill the tracker, and no request may be sent again within 1,000 cycles
    apb_write(REG_READ_TIMEOUT, 32'd64);
    apb_read(REG_CONTROL, control);
    apb_write(REG_CONTROL, 32'd0);
    wait_cycles(20);
    requests = u_host.requests_replaced;
    held.delete();
    for (int n = 0; n < 32; n++) begin
      line = fresh_line();
      held.push_back(line);
      u_host.held_lines[line] = 1'b1;
      void'(read_line(n % 16, line));
    end
    wait_cycles(1000);
    if (u_host.requests_replaced != requests) begin
      fail($sformatf("READ_TIMEOUT 64 with 32 misses held: %0d requests sent again within 1000 cycles",
                     u_host.requests_replaced - requests));
    end
    foreach (held[n]) begin
      u_host.release_line(held[n]);
    end
    wait_all(10000, "timeout floor, every entry");
    apb_write(REG_CONTROL, control);
    apb_write(REG_READ_TIMEOUT, 32'(read_timeout));
  endtask

  // READ_TIMEOUT at its floor, prefetch off, 64 misses to new lines offered at
  // once to a host that answers every request at once and in request order.
  // A full window of answers takes the receive link about 513 cycles, which the
  // floor must cover, or answers far back in the host's queue are replaced by
  // the requests sent again and the reads are never answered.
  task automatic timeout_full_window();
    real delay_min;
    real delay_max;
    real spread;
    bit shuffle;
    bit interleave;
    longint retries_before;
    longint retries;
    int waited;
    delay_min = u_host.answer_delay_min_ns;
    delay_max = u_host.answer_delay_max_ns;
    spread = u_host.beat_spread_ns;
    shuffle = u_host.shuffle_beats;
    interleave = u_host.interleave;
    apb_write(REG_CONTROL, 32'd0);
    apb_write(REG_READ_TIMEOUT, 32'd64);
    wait_cycles(20);
    u_host.answer_delay_min_ns = 0.0;
    u_host.answer_delay_max_ns = 0.0;
    u_host.beat_spread_ns = 0.0;
    u_host.shuffle_beats = 1'b0;
    u_host.interleave = 1'b0;
    read_register(REG_RETRIES, retries_before);

    for (int n = 0; n < 64; n++) begin
      void'(read_line(n % 16, fresh_line()));
    end
    waited = 0;
    while (u_axi.open_count() > 0 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    read_register(REG_RETRIES, retries);
    note($sformatf("READ_TIMEOUT 64, full window answered in order: %0d reads open after %0d cycles, RETRIES rose by %0d",
                   u_axi.open_count(), waited, retries - retries_before));
    if (u_axi.open_count() > 0) begin
      fail($sformatf("READ_TIMEOUT 64, 64 misses answered in order: %0d reads still open after 4000 cycles, RETRIES rose by %0d",
                     u_axi.open_count(), retries - retries_before));
    end

    apb_write(REG_READ_TIMEOUT, 32'(read_timeout));
    u_host.answer_delay_min_ns = delay_min;
    u_host.answer_delay_max_ns = delay_max;
    u_host.beat_spread_ns = spread;
    u_host.shuffle_beats = shuffle;
    u_host.interleave = interleave;
    wait_all(20000, "full window at the timeout floor");
    apb_write(REG_CONTROL, 32'd1);
  endtask

  // a flush with its acknowledge held is sent again after one to 1.25 write
  // timeouts, measured between the flushes that the host completes; 256 acts
  // as the floor
  task automatic write_timeout_interval();
    line_t line;
    longint seen[$];
    int flushes;
    int waited;
    apb_write(REG_WRITE_TIMEOUT, 32'd256);
    wait_cycles(20);
    u_host.hold_acks = 1'b1;
    line = fresh_line();
    flushes = u_host.flushes_completed;
    void'(issue(new_write(2, line, 1, 0, BURST_INCR, 1'b0)));
    waited = 0;
    while (seen.size() < 4 && waited < 6000) begin
      @(posedge clk_core);
      waited++;
      if (u_host.flushes_completed != flushes) begin
        flushes = u_host.flushes_completed;
        seen.push_back(longint'(cycle));
      end
    end
    if (seen.size() < 4) begin
      fail($sformatf("WRITE_TIMEOUT 256: %0d flushes in 6000 cycles with the acknowledges held", seen.size()));
    end
    for (int n = 1; n < seen.size(); n++) begin
      note($sformatf("WRITE_TIMEOUT 256: flush sent again after %0d cycles", seen[n] - seen[n - 1]));
      if (seen[n] - seen[n - 1] < TIMEOUT_FLOOR - 4 || seen[n] - seen[n - 1] > 5 * TIMEOUT_FLOOR / 4 + 40) begin
        fail($sformatf("WRITE_TIMEOUT 256: flush sent again after %0d cycles", seen[n] - seen[n - 1]));
      end
    end
    u_host.hold_acks = 1'b0;
    u_host.release_acks();
    wait_all(3000, "write timeout");
    apb_write(REG_WRITE_TIMEOUT, 32'(write_timeout));
  endtask

  // An acknowledge that the bridge checks in the cycle in which the write
  // timeout starts the same entry's flush again. Line L's flush is the only
  // one sent: a re-write of L waits behind it and 30 writes behind that fill
  // the WCB, so a partial write of L2 waits for a free entry and takes L's
  // entry as soon as it is freed. The latest held acknowledge of L is
  // released a lead of 38 to 47 cycles before the next re-send is due, from
  // the period of the re-sends seen at the host. L2 is then
  // read back. The older acknowledges of L stay held until then, so that the
  // host would see a flit of L under L's tag after the acknowledge ahead of
  // the re-write's flush.
  task automatic acknowledge_at_resend();
    line_t line;
    line_t other;
    axi_transaction write;
    axi_transaction read;
    longint seen[$];
    longint period;
    logic [31:0] control;
    int lead;
    int flushes;
    int waited;
    apb_read(REG_CONTROL, control);
    apb_write(REG_CONTROL, 32'd0);
    apb_write(REG_WRITE_TIMEOUT, 32'd1024);
    wait_cycles(20);
    period = 0;
    for (int step = 0; step < 10; step++) begin
      lead = 38 + step;

      // A short spell at another timeout moves the phase of the timeout
      // ticks, so that the acknowledge meets the re-send in either parity of
      // the receive lanes.
      apb_write(REG_WRITE_TIMEOUT, 32'(1028 + 4 * (step % 2)));
      apb_write(REG_WRITE_TIMEOUT, 32'd1024);
      u_host.hold_acks = 1'b1;
      line = fresh_line();
      other = fresh_line();
      flushes = u_host.flushes_completed;
      write = write_line(0, line);
      wait_done(write, 2000, "acknowledge at re-send, first write");
      waited = 0;
      while (u_host.flushes_completed == flushes) begin
        @(posedge clk_core);
        waited++;
        if (waited > 2000) begin
          abort("acknowledge at re-send: first flush not at the host");
        end
      end

      // the re-write and the writes that fill the WCB
      void'(issue(new_write(1, line, 2, 0, BURST_INCR, 1'b1)));
      for (int n = 0; n < WCB_ENTRIES - 2; n++) begin
        void'(issue(new_write(2 + n % 14, fresh_line(), n % 4, 0, BURST_INCR, 1'b1)));
      end
      wait_cycles(20);
      waited = 0;
      while (u_axi.open_count() > 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > 4000) begin
          abort("acknowledge at re-send: writes that fill the WCB not done");
        end
      end
      write = issue(new_write(3, other, 0, 3, BURST_INCR, 1'b0));

      // two re-sends of L give the period in the first step, one re-send
      // gives the phase in the others
      seen.delete();
      flushes = u_host.flushes_completed;
      waited = 0;
      while (seen.size() < ((period == 0) ? 2 : 1)) begin
        @(posedge clk_core);
        waited++;
        if (u_host.flushes_completed != flushes) begin
          flushes = u_host.flushes_completed;
          seen.push_back(longint'(cycle));
        end
        if (waited > 6000) begin
          abort("acknowledge at re-send: line L not sent again");
        end
      end
      if (period == 0) begin
        period = seen[1] - seen[0];
        seen.pop_front();
      end
      while (longint'(cycle) < seen[0] + period - longint'(lead)) begin
        @(posedge clk_core);
      end
      u_host.hold_acks = 1'b0;
      u_host.release_last_ack();
      wait_done(write, 4000, $sformatf("acknowledge at re-send, lead %0d, write of L2", lead));
      read = read_line(4, other);
      wait_done(read, 4000, $sformatf("acknowledge at re-send, lead %0d, read of L2", lead));
      u_host.release_acks();
      wait_all(6000, $sformatf("acknowledge at re-send, lead %0d", lead));
      wait_cycles(100);
      if (step == 0) begin
        note($sformatf("acknowledge at re-send: line %h sent again every %0d cycles", line, period));
      end
    end
    apb_write(REG_WRITE_TIMEOUT, 32'(write_timeout));
    apb_write(REG_CONTROL, control);
  endtask

  // every legal shape, and every illegal kind for reads and writes
  task automatic burst_rules();
    line_t line;
    logic [1:0] bursts[2];
    int lens[2];
    line = fresh_line();
    for (int start = 0; start < 4; start++) begin
      for (int len = 0; len <= 3 - start; len++) begin
        void'(issue(new_write(start, line, start, len, BURST_INCR, 1'b0)));
        void'(issue(new_read(start + 4, line, start, len, BURST_INCR)));
      end
      bursts = '{BURST_WRAP, BURST_WRAP};
      lens = '{1, 3};
      foreach (lens[i]) begin
        void'(issue(new_write(8 + start, line, start, lens[i], bursts[i], 1'b0)));
        void'(issue(new_read(12 + start, line, start, lens[i], bursts[i])));
      end
    end
    wait_all(8000, "legal shapes");
    for (int kind = 0; kind < 9; kind++) begin
      void'(issue(illegal_transaction(1'b1, kind, line, kind)));
      void'(issue(illegal_transaction(1'b0, kind + 1, line, kind)));
    end
    void'(read_line(0, line));
    wait_all(8000, "illegal bursts");
  endtask

  // presetn alone in mid-traffic, with an access in its first cycle
  task automatic apb_reset_alone();
    longint hits_before;
    longint hits_after;
    logic [31:0] data;
    bit error;
    line_t hot[$];
    read_register(REG_HIT_COUNT, hits_before);
    apb_write(REG_CONTROL, 32'd0);
    apb_write(REG_WRITE_TIMEOUT, 32'h0000_0200);
    add_lines(hot, 4, 4, 44, 24'h0A_0000 + seed);
    background_stop = 1'b0;
    fork
      background_traffic(hot);
    join_none
    wait_cycles(400);
    fork
      u_apb.transfer(1'b0, REG_HIT_COUNT, 32'd0, data, error);
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #3.3;
    presetn = 1'b1;
    while (u_apb.busy) begin
      @(posedge pclk);
    end
    apb_read(REG_CONTROL, data);
    if (data != 32'h0000_0001) begin
      fail($sformatf("CONTROL reads %h after presetn", data));
    end
    apb_expect(REG_WRITE_TIMEOUT, 32'h0000_0800, "WRITE_TIMEOUT after presetn");
    apb_expect(REG_READ_TIMEOUT, 32'h0000_0800, "READ_TIMEOUT after presetn");
    read_register(REG_HIT_COUNT, hits_after);
    if (hits_after < hits_before) begin
      fail($sformatf("HIT_COUNT fell from %0d to %0d across presetn", hits_before, hits_after));
    end
    wait_cycles(400);
    background_stop = 1'b1;
    wait_jobs();
    wait_all(20000, "presetn traffic");
    sequential_prefetch_check("after presetn");
  endtask

  // ---------------------------------------------------------------------------
  // arbitration: AR and AW sharing the address slot
  // ---------------------------------------------------------------------------

  // The core leaves reset at the fourth clk_core edge after rst_core_n rises,
  // behind the two release flops and the two domain flops of its synchronizer.
  localparam int CORE_RELEASE_EDGES = 4;

  // The write ahead merges its last beat in the fourth cycle after its A3,
  // seven cycles after its AW at most, and the slot follows one cycle later.
  // A burst held behind it is complete in the cycle after that AW at the
  // earliest, so it waits seven cycles at most.
  localparam int WRITE_WAIT_LIMIT = 7;

  line_t  slot_warm[$];
  bit     stream_stop = 1'b0;

  task automatic test_arbitration();
    int ppm[4];
    int skew[4];
    ppm = '{120, -80, 40, -200};
    skew = '{1, 3, 0, 2};
    set_lane_clocks(ppm, 0, skew);
    u_host.window = 64;
    bring_up();

    // cached lines for the read streams, one a set
    apb_write(REG_CONTROL, 32'd0);
    for (int set = 0; set < 32; set++) begin
      slot_warm.push_back(make_line(set, 24'h0E_0000 + 24'(seed)));
    end
    warm_lines(slot_warm, "arbitration warm-up");

    slot_same_cycle();
    slot_against_read_stream();
    mixed_streams();
    slot_after_core_reset();
  endtask

  // One line at a time, so that no fill is dropped
  task automatic warm_lines(input line_t lines[$], input string what);
    foreach (lines[n]) begin
      wait_done(read_line(n % 16, lines[n]), 3000, what);
    end
    wait_cycles(100);
  endtask

  // the prefetcher off and its last fills in
  task automatic prefetch_off();
    int waited;
    apb_write(REG_CONTROL, 32'd0);
    waited = 0;
    while (u_host.outstanding_prefetches() > 0 && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_host.outstanding_prefetches() > 0) begin
      fail($sformatf("%0d prefetches still at the host 5000 cycles after CONTROL was cleared",
                     u_host.outstanding_prefetches()));
    end
    wait_cycles(100);
  endtask

  // one-beat reads of cached lines, one offered in every cycle until stopped
  task automatic hit_stream(input line_t lines[$]);
    jobs_running++;
    while (!stream_stop) begin
      while (u_axi.queued_reads() < 8) begin
        void'(issue(new_read($urandom_range(15), lines[$urandom_range(lines.size() - 1)], $urandom_range(3), 0,
                             BURST_INCR)));
      end
      @(posedge clk_core);
    end
    jobs_running--;
  endtask

  // AR and AW first offered in one cycle C, the write's beats already
  // held and the bridge idle: the read is taken in C and the write in C + 1.
  // A second read right behind the first loses C + 1 to the write.
  task automatic slot_same_cycle();
    axi_transaction write;
    axi_transaction first;
    axi_transaction second;
    line_t written;
    longint offered;
    int matched;
    int start;
    int len;
    logic [1:0] burst;
    matched = 0;
    for (int n = 0; n < 16; n++) begin
      wait_all(8000, "same cycle, quiet bridge");
      wait_cycles(80);
      written = fresh_line();
      random_legal_shape(start, len, burst);
      offered = longint'(cycle) + 24;
      write = new_write(n, written, start, len, burst, n % 2 == 0);
      write.not_before = offered;
      case (n % 3)
        0: first = new_read(15 - n, slot_warm[n], $urandom_range(3), 0, BURST_INCR);
        1: first = new_read(15 - n, written, 0, 3, BURST_INCR);
        default: first = new_read(15 - n, fresh_line(), 0, 3, BURST_WRAP);
      endcase
      first.not_before = offered;
      second = new_read(n, slot_warm[n + 16], 0, 3, BURST_INCR);
      second.not_before = offered;
      void'(issue(write));
      void'(issue(first));
      void'(issue(second));

      // beats held before C
      while (longint'(cycle) < offered) begin
        @(negedge clk_core);
      end
      if (write.w_sent != int'(write.request.len) + 1) begin
        fail($sformatf("same cycle %0d: %0d of %0d W beats taken before cycle %0d", n, write.w_sent,
                       int'(write.request.len) + 1, offered));
      end
      if (!axi_arvalid || !axi_awvalid) begin
        fail($sformatf("same cycle %0d: AR valid %0d and AW valid %0d in cycle %0d, both expected", n,
                       axi_arvalid, axi_awvalid, offered));
      end

      wait_done(write, 3000, "same cycle write");
      wait_done(first, 3000, "same cycle read");
      wait_done(second, 3000, "same cycle second read");
      if (first.accept_cycle != offered || write.accept_cycle != offered + 1 || second.accept_cycle != offered + 2) begin
        fail($sformatf("same cycle %0d: offered in cycle %0d, read taken in %0d, write in %0d, second read in %0d; %0d, %0d and %0d expected",
                       n, offered, first.accept_cycle, write.accept_cycle, second.accept_cycle, offered,
                       offered + 1, offered + 2));
      end else begin
        matched++;
      end
    end
    note($sformatf("same cycle: %0d of 16 cases with the read in the cycle offered, the write in the next and the read behind it one later",
                   matched));
  endtask

  // Writes against a read in every cycle. The reads are one-beat hits of
  // cached lines, R is taken at once and the prefetcher is off, so no
  // ticket, ROB slot or queue limit and no tag write, re-lookup or prefetch
  // bubble can hold AR low. Each write waits for the B of the one before, and
  // the WCB never holds more than a few lines, so its merge, the B queue and
  // the WCB leave the write path free. Every write must be taken one cycle
  // after it is seen with its burst held, and every low axi_arready must be
  // that write's slot.
  task automatic slot_against_read_stream();
    axi_transaction write;
    longint misses_before;
    longint misses;
    longint stream_end;
    int writes;
    int start;
    int len;
    logic [1:0] burst;
    read_register(REG_MISS_COUNT, misses_before);
    slot_counters_clear();
    stream_stop = 1'b0;
    fork
      hit_stream(slot_warm);
    join_none
    wait_cycles(16);
    slot_wait_low = 1;
    slot_wait_high = 1;
    slot_read_stream = 1'b1;
    stream_end = longint'(cycle) + 3000;

    // one write at a time, random shape, gap and AW delay
    writes = 0;
    while (longint'(cycle) < stream_end - 100) begin
      random_legal_shape(start, len, burst);
      write = new_write(writes % 16, fresh_line(), start, len, burst, $urandom_range(1));
      write.delay = $urandom_range(8);
      void'(issue(write));
      while (!write.finished() && longint'(cycle) < stream_end - 20) begin
        @(posedge clk_core);
      end
      if (!write.finished()) begin
        break;
      end
      writes++;
      wait_cycles($urandom_range(16));
    end
    while (longint'(cycle) < stream_end) begin
      @(posedge clk_core);
    end

    slot_read_stream = 1'b0;
    slot_wait_high = -1;
    stream_stop = 1'b1;
    wait_jobs();
    wait_all(20000, "read stream with writes");
    read_register(REG_MISS_COUNT, misses);
    note($sformatf("read stream: %0d cycles, %0d reads and %0d writes taken, axi_arready low in %0d, longest write wait %0d, of any write %0d",
                   slot_stream_cycles, slot_stream_reads, slot_stream_writes, slot_ar_low, slot_checked_wait_max,
                   slot_wait_max));
    if (misses != misses_before) begin
      fail($sformatf("read stream: %0d reads of cached lines missed", misses - misses_before));
    end
    if (slot_stream_gaps != 0) begin
      fail($sformatf("read stream: AR not offered in %0d of %0d cycles", slot_stream_gaps, slot_stream_cycles));
    end
    if (slot_writes_checked != slot_stream_writes) begin
      fail($sformatf("read stream: %0d writes taken, %0d of them waited with AR offered throughout",
                     slot_stream_writes, slot_writes_checked));
    end
    if (writes < 40) begin
      fail($sformatf("read stream: %0d writes completed in 3000 cycles of reads", writes));
    end
  endtask

  // Long mixed streams. Each round runs random traffic with misses,
  // prefetches, illegal bursts and random AR, AW and W timing, then writes
  // against a read in every cycle.
  task automatic mixed_streams();
    line_t hot[$];
    longint aw_before;
    longint writes_before;
    int lost_before;
    longint random_wait_max;
    add_lines(hot, 8, 6, 40, 24'h0F_0000 + seed);
    aw_before = u_axi.aw_handshakes;
    writes_before = u_axi.writes_done;
    lost_before = u_axi.lost_count;
    random_wait_max = 0;
    for (int round = 0; round < 4; round++) begin
      apb_write(REG_CONTROL, 32'd1);
      slot_counters_clear();
      u_axi.wvalid_percent = 40 + 20 * round;
      u_axi.rready_percent = round % 2 == 0 ? 100 : 60;
      u_axi.bready_percent = round % 2 == 0 ? 70 : 100;
      random_traffic(600, hot, 40, 4, 32, 6);
      wait_all(40000, "mixed streams, random traffic");
      u_axi.wvalid_percent = 100;
      u_axi.rready_percent = 100;
      u_axi.bready_percent = 100;
      random_wait_max = slot_wait_max > random_wait_max ? slot_wait_max : random_wait_max;
      note($sformatf("mixed round %0d: %0d writes in random traffic, longest wait %0d cycles", round, slot_writes,
                     slot_wait_max));
      writes_against_reads(round);
    end

    // every write taken and answered
    if (u_axi.lost_count != lost_before) begin
      fail($sformatf("mixed streams: %0d transactions lost without a reset", u_axi.lost_count - lost_before));
    end
    if (u_axi.writes_done - writes_before != u_axi.aw_handshakes - aw_before) begin
      fail($sformatf("mixed streams: %0d writes taken, %0d answered", u_axi.aw_handshakes - aw_before,
                     u_axi.writes_done - writes_before));
    end
    note($sformatf("mixed streams: %0d writes taken and answered, longest wait in random traffic %0d cycles",
                   u_axi.aw_handshakes - aw_before, random_wait_max));
  endtask

  // Writes of random shape, W timing and AW delay against a read in every
  // cycle. The reads are one-beat hits with R taken at once, the prefetcher
  // is off, B is taken at once and the WCB is kept below half full, so a
  // write waits only for the merge of the write ahead and then its slot.
  task automatic writes_against_reads(input int round);
    axi_transaction write;
    line_t written[$];
    longint misses_before;
    longint misses;
    longint stream_end;
    longint aw_base;
    int acks_base;
    int start;
    int len;
    logic [1:0] burst;
    prefetch_off();
    warm_lines(slot_warm, "writes against reads, warm-up");
    read_register(REG_MISS_COUNT, misses_before);
    slot_counters_clear();
    u_axi.wvalid_percent = 30 + 20 * round;
    stream_stop = 1'b0;
    fork
      hit_stream(slot_warm);
    join_none
    wait_cycles(16);
    slot_wait_low = 1;
    slot_wait_high = WRITE_WAIT_LIMIT;
    stream_end = longint'(cycle) + 1500;
    aw_base = u_axi.aw_handshakes;
    acks_base = u_host.acks_sent;

    // up to three writes queued, WCB entries held below 12
    while (longint'(cycle) < stream_end - 150) begin
      if (u_axi.queued_writes() < 3
          && (u_axi.aw_handshakes - aw_base) - longint'(u_host.acks_sent - acks_base) < 12) begin
        random_legal_shape(start, len, burst);
        written.push_back(fresh_line());
        write = new_write($urandom_range(15), written[written.size() - 1], start, len, burst, $urandom_range(1));
        write.delay = $urandom_range(10);
        void'(issue(write));
      end
      wait_cycles(1 + $urandom_range(10));
    end
    while (longint'(cycle) < stream_end) begin
      @(posedge clk_core);
    end

    slot_wait_high = -1;
    stream_stop = 1'b1;
    wait_jobs();
    wait_all(20000, "writes against reads");
    u_axi.wvalid_percent = 100;
    read_register(REG_MISS_COUNT, misses);
    note($sformatf("writes against reads %0d: %0d writes, %0d with AR offered throughout, longest wait %0d cycles, of any write %0d",
                   round, slot_writes, slot_writes_checked, slot_checked_wait_max, slot_wait_max));
    if (misses != misses_before) begin
      fail($sformatf("writes against reads %0d: %0d reads of cached lines missed", round, misses - misses_before));
    end
    if (slot_writes_checked < 40) begin
      fail($sformatf("writes against reads %0d: only %0d writes waited with AR offered throughout", round,
                     slot_writes_checked));
    end

    // written lines read back
    foreach (written[i]) begin
      void'(read_line(i % 16, written[i]));
    end
    wait_all(20000, "writes against reads, read-back");
  endtask

  // An address first offered in the first cycle out of core reset: both
  // readies are low in that cycle, a read is taken in the next, and a write
  // one cycle after its last W beat
  task automatic slot_after_core_reset();
    axi_transaction read;
    axi_transaction write;
    line_t line;
    longint first_cycle;
    for (int variant = 0; variant < 2; variant++) begin
      wait_all(20000, "address after reset, quiet bridge");
      wait_cycles(300);
      @(negedge clk_core);
      #0.2;
      rst_core_n = 1'b0;
      wait_cycles(12);
      wait_until_before_marker();
      @(negedge clk_core);
      #0.3;
      rst_core_n = 1'b1;
      @(negedge clk_core);
      first_cycle = core_release_cycle + CORE_RELEASE_EDGES;
      line = fresh_line();
      if (variant == 0) begin
        read = new_read(3, line, 0, 3, BURST_INCR);
        read.not_before = first_cycle;
        void'(issue(read));
      end else begin
        write = new_write(4, line, 0, 3, BURST_INCR, 1'b0);
        write.not_before = first_cycle;
        void'(issue(write));
      end

      // first cycle out of reset
      while (longint'(cycle) < first_cycle) begin
        @(negedge clk_core);
      end
      if ((variant == 0 && !axi_arvalid) || (variant == 1 && !axi_awvalid)) begin
        fail($sformatf("address after reset %0d: no address offered in cycle %0d", variant, first_cycle));
      end
      if (axi_arready || axi_awready) begin
        fail($sformatf("address after reset %0d: axi_arready %0d axi_awready %0d in the first cycle out of reset",
                       variant, axi_arready, axi_awready));
      end

      wait_link_up($sformatf("address after reset %0d", variant));
      if (variant == 0) begin
        wait_done(read, 20000, "read after reset");
        note($sformatf("address after reset: read offered in cycle %0d, taken in %0d", first_cycle,
                       read.accept_cycle));
        if (read.accept_cycle != first_cycle + 1) begin
          fail($sformatf("address after reset: read offered in the first cycle out of reset (%0d) taken in %0d, %0d expected",
                         first_cycle, read.accept_cycle, first_cycle + 1));
        end
      end else begin
        wait_done(write, 20000, "write after reset");
        note($sformatf("address after reset: write offered in cycle %0d, last W beat in %0d, taken in %0d",
                       first_cycle, slot_last_beat_cycle, write.accept_cycle));
        if (write.accept_cycle != slot_last_beat_cycle + 1 || slot_last_beat_cycle <= first_cycle) begin
          fail($sformatf("address after reset: write offered in cycle %0d with its last W beat in %0d taken in %0d",
                         first_cycle, slot_last_beat_cycle, write.accept_cycle));
        end
        wait_done(read_line(5, line), 5000, "read of the line written after reset");
      end
    end
  endtask

endmodule
