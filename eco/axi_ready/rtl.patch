diff -ru a/rtl/mmb_axi_if.sv b/rtl/mmb_axi_if.sv
--- a/rtl/mmb_axi_if.sv
+++ b/rtl/mmb_axi_if.sv
@@ -107,9 +107,13 @@
   logic awready_q;
   logic wready_q;
 
-  assign axi_arready = arready_q & rst_n;
+  // AR and AW share one address slot a cycle, and the slot is given a cycle
+  // ahead so that no ready follows an input combinationally. AW gets it for
+  // the one cycle after its address was seen waiting with the write path
+  // ready, and AR in every other cycle.
+  assign axi_arready = arready_q & rst_n & ~awready_q;
   assign read_accept = axi_arvalid & axi_arready;
-  assign axi_awready = awready_q & rst_n & ~read_accept;
+  assign axi_awready = awready_q & rst_n;
   assign write_accept = axi_awvalid & axi_awready;
   assign axi_wready = wready_q & rst_n;
 
@@ -119,7 +123,7 @@
       awready_q <= 1'b0;
     end else begin
       arready_q <= read_ready_next;
-      awready_q <= write_ready_next;
+      awready_q <= axi_awvalid & write_ready_next;
     end
   end
 
diff -ru a/rtl/mmb_csr.sv b/rtl/mmb_csr.sv
--- a/rtl/mmb_csr.sv
+++ b/rtl/mmb_csr.sv
@@ -44,7 +44,7 @@
   input  logic        event_align_loss
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D4D_4201;
+  localparam logic [31:0] BLOCK_ID = 32'h4D4D_4202;
   localparam logic        CONTROL_RESET = 1'b1;
   localparam logic [15:0] READ_TIMEOUT_RESET = 16'h0800;
   localparam logic [15:0] WRITE_TIMEOUT_RESET = 16'h0800;
