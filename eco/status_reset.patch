diff --git a/rtl/cdc.sv b/rtl/cdc.sv
index e1ad0d6..ce71cf7 100644
--- a/rtl/cdc.sv
+++ b/rtl/cdc.sv
@@ -11,6 +11,7 @@ module cdc (
   output logic        commit_pending,
   output logic        status_update,
   output logic [4:0]  status_events,
+  output logic        status_core_reset,
   output logic [15:0] status_sat_count,
   output logic [31:0] status_slot_count,
   output logic [31:0] status_slot_cycles,
@@ -36,7 +37,7 @@ module cdc (
 );
 
   localparam int CFG_WIDTH = 50;
-  localparam int STATUS_WIDTH = 117;
+  localparam int STATUS_WIDTH = 118;
 
   // CONFIGURATION, CONTROL SIDE
   // The bus has no reset and loads only while the handshake is idle at
@@ -157,8 +158,13 @@ module cdc (
   // STATUS, CORE SIDE
   // Events collect until the next snapshot. A snapshot goes out after
   // every timeslot, every event, a core reset and a control-side request.
+  // The first snapshot after a core reset carries the reset mark, so that
+  // events cleared by the reset are not lost without a trace. No snapshot
+  // loads while the core reset lasts: one raised just before it keeps its
+  // bus while the control side may still be taking it.
   logic [4:0]              event_in;
   logic [4:0]              event_held;
+  logic                    reset_mark;            // no snapshot since the core reset
   logic                    status_dirty;
   logic [15:0]             last_sat_count;
   logic [31:0]             slot_count;
@@ -186,15 +192,17 @@ module cdc (
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       event_held <= '0;
-      status_dirty <= 1'b1;
+      reset_mark <= 1'b1;
+      status_dirty <= 1'b0;
       status_req <= 1'b0;
     end else begin
       if (status_load) begin
         event_held <= event_in;
+        reset_mark <= 1'b0;
         status_dirty <= (|event_in) | ts_done;
       end else begin
         event_held <= event_held | event_in;
-        status_dirty <= status_dirty | (|event_in) | ts_done;
+        status_dirty <= status_dirty | (|event_in) | ts_done | reset_mark;
       end
       if (status_load) begin
         status_req <= 1'b1;
@@ -220,7 +228,7 @@ module cdc (
 
   always_ff @(posedge core_clk) begin
     if (status_load) begin
-      status_bus <= {event_held, last_sat_count, slot_count, last_slot_cycles, last_factor_cycles};
+      status_bus <= {reset_mark, event_held, last_sat_count, slot_count, last_slot_cycles, last_factor_cycles};
     end
   end
 
@@ -257,6 +265,10 @@ module cdc (
     end
   end
 
+  // The mark counts only where the control side has taken a snapshot since
+  // its own reset, so that both resets together and a control reset alone
+  // leave STATUS at 0.
+  assign status_core_reset = status_bus[117] & ~status_fetch;
   assign status_events = status_bus[116:112];
   assign status_sat_count = status_bus[111:96];
   assign status_slot_count = status_bus[95:64];
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 3310e6f..6e89072 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -22,13 +22,14 @@ module reg_port #(
 
   input  logic        status_update,
   input  logic [4:0]  status_events,
+  input  logic        status_core_reset,
   input  logic [15:0] status_sat_count,
   input  logic [31:0] status_slot_count,
   input  logic [31:0] status_slot_cycles,
   input  logic [31:0] status_factor_cycles
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5EED_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5EED_0101;  // revision 1.3
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_LANES = 10'h001;
@@ -116,20 +117,21 @@ module reg_port #(
 
   // STATUS
   // A bit that arrives in the same cycle as its write-one-to-clear stays set.
-  logic [4:0]  status_sticky;
-  logic [4:0]  status_clear;
+  // Bit 5 is the core reset mark of the first snapshot after a core reset.
+  logic [5:0]  status_sticky;
+  logic [5:0]  status_clear;
   logic [15:0] sat_count;
   logic [31:0] slot_count;
   logic [31:0] slot_cycles;
   logic [31:0] factor_cycles;
 
-  assign status_clear = (write && addr_seen == ADDR_STATUS) ? wdata_seen[4:0] : 5'b0;
+  assign status_clear = (write && addr_seen == ADDR_STATUS) ? wdata_seen[5:0] : 6'b0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_sticky <= '0;
     end else if (status_update) begin
-      status_sticky <= (status_sticky & ~status_clear) | status_events;
+      status_sticky <= (status_sticky & ~status_clear) | {status_core_reset, status_events};
     end else begin
       status_sticky <= status_sticky & ~status_clear;
     end
@@ -164,7 +166,7 @@ module reg_port #(
       ADDR_QAM16: read_value = {16'b0, shadow_qam16};
       ADDR_NOISE: read_value = {16'b0, shadow_noise};
       ADDR_COMMIT: read_value = {31'b0, commit_pending};
-      ADDR_STATUS: read_value = {27'b0, status_sticky};
+      ADDR_STATUS: read_value = {26'b0, status_sticky};
       ADDR_SAT_COUNT: read_value = {16'b0, sat_count};
       ADDR_SLOT_COUNT: read_value = slot_count;
       ADDR_SLOT_CYCLES: read_value = slot_cycles;
diff --git a/rtl/seedeater.sv b/rtl/seedeater.sv
index 430e292..fecff94 100644
--- a/rtl/seedeater.sv
+++ b/rtl/seedeater.sv
@@ -69,6 +69,7 @@ module seedeater #(
   logic        commit_pending;
   logic        status_update;
   logic [4:0]  status_events;
+  logic        status_core_reset;
   logic [15:0] status_sat_count;
   logic [31:0] status_slot_count;
   logic [31:0] status_slot_cycles;
@@ -94,6 +95,7 @@ module seedeater #(
     .commit_pending       (commit_pending),
     .status_update        (status_update),
     .status_events        (status_events),
+    .status_core_reset    (status_core_reset),
     .status_sat_count     (status_sat_count),
     .status_slot_count    (status_slot_count),
     .status_slot_cycles   (status_slot_cycles),
@@ -129,6 +131,7 @@ module seedeater #(
     .commit_pending       (commit_pending),
     .status_update        (status_update),
     .status_events        (status_events),
+    .status_core_reset    (status_core_reset),
     .status_sat_count     (status_sat_count),
     .status_slot_count    (status_slot_count),
     .status_slot_cycles   (status_slot_cycles),
