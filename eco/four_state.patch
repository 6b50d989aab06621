--- a/tb/four_state_tb.sv	2026-12-24 21:55:03.178527157 +0000
+++ b/tb/four_state_tb.sv	2026-12-24 21:55:03.180135954 +0000
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h008;
   localparam logic [11:0] ADDR_COMMIT = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h5EED_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5EED_0101;
 
   // CLOCKS
   logic core_clk = 1'b0;
