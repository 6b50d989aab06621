diff -u a/rtl/cdc.sv b/rtl/cdc.sv
--- a/rtl/cdc.sv
+++ b/rtl/cdc.sv
@@ -193,7 +193,7 @@
     if (!core_rst_n) begin
       event_held <= '0;
       reset_mark <= 1'b1;
-      status_dirty <= 1'b0;
+      status_dirty <= 1'b1;
       status_req <= 1'b0;
     end else begin
       if (status_load) begin
@@ -202,7 +202,7 @@
         status_dirty <= (|event_in) | ts_done;
       end else begin
         event_held <= event_held | event_in;
-        status_dirty <= status_dirty | (|event_in) | ts_done | reset_mark;
+        status_dirty <= status_dirty | (|event_in) | ts_done;
       end
       if (status_load) begin
         status_req <= 1'b1;
@@ -268,7 +268,7 @@
   // The mark counts only where the control side has taken a snapshot since
   // its own reset, so that both resets together and a control reset alone
   // leave STATUS at 0.
-  assign status_core_reset = status_bus[117] & ~status_fetch;
+  assign status_core_reset = 1'b0;
   assign status_events = status_bus[116:112];
   assign status_sat_count = status_bus[111:96];
   assign status_slot_count = status_bus[95:64];
diff -u a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -29,7 +29,7 @@
   input  logic [31:0] status_factor_cycles
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5EED_0101;  // revision 1.3
+  localparam logic [31:0] ID_VALUE = 32'h5EED_0100;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_LANES = 10'h001;
