// CRC-32 check of each received flit in two pipeline stages.
// The first stage computes the CRC of the upper and lower halves of the 224-bit
// body separately, and the second adds the two halves and compares the sum with the
// received CRC. The body register of the first stage is the output, since deskew
// gives at most one flit every other cycle and it therefore holds for two cycles.
module mmb_crc_check
  import mmb_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [FLIT_BITS-1:0]      flit,
  input  logic                      flit_valid,
  output logic [FLIT_BODY_BITS-1:0] body,
  output logic                      body_valid,
  output logic                      crc_error
);

  localparam int HALF_BITS = FLIT_BODY_BITS / 2;

  localparam logic [32*FLIT_BODY_BITS-1:0] CRC_ROWS = crc32_rows();

  logic [31:0]          low_part;
  logic [31:0]          high_part;
  logic [31:0]          low_sum;
  logic [31:0]          high_sum;
  logic [31:0]          received_crc;
  logic [HALF_BITS-1:0] body_low;
  logic [HALF_BITS-1:0] body_high;
  logic                 body_low_clk;
  logic                 body_high_clk;
  logic                 sum_clk;
  logic                 stage_valid;
  logic                 crc_good;

  // stage 1, half sums
  always_comb begin
    for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
      low_part[crc_bit] = ^(flit[HALF_BITS-1:0] & CRC_ROWS[crc_bit*FLIT_BODY_BITS +: HALF_BITS]);
      high_part[crc_bit] = ^(flit[FLIT_BODY_BITS-1:HALF_BITS] & CRC_ROWS[crc_bit*FLIT_BODY_BITS + HALF_BITS +: HALF_BITS]);
    end
  end

  // stage 1 registers, three gated banks
  mmb_clock_gate u_body_low_gate (
    .clk       (clk_core),
    .enable    (flit_valid),
    .scan_en   (scan_en),
    .gated_clk (body_low_clk)
  );

  mmb_clock_gate u_body_high_gate (
    .clk       (clk_core),
    .enable    (flit_valid),
    .scan_en   (scan_en),
    .gated_clk (body_high_clk)
  );

  mmb_clock_gate u_sum_gate (
    .clk       (clk_core),
    .enable    (flit_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge body_low_clk) begin
    body_low <= flit[HALF_BITS-1:0];
  end

  always_ff @(posedge body_high_clk) begin
    body_high <= flit[FLIT_BODY_BITS-1:HALF_BITS];
  end

  always_ff @(posedge sum_clk) begin
    received_crc <= flit[FLIT_BITS-1:CRC_LO];
    low_sum <= low_part;
    high_sum <= high_part;
  end

  assign body = {body_high, body_low};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= flit_valid;
    end
  end

  // stage 2, compare
  assign crc_good = ((low_sum ^ high_sum) == received_crc);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      body_valid <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      body_valid <= stage_valid && crc_good;
      crc_error <= stage_valid && !crc_good;
    end
  end

endmodule
