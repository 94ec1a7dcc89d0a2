diff -ruN a/model/rve_model_pkg.sv b/model/rve_model_pkg.sv
--- a/model/rve_model_pkg.sv
+++ b/model/rve_model_pkg.sv
@@ -4,6 +4,9 @@
   import rve_pkg::*;
 
   typedef logic [RULE_BITS-1:0] rule_word_t;
+
+  // The dispatcher's verdict for a candidate of an engine out of service
+  localparam logic [2:0] VD_OFF = 3'd6;
   typedef logic [7:0] payload_t [MAX_PACKET_BYTES];
 
   typedef struct packed {
@@ -292,4 +295,60 @@
     return (stop_a < stop_b) || (stop_a == stop_b && index_a < index_b);
   endfunction
 
+  // One bit of ENGINE_OFF as seen from outside. A write takes effect at one
+  // core edge between its request and its response, so for a while either
+  // value may hold. Each span of edges keeps the values it may hold (bit v
+  // set: v is possible); the last span is open.
+  class off_history;
+
+    int span_first [$];
+    int span_last [$];
+    bit [1:0] span_values [$];
+
+    function new();
+      span_first.push_back(0);
+      span_last.push_back(32'h7FFF_FFFF);
+      span_values.push_back(2'b01);
+    endfunction
+
+    // Knowledge from this edge on replaces what was kept for it
+    function void open(int edge_number, bit [1:0] possible);
+      while (span_first.size() > 1 && span_first[span_first.size() - 1] >= edge_number) begin
+        void'(span_first.pop_back());
+        void'(span_last.pop_back());
+        void'(span_values.pop_back());
+      end
+      if (span_first[span_first.size() - 1] >= edge_number) begin
+        span_values[span_values.size() - 1] = possible;
+        return;
+      end
+      span_last[span_last.size() - 1] = edge_number - 1;
+      span_first.push_back(edge_number);
+      span_last.push_back(32'h7FFF_FFFF);
+      span_values.push_back(possible);
+    endfunction
+
+    function void unsure(int edge_number);
+      open(edge_number, 2'b11);
+    endfunction
+
+    function void settle(int edge_number, bit value);
+      open(edge_number, value ? 2'b10 : 2'b01);
+    endfunction
+
+    // Whether the bit may hold the value at some edge of [first, last]
+    function bit may_be(bit value, int first, int last);
+      for (int i = span_first.size() - 1; i >= 0; i--) begin
+        if (span_last[i] < first) begin
+          break;
+        end
+        if (span_first[i] <= last && span_values[i][value]) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+  endclass
+
 endpackage
diff -ruN a/tb/rve_tb.sv b/tb/rve_tb.sv
--- a/tb/rve_tb.sv
+++ b/tb/rve_tb.sv
@@ -12,7 +12,7 @@
   localparam int CANDIDATES = 8000 * SLOTS / 3;
   localparam int RULES = 1024;
   localparam int VERSIONS = 8;
-  localparam int HYPOTHESES = 64;
+  localparam int HYPOTHESES = 128;
   localparam int NEVER = 32'h7FFF_FFFF;
   localparam int PRINT_LIMIT = 20;
 
@@ -44,6 +44,7 @@
   localparam int REG_STATUS = 'h048;
   localparam int REG_CONTROL = 'h04C;
   localparam int REG_LAT_MAX = 'h050;
+  localparam int REG_ENGINE_OFF = 'h054;
   localparam int REG_PASSES = 'h100;
   localparam int REG_VERDICTS = 'h104;
   localparam int REG_MATCHES = 'h108;
@@ -210,6 +211,7 @@
   int cand_verdict_cycle [CANDIDATES];
   logic [31:0] cand_verdict [CANDIDATES];
   int cand_engine_index [CANDIDATES];
+  bit cand_off [CANDIDATES];
   int oldest_open = 0;
 
   // Rules as loaded, with the versions a pass may still see
@@ -287,6 +289,15 @@
   int hcycle = 0;
   bit fabric_reset_seen = 0;
 
+  // ENGINE_OFF: the value last written, the edges at which each bit may be
+  // set, and every read with the core edges that bound it
+  logic [3:0] off_value = 4'd0;
+  off_history off_known [ENGINES];
+  int off_verdicts = 0;
+  int off_read_first [$];
+  int off_read_last [$];
+  logic [31:0] off_read_value [$];
+
   //--------------------------------------------------------------------
   // Reporting
 
@@ -363,6 +374,7 @@
     cand_stale[c] = 0;
     cand_sent_cycle[c] = -1;
     cand_verdict_cycle[c] = -1;
+    cand_off[c] = 0;
     cand_queue.push_back(c);
     return c;
   endfunction
@@ -455,7 +467,7 @@
 
   function automatic bit leads_group(int e, int s, int g, int j);
     for (int i = s; i < g; i++) begin
-      if (i != j && cand_status[engine_seq[e][i]] != CAND_DONE &&
+      if (i != j && cand_status[engine_seq[e][i]] != CAND_DONE && !may_go_off(e, engine_seq[e][i]) &&
           leaves_before(seq_stop(e, i), i, seq_stop(e, j), j)) begin
         return 0;
       end
@@ -463,6 +475,12 @@
     return 1;
   endfunction
 
+  // A candidate whose engine may have been out of service since its
+  // transfer may still be retired OFF, and then holds no place in a pass
+  function automatic bit may_go_off(int e, int c);
+    return cand_status[c] != CAND_DONE && off_known[e].may_be(1, cand_sent_cycle[c], cycle);
+  endfunction
+
   function automatic void add_hypothesis(int e, ref int starts [HYPOTHESES], ref int ends [HYPOTHESES],
                                          ref int count, input int s, input int g);
     for (int h = 0; h < count; h++) begin
@@ -491,11 +509,35 @@
       s = hyp_start[e][h];
       g = hyp_end[e][h];
       if (group_done(e, s, g)) begin
-        for (int next = g + 1; next <= g + SLOTS && next <= engine_seq_count[e]; next++) begin
-          if (cand_packet[engine_seq[e][next - 1]] != cand_packet[engine_seq[e][g]]) begin
+        // The next pass starts after the candidates retired OFF, and may
+        // start after any that may still be
+        int first;
+        first = g;
+        while (first < engine_seq_count[e] && cand_off[engine_seq[e][first]]) begin
+          first++;
+        end
+        while (first < engine_seq_count[e]) begin
+          int members;
+          members = 0;
+          for (int next = first + 1; next <= engine_seq_count[e]; next++) begin
+            int n;
+            n = engine_seq[e][next - 1];
+            if (cand_packet[n] != cand_packet[engine_seq[e][first]]) begin
+              break;
+            end
+            members += (cand_off[n] || may_go_off(e, n)) ? 0 : 1;
+            if (members > SLOTS) begin
+              break;
+            end
+            add_hypothesis(e, starts, ends, count, first, next);
+          end
+          if (!may_go_off(e, engine_seq[e][first])) begin
             break;
           end
-          add_hypothesis(e, starts, ends, count, g, next);
+          first++;
+          while (first < engine_seq_count[e] && cand_off[engine_seq[e][first]]) begin
+            first++;
+          end
         end
       end else begin
         add_hypothesis(e, starts, ends, count, s, g);
@@ -557,7 +599,9 @@
     outcome_t got;
     outcome_t want;
     string versions_text;
+    bit is_off;
 
+    is_off = 0;
     handle = int'(word[VD_HANDLE_LSB +: 8]);
     rule = int'(word[VD_RULE_LSB +: 10]);
     got.offset = word[VD_OFFSET_LSB +: 11];
@@ -596,7 +640,16 @@
       want.offset = '0;
       accepted = (got == want);
       versions_text = " NO_MATCH/0";
+    end else if (got.code == VD_OFF) begin
+      // OFF only where the engine's bit may have been set at the decision
+      is_off = 1;
+      accepted = (got.offset == 0) && off_known[rule / 256].may_be(1, cand_sent_cycle[c], cycle);
+      versions_text = " OFF/0 only with the engine's bit set";
     end else begin
+      if (!off_known[rule / 256].may_be(0, cand_sent_cycle[c], cycle)) begin
+        fail($sformatf("candidate %0d ran on engine %0d, whose ENGINE_OFF bit was set from its transfer at cycle %0d on",
+                       c, rule / 256, cand_sent_cycle[c]));
+      end
       for (int n = 0; n < rule_versions[rule] && n < VERSIONS; n++) begin
         int v;
         v = (rule_versions[rule] - 1 - n) % VERSIONS;
@@ -615,7 +668,10 @@
                      c, p, packet_length[p], cand_start[c], cand_length[c], verdict_text(word), versions_text));
     end
 
-    if (cand_kind[c] == KIND_ENGINE) begin
+    if (is_off) begin
+      cand_off[c] = 1;
+      off_verdicts++;
+    end else if (cand_kind[c] == KIND_ENGINE) begin
       int e;
       e = rule / 256;
       if (log_engines) begin
@@ -663,6 +719,10 @@
       end
     end
     clear_expected_counters();
+    off_value = 4'd0;
+    for (int e = 0; e < ENGINES; e++) begin
+      off_known[e].settle(cycle, 0);
+    end
   endfunction
 
   function automatic void candidate_taken(int c, bit quiet);
@@ -1106,6 +1166,8 @@
   logic [31:0] ahb_result_data [64];
   bit ahb_result_error [64];
   bit ahb_result_aborted [64];
+  int ahb_result_first [64];
+  int ahb_result_last [64];
 
   initial begin
     logic [31:0] data;
@@ -1117,11 +1179,13 @@
       if (ahb_queue_address.size() > 0 && ahb_queue_time[0] < $realtime && sampled_hresetn === 1'b1) begin
         void'(ahb_queue_time.pop_front());
         ahb_started++;
+        ahb_result_first[ahb_started % 64] = cycle;
         ahb_transfer(ahb_queue_write.pop_front() != 0, ahb_queue_address.pop_front(), ahb_queue_data.pop_front(),
                      ahb_queue_size.pop_front(), data, error, aborted);
         ahb_result_data[ahb_started % 64] = data;
         ahb_result_error[ahb_started % 64] = error;
         ahb_result_aborted[ahb_started % 64] = aborted;
+        ahb_result_last[ahb_started % 64] = cycle;
         ahb_completed++;
       end
     end
@@ -1438,6 +1502,7 @@
   // Tests
 
   `include "rve_tb_tests.svh"
+  `include "rve_tb_off.svh"
 
   //--------------------------------------------------------------------
   // Run
@@ -1466,6 +1531,9 @@
       engine_seq_count[e] = 0;
       engine_rule_count[e] = 0;
     end
+    for (int e = 0; e < ENGINES; e++) begin
+      off_known[e] = new();
+    end
     restart_order();
     $display("rve_tb: test %s seed %0d clk %0.4f ns", test_name, seed, 2.0 * clk_half_ns);
 
@@ -1480,7 +1548,26 @@
     rst_n = 1'b1;
     repeat (5) @(posedge hclk);
 
-    case (test_name)
+    // A run may chain tests, as in +test=ahb,off_checks
+    begin
+      string name;
+      name = "";
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          run_test(name);
+          name = "";
+        end else begin
+          name = {name, test_name.substr(i, i)};
+        end
+      end
+    end
+
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    $display("rve_tb: %s from cycle %0d", name, cycle);
+    case (name)
       "workload": test_workload();
       "match": test_match();
       "ahb": test_ahb();
@@ -1491,11 +1578,15 @@
       "corner": test_corner();
       "intervals": test_intervals();
       "cuts": test_cuts();
-      default: fail($sformatf("unknown test %s", test_name));
+      "off_engines": test_off_engines();
+      "off_checks": test_off_checks();
+      "off_timing": test_off_timing();
+      "off_reload": test_off_reload();
+      "off_fabric": test_off_fabric();
+      "off_random": test_off_random();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-
-    finish_run();
-  end
+  endtask
 
   task automatic finish_run();
     int silent;
diff -ruN a/tb/rve_tb_off.svh b/tb/rve_tb_off.svh
--- a/tb/rve_tb_off.svh
+++ b/tb/rve_tb_off.svh
@@ -0,0 +1,873 @@
+// ENGINE_OFF tests of rve_tb, included into the module
+
+  localparam int OFF_BUSY_LSB = 4;
+
+  //--------------------------------------------------------------------
+  // Register access
+
+  // A bit that changes may hold either value from the request to the
+  // response. A refused write changes nothing.
+  task automatic off_request(input logic [3:0] value, input logic [27:0] above, output bit error);
+    int id;
+    logic [31:0] unused;
+    bit aborted;
+    for (int e = 0; e < ENGINES; e++) begin
+      if (value[e] != off_value[e]) begin
+        off_known[e].unsure(cycle);
+      end
+    end
+    id = ahb_issued + 1;
+    ahb_request(1, REG_ENGINE_OFF, {above, value}, 2, unused, error, aborted);
+    error |= aborted;
+    if (!error) begin
+      off_value = value;
+    end
+    for (int e = 0; e < ENGINES; e++) begin
+      off_known[e].settle(ahb_result_last[id % 64] + 1, off_value[e]);
+    end
+  endtask
+
+  task automatic off_write(input logic [3:0] value, input logic [27:0] above = '0);
+    bit error;
+    off_request(value, above, error);
+    if (error) begin
+      fail($sformatf("ENGINE_OFF write of 0x%0h answered ERROR", value));
+    end
+  endtask
+
+  // Every read is kept with the core edges that bound it, for the busy
+  // checks. Bits [3:0] read back what was written and [31:8] read 0.
+  task automatic off_read(output logic [31:0] value, output bit error, input bit quiet = 0);
+    int id;
+    bit aborted;
+    id = ahb_issued + 1;
+    ahb_request(0, REG_ENGINE_OFF, 0, 2, value, error, aborted);
+    error |= aborted;
+    if (error) begin
+      if (!quiet) begin
+        fail("ENGINE_OFF read answered ERROR");
+      end
+      return;
+    end
+    if (value[31:8] !== 24'd0 || value[3:0] !== off_value) begin
+      fail($sformatf("ENGINE_OFF read 0x%0h, with 0x%0h written", value, off_value));
+    end
+    off_read_first.push_back(ahb_result_first[id % 64]);
+    off_read_last.push_back(ahb_result_last[id % 64]);
+    off_read_value.push_back(value);
+  endtask
+
+  task automatic off_poll(output logic [31:0] value);
+    bit error;
+    off_read(value, error);
+  endtask
+
+  // Software's wait for an engine to drain
+  task automatic off_wait_idle(int e, string what);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      off_poll(value);
+      polls++;
+      if (polls > 200) begin
+        fail($sformatf("%s: engine %0d still busy after %0d reads", what, e, polls));
+        return;
+      end
+    end while (value[OFF_BUSY_LSB + e]);
+    $display("rve_tb: %s: engine %0d idle at read %0d", what, e, polls);
+  endtask
+
+  task automatic off_rules(int per_engine);
+    for (int e = 0; e < ENGINES; e++) begin
+      while (engine_rule_count[e] < per_engine) begin
+        add_engine_rule(e);
+      end
+    end
+  endtask
+
+  task automatic off_clear();
+    ahb_write(REG_CONTROL, 32'h3);
+    clear_expected_counters();
+    measured_latency = (measured_latency >= 0) ? 0 : -1;
+  endtask
+
+  // Candidates from first on that ran on engine e, or were retired OFF
+  function automatic int off_count(int first, int e, bit off);
+    int count;
+    count = 0;
+    for (int c = first; c < cand_count; c++) begin
+      if (cand_kind[c] == KIND_ENGINE && cand_status[c] == CAND_DONE && cand_rule[c] / 256 == e &&
+          cand_off[c] == off) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic void expect_kind(int c, bit off, string what);
+    if (cand_status[c] != CAND_DONE || cand_off[c] != off) begin
+      fail($sformatf("%s: candidate %0d (rule %0d) %s", what, c, cand_rule[c],
+                     (cand_status[c] != CAND_DONE) ? "has no verdict" : off ? "ran on its engine" : "was retired OFF"));
+    end
+  endfunction
+
+  function automatic int window_groups(int c);
+    return (window_stop(cand_start[c], cand_length[c], packet_length[cand_packet[c]]) - 1) / LANES -
+           cand_start[c] / LANES;
+  endfunction
+
+  // Busy bits of the reads from first_read on, against the candidates from
+  // first on that ran on an engine. A candidate joins its pass before the
+  // lanes take the pass's first group and at least its window's groups
+  // before its last, and its verdict leaves 5 or more cycles after that and
+  // is taken no earlier than the lane edge. So a bit read 1 needs a
+  // candidate transferred by the read's last edge and answered at or after
+  // its first, and a bit read 0 must not lie where a candidate surely was
+  // in its pass.
+  function automatic void busy_checks(int first_read, int first, string what);
+    int ones;
+    int zeros;
+    ones = 0;
+    zeros = 0;
+    for (int n = first_read; n < off_read_value.size(); n++) begin
+      int a;
+      int b;
+      a = off_read_first[n];
+      b = off_read_last[n];
+      for (int e = 0; e < ENGINES; e++) begin
+        bit work;
+        bit sure;
+        work = 0;
+        sure = 0;
+        for (int c = first; c < cand_count; c++) begin
+          int groups;
+          if (cand_kind[c] != KIND_ENGINE || cand_off[c] || cand_verdict_cycle[c] < 0 || cand_rule[c] / 256 != e) begin
+            continue;
+          end
+          groups = window_groups(c);
+          work |= (cand_sent_cycle[c] <= b && cand_verdict_cycle[c] >= a);
+          sure |= (a >= cand_verdict_cycle[c] - 4 - groups && b <= cand_sent_cycle[c] + 3 + groups);
+        end
+        if (off_read_value[n][OFF_BUSY_LSB + e] && !work) begin
+          fail($sformatf("%s: engine %0d busy in a read over cycles %0d to %0d without a candidate in a pass",
+                         what, e, a, b));
+        end
+        if (!off_read_value[n][OFF_BUSY_LSB + e] && sure) begin
+          fail($sformatf("%s: engine %0d not busy in a read over cycles %0d to %0d with a candidate in its pass",
+                         what, e, a, b));
+        end
+        ones += sure ? 1 : 0;
+        zeros += work ? 0 : 1;
+      end
+    end
+    $display("rve_tb: %s: busy bits of %0d reads checked, %0d surely 1, %0d surely 0", what,
+             off_read_value.size() - first_read, ones, zeros);
+  endfunction
+
+  //--------------------------------------------------------------------
+  // Engines out of service under traffic
+
+  task automatic test_off_engines();
+    int first;
+    int stalled;
+    logic [31:0] value;
+    cycle_limit = cycle + 150000;
+    beat_gap_percent = 10;
+    cand_gap_percent = 10;
+    vd_ready_percent = 90;
+    vd_stall_percent = 0;
+    off_rules(SLOTS + 1);
+    wait_idle(60000, "traffic before ENGINE_OFF");
+    off_clear();
+
+    // Each engine alone, traffic on all four
+    for (int e = 0; e < ENGINES; e++) begin
+      first = cand_count;
+      off_write(4'(1 << e));
+      for (int n = 0; n < 6; n++) begin
+        random_packet(main_random.between(16, 300), 2, 7, 5);
+      end
+      void'(full_pass_packet(e, main_random.between(16, 300), SLOTS));
+      wait_idle(30000, $sformatf("engine %0d out of service", e));
+      $display("rve_tb: engine %0d out of service: %0d OFF verdicts, %0d verdicts of the others", e,
+               off_count(first, e, 1), off_count(first, (e + 1) % ENGINES, 0) + off_count(first, (e + 2) % ENGINES, 0) +
+               off_count(first, (e + 3) % ENGINES, 0));
+      if (off_count(first, e, 1) == 0) begin
+        fail($sformatf("engine %0d out of service: no OFF verdict", e));
+      end
+      check_counters($sformatf("engine %0d out of service", e));
+    end
+
+    // Bits cleared in mid-traffic
+    first = cand_count;
+    off_write(4'b0101);
+    for (int n = 0; n < 16; n++) begin
+      random_packet(main_random.between(16, 300), 2, 7, 5);
+    end
+    while (cand_queue.size() > (cand_count - first) / 2) begin
+      @(posedge clk);
+    end
+    off_write(4'b0000);
+    wait_idle(30000, "bits cleared in mid-traffic");
+    for (int e = 0; e < ENGINES; e += 2) begin
+      $display("rve_tb: bit %0d cleared in mid-traffic: %0d OFF verdicts, then %0d on the engine", e,
+               off_count(first, e, 1), off_count(first, e, 0));
+      if (off_count(first, e, 1) == 0 || off_count(first, e, 0) == 0) begin
+        fail($sformatf("bit %0d cleared in mid-traffic: OFF and engine verdicts expected", e));
+      end
+    end
+    check_counters("bits cleared in mid-traffic");
+
+    // Every engine out of service, the rings full and the pre-filter sending.
+    // No OFF verdict counts, and no engine becomes busy.
+    off_clear();
+    off_write(4'hF);
+    first = cand_count;
+    vd_hold = 1;
+    beat_gap_percent = 0;
+    cand_gap_percent = 0;
+    for (int n = 0; n < 24; n++) begin
+      random_packet(main_random.between(16, 200), 4, 8, 0);
+    end
+    stalled = 0;
+    repeat (1000) begin
+      @(posedge clk);
+      stalled += (pf_cand_valid && sampled_cand_ready === 1'b0) ? 1 : 0;
+    end
+    off_poll(value);
+    if (value[7:4] != 4'd0) begin
+      fail($sformatf("busy bits 0x%0h with every engine out of service", value[7:4]));
+    end
+    vd_hold = 0;
+    wait_idle(30000, "every engine out of service");
+    $display("rve_tb: every engine out of service: %0d OFF verdicts, candidate channel full for %0d cycles",
+             off_count(first, 0, 1) + off_count(first, 1, 1) + off_count(first, 2, 1) + off_count(first, 3, 1), stalled);
+    if (stalled == 0) begin
+      fail("every engine out of service: the rings never filled");
+    end
+    for (int e = 0; e < ENGINES; e++) begin
+      if (off_count(first, e, 0) != 0) begin
+        fail($sformatf("engine %0d ran candidates while out of service", e));
+      end
+      ahb_expect(REG_PASSES + 16 * e, 32'h0, "PASSES with every engine out of service");
+    end
+    check_counters("every engine out of service");
+    ahb_expect(REG_LAT_MAX, 32'h0, "LAT_MAX after OFF verdicts alone");
+
+    // Back in service
+    beat_gap_percent = 10;
+    cand_gap_percent = 10;
+    off_write(4'h0);
+    for (int n = 0; n < 8; n++) begin
+      random_packet(main_random.between(16, 400), 2, 7, 5);
+    end
+    wait_idle(30000, "engines back in service");
+    check_counters("engines back in service");
+  endtask
+
+  //--------------------------------------------------------------------
+  // Register map, checks ahead of OFF, slots, commits
+
+  task automatic test_off_checks();
+    logic [31:0] value;
+    bit error;
+    int first;
+    int p;
+    int c;
+    int rule;
+    int busy_reads;
+    int stale_before;
+    rule_word_t word;
+    content_t contents [CONTENTS];
+    int count;
+    cycle_limit = cycle + 150000;
+    beat_gap_percent = 5;
+    cand_gap_percent = 5;
+    vd_ready_percent = 95;
+    vd_stall_percent = 0;
+    off_rules(SLOTS);
+    wait_idle(60000, "traffic before the ENGINE_OFF checks");
+
+    // Bits [3:0] read back, [7:4] read 0 on idle engines, the rest 0
+    off_write(4'hF, 28'hFFF_FFFF);
+    off_poll(value);
+    off_write(4'hA, 28'h5A5_A5A5);
+    off_poll(value);
+    if (value !== 32'h0000_000A) begin
+      fail($sformatf("ENGINE_OFF read 0x%0h on idle engines, expected 0xa", value));
+    end
+
+    // Refused accesses, none of which changes the register
+    ahb_sized(REG_ENGINE_OFF, 0, 1);
+    ahb_sized(REG_ENGINE_OFF, 1, 1);
+    ahb_sized(REG_ENGINE_OFF, 3, 1);
+    ahb_sized(REG_ENGINE_OFF, 1, 0);
+    ahb_write(REG_ENGINE_OFF + 1, 32'h5, 1);
+    ahb_write(REG_ENGINE_OFF + 2, 32'h5, 1);
+    ahb_read(REG_ENGINE_OFF + 3, value, 1);
+    ahb_read('h058, value, 1);
+    ahb_write('h058, 32'h5, 1);
+    ahb_read('h05C, value, 1);
+    ahb_write('h05C, 32'h5, 1);
+    ahb_write(REG_STATUS, 32'h5, 1);
+    ahb_write(REG_LAT_MAX, 32'h5, 1);
+    for (int e = 0; e < ENGINES; e++) begin
+      ahb_write(REG_PASSES + 16 * e, 32'h5, 1);
+      ahb_write(REG_VERDICTS + 16 * e, 32'h5, 1);
+      ahb_write(REG_MATCHES + 16 * e, 32'h5, 1);
+    end
+    for (int n = 0; n < 6; n++) begin
+      ahb_write(REG_PACKETS + 4 * n, 32'h5, 1);
+    end
+    rule = engine_rules[0][0];
+    load_rule(rule, current_rule(rule));
+    ahb_write(REG_STAGE + 4 * 3, 32'h0BAD_0003);
+    stage_model[3] = 32'h0BAD_0003;
+    ahb_write(REG_COMMIT, 32'(rule), 1);
+    off_poll(value);
+    if (value !== 32'h0000_000A) begin
+      fail($sformatf("ENGINE_OFF read 0x%0h after refused accesses, expected 0xa", value));
+    end
+
+    // Checks 2 to 4 go before OFF: STALE, release and NO_MATCH
+    off_write(4'hF);
+    first = cand_count;
+    stale_before = exp_stale;
+    p = new_packet(200, 0);
+    c = add_candidate(p, engine_rules[0][0], 0, 100, 0);
+    cand_handle[c] = (packet_handle[p] + 128) % 256;
+    c = add_candidate(p, engine_rules[1][1], 0, 0, 0);
+    cand_handle[c] = (packet_handle[p] + 128) % 256;
+    void'(add_candidate(p, engine_rules[1][0], 200 + main_random.below(50), main_random.between(1, 100), 0));
+    void'(add_candidate(p, engine_rules[2][0], 10, 0, 0));
+    void'(add_candidate(p, engine_rules[3][0], 0, 200, 0));
+    void'(add_candidate(p, engine_rules[2][1], 0, 0, 1));
+    send_packet(p);
+
+    // A lone last candidate retired OFF frees its slot: more than 16
+    // packets follow, each the same
+    for (int n = 0; n < 20; n++) begin
+      p = new_packet(main_random.between(1, 100), 0);
+      void'(add_candidate(p, engine_rules[main_random.below(ENGINES)][0], main_random.below(packet_length[p]), 4095, 1));
+      send_packet(p);
+    end
+    wait_idle(20000, "lone last candidates retired OFF");
+    for (int n = first; n < cand_count; n++) begin
+      if (cand_kind[n] == KIND_ENGINE) begin
+        expect_kind(n, 1, "every engine out of service");
+      end
+    end
+    if (exp_stale - stale_before != 2) begin
+      fail($sformatf("%0d STALE verdicts with every engine out of service, expected 2", exp_stale - stale_before));
+    end
+    check_counters("checks ahead of OFF");
+
+    // COMMIT while the engine is out of service and busy. The words are
+    // staged first, so that the commit itself falls into the passes.
+    off_write(4'h0);
+    rule = engine_rules[2][0];
+    main_random.random_contents(contents, count);
+    word = compile_rule(contents, count, 1);
+    for (int n = 0; n < 16; n++) begin
+      ahb_write(REG_STAGE + 4 * n, word[32 * n +: 32]);
+      stage_model[n] = word[32 * n +: 32];
+    end
+    first = cand_count;
+    for (int n = 0; n < 2; n++) begin
+      p = new_packet(2048, 0);
+      void'(add_candidate(p, rule, 0, 2048, 0));
+      void'(add_candidate(p, engine_rules[2][1], 0, 2048, 0));
+      void'(add_candidate(p, engine_rules[2][2], 0, 2048, 1));
+      send_packet(p);
+    end
+    busy_reads = 0;
+    do begin
+      off_poll(value);
+      busy_reads++;
+    end while (!value[OFF_BUSY_LSB + 2] && busy_reads < 100);
+    off_write(4'b0100);
+    rule_contents[rule] = contents;
+    rule_count[rule] = count;
+    version_begins(rule, word);
+    ahb_write(REG_COMMIT, 32'(rule));
+    version_ends(rule);
+    off_poll(value);
+    $display("rve_tb: commit while out of service: engine 2 %s after it", value[OFF_BUSY_LSB + 2] ? "busy" : "idle");
+    if (!value[OFF_BUSY_LSB + 2]) begin
+      fail("engine 2 idle right after a commit that was to fall into its passes");
+    end
+    check_readback(rule);
+    off_wait_idle(2, "commit while busy");
+    check_readback(rule);
+
+    // COMMIT while out of service and idle, then the rules in use
+    rule = engine_rules[2][1];
+    make_rule(rule, 1);
+    check_readback(rule);
+    off_write(4'h0);
+    for (int n = 0; n < 3; n++) begin
+      void'(full_pass_packet(2, main_random.between(100, 600), SLOTS));
+    end
+    wait_idle(20000, "rules committed while out of service");
+    check_counters("commits while out of service");
+  endtask
+
+  //--------------------------------------------------------------------
+  // Busy bit and the moment the bit is set
+
+  task automatic test_off_timing();
+    int e;
+    int p;
+    int q;
+    int first;
+    int first_read;
+    int start;
+    int sent_first;
+    int verdict_first;
+    int verdict_last;
+    int reads_before;
+    int reads_during;
+    int reads_after;
+    int cands [SLOTS];
+    int test_first;
+    bit polling;
+    logic [31:0] value;
+    cycle_limit = cycle + 150000;
+    beat_gap_percent = 0;
+    cand_gap_percent = 0;
+    vd_ready_percent = 100;
+    vd_stall_percent = 0;
+    off_rules(SLOTS);
+    wait_idle(60000, "traffic before the busy checks");
+    first_read = off_read_value.size();
+    first = cand_count;
+    test_first = cand_count;
+
+    // Rise and fall around one pass, read back to back. The pass's last
+    // verdict is taken the edge before it crosses the port, so the bit
+    // reads 1 up to that crossing and 0 from two edges after it.
+    e = main_random.below(ENGINES);
+    start = off_read_value.size();
+    polling = 1;
+    fork
+      while (polling) begin
+        off_poll(value);
+      end
+      begin
+        repeat (300) @(posedge clk);
+        p = full_pass_packet(e, 1500, SLOTS);
+        wait_idle(5000, "one pass");
+        repeat (200) @(posedge clk);
+        polling = 0;
+      end
+    join
+    sent_first = NEVER;
+    verdict_first = NEVER;
+    verdict_last = -1;
+    for (int c = first; c < cand_count; c++) begin
+      sent_first = (cand_sent_cycle[c] < sent_first) ? cand_sent_cycle[c] : sent_first;
+      verdict_first = (cand_verdict_cycle[c] < verdict_first) ? cand_verdict_cycle[c] : verdict_first;
+      verdict_last = (cand_verdict_cycle[c] > verdict_last) ? cand_verdict_cycle[c] : verdict_last;
+    end
+    reads_before = 0;
+    reads_during = 0;
+    reads_after = 0;
+    for (int n = start; n < off_read_value.size(); n++) begin
+      bit bit_read;
+      bit_read = off_read_value[n][OFF_BUSY_LSB + e];
+      if ((off_read_value[n][7:4] & ~(4'(1 << e))) != 4'd0) begin
+        fail($sformatf("busy bits 0x%0h with engine %0d alone at work", off_read_value[n][7:4], e));
+      end
+      if (off_read_last[n] < sent_first) begin
+        reads_before++;
+        if (bit_read) begin
+          fail($sformatf("engine %0d busy before its candidates were transferred", e));
+        end
+      end else if (off_read_first[n] >= verdict_first - 5 - (1500 - 1) / LANES && off_read_last[n] <= verdict_last - 1) begin
+        reads_during++;
+        if (!bit_read) begin
+          fail($sformatf("engine %0d not busy in a read over cycles %0d to %0d, its pass at work until cycle %0d",
+                         e, off_read_first[n], off_read_last[n], verdict_last));
+        end
+      end else if (off_read_first[n] >= verdict_last + 2) begin
+        reads_after++;
+        if (bit_read) begin
+          fail($sformatf("engine %0d still busy in a read from cycle %0d, its last verdict taken by cycle %0d",
+                         e, off_read_first[n], verdict_last - 1));
+        end
+      end
+    end
+    $display("rve_tb: busy around one pass of engine %0d: %0d reads before it, %0d during, %0d after", e,
+             reads_before, reads_during, reads_after);
+    if (reads_before == 0 || reads_during < 3 || reads_after == 0) begin
+      fail("busy around one pass: too few reads in each part");
+    end
+
+    // Verdicts held behind a low vd_ready, the bit set meanwhile, then let
+    // out one at a time. While three or more verdicts of the engine have
+    // not crossed the port, one of them has not been taken, since the vd
+    // register and its skid hold two.
+    first = cand_count;
+    vd_hold = 1;
+    for (int n = 0; n < 3; n++) begin
+      void'(full_pass_packet(e, 48, SLOTS));
+    end
+    repeat (600) @(posedge clk);
+    off_poll(value);
+    if (!value[OFF_BUSY_LSB + e]) begin
+      fail($sformatf("engine %0d not busy with its verdicts held behind vd_ready", e));
+    end
+    off_write(4'(1 << e));
+    q = cand_count;
+    void'(full_pass_packet(e, 64, SLOTS));
+    repeat (300) @(posedge clk);
+    start = off_read_value.size();
+    vd_hold = 0;
+    vd_ready_percent = 3;
+    while (!traffic_idle()) begin
+      off_poll(value);
+    end
+    vd_ready_percent = 100;
+    wait_idle(20000, "verdicts let out one at a time");
+    reads_during = 0;
+    for (int n = start; n < off_read_value.size(); n++) begin
+      int waiting;
+      waiting = 0;
+      for (int c = first; c < q; c++) begin
+        waiting += (cand_verdict_cycle[c] > off_read_last[n]) ? 1 : 0;
+      end
+      if (waiting >= 3) begin
+        reads_during++;
+        if (!off_read_value[n][OFF_BUSY_LSB + e]) begin
+          fail($sformatf("engine %0d not busy with %0d of its verdicts still to cross the port", e, waiting));
+        end
+      end
+    end
+    for (int c = q; c < cand_count; c++) begin
+      expect_kind(c, 1, "transferred after the bit was set");
+    end
+    $display("rve_tb: %0d reads while held verdicts left one at a time", reads_during);
+    if (reads_during == 0) begin
+      fail("no read while the held verdicts left");
+    end
+    off_wait_idle(e, "held verdicts");
+    off_write(4'h0);
+
+    // The bit set while a pass is being formed: the engine runs a long
+    // pass, and the next pass has taken one candidate when the bit is set.
+    // That one stays and runs, and the packet's later ones are retired.
+    first = cand_count;
+    void'(full_pass_packet(e, 2048, SLOTS));
+    p = new_packet(48, 0);
+    send_packet(p);
+    cands[0] = add_candidate(p, engine_rules[e][0], 0, 48, 0);
+    while (cand_status[cands[0]] == CAND_WAITING) begin
+      @(posedge clk);
+    end
+    repeat (40) @(posedge clk);
+    off_write(4'(1 << e));
+    for (int n = 1; n < SLOTS; n++) begin
+      cands[n] = add_candidate(p, engine_rules[e][n], n, 48 - n, n == SLOTS - 1);
+    end
+    wait_idle(10000, "bit set while a pass is formed");
+    for (int c = first; c < first + SLOTS; c++) begin
+      expect_kind(c, 0, "in the running pass");
+    end
+    expect_kind(cands[0], 0, "in the pass being formed");
+    for (int n = 1; n < SLOTS; n++) begin
+      expect_kind(cands[n], 1, "transferred after the bit was set");
+    end
+    off_write(4'h0);
+
+    // The bit set while the pass runs
+    first = cand_count;
+    void'(full_pass_packet(e, 1500, SLOTS));
+    do begin
+      off_poll(value);
+    end while (!value[OFF_BUSY_LSB + e]);
+    off_write(4'(1 << e));
+    q = cand_count;
+    void'(full_pass_packet(e, 200, SLOTS));
+    start = off_read_value.size();
+    off_wait_idle(e, "bit set while the pass runs");
+    wait_idle(10000, "bit set while the pass runs");
+    verdict_last = -1;
+    for (int c = first; c < q; c++) begin
+      expect_kind(c, 0, "in the running pass");
+      verdict_last = (cand_verdict_cycle[c] > verdict_last) ? cand_verdict_cycle[c] : verdict_last;
+    end
+    for (int c = q; c < cand_count; c++) begin
+      expect_kind(c, 1, "transferred after the bit was set");
+    end
+    for (int n = start; n < off_read_value.size(); n++) begin
+      if (!off_read_value[n][OFF_BUSY_LSB + e] && off_read_last[n] <= verdict_last - 1) begin
+        fail($sformatf("engine %0d idle in a read up to cycle %0d, its last verdict crossing at %0d", e,
+                       off_read_last[n], verdict_last));
+      end
+      if (off_read_value[n][OFF_BUSY_LSB + e] && off_read_first[n] >= verdict_last + 2) begin
+        fail($sformatf("engine %0d busy from cycle %0d, its last verdict crossing at %0d", e,
+                       off_read_first[n], verdict_last));
+      end
+    end
+    off_write(4'h0);
+
+    busy_checks(first_read, test_first, "busy bit");
+    check_counters("busy bit");
+  endtask
+
+  //--------------------------------------------------------------------
+  // Reload of one engine's rules by the software procedure, with a core
+  // reset between two of its commits
+
+  task automatic off_core_back();
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    int tries;
+    tries = 0;
+    do begin
+      ahb_request(0, REG_STATUS, 0, 2, value, error, aborted);
+      tries++;
+    end while (error && tries < 20);
+    if (error) begin
+      fail("AHB still answers ERROR after a core reset");
+    end
+  endtask
+
+  task automatic off_reload_engine(int e, int count, bit cut, output int restarts, output int polls);
+    bit done;
+    restarts = 0;
+    polls = 0;
+    done = 0;
+    while (!done) begin
+      bit lost;
+      bit error;
+      bit aborted;
+      logic [31:0] value;
+      logic [31:0] unused;
+      off_request(off_value | 4'(1 << e), '0, error);
+      lost = error;
+      while (!lost) begin
+        off_read(value, error, 1);
+        polls++;
+        lost = error || !value[e];
+        if (!value[OFF_BUSY_LSB + e]) begin
+          break;
+        end
+      end
+      for (int n = 0; n < count && !lost; n++) begin
+        int rule;
+        content_t contents [CONTENTS];
+        int used;
+        rule_word_t word;
+        rule = engine_rules[e][n];
+        main_random.random_contents(contents, used);
+        word = compile_rule(contents, used, 1);
+        for (int k = 0; k < 16 && !lost; k++) begin
+          ahb_request(1, REG_STAGE + 4 * k, word[32 * k +: 32], 2, unused, error, aborted);
+          lost = error || aborted;
+        end
+        if (lost) begin
+          break;
+        end
+        rule_contents[rule] = contents;
+        rule_count[rule] = used;
+        version_begins(rule, word);
+        ahb_request(1, REG_COMMIT, 32'(rule), 2, unused, error, aborted);
+        if (error || aborted) begin
+          rule_versions[rule]--;
+          rule_until[rule][(rule_versions[rule] - 1) % VERSIONS] = NEVER;
+          lost = 1;
+          break;
+        end
+        version_ends(rule);
+        if (cut && restarts == 0 && n == 0) begin
+          fork
+            core_reset_pulse(200);
+            begin
+              repeat (40) @(posedge clk);
+              @(posedge hclk);
+              ahb_request(0, REG_ENGINE_OFF, 0, 2, value, error, aborted);
+              if (!error) begin
+                fail("ENGINE_OFF read in a core reset answered OKAY");
+              end
+              ahb_request(1, REG_ENGINE_OFF, 32'hF, 2, value, error, aborted);
+              if (!error) begin
+                fail("ENGINE_OFF write in a core reset answered OKAY");
+              end
+            end
+          join
+          repeat (RESET_EXIT + 1) @(posedge clk);
+          off_core_back();
+        end
+        off_read(value, error, 1);
+        lost = error || !value[e];
+      end
+      if (lost) begin
+        restarts++;
+        $display("rve_tb: reload of engine %0d restarts, its bit found clear", e);
+        off_core_back();
+        if (restarts > 3) begin
+          fail("reload restarted more than three times");
+          return;
+        end
+        continue;
+      end
+      off_write(off_value & ~4'(1 << e));
+      done = 1;
+    end
+  endtask
+
+  task automatic test_off_reload();
+    int e;
+    int restarts;
+    int polls;
+    cycle_limit = cycle + 150000;
+    beat_gap_percent = 10;
+    cand_gap_percent = 10;
+    vd_ready_percent = 90;
+    vd_stall_percent = 0;
+    off_rules(SLOTS + 1);
+    wait_idle(60000, "traffic before the reload");
+    e = main_random.below(ENGINES);
+    for (int n = 0; n < 24; n++) begin
+      random_packet(main_random.between(16, 1000), 1, 7, 5);
+    end
+    repeat (300) @(posedge clk);
+    off_reload_engine(e, 3, 1, restarts, polls);
+    $display("rve_tb: reload of engine %0d with a core reset between commits: %0d restarts, %0d polls", e,
+             restarts, polls);
+    if (restarts != 1) begin
+      fail($sformatf("reload with a core reset between commits restarted %0d times, expected once", restarts));
+    end
+    wait_idle(60000, "traffic across the reload");
+    for (int n = 0; n < 3; n++) begin
+      check_readback(engine_rules[e][n]);
+    end
+
+    // Again under traffic without a reset, then the reloaded rules in use
+    for (int n = 0; n < 16; n++) begin
+      random_packet(main_random.between(16, 1000), 1, 7, 5);
+    end
+    repeat (300) @(posedge clk);
+    off_reload_engine(e, 2, 0, restarts, polls);
+    $display("rve_tb: reload of engine %0d: %0d restarts, %0d polls", e, restarts, polls);
+    if (restarts != 0) begin
+      fail("reload without a reset restarted");
+    end
+    for (int n = 0; n < 4; n++) begin
+      void'(full_pass_packet(e, main_random.between(100, 800), SLOTS));
+    end
+    wait_idle(60000, "reloaded rules");
+    check_counters("reload");
+  endtask
+
+  //--------------------------------------------------------------------
+  // Fabric reset around an ENGINE_OFF write
+
+  task automatic test_off_fabric();
+    logic [31:0] value;
+    bit error;
+    cycle_limit = cycle + 150000;
+    beat_gap_percent = 10;
+    cand_gap_percent = 10;
+    vd_ready_percent = 90;
+    vd_stall_percent = 0;
+    off_rules(SLOTS);
+    for (int n = 0; n < 40; n++) begin
+      random_packet(main_random.between(100, 1000), 1, 5, 10);
+    end
+
+    // A write cut at each point of its handshake takes effect or not, and
+    // the first access after the reset tells which
+    for (int delay = 0; delay < 8; delay++) begin
+      logic [3:0] value_new;
+      logic [3:0] value_old;
+      int id;
+      value_old = off_value;
+      value_new = off_value ^ 4'(main_random.between(1, 15));
+      for (int e = 0; e < ENGINES; e++) begin
+        if (value_new[e] != value_old[e]) begin
+          off_known[e].unsure(cycle);
+        end
+      end
+      fabric_reset_during(delay, 1, REG_ENGINE_OFF, {28'h0, value_new});
+      id = ahb_issued + 1;
+      ahb_read(REG_ENGINE_OFF, value);
+      if (value[3:0] !== value_old && value[3:0] !== value_new) begin
+        fail($sformatf("ENGINE_OFF 0x%0h after a write of 0x%0h over 0x%0h cut by a fabric reset", value,
+                       value_new, value_old));
+      end
+      off_value = value[3:0];
+      for (int e = 0; e < ENGINES; e++) begin
+        off_known[e].settle(ahb_result_last[id % 64] + 1, off_value[e]);
+      end
+      $display("rve_tb: ENGINE_OFF write cut by a fabric reset after %0d hclk cycles: %s", delay,
+               (off_value == value_new) ? "taken" : "not taken");
+    end
+
+    // The register is kept across a fabric reset
+    off_write(4'b1001);
+    hclk_edge();
+    hresetn = 1'b0;
+    repeat (6) @(posedge hclk);
+    #(DRIVE_NS);
+    hresetn = 1'b1;
+    repeat (4) @(posedge hclk);
+    off_read(value, error);
+    off_write(4'h0);
+    wait_idle(80000, "traffic across fabric resets around ENGINE_OFF");
+    check_counters("fabric resets around ENGINE_OFF");
+  endtask
+
+  //--------------------------------------------------------------------
+  // Random traffic with the bits toggled
+
+  task automatic test_off_random();
+    int first;
+    int first_read;
+    int toggles;
+    int offs;
+    int runs;
+    cycle_limit = cycle + 200000;
+    beat_gap_percent = 20;
+    cand_gap_percent = 20;
+    vd_ready_percent = 75;
+    vd_stall_percent = 1;
+    off_rules(SLOTS + 1);
+    wait_idle(100000, "traffic before the random toggling");
+    first = cand_count;
+    first_read = off_read_value.size();
+    for (int n = 0; n < 70; n++) begin
+      random_packet(random_length(), 1, 8, 10);
+    end
+    toggles = 0;
+    while (!traffic_idle()) begin
+      logic [3:0] value;
+      logic [31:0] seen;
+      repeat (ahb_random.between(10, 300)) @(posedge clk);
+      case (ahb_random.below(4))
+        0: value = 4'h0;
+        1: value = 4'(1 << ahb_random.below(ENGINES));
+        default: value = 4'(ahb_random.next());
+      endcase
+      off_write(value);
+      off_poll(seen);
+      toggles++;
+    end
+    off_write(4'h0);
+    wait_idle(60000, "random toggling");
+    offs = 0;
+    runs = 0;
+    for (int e = 0; e < ENGINES; e++) begin
+      offs += off_count(first, e, 1);
+      runs += off_count(first, e, 0);
+    end
+    $display("rve_tb: random toggling: %0d writes, %0d OFF verdicts, %0d on the engines", toggles, offs, runs);
+    if (offs == 0 || runs == 0) begin
+      fail("random toggling: OFF and engine verdicts expected");
+    end
+    busy_checks(first_read, first, "random toggling");
+    check_counters("random toggling");
+  endtask
diff -ruN a/tb/rve_tb_tests.svh b/tb/rve_tb_tests.svh
--- a/tb/rve_tb_tests.svh
+++ b/tb/rve_tb_tests.svh
@@ -1,6 +1,6 @@
 // Test sequences of rve_tb, included into the module
 
-  int unmapped [10] = '{'h054, 'h05C, 'h0FC, 'h10C, 'h11C, 'h158, 'h160, 'h200, 'h1000, 'h1FFFC};
+  int unmapped [10] = '{'h058, 'h05C, 'h0FC, 'h10C, 'h11C, 'h158, 'h160, 'h200, 'h1000, 'h1FFFC};
 
   // Distinct rules of one engine for one packet
   function automatic void pick_rules(int e, int count, output int picked [32]);
