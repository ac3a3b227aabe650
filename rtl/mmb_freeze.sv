// Freeze register
// Freeze rises in the cycle after A3 for every read not answered as a hit, and
// while the WCB is full. It stays high while any read still waits for its line,
// for credit or for a WCB acknowledge.
module mmb_freeze (
  input  logic clk,
  input  logic rst_n,
  input  logic raise,
  input  logic waiting_any,
  input  logic wcb_full,
  output logic freeze
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze <= 1'b0;
    end else begin
      freeze <= raise | waiting_any | wcb_full;
    end
  end

endmodule
