// Hit-or-freeze lookup pipeline
// Every read, write and prefetch passes A1 (tag read and tracker and WCB match),
// A2 (tag compare merged with the match vectors, the credit check and the bypass
// of updates made since A1) and A3 (the decision acts on the tickets, tracker, WCB and
// freeze). The pipeline never stalls, so everything a read can need is reserved
// before AR is taken, and reads that must wait sit in the retry and replay queues
// and enter again at A1 in a bubble that the port leaves free.
module mmb_lookup
  import mmb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // port handshakes and readiness
  input  logic                         read_accept,
  input  logic                         write_accept,
  input  logic                         burst_complete_next,
  input  logic                         b_room_next,
  output logic                         read_ready_next,
  output logic                         write_ready_next,

  // read request in A1
  input  logic                         read_valid,
  input  logic [ID_BITS-1:0]           read_id,
  input  logic [LINE_BITS-1:0]         read_line,
  input  logic [1:0]                   read_start,
  input  logic [7:0]                   read_len,
  input  logic                         read_wrap,
  input  logic                         read_error,

  // write request in A1
  input  logic                         write_valid,
  input  logic [ID_BITS-1:0]           write_id,
  input  logic [LINE_BITS-1:0]         write_line,
  input  logic                         write_error,

  // tickets and ROB slots
  input  logic [5:0]                   next_ticket,
  output logic                         ticket_take,
  input  logic                         ticket_release,
  input  logic                         slot_freed,
  input  logic [5:0]                   next_slot,
  output logic                         ticket_update,
  output logic [5:0]                   ticket_index,
  output logic                         ticket_first,
  output logic [ID_BITS-1:0]           ticket_id,
  output logic [1:0]                   ticket_start,
  output logic [7:0]                   ticket_len,
  output logic                         ticket_wrap,
  output logic [1:0]                   ticket_kind,
  output logic [5:0]                   ticket_set,
  output logic [1:0]                   ticket_way,
  output logic                         ticket_join,
  output logic [5:0]                   ticket_slot,
  output logic                         ticket_allocate,
  output logic                         ticket_waiting,

  // tracker
  output logic                         tracker_match_valid,
  output logic [LINE_BITS-1:0]         tracker_match_line,
  input  logic                         tracker_match_any,
  input  logic [5:0]                   tracker_match_entry,
  input  logic                         tracker_match_prefetch,
  input  logic                         tracker_match_complete,
  input  logic [TRACKER_ENTRIES-1:0]   tracker_match_vector,
  input  logic [6:0]                   tracker_free_count,
  input  logic [6:0]                   tracker_outstanding,
  input  logic [5:0]                   tracker_alloc_entry,
  input  logic [TRACKER_ENTRIES-1:0]   tracker_live,
  output logic [5:0]                   tracker_join_entry,
  input  logic [5:0]                   tracker_join_slot,
  output logic                         tracker_allocate,
  output logic [LINE_BITS-1:0]         tracker_allocate_line,
  output logic                         tracker_allocate_demand,
  output logic [5:0]                   tracker_allocate_slot,
  output logic                         tracker_stale,
  output logic [TRACKER_ENTRIES-1:0]   tracker_stale_vector,
  output logic                         a3_write_valid,
  output logic [LINE_BITS-1:0]         a3_write_line,
  input  logic                         tag_write_request,
  output logic                         tag_write_grant,
  input  logic                         tag_write_now,
  input  logic [LINE_BITS-1:0]         tag_write_line,
  input  logic [1:0]                   tag_write_way,
  input  logic                         tag_write_prefetched,
  input  logic                         retire_valid,
  input  logic [5:0]                   retire_entry,

  // cache
  output logic                         tag_read,
  output logic [5:0]                   tag_read_set,
  output logic [5:0]                   a2_set,
  input  logic [WAYS-1:0][27:0]        tag_word,
  input  logic [WAYS-1:0]              valid_row,
  input  logic                         victim_valid,
  input  logic [5:0]                   victim_set,
  input  logic [1:0]                   victim_way,
  output logic                         a3_hit_valid,
  output logic [5:0]                   a3_hit_set,
  output logic [1:0]                   a3_hit_way,
  output logic                         invalidate_valid,
  output logic [5:0]                   invalidate_set,
  output logic [1:0]                   invalidate_way,

  // write-combine buffer
  output logic                         wcb_match_valid,
  output logic [LINE_BITS-1:0]         wcb_match_line,
  output logic                         a2_write_valid,
  input  logic                         wcb_open_any,
  input  logic [4:0]                   wcb_open_entry,
  input  logic                         wcb_sending_any,
  input  logic [4:0]                   wcb_sending_entry,
  input  logic [5:0]                   wcb_free_count,
  input  logic [4:0]                   wcb_alloc_entry,
  input  logic [WCB_ENTRIES-1:0]       wcb_live,
  input  logic                         wcb_freed,
  input  logic [4:0]                   wcb_freed_entry,
  input  logic                         write_done,
  output logic                         wcb_command,
  output logic                         wcb_command_error,
  output logic                         wcb_command_merge,
  output logic [4:0]                   wcb_command_entry,
  output logic                         wcb_command_after,
  output logic [4:0]                   wcb_command_after_entry,
  output logic [LINE_BITS-1:0]         wcb_command_line,
  output logic [ID_BITS-1:0]           wcb_command_id,

  // prefetcher
  input  logic                         prefetch_request,
  input  logic [LINE_BITS-1:0]         prefetch_line,
  output logic                         prefetch_grant,
  output logic                         prefetch_spare,
  output logic                         prefetch_trigger,
  output logic [LINE_BITS-1:0]         prefetch_trigger_line,

  // link state, freeze and events
  input  logic                         link_up,
  input  logic [6:0]                   window,
  output logic                         freeze_raise,
  output logic                         event_hit,
  output logic                         event_miss
);

  localparam int QUEUE_ENTRIES = 4;
  localparam logic [6:0] PREFETCH_RESERVE = 7'd4;

  // request kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PREFETCH = 2'd2;

  // decisions
  localparam logic [2:0] DECIDE_ERROR = 3'd0;
  localparam logic [2:0] DECIDE_HIT = 3'd1;
  localparam logic [2:0] DECIDE_ROB = 3'd2;
  localparam logic [2:0] DECIDE_JOIN = 3'd3;
  localparam logic [2:0] DECIDE_PARK = 3'd4;
  localparam logic [2:0] DECIDE_WAIT = 3'd5;
  localparam logic [2:0] DECIDE_ALLOCATE = 3'd6;
  localparam logic [2:0] DECIDE_RETRY = 3'd7;
  localparam logic [2:0] DECIDE_MERGE = 3'd1;
  localparam logic [2:0] DECIDE_DROP = 3'd0;

  // ticket kinds
  localparam logic [1:0] TICKET_PENDING = 2'd0;
  localparam logic [1:0] TICKET_HIT = 2'd1;
  localparam logic [1:0] TICKET_ROB = 2'd2;
  localparam logic [1:0] TICKET_ERROR = 2'd3;

  // Retry places are 0 to 3 and replay places 4 to 7. A read takes a place of
  // the queue that fits its first wait, and keeps it through every re-entry
  // whatever it waits for next, so no move between the queues needs room.
  localparam int PLACES = 2 * QUEUE_ENTRIES;
  localparam logic [1:0] WAIT_CREDIT = 2'd0;
  localparam logic [1:0] WAIT_WCB = 2'd1;
  localparam logic [1:0] WAIT_PREFETCH = 2'd2;

  logic [PLACES-1:0]                place_valid;
  logic [PLACES-1:0]                place_inflight;
  logic [PLACES-1:0]                place_done;
  logic [PLACES-1:0][1:0]           place_reason;
  logic [PLACES-1:0][5:0]           place_entry;
  logic [PLACES-1:0][5:0]           place_ticket;
  logic [PLACES-1:0][LINE_BITS-1:0] place_line;

  // re-entry choice
  logic                 reentry_available;
  logic [2:0]           reentry_pick;
  logic                 bubble_reentry_grant;

  // bubbles
  logic       slot_reserved;
  logic       bubble_tag_write;
  logic       bubble_reentry;
  logic [2:0] bubble_index;
  logic       bubble_prefetch;
  logic [LINE_BITS-1:0] bubble_line;
  logic [5:0]           bubble_ticket;
  logic       reentry_inflight;

  // A1
  logic                 a1_valid;
  logic [1:0]           a1_kind;
  logic                 a1_reentry;
  logic [2:0]           a1_queue_index;
  logic [5:0]           a1_ticket;
  logic [ID_BITS-1:0]   a1_id;
  logic [LINE_BITS-1:0] a1_line;
  logic [1:0]           a1_start;
  logic [7:0]           a1_len;
  logic                 a1_wrap;
  logic                 a1_error;

  always_comb begin
    a1_valid = 1'b0;
    a1_kind = KIND_READ;
    a1_reentry = 1'b0;
    a1_queue_index = bubble_index;
    a1_ticket = next_ticket;
    a1_id = read_id;
    a1_line = read_line;
    a1_start = read_start;
    a1_len = read_len;
    a1_wrap = read_wrap;
    a1_error = read_error;
    if (read_valid) begin
      a1_valid = 1'b1;
    end else if (write_valid) begin
      a1_valid = 1'b1;
      a1_kind = KIND_WRITE;
      a1_id = write_id;
      a1_line = write_line;
      a1_error = write_error;
    end else if (bubble_reentry) begin
      a1_valid = 1'b1;
      a1_reentry = 1'b1;
      a1_error = 1'b0;
      a1_ticket = bubble_ticket;
      a1_line = bubble_line;
    end else if (bubble_prefetch) begin
      a1_valid = 1'b1;
      a1_kind = KIND_PREFETCH;
      a1_line = bubble_line;
      a1_error = 1'b0;
    end
  end

  assign ticket_take = read_valid;
  assign tag_read = a1_valid;
  assign tag_read_set = a1_line[5:0];
  assign tracker_match_valid = a1_valid;
  assign tracker_match_line = a1_line;
  assign wcb_match_valid = a1_valid;
  assign wcb_match_line = a1_line;

  // A2 registers
  logic                 a2_valid;
  logic [1:0]           a2_kind;
  logic                 a2_reentry;
  logic [2:0]           a2_queue_index;
  logic [5:0]           a2_ticket;
  logic [ID_BITS-1:0]   a2_id;
  logic [LINE_BITS-1:0] a2_line;
  logic [1:0]           a2_start;
  logic [7:0]           a2_len;
  logic                 a2_wrap;
  logic                 a2_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_kind <= a1_kind;
    a2_reentry <= a1_reentry;
    a2_queue_index <= a1_queue_index;
    a2_ticket <= a1_ticket;
    a2_id <= a1_id;
    a2_line <= a1_line;
    a2_start <= a1_start;
    a2_len <= a1_len;
    a2_wrap <= a1_wrap;
    a2_error <= a1_error;
  end

  assign a2_set = a2_line[5:0];
  assign a2_write_valid = a2_valid & (a2_kind == KIND_WRITE);

  // A3 registers, declared here for the bypasses
  logic                       a3_valid;
  logic [1:0]                 a3_kind;
  logic [2:0]                 a3_decision;
  logic                       a3_reentry;
  logic [2:0]                 a3_queue_index;
  logic [5:0]                 a3_ticket;
  logic [ID_BITS-1:0]         a3_id;
  logic [LINE_BITS-1:0]       a3_line;
  logic [1:0]                 a3_start;
  logic [7:0]                 a3_len;
  logic                       a3_wrap;
  logic [1:0]                 a3_way;
  logic                       a3_cache_hit;
  logic                       a3_hit_prefetched;
  logic [5:0]                 a3_entry;
  logic [4:0]                 a3_wcb_entry;
  logic                       a3_after;
  logic [4:0]                 a3_after_entry;
  logic [TRACKER_ENTRIES-1:0] a3_tracker_vector;
  logic                       a3_allocating;
  logic                       a3_writing;
  logic [4:0]                 a3_write_target;

  // A4 records of the last allocation and write
  logic                 a4_allocate_valid;
  logic [LINE_BITS-1:0] a4_allocate_line;
  logic [5:0]           a4_allocate_entry;
  logic                 a4_allocate_prefetch;
  logic                 a4_write_valid;
  logic [LINE_BITS-1:0] a4_write_line;
  logic [4:0]           a4_write_entry;

  // cache compare
  logic [WAYS-1:0] way_hit;
  logic            fill_hit;
  logic            cache_hit;
  logic [1:0]      hit_way;
  logic            hit_prefetched;

  always_comb begin
    logic [27:0] word;
    for (int way = 0; way < WAYS; way++) begin
      word = tag_word[way];
      way_hit[way] = (word[TAG_BITS-1:0] == a2_line[LINE_BITS-1:6]) & valid_row[way];
      if (victim_valid && victim_set == a2_set && victim_way == way[1:0]) begin
        way_hit[way] = 1'b0;
      end
    end
  end

  assign fill_hit = tag_write_now & (tag_write_line == a2_line);
  assign cache_hit = (|way_hit) | fill_hit;

  logic [27:0] hit_word;

  always_comb begin
    hit_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = way[1:0];
      end
    end
    hit_word = tag_word[hit_way];
    hit_prefetched = hit_word[25];
    if (fill_hit) begin
      hit_way = tag_write_way;
      hit_prefetched = tag_write_prefetched;
    end
  end

  // tracker match with the allocations of A3 and A4
  logic       tracker_a3_hit;
  logic       tracker_a4_hit;
  logic       tracker_any;
  logic [5:0] tracker_entry;
  logic       tracker_prefetch;
  logic       tracker_complete;

  assign tracker_a3_hit = a3_allocating & (a3_line == a2_line);
  assign tracker_a4_hit = a4_allocate_valid & (a4_allocate_line == a2_line);
  assign tracker_any = tracker_match_any | tracker_a3_hit | tracker_a4_hit;

  always_comb begin
    tracker_entry = tracker_match_entry;
    tracker_prefetch = tracker_match_prefetch;
    tracker_complete = tracker_match_complete;
    if (tracker_a3_hit) begin
      tracker_entry = tracker_alloc_entry;
      tracker_prefetch = (a3_kind == KIND_PREFETCH);
      tracker_complete = 1'b0;
    end else if (tracker_a4_hit) begin
      tracker_entry = a4_allocate_entry;
      tracker_prefetch = a4_allocate_prefetch;
      tracker_complete = 1'b0;
    end
  end

  logic [TRACKER_ENTRIES-1:0] tracker_vector;

  always_comb begin
    tracker_vector = tracker_match_vector;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (tracker_a3_hit && tracker_alloc_entry == entry[5:0]) begin
        tracker_vector[entry] = 1'b1;
      end
      if (tracker_a4_hit && a4_allocate_entry == entry[5:0]) begin
        tracker_vector[entry] = 1'b1;
      end
    end
  end

  // WCB match with the writes of A3 and A4
  logic       wcb_a3_hit;
  logic       wcb_a4_hit;
  logic       wcb_any;
  logic [4:0] wcb_wait_entry;

  assign wcb_a3_hit = a3_writing & (a3_line == a2_line);
  assign wcb_a4_hit = a4_write_valid & (a4_write_line == a2_line);
  assign wcb_any = wcb_open_any | wcb_sending_any | wcb_a3_hit | wcb_a4_hit;

  always_comb begin
    wcb_wait_entry = wcb_sending_entry;
    if (wcb_a3_hit) begin
      wcb_wait_entry = a3_write_target;
    end else if (wcb_a4_hit) begin
      wcb_wait_entry = a4_write_entry;
    end else if (wcb_open_any) begin
      wcb_wait_entry = wcb_open_entry;
    end
  end

  // credit
  logic [2:0] credit_waiters;
  logic       credit_ok;
  logic       spare_ok;
  logic [6:0] a3_allocation;
  logic [6:0] prefetch_need;

  always_comb begin
    credit_waiters = 3'd0;
    for (int index = 0; index < PLACES; index++) begin
      credit_waiters = credit_waiters + {2'd0, place_valid[index] & (place_reason[index] == WAIT_CREDIT)};
    end
  end

  assign a3_allocation = {6'd0, a3_allocating};
  assign credit_ok = link_up & (tracker_free_count > a3_allocation) & ((tracker_outstanding + a3_allocation) < window);
  assign prefetch_need = PREFETCH_RESERVE + a3_allocation + {4'd0, credit_waiters};
  assign spare_ok = link_up & (tracker_free_count > prefetch_need) & ((tracker_outstanding + prefetch_need) < window);
  assign prefetch_spare = spare_ok;

  // A2 decision
  logic [2:0] decision;
  logic [5:0] decision_entry;
  logic [4:0] decision_wcb_entry;
  logic       decision_after;

  always_comb begin
    decision = DECIDE_ERROR;
    decision_entry = tracker_entry;
    decision_wcb_entry = wcb_wait_entry;
    decision_after = 1'b0;
    case (a2_kind)
      KIND_WRITE: begin
        if (a2_error) begin
          decision = DECIDE_ERROR;
        end else if (wcb_open_any) begin
          decision = DECIDE_MERGE;
          decision_wcb_entry = wcb_open_entry;
        end else begin
          decision = DECIDE_ALLOCATE;
          decision_wcb_entry = wcb_sending_entry;
          decision_after = wcb_sending_any;
        end
      end
      KIND_PREFETCH: begin
        if (wcb_any || cache_hit || tracker_any || !spare_ok) begin
          decision = DECIDE_DROP;
        end else begin
          decision = DECIDE_ALLOCATE;
        end
      end
      default: begin
        if (a2_error) begin
          decision = DECIDE_ERROR;
        end else if (wcb_any) begin
          decision = DECIDE_WAIT;
        end else if (cache_hit) begin
          decision = DECIDE_HIT;
        end else if (tracker_any) begin
          if (tracker_prefetch) begin
            decision = DECIDE_PARK;
          end else if (tracker_complete) begin
            decision = DECIDE_ROB;
          end else begin
            decision = DECIDE_JOIN;
          end
        end else if (credit_ok) begin
          decision = DECIDE_ALLOCATE;
        end else begin
          decision = DECIDE_RETRY;
        end
      end
    endcase
  end

  // A3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a3_kind <= a2_kind;
    a3_decision <= decision;
    a3_reentry <= a2_reentry;
    a3_queue_index <= a2_queue_index;
    a3_ticket <= a2_ticket;
    a3_id <= a2_id;
    a3_line <= a2_line;
    a3_start <= a2_start;
    a3_len <= a2_len;
    a3_wrap <= a2_wrap;
    a3_way <= hit_way;
    a3_cache_hit <= cache_hit;
    a3_hit_prefetched <= hit_prefetched;
    a3_entry <= decision_entry;
    a3_wcb_entry <= decision_wcb_entry;
    a3_after <= decision_after;
    a3_after_entry <= wcb_sending_entry;
    a3_tracker_vector <= tracker_vector;
  end

  // A3 request classes
  logic a3_read;
  logic a3_write;
  logic a3_prefetch;
  logic a3_first;
  logic a3_raise;
  logic a3_release;

  assign a3_read = a3_valid & (a3_kind == KIND_READ);
  assign a3_write = a3_valid & (a3_kind == KIND_WRITE);
  assign a3_prefetch = a3_valid & (a3_kind == KIND_PREFETCH);
  assign a3_first = a3_read & ~a3_reentry;
  assign a3_allocating = (a3_read | a3_prefetch) & (a3_decision == DECIDE_ALLOCATE);
  assign a3_writing = a3_write & (a3_decision != DECIDE_ERROR);
  assign a3_write_target = (a3_decision == DECIDE_MERGE) ? a3_wcb_entry : wcb_alloc_entry;
  assign a3_raise = a3_read & (a3_decision >= DECIDE_JOIN);
  assign a3_release = a3_read & (a3_decision <= DECIDE_JOIN);

  // ticket update
  assign ticket_update = a3_read;
  assign ticket_index = a3_ticket;
  assign ticket_first = a3_first;
  assign ticket_id = a3_id;
  assign ticket_start = a3_start;
  assign ticket_len = a3_len;
  assign ticket_wrap = a3_wrap;
  assign ticket_set = a3_line[5:0];
  assign ticket_way = a3_way;
  assign ticket_join = a3_read & ((a3_decision == DECIDE_ROB) | (a3_decision == DECIDE_JOIN));
  assign ticket_slot = tracker_join_slot;
  assign ticket_allocate = a3_read & (a3_decision == DECIDE_ALLOCATE);
  assign ticket_waiting = a3_raise;
  assign tracker_join_entry = a3_entry;

  always_comb begin
    case (a3_decision)
      DECIDE_ERROR: ticket_kind = TICKET_ERROR;
      DECIDE_HIT: ticket_kind = TICKET_HIT;
      DECIDE_ROB: ticket_kind = TICKET_ROB;
      DECIDE_JOIN: ticket_kind = TICKET_ROB;
      DECIDE_ALLOCATE: ticket_kind = TICKET_ROB;
      default: ticket_kind = TICKET_PENDING;
    endcase
  end

  // tracker update
  assign tracker_allocate = a3_allocating;
  assign tracker_allocate_line = a3_line;
  assign tracker_allocate_demand = a3_read;
  assign tracker_allocate_slot = next_slot;
  assign tracker_stale = a3_writing;
  assign tracker_stale_vector = a3_tracker_vector;
  assign a3_write_valid = a3_writing;
  assign a3_write_line = a3_line;

  // cache update
  assign a3_hit_valid = a3_read & (a3_decision == DECIDE_HIT);
  assign a3_hit_set = a3_line[5:0];
  assign a3_hit_way = a3_way;
  assign invalidate_valid = a3_writing & a3_cache_hit;
  assign invalidate_set = a3_line[5:0];
  assign invalidate_way = a3_way;

  // WCB command
  assign wcb_command = a3_write;
  assign wcb_command_error = (a3_decision == DECIDE_ERROR);
  assign wcb_command_merge = (a3_decision == DECIDE_MERGE);
  assign wcb_command_entry = a3_write_target;
  assign wcb_command_after = a3_after;
  assign wcb_command_after_entry = a3_after_entry;
  assign wcb_command_line = a3_line;
  assign wcb_command_id = a3_id;

  // prefetch trigger, freeze and events
  assign prefetch_trigger = (a3_read & (a3_decision == DECIDE_ALLOCATE)) | (a3_hit_valid & a3_hit_prefetched);
  assign prefetch_trigger_line = a3_line;
  assign freeze_raise = a3_raise;
  assign event_hit = a3_first & ((a3_decision == DECIDE_HIT) | (a3_decision == DECIDE_ROB));
  assign event_miss = a3_first & a3_raise;

  // A4 records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a4_allocate_valid <= 1'b0;
      a4_write_valid <= 1'b0;
    end else begin
      a4_allocate_valid <= a3_allocating;
      a4_write_valid <= a3_writing;
    end
  end

  always_ff @(posedge clk) begin
    a4_allocate_line <= a3_line;
    a4_allocate_entry <= tracker_alloc_entry;
    a4_allocate_prefetch <= a3_prefetch;
    a4_write_line <= a3_line;
    a4_write_entry <= a3_write_target;
  end

  // queue places at A3
  logic       a3_waits;
  logic       retry_push;
  logic       replay_push;
  logic       place_pop;
  logic       place_write;
  logic [1:0] a3_reason;
  logic [5:0] a3_wait_entry;
  logic       a3_done;
  logic [2:0] retry_free_index;
  logic [2:0] replay_free_index;
  logic [2:0] place_target;

  assign a3_waits = a3_read & ((a3_decision == DECIDE_WAIT) | (a3_decision == DECIDE_RETRY) | (a3_decision == DECIDE_PARK));
  assign retry_push = a3_first & ((a3_decision == DECIDE_WAIT) | (a3_decision == DECIDE_RETRY));
  assign replay_push = a3_first & (a3_decision == DECIDE_PARK);
  assign place_pop = a3_read & a3_reentry & ~a3_waits;
  assign place_write = a3_waits;

  always_comb begin
    retry_free_index = 3'd0;
    replay_free_index = 3'd4;
    for (int index = QUEUE_ENTRIES - 1; index >= 0; index--) begin
      if (!place_valid[index]) begin
        retry_free_index = index[2:0];
      end
      if (!place_valid[index + QUEUE_ENTRIES]) begin
        replay_free_index = 3'(index + QUEUE_ENTRIES);
      end
    end
  end

  always_comb begin
    place_target = a3_queue_index;
    if (retry_push) begin
      place_target = retry_free_index;
    end else if (replay_push) begin
      place_target = replay_free_index;
    end
  end

  // A read that waits on a WCB entry or a prefetch that is already gone must
  // not wait for an event that has passed.
  always_comb begin
    a3_reason = WAIT_CREDIT;
    a3_wait_entry = a3_entry;
    a3_done = 1'b0;
    if (a3_decision == DECIDE_WAIT) begin
      a3_reason = WAIT_WCB;
      a3_wait_entry = {1'b0, a3_wcb_entry};
      a3_done = ~wcb_live[a3_wcb_entry] | (wcb_freed & (wcb_freed_entry == a3_wcb_entry));
    end else if (a3_decision == DECIDE_PARK) begin
      a3_reason = WAIT_PREFETCH;
      a3_done = ~tracker_live[a3_entry] | (retire_valid & (retire_entry == a3_entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      place_inflight <= '0;
      place_done <= '0;
      place_reason <= '0;
    end else begin
      for (int index = 0; index < PLACES; index++) begin
        if (wcb_freed && place_reason[index] == WAIT_WCB && place_entry[index] == {1'b0, wcb_freed_entry}) begin
          place_done[index] <= 1'b1;
        end
        if (retire_valid && place_reason[index] == WAIT_PREFETCH && place_entry[index] == retire_entry) begin
          place_done[index] <= 1'b1;
        end
      end
      if (bubble_reentry_grant) begin
        place_inflight[reentry_pick] <= 1'b1;
      end
      if (place_pop) begin
        place_valid[a3_queue_index] <= 1'b0;
        place_inflight[a3_queue_index] <= 1'b0;
      end
      if (place_write) begin
        place_valid[place_target] <= 1'b1;
        place_inflight[place_target] <= 1'b0;
        place_done[place_target] <= a3_done;
        place_reason[place_target] <= a3_reason;
      end
    end
  end

  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic place_clk;
    logic [5:0]           entry_field;
    logic [5:0]           ticket_field;
    logic [LINE_BITS-1:0] line_field;

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (place_write & (place_target == 3'(place))),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry_field <= a3_wait_entry;
      ticket_field <= a3_ticket;
      line_field <= a3_line;
    end

    assign place_entry[place] = entry_field;
    assign place_ticket[place] = ticket_field;
    assign place_line[place] = line_field;
  end

  // re-entry choice, replay places first
  logic              credit_now;
  logic [PLACES-1:0] place_ready;

  assign credit_now = link_up & (tracker_free_count != 7'd0) & (tracker_outstanding < window);

  always_comb begin
    for (int index = 0; index < PLACES; index++) begin
      place_ready[index] = place_valid[index] & ~place_inflight[index] & ((place_reason[index] == WAIT_CREDIT) ? credit_now : place_done[index]);
    end
  end

  always_comb begin
    reentry_pick = 3'd0;
    for (int index = 0; index < PLACES; index++) begin
      if (place_ready[index]) begin
        reentry_pick = index[2:0];
      end
    end
  end

  assign reentry_available = (|place_ready) & ~reentry_inflight;

  // bubble arbitration, one cycle ahead of the bubble
  logic bubble_request;
  logic bubble_tag_write_grant;
  logic bubble_prefetch_grant;

  // A request granted in this cycle does not reserve the following slot too.
  assign bubble_request = (tag_write_request & ~bubble_tag_write_grant) | (reentry_available & ~bubble_reentry_grant) | (prefetch_request & ~bubble_prefetch_grant);
  assign bubble_tag_write_grant = slot_reserved & tag_write_request;
  assign bubble_reentry_grant = slot_reserved & ~tag_write_request & reentry_available;
  assign bubble_prefetch_grant = slot_reserved & ~tag_write_request & ~reentry_available & prefetch_request;
  assign tag_write_grant = bubble_tag_write_grant;
  assign prefetch_grant = bubble_prefetch_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reserved <= 1'b0;
      bubble_tag_write <= 1'b0;
      bubble_reentry <= 1'b0;
      bubble_prefetch <= 1'b0;
      reentry_inflight <= 1'b0;
    end else begin
      slot_reserved <= bubble_request;
      bubble_tag_write <= bubble_tag_write_grant;
      bubble_reentry <= bubble_reentry_grant;
      bubble_prefetch <= bubble_prefetch_grant;
      if (bubble_reentry_grant) begin
        reentry_inflight <= 1'b1;
      end else if (a3_read && a3_reentry) begin
        reentry_inflight <= 1'b0;
      end
    end
  end

  // The bubble's line is registered at the grant, so the A1 compares start at
  // a register.
  always_ff @(posedge clk) begin
    if (bubble_reentry_grant) begin
      bubble_index <= reentry_pick;
      bubble_ticket <= place_ticket[reentry_pick];
      bubble_line <= place_line[reentry_pick];
    end else if (bubble_prefetch_grant) begin
      bubble_line <= prefetch_line;
    end
  end

  // ticket and slot counts
  logic [6:0] tickets_available;
  logic [6:0] slots_available;
  logic [6:0] tickets_next;
  logic [6:0] slots_next;
  logic [6:0] slots_kept;
  logic [6:0] slots_kept_freed;
  logic       slots_left;

  assign tickets_next = tickets_available + {6'd0, ticket_release} - {6'd0, read_accept};

  // slot_freed comes late, from the ROB's scan of all 64 slots, so the count
  // is formed both ways ahead of it and slot_freed only selects.
  assign slots_kept = slots_available + {6'd0, a3_release} - {6'd0, read_accept};
  assign slots_kept_freed = slots_kept + 7'd1;
  assign slots_next = slot_freed ? slots_kept_freed : slots_kept;
  assign slots_left = slot_freed ? (slots_kept_freed != 7'd0) : (slots_kept != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tickets_available <= 7'(TICKETS);
      slots_available <= 7'(ROB_SLOTS);
    end else begin
      tickets_available <= tickets_next;
      slots_available <= slots_next;
    end
  end

  // room in the queues for every read still undecided
  logic [2:0] retry_free;
  logic [2:0] replay_free;
  logic [2:0] undecided;
  logic       queues_ok;

  always_comb begin
    retry_free = 3'(QUEUE_ENTRIES);
    replay_free = 3'(QUEUE_ENTRIES);
    for (int index = 0; index < QUEUE_ENTRIES; index++) begin
      retry_free = retry_free - {2'd0, place_valid[index]};
      replay_free = replay_free - {2'd0, place_valid[index + QUEUE_ENTRIES]};
    end
  end

  assign undecided = {2'd0, a1_valid & (a1_kind == KIND_READ)} + {2'd0, a2_valid & (a2_kind == KIND_READ)} + {2'd0, read_accept} + 3'd1;
  assign queues_ok = ((retry_free - {2'd0, retry_push}) >= undecided) & ((replay_free - {2'd0, replay_push}) >= undecided);

  // write in flight from AW to the end of its merge
  logic write_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
    end else if (write_accept) begin
      write_busy <= 1'b1;
    end else if (write_done) begin
      write_busy <= 1'b0;
    end
  end

  assign read_ready_next = rst_n & ~bubble_request & (tickets_next != 7'd0) & slots_left & queues_ok;
  assign write_ready_next = rst_n & ~bubble_request & burst_complete_next & ~write_accept & (~write_busy | write_done) & (wcb_free_count != 6'd0) & b_room_next;

endmodule
