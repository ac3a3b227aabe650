// Received flit decode and link initialisation
// After every core reset the bridge sends an init flit and repeats it with the
// next sequence number on each init timeout, and it drops every received flit
// until the init answer with the latest sequence arrives. Once the link is up,
// read data beats are checked against the tracker and go to the ROB and the fill
// queue two cycles later, and write acknowledges are checked by the WCB.
module mmb_link_rx
  import mmb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // checked flits
  input  logic [FLIT_BODY_BITS-1:0]   body,
  input  logic                        body_valid,

  // initialisation exchange
  input  logic [15:0]                 init_timeout,
  output logic                        init_valid,
  output logic [7:0]                  init_sequence,
  input  logic                        init_ready,
  output logic                        link_up,
  output logic [6:0]                  window,

  // read data check in the tracker
  output logic                        beat_check,
  output logic [5:0]                  beat_tag,
  output logic [1:0]                  beat_generation,
  output logic [1:0]                  beat_index,
  output logic [LINE_BITS-1:0]        beat_line,
  input  logic                        beat_accept,
  input  logic                        beat_demand,
  input  logic [5:0]                  beat_slot,
  input  logic                        beat_fill,

  // acknowledge check in the WCB
  output logic                        ack_check,
  output logic [5:0]                  ack_tag,
  output logic [1:0]                  ack_generation,
  output logic [LINE_BITS-1:0]        ack_line,
  input  logic                        ack_accept,

  // accepted beats
  output logic                        rob_write,
  output logic [5:0]                  rob_write_slot,
  output logic [1:0]                  rob_write_beat,
  output logic [BEAT_BITS-1:0]        rob_write_data,
  output logic                        fill_push,
  output logic [5:0]                  fill_push_entry,
  output logic [1:0]                  fill_push_beat,
  output logic [BEAT_BITS-1:0]        fill_push_data,
  input  logic                        fill_room,
  output logic                        fill_refused,
  output logic [5:0]                  fill_refused_entry,

  output logic                        event_dropped
);

  localparam logic [1:0] INIT_SEND = 2'd0;
  localparam logic [1:0] INIT_WAIT = 2'd1;
  localparam logic [1:0] INIT_DONE = 2'd2;

  // decode register
  logic                 flit_valid;
  logic [3:0]           flit_type;
  logic [5:0]           flit_tag;
  logic [1:0]           flit_generation;
  logic [1:0]           flit_beat;
  logic [LINE_BITS-1:0] flit_line;
  logic [7:0]           flit_sequence;
  logic [6:0]           flit_window;
  logic [BEAT_BITS-1:0] flit_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= body_valid;
    end
  end

  logic flit_clk;

  mmb_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (body_valid),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_type <= body[HDR_TYPE_LO +: 4];
    flit_tag <= body[HDR_TAG_LO +: 6];
    flit_generation <= body[HDR_GEN_LO +: 2];
    flit_beat <= body[HDR_BEAT_LO +: 2];
    flit_line <= body[HDR_LINE_LO +: LINE_BITS];
    flit_sequence <= body[HDR_SEQ_LO +: 8];
    flit_window <= body[HDR_WINDOW_LO +: 7];
    flit_data <= body[BEAT_BITS-1:0];
  end

  // initialisation
  logic [1:0]  init_state;
  logic [15:0] init_timer;
  logic        answer;
  logic        timer_out;

  assign answer = flit_valid & (flit_type == FLIT_INIT_ACK) & (init_state == INIT_WAIT) & (flit_sequence == init_sequence);
  assign timer_out = (init_timer >= init_timeout - 16'd1);
  assign init_valid = (init_state == INIT_SEND);
  assign link_up = (init_state == INIT_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_state <= INIT_SEND;
      init_sequence <= 8'd0;
      init_timer <= 16'd0;
      window <= 7'd0;
    end else begin
      case (init_state)
        INIT_SEND: begin
          init_timer <= 16'd0;
          if (init_ready) begin
            init_state <= INIT_WAIT;
          end
        end
        INIT_WAIT: begin
          init_timer <= init_timer + 16'd1;
          if (answer) begin
            init_state <= INIT_DONE;
            if (flit_window == 7'd0) begin
              window <= 7'd1;
            end else if (flit_window > 7'd64) begin
              window <= 7'd64;
            end else begin
              window <= flit_window;
            end
          end else if (timer_out) begin
            init_state <= INIT_SEND;
            init_sequence <= init_sequence + 8'd1;
          end
        end
        default: begin
          init_state <= INIT_DONE;
        end
      endcase
    end
  end

  // checks
  logic is_idle;
  logic is_read;
  logic is_ack;
  logic taken;

  assign is_idle = (flit_type == FLIT_IDLE);
  assign is_read = (flit_type == FLIT_READ_DATA);
  assign is_ack = (flit_type == FLIT_WRITE_ACK);

  assign beat_check = flit_valid & link_up & is_read;
  assign beat_tag = flit_tag;
  assign beat_generation = flit_generation;
  assign beat_index = flit_beat;
  assign beat_line = flit_line;
  assign ack_check = flit_valid & link_up & is_ack;
  assign ack_tag = flit_tag;
  assign ack_generation = flit_generation;
  assign ack_line = flit_line;

  assign taken = answer | beat_accept | ack_accept;
  assign event_dropped = flit_valid & ~is_idle & ~taken;

  // accepted beat
  logic                 accepted_valid;
  logic                 accepted_demand;
  logic                 accepted_fill;
  logic [5:0]           accepted_slot;
  logic [5:0]           accepted_entry;
  logic [1:0]           accepted_beat;
  logic [BEAT_BITS-1:0] accepted_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= beat_accept;
    end
  end

  logic accepted_clk;

  mmb_clock_gate u_accepted_gate (
    .clk       (clk),
    .enable    (beat_accept),
    .scan_en   (scan_en),
    .gated_clk (accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    accepted_demand <= beat_demand;
    accepted_fill <= beat_fill;
    accepted_slot <= beat_slot;
    accepted_entry <= flit_tag;
    accepted_beat <= flit_beat;
    accepted_data <= flit_data;
  end

  assign rob_write = accepted_valid & accepted_demand;
  assign rob_write_slot = accepted_slot;
  assign rob_write_beat = accepted_beat;
  assign rob_write_data = accepted_data;
  assign fill_push = accepted_valid & accepted_fill & fill_room;
  assign fill_push_entry = accepted_entry;
  assign fill_push_beat = accepted_beat;
  assign fill_push_data = accepted_data;
  assign fill_refused = accepted_valid & accepted_fill & ~fill_room;
  assign fill_refused_entry = accepted_entry;

endmodule
