// Read-ahead line cache
// Four ways of 64 sets, with tags in four tag macros, data in four data macros,
// and the valid bits and pseudo-LRU state in flops that the core reset clears.
// Hit reads from the response scheduler have priority on a data macro. Fill beats
// wait in an eight-beat queue and are written when their way is idle; the first
// beat of a line picks a victim way that no ticket pins and no other fill holds,
// and invalidates it before any data is written.
module mmb_cache
  import mmb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // A1 tag read and A2 outputs
  input  logic                      tag_read,
  input  logic [5:0]                tag_read_set,
  input  logic [5:0]                a2_set,
  output logic [WAYS-1:0][27:0]     tag_word,
  output logic [WAYS-1:0]           valid_row,

  // A3 updates
  input  logic                      a3_hit_valid,
  input  logic [5:0]                a3_hit_set,
  input  logic [1:0]                a3_hit_way,
  input  logic                      invalidate_valid,
  input  logic [5:0]                invalidate_set,
  input  logic [1:0]                invalidate_way,

  // tag write from the tracker
  input  logic                      tag_write_now,
  input  logic [LINE_BITS-1:0]      tag_write_line,
  input  logic [1:0]                tag_write_way,
  input  logic                      tag_write_prefetched,

  // fill beats from the link
  input  logic                      fill_push,
  input  logic [5:0]                fill_push_entry,
  input  logic [1:0]                fill_push_beat,
  input  logic [BEAT_BITS-1:0]      fill_push_data,
  output logic                      fill_room,

  // fill state of the head entry, in the tracker
  output logic [5:0]                head_entry,
  input  logic                      head_way_assigned,
  input  logic [1:0]                head_way,
  input  logic                      head_discard,
  input  logic [LINE_BITS-1:0]      head_line,
  output logic                      fill_popped,
  output logic [5:0]                fill_popped_entry,
  output logic                      way_assign,
  output logic [5:0]                way_assign_entry,
  output logic [1:0]                way_assign_way,
  output logic                      fill_drop,
  output logic [5:0]                fill_drop_entry,

  // victim choice
  output logic [5:0]                query_set,
  input  logic [WAYS-1:0]           pinned_ways,
  input  logic [WAYS-1:0]           reserved_ways,
  output logic                      victim_valid,
  output logic [5:0]                victim_set,
  output logic [1:0]                victim_way,

  // hit reads from the response scheduler
  input  logic                      hit_read,
  input  logic [1:0]                hit_read_way,
  input  logic [7:0]                hit_read_row,
  output logic [BEAT_BITS-1:0]      hit_read_data
);

  localparam int FILL_DEPTH = 8;

  // tag macros
  logic [5:0]  tag_address;
  logic [27:0] tag_data;

  assign tag_address = tag_write_now ? tag_write_line[5:0] : tag_read_set;
  assign tag_data = {2'b00, tag_write_prefetched, 1'b1, tag_write_line[LINE_BITS-1:6]};

  mmb_sram_tag u_tag0 (
    .clk        (clk),
    .enable     (tag_read | (tag_write_now & (tag_write_way == 2'd0))),
    .write      (tag_write_now & (tag_write_way == 2'd0)),
    .address    (tag_address),
    .write_data (tag_data),
    .read_data  (tag_word[0])
  );

  mmb_sram_tag u_tag1 (
    .clk        (clk),
    .enable     (tag_read | (tag_write_now & (tag_write_way == 2'd1))),
    .write      (tag_write_now & (tag_write_way == 2'd1)),
    .address    (tag_address),
    .write_data (tag_data),
    .read_data  (tag_word[1])
  );

  mmb_sram_tag u_tag2 (
    .clk        (clk),
    .enable     (tag_read | (tag_write_now & (tag_write_way == 2'd2))),
    .write      (tag_write_now & (tag_write_way == 2'd2)),
    .address    (tag_address),
    .write_data (tag_data),
    .read_data  (tag_word[2])
  );

  mmb_sram_tag u_tag3 (
    .clk        (clk),
    .enable     (tag_read | (tag_write_now & (tag_write_way == 2'd3))),
    .write      (tag_write_now & (tag_write_way == 2'd3)),
    .address    (tag_address),
    .write_data (tag_data),
    .read_data  (tag_word[3])
  );

  // valid bits, one gated bank per way
  logic [WAYS-1:0][SETS-1:0] valid;
  logic [WAYS-1:0]           select_valid;
  logic [5:0]                select_set;
  logic                      victim_now;
  logic [5:0]                victim_now_set;
  logic [1:0]                victim_now_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_valid
    logic set_valid;
    logic clear_victim;
    logic clear_write;
    logic bank_clk;

    assign set_valid = tag_write_now & (tag_write_way == 2'(way));
    assign clear_victim = victim_now & (victim_now_way == 2'(way));
    assign clear_write = invalidate_valid & (invalidate_way == 2'(way));

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (~rst_n | set_valid | clear_victim | clear_write),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic [SETS-1:0] bits;

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        if (clear_write) begin
          bits[invalidate_set] <= 1'b0;
        end
        if (clear_victim) begin
          bits[victim_now_set] <= 1'b0;
        end
        if (set_valid) begin
          bits[tag_write_line[5:0]] <= 1'b1;
        end
      end
    end

    assign valid[way] = bits;
    assign select_valid[way] = bits[select_set];

    assign valid_row[way] = valid[way][a2_set];
  end

  // pseudo-LRU, three bits a set in two gated banks
  logic [SETS-1:0][2:0] lru;

  function automatic logic [2:0] lru_touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] result;
    result = state;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  for (genvar half = 0; half < 2; half++) begin : g_lru
    logic touch_hit;
    logic touch_victim;
    logic bank_clk;

    assign touch_hit = a3_hit_valid & (a3_hit_set[5] == 1'(half));
    assign touch_victim = victim_now & (victim_now_set[5] == 1'(half));

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (~rst_n | touch_hit | touch_victim),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic [31:0][2:0] bank;

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        if (touch_hit) begin
          bank[a3_hit_set[4:0]] <= lru_touch(bank[a3_hit_set[4:0]], a3_hit_way);
        end
        if (touch_victim) begin
          bank[victim_now_set[4:0]] <= lru_touch(bank[victim_now_set[4:0]], victim_now_way);
        end
      end
    end

    assign lru[half*32 +: 32] = bank;
  end

  // fill queue
  logic [FILL_DEPTH-1:0][5:0]           queue_entry;
  logic [FILL_DEPTH-1:0][1:0]           queue_beat;
  logic [FILL_DEPTH-1:0][BEAT_BITS-1:0] queue_data;
  logic [2:0]                           queue_write;
  logic [2:0]                           queue_read;
  logic [3:0]                           queue_count;
  logic                                 queue_pop;

  assign fill_room = (queue_count != 4'(FILL_DEPTH));

  for (genvar slot = 0; slot < FILL_DEPTH; slot++) begin : g_queue
    logic load;
    logic slot_clk;

    assign load = fill_push & (queue_write == 3'(slot));

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [5:0]           entry_field;
    logic [1:0]           beat_field;
    logic [BEAT_BITS-1:0] data_field;

    always_ff @(posedge slot_clk) begin
      entry_field <= fill_push_entry;
      beat_field <= fill_push_beat;
      data_field <= fill_push_data;
    end

    assign queue_entry[slot] = entry_field;
    assign queue_beat[slot] = beat_field;
    assign queue_data[slot] = data_field;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (fill_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, fill_push} - {3'd0, queue_pop};
    end
  end

  assign head_entry = queue_entry[queue_read];

  // victim choice in three steps: set, pin and reservation vectors, choice
  logic       head_valid;
  logic [1:0] select_step;
  logic [5:0] select_entry;
  logic [WAYS-1:0] blocked_ways;
  logic [WAYS-1:0] candidate_ways;
  logic [WAYS-1:0] invalid_ways;
  logic [2:0]      lru_state;
  logic [1:0]      lru_way;
  logic [1:0]      chosen_way;
  logic            chosen_any;

  assign head_valid = (queue_count != 4'd0);
  assign query_set = select_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_step <= 2'd0;
    end else begin
      case (select_step)
        2'd0: begin
          if (head_valid && !head_discard && !head_way_assigned) begin
            select_step <= 2'd1;
          end
        end
        2'd1: select_step <= 2'd2;
        default: select_step <= 2'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (select_step == 2'd0) begin
      select_set <= head_line[5:0];
      select_entry <= head_entry;
    end
  end

  // A ticket decided at A3 in this cycle is not yet in the pin vector.
  always_ff @(posedge clk) begin
    blocked_ways <= pinned_ways | reserved_ways;
    if (a3_hit_valid && a3_hit_set == select_set) begin
      blocked_ways[a3_hit_way] <= 1'b1;
    end
  end

  always_comb begin
    candidate_ways = ~blocked_ways;
    if (a3_hit_valid && a3_hit_set == select_set) begin
      candidate_ways[a3_hit_way] = 1'b0;
    end
    for (int way = 0; way < WAYS; way++) begin
      invalid_ways[way] = candidate_ways[way] & ~select_valid[way];
    end
  end

  assign lru_state = lru[select_set];
  assign lru_way = lru_state[0] ? {1'b1, lru_state[2]} : {1'b0, lru_state[1]};

  always_comb begin
    chosen_any = |candidate_ways;
    chosen_way = lru_way;
    if (|invalid_ways) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (invalid_ways[way]) begin
          chosen_way = way[1:0];
        end
      end
    end else if (!candidate_ways[lru_way]) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (candidate_ways[way]) begin
          chosen_way = way[1:0];
        end
      end
    end
  end

  assign victim_now = (select_step == 2'd2) & chosen_any;
  assign victim_now_set = select_set;
  assign victim_now_way = chosen_way;
  assign victim_valid = victim_now;
  assign victim_set = victim_now_set;
  assign victim_way = victim_now_way;
  assign way_assign = victim_now;
  assign way_assign_entry = select_entry;
  assign way_assign_way = chosen_way;
  assign fill_drop = (select_step == 2'd2) & ~chosen_any;
  assign fill_drop_entry = select_entry;

  // fill write register
  logic                 write_valid;
  logic                 write_discard;
  logic [5:0]           write_entry;
  logic [1:0]           write_way;
  logic [7:0]           write_row;
  logic [BEAT_BITS-1:0] write_data;
  logic                 write_blocked;
  logic                 write_done;
  logic                 head_ready;

  assign write_blocked = hit_read & (hit_read_way == write_way) & ~write_discard;
  assign write_done = write_valid & ~write_blocked;
  assign head_ready = head_valid & (head_discard | head_way_assigned) & (select_step == 2'd0);
  assign queue_pop = head_ready & (~write_valid | write_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (queue_pop) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  logic write_clk;

  mmb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_discard <= head_discard;
    write_entry <= head_entry;
    write_way <= head_way;
    write_row <= {head_line[5:0], queue_beat[queue_read]};
    write_data <= queue_data[queue_read];
  end

  assign fill_popped = write_done;
  assign fill_popped_entry = write_entry;

  // data macros
  logic [WAYS-1:0][BEAT_BITS-1:0] data_word;
  logic [1:0]                     read_way;

  logic [WAYS-1:0] data_read;
  logic [WAYS-1:0] data_write;
  logic [WAYS-1:0][7:0] data_address;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      data_read[way] = hit_read & (hit_read_way == way[1:0]);
      data_write[way] = write_done & ~write_discard & (write_way == way[1:0]);
      data_address[way] = data_read[way] ? hit_read_row : write_row;
    end
  end

  mmb_sram_data u_data0 (
    .clk        (clk),
    .enable     (data_read[0] | data_write[0]),
    .write      (data_write[0] & ~data_read[0]),
    .address    (data_address[0]),
    .write_data (write_data),
    .read_data  (data_word[0])
  );

  mmb_sram_data u_data1 (
    .clk        (clk),
    .enable     (data_read[1] | data_write[1]),
    .write      (data_write[1] & ~data_read[1]),
    .address    (data_address[1]),
    .write_data (write_data),
    .read_data  (data_word[1])
  );

  mmb_sram_data u_data2 (
    .clk        (clk),
    .enable     (data_read[2] | data_write[2]),
    .write      (data_write[2] & ~data_read[2]),
    .address    (data_address[2]),
    .write_data (write_data),
    .read_data  (data_word[2])
  );

  mmb_sram_data u_data3 (
    .clk        (clk),
    .enable     (data_read[3] | data_write[3]),
    .write      (data_write[3] & ~data_read[3]),
    .address    (data_address[3]),
    .write_data (write_data),
    .read_data  (data_word[3])
  );

  // way mux after the macros, registered
  always_ff @(posedge clk) begin
    read_way <= hit_read_way;
    hit_read_data <= data_word[read_way];
  end

endmodule
