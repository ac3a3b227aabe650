diff -ruN a/tb/maia_mmb_tb.sv b/tb/maia_mmb_tb.sv
--- a/tb/maia_mmb_tb.sv
+++ b/tb/maia_mmb_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_PREFETCHES = 12'h034;
   localparam logic [11:0] REG_DROPPED = 12'h038;
   localparam logic [11:0] REG_ALIGN_LOSSES = 12'h03C;
+  localparam logic [31:0] BLOCK_ID = 32'h4D4D_4202;
 
   // clocks and resets
   logic        clk_core = 1'b0;
@@ -283,6 +284,118 @@
     ar_not_ready += longint'(rst_core_n && !axi_arready);
   end
 
+  // Wait of each write for the address slot, from the first cycle that ends
+  // with its address waiting and its whole burst held to its AW handshake.
+  // Waits outside slot_wait_low to slot_wait_high fail when AR was offered in
+  // every cycle of the wait. In a read stream every low axi_arready must be
+  // the write's slot, and never two cycles in a row.
+  int     slot_wait_low = -1;
+  int     slot_wait_high = -1;
+  bit     slot_read_stream = 1'b0;
+  bit     slot_burst_held = 1'b0;
+  longint slot_seen_cycle = -1;
+  bit     slot_ar_throughout = 1'b0;
+  bit     slot_late_reported = 1'b0;
+  bit     slot_ar_low_before = 1'b0;
+  longint slot_last_beat_cycle = -1;
+  longint slot_writes = 0;
+  longint slot_writes_checked = 0;
+  longint slot_wait_max = 0;
+  longint slot_checked_wait_max = 0;
+  longint slot_stream_cycles = 0;
+  longint slot_stream_gaps = 0;
+  longint slot_stream_reads = 0;
+  longint slot_stream_writes = 0;
+  longint slot_ar_low = 0;
+
+  function automatic void slot_counters_clear();
+    slot_writes = 0;
+    slot_writes_checked = 0;
+    slot_wait_max = 0;
+    slot_checked_wait_max = 0;
+    slot_stream_cycles = 0;
+    slot_stream_gaps = 0;
+    slot_stream_reads = 0;
+    slot_stream_writes = 0;
+    slot_ar_low = 0;
+  endfunction
+
+  always @(posedge clk_core) begin
+    bit aw_handshake;
+    bit w_last;
+    longint waited;
+    aw_handshake = axi_awvalid && axi_awready;
+    w_last = axi_wvalid && axi_wready && axi_wlast;
+    if (!rst_core_n) begin
+      slot_burst_held = 1'b0;
+      slot_seen_cycle = -1;
+      slot_ar_low_before = 1'b0;
+    end else begin
+      if (w_last) begin
+        slot_last_beat_cycle = longint'(cycle);
+      end
+
+      // waiting write
+      if (slot_seen_cycle < 0 && axi_awvalid && !aw_handshake && (slot_burst_held || w_last)) begin
+        slot_seen_cycle = longint'(cycle);
+        slot_ar_throughout = 1'b1;
+        slot_late_reported = 1'b0;
+      end else if (slot_seen_cycle >= 0 && !axi_arvalid) begin
+        slot_ar_throughout = 1'b0;
+      end
+      if (aw_handshake) begin
+        if (slot_seen_cycle < 0) begin
+          waited = 0;
+          slot_ar_throughout = axi_arvalid;
+        end else begin
+          waited = longint'(cycle) - slot_seen_cycle;
+        end
+        slot_writes++;
+        slot_wait_max = waited > slot_wait_max ? waited : slot_wait_max;
+        if (slot_wait_high >= 0 && slot_ar_throughout) begin
+          slot_writes_checked++;
+          slot_checked_wait_max = waited > slot_checked_wait_max ? waited : slot_checked_wait_max;
+          if (waited < slot_wait_low || (waited > slot_wait_high && !slot_late_reported)) begin
+            fail($sformatf("write taken %0d cycles after it was seen with its burst held, %0d to %0d expected with AR offered throughout",
+                           waited, slot_wait_low, slot_wait_high));
+          end
+        end
+        slot_seen_cycle = -1;
+      end else if (slot_seen_cycle >= 0 && slot_wait_high >= 0 && slot_ar_throughout && !slot_late_reported
+                   && longint'(cycle) - slot_seen_cycle >= slot_wait_high) begin
+        slot_late_reported = 1'b1;
+        fail($sformatf("write seen with its burst held at cycle %0d not taken within %0d cycles, AR offered throughout",
+                       slot_seen_cycle, slot_wait_high));
+      end
+      if (aw_handshake) begin
+        slot_burst_held = 1'b0;
+      end else if (w_last) begin
+        slot_burst_held = 1'b1;
+      end
+
+      // read stream
+      if (slot_read_stream) begin
+        slot_stream_cycles++;
+        slot_stream_reads += longint'(axi_arvalid && axi_arready);
+        slot_stream_writes += longint'(aw_handshake);
+        if (!axi_arvalid) begin
+          slot_stream_gaps++;
+        end else if (!axi_arready) begin
+          slot_ar_low++;
+          if (!axi_awready) begin
+            fail("axi_arready low in a read stream in a cycle that is not the write's slot");
+          end
+          if (slot_ar_low_before) begin
+            fail("axi_arready low for two cycles in a row in a read stream");
+          end
+        end
+        slot_ar_low_before = axi_arvalid && !axi_arready;
+      end else begin
+        slot_ar_low_before = 1'b0;
+      end
+    end
+  end
+
   // settings of the run
   string  test_name;
   int     seed = 0;
@@ -301,6 +414,7 @@
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("error_limit=%d", error_limit));
     void'($urandom(seed));
     fresh_counter = 0;
     note($sformatf("test %s seed %0d clk_core period %0.4f ns", test_name, seed, core_period_ns));
@@ -314,6 +428,7 @@
       "link_errors": test_link_errors();
       "registers": test_registers();
       "rob_slots": test_rob_slots();
+      "arbitration": test_arbitration();
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
@@ -2756,7 +2871,7 @@
     apb_expect(REG_MISS_COUNT, 32'd0, "MISS_COUNT in core reset");
     apb_expect(REG_FREEZES, 32'd0, "FREEZES in core reset");
     apb_read(REG_ID, data);
-    if (data != 32'h4D4D_4201) begin
+    if (data != BLOCK_ID) begin
       fail($sformatf("ID in core reset reads %h", data));
     end
     apb_write(REG_CONTROL, 32'd1);
@@ -2965,7 +3080,7 @@
     #20.3;
     presetn = 1'b1;
     repeat (4) @(posedge pclk);
-    apb_expect(REG_ID, 32'h4D4D_4201, "ID");
+    apb_expect(REG_ID, BLOCK_ID, "ID");
     apb_expect(REG_CONTROL, 32'h0000_0001, "CONTROL reset value");
     apb_expect(REG_READ_TIMEOUT, 32'h0000_0800, "READ_TIMEOUT reset value");
     apb_expect(REG_WRITE_TIMEOUT, 32'h0000_0800, "WRITE_TIMEOUT reset value");
@@ -3001,7 +3116,7 @@
     apb_expect_error(1'b1, REG_CONTROL + 12'd2, 32'h1);
     apb_expect_error(1'b1, REG_READ_TIMEOUT + 12'd3, 32'hFFFF);
     apb_expect_error(1'b0, REG_ID + 12'd2, 32'd0);
-    apb_expect(REG_ID, 32'h4D4D_4201, "ID after errors");
+    apb_expect(REG_ID, BLOCK_ID, "ID after errors");
     apb_expect(REG_CONTROL, 32'h0000_0000, "CONTROL after errors");
     apb_expect(REG_READ_TIMEOUT, 32'h0000_1234, "READ_TIMEOUT after errors");
     apb_expect(REG_INIT_TIMEOUT, 32'h0000_0155, "INIT_TIMEOUT after errors");
@@ -3319,4 +3434,394 @@
     sequential_prefetch_check("after presetn");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // arbitration: AR and AW sharing the address slot
+  // ---------------------------------------------------------------------------
+
+  // The core leaves reset at the fourth clk_core edge after rst_core_n rises,
+  // behind the two release flops and the two domain flops of its synchronizer.
+  localparam int CORE_RELEASE_EDGES = 4;
+
+  // The write ahead merges its last beat in the fourth cycle after its A3,
+  // seven cycles after its AW at most, and the slot follows one cycle later.
+  // A burst held behind it is complete in the cycle after that AW at the
+  // earliest, so it waits seven cycles at most.
+  localparam int WRITE_WAIT_LIMIT = 7;
+
+  line_t  slot_warm[$];
+  bit     stream_stop = 1'b0;
+
+  task automatic test_arbitration();
+    int ppm[4];
+    int skew[4];
+    ppm = '{120, -80, 40, -200};
+    skew = '{1, 3, 0, 2};
+    set_lane_clocks(ppm, 0, skew);
+    u_host.window = 64;
+    bring_up();
+
+    // cached lines for the read streams, one a set
+    apb_write(REG_CONTROL, 32'd0);
+    for (int set = 0; set < 32; set++) begin
+      slot_warm.push_back(make_line(set, 24'h0E_0000 + 24'(seed)));
+    end
+    warm_lines(slot_warm, "arbitration warm-up");
+
+    slot_same_cycle();
+    slot_against_read_stream();
+    mixed_streams();
+    slot_after_core_reset();
+  endtask
+
+  // One line at a time, so that no fill is dropped
+  task automatic warm_lines(input line_t lines[$], input string what);
+    foreach (lines[n]) begin
+      wait_done(read_line(n % 16, lines[n]), 3000, what);
+    end
+    wait_cycles(100);
+  endtask
+
+  // the prefetcher off and its last fills in
+  task automatic prefetch_off();
+    int waited;
+    apb_write(REG_CONTROL, 32'd0);
+    waited = 0;
+    while (u_host.outstanding_prefetches() > 0 && waited < 5000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (u_host.outstanding_prefetches() > 0) begin
+      fail($sformatf("%0d prefetches still at the host 5000 cycles after CONTROL was cleared",
+                     u_host.outstanding_prefetches()));
+    end
+    wait_cycles(100);
+  endtask
+
+  // one-beat reads of cached lines, one offered in every cycle until stopped
+  task automatic hit_stream(input line_t lines[$]);
+    jobs_running++;
+    while (!stream_stop) begin
+      while (u_axi.queued_reads() < 8) begin
+        void'(issue(new_read($urandom_range(15), lines[$urandom_range(lines.size() - 1)], $urandom_range(3), 0,
+                             BURST_INCR)));
+      end
+      @(posedge clk_core);
+    end
+    jobs_running--;
+  endtask
+
+  // AR and AW first offered in one cycle C, the write's beats already
+  // held and the bridge idle: the read is taken in C and the write in C + 1.
+  // A second read right behind the first loses C + 1 to the write.
+  task automatic slot_same_cycle();
+    axi_transaction write;
+    axi_transaction first;
+    axi_transaction second;
+    line_t written;
+    longint offered;
+    int matched;
+    int start;
+    int len;
+    logic [1:0] burst;
+    matched = 0;
+    for (int n = 0; n < 16; n++) begin
+      wait_all(8000, "same cycle, quiet bridge");
+      wait_cycles(80);
+      written = fresh_line();
+      random_legal_shape(start, len, burst);
+      offered = longint'(cycle) + 24;
+      write = new_write(n, written, start, len, burst, n % 2 == 0);
+      write.not_before = offered;
+      case (n % 3)
+        0: first = new_read(15 - n, slot_warm[n], $urandom_range(3), 0, BURST_INCR);
+        1: first = new_read(15 - n, written, 0, 3, BURST_INCR);
+        default: first = new_read(15 - n, fresh_line(), 0, 3, BURST_WRAP);
+      endcase
+      first.not_before = offered;
+      second = new_read(n, slot_warm[n + 16], 0, 3, BURST_INCR);
+      second.not_before = offered;
+      void'(issue(write));
+      void'(issue(first));
+      void'(issue(second));
+
+      // beats held before C
+      while (longint'(cycle) < offered) begin
+        @(negedge clk_core);
+      end
+      if (write.w_sent != int'(write.request.len) + 1) begin
+        fail($sformatf("same cycle %0d: %0d of %0d W beats taken before cycle %0d", n, write.w_sent,
+                       int'(write.request.len) + 1, offered));
+      end
+      if (!axi_arvalid || !axi_awvalid) begin
+        fail($sformatf("same cycle %0d: AR valid %0d and AW valid %0d in cycle %0d, both expected", n,
+                       axi_arvalid, axi_awvalid, offered));
+      end
+
+      wait_done(write, 3000, "same cycle write");
+      wait_done(first, 3000, "same cycle read");
+      wait_done(second, 3000, "same cycle second read");
+      if (first.accept_cycle != offered || write.accept_cycle != offered + 1 || second.accept_cycle != offered + 2) begin
+        fail($sformatf("same cycle %0d: offered in cycle %0d, read taken in %0d, write in %0d, second read in %0d; %0d, %0d and %0d expected",
+                       n, offered, first.accept_cycle, write.accept_cycle, second.accept_cycle, offered,
+                       offered + 1, offered + 2));
+      end else begin
+        matched++;
+      end
+    end
+    note($sformatf("same cycle: %0d of 16 cases with the read in the cycle offered, the write in the next and the read behind it one later",
+                   matched));
+  endtask
+
+  // Writes against a read in every cycle. The reads are one-beat hits of
+  // cached lines, R is taken at once and the prefetcher is off, so no
+  // ticket, ROB slot or queue limit and no tag write, re-lookup or prefetch
+  // bubble can hold AR low. Each write waits for the B of the one before, and
+  // the WCB never holds more than a few lines, so its merge, the B queue and
+  // the WCB leave the write path free. Every write must be taken one cycle
+  // after it is seen with its burst held, and every low axi_arready must be
+  // that write's slot.
+  task automatic slot_against_read_stream();
+    axi_transaction write;
+    longint misses_before;
+    longint misses;
+    longint stream_end;
+    int writes;
+    int start;
+    int len;
+    logic [1:0] burst;
+    read_register(REG_MISS_COUNT, misses_before);
+    slot_counters_clear();
+    stream_stop = 1'b0;
+    fork
+      hit_stream(slot_warm);
+    join_none
+    wait_cycles(16);
+    slot_wait_low = 1;
+    slot_wait_high = 1;
+    slot_read_stream = 1'b1;
+    stream_end = longint'(cycle) + 3000;
+
+    // one write at a time, random shape, gap and AW delay
+    writes = 0;
+    while (longint'(cycle) < stream_end - 100) begin
+      random_legal_shape(start, len, burst);
+      write = new_write(writes % 16, fresh_line(), start, len, burst, $urandom_range(1));
+      write.delay = $urandom_range(8);
+      void'(issue(write));
+      while (!write.finished() && longint'(cycle) < stream_end - 20) begin
+        @(posedge clk_core);
+      end
+      if (!write.finished()) begin
+        break;
+      end
+      writes++;
+      wait_cycles($urandom_range(16));
+    end
+    while (longint'(cycle) < stream_end) begin
+      @(posedge clk_core);
+    end
+
+    slot_read_stream = 1'b0;
+    slot_wait_high = -1;
+    stream_stop = 1'b1;
+    wait_jobs();
+    wait_all(20000, "read stream with writes");
+    read_register(REG_MISS_COUNT, misses);
+    note($sformatf("read stream: %0d cycles, %0d reads and %0d writes taken, axi_arready low in %0d, longest write wait %0d, of any write %0d",
+                   slot_stream_cycles, slot_stream_reads, slot_stream_writes, slot_ar_low, slot_checked_wait_max,
+                   slot_wait_max));
+    if (misses != misses_before) begin
+      fail($sformatf("read stream: %0d reads of cached lines missed", misses - misses_before));
+    end
+    if (slot_stream_gaps != 0) begin
+      fail($sformatf("read stream: AR not offered in %0d of %0d cycles", slot_stream_gaps, slot_stream_cycles));
+    end
+    if (slot_writes_checked != slot_stream_writes) begin
+      fail($sformatf("read stream: %0d writes taken, %0d of them waited with AR offered throughout",
+                     slot_stream_writes, slot_writes_checked));
+    end
+    if (writes < 40) begin
+      fail($sformatf("read stream: %0d writes completed in 3000 cycles of reads", writes));
+    end
+  endtask
+
+  // Long mixed streams. Each round runs random traffic with misses,
+  // prefetches, illegal bursts and random AR, AW and W timing, then writes
+  // against a read in every cycle.
+  task automatic mixed_streams();
+    line_t hot[$];
+    longint aw_before;
+    longint writes_before;
+    int lost_before;
+    longint random_wait_max;
+    add_lines(hot, 8, 6, 40, 24'h0F_0000 + seed);
+    aw_before = u_axi.aw_handshakes;
+    writes_before = u_axi.writes_done;
+    lost_before = u_axi.lost_count;
+    random_wait_max = 0;
+    for (int round = 0; round < 4; round++) begin
+      apb_write(REG_CONTROL, 32'd1);
+      slot_counters_clear();
+      u_axi.wvalid_percent = 40 + 20 * round;
+      u_axi.rready_percent = round % 2 == 0 ? 100 : 60;
+      u_axi.bready_percent = round % 2 == 0 ? 70 : 100;
+      random_traffic(600, hot, 40, 4, 32, 6);
+      wait_all(40000, "mixed streams, random traffic");
+      u_axi.wvalid_percent = 100;
+      u_axi.rready_percent = 100;
+      u_axi.bready_percent = 100;
+      random_wait_max = slot_wait_max > random_wait_max ? slot_wait_max : random_wait_max;
+      note($sformatf("mixed round %0d: %0d writes in random traffic, longest wait %0d cycles", round, slot_writes,
+                     slot_wait_max));
+      writes_against_reads(round);
+    end
+
+    // every write taken and answered
+    if (u_axi.lost_count != lost_before) begin
+      fail($sformatf("mixed streams: %0d transactions lost without a reset", u_axi.lost_count - lost_before));
+    end
+    if (u_axi.writes_done - writes_before != u_axi.aw_handshakes - aw_before) begin
+      fail($sformatf("mixed streams: %0d writes taken, %0d answered", u_axi.aw_handshakes - aw_before,
+                     u_axi.writes_done - writes_before));
+    end
+    note($sformatf("mixed streams: %0d writes taken and answered, longest wait in random traffic %0d cycles",
+                   u_axi.aw_handshakes - aw_before, random_wait_max));
+  endtask
+
+  // Writes of random shape, W timing and AW delay against a read in every
+  // cycle. The reads are one-beat hits with R taken at once, the prefetcher
+  // is off, B is taken at once and the WCB is kept below half full, so a
+  // write waits only for the merge of the write ahead and then its slot.
+  task automatic writes_against_reads(input int round);
+    axi_transaction write;
+    line_t written[$];
+    longint misses_before;
+    longint misses;
+    longint stream_end;
+    longint aw_base;
+    int acks_base;
+    int start;
+    int len;
+    logic [1:0] burst;
+    prefetch_off();
+    warm_lines(slot_warm, "writes against reads, warm-up");
+    read_register(REG_MISS_COUNT, misses_before);
+    slot_counters_clear();
+    u_axi.wvalid_percent = 30 + 20 * round;
+    stream_stop = 1'b0;
+    fork
+      hit_stream(slot_warm);
+    join_none
+    wait_cycles(16);
+    slot_wait_low = 1;
+    slot_wait_high = WRITE_WAIT_LIMIT;
+    stream_end = longint'(cycle) + 1500;
+    aw_base = u_axi.aw_handshakes;
+    acks_base = u_host.acks_sent;
+
+    // up to three writes queued, WCB entries held below 12
+    while (longint'(cycle) < stream_end - 150) begin
+      if (u_axi.queued_writes() < 3
+          && (u_axi.aw_handshakes - aw_base) - longint'(u_host.acks_sent - acks_base) < 12) begin
+        random_legal_shape(start, len, burst);
+        written.push_back(fresh_line());
+        write = new_write($urandom_range(15), written[written.size() - 1], start, len, burst, $urandom_range(1));
+        write.delay = $urandom_range(10);
+        void'(issue(write));
+      end
+      wait_cycles(1 + $urandom_range(10));
+    end
+    while (longint'(cycle) < stream_end) begin
+      @(posedge clk_core);
+    end
+
+    slot_wait_high = -1;
+    stream_stop = 1'b1;
+    wait_jobs();
+    wait_all(20000, "writes against reads");
+    u_axi.wvalid_percent = 100;
+    read_register(REG_MISS_COUNT, misses);
+    note($sformatf("writes against reads %0d: %0d writes, %0d with AR offered throughout, longest wait %0d cycles, of any write %0d",
+                   round, slot_writes, slot_writes_checked, slot_checked_wait_max, slot_wait_max));
+    if (misses != misses_before) begin
+      fail($sformatf("writes against reads %0d: %0d reads of cached lines missed", round, misses - misses_before));
+    end
+    if (slot_writes_checked < 40) begin
+      fail($sformatf("writes against reads %0d: only %0d writes waited with AR offered throughout", round,
+                     slot_writes_checked));
+    end
+
+    // written lines read back
+    foreach (written[i]) begin
+      void'(read_line(i % 16, written[i]));
+    end
+    wait_all(20000, "writes against reads, read-back");
+  endtask
+
+  // An address first offered in the first cycle out of core reset: both
+  // readies are low in that cycle, a read is taken in the next, and a write
+  // one cycle after its last W beat
+  task automatic slot_after_core_reset();
+    axi_transaction read;
+    axi_transaction write;
+    line_t line;
+    longint first_cycle;
+    for (int variant = 0; variant < 2; variant++) begin
+      wait_all(20000, "address after reset, quiet bridge");
+      wait_cycles(300);
+      @(negedge clk_core);
+      #0.2;
+      rst_core_n = 1'b0;
+      wait_cycles(12);
+      wait_until_before_marker();
+      @(negedge clk_core);
+      #0.3;
+      rst_core_n = 1'b1;
+      @(negedge clk_core);
+      first_cycle = core_release_cycle + CORE_RELEASE_EDGES;
+      line = fresh_line();
+      if (variant == 0) begin
+        read = new_read(3, line, 0, 3, BURST_INCR);
+        read.not_before = first_cycle;
+        void'(issue(read));
+      end else begin
+        write = new_write(4, line, 0, 3, BURST_INCR, 1'b0);
+        write.not_before = first_cycle;
+        void'(issue(write));
+      end
+
+      // first cycle out of reset
+      while (longint'(cycle) < first_cycle) begin
+        @(negedge clk_core);
+      end
+      if ((variant == 0 && !axi_arvalid) || (variant == 1 && !axi_awvalid)) begin
+        fail($sformatf("address after reset %0d: no address offered in cycle %0d", variant, first_cycle));
+      end
+      if (axi_arready || axi_awready) begin
+        fail($sformatf("address after reset %0d: axi_arready %0d axi_awready %0d in the first cycle out of reset",
+                       variant, axi_arready, axi_awready));
+      end
+
+      wait_link_up($sformatf("address after reset %0d", variant));
+      if (variant == 0) begin
+        wait_done(read, 20000, "read after reset");
+        note($sformatf("address after reset: read offered in cycle %0d, taken in %0d", first_cycle,
+                       read.accept_cycle));
+        if (read.accept_cycle != first_cycle + 1) begin
+          fail($sformatf("address after reset: read offered in the first cycle out of reset (%0d) taken in %0d, %0d expected",
+                         first_cycle, read.accept_cycle, first_cycle + 1));
+        end
+      end else begin
+        wait_done(write, 20000, "write after reset");
+        note($sformatf("address after reset: write offered in cycle %0d, last W beat in %0d, taken in %0d",
+                       first_cycle, slot_last_beat_cycle, write.accept_cycle));
+        if (write.accept_cycle != slot_last_beat_cycle + 1 || slot_last_beat_cycle <= first_cycle) begin
+          fail($sformatf("address after reset: write offered in cycle %0d with its last W beat in %0d taken in %0d",
+                         first_cycle, slot_last_beat_cycle, write.accept_cycle));
+        end
+        wait_done(read_line(5, line), 5000, "read of the line written after reset");
+      end
+    end
+  endtask
+
 endmodule
diff -ruN a/tb/mmb_axi_master.sv b/tb/mmb_axi_master.sv
--- a/tb/mmb_axi_master.sv
+++ b/tb/mmb_axi_master.sv
@@ -95,6 +95,10 @@
   int     reset_edges_open = 0;
   int     reset_port_edges = 0;
 
+  // address slot of the cycle before
+  bit     awready_before = 1'b0;
+  bit     aw_waiting_before = 1'b0;
+
   // freeze check queue
   longint freeze_check_cycle[$];
   line_t  freeze_check_line[$];
@@ -235,6 +239,24 @@
     r_handshake = axi_rvalid && axi_rready;
     b_handshake = axi_bvalid && axi_bready;
 
+    // AR and AW share one address slot a cycle, and AW gets it only in the
+    // cycle after its address was seen waiting. Checked in reset too, but
+    // only from the ninth edge on, since the flops power up in any state and
+    // the first reset reaches them at the third edge.
+    if (cycle > 8) begin
+      if (axi_arready && axi_awready) begin
+        fail("axi_arready and axi_awready high in one cycle");
+      end
+      if (axi_awready && awready_before) begin
+        fail("axi_awready high in two cycles in a row");
+      end
+      if (axi_awready && !aw_waiting_before) begin
+        fail("axi_awready high after a cycle without axi_awvalid waiting");
+      end
+    end
+    awready_before = axi_awready;
+    aw_waiting_before = axi_awvalid && !axi_awready;
+
     // The specification's reset rule: the logic enters reset at the third edge
     // after the port falls, and every ready and valid output is low from then
     // on. Handshakes at the first two edges are lost with the reset.
