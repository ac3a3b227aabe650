// One receive lane: an elastic buffer of 16 words from the lane clock into clk_core.
// The write side drops a skip word when it sees the buffer above half full, and the
// read side repeats one skip word when it sees the buffer below half full, so the
// fill stays near half for any ppm offset within one skip a frame. Flit data may
// hold any value, so both sides find the frame's skip by its place after the
// frame's marker, and a marker whose skip was dropped is stored with a flag bit.
// The pointers cross as Gray codes, and the read side hands one word to deskew on
// each strobe.
module mmb_lane_rx
  import mmb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        read_strobe,
  input  logic        marker_due,
  output logic [63:0] word,
  output logic        word_valid,
  output logic        word_is_marker,
  output logic        word_is_skip,
  output logic        lane_rst_n
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;
  localparam logic [63:0] LANE_MARKER = RX_MARKER + 64'(LANE);

  // Marker bit 2 is zero on every lane. The write side sets it in a stored
  // marker whose skip it dropped.
  localparam int DROPPED_BIT = 2;
  localparam logic [63:0] MARKER_MASK = ~(64'd1 << DROPPED_BIT);

  // Each side sees the other's pointer about three words late, so the thresholds
  // are set on each side's own view to keep the true fill near eight.
  localparam logic [POINTER_BITS-1:0] DROP_LEVEL = 5'd11;
  localparam logic [POINTER_BITS-1:0] ADD_LEVEL = 5'd5;
  localparam logic [POINTER_BITS-1:0] PRIME_LEVEL = 5'd6;

  localparam int WRITE_HOLD_CYCLES = 8;
  localparam int READ_HOLD_CYCLES = 16;

  // Gray code conversions
  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int index = POINTER_BITS - 2; index >= 0; index--) begin
      result[index] = result[index+1] ^ value[index];
    end
    return result;
  endfunction

  // reset
  logic                    reset_request_n;
  logic                    write_request_n;
  logic                    read_request_n;
  logic                    write_rst_n;
  logic                    read_rst_n;

  // write side
  logic [63:0]             input_data;
  logic                    input_valid;
  logic [2:0]              write_hold_count;
  logic                    write_running;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] write_fill;
  logic                    input_is_marker;
  logic [9:0]              write_position;
  logic                    write_locked;
  logic                    frame_marker;
  logic                    drop_next;
  logic                    after_marker;
  logic                    write_full;
  logic                    write_drop;
  logic                    write_enable;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [63:0]             write_word;
  logic [63:0]             storage [DEPTH];

  // read side
  logic [3:0]              read_hold_count;
  logic                    read_running;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_fill;
  logic                    head_available;
  logic [63:0]             head_word;
  logic                    head_valid;
  logic                    head_is_skip;
  logic                    head_is_marker;
  logic                    below_half;
  logic                    primed;
  logic                    skip_repeated;
  logic                    read_after_marker;
  logic                    strobe_read;
  logic                    repeat_skip;
  logic                    advance;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    word_clk;

  // Lane reset in both domains. Either port resets both sides. In test,
  // scan_mode hands each request straight to its side, so each side then takes
  // only the reset port of its own clock.
  assign reset_request_n = rx_rst_n & rst_core_n;
  assign write_request_n = scan_mode ? rx_rst_n : reset_request_n;
  assign read_request_n = scan_mode ? rst_core_n : reset_request_n;

  mmb_reset_sync u_write_reset_sync (
    .clk         (rx_clk),
    .rst_async_n (write_request_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (write_rst_n)
  );

  mmb_reset_sync u_read_reset_sync (
    .clk         (clk_core),
    .rst_async_n (read_request_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (read_rst_n)
  );

  assign lane_rst_n = read_rst_n;

  // Input register
  always_ff @(posedge rx_clk) begin
    input_data <= rx_data;
  end

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  // Both sides hold their pointers at zero for a while after their own reset ends.
  // A short reset pulse reaches the two domains at different times, and the hold
  // lets both pointers and their synchronized copies reach zero before either moves.
  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      write_hold_count <= 3'd0;
      write_running <= 1'b0;
    end else if (!write_running) begin
      write_hold_count <= write_hold_count + 3'd1;
      write_running <= (write_hold_count == 3'(WRITE_HOLD_CYCLES - 1));
    end
  end

  // Read pointer into rx_clk
  mmb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (rx_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_gray_synced);
    end
  end

  // Frame position. A marker value is the frame's marker only where the count
  // expects one, or while the count is not locked. Only a marker that comes a
  // whole frame after the one before can drop the skip behind it, so a marker
  // value in flit data cannot. The decision is taken with the marker, and
  // after_marker then drops the next word, which is the frame's skip.
  assign write_fill = write_pointer - read_pointer_seen;
  assign input_is_marker = (input_data == LANE_MARKER);
  assign write_full = write_fill[POINTER_BITS-1];
  assign frame_marker = input_is_marker && (!write_locked || (write_position == '0));
  assign drop_next = frame_marker && write_locked && (write_fill >= DROP_LEVEL);
  assign write_drop = after_marker;

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      after_marker <= 1'b0;
      write_locked <= 1'b0;
      write_position <= '0;
    end else if (input_valid) begin
      after_marker <= drop_next;
      write_locked <= frame_marker || (write_locked && (write_position != '0));
      write_position <= frame_marker ? 10'd1 : write_position + 10'd1;
    end
  end
  assign write_enable = input_valid && write_running && !write_full && !write_drop;
  assign write_word = drop_next ? (input_data | ~MARKER_MASK) : input_data;
  assign write_pointer_next = write_pointer + POINTER_BITS'(write_enable);

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= binary_to_gray(write_pointer_next);
    end
  end

  // Storage, one gated bank per word
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] entry_word;

    assign entry_enable = write_enable && (write_pointer[3:0] == 4'(entry));

    mmb_clock_gate u_entry_gate (
      .clk       (rx_clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_word;
    end

    assign storage[entry] = entry_word;
  end

  // Hold after reset
  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_hold_count <= 4'd0;
      read_running <= 1'b0;
    end else if (!read_running) begin
      read_hold_count <= read_hold_count + 4'd1;
      read_running <= (read_hold_count == 4'(READ_HOLD_CYCLES - 1));
    end
  end

  // Write pointer into clk_core
  mmb_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (clk_core),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      write_pointer_seen <= '0;
    end else begin
      write_pointer_seen <= gray_to_binary(write_gray_synced);
    end
  end

  // Head of the buffer. A fill above 16 only appears while one side restarts.
  assign read_fill = write_pointer_seen - read_pointer;
  assign head_available = read_running && (read_fill != '0) && (!read_fill[POINTER_BITS-1] || (read_fill[3:0] == 4'd0));
  assign head_word = storage[read_pointer[3:0]];

  // The decision at a strobe uses head flags taken in the cycle before. A strobe
  // right after an advance would find them stale, so head_valid is cleared for that
  // cycle and the strobe reads nothing. The common strobe never comes that often.
  // The deskew raises marker_due where the frame's marker can come, so the skip
  // that is repeated or flagged is the one after the frame's marker, never data.
  assign strobe_read = read_strobe && head_valid && primed;
  assign repeat_skip = head_is_skip && read_after_marker && below_half && !skip_repeated;
  assign advance = strobe_read && !repeat_skip;
  assign read_pointer_next = read_pointer + POINTER_BITS'(advance);

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      head_valid <= 1'b0;
      below_half <= 1'b1;
    end else begin
      head_valid <= head_available && !advance;
      below_half <= (read_fill <= ADD_LEVEL);
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_available) begin
      head_is_skip <= (head_word == RX_SKIP);
      head_is_marker <= ((head_word & MARKER_MASK) == LANE_MARKER);
    end
  end

  // Reading starts once the buffer is near half full, and starts over after it
  // runs empty at a strobe, so the fill does not settle near empty.
  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      primed <= 1'b0;
    end else if (!primed) begin
      primed <= head_available && (read_fill >= PRIME_LEVEL);
    end else if (read_strobe && !head_valid) begin
      primed <= 1'b0;
    end
  end

  // Pointer and skip repeat
  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      skip_repeated <= 1'b0;
      read_after_marker <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= binary_to_gray(read_pointer_next);
      if (strobe_read) begin
        skip_repeated <= repeat_skip;
        read_after_marker <= head_is_marker && marker_due && !head_word[DROPPED_BIT];
      end
    end
  end

  // Word output
  mmb_clock_gate u_word_gate (
    .clk       (clk_core),
    .enable    (strobe_read),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= head_word;
  end

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      word_valid <= 1'b0;
      word_is_marker <= 1'b0;
      word_is_skip <= 1'b0;
    end else begin
      word_valid <= strobe_read;
      word_is_marker <= strobe_read && head_is_marker;
      word_is_skip <= strobe_read && head_is_skip && (read_after_marker || skip_repeated);
    end
  end

endmodule
