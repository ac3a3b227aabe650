// Link transmit: builds request flits, adds the CRC and sends them on four 32-bit lanes.
// A flit passes three registers (body, CRC halves, finished flit), and each moves
// whenever the one ahead of it is free, so the three form a short queue that keeps
// every flit slot busy while requests are pending. Each frame of 1,024 words starts
// with the lane marker and a skip word, and a slot with no flit carries the idle flit.
module mmb_link_tx
  import mmb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 init_valid,
  input  logic [7:0]           init_sequence,
  output logic                 init_ready,

  input  logic                 read_valid,
  input  logic [5:0]           read_tag,
  input  logic [1:0]           read_generation,
  input  logic [LINE_BITS-1:0] read_line,
  output logic                 read_ready,

  input  logic                 write_valid,
  input  logic [4:0]           write_tag,
  input  logic [1:0]           write_generation,
  input  logic [1:0]           write_beat,
  input  logic [15:0]          write_mask,
  input  logic [LINE_BITS-1:0] write_line,
  input  logic [127:0]         write_data,
  output logic                 write_ready,

  output logic [31:0]          tx_data_0,
  output logic [31:0]          tx_data_1,
  output logic [31:0]          tx_data_2,
  output logic [31:0]          tx_data_3
);

  localparam int HALF_BITS = FLIT_BODY_BITS / 2;

  localparam logic [32*FLIT_BODY_BITS-1:0] CRC_ROWS = crc32_rows();

  logic                      prefer_read;
  logic                      can_accept;
  logic                      take_init;
  logic                      take_read;
  logic                      take_write;
  logic                      take;
  logic [FLIT_BODY_BITS-1:0] request_body;

  logic                      build_valid;
  logic [HALF_BITS-1:0]      build_low;
  logic [HALF_BITS-1:0]      build_high;
  logic [FLIT_BODY_BITS-1:0] build_body;
  logic                      crc_valid;
  logic [HALF_BITS-1:0]      crc_low;
  logic [HALF_BITS-1:0]      crc_high;
  logic [FLIT_BODY_BITS-1:0] crc_body;
  logic [31:0]               low_part;
  logic [31:0]               high_part;
  logic [31:0]               low_sum;
  logic [31:0]               high_sum;
  logic                      ready_valid;
  logic [FLIT_BITS/2-1:0]    ready_low;
  logic [FLIT_BITS/2-1:0]    ready_high;
  logic [FLIT_BITS-1:0]      ready_flit;

  logic                      load_crc;
  logic                      load_ready;
  logic                      flit_sent;
  logic                      build_low_clk;
  logic                      build_high_clk;
  logic                      crc_low_clk;
  logic                      crc_high_clk;
  logic                      sum_clk;
  logic                      ready_low_clk;
  logic                      ready_high_clk;

  logic [9:0]                word_index;
  logic                      slot_first;
  logic                      slot_second;
  logic                      sending;
  logic [LANES-1:0][31:0]    lane_word;
  logic [LANES-1:0][31:0]    tx_word;

  // Pipeline moves. A slot's flit stays until its second word has gone.
  assign slot_first = (word_index >= 10'd2) && !word_index[0];
  assign slot_second = (word_index >= 10'd2) && word_index[0];
  assign flit_sent = slot_second && sending;
  assign load_ready = crc_valid && (!ready_valid || flit_sent);
  assign load_crc = build_valid && (!crc_valid || load_ready);
  assign can_accept = !build_valid || load_crc;

  // Arbitration: init first, then reads and writes in turn
  assign init_ready = can_accept;
  assign read_ready = can_accept && !init_valid && (!write_valid || prefer_read);
  assign write_ready = can_accept && !init_valid && (!read_valid || !prefer_read);
  assign take_init = init_valid && init_ready;
  assign take_read = read_valid && read_ready;
  assign take_write = write_valid && write_ready;
  assign take = take_init || take_read || take_write;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prefer_read <= 1'b1;
    end else if (take_read) begin
      prefer_read <= 1'b0;
    end else if (take_write) begin
      prefer_read <= 1'b1;
    end
  end

  // Flit body
  always_comb begin
    request_body = '0;
    if (init_valid) begin
      request_body[HDR_TYPE_LO+:4] = FLIT_INIT;
      request_body[HDR_SEQ_LO+:8] = init_sequence;
    end else if (take_read) begin
      request_body[HDR_TYPE_LO+:4] = FLIT_READ_REQ;
      request_body[HDR_TAG_LO+:6] = read_tag;
      request_body[HDR_GEN_LO+:2] = read_generation;
      request_body[HDR_LINE_LO+:LINE_BITS] = read_line;
    end else begin
      request_body[BEAT_BITS-1:0] = write_data;
      request_body[HDR_TYPE_LO+:4] = FLIT_WRITE_DATA;
      request_body[HDR_TAG_LO+:6] = {1'b0, write_tag};
      request_body[HDR_GEN_LO+:2] = write_generation;
      request_body[HDR_BEAT_LO+:2] = write_beat;
      request_body[HDR_MASK_LO+:16] = write_mask;
      request_body[HDR_LINE_LO+:LINE_BITS] = write_line;
    end
  end

  // Body register, two gated halves
  mmb_clock_gate u_build_low_gate (
    .clk       (clk_core),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (build_low_clk)
  );

  mmb_clock_gate u_build_high_gate (
    .clk       (clk_core),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (build_high_clk)
  );

  always_ff @(posedge build_low_clk) begin
    build_low <= request_body[HALF_BITS-1:0];
  end

  always_ff @(posedge build_high_clk) begin
    build_high <= request_body[FLIT_BODY_BITS-1:HALF_BITS];
  end

  assign build_body = {build_high, build_low};

  // CRC halves
  always_comb begin
    for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
      low_part[crc_bit] = ^(build_body[HALF_BITS-1:0] & CRC_ROWS[crc_bit*FLIT_BODY_BITS +: HALF_BITS]);
      high_part[crc_bit] = ^(build_body[FLIT_BODY_BITS-1:HALF_BITS] & CRC_ROWS[crc_bit*FLIT_BODY_BITS + HALF_BITS +: HALF_BITS]);
    end
  end

  // CRC register, three gated banks
  mmb_clock_gate u_crc_low_gate (
    .clk       (clk_core),
    .enable    (load_crc),
    .scan_en   (scan_en),
    .gated_clk (crc_low_clk)
  );

  mmb_clock_gate u_crc_high_gate (
    .clk       (clk_core),
    .enable    (load_crc),
    .scan_en   (scan_en),
    .gated_clk (crc_high_clk)
  );

  mmb_clock_gate u_sum_gate (
    .clk       (clk_core),
    .enable    (load_crc),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge crc_low_clk) begin
    crc_low <= build_low;
  end

  always_ff @(posedge crc_high_clk) begin
    crc_high <= build_high;
  end

  assign crc_body = {crc_high, crc_low};

  always_ff @(posedge sum_clk) begin
    low_sum <= low_part;
    high_sum <= high_part;
  end

  // Finished flit, two gated halves
  mmb_clock_gate u_ready_low_gate (
    .clk       (clk_core),
    .enable    (load_ready),
    .scan_en   (scan_en),
    .gated_clk (ready_low_clk)
  );

  mmb_clock_gate u_ready_high_gate (
    .clk       (clk_core),
    .enable    (load_ready),
    .scan_en   (scan_en),
    .gated_clk (ready_high_clk)
  );

  always_ff @(posedge ready_low_clk) begin
    ready_low <= crc_body[FLIT_BITS/2-1:0];
  end

  always_ff @(posedge ready_high_clk) begin
    ready_high <= {low_sum ^ high_sum, crc_body[FLIT_BODY_BITS-1:FLIT_BITS/2]};
  end

  assign ready_flit = {ready_high, ready_low};

  // stage valid bits
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
      crc_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      build_valid <= take || (build_valid && !load_crc);
      crc_valid <= load_crc || (crc_valid && !load_ready);
      ready_valid <= load_ready || (ready_valid && !flit_sent);
    end
  end

  // Framing
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_index <= '0;
      sending <= 1'b0;
    end else begin
      word_index <= word_index + 10'd1;
      if (slot_first) begin
        sending <= ready_valid;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      if (word_index == 10'd0) begin
        lane_word[lane] = TX_MARKER + 32'(lane);
      end else if (word_index == 10'd1) begin
        lane_word[lane] = TX_SKIP;
      end else if (slot_first) begin
        lane_word[lane] = ready_valid ? ready_flit[64*lane+:32] : 32'd0;
      end else begin
        lane_word[lane] = sending ? ready_flit[64*lane+32+:32] : 32'd0;
      end
    end
  end

  // lane registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tx_word <= '0;
    end else begin
      tx_word <= lane_word;
    end
  end

  assign tx_data_0 = tx_word[0];
  assign tx_data_1 = tx_word[1];
  assign tx_data_2 = tx_word[2];
  assign tx_data_3 = tx_word[3];

endmodule
