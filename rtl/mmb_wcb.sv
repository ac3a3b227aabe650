// Write-combine buffer and flush engine
// A write's burst is copied from the front end into a holder at A1 and merged
// into its line entry from A3 on, one beat a cycle, with the byte mask kept in
// flops. Entries flush to the host in allocation order as four write data flits
// and stay until the host acknowledges them; an entry for a line whose earlier
// entry is still in flight waits for that acknowledge first. The B response is
// sent when the last beat is merged.
module mmb_wcb
  import mmb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // configuration and link state
  input  logic [15:0]                   write_timeout,
  input  logic                          link_up,

  // burst of the write in A1
  input  logic                          holder_load,
  input  logic [1:0]                    holder_start,
  input  logic [1:0]                    holder_len,
  input  logic                          holder_wrap,
  input  logic [2:0]                    holder_count,
  input  logic [3:0][BEAT_BITS-1:0]     holder_data_in,
  input  logic [3:0][STRB_BITS-1:0]     holder_strb_in,

  // A1 match and A2 summary
  input  logic                          match_valid,
  input  logic [LINE_BITS-1:0]          match_line,
  input  logic                          a2_write_valid,
  output logic                          open_any,
  output logic [4:0]                    open_entry,
  output logic                          sending_any,
  output logic [4:0]                    sending_entry,
  output logic [5:0]                    free_count,
  output logic [4:0]                    alloc_entry,
  output logic [WCB_ENTRIES-1:0]        entry_live,
  output logic                          full,

  // A3 command
  input  logic                          command,
  input  logic                          command_error,
  input  logic                          command_merge,
  input  logic [4:0]                    command_entry,
  input  logic                          command_after,
  input  logic [4:0]                    command_after_entry,
  input  logic [LINE_BITS-1:0]          command_line,
  input  logic [ID_BITS-1:0]            command_id,
  output logic                          write_done,

  // B responses
  output logic                          b_push,
  output logic [ID_BITS-1:0]            b_push_id,
  output logic                          b_push_error,

  // acknowledges from the link
  input  logic                          ack_check,
  input  logic [5:0]                    ack_tag,
  input  logic [1:0]                    ack_generation,
  input  logic [LINE_BITS-1:0]          ack_line,
  output logic                          ack_accept,
  output logic                          freed,
  output logic [4:0]                    freed_entry,

  // flits to the link
  output logic                          flush_valid,
  output logic [4:0]                    flush_tag,
  output logic [1:0]                    flush_generation,
  output logic [1:0]                    flush_beat,
  output logic [STRB_BITS-1:0]          flush_mask,
  output logic [LINE_BITS-1:0]          flush_line,
  output logic [BEAT_BITS-1:0]          flush_data,
  input  logic                          flush_ready,
  output logic                          flush_resent
);

  localparam logic [2:0] AGE_LIMIT = 3'd5;

  // entry state
  logic [WCB_ENTRIES-1:0]                 live;
  logic [WCB_ENTRIES-1:0]                 sending;
  logic [WCB_ENTRIES-1:0]                 sent_all;
  logic [WCB_ENTRIES-1:0]                 after_valid;
  logic [WCB_ENTRIES-1:0][4:0]            after_entry;
  logic [WCB_ENTRIES-1:0][LINE_BITS-1:0]  line;
  logic [WCB_ENTRIES-1:0][1:0]            generation;
  logic [WCB_ENTRIES-1:0][63:0]           byte_valid;
  logic [WCB_ENTRIES-1:0][2:0]            age;
  logic [WCB_ENTRIES-1:0]                 resend_pending;

  assign entry_live = live;
  assign full = (free_count == 6'd0);

  always_comb begin
    alloc_entry = 5'd0;
    for (int entry = WCB_ENTRIES - 1; entry >= 0; entry--) begin
      if (!live[entry]) begin
        alloc_entry = 5'(entry);
      end
    end
  end

  logic allocate;
  logic [4:0] allocate_entry;

  assign allocate = command & ~command_error & ~command_merge;
  assign allocate_entry = command_entry;

  // holder
  logic [3:0][BEAT_BITS-1:0] holder_data;
  logic [3:0][STRB_BITS-1:0] holder_strb;
  logic [3:0][1:0]           holder_position;
  logic [2:0]                holder_beats;

  for (genvar beat = 0; beat < 4; beat++) begin : g_holder
    logic beat_clk;
    logic [BEAT_BITS-1:0] data_field;
    logic [STRB_BITS-1:0] strb_field;

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (holder_load),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_field <= holder_data_in[beat];
      strb_field <= holder_strb_in[beat];
    end

    assign holder_data[beat] = data_field;
    assign holder_strb[beat] = strb_field;
  end

  always_ff @(posedge clk) begin
    if (holder_load) begin
      holder_beats <= (holder_count > ({1'b0, holder_len} + 3'd1)) ? ({1'b0, holder_len} + 3'd1) : holder_count;
      for (int beat = 0; beat < 4; beat++) begin
        if (holder_wrap) begin
          holder_position[beat] <= (holder_start & ~holder_len) | ((holder_start + 2'(beat)) & holder_len);
        end else begin
          holder_position[beat] <= holder_start + 2'(beat);
        end
      end
    end
  end

  // merge engine
  logic               merge_active;
  logic [4:0]         merge_entry;
  logic [1:0]         merge_index;
  logic [ID_BITS-1:0] merge_id;
  logic               merge_last;
  logic [1:0]         merge_position;
  logic [15:0]        merge_strb;

  logic [BEAT_BITS-1:0] merge_data;

  assign merge_data = holder_data[merge_index];
  assign merge_last = merge_active & ({1'b0, merge_index} == holder_beats - 3'd1);
  assign merge_position = holder_position[merge_index];
  assign merge_strb = holder_strb[merge_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_active <= 1'b0;
      merge_index <= 2'd0;
    end else if (command && !command_error) begin
      merge_active <= 1'b1;
      merge_index <= 2'd0;
    end else if (merge_last) begin
      merge_active <= 1'b0;
    end else if (merge_active) begin
      merge_index <= merge_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      merge_entry <= command_entry;
      merge_id <= command_id;
    end
  end

  assign write_done = (command & command_error) | merge_last;
  assign b_push = write_done;
  assign b_push_id = (command & command_error) ? command_id : merge_id;
  assign b_push_error = command & command_error;

  // request fields, written once per allocation behind a clock gate
  for (genvar entry = 0; entry < WCB_ENTRIES; entry++) begin : g_entry
    logic load;
    logic merge_here;
    logic fields_clk;
    logic mask_clk;

    assign load = allocate & (allocate_entry == 5'(entry));
    assign merge_here = merge_active & (merge_entry == 5'(entry));

    mmb_clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    logic [LINE_BITS-1:0] line_field;
    logic [4:0]           after_field;
    logic [63:0]          mask_field;

    always_ff @(posedge fields_clk) begin
      line_field <= command_line;
      after_field <= command_after_entry;
    end

    assign line[entry] = line_field;
    assign after_entry[entry] = after_field;

    mmb_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (load | merge_here),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (load) begin
        mask_field <= '0;
      end else begin
        // Constant part-selects only. Yosys writes a variable one on the left
        // as a negative-index select, which Verilator reads as index zero.
        for (int position = 0; position < 4; position++) begin
          if (merge_position == 2'(position)) begin
            mask_field[position*16 +: 16] <= mask_field[position*16 +: 16] | merge_strb;
          end
        end
      end
    end

    assign byte_valid[entry] = mask_field;
  end

  // register files
  logic [127:0] merge_bit_mask;
  logic         file_read;
  logic [6:0]   file_read_row;
  logic [127:0] file_word;

  always_comb begin
    for (int byte_index = 0; byte_index < STRB_BITS; byte_index++) begin
      merge_bit_mask[byte_index*8 +: 8] = {8{merge_strb[byte_index]}};
    end
  end

  mmb_sram_wcb u_wcb_lo (
    .clk           (clk),
    .read_enable   (file_read),
    .read_address  (file_read_row),
    .read_data     (file_word[63:0]),
    .write_enable  (merge_active),
    .write_address ({merge_entry, merge_position}),
    .write_data    (merge_data[63:0]),
    .write_mask    (merge_bit_mask[63:0])
  );

  mmb_sram_wcb u_wcb_hi (
    .clk           (clk),
    .read_enable   (file_read),
    .read_address  (file_read_row),
    .read_data     (file_word[127:64]),
    .write_enable  (merge_active),
    .write_address ({merge_entry, merge_position}),
    .write_data    (merge_data[127:64]),
    .write_mask    (merge_bit_mask[127:64])
  );

  // A1 match, registered
  logic [WCB_ENTRIES-1:0] match_registered;
  logic [WCB_ENTRIES-1:0] open_now;
  logic [WCB_ENTRIES-1:0] sending_now;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WCB_ENTRIES; entry++) begin
      match_registered[entry] <= match_valid & live[entry] & (line[entry] == match_line);
    end
  end

  assign open_now = match_registered & live & ~sending;
  assign sending_now = match_registered & live & sending;
  assign open_any = |open_now;
  assign sending_any = |sending_now;

  always_comb begin
    open_entry = 5'd0;
    sending_entry = 5'd0;
    for (int entry = 0; entry < WCB_ENTRIES; entry++) begin
      if (open_now[entry]) begin
        open_entry = open_entry | 5'(entry);
      end
      if (sending_now[entry]) begin
        sending_entry = sending_entry | 5'(entry);
      end
    end
  end

  // flush order, the allocation order of the entries
  logic [WCB_ENTRIES-1:0][4:0] order;
  logic [4:0]                  order_write;
  logic [4:0]                  order_read;
  logic [5:0]                  order_count;
  logic [4:0]                  order_head;
  logic                        order_pop;

  assign order_head = order[order_read];

  always_ff @(posedge clk) begin
    if (allocate) begin
      order[order_write] <= allocate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 5'd0;
      order_read <= 5'd0;
      order_count <= 6'd0;
    end else begin
      if (allocate) begin
        order_write <= order_write + 5'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 5'd1;
      end
      order_count <= order_count + {5'd0, allocate} - {5'd0, order_pop};
    end
  end

  // flush engine
  logic       engine_busy;
  logic       engine_resend;
  logic [4:0] engine_entry;
  logic [2:0] engine_read_beat;
  logic [1:0] engine_credits;
  logic       start_new;
  logic       start_resend;
  logic [4:0] resend_pick;
  logic       head_blocked;
  logic       beat_sent;
  logic       engine_last_sent;
  logic [2:0] engine_sent_beats;

  // The head may not start while a write merges into it, is about to, or is
  // still being looked up against it in A2.
  assign head_blocked = (merge_active & (merge_entry == order_head)) | (command & ~command_error & (command_entry == order_head)) | (a2_write_valid & open_now[order_head]) | (after_valid[order_head] & live[after_entry[order_head]]);

  always_comb begin
    resend_pick = 5'd0;
    for (int entry = WCB_ENTRIES - 1; entry >= 0; entry--) begin
      if (resend_pending[entry]) begin
        resend_pick = 5'(entry);
      end
    end
  end

  // An entry freed by an acknowledge in this cycle is not sent again, or the
  // engine would go on sending for an entry that is being allocated anew.
  assign start_resend = link_up & ~engine_busy & (|resend_pending) & ~(freed & (freed_entry == resend_pick));
  assign start_new = link_up & ~engine_busy & ~(|resend_pending) & (order_count != 6'd0) & ~head_blocked;
  assign order_pop = start_new;

  // Beats are read from the register files two ahead of the link port.
  logic       file_read_pending;
  logic       queue_push;
  logic [1:0] queue_count;

  assign file_read = engine_busy & (engine_read_beat != 3'd4) & (({1'b0, queue_count} + {2'd0, file_read_pending}) < 3'd2);
  assign file_read_row = {engine_entry, engine_read_beat[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_resend <= 1'b0;
      engine_read_beat <= 3'd0;
      engine_sent_beats <= 3'd0;
      file_read_pending <= 1'b0;
    end else begin
      file_read_pending <= file_read;
      if (start_new || start_resend) begin
        engine_busy <= 1'b1;
        engine_resend <= start_resend;
        engine_read_beat <= 3'd0;
        engine_sent_beats <= 3'd0;
      end else begin
        if (file_read) begin
          engine_read_beat <= engine_read_beat + 3'd1;
        end
        if (beat_sent) begin
          engine_sent_beats <= engine_sent_beats + 3'd1;
        end
        if (engine_last_sent) begin
          engine_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_new) begin
      engine_entry <= order_head;
    end else if (start_resend) begin
      engine_entry <= resend_pick;
    end
  end

  // link queue of two flits
  logic [1:0][BEAT_BITS-1:0] queue_data;
  logic [1:0][STRB_BITS-1:0] queue_mask;
  logic [1:0][1:0]           queue_beat;
  logic                      queue_write;
  logic                      queue_read;
  logic [1:0]                read_beat_pending;
  logic [127:0]              read_bit_mask;
  logic [15:0]               read_mask;

  assign queue_push = file_read_pending;
  logic [63:0] engine_mask;

  assign engine_mask = byte_valid[engine_entry];
  assign read_mask = engine_mask[read_beat_pending*16 +: 16];

  always_comb begin
    for (int byte_index = 0; byte_index < STRB_BITS; byte_index++) begin
      read_bit_mask[byte_index*8 +: 8] = {8{read_mask[byte_index]}};
    end
  end

  always_ff @(posedge clk) begin
    if (file_read) begin
      read_beat_pending <= engine_read_beat[1:0];
    end
  end

  // Bytes that no write covered are sent as zero.
  for (genvar place = 0; place < 2; place++) begin : g_link_queue
    logic place_clk;
    logic [BEAT_BITS-1:0] data_field;
    logic [STRB_BITS-1:0] mask_field;
    logic [1:0]           beat_field;

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push & (queue_write == 1'(place))),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      data_field <= file_word & read_bit_mask;
      mask_field <= read_mask;
      beat_field <= read_beat_pending;
    end

    assign queue_data[place] = data_field;
    assign queue_mask[place] = mask_field;
    assign queue_beat[place] = beat_field;
  end

  assign beat_sent = flush_valid & flush_ready;
  assign engine_last_sent = beat_sent & (engine_sent_beats == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write <= ~queue_write;
      end
      if (beat_sent) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, beat_sent};
    end
  end

  assign flush_valid = (queue_count != 2'd0);
  assign flush_tag = engine_entry;
  assign flush_generation = generation[engine_entry];
  assign flush_beat = queue_beat[queue_read];
  assign flush_mask = queue_mask[queue_read];
  assign flush_line = line[engine_entry];
  assign flush_data = queue_data[queue_read];
  assign flush_resent = beat_sent & engine_resend & (engine_sent_beats == 3'd0);

  // acknowledge check
  assign ack_accept = ack_check & ~ack_tag[5] & live[ack_tag[4:0]] & sent_all[ack_tag[4:0]] & (generation[ack_tag[4:0]] == ack_generation) & (line[ack_tag[4:0]] == ack_line);
  assign freed = ack_accept;
  assign freed_entry = ack_tag[4:0];

  // timeout ticks, a quarter of the write timeout rounded up
  logic [15:0] tick_count;
  logic [15:0] tick_period;
  logic        tick;

  assign tick_period = 16'((17'(write_timeout) + 17'd3) >> 2);
  assign tick = (tick_count >= tick_period - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 16'd0;
    end else if (tick) begin
      tick_count <= 16'd0;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // entry control
  logic after_already_done;

  assign after_already_done = ~live[command_after_entry] | (freed & (freed_entry == command_after_entry));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      sending <= '0;
      sent_all <= '0;
      after_valid <= '0;
      generation <= '0;
      age <= '0;
      resend_pending <= '0;
      free_count <= 6'(WCB_ENTRIES);
    end else begin
      for (int entry = 0; entry < WCB_ENTRIES; entry++) begin
        if (freed && after_entry[entry] == freed_entry) begin
          after_valid[entry] <= 1'b0;
        end
        if (live[entry] && sent_all[entry] && !resend_pending[entry]) begin
          if (age[entry] == AGE_LIMIT) begin
            resend_pending[entry] <= 1'b1;
          end else if (tick) begin
            age[entry] <= age[entry] + 3'd1;
          end
        end
      end

      if (start_new) begin
        sending[order_head] <= 1'b1;
      end
      if (start_resend) begin
        resend_pending[resend_pick] <= 1'b0;
        sent_all[resend_pick] <= 1'b0;
        generation[resend_pick] <= generation[resend_pick] + 2'd1;
      end
      if (engine_last_sent) begin
        sent_all[engine_entry] <= 1'b1;
        age[engine_entry] <= 3'd0;
      end
      if (freed) begin
        live[freed_entry] <= 1'b0;
        sending[freed_entry] <= 1'b0;
        sent_all[freed_entry] <= 1'b0;
        resend_pending[freed_entry] <= 1'b0;
      end
      if (allocate) begin
        live[allocate_entry] <= 1'b1;
        sending[allocate_entry] <= 1'b0;
        sent_all[allocate_entry] <= 1'b0;
        resend_pending[allocate_entry] <= 1'b0;
        after_valid[allocate_entry] <= command_after & ~after_already_done;
        generation[allocate_entry] <= generation[allocate_entry] + 2'd1;
        age[allocate_entry] <= 3'd0;
      end
      free_count <= free_count + {5'd0, freed} - {5'd0, allocate};
    end
  end

endmodule
