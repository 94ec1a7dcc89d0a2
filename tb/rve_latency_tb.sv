`timescale 1ns / 1ps

// The testbench with a probe on the engines' lane registers. The edge at
// which the lanes take the group that holds a window's last byte cannot be
// seen at the block's pins, so the bench alone reports LAT_MAX. Here the
// bench measures each verdict's latency itself, from that edge to the edge
// at which vd_data first shows the verdict, and LAT_MAX must match the
// largest uncontended one. The probe reaches inside the design, so this top
// runs the bench's runs on the RTL only, apart from the netlist simulations.
module rve_latency_tb;

  import rve_pkg::*;

  localparam int HISTORY = 64;
  localparam real PROBE_NS = 0.1;

  rve_tb bench ();

  // Lane registers and candidate registers of every slot
  logic [SLOTS-1:0] lane_valid [ENGINES];
  logic [SLOTS-1:0] slot_used [ENGINES];
  logic [8:0]       lane_group [ENGINES][SLOTS];
  logic [10:0]      window_last [ENGINES][SLOTS];
  logic [7:0]       slot_handle [ENGINES][SLOTS];
  logic [7:0]       slot_rule [ENGINES][SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign lane_valid[0][s] = bench.dut.u_engine0.g_slot[s].u_slot.lane_valid;
    assign slot_used[0][s] = bench.dut.u_engine0.g_slot[s].u_slot.slot_used;
    assign lane_group[0][s] = bench.dut.u_engine0.g_slot[s].u_slot.lane_group;
    assign window_last[0][s] = bench.dut.u_engine0.g_slot[s].u_slot.window_last;
    assign slot_handle[0][s] = bench.dut.u_engine0.g_slot[s].u_slot.slot_handle;
    assign slot_rule[0][s] = bench.dut.u_engine0.g_slot[s].u_slot.slot_rule;

    assign lane_valid[1][s] = bench.dut.u_engine1.g_slot[s].u_slot.lane_valid;
    assign slot_used[1][s] = bench.dut.u_engine1.g_slot[s].u_slot.slot_used;
    assign lane_group[1][s] = bench.dut.u_engine1.g_slot[s].u_slot.lane_group;
    assign window_last[1][s] = bench.dut.u_engine1.g_slot[s].u_slot.window_last;
    assign slot_handle[1][s] = bench.dut.u_engine1.g_slot[s].u_slot.slot_handle;
    assign slot_rule[1][s] = bench.dut.u_engine1.g_slot[s].u_slot.slot_rule;

    assign lane_valid[2][s] = bench.dut.u_engine2.g_slot[s].u_slot.lane_valid;
    assign slot_used[2][s] = bench.dut.u_engine2.g_slot[s].u_slot.slot_used;
    assign lane_group[2][s] = bench.dut.u_engine2.g_slot[s].u_slot.lane_group;
    assign window_last[2][s] = bench.dut.u_engine2.g_slot[s].u_slot.window_last;
    assign slot_handle[2][s] = bench.dut.u_engine2.g_slot[s].u_slot.slot_handle;
    assign slot_rule[2][s] = bench.dut.u_engine2.g_slot[s].u_slot.slot_rule;

    assign lane_valid[3][s] = bench.dut.u_engine3.g_slot[s].u_slot.lane_valid;
    assign slot_used[3][s] = bench.dut.u_engine3.g_slot[s].u_slot.slot_used;
    assign lane_group[3][s] = bench.dut.u_engine3.g_slot[s].u_slot.lane_group;
    assign window_last[3][s] = bench.dut.u_engine3.g_slot[s].u_slot.window_last;
    assign slot_handle[3][s] = bench.dut.u_engine3.g_slot[s].u_slot.slot_handle;
    assign slot_rule[3][s] = bench.dut.u_engine3.g_slot[s].u_slot.slot_rule;
  end

  // Lane edges of window ends not yet answered, by engine, handle and rule
  int lane_edge [int][$];
  int lane_edge_group [int][$];

  // Port history by edge: a verdict held by a low vd_ready, and the source
  // of the verdict loaded into vd (-1 none, 0 to 3 an engine's uncontended
  // verdict, 4 the dispatcher or a contended verdict)
  bit blocked [HISTORY];
  int loaded [HISTORY];

  int edge_count = 0;
  int resets_seen = 0;
  bit valid_before = 0;
  int checked = 0;
  int uncontended = 0;
  int longest = 0;
  int lone = 0;

  function automatic int key_of(int e, int handle, int rule_low);
    return (e << 16) | (handle << 8) | rule_low;
  endfunction

  // The open candidate that a verdict word answers, as the bench finds it
  function automatic int candidate_of(logic [31:0] word);
    int handle;
    int rule;
    handle = int'(word[VD_HANDLE_LSB +: 8]);
    rule = int'(word[VD_RULE_LSB +: 10]);
    for (int c = bench.oldest_open; c < bench.cand_count; c++) begin
      if (bench.cand_status[c] == bench.CAND_SENT && bench.cand_kind[c] != bench.KIND_SILENT &&
          bench.cand_handle[c] == handle && bench.cand_rule[c] == rule) begin
        return c;
      end
    end
    return -1;
  endfunction

  // A verdict loaded into vd at this edge. It is uncontended when no verdict
  // was held by a low vd_ready, and every verdict loaded was an uncontended
  // one of its own engine, from the edge at which it could first have left
  // (5 after its lane edge) to the edge before its own. A contended verdict
  // goes into the history as another source's.
  function automatic void verdict_loaded(logic [31:0] word);
    int c;
    int e;
    int key;
    int from;
    int group;
    int latency;
    int ahead;
    bit clear;
    c = candidate_of(word);
    if (c < 0 || bench.cand_kind[c] != bench.KIND_ENGINE) begin
      loaded[edge_count % HISTORY] = (c < 0) ? -1 : ENGINES;
      return;
    end
    e = int'(word[VD_RULE_LSB + 8 +: 2]);
    loaded[edge_count % HISTORY] = ENGINES;
    key = key_of(e, int'(word[VD_HANDLE_LSB +: 8]), int'(word[VD_RULE_LSB +: 8]));
    if (!lane_edge.exists(key) || lane_edge[key].size() == 0) begin
      bench.fail($sformatf("verdict %s left engine %0d with no lane edge of its window end", bench.verdict_text(word), e));
      return;
    end
    from = lane_edge[key].pop_front();
    group = lane_edge_group[key].pop_front();
    if (group != (bench.seq_stop(e, bench.cand_engine_index[c]) - 1) / LANES) begin
      bench.fail($sformatf("candidate %0d: lanes took its last group as %0d, window end %0d", c, group,
                           bench.seq_stop(e, bench.cand_engine_index[c])));
    end
    latency = edge_count - from;
    checked++;
    clear = (latency < HISTORY);
    ahead = 0;
    for (int t = from + 5; t < edge_count && clear; t++) begin
      if (blocked[t % HISTORY] || (loaded[t % HISTORY] >= 0 && loaded[t % HISTORY] != e)) begin
        clear = 0;
      end
      ahead += (loaded[t % HISTORY] == e) ? 1 : 0;
    end

    // The collector's own verdict on this verdict, a cycle behind vd
    if ((bench.dut.u_collect.measure === 1'b1) != clear) begin
      bench.fail($sformatf("candidate %0d: %0s by this rule, %0s by the latency monitor", c,
                           clear ? "uncontended" : "contended", clear ? "contended" : "uncontended"));
    end else if (clear && int'(bench.dut.u_collect.candidate_latency) != latency) begin
      bench.fail($sformatf("candidate %0d: latency %0d, the latency monitor took %0d", c, latency,
                           bench.dut.u_collect.candidate_latency));
    end
    if (!clear) begin
      return;
    end
    loaded[edge_count % HISTORY] = e;
    uncontended++;
    lone += (latency == 5) ? 1 : 0;
    longest = (latency > longest) ? latency : longest;
    if (latency < 5 || latency > 4 + SLOTS) begin
      bench.fail($sformatf("candidate %0d: uncontended verdict %0d cycles after its lane edge, expected 5 to %0d",
                           c, latency, 4 + SLOTS));
    end

    // Only verdicts of its own engine, one a cycle, may go ahead of it
    if (latency > 5 + ahead) begin
      bench.fail($sformatf("candidate %0d: uncontended verdict %0d cycles after its lane edge with %0d verdicts ahead",
                           c, latency, ahead));
    end
    if (bench.measured_latency >= 0 && latency > bench.measured_latency) begin
      bench.measured_latency = latency;
    end
  endfunction

  initial begin
    bench.measured_latency = 0;
    for (int t = 0; t < HISTORY; t++) begin
      blocked[t] = 0;
      loaded[t] = -1;
    end
  end

  // Just after each edge: the lanes show what they took at it, vd what it
  // loaded, and vd_ready still the level that the edge saw
  always @(posedge bench.clk) begin
    bit valid_now;
    #(PROBE_NS);
    edge_count++;
    if (bench.core_resets != resets_seen) begin
      resets_seen = bench.core_resets;
      lane_edge.delete();
      lane_edge_group.delete();
    end

    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (lane_valid[e][s] === 1'b1 && slot_used[e][s] === 1'b1 && lane_group[e][s] == window_last[e][s][10:2]) begin
          int key;
          key = key_of(e, int'(slot_handle[e][s]), int'(slot_rule[e][s]));
          lane_edge[key].push_back(edge_count);
          lane_edge_group[key].push_back(int'(lane_group[e][s]));
        end
      end
    end

    valid_now = (bench.vd_valid === 1'b1);
    blocked[edge_count % HISTORY] = valid_before && !bench.vd_ready;
    loaded[edge_count % HISTORY] = -1;
    if (valid_now && (!valid_before || bench.vd_ready) && bench.core_started && !bench.finishing) begin
      verdict_loaded(bench.vd_data);
    end
    valid_before = valid_now;
  end

  final begin
    $display("rve_latency_tb: %0d engine verdicts timed from their lane edge, %0d uncontended (%0d at 5 cycles), longest %0d",
             checked, uncontended, lone, longest);
  end

endmodule
