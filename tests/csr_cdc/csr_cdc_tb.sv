// Clock-crossing check of mmb_csr alone, with core resets placed around its handshakes
`timescale 1ns/1ps

module csr_cdc_tb;

  import mmb_pkg::*;

  localparam real PCLK_PERIOD = 9.973;
  localparam real CORE_PERIOD = 1.2517;
  localparam real HOLD = 0.1;
  localparam logic [11:0] REG_READ_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_HIT_COUNT = 12'h020;
  localparam int READ_TRIALS = 600;
  localparam int CONFIG_TRIALS = 600;

  logic        pclk = 1'b0;
  logic        clk_core = 1'b0;
  logic        presetn = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        apb_rst_n;
  logic        core_rst_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        prefetch_enable;
  logic [15:0] read_timeout;
  logic [15:0] write_timeout;
  logic [15:0] init_timeout;
  logic        event_hit = 1'b0;

  always #(PCLK_PERIOD / 2.0) pclk = !pclk;

  initial begin
    #0.613;
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  mmb_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (1'b0),
    .rst_sync_n  (apb_rst_n)
  );

  mmb_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (1'b0),
    .rst_sync_n  (core_rst_n)
  );

  mmb_csr dut (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .prefetch_enable  (prefetch_enable),
    .read_timeout     (read_timeout),
    .write_timeout    (write_timeout),
    .init_timeout     (init_timeout),
    .link_up          (1'b1),
    .aligned          (1'b1),
    .freeze           (1'b0),
    .window           (7'd64),
    .event_hit        (event_hit),
    .event_miss       (1'b0),
    .event_crc_error  (1'b0),
    .event_retry      (1'b0),
    .event_prefetch   (1'b0),
    .event_dropped    (1'b0),
    .event_align_loss (1'b0)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("CSR CDC FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // hits on most core cycles, so that HIT_COUNT keeps moving
  always @(posedge clk_core) begin
    event_hit <= ($urandom_range(3) != 0);
  end

  // change times of the crossing signals
  realtime done_changed = -1.0;
  realtime snapshot_changed = -1.0;
  realtime request_changed = -1.0;
  realtime hold_changed = -1.0;
  realtime reset_entered = -1.0;

  always @(dut.read_done) done_changed = $realtime;
  always @(dut.read_snapshot) snapshot_changed = $realtime;
  always @(dut.config_request) request_changed = $realtime;
  always @(dut.hold_prefetch or dut.hold_read_timeout or dut.hold_write_timeout or dut.hold_init_timeout) begin
    hold_changed = $realtime;
  end
  always @(negedge core_rst_n) reset_entered = $realtime;

  // pclk loads of read_data_reg from the snapshot
  realtime done_at_pclk[3];
  realtime last_load = -1.0;
  realtime load_done_toggle = -1.0;
  int      loads = 0;
  int      loads_near_reset = 0;

  task automatic check_load(input realtime toggle, input logic [31:0] value);
    #(HOLD);
    if (snapshot_changed > toggle) begin
      fail($sformatf("read_data_reg loaded %h at %0.3f ns from a snapshot that changed at %0.3f ns, after the done toggle at %0.3f ns",
                     value, $realtime - HOLD, snapshot_changed, toggle));
    end
  endtask

  always @(posedge pclk) begin
    done_at_pclk[2] = done_at_pclk[1];
    done_at_pclk[1] = done_at_pclk[0];
    done_at_pclk[0] = done_changed;
    if (apb_rst_n && apb_psel && !(apb_penable && dut.ready_reg) && dut.transfer_active && !dut.config_wait
        && dut.read_wait && dut.read_launched && dut.read_idle) begin
      loads++;
      last_load = $realtime;
      load_done_toggle = done_at_pclk[2];
      if (reset_entered > done_at_pclk[2] - 5.0 && reset_entered < $realtime + HOLD) begin
        loads_near_reset++;
      end
      fork
        check_load(done_at_pclk[2], dut.read_snapshot);
      join_none
    end
  end

  // clk_core loads of the configuration from the held bundle
  realtime request_at_core[3];
  int      config_loads = 0;
  int      config_loads_near_reset = 0;

  task automatic check_config(input realtime toggle);
    #(HOLD);
    if (hold_changed > toggle) begin
      fail($sformatf("configuration loaded at %0.3f ns from a held bundle that changed at %0.3f ns, after the request toggle at %0.3f ns",
                     $realtime - HOLD, hold_changed, toggle));
    end
  endtask

  always @(posedge clk_core) begin
    request_at_core[2] = request_at_core[1];
    request_at_core[1] = request_at_core[0];
    request_at_core[0] = request_changed;
    if (core_rst_n && dut.config_take) begin
      config_loads++;
      if ($realtime - reset_entered < 40.0) begin
        config_loads_near_reset++;
      end
      fork
        check_config(request_at_core[2]);
      join_none
    end
  end

  // HIT_COUNT values while a read is open
  bit          read_open = 1'b0;
  logic [31:0] counts_seen[$];

  always @(posedge clk_core) begin
    if (read_open && (counts_seen.size() == 0 || counts_seen[$] != dut.counter[0])) begin
      counts_seen.push_back(dut.counter[0]);
    end
  end

  function automatic bit count_seen(input logic [31:0] value);
    foreach (counts_seen[i]) begin
      if (counts_seen[i] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // APB access, outputs changed after the rising edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        read_data = apb_prdata;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h waited 400 cycles for pready", address));
        read_data = 'x;
        break;
      end
    end
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // a core reset of the given length after the given delay
  task automatic core_reset_after(input real delay, input real length);
    #(delay);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  logic [31:0] data;
  real         offset;
  real         length;
  logic [15:0] written;
  int          reads_zero = 0;
  int          reads_count = 0;

  initial begin
    #25.0;
    presetn = 1'b1;
    #12.0;
    rst_core_n = 1'b1;
    #200.0;

    // reads of HIT_COUNT, the core reset entering from before the read to
    // after its load
    for (int trial = 0; trial < READ_TRIALS; trial++) begin
      repeat ($urandom_range(3)) @(posedge pclk);
      offset = -20.0 + 80.0 * real'(trial) / real'(READ_TRIALS) + real'($urandom_range(100)) * 0.001;
      length = (trial % 3 == 0) ? 0.3 : 0.3 + real'($urandom_range(300)) * 0.1;
      counts_seen = {};
      read_open = 1'b1;
      fork
        core_reset_after(offset + 20.0, length);
      join_none
      #20.0;
      apb_transfer(1'b0, REG_HIT_COUNT, 32'd0, data);
      read_open = 1'b0;
      if (data === 32'd0) begin
        reads_zero++;
      end else if (count_seen(data)) begin
        reads_count++;
      end else begin
        fail($sformatf("HIT_COUNT read returned %h, neither zero nor a count of the read's time", data));
      end
      wait (rst_core_n);
      #150.0;
    end

    // configuration writes, a short core reset placed around the push
    for (int trial = 0; trial < CONFIG_TRIALS; trial++) begin
      repeat ($urandom_range(3)) @(posedge pclk);
      offset = -30.0 + 60.0 * real'(trial) / real'(CONFIG_TRIALS) + real'($urandom_range(100)) * 0.001;
      length = (trial % 2 == 0) ? 0.2 : 0.2 + real'($urandom_range(100)) * 0.1;
      written = 16'd1024 + 16'($urandom_range(60000));
      fork
        core_reset_after(offset + 30.0, length);
      join_none
      #30.0;
      apb_transfer(1'b1, REG_READ_TIMEOUT, {16'hFFFF, written}, data);
      wait (rst_core_n);
      #200.0;
      if (read_timeout !== written) begin
        fail($sformatf("READ_TIMEOUT written %0d, the core holds %0d after the push settled", written, read_timeout));
      end
    end

    if (errors == 0 && loads_near_reset == 0) begin
      fail("no core reset entered between a done toggle and the load that took it");
    end
    if (errors == 0 && config_loads_near_reset == 0) begin
      fail("no configuration was loaded shortly after a core reset");
    end
    if (errors == 0) begin
      $display("CSR CDC PASS: %0d HIT_COUNT reads (%0d counts, %0d zero), %0d loads, %0d with a core reset between their done toggle and the load; %0d configuration loads, %0d within 40 ns of a core reset",
               READ_TRIALS, reads_count, reads_zero, loads, loads_near_reset, config_loads, config_loads_near_reset);
      $finish;
    end
    $display("CSR CDC FAIL: %0d errors in %0d reads and %0d configuration writes", errors, READ_TRIALS, CONFIG_TRIALS);
    $fatal(1);
  end

endmodule
