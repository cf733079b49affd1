--- a/bfc_core_dispatch.sv
+++ b/bfc_core_dispatch.sv
@@ -31,13 +31,17 @@
   output logic              read_valid,
   output logic [2:0]        read_select,
   input  logic              read_return_valid,
-  input  logic [47:0]       read_return_data
+  input  logic [47:0]       read_return_data,
+
+  // COUNTER CLEAR
+  output logic              counters_clear
 );
 
   // The walk is taken as running for eight cycles after reset whatever the engine's busy flag
   // says, because that flag lags the reset by the partition reset flop and the engine's own flops.
   localparam logic [3:0] SETTLE_CYCLES = 4'd8;
   localparam logic [2:0] COMMAND_READ = 3'(OP_READ);
+  localparam logic [2:0] COMMAND_CLEAR = 3'(OP_CLEAR_COUNTERS);
   localparam logic [3:0] SELECT_STATUS = 4'd8;
 
   // ENGINE OUTPUT TAPS
@@ -82,18 +86,22 @@
   logic        read_done;
   logic        is_read;
   logic        is_status;
+  logic        is_clear;
   logic        answer_busy;
   logic        answer_status_word;
   logic        start_read;
   logic        start_engine;
+  logic        start_clear;
   logic [47:0] status_word;
 
   assign is_read = command_op == COMMAND_READ;
   assign is_status = command_select == SELECT_STATUS;
+  assign is_clear = command_op == COMMAND_CLEAR;
   assign answer_busy = command_valid && (walk_q || (!is_read && engine_pending_q));
   assign answer_status_word = command_valid && !walk_q && is_read && is_status;
   assign start_read = command_valid && !walk_q && is_read && !is_status;
-  assign start_engine = command_valid && !walk_q && !is_read && !engine_pending_q;
+  assign start_engine = command_valid && !walk_q && !is_read && !is_clear && !engine_pending_q;
+  assign start_clear = command_valid && !walk_q && is_clear && !engine_pending_q;
   assign status_word = {16'd0, 23'd0, busy_q, epoch, 2'd0, spill_used_q};
 
   // OUTSTANDING WORK
@@ -136,9 +144,12 @@
     if (start_read) begin
       read_select <= command_select[2:0];
     end
+    counters_clear <= start_clear;
   end
 
   // ANSWER
+  // CLEAR_COUNTERS is answered from its registered pulse, a cycle after the decode, so that the decode
+  // stays off the answer's load enable. No other answer can be due in that cycle.
   always_comb begin
     answer_load = 1'b0;
     answer_status = ST_BUSY;
@@ -157,6 +168,9 @@
       answer_load = ring_rst_n;
       answer_status = ST_DATA;
       answer_data = read_return_data;
+    end else if (counters_clear) begin
+      answer_load = ring_rst_n;
+      answer_status = ST_ACK;
     end
   end
 
--- a/bfc_counters.sv
+++ b/bfc_counters.sv
@@ -29,6 +29,7 @@
   logic        reset_n_q;
   logic        valid_q;
   logic        hit_q;
+  logic [1:0]  saturated_next;          // hit, miss count all ones after this cycle
   logic [47:0] count [2];               // hit, miss
   logic        match;
   logic        return_clk;
@@ -43,12 +44,14 @@
   assign rst_out_n = reset_n_q;
 
   // RESULT TAP
+  // A result is dropped here when its count will be all ones, so a count stops there and the
+  // step enables need no saturation term.
   always_ff @(posedge clk) begin
     if (!reset_n_q) begin
       valid_q <= 1'b0;
       hit_q <= 1'b0;
     end else begin
-      valid_q <= res_valid;
+      valid_q <= res_valid && !(res_hit ? saturated_next[0] : saturated_next[1]);
       hit_q <= res_hit;
     end
   end
@@ -87,6 +90,11 @@
     end
 
     assign count[c] = {segment_q[3], segment_q[2], segment_q[1], segment_q[0]};
+
+    // Segment 0's flag is taken as it will be after this cycle and the others as they are,
+    // because only a step of segment 0 can reach all ones.
+    assign saturated_next[c] = (step[0] ? segment_q[0] == 12'hffe : full_q[0]) &&
+                               full_q[1] && full_q[2] && &segment_q[3];
   end
 
   // READ CHAIN
--- a/bfc_pkg.sv
+++ b/bfc_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [7:0] OP_DELETE = 8'h04;
   localparam logic [7:0] OP_REBUILD = 8'h05;
   localparam logic [7:0] OP_READ = 8'h06;
+  localparam logic [7:0] OP_CLEAR_COUNTERS = 8'h07;
 
   localparam logic [7:0] ST_ACK = 8'h80;
   localparam logic [7:0] ST_ACK_TABLE = 8'h81;
--- a/bfc_ring_node.sv
+++ b/bfc_ring_node.sv
@@ -155,6 +155,7 @@
       OP_DELETE:  expected_length = 8'd2;
       OP_REBUILD: expected_length = 8'd1;
       OP_READ:    expected_length = 8'd2;
+      OP_CLEAR_COUNTERS: expected_length = 8'd1;
       default:    expected_length = 8'd0;
     endcase
   end
--- a/bfc_top.sv
+++ b/bfc_top.sv
@@ -352,7 +352,9 @@
   );
 
   // COUNTERS
-  // Entry 0 faces the core dispatch. A request runs out to pipe 3 and comes back.
+  // Entry 0 faces the core dispatch. A request runs out to pipe 3 and comes back. CLEAR_COUNTERS
+  // restarts the counters through the head of their reset chain, which leaves the rule set alone.
+  logic        counters_clear;
   logic        result_valid [4];
   logic        result_hit   [4];
   logic        counter_rst_n  [5];
@@ -371,7 +373,7 @@
   assign result_hit[2] = res2_hit;
   assign result_hit[3] = res3_hit;
 
-  assign counter_rst_n[0] = core_rst_n;
+  assign counter_rst_n[0] = core_rst_n && !counters_clear;
   assign return_valid[4] = request_valid[4];
   assign return_select[4] = request_select[4];
   assign return_data[4] = '0;
@@ -493,7 +495,8 @@
     .read_valid        (request_valid[0]),
     .read_select       (request_select[0]),
     .read_return_valid (return_valid[0]),
-    .read_return_data  (return_data[0])
+    .read_return_data  (return_data[0]),
+    .counters_clear    (counters_clear)
   );
 
   // RING NODE
