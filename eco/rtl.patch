--- a/rtl/gme_ahb_slave.sv
+++ b/rtl/gme_ahb_slave.sv
@@ -49,6 +49,11 @@
   logic [9:0]   word_address;
   logic         transfer;
   logic         read;
+  logic         mapped;
+  logic         read_only;
+  logic         refused;
+  logic         error_first_q;
+  logic         hresp_q;
   logic         write_conf_q;
   logic         write_residual_q;
   logic [7:0]   conf_threshold_q;
@@ -75,15 +80,32 @@
   logic [15:0]  model_count_q;
   logic         model_received_q;
 
-  // Zero-wait-state responses
-  assign hreadyout = 1'b1;
-  assign hresp = 1'b0;
-
   // Decode the address phase
   assign word_address = haddr[11:2];
   assign transfer = hsel & htrans[1] & hready;
   assign read = transfer & ~hwrite;
 
+  // Refuse unmapped words and writes to read-only registers
+  assign mapped = word_address <= ADDRESS_MODEL_FIELD;
+  assign read_only = word_address != ADDRESS_CONF_THRESHOLD && word_address != ADDRESS_RESIDUAL_THRESHOLD;
+  assign refused = transfer & (~mapped | (hwrite & read_only));
+
+  // Answer a refused transfer with the two-cycle ERROR response
+  // hresp comes from a register of its own, so that, as on every other output, its clock-to-output delay has a
+  // single start and the block's timing model can hold it.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      error_first_q <= 1'b0;
+      hresp_q <= 1'b0;
+    end else begin
+      error_first_q <= refused;
+      hresp_q <= refused | error_first_q;
+    end
+  end
+
+  assign hreadyout = ~error_first_q;
+  assign hresp = hresp_q;
+
   // Register the write strobes for the data phase
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
--- a/rtl/gme_pkg.sv
+++ b/rtl/gme_pkg.sv
@@ -46,8 +46,8 @@
   parameter int BIST_ADDRESS_BITS = 9;
 
   // Identification
-  parameter logic [31:0] TAP_IDCODE = 32'h10C4E001;
-  parameter logic [31:0] AHB_ID = 32'h474D4501;
+  parameter logic [31:0] TAP_IDCODE = 32'h20C4E001;
+  parameter logic [31:0] AHB_ID = 32'h474D4502;
 
   // Step a Galois LFSR once
   function automatic logic [15:0] lfsr_step(input logic [15:0] state);
