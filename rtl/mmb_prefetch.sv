// Sequential prefetcher with four streams
// A demand miss, or a first hit on a line that a prefetch brought in, moves the
// stream that covers its line, or starts a new one in the oldest stream. Each
// stream keeps up to two lines requested ahead of its last demand line, and a
// request enters the lookup pipeline in a bubble only while the tracker has
// entries and credit to spare for demand misses.
module mmb_prefetch
  import mmb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 prefetch_enable,

  // demand events from A3
  input  logic                 trigger,
  input  logic [LINE_BITS-1:0] trigger_line,

  // requests to the lookup pipeline
  input  logic                 spare,
  output logic                 request,
  output logic [LINE_BITS-1:0] request_line,
  input  logic                 grant
);

  localparam int STREAMS = 4;
  localparam logic [1:0] DEPTH = 2'd2;

  logic [STREAMS-1:0]                stream_valid;
  logic [STREAMS-1:0][LINE_BITS-1:0] stream_last;
  logic [STREAMS-1:0][LINE_BITS-1:0] stream_next;
  logic [STREAMS-1:0][1:0]           stream_ahead;
  logic [1:0]                        stream_victim;

  // trigger, registered
  logic                 event_valid;
  logic [LINE_BITS-1:0] event_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= trigger & prefetch_enable;
    end
  end

  always_ff @(posedge clk) begin
    event_line <= trigger_line;
  end

  // stream match: the line is the last demand line or up to two past the lines
  // already requested
  logic [STREAMS-1:0]                stream_hit;
  logic [STREAMS-1:0][LINE_BITS-1:0] stream_distance;
  logic [1:0]                        hit_stream;

  always_comb begin
    hit_stream = 2'd0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_distance[stream] = event_line - stream_last[stream];
      stream_hit[stream] = stream_valid[stream] & (stream_distance[stream] <= LINE_BITS'(DEPTH) + LINE_BITS'(1));
    end
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (stream_hit[stream]) begin
        hit_stream = stream[1:0];
      end
    end
  end

  // request choice
  logic [STREAMS-1:0] stream_wants;
  logic [1:0]         request_stream;

  always_comb begin
    request_stream = 2'd0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_wants[stream] = stream_valid[stream] & (stream_ahead[stream] < DEPTH);
    end
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (stream_wants[stream]) begin
        request_stream = stream[1:0];
      end
    end
  end

  assign request = prefetch_enable & spare & (|stream_wants) & ~event_valid;
  assign request_line = stream_next[request_stream];

  // stream update
  logic [LINE_BITS-1:0] hit_distance;
  logic [1:0]           distance;

  assign hit_distance = stream_distance[hit_stream];
  assign distance = hit_distance[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= '0;
      stream_ahead <= '0;
      stream_victim <= 2'd0;
    end else if (!prefetch_enable) begin
      stream_valid <= '0;
    end else if (event_valid) begin
      if (|stream_hit) begin
        stream_last[hit_stream] <= event_line;
        if (distance > stream_ahead[hit_stream]) begin
          stream_next[hit_stream] <= event_line + LINE_BITS'(1);
          stream_ahead[hit_stream] <= 2'd0;
        end else begin
          stream_ahead[hit_stream] <= stream_ahead[hit_stream] - distance;
        end
      end else begin
        stream_valid[stream_victim] <= 1'b1;
        stream_last[stream_victim] <= event_line;
        stream_next[stream_victim] <= event_line + LINE_BITS'(1);
        stream_ahead[stream_victim] <= 2'd0;
        stream_victim <= stream_victim + 2'd1;
      end
    end else if (grant) begin
      stream_next[request_stream] <= stream_next[request_stream] + LINE_BITS'(1);
      stream_ahead[request_stream] <= stream_ahead[request_stream] + 2'd1;
    end
  end

endmodule
