// Reset synchronizer for one clock domain.
// Assertion clears the first two flops at once, and two plain flops behind them
// carry it into the domain on clock edges, so every flop that uses the output
// sees reset assert and release synchronously. scan_mode hands the port through
// so that resets are controllable in test.
module mmb_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] release_stages;
  logic [1:0] domain_stages;

  // asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // synchronous assertion into the domain
  always_ff @(posedge clk) begin
    domain_stages <= {domain_stages[0], release_stages[1]};
  end

  assign rst_sync_n = scan_mode ? rst_async_n : domain_stages[1];

endmodule
