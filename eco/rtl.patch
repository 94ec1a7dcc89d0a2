diff -ruN a/rtl/rve_csr.sv b/rtl/rve_csr.sv
--- a/rtl/rve_csr.sv
+++ b/rtl/rve_csr.sv
@@ -46,7 +46,11 @@
 
   // Latency monitor
   input  logic [4:0]            latency_max,
-  output logic                  latency_clear
+  output logic                  latency_clear,
+
+  // Engines out of service, and engines with work
+  output logic [3:0]            engine_off,
+  input  logic [3:0]            engine_busy
 );
 
   typedef enum logic [3:0] {
@@ -114,6 +118,7 @@
   logic        sel_status;
   logic        sel_control;
   logic        sel_latency;
+  logic        sel_off;
   logic        sel_engine;
   logic        sel_block;
   logic [15:0] stage_select;
@@ -130,6 +135,7 @@
       sel_status <= addr == 15'h0012;
       sel_control <= addr == 15'h0013;
       sel_latency <= addr == 15'h0014;
+      sel_off <= addr == 15'h0015;
       sel_engine <= (addr[14:4] == 11'h004) & (addr[1:0] != 2'd3);
       sel_block <= (addr[14:3] == 12'h00A) & (addr[2:0] <= 3'd5);
       commit_refused <= staged != 16'hFFFF;
@@ -151,14 +157,15 @@
   end
 
   assign mapped = sel_stage | sel_commit | sel_readback | sel_status | sel_control |
-                  sel_latency | sel_engine | sel_block;
+                  sel_latency | sel_off | sel_engine | sel_block;
   assign read_only = sel_status | sel_latency | sel_engine | sel_block;
 
   // Read value, from one-hot selects
   logic [31:0] read_value;
 
   always_comb begin
-    read_value = {16'd0, {16{sel_status}} & staged} | {27'd0, {5{sel_latency}} & latency_max};
+    read_value = {16'd0, {16{sel_status}} & staged} | {27'd0, {5{sel_latency}} & latency_max} |
+                 {24'd0, {8{sel_off}} & {engine_busy, engine_off}};
     for (int n = 0; n < 16; n++) begin
       read_value = read_value | ({32{stage_select[n]}} & staging[n]);
     end
@@ -171,11 +178,13 @@
   logic exec_write;
   logic stage_write;
   logic control_write;
+  logic off_write;
   logic start_rule_op;
 
   assign exec_write = (state == EXEC) & write;
   assign stage_write = exec_write & sel_stage;
   assign control_write = exec_write & sel_control;
+  assign off_write = exec_write & sel_off;
   assign start_rule_op = exec_write & ((sel_commit & ~commit_refused) | sel_readback);
 
   always_ff @(posedge clk) begin
@@ -187,8 +196,12 @@
       rld_valid <= 4'd0;
       staged <= 16'd0;
       latency_clear <= 1'b0;
+      engine_off <= 4'd0;
     end else begin
       latency_clear <= control_write & wdata[1];
+      if (off_write) begin
+        engine_off <= wdata[3:0];
+      end
       if (stage_write) begin
         staged <= staged | stage_select;
       end
diff -ruN a/rtl/rve_dispatch.sv b/rtl/rve_dispatch.sv
--- a/rtl/rve_dispatch.sv
+++ b/rtl/rve_dispatch.sv
@@ -5,6 +5,8 @@
 // engine one candidate a cycle once the engine has room. A slot is released
 // when its last candidate has been taken and no candidate of its handle is
 // open, counted per slot and handle bit 4 from the queue write to the verdict.
+// A ring whose engine is out of service retires its head candidates with an
+// OFF verdict once they pass the other checks.
 module rve_dispatch (
   input  logic                  clk,
   input  logic                  reset,
@@ -32,6 +34,11 @@
   input  logic                  done,
   input  logic [4:0]            done_handle,
 
+  // Engines out of service, and engines with work
+  input  logic [3:0]            engine_off,
+  input  logic [3:0]            verdict_taken,
+  output logic [3:0]            engine_busy,
+
   // Pass descriptors, one port per engine
   output logic [3:0]            dsp_valid,
   input  logic [3:0]            dsp_ready,
@@ -55,6 +62,8 @@
   // our copy of it.
   localparam logic [1:0] HOLDOFF = 2'd3;
 
+  localparam logic [2:0] VD_OFF = 3'd6;
+
   localparam int SLOTS = rve_pkg::SLOTS;
   localparam int INDEX_BITS = $clog2(SLOTS);
 
@@ -191,6 +200,7 @@
   logic        take_stale;
   logic        take_release;
   logic        take_no_match;
+  logic        take_off;
   logic        take_pass;
   logic        consume;
   logic        retire_now;
@@ -206,10 +216,12 @@
   assign take_release = s3_valid & ~waiting & held & complete & (cand_length == 12'd0);
   assign take_no_match = s3_valid & ~waiting & held & complete & (cand_length != 12'd0) &
                          past_end & ~retire_valid;
+  assign take_off = s3_valid & ~waiting & held & complete & (cand_length != 12'd0) &
+                    ~past_end & engine_off[s3_ring] & ~retire_valid;
   assign take_pass = s3_valid & ~waiting & held & complete & (cand_length != 12'd0) &
-                     ~past_end & ~other_packet;
-  assign consume = take_stale | take_release | take_no_match | take_pass;
-  assign retire_now = take_stale | take_no_match;
+                     ~past_end & ~other_packet & ~engine_off[s3_ring];
+  assign consume = take_stale | take_release | take_no_match | take_off | take_pass;
+  assign retire_now = take_stale | take_no_match | take_off;
 
   for (genvar r = 0; r < 4; r++) begin : g_pop
     assign pop[r] = consume & (s3_ring == 2'(r));
@@ -231,7 +243,13 @@
       retire_data[rve_pkg::VD_HANDLE_LSB +: 8] <= cand_handle;
       retire_data[rve_pkg::VD_RULE_LSB +: 10] <= cand_rule;
       retire_data[rve_pkg::VD_OFFSET_LSB +: 11] <= 11'd0;
-      retire_data[rve_pkg::VD_CODE_LSB +: 3] <= take_stale ? rve_pkg::VD_STALE : rve_pkg::VD_NO_MATCH;
+      if (take_stale) begin
+        retire_data[rve_pkg::VD_CODE_LSB +: 3] <= rve_pkg::VD_STALE;
+      end else if (take_off) begin
+        retire_data[rve_pkg::VD_CODE_LSB +: 3] <= VD_OFF;
+      end else begin
+        retire_data[rve_pkg::VD_CODE_LSB +: 3] <= rve_pkg::VD_NO_MATCH;
+      end
     end
   end
 
@@ -369,7 +387,7 @@
           logic down_check;
           logic down_done;
           up = pushed & (pushed_handle == {1'(g), 4'(s)});
-          down_check = (take_stale | take_release | take_no_match) &
+          down_check = (take_stale | take_release | take_no_match | take_off) &
                        (cand_handle[4:0] == {1'(g), 4'(s)});
           down_done = done & (done_handle == {1'(g), 4'(s)});
           open_count[s][g] <= open_count[s][g] + {7'd0, up} - {7'd0, down_check} - {7'd0, down_done};
@@ -377,7 +395,8 @@
 
         if (slot_release[s] | ~slot_complete[s]) begin
           last_taken[s] <= 1'b0;
-        end else if ((take_release | take_no_match | take_pass) & cand_last & (cand_slot == 4'(s))) begin
+        end else if ((take_release | take_no_match | take_off | take_pass) & cand_last &
+                     (cand_slot == 4'(s))) begin
           last_taken[s] <= 1'b1;
         end
 
@@ -387,4 +406,29 @@
     end
   end
 
+  // Work per engine
+  // An engine has work from the edge at which a candidate joins its pass
+  // until the collector has taken the verdict of every candidate sent to it.
+  // Each cycle of sending is one candidate. At most 3 x SLOTS + 4 are out at
+  // once: a next pass's descriptors, the engine's 2 x SLOTS queue positions,
+  // its port and spare registers, the collector's stream skid and the
+  // verdict event's own flop. Five bits hold that up to five slots.
+  for (genvar r = 0; r < 4; r++) begin : g_work
+    logic [4:0] outstanding;
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        outstanding <= 5'd0;
+      end else begin
+        outstanding <= outstanding + {4'd0, sending[r]} - {4'd0, verdict_taken[r]};
+      end
+    end
+
+    assign engine_busy[r] = (pass_count[r] != 3'd0) | (outstanding != 5'd0);
+
+    outstanding_bound: assert property (@(posedge clk) disable iff (reset)
+      (outstanding <= 5'(3 * SLOTS + 4)) && !((outstanding == 5'd0) && verdict_taken[r] && !sending[r]))
+      else $error("engine %0d: %0d candidates out", r, outstanding);
+  end
+
 endmodule
diff -ruN a/rtl/rve_top.sv b/rtl/rve_top.sv
--- a/rtl/rve_top.sv
+++ b/rtl/rve_top.sv
@@ -188,6 +188,9 @@
   logic        done;
   logic [4:0]  done_handle;
   logic [3:0]  count_pass;
+  logic [3:0]  engine_off;
+  logic [3:0]  engine_busy;
+  logic [3:0]  count_verdict;
 
   rve_dispatch u_dispatch (
     .clk            (clk),
@@ -209,6 +212,9 @@
     .slot_release   (slot_release),
     .done           (done),
     .done_handle    (done_handle),
+    .engine_off     (engine_off),
+    .verdict_taken  (count_verdict),
+    .engine_busy    (engine_busy),
     .dsp_valid      (dsp_valid),
     .dsp_ready      (dsp_ready),
     .dsp_end        (dsp_end),
@@ -238,7 +244,6 @@
   );
 
   // Collector
-  logic [3:0] count_verdict;
   logic [3:0] count_match;
   logic       count_stale;
   logic       count_undecided;
@@ -337,7 +342,9 @@
     .count_stale     (count_stale),
     .count_undecided (count_undecided),
     .latency_max     (latency_max),
-    .latency_clear   (latency_clear)
+    .latency_clear   (latency_clear),
+    .engine_off      (engine_off),
+    .engine_busy     (engine_busy)
   );
 
   // Engines
