// Lane deskew: aligns the four receive lanes on their markers and builds 256-bit flits.
// Each lane finds its own marker, removes the skip words behind it, and queues the
// next 1,022 words in an eight-word FIFO, marking the first word of each frame. A
// flit leaves when every FIFO holds a word, and the frame marks of the four heads
// must agree. A missing marker, disagreeing heads, an overflow or a lane reset drop
// alignment, and every lane then searches for its next marker.
module mmb_deskew
  import mmb_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            lane_rst_n,

  input  logic [LANES-1:0][63:0]      lane_word,
  input  logic [LANES-1:0]            lane_word_valid,
  input  logic [LANES-1:0]            lane_word_is_marker,
  input  logic [LANES-1:0]            lane_word_is_skip,

  output logic                        read_strobe,
  output logic [LANES-1:0]            lane_marker_due,
  output logic [FLIT_BITS-1:0]        flit,
  output logic                        flit_valid,
  output logic                        aligned,
  output logic                        align_loss
);

  localparam int DEPTH = 8;
  localparam int FLIT_WORDS = FRAME_WORDS - 2;

  typedef enum logic [1:0] {
    LANE_SEARCH,
    LANE_SKIPS,
    LANE_DATA
  } lane_state_t;

  logic [LANES-1:0]       lane_error;
  logic [LANES-1:0]       lane_not_empty;
  logic [LANES-1:0][63:0] head_word;
  logic [LANES-1:0]       head_frame_start;
  logic                   all_not_empty;
  logic                   heads_agree;
  logic                   pop;
  logic                   pop_good;
  logic                   restart_request;
  logic                   restart;

  // Common read strobe, every other cycle. Lane words arrive in the cycles between
  // strobes and flits leave in strobe cycles, so a push and a pop never meet.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_strobe <= 1'b0;
    end else begin
      read_strobe <= !read_strobe;
    end
  end

  // Per lane intake and FIFO
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_state_t state;
    logic [9:0]  flit_count;
    logic        expect_marker;
    logic        push;
    logic        push_frame_start;
    logic        marker_missing;
    logic        overflow;
    logic        relock;
    logic        lane_flush;
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  fill;
    logic        lane_clear;
    logic [64:0] entries [DEPTH];
    logic [64:0] head_entry;

    assign lane_clear = !rst_n || !lane_rst_n[lane] || restart;

    // While the lanes are not aligned, a lane that overflows has locked on a data
    // word that looked like its marker, and searches again alone. A marker seen in
    // that time moves the lock to it for the same reason.
    assign relock = !aligned && lane_word_valid[lane] && lane_word_is_marker[lane] && (state != LANE_SEARCH);
    assign lane_flush = !aligned && overflow;

    // word classification by frame position
    always_comb begin
      push = 1'b0;
      push_frame_start = 1'b0;
      marker_missing = 1'b0;
      if (lane_word_valid[lane]) begin
        case (state)
          LANE_SKIPS: begin
            push = !lane_word_is_skip[lane];
            push_frame_start = 1'b1;
          end
          LANE_DATA: begin
            push = !expect_marker;
            marker_missing = expect_marker && !lane_word_is_marker[lane];
          end
          default: begin
          end
        endcase
      end
      if (relock) begin
        push = 1'b0;
      end
    end

    // While aligned, only the word after word 1,022 can be the frame's marker.
    assign lane_marker_due[lane] = !aligned || expect_marker;

    assign overflow = push && (fill == 4'(DEPTH)) && !pop;
    assign lane_error[lane] = marker_missing || (aligned && overflow);

    // frame position
    always_ff @(posedge clk_core) begin
      if (lane_clear || lane_flush) begin
        state <= LANE_SEARCH;
        flit_count <= '0;
        expect_marker <= 1'b0;
      end else if (relock) begin
        state <= LANE_SKIPS;
        flit_count <= '0;
        expect_marker <= 1'b0;
      end else if (lane_word_valid[lane]) begin
        case (state)
          LANE_SEARCH: begin
            if (lane_word_is_marker[lane]) begin
              state <= LANE_SKIPS;
            end
          end
          LANE_SKIPS: begin
            if (!lane_word_is_skip[lane]) begin
              state <= LANE_DATA;
              flit_count <= 10'd1;
              expect_marker <= 1'b0;
            end
          end
          default: begin
            if (expect_marker) begin
              if (marker_missing) begin
                state <= LANE_SEARCH;
              end else begin
                state <= LANE_SKIPS;
              end
              expect_marker <= 1'b0;
            end else begin
              flit_count <= flit_count + 10'd1;
              expect_marker <= (flit_count == 10'(FLIT_WORDS - 1));
            end
          end
        endcase
      end
    end

    // FIFO pointers
    always_ff @(posedge clk_core) begin
      if (lane_clear || lane_flush || relock) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (push && !overflow) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
        fill <= fill + 4'(push && !overflow) - 4'(pop);
      end
    end

    // FIFO storage, one gated bank per entry
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        entry_enable;
      logic        entry_clk;
      logic [64:0] entry_word;

      assign entry_enable = push && (write_pointer == 3'(entry));

      mmb_clock_gate u_entry_gate (
        .clk       (clk_core),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= {push_frame_start, lane_word[lane]};
      end

      assign entries[entry] = entry_word;
    end

    assign head_entry = entries[read_pointer];
    assign head_word[lane] = head_entry[63:0];
    assign head_frame_start[lane] = head_entry[64];
    assign lane_not_empty[lane] = (fill != '0);
  end

  // Flit out
  assign all_not_empty = &lane_not_empty;
  assign heads_agree = aligned ? ((&head_frame_start) || !(|head_frame_start)) : (&head_frame_start);
  assign pop = read_strobe && all_not_empty && !restart;
  assign pop_good = pop && heads_agree;

  // alignment loss
  assign restart_request = (|lane_error) || (pop && !heads_agree) || !(&lane_rst_n);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      restart <= 1'b0;
      aligned <= 1'b0;
      align_loss <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      restart <= restart_request;
      align_loss <= aligned && restart_request;
      flit_valid <= pop_good && !restart_request;
      if (restart_request) begin
        aligned <= 1'b0;
      end else if (pop_good) begin
        aligned <= 1'b1;
      end
    end
  end

  // flit register, one gated bank per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_flit
    logic        flit_clk;
    logic [63:0] flit_word;

    mmb_clock_gate u_flit_gate (
      .clk       (clk_core),
      .enable    (pop),
      .scan_en   (scan_en),
      .gated_clk (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit_word <= head_word[lane];
    end

    assign flit[64*lane+:64] = flit_word;
  end

endmodule
