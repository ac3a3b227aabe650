// APB master of the system control side
module mmb_apb_master
  import mmb_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int  transfers = 0;
  int  wait_limit = 200;
  bit  busy = 1'b0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    busy = 1'b0;
  end

  // Outputs change at the rising edge and pready is sampled at the falling
  // edge before the edge that completes the access.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error);
    int waited;
    busy = 1'b1;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready && presetn) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("APB access to %h waited %0d cycles for pready", address, waited));
        read_data = '0;
        error = 1'b1;
        break;
      end
    end
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    transfers++;
    busy = 1'b0;
  endtask

  // The register bank enters reset at the third pclk edge after presetn
  // falls, and apb_pready must be low from that edge until presetn rises.
  int edges = 0;
  int reset_edges = 0;

  always @(posedge pclk) begin
    edges++;
    reset_edges = presetn ? 0 : reset_edges + 1;
    if (edges > 4 && reset_edges >= 3 && apb_pready) begin
      fail("apb_pready high at an edge with presetn low past the third edge");
    end
  end

endmodule
