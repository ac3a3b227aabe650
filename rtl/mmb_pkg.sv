// Maia-MMB shared sizes, flit layout and host link constants
package mmb_pkg;

  // sizes
  localparam int ADDR_BITS = 36;
  localparam int LINE_BITS = 30;
  localparam int ID_BITS = 4;
  localparam int IDS = 16;
  localparam int BEAT_BITS = 128;
  localparam int STRB_BITS = 16;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 24;
  localparam int ROB_SLOTS = 64;
  localparam int TICKETS = 64;
  localparam int WCB_ENTRIES = 32;
  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 32;

  // flit layout
  localparam int FLIT_BITS = 256;
  localparam int FLIT_BODY_BITS = 224;
  localparam int HDR_TYPE_LO = 128;
  localparam int HDR_TAG_LO = 132;
  localparam int HDR_GEN_LO = 138;
  localparam int HDR_BEAT_LO = 140;
  localparam int HDR_MASK_LO = 142;
  localparam int HDR_LINE_LO = 158;
  localparam int HDR_SEQ_LO = 188;
  localparam int HDR_WINDOW_LO = 196;
  localparam int CRC_LO = 224;

  // flit types
  localparam logic [3:0] FLIT_IDLE = 4'd0;
  localparam logic [3:0] FLIT_INIT = 4'd1;
  localparam logic [3:0] FLIT_READ_REQ = 4'd2;
  localparam logic [3:0] FLIT_WRITE_DATA = 4'd3;
  localparam logic [3:0] FLIT_INIT_ACK = 4'd9;
  localparam logic [3:0] FLIT_READ_DATA = 4'd10;
  localparam logic [3:0] FLIT_WRITE_ACK = 4'd11;

  // framing
  localparam int FRAME_WORDS = 1024;
  localparam logic [63:0] RX_MARKER = 64'hC5A3_965A_3CE1_7B00;
  localparam logic [63:0] RX_SKIP = 64'h1E5C_A369_A5C3_8400;
  localparam logic [31:0] TX_MARKER = 32'hC5A3_9600;
  localparam logic [31:0] TX_SKIP = 32'h1E5C_A300;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  // CRC-32, no reflection, zero start, bit 223 first
  function automatic logic [31:0] crc32_body(input logic [FLIT_BODY_BITS-1:0] body);
    logic [31:0] crc;
    logic feedback;
    crc = 32'd0;
    for (int bit_index = FLIT_BODY_BITS - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ body[bit_index];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'd0);
    end
    return crc;
  endfunction

  // Row n of the CRC matrix selects the body bits whose sum is CRC bit n. Body bit
  // i alone gives x^(32+i) mod the polynomial, built up one shift at a time.
  function automatic logic [32*FLIT_BODY_BITS-1:0] crc32_rows();
    logic [31:0] column;
    logic [32*FLIT_BODY_BITS-1:0] rows;
    rows = '0;
    column = CRC_POLY;
    for (int body_bit = 0; body_bit < FLIT_BODY_BITS; body_bit++) begin
      for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
        rows[crc_bit*FLIT_BODY_BITS + body_bit] = column[crc_bit];
      end
      column = {column[30:0], 1'b0} ^ (column[31] ? CRC_POLY : 32'd0);
    end
    return rows;
  endfunction

endpackage
