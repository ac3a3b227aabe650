// Reorder buffer, read tickets and response scheduler
// Every accepted read holds a ticket until its last R beat. Tickets are linked in
// per-ID queues in acceptance order, and the scheduler takes the ready heads in
// turn: a hit ticket reads its beats from its cache way, a miss ticket from its
// ROB slot once all four beats of the line are written, and an error ticket sends
// zero beats. A slot is owned by its tracker entry and counts its readers, and it
// is freed when the entry has retired and the last reader has read it.
module mmb_rob
  import mmb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ticket and slot allocation
  input  logic                   ticket_take,
  output logic [5:0]             next_ticket,
  output logic [5:0]             next_slot,
  output logic                   slot_freed,

  // A3 ticket update
  input  logic                   ticket_update,
  input  logic [5:0]             ticket_index,
  input  logic                   ticket_first,
  input  logic [ID_BITS-1:0]     ticket_id,
  input  logic [1:0]             ticket_start,
  input  logic [7:0]             ticket_len,
  input  logic                   ticket_wrap,
  input  logic [1:0]             ticket_kind,
  input  logic [5:0]             ticket_set,
  input  logic [1:0]             ticket_way,
  input  logic                   ticket_join,
  input  logic [5:0]             ticket_slot,
  input  logic                   ticket_allocate,
  input  logic                   ticket_waiting,

  // tracker retirement
  input  logic                   retire_valid,
  input  logic                   retire_demand,
  input  logic [5:0]             retire_slot,

  // beats from the link
  input  logic                   rob_write,
  input  logic [5:0]             rob_write_slot,
  input  logic [1:0]             rob_write_beat,
  input  logic [BEAT_BITS-1:0]   rob_write_data,

  // pins for the victim choice
  input  logic [5:0]             query_set,
  output logic [WAYS-1:0]        pinned_ways,

  // hit reads from the cache
  output logic                   hit_read,
  output logic [1:0]             hit_read_way,
  output logic [7:0]             hit_read_row,
  input  logic [BEAT_BITS-1:0]   hit_read_data,

  // R beats
  output logic                   r_push,
  output logic [ID_BITS-1:0]     r_push_id,
  output logic [BEAT_BITS-1:0]   r_push_data,
  output logic                   r_push_error,
  output logic                   r_push_last,
  output logic [5:0]             r_push_ticket,
  input  logic                   r_taken,
  input  logic                   ticket_release,
  input  logic [5:0]             ticket_release_index,

  // freeze release
  output logic                   waiting_any
);

  localparam logic [1:0] TICKET_PENDING = 2'd0;
  localparam logic [1:0] TICKET_HIT = 2'd1;
  localparam logic [1:0] TICKET_ROB = 2'd2;
  localparam logic [1:0] TICKET_ERROR = 2'd3;
  localparam logic [2:0] R_CREDITS = 3'd5;

  // ticket table
  logic [TICKETS-1:0]               ticket_free;
  logic [TICKETS-1:0][ID_BITS-1:0]  ticket_id_field;
  logic [TICKETS-1:0][1:0]          ticket_start_field;
  logic [TICKETS-1:0][7:0]          ticket_len_field;
  logic [TICKETS-1:0]               ticket_wrap_field;
  logic [TICKETS-1:0][1:0]          ticket_kind_field;
  logic [TICKETS-1:0][5:0]          ticket_place;
  logic [TICKETS-1:0][1:0]          ticket_way_field;
  logic [TICKETS-1:0]               ticket_ready;
  logic [TICKETS-1:0]               ticket_wait;
  logic [TICKETS-1:0][5:0]          ticket_next;
  logic [TICKETS-1:0]               ticket_has_next;
  logic [TICKETS-1:0]               ticket_head;

  // per-ID queues
  logic [IDS-1:0][5:0]              queue_tail;
  logic [IDS-1:0]                   queue_busy;

  // slots
  logic [ROB_SLOTS-1:0]             slot_free;
  logic [ROB_SLOTS-1:0]             slot_owned;
  logic [ROB_SLOTS-1:0][6:0]        slot_readers;
  logic [ROB_SLOTS-1:0][3:0]        slot_written;

  // free ticket and slot
  always_comb begin
    next_ticket = 6'd0;
    next_slot = 6'd0;
    for (int index = TICKETS - 1; index >= 0; index--) begin
      if (ticket_free[index]) begin
        next_ticket = 6'(index);
      end
      if (slot_free[index]) begin
        next_slot = 6'(index);
      end
    end
  end

  // ROB macros, with the link's beat registered at the macro mouth
  logic                 write_valid;
  logic [5:0]           write_slot;
  logic [1:0]           write_beat;
  logic [BEAT_BITS-1:0] write_data;
  logic                 rob_read;
  logic [7:0]           rob_read_row;
  logic [7:0]           rob_address;
  logic [BEAT_BITS-1:0] rob_word;
  logic [BEAT_BITS-1:0] rob_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rob_write;
    end
  end

  logic write_clk;

  mmb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (rob_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= rob_write_slot;
    write_beat <= rob_write_beat;
    write_data <= rob_write_data;
  end

  assign rob_address = write_valid ? {write_slot, write_beat} : rob_read_row;

  mmb_sram_rob u_rob_lo (
    .clk        (clk),
    .enable     (write_valid | rob_read),
    .write      (write_valid),
    .address    (rob_address),
    .write_data (write_data[63:0]),
    .read_data  (rob_word[63:0])
  );

  mmb_sram_rob u_rob_hi (
    .clk        (clk),
    .enable     (write_valid | rob_read),
    .write      (write_valid),
    .address    (rob_address),
    .write_data (write_data[127:64]),
    .read_data  (rob_word[127:64])
  );

  always_ff @(posedge clk) begin
    rob_read_data <= rob_word;
  end

  // slot completion
  logic       slot_complete;
  logic [5:0] slot_complete_index;

  assign slot_complete = write_valid & ((slot_written[write_slot] | (4'd1 << write_beat)) == 4'hF);
  assign slot_complete_index = write_slot;

  // ticket fields, one gated bank per ticket
  for (genvar ticket = 0; ticket < TICKETS; ticket++) begin : g_ticket
    logic load;
    logic fields_clk;

    assign load = ticket_update & (ticket_index == 6'(ticket));

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    logic [ID_BITS-1:0] id_field;
    logic [1:0]         start_field;
    logic [7:0]         len_field;
    logic               wrap_field;
    logic [1:0]         kind_field;
    logic [1:0]         way_field;
    logic [5:0]         place_field;

    always_ff @(posedge fields_clk) begin
      if (ticket_first) begin
        id_field <= ticket_id;
        start_field <= ticket_start;
        len_field <= ticket_len;
        wrap_field <= ticket_wrap;
      end
      kind_field <= ticket_kind;
      way_field <= ticket_way;
      if (ticket_kind == TICKET_HIT) begin
        place_field <= ticket_set;
      end else if (ticket_allocate) begin
        place_field <= next_slot;
      end else begin
        place_field <= ticket_slot;
      end
    end

    assign ticket_id_field[ticket] = id_field;
    assign ticket_start_field[ticket] = start_field;
    assign ticket_len_field[ticket] = len_field;
    assign ticket_wrap_field[ticket] = wrap_field;
    assign ticket_kind_field[ticket] = kind_field;
    assign ticket_way_field[ticket] = way_field;
    assign ticket_place[ticket] = place_field;
  end

  // readiness of an updated ticket
  logic [5:0] update_slot;
  logic       update_ready;

  assign update_slot = ticket_allocate ? next_slot : ticket_slot;

  always_comb begin
    case (ticket_kind)
      TICKET_HIT: update_ready = 1'b1;
      TICKET_ERROR: update_ready = 1'b1;
      TICKET_ROB: update_ready = ~ticket_allocate & ((slot_written[update_slot] == 4'hF) | (slot_complete & (slot_complete_index == update_slot)));
      default: update_ready = 1'b0;
    endcase
  end

  // scheduler stages: pick a ready head, fetch its fields, issue its beats
  logic       pick_valid;
  logic [5:0] pick_ticket;
  logic       successor_step;
  logic       next_valid;
  logic       next_load;
  logic       pick_load;
  logic [TICKETS-1:0] candidates;
  logic [TICKETS-1:0] candidates_above;
  logic [5:0]         pick_choice;
  logic [5:0]         round_robin;

  assign candidates = ticket_head & ticket_ready & ~ticket_free;

  always_comb begin
    for (int index = 0; index < TICKETS; index++) begin
      candidates_above[index] = candidates[index] & (6'(index) > round_robin);
    end
  end

  always_comb begin
    pick_choice = 6'd0;
    for (int index = TICKETS - 1; index >= 0; index--) begin
      if (candidates[index]) begin
        pick_choice = 6'(index);
      end
    end
    if (|candidates_above) begin
      for (int index = TICKETS - 1; index >= 0; index--) begin
        if (candidates_above[index]) begin
          pick_choice = 6'(index);
        end
      end
    end
  end

  assign pick_load = (|candidates) & (~pick_valid | next_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      successor_step <= 1'b0;
      round_robin <= 6'd0;
    end else begin
      successor_step <= pick_load;
      if (pick_load) begin
        pick_valid <= 1'b1;
        round_robin <= pick_choice;
      end else if (next_load) begin
        pick_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_ticket <= pick_choice;
    end
  end

  // A picked head hands its place to its successor one cycle later. An append
  // to a queue whose last ticket leaves in that cycle makes the new ticket the
  // head directly.
  logic [ID_BITS-1:0] successor_id;
  logic               successor_ends;
  logic               append;
  logic               append_to_empty;

  assign successor_id = ticket_id_field[pick_ticket];
  assign successor_ends = successor_step & ~ticket_has_next[pick_ticket];
  assign append = ticket_update & ticket_first;
  assign append_to_empty = ~queue_busy[ticket_id] | (successor_ends & (successor_id == ticket_id) & (queue_tail[ticket_id] == pick_ticket));

  // current burst
  logic                 current_valid;
  logic [5:0]           current_ticket;
  logic [1:0]           current_kind;
  logic [5:0]           current_place;
  logic [1:0]           current_way;
  logic [ID_BITS-1:0]   current_id;
  logic [1:0]           current_start;
  logic [7:0]           current_len;
  logic                 current_wrap;
  logic [7:0]           current_beat;
  logic                 issue;
  logic                 issue_last;
  logic                 current_load;
  logic [2:0]           credits_used;

  // next burst
  logic [5:0]           next_ticket_field;
  logic [1:0]           next_kind;
  logic [5:0]           next_place;
  logic [1:0]           next_way;
  logic [ID_BITS-1:0]   next_id;
  logic [1:0]           next_start;
  logic [7:0]           next_len;
  logic                 next_wrap;

  assign current_load = next_valid & (~current_valid | issue_last);
  assign next_load = pick_valid & (~next_valid | current_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (current_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_ticket_field <= pick_ticket;
      next_kind <= ticket_kind_field[pick_ticket];
      next_place <= ticket_place[pick_ticket];
      next_way <= ticket_way_field[pick_ticket];
      next_id <= ticket_id_field[pick_ticket];
      next_start <= ticket_start_field[pick_ticket];
      next_len <= ticket_len_field[pick_ticket];
      next_wrap <= ticket_wrap_field[pick_ticket];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_beat <= 8'd0;
    end else if (current_load) begin
      current_valid <= 1'b1;
      current_beat <= 8'd0;
    end else if (issue_last) begin
      current_valid <= 1'b0;
    end else if (issue) begin
      current_beat <= current_beat + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (current_load) begin
      current_ticket <= next_ticket_field;
      current_kind <= next_kind;
      current_place <= next_place;
      current_way <= next_way;
      current_id <= next_id;
      current_start <= next_start;
      current_len <= next_len;
      current_wrap <= next_wrap;
    end
  end

  // beat issue
  logic [1:0] wrap_mask;
  logic [1:0] beat_position;
  logic [1:0] beat_sum;

  assign wrap_mask = current_len[1:0];
  assign beat_sum = current_start + current_beat[1:0];
  assign beat_position = current_wrap ? ((current_start & ~wrap_mask) | (beat_sum & wrap_mask)) : beat_sum;
  assign issue = current_valid & (credits_used < R_CREDITS) & ~((current_kind == TICKET_ROB) & write_valid);
  assign issue_last = issue & (current_beat == current_len);

  assign hit_read = issue & (current_kind == TICKET_HIT);
  assign hit_read_way = current_way;
  assign hit_read_row = {current_place, beat_position};
  assign rob_read = issue & (current_kind == TICKET_ROB);
  assign rob_read_row = {current_place, beat_position};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= 3'd0;
    end else begin
      credits_used <= credits_used + {2'd0, issue} - {2'd0, r_taken};
    end
  end

  // beat pipeline to the R queue, aligned with the macro reads
  logic               stage1_valid;
  logic [1:0]         stage1_kind;
  logic [ID_BITS-1:0] stage1_id;
  logic               stage1_last;
  logic [5:0]         stage1_ticket;
  logic               stage2_valid;
  logic [1:0]         stage2_kind;
  logic [ID_BITS-1:0] stage2_id;
  logic               stage2_last;
  logic [5:0]         stage2_ticket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind <= current_kind;
    stage1_id <= current_id;
    stage1_last <= issue_last;
    stage1_ticket <= current_ticket;
    stage2_kind <= stage1_kind;
    stage2_id <= stage1_id;
    stage2_last <= stage1_last;
    stage2_ticket <= stage1_ticket;
  end

  always_comb begin
    case (stage2_kind)
      TICKET_HIT: r_push_data = hit_read_data;
      TICKET_ROB: r_push_data = rob_read_data;
      default: r_push_data = '0;
    endcase
  end

  assign r_push = stage2_valid;
  assign r_push_id = stage2_id;
  assign r_push_error = (stage2_kind == TICKET_ERROR);
  assign r_push_last = stage2_last;
  assign r_push_ticket = stage2_ticket;

  // ticket control
  logic [5:0] successor;

  assign successor = ticket_next[pick_ticket];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_free <= '1;
      ticket_ready <= '0;
      ticket_wait <= '0;
      ticket_has_next <= '0;
      ticket_head <= '0;
      queue_busy <= '0;
    end else begin
      // completed slots
      for (int index = 0; index < TICKETS; index++) begin
        if (slot_complete && ticket_kind_field[index] == TICKET_ROB && ticket_place[index] == slot_complete_index) begin
          ticket_ready[index] <= 1'b1;
          ticket_wait[index] <= 1'b0;
        end
      end

      // successor of a picked head
      if (successor_step) begin
        if (ticket_has_next[pick_ticket]) begin
          ticket_head[successor] <= 1'b1;
        end else begin
          queue_busy[successor_id] <= 1'b0;
        end
      end

      if (pick_load) begin
        ticket_head[pick_choice] <= 1'b0;
      end

      // A3 update and append
      if (ticket_update) begin
        ticket_ready[ticket_index] <= update_ready;
        ticket_wait[ticket_index] <= ticket_waiting;
      end
      if (append) begin
        ticket_has_next[ticket_index] <= 1'b0;
        queue_busy[ticket_id] <= 1'b1;
        if (append_to_empty) begin
          ticket_head[ticket_index] <= 1'b1;
        end else begin
          ticket_has_next[queue_tail[ticket_id]] <= 1'b1;
        end
      end

      if (ticket_take) begin
        ticket_free[next_ticket] <= 1'b0;
      end
      if (ticket_release) begin
        ticket_free[ticket_release_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      queue_tail[ticket_id] <= ticket_index;
      if (!append_to_empty) begin
        ticket_next[queue_tail[ticket_id]] <= ticket_index;
      end
    end
  end

  // slot control
  logic [ROB_SLOTS-1:0] slot_release_ready;
  logic [5:0]           slot_release_index;
  logic                 reader_done;

  assign reader_done = issue_last & (current_kind == TICKET_ROB);

  // A slot joined at A3 in this cycle stays, even with no owner and no reader.
  always_comb begin
    slot_release_index = 6'd0;
    for (int index = 0; index < ROB_SLOTS; index++) begin
      slot_release_ready[index] = ~slot_free[index] & ~slot_owned[index] & (slot_readers[index] == 7'd0) & ~(ticket_join & (ticket_slot == 6'(index)));
    end
    for (int index = ROB_SLOTS - 1; index >= 0; index--) begin
      if (slot_release_ready[index]) begin
        slot_release_index = 6'(index);
      end
    end
  end

  assign slot_freed = |slot_release_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_owned <= '0;
      slot_readers <= '0;
      slot_written <= '0;
    end else begin
      if (write_valid) begin
        slot_written[write_slot] <= slot_written[write_slot] | (4'd1 << write_beat);
      end
      for (int index = 0; index < ROB_SLOTS; index++) begin
        if ((ticket_join && ticket_slot == 6'(index)) && !(reader_done && current_place == 6'(index))) begin
          slot_readers[index] <= slot_readers[index] + 7'd1;
        end else if (!(ticket_join && ticket_slot == 6'(index)) && (reader_done && current_place == 6'(index))) begin
          slot_readers[index] <= slot_readers[index] - 7'd1;
        end
      end
      if (retire_valid && retire_demand) begin
        slot_owned[retire_slot] <= 1'b0;
      end
      if (slot_freed) begin
        slot_free[slot_release_index] <= 1'b1;
      end
      if (ticket_allocate) begin
        slot_free[next_slot] <= 1'b0;
        slot_owned[next_slot] <= 1'b1;
        slot_readers[next_slot] <= 7'd1;
        slot_written[next_slot] <= 4'd0;
      end
    end
  end

  // pins
  always_comb begin
    pinned_ways = '0;
    for (int index = 0; index < TICKETS; index++) begin
      if (!ticket_free[index] && ticket_kind_field[index] == TICKET_HIT && ticket_place[index] == query_set) begin
        pinned_ways[ticket_way_field[index]] = 1'b1;
      end
    end
  end

  assign waiting_any = |ticket_wait;

endmodule
