// Behavioural model of the SLVT clock gate that the clock tree stage swaps in
// (ICGx4_ASAP7_75t_SL), for the scan shift simulation of the final netlist.
// Same function as tb/models/icg_cell.sv: a latch open while CLK is low holds
// ENA | SE, and GCLK is CLK AND the latch.
module ICGx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
