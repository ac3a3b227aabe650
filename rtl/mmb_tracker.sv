// Outstanding line request tracker
// Each entry is one host read tag. It is allocated at A3 for a demand miss or a
// prefetch, sends its request, checks the returned beats, counts the beats of its
// fill through the fill queue and stays live until its fill has written the tag
// or has been dropped. A request that is not answered within the read timeout is
// sent again with the next generation.
module mmb_tracker
  import mmb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // configuration and link state
  input  logic [15:0]                  read_timeout,
  input  logic                         link_up,

  // A1 match and A2 summary
  input  logic                         match_valid,
  input  logic [LINE_BITS-1:0]         match_line,
  output logic                         match_any,
  output logic [5:0]                   match_entry,
  output logic                         match_prefetch,
  output logic                         match_complete,
  output logic [TRACKER_ENTRIES-1:0]   match_vector,
  output logic [6:0]                   free_count,
  output logic [6:0]                   outstanding,
  output logic [5:0]                   alloc_entry,
  output logic [TRACKER_ENTRIES-1:0]   entry_live,

  // A3 actions
  input  logic [5:0]                   join_entry,
  output logic [5:0]                   join_slot,
  input  logic                         allocate,
  input  logic [LINE_BITS-1:0]         allocate_line,
  input  logic                         allocate_demand,
  input  logic [5:0]                   allocate_slot,
  input  logic                         stale,
  input  logic [TRACKER_ENTRIES-1:0]   stale_vector,
  input  logic                         a3_write_valid,
  input  logic [LINE_BITS-1:0]         a3_write_line,

  // tag write in a pipeline bubble
  output logic                         tag_write_request,
  input  logic                         tag_write_grant,
  output logic                         tag_write_now,
  output logic [LINE_BITS-1:0]         tag_write_line,
  output logic [1:0]                   tag_write_way,
  output logic                         tag_write_prefetched,

  // retirement
  output logic                         retire_valid,
  output logic [5:0]                   retire_entry,
  output logic                         retire_demand,
  output logic [5:0]                   retire_slot,

  // returned beat check
  input  logic                         beat_check,
  input  logic [5:0]                   beat_tag,
  input  logic [1:0]                   beat_generation,
  input  logic [1:0]                   beat_index,
  input  logic [LINE_BITS-1:0]         beat_line,
  output logic                         beat_accept,
  output logic                         beat_demand,
  output logic [5:0]                   beat_slot,
  output logic                         beat_fill,

  // fill accounting
  input  logic                         fill_pushed,
  input  logic [5:0]                   fill_pushed_entry,
  input  logic                         fill_refused,
  input  logic [5:0]                   fill_refused_entry,
  input  logic                         fill_popped,
  input  logic [5:0]                   fill_popped_entry,
  input  logic                         way_assign,
  input  logic [5:0]                   way_assign_entry,
  input  logic [1:0]                   way_assign_way,
  input  logic                         fill_drop,
  input  logic [5:0]                   fill_drop_entry,

  // fill queue head and victim choice
  input  logic [5:0]                   head_entry,
  output logic                         head_way_assigned,
  output logic [1:0]                   head_way,
  output logic                         head_discard,
  output logic [LINE_BITS-1:0]         head_line,
  input  logic [5:0]                   query_set,
  output logic [WAYS-1:0]              reserved_ways,

  // line requests to the link
  output logic                         request_valid,
  output logic [5:0]                   request_tag,
  output logic [1:0]                   request_generation,
  output logic [LINE_BITS-1:0]         request_line,
  input  logic                         request_ready,

  // events
  input  logic                         flush_resent,
  output logic                         event_retry,
  output logic                         event_prefetch
);

  localparam logic [2:0] AGE_LIMIT = 3'd5;

  // entry state
  logic [TRACKER_ENTRIES-1:0]                live;
  logic [TRACKER_ENTRIES-1:0]                stale_mark;
  logic [TRACKER_ENTRIES-1:0]                demand;
  logic [TRACKER_ENTRIES-1:0][5:0]           slot;
  logic [TRACKER_ENTRIES-1:0][LINE_BITS-1:0] line;
  logic [TRACKER_ENTRIES-1:0][1:0]           generation;
  logic [TRACKER_ENTRIES-1:0][3:0]           received;
  logic [TRACKER_ENTRIES-1:0]                send_pending;
  logic [TRACKER_ENTRIES-1:0]                sent_once;
  logic [TRACKER_ENTRIES-1:0][2:0]           age;
  logic [TRACKER_ENTRIES-1:0]                way_assigned;
  logic [TRACKER_ENTRIES-1:0][1:0]           way;
  logic [TRACKER_ENTRIES-1:0][2:0]           queued;
  logic [TRACKER_ENTRIES-1:0]                dropped;

  assign entry_live = live;

  // free entry for the next allocation
  always_comb begin
    alloc_entry = 6'd0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
      if (!live[entry]) begin
        alloc_entry = 6'(entry);
      end
    end
  end

  // request fields, written once per allocation behind a clock gate
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_fields
    logic load;
    logic fields_clk;

    assign load = allocate & (alloc_entry == 6'(entry));

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    logic [LINE_BITS-1:0] line_field;
    logic [5:0]           slot_field;
    logic                 demand_field;

    always_ff @(posedge fields_clk) begin
      line_field <= allocate_line;
      slot_field <= allocate_slot;
      demand_field <= allocate_demand;
    end

    assign line[entry] = line_field;
    assign slot[entry] = slot_field;
    assign demand[entry] = demand_field;
  end

  // A1 match, registered
  logic [TRACKER_ENTRIES-1:0] match_registered;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      match_registered[entry] <= match_valid & live[entry] & ~stale_mark[entry] & (line[entry] == match_line);
    end
  end

  // A2 summary on the state of this cycle
  logic [TRACKER_ENTRIES-1:0] match_now;

  assign match_now = match_registered & live & ~stale_mark;
  assign match_any = |match_now;
  assign match_vector = match_registered & live;

  always_comb begin
    match_entry = 6'd0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (match_now[entry]) begin
        match_entry = match_entry | 6'(entry);
      end
    end
  end

  assign match_prefetch = ~demand[match_entry];
  assign match_complete = (received[match_entry] == 4'hF);
  assign join_slot = slot[join_entry];

  // returned beat check
  logic beat_tag_in_range;

  assign beat_tag_in_range = ({1'b0, beat_tag} < 7'(TRACKER_ENTRIES));
  logic [3:0] beat_received;

  assign beat_received = received[beat_tag];
  assign beat_accept = beat_check & beat_tag_in_range & live[beat_tag] & (generation[beat_tag] == beat_generation) & (line[beat_tag] == beat_line) & ~beat_received[beat_index];
  assign beat_demand = demand[beat_tag];
  assign beat_slot = slot[beat_tag];
  assign beat_fill = ~stale_mark[beat_tag] & ~dropped[beat_tag];

  // fill queue head and reserved ways
  assign head_way_assigned = way_assigned[head_entry];
  assign head_way = way[head_entry];
  assign head_discard = stale_mark[head_entry] | dropped[head_entry];
  assign head_line = line[head_entry];

  always_comb begin
    logic [LINE_BITS-1:0] entry_line;
    reserved_ways = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      entry_line = line[entry];
      if (live[entry] && way_assigned[entry] && entry_line[5:0] == query_set) begin
        reserved_ways[way[entry]] = 1'b1;
      end
    end
  end

  // tag write choice
  logic [TRACKER_ENTRIES-1:0] fill_ready;
  logic [TRACKER_ENTRIES-1:0] drop_ready;
  logic [5:0]                 fill_pick;
  logic [5:0]                 drop_pick;
  logic                       tag_write_active;
  logic [5:0]                 tag_write_entry;

  // A beat is counted in received in the cycle it is taken but in queued
  // only a cycle later, when it is pushed or refused, so an entry whose beat
  // is being pushed or refused is not yet empty.
  logic [TRACKER_ENTRIES-1:0] fill_arriving;

  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      fill_arriving[entry] = (fill_pushed & (fill_pushed_entry == 6'(entry))) | (fill_refused & (fill_refused_entry == 6'(entry)));
      fill_ready[entry] = live[entry] & (received[entry] == 4'hF) & (queued[entry] == 3'd0) & ~fill_arriving[entry] & way_assigned[entry] & ~stale_mark[entry] & ~dropped[entry];
      drop_ready[entry] = live[entry] & (received[entry] == 4'hF) & (queued[entry] == 3'd0) & ~fill_arriving[entry] & (stale_mark[entry] | dropped[entry]);
    end
    if (tag_write_active) begin
      fill_ready[tag_write_entry] = 1'b0;
    end
  end

  always_comb begin
    fill_pick = 6'd0;
    drop_pick = 6'd0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
      if (fill_ready[entry]) begin
        fill_pick = 6'(entry);
      end
      if (drop_ready[entry]) begin
        drop_pick = 6'(entry);
      end
    end
  end

  assign tag_write_request = |fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_active <= 1'b0;
    end else begin
      tag_write_active <= tag_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write_grant) begin
      tag_write_entry <= fill_pick;
    end
  end

  // The entry may have turned stale since the grant, and a write to its line
  // at A3 in this very cycle will mark it stale, so neither writes the tag.
  logic tag_write_entry_ok;

  assign tag_write_entry_ok = live[tag_write_entry] & ~stale_mark[tag_write_entry] & ~dropped[tag_write_entry] & (received[tag_write_entry] == 4'hF) & (queued[tag_write_entry] == 3'd0);
  assign tag_write_now = tag_write_active & tag_write_entry_ok & ~(a3_write_valid & (a3_write_line == line[tag_write_entry]));
  assign tag_write_line = line[tag_write_entry];
  assign tag_write_way = way[tag_write_entry];
  assign tag_write_prefetched = ~demand[tag_write_entry];

  // one retirement a cycle
  logic       retire_drop;
  logic [5:0] retire_index;

  assign retire_drop = (|drop_ready) & ~tag_write_now;
  assign retire_index = tag_write_now ? tag_write_entry : drop_pick;
  assign retire_valid = tag_write_now | retire_drop;
  assign retire_entry = retire_index;
  assign retire_demand = demand[retire_index];
  assign retire_slot = slot[retire_index];

  // request choice
  logic [5:0] send_pick;
  logic       send_any;
  logic       send_taken;

  always_comb begin
    send_pick = 6'd0;
    for (int entry = TRACKER_ENTRIES - 1; entry >= 0; entry--) begin
      if (send_pending[entry]) begin
        send_pick = 6'(entry);
      end
    end
  end

  assign send_any = |send_pending;
  assign request_valid = link_up & send_any;
  assign request_tag = send_pick;
  assign request_generation = generation[send_pick];
  assign request_line = line[send_pick];
  assign send_taken = request_valid & request_ready;

  // timeout ticks, a quarter of the read timeout rounded up
  logic [15:0] tick_count;
  logic [15:0] tick_period;
  logic        tick;

  assign tick_period = 16'((17'(read_timeout) + 17'd3) >> 2);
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
  logic beat_completes;

  assign beat_completes = beat_accept & ((beat_received | (4'd1 << beat_index)) == 4'hF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      stale_mark <= '0;
      generation <= '0;
      received <= '0;
      send_pending <= '0;
      sent_once <= '0;
      age <= '0;
      way_assigned <= '0;
      queued <= '0;
      dropped <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        // timeout and re-request, not when the last beat is taken in this cycle
        if (live[entry] && sent_once[entry] && !send_pending[entry] && received[entry] != 4'hF
            && !(beat_completes && beat_tag == 6'(entry))) begin
          if (age[entry] == AGE_LIMIT) begin
            send_pending[entry] <= 1'b1;
            generation[entry] <= generation[entry] + 2'd1;
          end else if (tick) begin
            age[entry] <= age[entry] + 3'd1;
          end
        end

        // fill queue count
        if (fill_pushed && fill_pushed_entry == 6'(entry) && !(fill_popped && fill_popped_entry == 6'(entry))) begin
          queued[entry] <= queued[entry] + 3'd1;
        end else if (fill_popped && fill_popped_entry == 6'(entry) && !(fill_pushed && fill_pushed_entry == 6'(entry))) begin
          queued[entry] <= queued[entry] - 3'd1;
        end

        if (fill_refused && fill_refused_entry == 6'(entry)) begin
          dropped[entry] <= 1'b1;
        end
        if (fill_drop && fill_drop_entry == 6'(entry)) begin
          dropped[entry] <= 1'b1;
        end
        if (way_assign && way_assign_entry == 6'(entry)) begin
          way_assigned[entry] <= 1'b1;
          way[entry] <= way_assign_way;
        end

        if (stale && stale_vector[entry]) begin
          stale_mark[entry] <= 1'b1;
        end
      end

      // returned beat
      if (beat_accept) begin
        received[beat_tag] <= beat_received | (4'd1 << beat_index);
      end

      // request sent
      if (send_taken) begin
        send_pending[send_pick] <= 1'b0;
        sent_once[send_pick] <= 1'b1;
        age[send_pick] <= 3'd0;
      end

      // retirement
      if (retire_valid) begin
        live[retire_index] <= 1'b0;
      end

      // allocation
      if (allocate) begin
        live[alloc_entry] <= 1'b1;
        stale_mark[alloc_entry] <= 1'b0;
        generation[alloc_entry] <= generation[alloc_entry] + 2'd1;
        received[alloc_entry] <= 4'd0;
        send_pending[alloc_entry] <= 1'b1;
        sent_once[alloc_entry] <= 1'b0;
        age[alloc_entry] <= 3'd0;
        way_assigned[alloc_entry] <= 1'b0;
        queued[alloc_entry] <= 3'd0;
        dropped[alloc_entry] <= 1'b0;
      end
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(TRACKER_ENTRIES);
      outstanding <= 7'd0;
    end else begin
      free_count <= free_count + {6'd0, retire_valid} - {6'd0, allocate};
      outstanding <= outstanding + {6'd0, allocate} - {6'd0, beat_completes};
    end
  end

  // events; a read re-request and a flush re-send in one cycle count twice
  logic [1:0] retry_owed;
  logic       read_resent;
  logic [1:0] retry_total;

  assign read_resent = send_taken & sent_once[send_pick];
  assign retry_total = retry_owed + {1'b0, read_resent} + {1'b0, flush_resent};
  assign event_retry = (retry_total != 2'd0);
  assign event_prefetch = send_taken & ~sent_once[send_pick] & ~demand[send_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_owed <= 2'd0;
    end else if (event_retry) begin
      retry_owed <= retry_total - 2'd1;
    end
  end

endmodule
