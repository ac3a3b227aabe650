// AXI4 master of the emulated design, with the response scoreboard
module mmb_axi_master
  import mmb_pkg::*;
  import mmb_ref_model::*;
  import mmb_tb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 freeze,

  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [ID_BITS-1:0]   axi_arid,
  output logic [ADDR_BITS-1:0] axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,

  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [ID_BITS-1:0]   axi_rid,
  input  logic [BEAT_BITS-1:0] axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,

  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [ID_BITS-1:0]   axi_awid,
  output logic [ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,

  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [BEAT_BITS-1:0] axi_wdata,
  output logic [STRB_BITS-1:0] axi_wstrb,
  output logic                 axi_wlast,

  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [ID_BITS-1:0]   axi_bid,
  input  logic [1:0]           axi_bresp
);

  // behaviour, set by the tests
  bit     issue_enable = 1'b1;
  bit     write_data_enable = 1'b1;
  int     wvalid_percent = 100;
  int     rready_percent = 100;
  int     bready_percent = 100;
  longint rready_low_until = -1;
  bit     rready_forced_low = 1'b0;
  bit     stall_when_frozen = 1'b0;
  int     w_pause_after = -1;

  // a read issued a fixed number of cycles after a response
  axi_transaction chained_read;
  int     chain_after_serial = -1;
  int     chain_offset = 0;
  longint chain_trigger_cycle = -1;
  longint rlast_cycles[$];

  // transactions
  axi_transaction ar_queue[$];
  axi_transaction aw_queue[$];
  axi_transaction w_queue[$];
  axi_transaction open_transactions[int];
  int     next_serial = 1;
  int     ar_wait = 0;
  int     aw_wait = 0;

  // observations
  longint ar_handshakes = 0;
  longint aw_handshakes = 0;
  longint r_beats = 0;
  longint b_responses = 0;
  longint last_ar_cycle = -1;
  longint last_b_cycle = -1;
  longint last_r_cycle = -1;
  longint first_r_cycle = -1;
  longint r_lines = 0;
  longint reads_done = 0;
  longint writes_done = 0;
  int     last_b_serial = 0;
  int     lost_count = 0;
  bit     measuring = 1'b0;

  // R and B stability
  bit     r_held = 1'b0;
  logic [ID_BITS+BEAT_BITS+2:0] r_payload;
  bit     b_held = 1'b0;
  logic [ID_BITS+1:0] b_payload;
  bit     was_in_reset = 1'b1;
  int     reset_edges_open = 0;
  int     reset_port_edges = 0;

  // address slot of the cycle before
  bit     awready_before = 1'b0;
  bit     aw_waiting_before = 1'b0;

  // freeze check queue
  longint freeze_check_cycle[$];
  line_t  freeze_check_line[$];
  longint freeze_check_base[$];
  longint freeze_checks = 0;

  initial begin
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    axi_arid = '0;
    axi_araddr = '0;
    axi_arlen = '0;
    axi_arsize = '0;
    axi_arburst = '0;
    axi_awid = '0;
    axi_awaddr = '0;
    axi_awlen = '0;
    axi_awsize = '0;
    axi_awburst = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wlast = 1'b0;
    ar_wait = 0;
    aw_wait = 0;
  end

  // queueing from the tests
  function automatic axi_transaction issue(input axi_transaction transaction);
    transaction.serial = next_serial;
    next_serial++;
    open_transactions[transaction.serial] = transaction;
    if (transaction.write) begin
      aw_queue.push_back(transaction);
      w_queue.push_back(transaction);
    end else begin
      ar_queue.push_back(transaction);
    end
    return transaction;
  endfunction

  function automatic int open_count();
    return open_transactions.num();
  endfunction

  function automatic int queued_reads();
    return ar_queue.size();
  endfunction

  function automatic int queued_writes();
    return aw_queue.size();
  endfunction

  // core reset: accepted requests are lost and started write bursts are dropped
  function automatic void core_reset_asserted();
    axi_transaction kept[$];
    int lost_serials[$];
    foreach (open_transactions[serial]) begin
      if (open_transactions[serial].accepted) begin
        open_transactions[serial].lost = 1'b1;
      end else if (open_transactions[serial].write && open_transactions[serial].w_sent > 0) begin
        open_transactions[serial].lost = 1'b1;
      end
    end
    foreach (aw_queue[i]) begin
      if (!aw_queue[i].lost) begin
        kept.push_back(aw_queue[i]);
      end
    end
    if (aw_queue.size() > 0 && aw_queue[0].lost) begin
      axi_awvalid <= 1'b0;
      aw_wait = 0;
    end
    aw_queue = kept;
    kept.delete();
    foreach (w_queue[i]) begin
      if (!w_queue[i].lost) begin
        kept.push_back(w_queue[i]);
      end
    end
    if (w_queue.size() > 0 && w_queue[0].lost) begin
      axi_wvalid <= 1'b0;
    end
    w_queue = kept;
    foreach (open_transactions[serial]) begin
      if (open_transactions[serial].lost) begin
        lost_serials.push_back(serial);
      end
    end
    foreach (lost_serials[i]) begin
      open_transactions.delete(lost_serials[i]);
    end
    lost_count += lost_serials.size();
    r_held = 1'b0;
    b_held = 1'b0;
    freeze_check_cycle.delete();
    freeze_check_line.delete();
    freeze_check_base.delete();
  endfunction

  function automatic void chain(input int serial);
    if (serial == chain_after_serial && chained_read != null) begin
      chained_read.not_before = longint'(cycle) + 1 + longint'(chain_offset);
      chain_trigger_cycle = longint'(cycle);
      void'(issue(chained_read));
      chained_read = null;
      chain_after_serial = -1;
    end
  endfunction

  function automatic void finish_transaction(input int serial);
    if (!open_transactions.exists(serial)) begin
      fail($sformatf("response for transaction %0d that is not open", serial));
      return;
    end
    open_transactions[serial].done = 1'b1;
    open_transactions[serial].done_cycle = longint'(cycle);
    open_transactions.delete(serial);
  endfunction

  always @(posedge clk_core) begin
    step();
  end

  function automatic void step();
    bit ar_handshake;
    bit aw_handshake;
    bit w_handshake;
    bit r_handshake;
    bit b_handshake;
    string message;
    axi_transaction transaction;
    ar_handshake = axi_arvalid && axi_arready;
    aw_handshake = axi_awvalid && axi_awready;
    w_handshake = axi_wvalid && axi_wready;
    r_handshake = axi_rvalid && axi_rready;
    b_handshake = axi_bvalid && axi_bready;

    // AR and AW share one address slot a cycle, and AW gets it only in the
    // cycle after its address was seen waiting. Checked in reset too, but
    // only from the ninth edge on, since the flops power up in any state and
    // the first reset reaches them at the third edge.
    if (cycle > 8) begin
      if (axi_arready && axi_awready) begin
        fail("axi_arready and axi_awready high in one cycle");
      end
      if (axi_awready && awready_before) begin
        fail("axi_awready high in two cycles in a row");
      end
      if (axi_awready && !aw_waiting_before) begin
        fail("axi_awready high after a cycle without axi_awvalid waiting");
      end
    end
    awready_before = axi_awready;
    aw_waiting_before = axi_awvalid && !axi_awready;

    // The specification's reset rule: the logic enters reset at the third edge
    // after the port falls, and every ready and valid output is low from then
    // on. Handshakes at the first two edges are lost with the reset.
    if (!rst_core_n) begin
      reset_port_edges++;
      if (cycle > 8 && reset_port_edges >= 3
          && (axi_arready || axi_awready || axi_wready || axi_rvalid || axi_bvalid)) begin
        reset_edges_open++;
        if (reset_edges_open == 1) begin
          fail($sformatf("AXI ready or valid high at an edge with rst_core_n low past the third edge: arready %0d awready %0d wready %0d rvalid %0d bvalid %0d",
                         axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid));
        end else begin
          note($sformatf("AXI ready or valid high at edge %0d with rst_core_n low past the third edge: arready %0d awready %0d wready %0d rvalid %0d bvalid %0d",
                         reset_edges_open, axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid));
        end
      end
      if (!was_in_reset) begin
        core_reset_asserted();
        core_assert_cycle = longint'(cycle);
      end
      was_in_reset = 1'b1;
      drive_outputs(1'b0, 1'b0, 1'b0);
      return;
    end
    if (was_in_reset) begin
      was_in_reset = 1'b0;
      reset_edges_open = 0;
      reset_port_edges = 0;
      model.core_reset(host_memory);
      core_release_cycle = longint'(cycle);
    end

    if (ar_handshake && aw_handshake) begin
      fail("AR and AW handshakes in one cycle");
    end

    // stability of held responses
    if (r_held && (!axi_rvalid || r_payload != {axi_rid, axi_rdata, axi_rresp, axi_rlast})) begin
      fail("R valid fell or R payload changed before its handshake");
    end
    r_held = axi_rvalid && !axi_rready;
    r_payload = {axi_rid, axi_rdata, axi_rresp, axi_rlast};
    if (b_held && (!axi_bvalid || b_payload != {axi_bid, axi_bresp})) begin
      fail("B valid fell or B payload changed before its handshake");
    end
    b_held = axi_bvalid && !axi_bready;
    b_payload = {axi_bid, axi_bresp};

    // AR handshake
    if (ar_handshake) begin
      transaction = ar_queue.pop_front();
      transaction.accepted = 1'b1;
      transaction.accept_cycle = longint'(cycle);
      ar_handshakes++;
      last_ar_cycle = longint'(cycle);
      model.accept_read(transaction.serial, transaction.request);
      if (transaction.legal()) begin
        freeze_check_cycle.push_back(longint'(cycle) + 5);
        freeze_check_line.push_back(transaction.line());
        freeze_check_base.push_back(last_write_cycle.exists(transaction.line()) ? last_write_cycle[transaction.line()] : -1);
      end
    end

    // W handshake, only when no earlier burst waits for its AW
    if (w_handshake) begin
      if (aw_queue.size() > 0 && aw_queue[0] != w_queue[0]) begin
        fail($sformatf("W beat of write %0d taken while write %0d has all its beats and no AW handshake",
                       w_queue[0].serial, aw_queue[0].serial));
      end
      w_queue[0].w_sent++;
      if (w_queue[0].w_sent == int'(w_queue[0].request.len) + 1) begin
        void'(w_queue.pop_front());
      end
    end

    // AW handshake
    if (aw_handshake) begin
      transaction = aw_queue.pop_front();
      if (transaction.w_sent != int'(transaction.request.len) + 1) begin
        fail($sformatf("AW of write %0d taken after %0d of its %0d W beats", transaction.serial, transaction.w_sent,
                       int'(transaction.request.len) + 1));
      end
      transaction.accepted = 1'b1;
      transaction.accept_cycle = longint'(cycle);
      aw_handshakes++;
      model.accept_write(transaction.serial, transaction.request, transaction.data, transaction.strb);
      if (transaction.legal()) begin
        last_write_cycle[transaction.line()] = longint'(cycle);
      end
    end

    // R beat
    if (r_handshake) begin
      r_beats++;
      if ($isunknown(axi_rdata)) begin
        fail($sformatf("R data of ID %0d has unknown bits: %h", axi_rid, axi_rdata));
      end
      message = model.check_read_beat(axi_rid, axi_rdata, axi_rresp, axi_rlast);
      if (message != "") begin
        fail(message);
      end
      if (measuring) begin
        if (first_r_cycle < 0) begin
          first_r_cycle = longint'(cycle);
        end
        last_r_cycle = longint'(cycle);
        if (axi_rlast) begin
          r_lines++;
        end
      end
      if (model.beat_serial >= 0 && open_transactions.exists(model.beat_serial)
          && open_transactions[model.beat_serial].first_beat_cycle < 0) begin
        open_transactions[model.beat_serial].first_beat_cycle = longint'(cycle);
      end
      if (measuring && axi_rlast) begin
        rlast_cycles.push_back(longint'(cycle));
      end
      if (model.completed_serial >= 0) begin
        reads_done++;
        chain(model.completed_serial);
        finish_transaction(model.completed_serial);
      end
    end

    // B response
    if (b_handshake) begin
      b_responses++;
      last_b_cycle = longint'(cycle);
      message = model.check_write_response(axi_bid, axi_bresp);
      if (message != "") begin
        fail(message);
      end
      if (model.completed_serial >= 0) begin
        writes_done++;
        last_b_serial = model.completed_serial;
        chain(model.completed_serial);
        finish_transaction(model.completed_serial);
      end
    end

    check_freeze();
    drive_outputs(ar_handshake, aw_handshake, w_handshake);
  endfunction

  // Freeze must be high five cycles after the AR of a read that is certainly
  // not a hit: no host answer for its line completed since the core reset
  // release or the last write taken before the read, up to the check.
  function automatic void check_freeze();
    longint base;
    line_t line;
    while (freeze_check_cycle.size() > 0 && freeze_check_cycle[0] <= longint'(cycle)) begin
      line = freeze_check_line[0];
      base = freeze_check_base[0] > core_release_cycle ? freeze_check_base[0] : core_release_cycle;
      if (!(answer_complete_cycle.exists(line) && answer_complete_cycle[line] > base)) begin
        freeze_checks++;
        if (!freeze) begin
          fail($sformatf("freeze low five cycles after the AR handshake (cycle %0d) of a read of line %h that cannot hit",
                         freeze_check_cycle[0] - 5, line));
        end
      end
      void'(freeze_check_cycle.pop_front());
      void'(freeze_check_line.pop_front());
      void'(freeze_check_base.pop_front());
    end
  endfunction

  function automatic bit chance(input int percent);
    return percent >= 100 || int'($urandom_range(99)) < percent;
  endfunction

  function automatic void drive_outputs(input bit ar_handshake, input bit aw_handshake, input bit w_handshake);
    bit stalled;
    axi_transaction transaction;
    stalled = stall_when_frozen && freeze;

    // AR
    if (!(axi_arvalid && !ar_handshake)) begin
      axi_arvalid <= 1'b0;
      if (ar_queue.size() > 0 && issue_enable && !stalled && rst_core_n) begin
        transaction = ar_queue[0];
        if (ar_wait < transaction.delay) begin
          ar_wait++;
        end else if (longint'(cycle) + 1 >= transaction.not_before) begin
          ar_wait = 0;
          axi_arvalid <= 1'b1;
          axi_arid <= transaction.request.id;
          axi_araddr <= transaction.request.addr;
          axi_arlen <= transaction.request.len;
          axi_arsize <= transaction.request.size;
          axi_arburst <= transaction.request.burst;
        end
      end
    end

    // AW
    if (!(axi_awvalid && !aw_handshake)) begin
      axi_awvalid <= 1'b0;
      if (aw_queue.size() > 0 && issue_enable && !stalled && rst_core_n) begin
        transaction = aw_queue[0];
        if (aw_wait < transaction.delay) begin
          aw_wait++;
        end else if (longint'(cycle) + 1 >= transaction.not_before) begin
          aw_wait = 0;
          axi_awvalid <= 1'b1;
          axi_awid <= transaction.request.id;
          axi_awaddr <= transaction.request.addr;
          axi_awlen <= transaction.request.len;
          axi_awsize <= transaction.request.size;
          axi_awburst <= transaction.request.burst;
        end
      end
    end

    // W
    if (!(axi_wvalid && !w_handshake)) begin
      axi_wvalid <= 1'b0;
      if (w_queue.size() > 0 && write_data_enable && !stalled && rst_core_n && chance(wvalid_percent)
          && w_queue[0].w_sent != w_pause_after) begin
        transaction = w_queue[0];
        axi_wvalid <= 1'b1;
        axi_wdata <= transaction.data[transaction.w_sent];
        axi_wstrb <= transaction.strb[transaction.w_sent];
        axi_wlast <= transaction.w_sent == int'(transaction.request.len);
      end
    end

    // R and B ready
    if (!stalled) begin
      if (rready_forced_low || longint'(cycle) < rready_low_until) begin
        axi_rready <= 1'b0;
      end else begin
        axi_rready <= chance(rready_percent);
      end
      axi_bready <= chance(bready_percent);
    end
  endfunction

endmodule
