diff --git b/rtl/cdc.sv a/rtl/cdc.sv
index ce71cf7..e1ad0d6 100644
--- b/rtl/cdc.sv
+++ a/rtl/cdc.sv
@@ -11,7 +11,6 @@ module cdc (
   output logic        commit_pending,
   output logic        status_update,
   output logic [4:0]  status_events,
-  output logic        status_core_reset,
   output logic [15:0] status_sat_count,
   output logic [31:0] status_slot_count,
   output logic [31:0] status_slot_cycles,
@@ -37,7 +36,7 @@ module cdc (
 );
 
   localparam int CFG_WIDTH = 50;
-  localparam int STATUS_WIDTH = 118;
+  localparam int STATUS_WIDTH = 117;
 
   // CONFIGURATION, CONTROL SIDE
   // The bus has no reset and loads only while the handshake is idle at
@@ -158,13 +157,8 @@ module cdc (
   // STATUS, CORE SIDE
   // Events collect until the next snapshot. A snapshot goes out after
   // every timeslot, every event, a core reset and a control-side request.
-  // The first snapshot after a core reset carries the reset mark, so that
-  // events cleared by the reset are not lost without a trace. No snapshot
-  // loads while the core reset lasts: one raised just before it keeps its
-  // bus while the control side may still be taking it.
   logic [4:0]              event_in;
   logic [4:0]              event_held;
-  logic                    reset_mark;            // no snapshot since the core reset
   logic                    status_dirty;
   logic [15:0]             last_sat_count;
   logic [31:0]             slot_count;
@@ -192,17 +186,15 @@ module cdc (
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       event_held <= '0;
-      reset_mark <= 1'b1;
-      status_dirty <= 1'b0;
+      status_dirty <= 1'b1;
       status_req <= 1'b0;
     end else begin
       if (status_load) begin
         event_held <= event_in;
-        reset_mark <= 1'b0;
         status_dirty <= (|event_in) | ts_done;
       end else begin
         event_held <= event_held | event_in;
-        status_dirty <= status_dirty | (|event_in) | ts_done | reset_mark;
+        status_dirty <= status_dirty | (|event_in) | ts_done;
       end
       if (status_load) begin
         status_req <= 1'b1;
@@ -228,7 +220,7 @@ module cdc (
 
   always_ff @(posedge core_clk) begin
     if (status_load) begin
-      status_bus <= {reset_mark, event_held, last_sat_count, slot_count, last_slot_cycles, last_factor_cycles};
+      status_bus <= {event_held, last_sat_count, slot_count, last_slot_cycles, last_factor_cycles};
     end
   end
 
@@ -265,10 +257,6 @@ module cdc (
     end
   end
 
-  // The mark counts only where the control side has taken a snapshot since
-  // its own reset, so that both resets together and a control reset alone
-  // leave STATUS at 0.
-  assign status_core_reset = status_bus[117] & ~status_fetch;
   assign status_events = status_bus[116:112];
   assign status_sat_count = status_bus[111:96];
   assign status_slot_count = status_bus[95:64];
diff --git b/rtl/reg_port.sv a/rtl/reg_port.sv
index 6e89072..3310e6f 100644
--- b/rtl/reg_port.sv
+++ a/rtl/reg_port.sv
@@ -22,14 +22,13 @@ module reg_port #(
 
   input  logic        status_update,
   input  logic [4:0]  status_events,
-  input  logic        status_core_reset,
   input  logic [15:0] status_sat_count,
   input  logic [31:0] status_slot_count,
   input  logic [31:0] status_slot_cycles,
   input  logic [31:0] status_factor_cycles
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5EED_0101;  // revision 1.3
+  localparam logic [31:0] ID_VALUE = 32'h5EED_0100;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_LANES = 10'h001;
@@ -117,21 +116,20 @@ module reg_port #(
 
   // STATUS
   // A bit that arrives in the same cycle as its write-one-to-clear stays set.
-  // Bit 5 is the core reset mark of the first snapshot after a core reset.
-  logic [5:0]  status_sticky;
-  logic [5:0]  status_clear;
+  logic [4:0]  status_sticky;
+  logic [4:0]  status_clear;
   logic [15:0] sat_count;
   logic [31:0] slot_count;
   logic [31:0] slot_cycles;
   logic [31:0] factor_cycles;
 
-  assign status_clear = (write && addr_seen == ADDR_STATUS) ? wdata_seen[5:0] : 6'b0;
+  assign status_clear = (write && addr_seen == ADDR_STATUS) ? wdata_seen[4:0] : 5'b0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_sticky <= '0;
     end else if (status_update) begin
-      status_sticky <= (status_sticky & ~status_clear) | {status_core_reset, status_events};
+      status_sticky <= (status_sticky & ~status_clear) | status_events;
     end else begin
       status_sticky <= status_sticky & ~status_clear;
     end
@@ -166,7 +164,7 @@ module reg_port #(
       ADDR_QAM16: read_value = {16'b0, shadow_qam16};
       ADDR_NOISE: read_value = {16'b0, shadow_noise};
       ADDR_COMMIT: read_value = {31'b0, commit_pending};
-      ADDR_STATUS: read_value = {26'b0, status_sticky};
+      ADDR_STATUS: read_value = {27'b0, status_sticky};
       ADDR_SAT_COUNT: read_value = {16'b0, sat_count};
       ADDR_SLOT_COUNT: read_value = slot_count;
       ADDR_SLOT_CYCLES: read_value = slot_cycles;
diff --git b/rtl/seedeater.sv a/rtl/seedeater.sv
index fecff94..430e292 100644
--- b/rtl/seedeater.sv
+++ a/rtl/seedeater.sv
@@ -69,7 +69,6 @@ module seedeater #(
   logic        commit_pending;
   logic        status_update;
   logic [4:0]  status_events;
-  logic        status_core_reset;
   logic [15:0] status_sat_count;
   logic [31:0] status_slot_count;
   logic [31:0] status_slot_cycles;
@@ -95,7 +94,6 @@ module seedeater #(
     .commit_pending       (commit_pending),
     .status_update        (status_update),
     .status_events        (status_events),
-    .status_core_reset    (status_core_reset),
     .status_sat_count     (status_sat_count),
     .status_slot_count    (status_slot_count),
     .status_slot_cycles   (status_slot_cycles),
@@ -131,7 +129,6 @@ module seedeater #(
     .commit_pending       (commit_pending),
     .status_update        (status_update),
     .status_events        (status_events),
-    .status_core_reset    (status_core_reset),
     .status_sat_count     (status_sat_count),
     .status_slot_count    (status_slot_count),
     .status_slot_cycles   (status_slot_cycles),
diff --git b/tb/four_state_tb.sv a/tb/four_state_tb.sv
index 9523db2..de0303e 100644
--- b/tb/four_state_tb.sv
+++ a/tb/four_state_tb.sv
@@ -12,7 +12,7 @@ module four_state_tb;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h008;
   localparam logic [11:0] ADDR_COMMIT = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h5EED_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5EED_0100;
 
   // CLOCKS
   logic core_clk = 1'b0;
diff --git b/tb/seedeater_tb.sv a/tb/seedeater_tb.sv
index 617689b..c0dc619 100644
--- b/tb/seedeater_tb.sv
+++ a/tb/seedeater_tb.sv
@@ -22,8 +22,7 @@ module seedeater_tb;
   localparam logic [11:0] ADDR_SLOT_COUNT = 12'h024;
   localparam logic [11:0] ADDR_SLOT_CYCLES = 12'h028;
   localparam logic [11:0] ADDR_FACTOR_CYCLES = 12'h02C;
-  localparam logic [31:0] ID_VALUE = 32'h5EED_0101;
-  localparam logic [31:0] CASE_HEADER = 32'h5EED_0100;  // first word of every case file
+  localparam logic [31:0] ID_VALUE = 32'h5EED_0100;
 
   // STATUS BITS
   localparam int ST_NONPOS = 0;
@@ -31,8 +30,6 @@ module seedeater_tb;
   localparam int ST_MF_FRAMING = 2;
   localparam int ST_MISMATCH = 3;
   localparam int ST_SATURATION = 4;
-  localparam int ST_CORE_RESET = 5;
-  localparam int STATUS_BITS = 6;
 
   // TIMING
   localparam real CTL_PERIOD_NS = 26.042;
@@ -40,11 +37,6 @@ module seedeater_tb;
   localparam int ACK_LATENCY_MIN = 1;           // ctl edges from the edge that samples req
   localparam int ACK_LATENCY_MAX = 2;
   localparam int STATUS_SETTLE_CYCLES = 200;    // core cycles for a snapshot to cross
-  // An event reaches STATUS about 3 core and 3 control cycles after it
-  // occurs, and up to 4 core and 4 control cycles later when a snapshot is
-  // in transfer. Counted from the port edge, with one cycle of each spare.
-  localparam int EVENT_IDLE_CYCLES = 16;        // crossing idle: 4 core and 4 control cycles
-  localparam int EVENT_CROSS_CYCLES = 40;       // snapshot in transfer: 8 core and 8 control cycles
   localparam int SLOT_CYCLES_SLACK = 12;        // start-of-slot latency inside the block
   // SLOT_CYCLES may also count one or two cycles more than the ports show,
   // by where the block puts the start and end edges
@@ -175,7 +167,6 @@ module seedeater_tb;
   int    max_cycles = 400000;                   // watchdog, core cycles
   int    errors = 0;
   int    slots_checked = 0;
-  int    status_checks = 0;                     // STATUS reads after resets and timeslots
   int    words_checked = 0;
   bit    checks_armed = 1'b0;
   bit    verbose = 1'b0;
@@ -229,8 +220,6 @@ module seedeater_tb;
   function automatic void finish_run();
     $display("summary [%s]: %0d slots and %0d words checked, %0d errors",
              test_name, slots_checked, words_checked, errors);
-    $display("summary [%s]: STATUS checked %0d times after resets and timeslots; core resets with STATUS[5] sure %0d, free %0d, none %0d",
-             test_name, status_checks, marks_sure, marks_free, marks_none);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -254,8 +243,7 @@ module seedeater_tb;
   // Generators 0 and 1 serve the Gram and matched-filter sources.
   localparam int RNG_SYM = 2;
   localparam int RNG_TEST = 3;
-  localparam int RNG_AIM = 4;
-  logic [31:0] rng_state [5];
+  logic [31:0] rng_state [4];
 
   function automatic logic [31:0] rand32(int stream);
     logic [31:0] x;
@@ -340,7 +328,7 @@ module seedeater_tb;
     for (int i = store_used; i < store_used + HEADER_WORDS; i++)
       store[i] = '0;
     $readmemh(path, store, store_used);
-    if (store[store_used] != CASE_HEADER) begin
+    if (store[store_used] != ID_VALUE) begin
       fail($sformatf("case file %s has no valid header", path));
       return -1;
     end
@@ -537,68 +525,20 @@ module seedeater_tb;
   expect_t expect_q [$];
 
   // sticky status: bits that must read set, and bits that may read set
-  logic [5:0] sticky_must = '0;
-  logic [5:0] sticky_may = '0;
-  logic [5:0] sticky_cut = '0;                  // event before a control reset: may read set or clear
-  logic [5:0] sticky_core_cut = '0;             // event just before a core reset: set, or STATUS[5] set
-  int         sticky_event_cycle [STATUS_BITS];
+  logic [4:0] sticky_must = '0;
+  logic [4:0] sticky_may = '0;
+  logic [4:0] sticky_cut = '0;                  // event before a control reset: may read set or clear
+  int         sticky_event_cycle [5];
   int         ctl_reset_cycle = 0;              // core cycle at which ctl_rst_n last fell
 
-  // CORE RESET MARK
-  // The first snapshot after a core reset sets STATUS[5] where the control
-  // side has taken a snapshot since its own reset. The bench knows that for
-  // sure once both sides have been out of reset for EVENT_CROSS_CYCLES, and
-  // knows it has not happened while the control side is in reset during the
-  // core reset (both resets together). In between, the bit is free.
-  localparam int NEVER = 32'h7FFF_FFFF;
-  int  ctl_snapshot_by = NEVER;                 // core cycle by which the control side has a snapshot
-  bit  ctl_snapshot_waits = 1'b0;               // control side out of reset, core still in reset
-  bit  ctl_reset_in_core_reset = 1'b0;          // a control reset overlapped the core reset
-  int  core_assert_cycle = 0;                   // edge at which the internal core reset asserted
-  int  core_release_cycle = 0;                  // first edge out of the last core reset
-  int  marks_sure = 0;                          // core resets whose STATUS[5] must show
-  int  marks_free = 0;
-  int  marks_none = 0;
-
   function automatic void sticky_event(int bit_index);
     if (verbose)
       note($sformatf("STATUS[%0d] event", bit_index));
     sticky_may[bit_index] = 1'b1;
     sticky_cut[bit_index] = 1'b0;
-    sticky_core_cut[bit_index] = 1'b0;
     sticky_event_cycle[bit_index] = core_cycle;
   endfunction
 
-  // An event shortly before the internal core reset asserts may be cleared
-  // with it, and then STATUS[5] must show. Older events have reached STATUS.
-  function automatic void core_reset_asserted(int assert_cycle);
-    core_assert_cycle = assert_cycle;
-    ctl_reset_in_core_reset = !ctl_live || !ctl_rst_n;
-    for (int b = 0; b < 5; b++)
-      if (sticky_may[b] && !sticky_cut[b] && sticky_event_cycle[b] + EVENT_CROSS_CYCLES >= assert_cycle)
-        sticky_core_cut[b] = 1'b1;
-  endfunction
-
-  function automatic void core_reset_released();
-    core_release_cycle = core_cycle;
-    if (ctl_reset_in_core_reset) begin
-      marks_none++;
-      if (verbose)
-        note("core reset with the control side in reset: no STATUS[5]");
-    end else if (ctl_snapshot_by < core_assert_cycle) begin
-      marks_sure++;
-      sticky_event(ST_CORE_RESET);
-    end else begin
-      marks_free++;
-      sticky_event(ST_CORE_RESET);
-      sticky_cut[ST_CORE_RESET] = 1'b1;
-    end
-    if (ctl_snapshot_waits && ctl_live) begin
-      ctl_snapshot_by = core_cycle + EVENT_CROSS_CYCLES;
-      ctl_snapshot_waits = 1'b0;
-    end
-  endfunction
-
   function automatic void take_word(int s);
     int position;
     position = fill_count[s];
@@ -791,14 +731,8 @@ module seedeater_tb;
   always @(posedge core_clk) begin : core_edge
     bit in_reset;
     in_reset = !core_live;
-    if (in_reset && !core_in_reset) begin
+    if (in_reset && !core_in_reset)
       core_resets++;
-      core_reset_asserted(core_cycle - 1);
-    end
-    if (in_reset && (!ctl_live || !ctl_rst_n))
-      ctl_reset_in_core_reset = 1'b1;
-    if (!in_reset && core_in_reset)
-      core_reset_released();
 
     // input streams
     for (int s = 0; s < 2; s++) begin
@@ -851,19 +785,8 @@ module seedeater_tb;
   always @(posedge ctl_clk) begin : ctl_edge
     bit in_reset;
     in_reset = !ctl_live;
-    if (in_reset && !ctl_in_reset) begin
+    if (in_reset && !ctl_in_reset)
       ctl_resets++;
-      ctl_snapshot_by = NEVER;
-      ctl_snapshot_waits = 1'b0;
-    end
-    if (!in_reset && ctl_in_reset) begin
-      if (core_live) begin
-        ctl_snapshot_by = core_cycle + EVENT_CROSS_CYCLES;
-      end else begin
-        ctl_snapshot_by = NEVER;
-        ctl_snapshot_waits = 1'b1;
-      end
-    end
     if (in_reset && ctl_cycle >= 3 && reg_ack !== 1'b0)
       fail("reg_ack high while the control side is in reset");
     if (checks_armed && !in_reset && reg_ack === 1'b1 && !reg_req)
@@ -1008,34 +931,16 @@ module seedeater_tb;
 
   task automatic check_status_bits(input string what);
     logic [31:0] value;
-    status_read(what, value);
-  endtask
-
-  // Read STATUS and check it against the model; the value is returned.
-  task automatic status_read(input string what, output logic [31:0] value);
-    // stream events and the core reset mark set their bits directly, after
-    // the crossing
+    // stream events set their bits directly, after the crossing
     for (int b = ST_GRAM_FRAMING; b <= ST_MISMATCH; b++)
-      if (sticky_may[b] && !sticky_cut[b] && !sticky_core_cut[b] &&
-          sticky_event_cycle[b] + STATUS_SETTLE_CYCLES < core_cycle)
+      if (sticky_may[b] && !sticky_cut[b] && sticky_event_cycle[b] + STATUS_SETTLE_CYCLES < core_cycle)
         sticky_must[b] = 1'b1;
-    if (sticky_may[ST_CORE_RESET] && !sticky_cut[ST_CORE_RESET] &&
-        sticky_event_cycle[ST_CORE_RESET] + STATUS_SETTLE_CYCLES < core_cycle)
-      sticky_must[ST_CORE_RESET] = 1'b1;
     reg_read(ADDR_STATUS, value);
-    if (value[31:STATUS_BITS] != 0)
-      fail($sformatf("%s: STATUS %08h, bits above %0d set", what, value, STATUS_BITS - 1));
-    for (int b = 0; b < STATUS_BITS; b++) begin
+    for (int b = 0; b < 5; b++) begin
       if (sticky_must[b] && !value[b])
-        fail($sformatf("%s: STATUS[%0d] clear, expected set (STATUS %02h)", what, b, value[5:0]));
+        fail($sformatf("%s: STATUS[%0d] clear, expected set (STATUS %02h)", what, b, value[4:0]));
       if (value[b] && !sticky_may[b])
-        fail($sformatf("%s: STATUS[%0d] set, expected clear (STATUS %02h)", what, b, value[5:0]));
-      // an event cleared by a core reset leaves STATUS[5] behind
-      if (sticky_core_cut[b] && !sticky_cut[ST_CORE_RESET] && !ctl_reset_in_core_reset &&
-          sticky_event_cycle[ST_CORE_RESET] + STATUS_SETTLE_CYCLES < core_cycle &&
-          !value[b] && !value[ST_CORE_RESET])
-        fail($sformatf("%s: STATUS[%0d] event lost across a core reset without STATUS[5] (STATUS %02h)",
-                       what, b, value[5:0]));
+        fail($sformatf("%s: STATUS[%0d] set, expected clear (STATUS %02h)", what, b, value[4:0]));
     end
   endtask
 
@@ -1228,8 +1133,6 @@ module seedeater_tb;
   // fell may have reached STATUS and been cleared, or may come again with a
   // snapshot that was in transfer, so its bit is free either way. Events
   // after the pin fell arrive after the release and must show.
-  // The core reset mark is never read from the first snapshot after a
-  // control reset, so STATUS[5] from before the pin fell is gone for good.
   function automatic void forget_ctl_state();
     sticky_must = '0;
     for (int b = 0; b < 5; b++) begin
@@ -1237,13 +1140,6 @@ module seedeater_tb;
         sticky_may[b] = 1'b0;
       else if (sticky_may[b] && sticky_event_cycle[b] < ctl_reset_cycle)
         sticky_cut[b] = 1'b1;
-      if (sticky_core_cut[b] && sticky_may[b])
-        sticky_cut[b] = 1'b1;
-    end
-    sticky_core_cut = '0;
-    if (sticky_event_cycle[ST_CORE_RESET] <= ctl_reset_cycle) begin
-      sticky_may[ST_CORE_RESET] = 1'b0;
-      sticky_cut[ST_CORE_RESET] = 1'b0;
     end
   endfunction
 
@@ -1294,110 +1190,19 @@ module seedeater_tb;
     logic [31:0] value;
     check_status_bits(what);
     reg_read(ADDR_STATUS, value);
-    reg_write(ADDR_STATUS, {26'b0, value[5:0]});
-    status_cleared(value[5:0], value[5:0]);
-    reg_expect(ADDR_STATUS, {26'b0, value[5:0]}, 32'h0, {what, ", STATUS after W1C"});
-  endtask
-
-  // The model after a W1C write of these bits, with STATUS as read before
-  // it. Once STATUS[5] is cleared, each event that the core reset may have
-  // cleared is settled by what STATUS showed.
-  function automatic void status_cleared(logic [5:0] bits, logic [5:0] seen);
-    for (int b = 0; b < STATUS_BITS; b++) begin
-      if (bits[b]) begin
+    reg_write(ADDR_STATUS, {27'b0, value[4:0]});
+    for (int b = 0; b < 5; b++) begin
+      if (value[b]) begin
         sticky_must[b] = 1'b0;
         if (sticky_event_cycle[b] + STATUS_SETTLE_CYCLES < core_cycle)
           sticky_may[b] = 1'b0;
       end
     end
-    for (int b = 0; b < 5; b++) begin
-      if (sticky_core_cut[b] && (bits[b] || bits[ST_CORE_RESET])) begin
-        sticky_core_cut[b] = 1'b0;
-        if (seen[b] && !bits[b]) begin
-          sticky_must[b] = 1'b1;
-        end else if (!seen[b]) begin
-          sticky_must[b] = 1'b0;
-          sticky_may[b] = 1'b0;
-        end
-      end
-    end
-  endfunction
-
-  // After a reset, once its snapshot has crossed: STATUS against the model,
-  // and STATUS[5] cleared again so that the next core reset must set it.
-  task automatic status_after_reset(input string what);
-    logic [31:0] unused;
-    service(SERVICE_AFTER_RESET, what, unused);
-  endtask
-
-  task automatic do_status_after_reset(input string what);
-    logic [31:0] value;
-    wait_core(STATUS_SETTLE_CYCLES + 1);
-    status_read(what, value);
-    if (value[ST_CORE_RESET]) begin
-      reg_write(ADDR_STATUS, 32'h1 << ST_CORE_RESET);
-      status_cleared(6'b1 << ST_CORE_RESET, value[5:0]);
-    end
-    status_checks++;
-  endtask
-
-  // The snapshot of zeros that follows a core reset
-  task automatic expect_status_zeros(input string what);
-    logic [31:0] unused;
-    service(SERVICE_ZEROS, what, unused);
-  endtask
-
-  task automatic do_expect_status_zeros(input string what);
-    reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, what);
-    reg_expect(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'h0, what);
-    reg_expect(ADDR_SLOT_CYCLES, 32'hFFFF_FFFF, 32'h0, what);
-    reg_expect(ADDR_FACTOR_CYCLES, 32'hFFFF_FFFF, 32'h0, what);
-  endtask
-
-  // STATUS SERVICE
-  // The STATUS checks that many places of the tests ask for run in this one
-  // process. The simulator copies a task's body into every place that calls
-  // it, and with a copy at each place the bench took too long to compile.
-  localparam int SERVICE_AFTER_RESET = 1;
-  localparam int SERVICE_ZEROS = 2;
-  localparam int SERVICE_QUIET = 3;
-  localparam int SERVICE_SETTLED = 4;
-  localparam int SERVICE_RESET_VALUES = 5;
-  localparam int SERVICE_WORDS = 6;
-  int    service_op = 0;
-  string service_what;
-  logic [31:0] service_value;
-  int    service_gap;
-  int    service_lead;
-  int    service_reset;
-  real   service_skew;
-
-  task automatic service(input int op, input string what, output logic [31:0] value);
-    service_what = what;
-    service_op = op;
-    wait (service_op == 0);
-    value = service_value;
+    reg_expect(ADDR_STATUS, {27'b0, value[4:0]}, 32'h0, {what, ", STATUS after W1C"});
   endtask
 
   `include "seedeater_tb_tests.svh"
 
-  initial begin : status_service
-    forever begin
-      wait (service_op != 0);
-      service_value = '0;
-      case (service_op)
-        SERVICE_AFTER_RESET: do_status_after_reset(service_what);
-        SERVICE_ZEROS: do_expect_status_zeros(service_what);
-        SERVICE_QUIET: do_status_quiet(service_what);
-        SERVICE_SETTLED: do_status_settled(service_what, service_value);
-        SERVICE_RESET_VALUES: do_expect_reset_values(service_what);
-        SERVICE_WORDS: do_words_then_reset(service_gap, service_lead, service_reset, service_skew);
-        default: fail($sformatf("bench: service %0d", service_op));
-      endcase
-      service_op = 0;
-    end
-  end
-
   // MAIN
   initial begin : main
     string list;
@@ -1423,7 +1228,7 @@ module seedeater_tb;
       fill_uid[s] = '0;
       framing_errors[s] = 0;
     end
-    for (int b = 0; b < STATUS_BITS; b++)
+    for (int b = 0; b < 5; b++)
       sticky_event_cycle[b] = 0;
     prev_sym_data = '0;
     prev_sym_last = 1'b0;
@@ -1440,7 +1245,7 @@ module seedeater_tb;
     test_mode = $test$plusargs("test_mode");
     if ($value$plusargs("cases=%s", list))
       split_cases(list);
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < 4; i++)
       rng_state[i] = 32'(seed) * 32'h9E37_79B9 + 32'(i) * 32'h85EB_CA6B + 32'h1234_5677;
     note($sformatf("seed %0d, core period %0.3f ns, control period %0.3f ns", seed,
                    core_period_ns, CTL_PERIOD_NS));
@@ -1474,12 +1279,6 @@ module seedeater_tb;
     end
     wait_core(4);
     wait_ctl(3);
-    // both resets together leave STATUS at 0
-    if (start_order.len() == 0) begin
-      sticky_may = '0;
-      sticky_cut = '0;
-      sticky_core_cut = '0;
-    end
     checks_armed = 1'b1;
 
     run_test();
diff --git b/tb/seedeater_tb_tests.svh a/tb/seedeater_tb_tests.svh
index 87fbce8..f0bcae4 100644
--- b/tb/seedeater_tb_tests.svh
+++ a/tb/seedeater_tb_tests.svh
@@ -21,11 +21,6 @@
   endfunction
 
   task automatic expect_reset_values(input string what);
-    logic [31:0] unused;
-    service(SERVICE_RESET_VALUES, what, unused);
-  endtask
-
-  task automatic do_expect_reset_values(input string what);
     logic [31:0] lanes;
     reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, what);
     reg_read(ADDR_LANES, lanes);
@@ -156,17 +151,11 @@
     // reset, so its bits are cleared once before the checked timeslot.
     wait_ctl(60);
     reg_read(ADDR_STATUS, value);
-    if (value[5:0] != 0) begin
-      note($sformatf("STATUS %02h after the first resets, cleared", value[5:0]));
-      reg_write(ADDR_STATUS, {26'b0, value[5:0]});
+    if (value[4:0] != 0) begin
+      note($sformatf("STATUS %02h after the first resets, cleared", value[4:0]));
+      reg_write(ADDR_STATUS, {27'b0, value[4:0]});
     end
     reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the first resets");
-    // the mark of a core reset that met an unset control side is free
-    status_cleared(value[5:0], value[5:0]);
-    sticky_must[ST_CORE_RESET] = 1'b0;
-    sticky_may[ST_CORE_RESET] = 1'b0;
-    sticky_cut[ST_CORE_RESET] = 1'b0;
-    sticky_core_cut = '0;
     checks_armed = 1'b1;
     monitor_start(0);
     commit_case(id, 1'b0);
@@ -441,7 +430,6 @@
       first_word_after_core_reset("core reset mid-stream");
     join
     wait_ctl(60);
-    status_after_reset("after a core reset mid-stream");
     monitor_start(0);
     wait_drain(70000, "after a core reset mid-stream");
     if (slots_checked != 1)
@@ -477,7 +465,6 @@
     join
     sink_stall_pct = 0;
     wait_ctl(60);
-    status_after_reset("after a core reset mid-timeslot");
     monitor_start(0);
     wait_drain(70000, "after a core reset mid-timeslot");
     wait_taken(100, "commit as the core reset ended");
@@ -510,7 +497,6 @@
       end
       wait_ctl(10);
       wait_taken(100, $sformatf("core reset %0d cycles into a commit", delay));
-      status_after_reset($sformatf("core reset %0d cycles into a commit", delay));
     end
     if (points % 2 == 1) begin
       write_set(case_ctrl[id] | 32'h1, case_active[id], case_qam16[id], case_noise[id]);
@@ -526,7 +512,6 @@
       core_reset_pulse(RESET_CTL_CYCLES);
       wait_ctl(40);
       reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, "after two close core resets");
-      status_after_reset($sformatf("core resets %0d cycles apart", p));
     end
     monitor_start(0);
 
@@ -565,7 +550,6 @@
           ctl_reset_hold(RESET_CTL_CYCLES);
         end
       join
-      status_after_reset($sformatf("control reset %0d cycles into a read", p));
     end
 
     // the reset over the status transfer that follows a core reset
@@ -576,7 +560,6 @@
       ctl_reset_pulse(RESET_CTL_CYCLES);
       wait_ctl(30);
       reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, "after a status transfer cut by a reset");
-      status_after_reset($sformatf("control reset %0d cycles after a core reset", p));
     end
     expect_reset_values("after the status sweep");
 
@@ -597,7 +580,6 @@
       end
     join
     expect_reset_values("after a control reset");
-    status_after_reset("after a control reset mid-timeslot");
     monitor_resume_after_ctl_reset();
     while (!(expect_q.size() > 0 && int'(expect_q[0].seq) == pair + 1))
       @(negedge core_clk);
@@ -615,7 +597,6 @@
     monitor_stop();
     ctl_reset_pulse(RESET_CTL_CYCLES);
     expect_reset_values("after a second control reset");
-    status_after_reset("after a second control reset mid-timeslot");
     monitor_resume_after_ctl_reset();
     while (!(expect_q.size() > 0 && int'(expect_q[0].seq) == pair + 2))
       @(negedge core_clk);
@@ -649,7 +630,6 @@
         ctl_reset_hold(RESET_CTL_CYCLES);
       end
       expect_reset_values($sformatf("control reset %0d cycles into a commit", p));
-      status_after_reset($sformatf("control reset %0d cycles into a commit", p));
     end
     commit_case(other, 1'b0);
     monitor_resume_after_ctl_reset();
@@ -665,11 +645,9 @@
     int id;
     int events;
     int ended_before;
-    int aimed;
     default_cases("zf_qpsk_all");
     events = setting("events", 8);
-    aimed = setting("aimed", 6);
-    set_watchdog(120000 + events * 6000 + aimed * 2000);
+    set_watchdog(120000 + events * 6000);
     id = load_case(run_cases[0]);
     if (id < 0)
       return;
@@ -680,17 +658,11 @@
     src_started[MF] = 0;
     src_in_step = 1'b1;
     commit_case(id, 1'b0);
-    ended_before = slots_checked;
     for (int e = 0; e < events; e++) begin
       int kind;
       while (job_q[GRAM].size() < 2)
         queue_slot(id, rand_range(RNG_TEST, 0, case_slots[id] - 1));
       wait_core(rand_range(RNG_TEST, 20, 3000));
-      // a timeslot that ended in the wait
-      if (slots_checked != ended_before) begin
-        ended_before = slots_checked;
-        status_after_reset($sformatf("timeslot ended before random reset %0d", e));
-      end
       kind = rand_range(RNG_TEST, 0, 2);
       if (kind == 0) begin
         note("core reset");
@@ -706,7 +678,6 @@
         both_reset_pulse(skew);
         commit_case(id, 1'b0);
       end
-      status_after_reset($sformatf("random reset %0d", e));
     end
     // drop the queued work, then one clean timeslot after a core reset alone
     job_q[GRAM].delete();
@@ -717,14 +688,11 @@
     // a running slot would hold the commit back: stop it first
     core_reset_pulse(RESET_CTL_CYCLES);
     wait_taken(200, "before the last core reset");
-    status_after_reset("core reset after the random resets");
-    aimed_resets(id, aimed);
     core_reset_pulse(RESET_CTL_CYCLES);
     src_stall_pct[GRAM] = 0;
     src_stall_pct[MF] = 0;
     wait_taken(200, "after the random resets");
     wait_ctl(40);
-    status_after_reset("last core reset");
     monitor_start(0);
     ended_before = slots_checked;
     queue_slot(id, 0);
@@ -821,443 +789,10 @@
     wait_taken(100, "commit while idle");
   endtask
 
-  // STATUS ACROSS A CORE RESET
-  // One-word timeslots with last give framing errors at known edges: word
-  // A on the Gram stream, word B on the matched-filter stream `gap` edges
-  // later (gap < 0: no B). The internal core reset asserts `lead` edges
-  // after the last word's edge, with the pin low for the minimum length.
-  // Actions are taken 1 ns after a rising edge: a word released there
-  // transfers at the next edge, and a pin that falls there is synchronized
-  // at the next two.
-  int status_case = -1;
-  int event_edge [2];                           // core edges of the last words A and B
-  int state_reached = 0;                        // event held in transfer, then core reset
-
-  task automatic load_status_case();
-    if (status_case >= 0)
-      return;
-    status_case = load_case("zf_qpsk_all");
-  endtask
-
-  task automatic arm_word(input int s);
-    src_pause[s] = 1'b1;
-    queue_stream(s, status_case, 0, 1, 0, 0);
-    while (!src_active[s])
-      @(negedge core_clk);
-  endtask
-
-  task automatic hold_core_pin();
-    realtime release_time;
-    release_time = $realtime + RESET_CTL_CYCLES * CTL_PERIOD_NS;
-    while ($realtime < release_time)
-      @(negedge core_clk);
-    core_rst_n = 1'b1;
-  endtask
-
-  // reset: 0 none, 1 core, 2 both (control pin `skew_ns` after the core pin)
-  task automatic words_then_reset(input int gap, input int lead, input int reset, input real skew_ns);
-    logic [31:0] unused;
-    service_gap = gap;
-    service_lead = lead;
-    service_reset = reset;
-    service_skew = skew_ns;
-    service(SERVICE_WORDS, "", unused);
-  endtask
-
-  task automatic do_words_then_reset(input int gap, input int lead, input int reset, input real skew_ns);
-    int last_word;
-    int fall_at;
-    int end_at;
-    arm_word(GRAM);
-    if (gap >= 0)
-      arm_word(MF);
-    last_word = 4 + ((gap > 0) ? gap : 0);
-    // in test_mode the pin is the internal reset
-    fall_at = last_word + lead - (test_mode ? 0 : 2);
-    end_at = (reset != 0 && fall_at > last_word) ? fall_at : last_word;
-    fork
-      begin
-        int count;
-        count = 0;
-        @(posedge core_clk);
-        while (count <= end_at) begin
-          #1;
-          if (count == 3)
-            src_pause[GRAM] = 1'b0;
-          if (gap >= 0 && count == last_word - 1)
-            src_pause[MF] = 1'b0;
-          if (reset != 0 && count == fall_at)
-            core_rst_n = 1'b0;
-          @(posedge core_clk);
-          count++;
-        end
-        if (reset != 0)
-          hold_core_pin();
-      end
-      begin
-        if (reset == 2) begin
-          wait (core_rst_n == 1'b0);
-          #(skew_ns);
-          ctl_reset_pulse(RESET_CTL_CYCLES);
-        end
-      end
-    join
-    event_edge[GRAM] = sticky_event_cycle[ST_GRAM_FRAMING];
-    event_edge[MF] = (gap >= 0) ? sticky_event_cycle[ST_MF_FRAMING] : event_edge[GRAM];
-    if (reset != 0) begin
-      wait_core_out_of_reset();
-      if (core_assert_cycle - event_edge[MF] != lead)
-        fail($sformatf("bench: internal core reset %0d edges after the last word, planned %0d",
-                       core_assert_cycle - event_edge[MF], lead));
-      if (gap >= 2 && gap + lead <= 12) begin
-        state_reached++;
-        if (verbose)
-          note("event held while a snapshot is in transfer, then core reset");
-      end
-    end
-  endtask
-
-  // Clear STATUS and let any snapshot settle, so that a case starts idle.
-  task automatic status_quiet(input string what);
-    logic [31:0] unused;
-    service(SERVICE_QUIET, what, unused);
-  endtask
-
-  task automatic do_status_quiet(input string what);
-    wait_core(STATUS_SETTLE_CYCLES + 1);
-    clear_status(what);
-    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", STATUS before the case"});
-  endtask
-
-  // STATUS once the snapshots after a reset have crossed; returned after the
-  // model's check, then cleared.
-  task automatic status_settled(input string what, output logic [31:0] value);
-    service(SERVICE_SETTLED, what, value);
-  endtask
-
-  task automatic do_status_settled(input string what, output logic [31:0] value);
-    wait_core(STATUS_SETTLE_CYCLES + 1);
-    status_read(what, value);
-    status_checks++;
-  endtask
-
-  task automatic expect_bit(input logic [31:0] value, input int b, input bit expected,
-                            input string what);
-    if (value[b] !== expected)
-      fail($sformatf("%s: STATUS[%0d] %0d, expected %0d (STATUS %02h)", what, b, value[b], expected,
-                     value[5:0]));
-  endtask
-
-  // Framing errors A and B, B while A's snapshot is in transfer, then a
-  // core reset before B's snapshot can load. B is cleared with the core
-  // reset, so STATUS[5] must be set.
-  task automatic test_status_transfer();
-    logic [31:0] value;
-    set_watchdog(60000);
-    load_status_case();
-    for (int gap = 2; gap <= 4; gap++) begin
-      for (int lead = 0; lead <= 8; lead += 2) begin
-        string what;
-        what = $sformatf("status_transfer gap %0d lead %0d", gap, lead);
-        status_quiet(what);
-        words_then_reset(gap, lead, 1, 0.0);
-        status_settled(what, value);
-        expect_bit(value, ST_CORE_RESET, 1'b1, what);
-        if (!value[ST_MF_FRAMING] && !value[ST_CORE_RESET])
-          fail($sformatf("%s: matched-filter framing error lost without STATUS[5] (STATUS %02h)",
-                         what, value[5:0]));
-        if (!value[ST_GRAM_FRAMING] && !value[ST_CORE_RESET])
-          fail($sformatf("%s: Gram framing error lost without STATUS[5] (STATUS %02h)", what,
-                         value[5:0]));
-        expect_status_zeros({what, ", snapshot of zeros"});
-        note($sformatf("%s: STATUS %02h", what, value[5:0]));
-      end
-    end
-    status_quiet("end of status_transfer");
-  endtask
-
-  // A core reset that asserts 0 to 44 edges after one framing error: the
-  // event in the assert cycle, held, in a snapshot whose request is raised,
-  // taken with the acknowledge returning, and delivered with the crossing
-  // idle again.
-  task automatic test_status_sweep();
-    logic [31:0] value;
-    int first_seen;
-    set_watchdog(80000);
-    load_status_case();
-    first_seen = -1;
-    for (int lead = 0; lead <= 44; lead++) begin
-      string what;
-      what = $sformatf("status_sweep lead %0d", lead);
-      status_quiet(what);
-      words_then_reset(-1, lead, 1, 0.0);
-      status_settled(what, value);
-      expect_bit(value, ST_CORE_RESET, 1'b1, what);
-      if (lead == 0)
-        expect_bit(value, ST_GRAM_FRAMING, 1'b0, {what, ", word on the assert edge"});
-      if (lead >= EVENT_IDLE_CYCLES)
-        expect_bit(value, ST_GRAM_FRAMING, 1'b1, {what, ", event older than a crossing"});
-      if (value[ST_GRAM_FRAMING] && first_seen < 0)
-        first_seen = lead;
-      if (verbose || lead < 24)
-        note($sformatf("%s: STATUS %02h", what, value[5:0]));
-    end
-    note($sformatf("status_sweep: the framing error first reached STATUS with the reset %0d edges after it",
-                   first_seen));
-    status_quiet("end of status_sweep");
-  endtask
-
-  // Both resets together, with events in transfer: every register at its
-  // reset value and STATUS 0. A core reset that starts as a control reset
-  // ends counts as both together.
-  task automatic test_status_both();
-    logic [31:0] value;
-    real skews [5] = '{0.0, 20.0, 40.0, -20.0, -40.0};  // below 0: control pin first
-    set_watchdog(60000);
-    load_status_case();
-    foreach (skews[i]) begin
-      string what;
-      what = $sformatf("status_both skew %0.0f ns", skews[i]);
-      status_quiet(what);
-      if (skews[i] >= 0.0) begin
-        words_then_reset(3, 2, 2, skews[i]);
-      end else begin
-        fork
-          begin
-            #(-skews[i]);
-            words_then_reset(3, 2, 1, 0.0);
-          end
-          ctl_reset_pulse(RESET_CTL_CYCLES);
-        join
-      end
-      status_settled(what, value);
-      if (value != 0)
-        fail($sformatf("%s: STATUS %08h, expected 0", what, value));
-      expect_reset_values(what);
-      reg_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, what);
-      expect_status_zeros(what);
-    end
-    for (int delay = 0; delay <= 6; delay += 2) begin
-      string what;
-      what = $sformatf("status_both core reset %0d core cycles after the control reset ends", delay);
-      status_quiet(what);
-      ctl_reset_pulse(RESET_CTL_CYCLES);
-      wait_core(delay);
-      core_reset_pulse(RESET_CTL_CYCLES);
-      status_settled(what, value);
-      // STATUS[5] is free once the control side may have taken a snapshot
-      if (value[4:0] != 0 || (ctl_reset_in_core_reset && value != 0))
-        fail($sformatf("%s: STATUS %08h, expected 0", what, value));
-      expect_reset_values(what);
-      expect_status_zeros(what);
-    end
-  endtask
-
-  // A control reset alone: quiet, in each state of a transfer, and while
-  // the snapshot that a core reset sent is in transfer. STATUS[5] never
-  // comes from the first snapshot after a control reset.
-  task automatic test_status_ctl();
-    logic [31:0] value;
-    set_watchdog(60000);
-    load_status_case();
-    status_quiet("status_ctl quiet");
-    ctl_reset_pulse(RESET_CTL_CYCLES);
-    status_settled("status_ctl quiet", value);
-    if (value != 0)
-      fail($sformatf("status_ctl quiet: STATUS %08h, expected 0", value));
-    expect_reset_values("status_ctl quiet");
-    reg_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "status_ctl quiet");
-    reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'(core_count_model), "status_ctl quiet");
-    for (int delay = 0; delay <= 24; delay += 2) begin
-      string what;
-      what = $sformatf("status_ctl %0d core cycles after an event", delay);
-      status_quiet(what);
-      words_then_reset(-1, 0, 0, 0.0);
-      wait_core(delay);
-      ctl_reset_pulse(RESET_CTL_CYCLES);
-      status_settled(what, value);
-      expect_bit(value, ST_CORE_RESET, 1'b0, what);
-      if (value[5:0] & ~(6'b1 << ST_GRAM_FRAMING))
-        fail($sformatf("%s: STATUS %02h, expected at most the framing error", what, value[5:0]));
-      expect_reset_values(what);
-    end
-    for (int delay = 0; delay <= 12; delay += 2) begin
-      string what;
-      what = $sformatf("status_ctl %0d core cycles after a core reset ends", delay);
-      status_quiet(what);
-      core_reset_pulse(RESET_CTL_CYCLES);
-      wait_core_out_of_reset();
-      wait_core(delay);
-      ctl_reset_pulse(RESET_CTL_CYCLES);
-      status_settled(what, value);
-      if (value != 0)
-        fail($sformatf("%s: STATUS %08h, expected 0", what, value));
-      expect_reset_values(what);
-    end
-  endtask
-
-  // W1C of STATUS[5] at each control edge around the marked snapshot's
-  // arrival. reg_rdata of the write shows STATUS before its edge: clear
-  // there, the bit must stay set after it, since the mark came at or after
-  // the write's edge; set there, the write clears it.
-  task automatic test_status_w1c();
-    logic [31:0] prior;
-    logic [31:0] value;
-    bit ok;
-    int kept;
-    int cleared;
-    set_watchdog(60000);
-    load_status_case();
-    kept = 0;
-    cleared = 0;
-    // two passes, which meet the control clock at other phases
-    for (int step = 0; step < 20; step++) begin
-      string what;
-      what = $sformatf("status_w1c write %0d control cycles after the release", step % 10);
-      status_quiet(what);
-      core_reset_pulse(RESET_CTL_CYCLES);
-      wait_core_out_of_reset();
-      repeat (step % 10) @(negedge ctl_clk);
-      reg_access(1'b1, ADDR_STATUS, 32'h1 << ST_CORE_RESET, prior, ok);
-      wait_core(STATUS_SETTLE_CYCLES + 1);
-      reg_read(ADDR_STATUS, value);
-      status_checks++;
-      if (verbose)
-        note($sformatf("%s: STATUS %02h before the write, %02h after", what, prior[5:0], value[5:0]));
-      if (!prior[ST_CORE_RESET]) begin
-        kept++;
-        expect_bit(value, ST_CORE_RESET, 1'b1, {what, ", mark after the write's edge"});
-      end else begin
-        cleared++;
-        expect_bit(value, ST_CORE_RESET, 1'b0, {what, ", mark before the write's edge"});
-      end
-      if (value[4:0] != 0)
-        fail($sformatf("%s: STATUS %02h, expected no event", what, value[5:0]));
-      if (value[ST_CORE_RESET])
-        reg_write(ADDR_STATUS, 32'h1 << ST_CORE_RESET);
-      status_cleared(6'b1 << ST_CORE_RESET, value[5:0]);
-      sticky_may[ST_CORE_RESET] = 1'b0;
-    end
-    note($sformatf("status_w1c: %0d writes before or at the mark's edge, %0d after it", kept, cleared));
-    if (kept == 0 || cleared == 0)
-      fail("status_w1c: the writes did not cross the mark's arrival");
-  endtask
-
-  // The event in the cycle that the internal core reset asserts: the word
-  // on that edge is discarded with the partly received timeslot, and only
-  // STATUS[5] is left.
-  task automatic test_status_assert();
-    logic [31:0] value;
-    set_watchdog(30000);
-    load_status_case();
-    for (int gap = -1; gap <= 0; gap++) begin
-      string what;
-      what = (gap < 0) ? "status_assert Gram word" : "status_assert words on both streams";
-      status_quiet(what);
-      words_then_reset(gap, 0, 1, 0.0);
-      status_settled(what, value);
-      if (value[5:0] != (6'b1 << ST_CORE_RESET))
-        fail($sformatf("%s: STATUS %02h, expected %02h", what, value[5:0], 6'b1 << ST_CORE_RESET));
-    end
-    status_quiet("end of status_assert");
-  endtask
-
-  // The earliest event after a core reset: framing errors on the first
-  // words, offered through the reset. They go with the snapshot after the
-  // marked one and reach STATUS with STATUS[5].
-  task automatic test_status_first_word();
-    logic [31:0] value;
-    set_watchdog(30000);
-    load_status_case();
-    status_quiet("status_first_word");
-    fork
-      core_reset_pulse(RESET_CTL_CYCLES);
-      begin
-        wait (core_rst_n == 1'b0);
-        while (core_live == 1'b1)
-          @(posedge core_clk);
-        queue_stream(GRAM, status_case, 0, 1, 0, 0);
-        queue_stream(MF, status_case, 0, 1, 0, 0);
-      end
-      first_word_after_core_reset("status_first_word");
-    join
-    status_settled("status_first_word", value);
-    if (value[5:0] != 6'h26)
-      fail($sformatf("status_first_word: STATUS %02h, expected 26", value[5:0]));
-    status_quiet("end of status_first_word");
-  endtask
-
-  // The directed cases, all of them for status_reset
-  task automatic test_status_reset(input string name);
-    string cases [7] = '{"status_transfer", "status_sweep", "status_both", "status_ctl", "status_w1c",
-                         "status_assert", "status_first_word"};
-    foreach (cases[i]) begin
-      if (name != "status_reset" && name != cases[i])
-        continue;
-      start_cycles = core_cycle;
-      case (i)
-        0: test_status_transfer();
-        1: test_status_sweep();
-        2: test_status_both();
-        3: test_status_ctl();
-        4: test_status_w1c();
-        5: test_status_assert();
-        default: test_status_first_word();
-      endcase
-    end
-    note($sformatf("%s: %0d core resets met an event held in transfer", name, state_reached));
-  endtask
-
-  // AIMED RESETS
-  // After the random resets, resets aimed at the status crossing from
-  // seeded offsets: framing errors A and B with B while A's snapshot is in
-  // transfer, then a core reset, both resets or a control reset.
-  task automatic aimed_resets(input int id, input int count);
-    logic [31:0] value;
-    int aimed_reached;
-    load_status_case();
-    aimed_reached = state_reached;
-    for (int s = 0; s < 2; s++) begin
-      src_stall_pct[s] = 0;
-      src_burst[s] = 0;
-    end
-    for (int a = 0; a < count; a++) begin
-      int kind;
-      int gap;
-      int lead;
-      string what;
-      kind = rand_range(RNG_AIM, 0, 3);
-      gap = rand_range(RNG_AIM, 2, 5);
-      lead = rand_range(RNG_AIM, 0, 10);
-      what = $sformatf("aimed reset %0d (kind %0d gap %0d lead %0d)", a, kind, gap, lead);
-      status_quiet(what);
-      case (kind)
-        0, 1: words_then_reset(gap, lead, 1, 0.0);
-        2: words_then_reset(gap, lead, 2, rand_range(RNG_AIM, 0, 40) * 1.0);
-        default: begin
-          words_then_reset(gap, 0, 0, 0.0);
-          wait_core(lead);
-          ctl_reset_pulse(RESET_CTL_CYCLES);
-        end
-      endcase
-      if (kind >= 2)
-        commit_case(id, 1'b0);
-      status_settled(what, value);
-      if (kind <= 1)
-        expect_bit(value, ST_CORE_RESET, 1'b1, what);
-      if (kind >= 2)
-        expect_bit(value, ST_CORE_RESET, 1'b0, what);
-      note($sformatf("%s: STATUS %02h", what, value[5:0]));
-    end
-    note($sformatf("aimed resets: %0d core resets met an event held in transfer",
-                   state_reached - aimed_reached));
-    status_quiet("end of the aimed resets");
-  endtask
-
   // DISPATCH
-  // +test=a,b runs the tests in turn, each with its own watchdog.
-  task automatic run_one(input string name);
-    case (name)
+  task automatic run_test();
+    max_cycles_given = $test$plusargs("max_cycles=");
+    case (test_name)
       "workload": test_workload();
       "stalls": test_stalls();
       "commit": test_commit();
@@ -1266,29 +801,6 @@
       "ctl_reset": test_ctl_reset();
       "resets": test_random_resets();
       "registers": test_registers();
-      "status_reset", "status_transfer", "status_sweep", "status_both", "status_ctl", "status_w1c",
-          "status_assert", "status_first_word": test_status_reset(name);
-      default: fail($sformatf("unknown test %s", name));
+      default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
-
-  task automatic run_test();
-    string list;
-    string part;
-    max_cycles_given = $test$plusargs("max_cycles=");
-    list = test_name;
-    part = "";
-    for (int i = 0; i <= list.len(); i++) begin
-      if (i == list.len() || list[i] == ",") begin
-        if (part.len() > 0) begin
-          test_name = part;
-          run_one(part);
-          start_cycles = core_cycle;
-        end
-        part = "";
-      end else begin
-        part = {part, string'(list[i])};
-      end
-    end
-    test_name = list;
-  endtask
