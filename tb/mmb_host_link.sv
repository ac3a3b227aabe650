// Host side of the four-lane link: frames, flits, host memory and answers
module mmb_host_link
  import mmb_pkg::*;
  import mmb_ref_model::*;
  import mmb_tb_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [3:0][31:0] tx_data,
  input  logic [3:0]       rx_clk,
  output logic [3:0][63:0] rx_data,
  output logic [3:0]       rx_valid
);

  localparam int KIND_DATA = 0;
  localparam int KIND_ACK = 1;
  localparam int KIND_INIT_ANSWER = 2;
  localparam int KIND_OTHER = 3;
  localparam int RING = 64;
  localparam int SCAN_LIMIT = 32;

  // one flit waiting to be sent
  class host_flit;
    flit_t  flit;
    int     kind;
    real    ready_ns;
    bit     held;
    bit     poisoned;
    bit     duplicate_after;
    bit     duplicate;
    int     tag;
    logic [1:0] generation;
    int     beat;
    line_t  line;

    function new();
      flit = '0;
      kind = KIND_OTHER;
      ready_ns = 0.0;
      held = 1'b0;
      poisoned = 1'b0;
      duplicate_after = 1'b0;
      duplicate = 1'b0;
      tag = 0;
      generation = 2'd0;
      beat = 0;
      line = '0;
    endfunction
  endclass

  // answer behaviour, set by the tests
  int     window = 64;
  real    answer_delay_min_ns = 2.0;
  real    answer_delay_max_ns = 20.0;
  real    beat_spread_ns = 5.0;
  bit     shuffle_beats = 1'b1;
  bit     interleave = 1'b1;
  int     duplicate_percent = 0;
  int     late_percent = 0;
  real    late_delay_ns = 0.0;
  real    ack_delay_min_ns = 2.0;
  real    ack_delay_max_ns = 20.0;
  bit     ack_priority = 1'b0;
  bit     hold_answers = 1'b0;
  bit     hold_acks = 1'b0;
  bit     hold_unread_tail = 1'b0;
  bit     poison_replaced = 1'b0;
  bit     poison_after_init = 1'b0;
  real    init_answer_delay_ns = 200.0;
  int     lose_init = 0;
  int     lose_init_answer = 0;
  int     corrupt_requests = 0;
  int     corrupt_request_percent = 100;
  int     corrupt_data = 0;
  int     corrupt_data_percent = 100;
  int     unknown_flits = 0;
  int     corrupt_acks = 0;
  int     corrupt_writes = 0;
  int     pause_percent = 0;
  int     corrupt_marker_lane = -1;
  bit     rx_garbage_markers = 1'b1;
  bit     trace = 1'b0;

  // Beats whose lane words the test chose. While frame_start_flits is above
  // zero, each beat of frame_start_beats waits for the first flit slot of a
  // frame, one a frame. While frame_start_barred is set, no other chosen beat
  // goes in that slot.
  bit     chosen_beats[logic [LINE_BITS+1:0]];
  bit     frame_start_beats[logic [LINE_BITS+1:0]];
  int     frame_start_flits = 0;
  bit     frame_start_barred = 1'b0;
  int     frame_start_sent = 0;

  // one-slot pauses on every lane, taken at the next flit slots
  int     pause_requests = 0;

  // lines that the bench reads itself, and lines whose next answer waits
  bit     demanded[line_t];
  bit     held_lines[line_t];
  real    init_answer_delay_once_ns = -1.0;

  // statistics
  int     requests_received = 0;
  int     requests_replaced = 0;
  int     answers_completed = 0;
  int     flushes_completed = 0;
  int     inits_received = 0;
  int     init_answers_sent = 0;
  int     acks_sent = 0;
  int     duplicates_sent = 0;
  int     poisoned_sent = 0;
  int     unknown_sent = 0;
  int     rx_data_corrupted = 0;
  int     rx_acks_corrupted = 0;
  int     pauses = 0;
  int     tx_corrupted = 0;
  int     markers_corrupted = 0;
  int     pool_peak = 0;

  // send cycles of the latest acknowledge and of the first and last beat of
  // each line's latest answer, taken when the first lane sends the slot
  int     acks_decided = 0;
  longint ack_decided_cycle = -1;
  longint first_beat_cycle[line_t];
  longint last_beat_cycle[line_t];

  // held read requests, one per tag
  bit         held_valid[64];
  logic [1:0] held_generation[64];
  line_t      held_line[64];
  logic [3:0] held_sent[64];
  logic [3:0] held_good[64];
  real        held_ready_ns[64];
  longint     held_cycle[64];

  // partial flushes, one per WCB tag
  bit         flush_valid[64];
  logic [1:0] flush_generation[64];
  line_t      flush_line[64];
  logic [3:0] flush_have[64];
  beat_t      flush_data[64][4];
  logic [15:0] flush_mask[64][4];
  longint     flush_flit_cycle[64][4];
  logic [1:0] flush_latest_generation[64];
  int         open_flush_tag[line_t];
  logic [3:0] line_good_beats[line_t];

  host_flit   pool[$];
  logic [7:0] init_sequence;
  int         init_last = -1;
  bit         init_pending = 1'b0;
  bit         init_answered = 1'b0;

  // receive slots
  bit         rx_started = 1'b0;
  real        rx_start_ns = 0.0;
  real        rx_slot_ns = 2.5;
  real        lane_skew[4];
  longint     next_word[4];
  longint     slots_decided = 0;
  flit_t      slot_flit[RING];
  int         slot_bad_lane[RING];
  int         slot_bad_bit[RING];
  bit         slot_used[RING];

  // link figures
  bit         rx_measure_armed = 1'b0;
  int         rx_measure_frames = 0;
  longint     rx_window_first_slot = -1;
  longint     rx_window_end_slot = -1;
  real        rx_window_start_ns = 0.0;
  longint     rx_used_slots = 0;
  real        rx_gbps = -1.0;

  bit         tx_measure_armed = 1'b0;
  int         tx_measure_frames = 0;
  longint     tx_window_start = -1;
  longint     tx_window_end = -1;
  longint     tx_used_cycles = 0;
  real        tx_gbps = -1.0;
  int         tx_window_flits[16];

  // transmit side receiver
  bit         tx_aligned = 1'b0;
  int         tx_position = 0;
  logic [3:0][31:0] tx_low;
  longint     tx_flit_cycle = 0;
  longint     tx_search_deadline = -1;
  bit         core_in_reset = 1'b0;

  initial begin
    for (int tag = 0; tag < 64; tag++) begin
      held_valid[tag] = 1'b0;
      flush_valid[tag] = 1'b0;
      flush_latest_generation[tag] = 2'd0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_skew[lane] = 0.0;
      next_word[lane] = 0;
    end
    rx_started = 1'b0;
    slots_decided = 0;
    init_pending = 1'b0;
    init_answered = 1'b0;
    tx_aligned = 1'b0;
    core_in_reset = 1'b1;
    rx_valid = '0;
    rx_data = '0;
  end

  // test controls
  function automatic void start(input real delay_ns);
    rx_start_ns = $realtime + delay_ns;
    rx_started = 1'b1;
  endfunction

  function automatic void release_answers();
    hold_answers = 1'b0;
    foreach (pool[i]) begin
      if (pool[i].kind == KIND_DATA && pool[i].held) begin
        pool[i].held = 1'b0;
        pool[i].ready_ns = $realtime + real'($urandom_range(40)) * 0.5;
      end
    end
  endfunction

  function automatic void release_line(input line_t line);
    held_lines.delete(line);
    foreach (pool[i]) begin
      if (pool[i].kind == KIND_DATA && pool[i].held && pool[i].line == line) begin
        pool[i].held = 1'b0;
        pool[i].ready_ns = $realtime + real'($urandom_range(20)) * 0.5;
      end
    end
  endfunction

  function automatic void release_acks();
    hold_acks = 1'b0;
    foreach (pool[i]) begin
      if (pool[i].kind == KIND_ACK && pool[i].held) begin
        pool[i].held = 1'b0;
        pool[i].ready_ns = $realtime;
      end
    end
  endfunction

  function automatic void release_one_ack();
    foreach (pool[i]) begin
      if (pool[i].kind == KIND_ACK && pool[i].held) begin
        pool[i].held = 1'b0;
        pool[i].ready_ns = $realtime;
        return;
      end
    end
  endfunction

  function automatic void release_acks_except(input line_t line);
    foreach (pool[i]) begin
      if (pool[i].kind == KIND_ACK && pool[i].held && pool[i].line != line) begin
        pool[i].held = 1'b0;
        pool[i].ready_ns = $realtime;
      end
    end
  endfunction

  function automatic void release_last_ack();
    for (int i = pool.size() - 1; i >= 0; i--) begin
      if (pool[i].kind == KIND_ACK && pool[i].held) begin
        pool[i].held = 1'b0;
        pool[i].ready_ns = $realtime;
        return;
      end
    end
  endfunction

  function automatic int held_acks();
    int count;
    count = 0;
    foreach (pool[i]) begin
      if (pool[i].kind == KIND_ACK && pool[i].held) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int outstanding_requests();
    int count;
    count = 0;
    for (int tag = 0; tag < 64; tag++) begin
      count += int'(held_valid[tag]);
    end
    return count;
  endfunction

  function automatic int outstanding_prefetches();
    int count;
    count = 0;
    for (int tag = 0; tag < 64; tag++) begin
      count += int'(held_valid[tag] && !demanded.exists(held_line[tag]));
    end
    return count;
  endfunction

  function automatic bit line_requested(input line_t line);
    for (int tag = 0; tag < 64; tag++) begin
      if (held_valid[tag] && held_line[tag] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int pool_size();
    return pool.size();
  endfunction

  function automatic void measure_links(input int rx_frames, input int tx_frames);
    rx_measure_frames = rx_frames;
    tx_measure_frames = tx_frames;
    rx_measure_armed = 1'b1;
    tx_measure_armed = 1'b1;
    rx_gbps = -1.0;
    tx_gbps = -1.0;
  endfunction

  // time of the next receive frame start on lane 0
  function automatic real next_frame_ns(input real margin_ns);
    real frame_ns;
    real frame_time;
    frame_ns = real'(FRAME_WORDS) * rx_slot_ns;
    frame_time = rx_start_ns + frame_ns * $floor(($realtime - rx_start_ns) / frame_ns);
    while (frame_time - margin_ns < $realtime) begin
      frame_time += frame_ns;
    end
    return frame_time;
  endfunction

  // The lane clocks changed while running: the next slots keep their place.
  function automatic void slot_changed(input real old_slot_ns);
    real position;
    if (!rx_started) begin
      return;
    end
    position = ($realtime - rx_start_ns) / old_slot_ns;
    rx_start_ns = $realtime - position * rx_slot_ns;
  endfunction

  // Host memory changes behind the bridge, so the model's image follows it.
  // Lanes 0 and 1 carry the data of a read data flit.
  function automatic void choose_lane_word(input line_t line, input int beat, input int lane, input logic [63:0] word);
    beat_t data;
    strb_t strb;
    data = '0;
    data[64*lane +: 64] = word;
    strb = '0;
    strb[8*lane +: 8] = 8'hFF;
    host_memory.write(line, 2'(beat), data, strb);
    model.image.write(line, 2'(beat), data, strb);
    chosen_beats[{line, 2'(beat)}] = 1'b1;
  endfunction

  function automatic bit waits_for_frame_start(input host_flit entry);
    return entry.kind == KIND_DATA && frame_start_flits > 0 && frame_start_beats.exists({entry.line, 2'(entry.beat)});
  endfunction

  function automatic bit kept_off(input host_flit entry, input bit first_slot);
    if (entry.kind != KIND_DATA || !chosen_beats.exists({entry.line, 2'(entry.beat)})) begin
      return 1'b0;
    end
    if (frame_start_beats.exists({entry.line, 2'(entry.beat)})) begin
      return frame_start_flits > 0;
    end
    return frame_start_barred && first_slot;
  endfunction

  function automatic int frame_start_entry();
    foreach (pool[i]) begin
      if (!pool[i].held && !pool[i].poisoned && pool[i].ready_ns <= $realtime && waits_for_frame_start(pool[i])) begin
        frame_start_flits--;
        frame_start_sent++;
        return i;
      end
    end
    return -1;
  endfunction

  function automatic real random_between(input real low, input real high);
    if (high <= low) begin
      return low;
    end
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  // read request from the bridge
  function automatic void take_request(input int tag, input logic [1:0] generation, input line_t line);
    real delay;
    real spread;
    int order[4];
    int duplicate_index;
    host_flit entry;
    bit replacing;
    bit hold_this;
    requests_received++;
    if (trace) begin
      note($sformatf("host: request tag %0d gen %0d line %h", tag, generation, line));
    end
    if (!init_answered) begin
      fail($sformatf("read request tag %0d line %h before the host answered the init", tag, line));
    end
    // A new request on a held tag replaces the old one, whatever its line,
    // because the bridge may finish a line from beats of older generations.
    replacing = held_valid[tag];
    if (replacing) begin
      requests_replaced++;
      for (int i = pool.size() - 1; i >= 0; i--) begin
        if (pool[i].kind == KIND_DATA && pool[i].tag == tag && !pool[i].poisoned) begin
          pool.delete(i);
        end
      end
      if (poison_replaced && (held_generation[tag] != generation || held_line[tag] != line)) begin
        for (int beat = 0; beat < 4; beat++) begin
          if (beat != int'(generation)) begin
            continue;
          end
          entry = new();
          entry.kind = KIND_DATA;
          entry.tag = tag;
          entry.generation = held_generation[tag];
          entry.beat = beat;
          entry.line = held_line[tag];
          entry.poisoned = 1'b1;
          entry.held = 1'b0;
          entry.ready_ns = $realtime + 4.0 + real'(beat);
          entry.flit = make_flit(FLIT_READ_DATA, 6'(tag), held_generation[tag], 2'(beat), 16'd0, held_line[tag], 8'd0,
                                 7'd0, ~host_memory.read(held_line[tag], 2'(beat)));
          pool.push_back(entry);
        end
      end
    end
    held_valid[tag] = 1'b1;
    held_generation[tag] = generation;
    held_line[tag] = line;
    held_sent[tag] = 4'd0;
    held_good[tag] = 4'd0;
    held_cycle[tag] = longint'(cycle);
    if (outstanding_requests() > window) begin
      fail($sformatf("request tag %0d makes %0d read tags outstanding, window is %0d", tag, outstanding_requests(), window));
    end

    // answer timing and order
    delay = random_between(answer_delay_min_ns, answer_delay_max_ns);
    if (!replacing && late_percent > 0 && int'($urandom_range(99)) < late_percent) begin
      delay = late_delay_ns;
    end
    if (replacing && held_ready_ns[tag] > $realtime + delay) begin
      delay = held_ready_ns[tag] - $realtime;
    end
    held_ready_ns[tag] = $realtime + delay;
    for (int k = 0; k < 4; k++) begin
      order[k] = k;
    end
    if (shuffle_beats) begin
      for (int k = 3; k > 0; k--) begin
        int other;
        int swap;
        other = $urandom_range(k);
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
    end
    duplicate_index = -1;
    if (duplicate_percent > 0 && int'($urandom_range(99)) < duplicate_percent) begin
      duplicate_index = $urandom_range(2);
    end
    hold_this = held_lines.exists(line);
    if (hold_this) begin
      held_lines.delete(line);
    end
    spread = 0.0;
    for (int k = 0; k < 4; k++) begin
      entry = new();
      entry.kind = KIND_DATA;
      entry.tag = tag;
      entry.generation = generation;
      entry.beat = order[k];
      entry.line = line;
      entry.poisoned = 1'b0;
      entry.duplicate_after = k == duplicate_index;
      entry.ready_ns = $realtime + delay + spread;
      entry.held = hold_answers || hold_this || (hold_unread_tail && !demanded.exists(line) && k >= 2);
      entry.flit = make_flit(FLIT_READ_DATA, 6'(tag), generation, 2'(order[k]), 16'd0, line, 8'd0, 7'd0,
                             host_memory.read(line, 2'(order[k])));
      pool.push_back(entry);
      spread += random_between(0.0, beat_spread_ns);
    end
    if (pool.size() > pool_peak) begin
      pool_peak = pool.size();
    end
  endfunction

  // write data from the bridge
  function automatic void take_write_data(input int tag, input logic [1:0] generation, input int beat,
                                          input logic [15:0] mask, input line_t line, input beat_t data);
    host_flit entry;
    if (open_flush_tag.exists(line) && open_flush_tag[line] != tag) begin
      fail($sformatf("flush of line %h under tag %0d before the flush under tag %0d was acknowledged",
                     line, tag, open_flush_tag[line]));
    end
    if (!flush_valid[tag] || flush_generation[tag] != generation || flush_line[tag] != line) begin
      flush_valid[tag] = 1'b1;
      flush_generation[tag] = generation;
      flush_line[tag] = line;
      flush_have[tag] = 4'd0;
    end
    flush_data[tag][beat] = data;
    flush_mask[tag][beat] = mask;
    flush_flit_cycle[tag][beat] = tx_flit_cycle;
    flush_have[tag][beat] = 1'b1;
    open_flush_tag[line] = tag;
    if (flush_have[tag] != 4'hF) begin
      return;
    end

    // whole flush: memory first, then the acknowledge
    for (int b = 0; b < 4; b++) begin
      host_memory.write(line, 2'(b), flush_data[tag][b], flush_mask[tag][b]);
      if (tx_window_start >= 0 && flush_flit_cycle[tag][b] >= tx_window_start
          && (tx_window_end < 0 || flush_flit_cycle[tag][b] < tx_window_end)) begin
        tx_used_cycles += 2;
      end
    end
    flushes_completed++;
    flush_valid[tag] = 1'b0;
    flush_latest_generation[tag] = generation;
    entry = new();
    entry.kind = KIND_ACK;
    entry.tag = tag;
    entry.generation = generation;
    entry.line = line;
    entry.poisoned = 1'b0;
    entry.held = hold_acks;
    entry.ready_ns = $realtime + random_between(ack_delay_min_ns, ack_delay_max_ns);
    entry.flit = make_flit(FLIT_WRITE_ACK, 6'(tag), generation, 2'd0, 16'd0, line, 8'd0, 7'd0, '0);
    pool.push_back(entry);
  endfunction

  // init from the bridge: forget everything from before it
  // every init after the first since a core reset carries the next sequence
  function automatic void check_init_sequence(input logic [7:0] sequence_number);
    if (init_last >= 0 && sequence_number != 8'(init_last + 1)) begin
      fail($sformatf("init with sequence %0d after an init with sequence %0d", sequence_number, init_last));
    end
    init_last = int'(sequence_number);
  endfunction

  function automatic void take_init(input logic [7:0] sequence_number);
    host_flit entry;
    host_flit kept[$];
    check_init_sequence(sequence_number);
    inits_received++;
    init_sequence = sequence_number;
    init_answered = 1'b0;
    for (int tag = 0; tag < 64; tag++) begin
      held_valid[tag] = 1'b0;
      flush_valid[tag] = 1'b0;
    end
    open_flush_tag.delete();
    foreach (pool[i]) begin
      if (pool[i].kind == KIND_INIT_ANSWER) begin
        kept.push_back(pool[i]);
      end else if (poison_after_init && pool[i].kind == KIND_DATA) begin
        pool[i].poisoned = 1'b1;
        pool[i].held = 1'b0;
        pool[i].ready_ns = $realtime + init_answer_delay_ns + 20.0 + real'($urandom_range(100));
        pool[i].flit = make_flit(FLIT_READ_DATA, 6'(pool[i].tag), pool[i].generation, 2'(pool[i].beat), 16'd0,
                                 pool[i].line, 8'd0, 7'd0, ~host_memory.read(pool[i].line, 2'(pool[i].beat)));
        kept.push_back(pool[i]);
      end
    end
    pool = kept;
    entry = new();
    entry.kind = KIND_INIT_ANSWER;
    entry.poisoned = 1'b0;
    entry.held = 1'b0;
    entry.ready_ns = $realtime + init_answer_delay_ns;
    if (init_answer_delay_once_ns >= 0.0) begin
      entry.ready_ns = $realtime + init_answer_delay_once_ns;
      init_answer_delay_once_ns = -1.0;
    end
    entry.flit = make_flit(FLIT_INIT_ACK, 6'd0, 2'd0, 2'd0, 16'd0, '0, sequence_number, 7'(window), '0);
    pool.push_back(entry);
  endfunction

  // core reset seen: the receiver searches again and partial flushes are dropped
  function automatic void core_reset_seen();
    tx_aligned = 1'b0;
    init_last = -1;
    for (int tag = 0; tag < 64; tag++) begin
      flush_valid[tag] = 1'b0;
    end
    open_flush_tag.delete();
  endfunction

  // transmit lanes, one word per core cycle
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_reset_seen();
      end
      core_in_reset = 1'b1;
      tx_search_deadline = -1;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        tx_search_deadline = longint'(cycle) + 3 * FRAME_WORDS;
      end
      receive_tx_word(tx_data);
    end
  end

  function automatic bit all_markers(input logic [3:0][31:0] words);
    for (int lane = 0; lane < 4; lane++) begin
      if (words[lane] != TX_MARKER + 32'(lane)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void receive_tx_word(input logic [3:0][31:0] words);
    flit_t flit;
    if (!tx_aligned) begin
      if (all_markers(words)) begin
        tx_aligned = 1'b1;
        tx_position = 1;
        tx_search_deadline = -1;
        tx_frame_start();
      end else if (tx_search_deadline >= 0 && longint'(cycle) > tx_search_deadline) begin
        fail("no transmit markers within three frames of the core reset release");
        tx_search_deadline = -1;
      end
      return;
    end
    if (tx_position == 0) begin
      if (!all_markers(words)) begin
        fail($sformatf("transmit frame without markers on all lanes: %h", words));
        tx_aligned = 1'b0;
        return;
      end
      tx_frame_start();
    end else if (tx_position == 1) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (words[lane] != TX_SKIP) begin
          fail($sformatf("transmit word 1 of lane %0d is %h, skip expected", lane, words[lane]));
          tx_aligned = 1'b0;
          return;
        end
      end
    end else if (tx_position % 2 == 0) begin
      tx_low = words;
      tx_flit_cycle = longint'(cycle);
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        flit[64*lane +: 64] = {words[lane], tx_low[lane]};
      end
      receive_tx_flit(flit);
    end
    tx_position = (tx_position + 1) % FRAME_WORDS;
  endfunction

  function automatic void tx_frame_start();
    if (tx_window_start >= 0 && tx_window_end < 0
        && longint'(cycle) - tx_window_start >= longint'(tx_measure_frames) * FRAME_WORDS) begin
      tx_window_end = longint'(cycle);
    end
    if (tx_measure_armed && tx_window_start < 0) begin
      tx_measure_armed = 1'b0;
      for (int kind = 0; kind < 16; kind++) begin
        tx_window_flits[kind] = 0;
      end
      tx_window_start = longint'(cycle);
      tx_window_end = -1;
      tx_used_cycles = 0;
    end
    if (tx_window_start >= 0 && tx_window_end < 0) begin
      tx_used_cycles += 2;
    end
  endfunction

  function automatic bit tx_in_window();
    return tx_window_start >= 0 && tx_window_end < 0;
  endfunction

  function automatic void receive_tx_flit(input flit_t received);
    flit_t flit;
    flit_t rebuilt;
    bit injected;
    int flip;
    logic [3:0] kind;
    flit = received;
    kind = flit_kind(flit);
    injected = 1'b0;
    if (kind == FLIT_READ_REQ && corrupt_requests > 0 && int'($urandom_range(99)) < corrupt_request_percent) begin
      corrupt_requests--;
      injected = 1'b1;
    end
    if (kind == FLIT_WRITE_DATA && corrupt_writes > 0 && $urandom_range(3) == 0) begin
      corrupt_writes--;
      injected = 1'b1;
    end
    if (kind == FLIT_INIT && lose_init > 0) begin
      lose_init--;
      injected = 1'b1;
      check_init_sequence(flit_sequence(flit));
    end
    if (injected) begin
      flip = $urandom_range(FLIT_BITS - 1);
      flit[flip] = ~flit[flip];
      tx_corrupted++;
    end
    if (tx_in_window()) begin
      tx_window_flits[kind]++;
    end
    if (flit == '0) begin
      return;
    end
    if (!flit_crc_good(flit)) begin
      if (!injected) begin
        fail($sformatf("flit from the bridge with a bad CRC: %h", flit));
      end
      return;
    end
    case (kind)
      FLIT_INIT: begin
        rebuilt = make_flit(FLIT_INIT, 6'd0, 2'd0, 2'd0, 16'd0, '0, flit_sequence(flit), 7'd0, '0);
      end
      FLIT_READ_REQ: begin
        rebuilt = make_flit(FLIT_READ_REQ, flit_tag(flit), flit_generation(flit), 2'd0, 16'd0, flit_line(flit),
                            8'd0, 7'd0, '0);
      end
      FLIT_WRITE_DATA: begin
        rebuilt = make_flit(FLIT_WRITE_DATA, flit_tag(flit), flit_generation(flit), flit_beat(flit), flit_mask(flit),
                            flit_line(flit), 8'd0, 7'd0, flit[127:0]);
      end
      default: begin
        fail($sformatf("flit of type %0d from the bridge: %h", kind, flit));
        return;
      end
    endcase
    if (rebuilt != flit) begin
      fail($sformatf("flit of type %0d from the bridge has a field that its type does not use: %h", kind, flit));
      return;
    end
    case (kind)
      FLIT_INIT: begin
        take_init(flit_sequence(flit));
      end
      FLIT_READ_REQ: begin
        if (tx_in_window()) begin
          tx_used_cycles += 2;
        end
        take_request(int'(flit_tag(flit)), flit_generation(flit), flit_line(flit));
      end
      default: begin
        take_write_data(int'(flit_tag(flit)), flit_generation(flit), int'(flit_beat(flit)), flit_mask(flit),
                        flit_line(flit), flit[127:0]);
      end
    endcase
  endfunction

  // receive slots: decided in order when the first lane needs one
  function automatic int pick_entry(input bit first_slot);
    int ready[$];
    int scanned;
    int poisoned;
    real now;
    now = $realtime;
    if (ack_priority) begin
      foreach (pool[i]) begin
        if (pool[i].kind == KIND_ACK && !pool[i].held && pool[i].ready_ns <= now) begin
          return i;
        end
      end
    end
    scanned = 0;
    poisoned = -1;
    foreach (pool[i]) begin
      if (scanned >= SCAN_LIMIT) begin
        break;
      end
      scanned++;
      if (!pool[i].held && pool[i].ready_ns <= now && !kept_off(pool[i], first_slot)) begin
        if (pool[i].poisoned) begin
          poisoned = poisoned < 0 ? i : poisoned;
          continue;
        end
        if (!interleave) begin
          return i;
        end
        ready.push_back(i);
      end
    end
    if (ready.size() == 0) begin
      return poisoned;
    end
    return ready[$urandom_range(ready.size() - 1)];
  endfunction

  function automatic void decide_slot(input longint slot);
    int index;
    int position;
    int chosen;
    host_flit entry;
    host_flit copy;
    bit used;
    bit corrupt;
    logic [3:0] have;
    index = int'(slot % RING);
    position = int'(slot % FRAME_WORDS);
    slot_flit[index] = '0;
    slot_bad_lane[index] = -1;
    slot_bad_bit[index] = 0;
    slot_used[index] = 1'b0;
    if (position == 0) begin
      if (rx_window_first_slot >= 0 && rx_window_end_slot < 0
          && slot - rx_window_first_slot >= longint'(rx_measure_frames) * FRAME_WORDS) begin
        rx_window_end_slot = slot;
      end
      if (rx_measure_armed && rx_window_first_slot < 0) begin
        rx_measure_armed = 1'b0;
        rx_window_first_slot = slot;
        rx_window_end_slot = -1;
        rx_used_slots = 0;
      end
      if (corrupt_marker_lane >= 0) begin
        slot_bad_lane[index] = corrupt_marker_lane;
        corrupt_marker_lane = -1;
        markers_corrupted++;
      end
      slot_used[index] = 1'b1;
    end else if (position == 1) begin
      slot_used[index] = 1'b1;

      // Every lane waits one more slot from here on, which keeps the skew
      // and leaves gaps in rx_valid.
      if (pause_percent > 0 && int'($urandom_range(99)) < pause_percent) begin
        rx_start_ns += rx_slot_ns;
        pauses++;
      end
    end else if (unknown_flits > 0) begin
      unknown_flits--;
      unknown_sent++;
      slot_flit[index] = make_flit(4'd5, 6'($urandom()), 2'd0, 2'd0, 16'd0, line_t'($urandom()), 8'd0, 7'd0,
                                   random_beat());
    end else begin
      chosen = -1;
      if (position == 2 && frame_start_flits > 0) begin
        chosen = frame_start_entry();
      end
      if (chosen < 0) begin
        chosen = pick_entry(position == 2);
      end
      if (chosen >= 0) begin
        entry = pool[chosen];
        pool.delete(chosen);
        slot_flit[index] = entry.flit;
        corrupt = 1'b0;
        used = 1'b0;
        if (entry.poisoned && held_valid[entry.tag] && held_line[entry.tag] == entry.line
            && (held_generation[entry.tag] == entry.generation || held_generation[entry.tag] + 2'd1 == entry.generation)) begin
          // A poisoned flit that the live request, or a request sent again
          // on its way, would take is not sent.
          slot_flit[index] = '0;
          entry.kind = KIND_OTHER;
        end
        case (entry.kind)
          KIND_DATA: begin
            if (!entry.poisoned && corrupt_data > 0 && int'($urandom_range(99)) < corrupt_data_percent) begin
              corrupt_data--;
              rx_data_corrupted++;
              corrupt = 1'b1;
            end
            if (entry.poisoned) begin
              poisoned_sent++;
              if (trace) begin
                note($sformatf("host: poisoned tag %0d gen %0d beat %0d line %h, held %0d gen %0d line %h", entry.tag,
                               entry.generation, entry.beat, entry.line, held_valid[entry.tag],
                               held_generation[entry.tag], held_line[entry.tag]));
              end
            end else if (trace) begin
              note($sformatf("host: data tag %0d gen %0d beat %0d line %h%s", entry.tag, entry.generation, entry.beat,
                             entry.line, corrupt ? " corrupted" : ""));
            end
            if (entry.duplicate) begin
              duplicates_sent++;
            end
            if (!entry.poisoned && held_valid[entry.tag] && held_generation[entry.tag] == entry.generation
                && held_line[entry.tag] == entry.line) begin
              used = !corrupt && !held_good[entry.tag][entry.beat];
              if (held_sent[entry.tag] == 4'd0) begin
                first_beat_cycle[entry.line] = longint'(cycle);
              end
              held_sent[entry.tag][entry.beat] = 1'b1;
              if (held_sent[entry.tag] == 4'hF) begin
                last_beat_cycle[entry.line] = longint'(cycle);
              end
              if (!corrupt) begin
                held_good[entry.tag][entry.beat] = 1'b1;
              end
              if (held_good[entry.tag] == 4'hF) begin
                answers_completed++;
              end
              if (held_sent[entry.tag] == 4'hF) begin
                held_valid[entry.tag] = 1'b0;
              end
            end
            if (!corrupt) begin
              line_beats_seen(entry.line, entry.beat);
            end
            if (entry.duplicate_after) begin
              copy = new();
              copy.kind = KIND_DATA;
              copy.tag = entry.tag;
              copy.generation = entry.generation;
              copy.beat = entry.beat;
              copy.line = entry.line;
              copy.poisoned = 1'b0;
              copy.held = 1'b0;
              copy.duplicate_after = 1'b0;
              copy.duplicate = 1'b1;
              copy.ready_ns = $realtime + 1.0;
              copy.flit = entry.flit;
              pool.push_front(copy);
            end
          end
          KIND_ACK: begin
            acks_sent++;
            acks_decided++;
            ack_decided_cycle = longint'(cycle);
            if (corrupt_acks > 0 && $urandom_range(3) == 0) begin
              corrupt_acks--;
              rx_acks_corrupted++;
              corrupt = 1'b1;
            end
            used = !corrupt && entry.generation == flush_latest_generation[entry.tag];
            if (!corrupt && open_flush_tag.exists(entry.line) && open_flush_tag[entry.line] == entry.tag) begin
              open_flush_tag.delete(entry.line);
            end
          end
          KIND_INIT_ANSWER: begin
            if (lose_init_answer > 0) begin
              lose_init_answer--;
              corrupt = 1'b1;
            end else begin
              init_answered = 1'b1;
              init_answers_sent++;
            end
          end
          default: begin
          end
        endcase
        if (corrupt) begin
          slot_bad_lane[index] = $urandom_range(3);
          slot_bad_bit[index] = $urandom_range(63);
        end
        slot_used[index] = used;
      end
    end
    if (position >= 2 && pause_requests > 0) begin
      pause_requests--;
      rx_start_ns += rx_slot_ns;
      pauses++;
    end
    if (rx_window_first_slot >= 0 && rx_window_end_slot < 0 && slot_used[index]) begin
      rx_used_slots++;
    end
  endfunction

  // Every good data beat of a line counts, whatever its request, so that a
  // line that the bridge may have completed is never taken as missing.
  function automatic void line_beats_seen(input line_t line, input int beat);
    logic [3:0] beats;
    beats = line_good_beats.exists(line) ? line_good_beats[line] : 4'd0;
    beats[beat] = 1'b1;
    if (beats == 4'hF) begin
      answer_complete_cycle[line] = longint'(cycle);
      beats = 4'd0;
    end
    line_good_beats[line] = beats;
  endfunction

  function automatic void ensure_decided(input longint slot);
    while (slots_decided <= slot) begin
      decide_slot(slots_decided);
      slots_decided++;
    end
  endfunction

  function automatic logic [63:0] lane_word(input int lane, input longint slot);
    int index;
    int position;
    logic [63:0] word;
    index = int'(slot % RING);
    position = int'(slot % FRAME_WORDS);
    if (position == 0) begin
      word = RX_MARKER + 64'(lane);
      if (slot_bad_lane[index] == lane) begin
        word = RX_MARKER + 64'((lane + 1) % 4);
      end
      return word;
    end
    if (position == 1) begin
      return RX_SKIP;
    end
    word = slot_flit[index][64*lane +: 64];
    if (slot_bad_lane[index] == lane) begin
      word[slot_bad_bit[index]] = ~word[slot_bad_bit[index]];
    end
    return word;
  endfunction

  function automatic logic [63:0] garbage_word(input int lane);
    int choice;
    choice = $urandom_range(7);
    if (rx_garbage_markers && choice == 0) begin
      return RX_MARKER + 64'(lane);
    end
    if (rx_garbage_markers && choice == 1) begin
      return RX_SKIP;
    end
    return {$urandom(), $urandom()};
  endfunction

  // lane 0 times the receive window
  function automatic void lane_zero_sent(input longint slot);
    if (slot == rx_window_first_slot) begin
      rx_window_start_ns = $realtime;
    end
    if (slot == rx_window_end_slot && rx_window_end_slot >= 0) begin
      rx_gbps = real'(rx_used_slots) * 256.0 / ($realtime - rx_window_start_ns);
    end
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge rx_clk[lane]) begin
      if (rx_started
          && $realtime >= rx_start_ns + (real'(next_word[lane]) + lane_skew[lane]) * rx_slot_ns - 0.0005) begin
        ensure_decided(next_word[lane]);
        rx_data[lane] <= lane_word(lane, next_word[lane]);
        rx_valid[lane] <= 1'b1;
        if (lane == 0) begin
          lane_zero_sent(next_word[lane]);
        end
        next_word[lane] = next_word[lane] + 1;
      end else begin
        rx_data[lane] <= garbage_word(lane);
        rx_valid[lane] <= 1'b0;
      end
    end
  end

  // transmit figure at the end of its window
  always @(posedge clk_core) begin
    if (tx_window_end >= 0 && tx_gbps < 0.0 && longint'(cycle) > tx_window_end + FRAME_WORDS) begin
      tx_gbps = real'(tx_used_cycles) * 128.0 / (real'(tx_window_end - tx_window_start) * core_period_ns());
    end
  end

  function automatic real core_period_ns();
    real period;
    period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

endmodule
