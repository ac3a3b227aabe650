// AXI4 front end of the bridge
// AR and AW are registered at the port and handed to the lookup pipeline in the
// next cycle. W beats are collected in a four-beat burst buffer before the burst's
// address is taken, so a write enters the pipeline with all its data. R and B
// responses leave through small queues whose heads are the output registers.
module mmb_axi_if
  import mmb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // AXI4 read address
  input  logic                           axi_arvalid,
  output logic                           axi_arready,
  input  logic [ID_BITS-1:0]             axi_arid,
  input  logic [ADDR_BITS-1:0]           axi_araddr,
  input  logic [7:0]                     axi_arlen,
  input  logic [2:0]                     axi_arsize,
  input  logic [1:0]                     axi_arburst,

  // AXI4 read data
  output logic                           axi_rvalid,
  input  logic                           axi_rready,
  output logic [ID_BITS-1:0]             axi_rid,
  output logic [BEAT_BITS-1:0]           axi_rdata,
  output logic [1:0]                     axi_rresp,
  output logic                           axi_rlast,

  // AXI4 write address
  input  logic                           axi_awvalid,
  output logic                           axi_awready,
  input  logic [ID_BITS-1:0]             axi_awid,
  input  logic [ADDR_BITS-1:0]           axi_awaddr,
  input  logic [7:0]                     axi_awlen,
  input  logic [2:0]                     axi_awsize,
  input  logic [1:0]                     axi_awburst,

  // AXI4 write data
  input  logic                           axi_wvalid,
  output logic                           axi_wready,
  input  logic [BEAT_BITS-1:0]           axi_wdata,
  input  logic [STRB_BITS-1:0]           axi_wstrb,
  input  logic                           axi_wlast,

  // AXI4 write response
  output logic                           axi_bvalid,
  input  logic                           axi_bready,
  output logic [ID_BITS-1:0]             axi_bid,
  output logic [1:0]                     axi_bresp,

  // handshakes and readiness for the next cycle
  output logic                           read_accept,
  output logic                           write_accept,
  input  logic                           read_ready_next,
  input  logic                           write_ready_next,
  output logic                           burst_complete_next,

  // read request in A1
  output logic                           read_valid,
  output logic [ID_BITS-1:0]             read_id,
  output logic [LINE_BITS-1:0]           read_line,
  output logic [1:0]                     read_start,
  output logic [7:0]                     read_len,
  output logic                           read_wrap,
  output logic                           read_error,

  // write request in A1, with its burst
  output logic                           write_valid,
  output logic [ID_BITS-1:0]             write_id,
  output logic [LINE_BITS-1:0]           write_line,
  output logic [1:0]                     write_start,
  output logic [1:0]                     write_len,
  output logic                           write_wrap,
  output logic                           write_error,
  output logic [2:0]                     write_count,
  output logic [3:0][BEAT_BITS-1:0]      burst_data,
  output logic [3:0][STRB_BITS-1:0]      burst_strb,

  // R beats from the response scheduler
  input  logic                           r_push,
  input  logic [ID_BITS-1:0]             r_push_id,
  input  logic [BEAT_BITS-1:0]           r_push_data,
  input  logic                           r_push_error,
  input  logic                           r_push_last,
  input  logic [5:0]                     r_push_ticket,
  output logic                           r_taken,
  output logic                           ticket_release,
  output logic [5:0]                     ticket_release_index,

  // B responses from the WCB
  input  logic                           b_push,
  input  logic [ID_BITS-1:0]             b_push_id,
  input  logic                           b_push_error,
  output logic                           b_room_next
);

  localparam int R_DEPTH = 4;
  localparam int B_DEPTH = 2;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // ready flops
  logic arready_q;
  logic awready_q;
  logic wready_q;

  // AR and AW share one address slot a cycle, and the slot is given a cycle
  // ahead so that no ready follows an input combinationally. AW gets it for
  // the one cycle after its address was seen waiting with the write path
  // ready, and AR in every other cycle.
  assign axi_arready = arready_q & rst_n & ~awready_q;
  assign read_accept = axi_arvalid & axi_arready;
  assign axi_awready = awready_q & rst_n;
  assign write_accept = axi_awvalid & axi_awready;
  assign axi_wready = wready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      awready_q <= 1'b0;
    end else begin
      arready_q <= read_ready_next;
      awready_q <= axi_awvalid & write_ready_next;
    end
  end

  // AR capture
  logic                 ar_valid_q;
  logic [ID_BITS-1:0]   ar_id_q;
  logic [LINE_BITS-1:0] ar_line_q;
  logic [1:0]           ar_start_q;
  logic [7:0]           ar_len_q;
  logic [2:0]           ar_size_q;
  logic [1:0]           ar_burst_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else begin
      ar_valid_q <= read_accept;
    end
  end

  logic ar_clk;

  mmb_clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (read_accept),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_id_q <= axi_arid;
    ar_line_q <= axi_araddr[ADDR_BITS-1:6];
    ar_start_q <= axi_araddr[5:4];
    ar_len_q <= axi_arlen;
    ar_size_q <= axi_arsize;
    ar_burst_q <= axi_arburst;
  end

  // read burst check
  logic [2:0] ar_end;
  logic       ar_incr_good;
  logic       ar_wrap_good;

  assign ar_end = {1'b0, ar_start_q} + ar_len_q[2:0];
  assign ar_incr_good = (ar_burst_q == BURST_INCR) & (ar_len_q < 8'd4) & ~ar_end[2];
  assign ar_wrap_good = (ar_burst_q == BURST_WRAP) & ((ar_len_q == 8'd1) | (ar_len_q == 8'd3));

  assign read_valid = ar_valid_q;
  assign read_id = ar_id_q;
  assign read_line = ar_line_q;
  assign read_start = ar_start_q;
  assign read_len = ar_len_q;
  assign read_wrap = (ar_burst_q == BURST_WRAP);
  assign read_error = ~((ar_size_q == 3'd4) & (ar_incr_good | ar_wrap_good));

  // AW capture
  logic                 aw_valid_q;
  logic [ID_BITS-1:0]   aw_id_q;
  logic [LINE_BITS-1:0] aw_line_q;
  logic [1:0]           aw_start_q;
  logic [7:0]           aw_len_q;
  logic [2:0]           aw_size_q;
  logic [1:0]           aw_burst_q;
  logic [2:0]           aw_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= write_accept;
    end
  end

  // W burst buffer
  logic [2:0] beat_count;
  logic       complete;
  logic       beat_accept;

  assign beat_accept = axi_wvalid & axi_wready;

  logic aw_clk;

  mmb_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_id_q <= axi_awid;
    aw_line_q <= axi_awaddr[ADDR_BITS-1:6];
    aw_start_q <= axi_awaddr[5:4];
    aw_len_q <= axi_awlen;
    aw_size_q <= axi_awsize;
    aw_burst_q <= axi_awburst;
    aw_count_q <= beat_count;
  end

  logic [2:0] aw_end;
  logic       aw_incr_good;
  logic       aw_wrap_good;

  assign aw_end = {1'b0, aw_start_q} + aw_len_q[2:0];
  assign aw_incr_good = (aw_burst_q == BURST_INCR) & (aw_len_q < 8'd4) & ~aw_end[2];
  assign aw_wrap_good = (aw_burst_q == BURST_WRAP) & ((aw_len_q == 8'd1) | (aw_len_q == 8'd3));

  assign write_valid = aw_valid_q;
  assign write_id = aw_id_q;
  assign write_line = aw_line_q;
  assign write_start = aw_start_q;
  assign write_len = aw_len_q[1:0];
  assign write_wrap = (aw_burst_q == BURST_WRAP);
  assign write_error = ~((aw_size_q == 3'd4) & (aw_incr_good | aw_wrap_good));
  assign write_count = aw_count_q;

  // Beats past the fourth belong to an illegal burst, which gets SLVERR, so they
  // are taken and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
      complete <= 1'b0;
    end else if (write_accept) begin
      beat_count <= 3'd0;
      complete <= 1'b0;
    end else if (beat_accept) begin
      if (!beat_count[2]) begin
        beat_count <= beat_count + 3'd1;
      end
      complete <= axi_wlast;
    end
  end

  for (genvar beat = 0; beat < 4; beat++) begin : g_burst
    logic beat_clk;
    logic [BEAT_BITS-1:0] data_field;
    logic [STRB_BITS-1:0] strb_field;

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_accept & (beat_count == 3'(beat))),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_field <= axi_wdata;
      strb_field <= axi_wstrb;
    end

    assign burst_data[beat] = data_field;
    assign burst_strb[beat] = strb_field;
  end

  assign burst_complete_next = (complete & ~write_accept) | (beat_accept & axi_wlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wready_q <= 1'b0;
    end else begin
      wready_q <= ~burst_complete_next;
    end
  end

  // R queue
  logic [R_DEPTH-1:0][ID_BITS-1:0]   r_id_queue;
  logic [R_DEPTH-1:0][BEAT_BITS-1:0] r_data_queue;
  logic [R_DEPTH-1:0]                r_error_queue;
  logic [R_DEPTH-1:0]                r_last_queue;
  logic [R_DEPTH-1:0][5:0]           r_ticket_queue;
  logic [1:0]                        r_write_pointer;
  logic [1:0]                        r_read_pointer;
  logic [2:0]                        r_count;
  logic                              r_out_valid;
  logic [5:0]                        r_out_ticket;
  logic                              r_handshake;
  logic                              r_out_load;

  assign r_handshake = axi_rvalid & axi_rready;
  assign r_out_load = (r_count != 3'd0) & (~r_out_valid | r_handshake);

  for (genvar place = 0; place < R_DEPTH; place++) begin : g_r_queue
    logic place_clk;
    logic [ID_BITS-1:0]   id_field;
    logic [BEAT_BITS-1:0] data_field;
    logic                 error_field;
    logic                 last_field;
    logic [5:0]           ticket_field;

    mmb_clock_gate u_gate (
      .clk       (clk),
      .enable    (r_push & (r_write_pointer == 2'(place))),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      id_field <= r_push_id;
      data_field <= r_push_data;
      error_field <= r_push_error;
      last_field <= r_push_last;
      ticket_field <= r_push_ticket;
    end

    assign r_id_queue[place] = id_field;
    assign r_data_queue[place] = data_field;
    assign r_error_queue[place] = error_field;
    assign r_last_queue[place] = last_field;
    assign r_ticket_queue[place] = ticket_field;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_write_pointer <= 2'd0;
      r_read_pointer <= 2'd0;
      r_count <= 3'd0;
    end else begin
      if (r_push) begin
        r_write_pointer <= r_write_pointer + 2'd1;
      end
      if (r_out_load) begin
        r_read_pointer <= r_read_pointer + 2'd1;
      end
      r_count <= r_count + {2'd0, r_push} - {2'd0, r_out_load};
    end
  end

  // R output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_out_valid <= 1'b0;
    end else if (r_out_load) begin
      r_out_valid <= 1'b1;
    end else if (r_handshake) begin
      r_out_valid <= 1'b0;
    end
  end

  // R control fields are reset so that no control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rid <= '0;
      axi_rresp <= RESP_OKAY;
      axi_rlast <= 1'b0;
    end else if (r_out_load) begin
      axi_rid <= r_id_queue[r_read_pointer];
      axi_rresp <= r_error_queue[r_read_pointer] ? RESP_SLVERR : RESP_OKAY;
      axi_rlast <= r_last_queue[r_read_pointer];
    end
  end

  logic r_out_clk;

  mmb_clock_gate u_r_out_gate (
    .clk       (clk),
    .enable    (r_out_load),
    .scan_en   (scan_en),
    .gated_clk (r_out_clk)
  );

  always_ff @(posedge r_out_clk) begin
    axi_rdata <= r_data_queue[r_read_pointer];
    r_out_ticket <= r_ticket_queue[r_read_pointer];
  end

  assign axi_rvalid = r_out_valid & rst_n;
  assign r_taken = r_handshake;
  assign ticket_release = r_handshake & axi_rlast;
  assign ticket_release_index = r_out_ticket;

  // B queue
  logic [B_DEPTH-1:0][ID_BITS-1:0] b_id_queue;
  logic [B_DEPTH-1:0]              b_error_queue;
  logic                            b_write_pointer;
  logic                            b_read_pointer;
  logic [1:0]                      b_count;
  logic                            b_out_valid;
  logic                            b_handshake;
  logic                            b_out_load;
  logic [1:0]                      b_count_next;
  logic                            b_out_valid_next;

  assign b_handshake = axi_bvalid & axi_bready;
  assign b_out_load = (b_count != 2'd0) & (~b_out_valid | b_handshake);
  assign b_count_next = b_count + {1'b0, b_push} - {1'b0, b_out_load};
  assign b_out_valid_next = b_out_load | (b_out_valid & ~b_handshake);
  assign b_room_next = ({1'b0, b_count_next} + {2'd0, b_out_valid_next}) < 3'd3;

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_id_queue[b_write_pointer] <= b_push_id;
      b_error_queue[b_write_pointer] <= b_push_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write_pointer <= 1'b0;
      b_read_pointer <= 1'b0;
      b_count <= 2'd0;
      b_out_valid <= 1'b0;
    end else begin
      if (b_push) begin
        b_write_pointer <= ~b_write_pointer;
      end
      if (b_out_load) begin
        b_read_pointer <= ~b_read_pointer;
      end
      b_count <= b_count_next;
      b_out_valid <= b_out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bid <= '0;
      axi_bresp <= RESP_OKAY;
    end else if (b_out_load) begin
      axi_bid <= b_id_queue[b_read_pointer];
      axi_bresp <= b_error_queue[b_read_pointer] ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign axi_bvalid = b_out_valid & rst_n;

endmodule
