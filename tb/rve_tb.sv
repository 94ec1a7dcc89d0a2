`timescale 1ns / 1ps

// Self-checking testbench of rve_top against the reference model
module rve_tb;

  import rve_pkg::*;
  import rve_model_pkg::*;
  import rve_tb_pkg::*;

  localparam int PACKETS = 600;
  // 8,000 at three slots, grown with SLOTS for the cuts run
  localparam int CANDIDATES = 8000 * SLOTS / 3;
  localparam int RULES = 1024;
  localparam int VERSIONS = 8;
  localparam int HYPOTHESES = 64;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int PRINT_LIMIT = 20;

  // Core reset in effect from this edge after rst_n falls, through this
  // edge after it rises
  localparam int RESET_ENTRY = 3;
  localparam int RESET_EXIT = 4;

  // Inputs move this long after a clock edge, and outputs are read this long
  // before it, so that every simulator orders the bench and the design alike
  localparam real DRIVE_NS = 0.15;
  localparam real SAMPLE_LEAD_NS = 0.05;

  // Candidate status
  localparam int CAND_WAITING = 0;
  localparam int CAND_SENT = 1;
  localparam int CAND_DONE = 2;
  localparam int CAND_VOID = 3;

  // Where a candidate's verdict comes from
  localparam int KIND_ENGINE = 0;
  localparam int KIND_RETIRE = 1;
  localparam int KIND_SILENT = 2;

  // Register map
  localparam int REG_STAGE = 'h000;
  localparam int REG_COMMIT = 'h040;
  localparam int REG_READBACK = 'h044;
  localparam int REG_STATUS = 'h048;
  localparam int REG_CONTROL = 'h04C;
  localparam int REG_LAT_MAX = 'h050;
  localparam int REG_PASSES = 'h100;
  localparam int REG_VERDICTS = 'h104;
  localparam int REG_MATCHES = 'h108;
  localparam int REG_PACKETS = 'h140;
  localparam int REG_BEATS = 'h144;
  localparam int REG_DROPPED = 'h148;
  localparam int REG_CANDIDATES = 'h14C;
  localparam int REG_STALE = 'h150;
  localparam int REG_UNDECIDED = 'h154;

  // Clocks
  real clk_half_ns = 0.5555;
  real hclk_half_ns = 2.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(clk_half_ns) clk = ~clk;
  always #(hclk_half_ns) hclk = ~hclk;

  // Ports
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic pf_beat_valid = 1'b0;
  logic [127:0] pf_beat_data = '0;
  logic pf_beat_sop = 1'b0;
  logic pf_beat_eop = 1'b0;
  logic [7:0] pf_beat_handle = '0;
  logic [3:0] pf_beat_bytes = '0;
  wire pf_beat_ready;

  logic pf_cand_valid = 1'b0;
  logic [7:0] pf_cand_handle = '0;
  logic [9:0] pf_cand_rule = '0;
  logic [10:0] pf_cand_start = '0;
  logic [11:0] pf_cand_length = '0;
  logic pf_cand_last = 1'b0;
  wire pf_cand_ready;

  wire vd_valid;
  wire [31:0] vd_data;
  logic vd_ready = 1'b0;

  logic hsel = 1'b0;
  logic [16:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  // Single slave on the bus
  assign #(DRIVE_NS) hready = hreadyout;

  rve_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pf_beat_valid(pf_beat_valid),
    .pf_beat_ready(pf_beat_ready),
    .pf_beat_data(pf_beat_data),
    .pf_beat_sop(pf_beat_sop),
    .pf_beat_eop(pf_beat_eop),
    .pf_beat_handle(pf_beat_handle),
    .pf_beat_bytes(pf_beat_bytes),
    .pf_cand_valid(pf_cand_valid),
    .pf_cand_ready(pf_cand_ready),
    .pf_cand_handle(pf_cand_handle),
    .pf_cand_rule(pf_cand_rule),
    .pf_cand_start(pf_cand_start),
    .pf_cand_length(pf_cand_length),
    .pf_cand_last(pf_cand_last),
    .vd_valid(vd_valid),
    .vd_ready(vd_ready),
    .vd_data(vd_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // Random streams
  rve_random main_random;
  rve_random beat_random;
  rve_random cand_random;
  rve_random verdict_random;
  rve_random ahb_random;

  // Run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  int cycle_limit = 200000;
  bit finishing = 0;

  // Traffic shape
  int beat_gap_percent = 0;
  int cand_gap_percent = 0;
  int vd_ready_percent = 100;
  int vd_stall_percent = 0;
  int vd_stall_left = 0;
  bit vd_hold = 0;
  int sparse_rate = 8;

  // Verdict ready patterns of the stall phases
  localparam int READY_RANDOM = 0;
  localparam int READY_BLIPS = 1;
  localparam int READY_LONG = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_ON_OFFER = 4;
  int vd_pattern = READY_RANDOM;
  int vd_pattern_left = 0;

  // Verdict port counts
  int vd_transfers = 0;
  int vd_offers = 0;
  int vd_offers_refused = 0;
  int vd_ready_low_cycles = 0;
  int vd_held_cycles = 0;

  // Packets
  payload_t packet_data [PACKETS];
  int packet_count = 0;
  int next_handle = 0;
  int packet_handle [PACKETS];
  int packet_length [PACKETS];
  int packet_beats [PACKETS];
  bit packet_no_eop [PACKETS];
  int packet_sop_cycle [PACKETS];
  bit packet_lost [PACKETS];
  bit packet_flipped [PACKETS];

  // Candidates
  int cand_count = 0;
  int cand_packet [CANDIDATES];
  int cand_handle [CANDIDATES];
  int cand_rule [CANDIDATES];
  int cand_start [CANDIDATES];
  int cand_length [CANDIDATES];
  bit cand_last [CANDIDATES];
  int cand_status [CANDIDATES];
  int cand_kind [CANDIDATES];
  bit cand_stale [CANDIDATES];
  int cand_sent_cycle [CANDIDATES];
  int cand_verdict_cycle [CANDIDATES];
  logic [31:0] cand_verdict [CANDIDATES];
  int cand_engine_index [CANDIDATES];
  int oldest_open = 0;

  // Rules as loaded, with the versions a pass may still see
  rule_word_t rule_version [RULES][VERSIONS];
  int rule_from [RULES][VERSIONS];
  int rule_until [RULES][VERSIONS];
  int rule_versions [RULES];
  content_t rule_contents [RULES][CONTENTS];
  int rule_count [RULES];
  int engine_rules [ENGINES][256];
  int engine_rule_count [ENGINES];
  logic [31:0] stage_model [16];

  // Per-engine verdict order: candidates in ring order and the pass splits
  // that the verdicts seen so far allow
  int engine_seq [ENGINES][CANDIDATES];
  int engine_seq_count [ENGINES];
  int hyp_start [ENGINES][HYPOTHESES];
  int hyp_end [ENGINES][HYPOTHESES];
  int hyp_count [ENGINES];

  // Expected counters since the last core reset or clear
  int exp_packets;
  int exp_beats;
  int exp_dropped;
  int exp_candidates;
  int exp_stale;
  int exp_undecided;
  int exp_verdicts [ENGINES];
  int exp_matches [ENGINES];
  int total_verdicts = 0;
  int total_matches = 0;
  int total_undecided = 0;
  bit log_engines = 0;
  int verdict_engines [$];

  // Drivers
  int beat_queue [$];
  int beat_packet = -1;
  int beat_index = 0;
  int beat_cycles [$];
  int cand_queue [$];
  int cand_current = -1;
  bit cand_paused = 0;

  // Outputs and reset pins as they stood just before the last edge
  logic sampled_rst_n = 1'b1;
  logic sampled_beat_ready;
  logic sampled_cand_ready;
  logic sampled_vd_valid;
  logic [31:0] sampled_vd_data;
  logic sampled_hresetn = 1'b1;
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;

  // Core reset tracking, in sampled edges
  bit rst_seen = 1;
  bit core_started = 0;
  int edges_since_fall = 0;
  int edges_since_rise = NEVER;
  int first_beat_after_reset = -1;
  int first_cand_after_reset = -1;
  logic [31:0] last_vd_data;
  logic last_vd_valid = 0;
  logic last_vd_ready = 0;

  // Largest uncontended verdict latency since the last clear, measured by a
  // probe of the lane registers where one is attached (rve_latency_tb);
  // -1 without one
  int measured_latency = -1;
  int core_resets = 0;

  // Fabric side
  int hcycle = 0;
  bit fabric_reset_seen = 0;

  //--------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic string verdict_text(logic [31:0] word);
    return $sformatf("handle %0d rule %0d offset %0d code %0d", word[7:0], word[17:8], word[28:18], word[31:29]);
  endfunction

  //--------------------------------------------------------------------
  // Stimulus

  function automatic int beats_of(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Background byte kinds: random, small alphabet, one byte repeated, and
  // the dense and sparse alphabets of the interval test
  function automatic int new_packet(int length, int background);
    int p;
    logic [7:0] fill;
    p = packet_count;
    if (p >= PACKETS) begin
      $display("BENCH FAIL packet table full");
      $fatal(1, "packet table full");
    end
    packet_count++;
    packet_handle[p] = next_handle;
    next_handle = (next_handle + 1) % 256;
    packet_length[p] = length;
    packet_beats[p] = beats_of(length);
    packet_no_eop[p] = 0;
    packet_sop_cycle[p] = -1;
    packet_lost[p] = 0;
    packet_flipped[p] = 0;
    fill = main_random.pattern_byte();
    for (int i = 0; i < MAX_PACKET_BYTES; i++) begin
      case (background)
        0: packet_data[p][i] = 8'(main_random.next());
        1: packet_data[p][i] = main_random.pattern_byte();
        3: packet_data[p][i] = main_random.dense_byte();
        4: packet_data[p][i] = main_random.sparse_byte(sparse_rate);
        default: packet_data[p][i] = fill;
      endcase
    end
    return p;
  endfunction

  function automatic void send_packet(int p);
    beat_queue.push_back(p);
  endfunction

  function automatic int add_candidate(int p, int rule, int start, int length, bit last);
    int c;
    c = cand_count;
    if (c >= CANDIDATES) begin
      $display("BENCH FAIL candidate table full");
      $fatal(1, "candidate table full");
    end
    cand_count++;
    cand_packet[c] = p;
    cand_handle[c] = packet_handle[p];
    cand_rule[c] = rule;
    cand_start[c] = start;
    cand_length[c] = length;
    cand_last[c] = last;
    cand_status[c] = CAND_WAITING;
    cand_kind[c] = KIND_SILENT;
    cand_stale[c] = 0;
    cand_sent_cycle[c] = -1;
    cand_verdict_cycle[c] = -1;
    cand_queue.push_back(c);
    return c;
  endfunction

  // Writes a rule's contents into a packet from byte offset at, with gaps
  // inside or just outside each content's limits; returns the last byte
  function automatic int plant(int p, int rule, int at, bit off_limits);
    int position;
    position = at;
    for (int k = 0; k < rule_count[rule]; k++) begin
      if (k > 0) begin
        int gap;
        int low;
        int high;
        low = rule_contents[rule][k].distance;
        high = rule_contents[rule][k].within_limit;
        if (high > low + 64) begin
          high = low + 64;
        end
        case (main_random.below(4))
          0: gap = low;
          1: gap = high;
          default: gap = main_random.between(low, high);
        endcase
        if (off_limits && k == rule_count[rule] - 1) begin
          gap = (low > 0 && main_random.chance(50)) ? low - 1 : rule_contents[rule][k].within_limit + 1;
        end
        position += gap;
      end
      for (int j = 0; j < rule_contents[rule][k].length; j++) begin
        logic [7:0] b;
        b = rule_contents[rule][k].bytes[j];
        if (rule_contents[rule][k].fold[j] && main_random.chance(50)) begin
          b = b ^ 8'h20;
        end
        if (rule_contents[rule][k].wild[j]) begin
          b = main_random.pattern_byte();
        end
        if (position >= 0 && position < MAX_PACKET_BYTES) begin
          packet_data[p][position] = b;
        end
        position++;
      end
    end
    return position - 1;
  endfunction

  //--------------------------------------------------------------------
  // Rule bookkeeping

  function automatic void version_begins(int rule, rule_word_t word);
    int v;
    v = rule_versions[rule] % VERSIONS;
    rule_version[rule][v] = word;
    rule_from[rule][v] = cycle;
    rule_until[rule][v] = NEVER;
    rule_versions[rule]++;
  endfunction

  // The old word stays visible until the commit has completed
  function automatic void version_ends(int rule);
    int v;
    if (rule_versions[rule] >= 2) begin
      v = (rule_versions[rule] - 2) % VERSIONS;
      rule_until[rule][v] = cycle;
    end
  endfunction

  function automatic rule_word_t current_rule(int rule);
    return rule_version[rule][(rule_versions[rule] - 1) % VERSIONS];
  endfunction

  //--------------------------------------------------------------------
  // Verdict order within one engine

  function automatic int seq_stop(int e, int i);
    int c;
    c = engine_seq[e][i];
    return window_stop(cand_start[c], cand_length[c], packet_length[cand_packet[c]]);
  endfunction

  function automatic bit group_done(int e, int s, int g);
    for (int i = s; i < g; i++) begin
      if (cand_status[engine_seq[e][i]] != CAND_DONE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit leads_group(int e, int s, int g, int j);
    for (int i = s; i < g; i++) begin
      if (i != j && cand_status[engine_seq[e][i]] != CAND_DONE &&
          leaves_before(seq_stop(e, i), i, seq_stop(e, j), j)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void add_hypothesis(int e, ref int starts [HYPOTHESES], ref int ends [HYPOTHESES],
                                         ref int count, input int s, input int g);
    for (int h = 0; h < count; h++) begin
      if (starts[h] == s && ends[h] == g) begin
        return;
      end
    end
    if (count < HYPOTHESES) begin
      starts[count] = s;
      ends[count] = g;
      count++;
    end
  endfunction

  function automatic void check_order(int e, int j);
    int starts [HYPOTHESES];
    int ends [HYPOTHESES];
    int count;
    int kept_starts [HYPOTHESES];
    int kept_ends [HYPOTHESES];
    int kept;
    count = 0;
    for (int h = 0; h < hyp_count[e]; h++) begin
      int s;
      int g;
      s = hyp_start[e][h];
      g = hyp_end[e][h];
      if (group_done(e, s, g)) begin
        for (int next = g + 1; next <= g + SLOTS && next <= engine_seq_count[e]; next++) begin
          if (cand_packet[engine_seq[e][next - 1]] != cand_packet[engine_seq[e][g]]) begin
            break;
          end
          add_hypothesis(e, starts, ends, count, g, next);
        end
      end else begin
        add_hypothesis(e, starts, ends, count, s, g);
      end
    end
    kept = 0;
    for (int h = 0; h < count; h++) begin
      if (j >= starts[h] && j < ends[h] && leads_group(e, starts[h], ends[h], j)) begin
        kept_starts[kept] = starts[h];
        kept_ends[kept] = ends[h];
        kept++;
      end
    end
    if (kept == 0) begin
      fail($sformatf("engine %0d verdict out of order: candidate %0d (window end %0d) left before an earlier pass or window end",
                     e, engine_seq[e][j], seq_stop(e, j)));
      hyp_count[e] = 1;
      hyp_start[e][0] = j;
      hyp_end[e][0] = j + 1;
      return;
    end
    hyp_count[e] = kept;
    for (int h = 0; h < kept; h++) begin
      hyp_start[e][h] = kept_starts[h];
      hyp_end[e][h] = kept_ends[h];
    end
  endfunction

  function automatic void restart_order();
    for (int e = 0; e < ENGINES; e++) begin
      hyp_count[e] = 1;
      hyp_start[e][0] = engine_seq_count[e];
      hyp_end[e][0] = engine_seq_count[e];
    end
  endfunction

  //--------------------------------------------------------------------
  // Scoreboard

  function automatic void clear_expected_counters();
    exp_packets = 0;
    exp_beats = 0;
    exp_dropped = 0;
    exp_candidates = 0;
    exp_stale = 0;
    exp_undecided = 0;
    for (int e = 0; e < ENGINES; e++) begin
      exp_verdicts[e] = 0;
      exp_matches[e] = 0;
    end
  endfunction

  function automatic void check_verdict(logic [31:0] word);
    int handle;
    int rule;
    int c;
    int p;
    bit accepted;
    outcome_t got;
    outcome_t want;
    string versions_text;

    handle = int'(word[VD_HANDLE_LSB +: 8]);
    rule = int'(word[VD_RULE_LSB +: 10]);
    got.offset = word[VD_OFFSET_LSB +: 11];
    got.code = word[VD_CODE_LSB +: 3];
    c = -1;
    for (int i = oldest_open; i < cand_count; i++) begin
      if ((cand_status[i] == CAND_SENT || cand_status[i] == CAND_VOID) &&
          cand_kind[i] != KIND_SILENT && cand_handle[i] == handle && cand_rule[i] == rule) begin
        c = i;
        break;
      end
    end
    if (c < 0) begin
      fail($sformatf("verdict without an open candidate: %s", verdict_text(word)));
      return;
    end

    if (cand_status[c] == CAND_VOID) begin
      fail($sformatf("verdict after a core reset for candidate %0d sent before it: %s", c, verdict_text(word)));
      cand_status[c] = CAND_DONE;
      return;
    end

    p = cand_packet[c];
    cand_verdict_cycle[c] = cycle;
    cand_verdict[c] = word;
    accepted = 0;
    versions_text = "";
    if (cand_stale[c]) begin
      want.code = VD_STALE;
      want.offset = '0;
      accepted = (got == want);
      versions_text = " STALE/0";
    end else if (cand_start[c] >= packet_length[p]) begin
      want.code = VD_NO_MATCH;
      want.offset = '0;
      accepted = (got == want);
      versions_text = " NO_MATCH/0";
    end else begin
      for (int n = 0; n < rule_versions[rule] && n < VERSIONS; n++) begin
        int v;
        v = (rule_versions[rule] - 1 - n) % VERSIONS;
        if (rule_from[rule][v] <= cycle && rule_until[rule][v] >= cand_sent_cycle[c]) begin
          want = candidate_outcome(rule_version[rule][v], packet_data[p], packet_length[p],
                                   cand_start[c], cand_length[c]);
          versions_text = {versions_text, $sformatf(" %0d/%0d", want.code, want.offset)};
          if (got == want) begin
            accepted = 1;
          end
        end
      end
    end
    if (!accepted) begin
      fail($sformatf("candidate %0d (packet %0d, length %0d, window %0d+%0d): got %s, expected code/offset%s",
                     c, p, packet_length[p], cand_start[c], cand_length[c], verdict_text(word), versions_text));
    end

    if (cand_kind[c] == KIND_ENGINE) begin
      int e;
      e = rule / 256;
      if (log_engines) begin
        verdict_engines.push_back(e);
      end
      check_order(e, engine_index_of(c));
      exp_verdicts[e]++;
      if (got.code == VD_MATCH) begin
        exp_matches[e]++;
      end
    end
    if (got.code == VD_STALE) begin
      exp_stale++;
    end
    if (got.code == VD_UNDECIDED) begin
      exp_undecided++;
      total_undecided++;
    end
    if (got.code == VD_MATCH) begin
      total_matches++;
    end
    total_verdicts++;
    cand_status[c] = CAND_DONE;
    while (oldest_open < cand_count && (cand_status[oldest_open] == CAND_DONE)) begin
      oldest_open++;
    end
  endfunction

  function automatic int engine_index_of(int c);
    return cand_engine_index[c];
  endfunction

  // Everything sent before the reset acts is lost with it
  function automatic void core_reset_begins();
    core_resets++;
    measured_latency = (measured_latency >= 0) ? 0 : -1;
    for (int c = oldest_open; c < cand_count; c++) begin
      if (cand_status[c] == CAND_SENT) begin
        cand_status[c] = (cand_kind[c] == KIND_SILENT) ? CAND_DONE : CAND_VOID;
      end
    end
    for (int p = 0; p < packet_count; p++) begin
      if (packet_sop_cycle[p] >= 0) begin
        packet_lost[p] = 1;
      end
    end
    clear_expected_counters();
  endfunction

  function automatic void candidate_taken(int c, bit quiet);
    int p;
    int e;
    p = cand_packet[c];
    cand_sent_cycle[c] = cycle;
    if (quiet) begin
      cand_status[c] = (cand_length[c] == 0) ? CAND_DONE : CAND_VOID;
      cand_kind[c] = KIND_RETIRE;
      return;
    end
    exp_candidates++;
    cand_status[c] = CAND_SENT;
    if (packet_lost[p] || cand_handle[c] != packet_handle[p]) begin
      cand_stale[c] = 1;
      cand_kind[c] = KIND_RETIRE;
    end else if (cand_length[c] == 0) begin
      cand_kind[c] = KIND_SILENT;
      cand_status[c] = CAND_DONE;
    end else if (cand_start[c] >= packet_length[p]) begin
      cand_kind[c] = KIND_RETIRE;
    end else begin
      cand_kind[c] = KIND_ENGINE;
      e = cand_rule[c] / 256;
      cand_engine_index[c] = engine_seq_count[e];
      engine_seq[e][engine_seq_count[e]] = c;
      engine_seq_count[e]++;
    end
  endfunction

  function automatic void beat_taken(int p, int b, bit quiet);
    if (b == 0) begin
      packet_sop_cycle[p] = cycle;
      if (quiet) begin
        packet_lost[p] = 1;
      end else begin
        exp_packets++;
      end
    end
    if (quiet) begin
      return;
    end
    if (packet_lost[p] || b >= SLOT_BEATS) begin
      exp_dropped++;
    end else begin
      exp_beats++;
    end
  endfunction

  //--------------------------------------------------------------------
  // Core clock: monitors first, then the drivers for the next cycle

  function automatic void present_beat();
    int p;
    int b;
    logic [127:0] data;
    p = beat_packet;
    b = beat_index;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      int i;
      i = BEAT_BYTES * b + k;
      data[8 * k +: 8] = (i < MAX_PACKET_BYTES) ? packet_data[p][i] : 8'(beat_random.next());
      if (packet_flipped[p]) begin
        data[8 * k +: 8] = ~data[8 * k +: 8];
      end
    end
    pf_beat_valid <= 1'b1;
    pf_beat_data <= data;
    pf_beat_sop <= (b == 0);
    pf_beat_eop <= (b == packet_beats[p] - 1) && !packet_no_eop[p];
    pf_beat_handle <= 8'(packet_handle[p]);
    if (b == packet_beats[p] - 1) begin
      pf_beat_bytes <= 4'(packet_length[p] - BEAT_BYTES * (packet_beats[p] - 1));
    end else begin
      pf_beat_bytes <= 4'(beat_random.next());
    end
  endfunction

  function automatic void present_candidate();
    int c;
    c = cand_current;
    pf_cand_valid <= 1'b1;
    pf_cand_handle <= 8'(cand_handle[c]);
    pf_cand_rule <= 10'(cand_rule[c]);
    pf_cand_start <= 11'(cand_start[c]);
    pf_cand_length <= 12'(cand_length[c]);
    pf_cand_last <= cand_last[c];
  endfunction

  task automatic core_edge();
    bit quiet;
    bit beat_held;
    bit cand_held;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end

    // Core reset as the block sees it: in effect from edge 3 after rst_n
    // falls, through edge 4 after it rises
    if (sampled_rst_n === 1'b0) begin
      if (rst_seen) begin
        edges_since_fall = 0;
      end
      rst_seen = 0;
      edges_since_fall++;
      edges_since_rise = NEVER;
    end else begin
      if (!rst_seen) begin
        edges_since_rise = 0;
        $display("rve_tb: rst_n rose before edge %0d at %0t", cycle, $realtime);
        first_beat_after_reset = -1;
        first_cand_after_reset = -1;
      end
      rst_seen = 1;
      if (edges_since_rise < NEVER) begin
        edges_since_rise++;
      end
    end
    quiet = (sampled_rst_n !== 1'b1 && edges_since_fall >= RESET_ENTRY) ||
            (sampled_rst_n === 1'b1 && edges_since_rise <= RESET_EXIT);

    // The block may start in any state, so nothing is judged or taken
    // before the first reset has acted at its entry edge
    if (!core_started) begin
      if (sampled_rst_n !== 1'b1 && edges_since_fall == RESET_ENTRY) begin
        core_started = 1;
        $asserton;
        core_reset_begins();
        restart_order();
      end
      pf_beat_valid <= 1'b0;
      pf_cand_valid <= 1'b0;
      vd_ready <= 1'b0;
      return;
    end

    // Nothing moves while the core is in reset
    if (quiet) begin
      if (sampled_beat_ready !== 1'b0 || sampled_cand_ready !== 1'b0) begin
        fail($sformatf("ready not low in core reset (edge %0d after rst_n %s): beat_ready %b cand_ready %b",
                       (sampled_rst_n === 1'b1) ? edges_since_rise : edges_since_fall,
                       (sampled_rst_n === 1'b1) ? "rose" : "fell", sampled_beat_ready, sampled_cand_ready));
      end
      if (sampled_vd_valid !== 1'b0 && !(sampled_rst_n !== 1'b1 && edges_since_fall == RESET_ENTRY)) begin
        fail("vd_valid not low in core reset");
      end
    end else if (sampled_rst_n === 1'b1) begin
      if ($isunknown({sampled_beat_ready, sampled_cand_ready, sampled_vd_valid})) begin
        fail("unknown control output after reset");
      end
      if (sampled_vd_valid === 1'b1 && $isunknown(sampled_vd_data)) begin
        fail("unknown vd_data with vd_valid");
      end
    end

    // Both channels take a waiting transfer soon after the reset ends
    if (sampled_rst_n === 1'b1 && edges_since_rise == RESET_EXIT + 4) begin
      if (pf_beat_valid && sampled_beat_ready !== 1'b1 && first_beat_after_reset < 0) begin
        fail("beat channel still not ready 8 cycles after the core reset release");
      end
      if (pf_cand_valid && sampled_cand_ready !== 1'b1 && first_cand_after_reset < 0) begin
        fail("candidate channel still not ready 8 cycles after the core reset release");
      end
    end

    // Verdict held until taken
    if (last_vd_valid && !last_vd_ready && !quiet) begin
      if (sampled_vd_valid !== 1'b1 || sampled_vd_data !== last_vd_data) begin
        fail($sformatf("vd_valid or vd_data changed before vd_ready: was %s", verdict_text(last_vd_data)));
      end
    end
    last_vd_valid = (sampled_vd_valid === 1'b1);
    last_vd_ready = vd_ready;
    last_vd_data = sampled_vd_data;

    // Transfers at this edge
    if (pf_beat_valid && sampled_beat_ready === 1'b1) begin
      if (!quiet && first_beat_after_reset < 0) begin
        first_beat_after_reset = edges_since_rise;
      end
      beat_taken(beat_packet, beat_index, quiet);
      beat_cycles.push_back(cycle);
      beat_index++;
      if (beat_index >= packet_beats[beat_packet]) begin
        beat_packet = -1;
      end
    end
    if (pf_cand_valid && sampled_cand_ready === 1'b1) begin
      if (!quiet && first_cand_after_reset < 0) begin
        first_cand_after_reset = edges_since_rise;
      end
      candidate_taken(cand_current, quiet);
      cand_current = -1;
    end
    if (sampled_vd_valid === 1'b1 && vd_ready) begin
      vd_transfers++;
      check_verdict(sampled_vd_data);
    end
    if (!vd_ready) begin
      vd_ready_low_cycles++;
      vd_held_cycles += (sampled_vd_valid === 1'b1) ? 1 : 0;
    end

    // The reset acts after this edge's transfers
    if (sampled_rst_n !== 1'b1 && edges_since_fall == RESET_ENTRY) begin
      core_reset_begins();
      restart_order();
    end

    // Beat driver
    beat_held = pf_beat_valid && sampled_beat_ready !== 1'b1;
    if (!beat_held) begin
      pf_beat_valid <= 1'b0;
      if (beat_packet < 0 && beat_queue.size() > 0) begin
        beat_packet = beat_queue.pop_front();
        beat_index = 0;
      end
      if (beat_packet >= 0 && !beat_random.chance(beat_gap_percent)) begin
        present_beat();
      end
    end

    // Candidate driver: a packet's candidates only after its SOP was taken
    cand_held = pf_cand_valid && sampled_cand_ready !== 1'b1;
    if (!cand_held) begin
      pf_cand_valid <= 1'b0;
      if (cand_current < 0 && cand_queue.size() > 0 && !cand_paused) begin
        if (packet_sop_cycle[cand_packet[cand_queue[0]]] >= 0) begin
          cand_current = cand_queue.pop_front();
        end
      end
      if (cand_current >= 0 && !cand_random.chance(cand_gap_percent)) begin
        present_candidate();
      end
    end

    // Verdict back-pressure, with stall bursts
    if (vd_hold) begin
      vd_ready <= 1'b0;
    end else if (vd_pattern != READY_RANDOM) begin
      ready_pattern(quiet);
    end else if (vd_stall_left > 0) begin
      vd_stall_left--;
      vd_ready <= 1'b0;
    end else if (verdict_random.chance(vd_stall_percent)) begin
      vd_stall_left = verdict_random.between(20, 200);
      vd_ready <= 1'b0;
    end else begin
      vd_ready <= verdict_random.chance(vd_ready_percent);
    end
  endtask

  // Ready patterns. A verdict is offered when vd_valid is high after the
  // edge and was low before it, or the one before it was taken at the edge.
  // vd_valid is read here as the edge left it, so that ready can fall in the
  // very cycle of the offer.
  function automatic void ready_pattern(bit quiet);
    bit offered;
    offered = !quiet && vd_valid === 1'b1 && (sampled_vd_valid !== 1'b1 || vd_ready);
    vd_offers += offered ? 1 : 0;
    case (vd_pattern)
      READY_BLIPS: begin
        if (vd_pattern_left > 0) begin
          vd_pattern_left--;
          vd_ready <= 1'b1;
        end else begin
          vd_pattern_left = verdict_random.between(1, 9);
          vd_ready <= 1'b0;
        end
      end
      READY_LONG: begin
        if (vd_pattern_left > 0) begin
          vd_pattern_left--;
        end else begin
          vd_pattern_left = vd_ready ? verdict_random.between(60, 400) : verdict_random.between(4, 60);
          vd_ready <= !vd_ready;
        end
      end
      READY_TOGGLE: begin
        vd_ready <= !vd_ready;
      end
      default: begin
        if (offered && verdict_random.chance(75)) begin
          vd_offers_refused++;
          vd_pattern_left = verdict_random.chance(30) ? verdict_random.between(1, 3) : 0;
          vd_ready <= 1'b0;
        end else if (vd_pattern_left > 0) begin
          vd_pattern_left--;
          vd_ready <= 1'b0;
        end else begin
          vd_ready <= 1'b1;
        end
      end
    endcase
  endfunction

  always @(posedge clk) begin
    #(DRIVE_NS);
    if (!finishing) begin
      core_edge();
    end
  end

  // The design's own assertions hold only once the reset has acted, since
  // gate-level runs start the registers at random
  initial begin
    $assertoff;
  end

  initial begin
    forever begin
      @(posedge clk);
      #(2.0 * clk_half_ns - SAMPLE_LEAD_NS);
      sampled_rst_n = rst_n;
      sampled_beat_ready = pf_beat_ready;
      sampled_cand_ready = pf_cand_ready;
      sampled_vd_valid = vd_valid;
      sampled_vd_data = vd_data;
    end
  end

  initial begin
    forever begin
      @(posedge hclk);
      #(2.0 * hclk_half_ns - SAMPLE_LEAD_NS);
      sampled_hresetn = hresetn;
      sampled_hreadyout = hreadyout;
      sampled_hresp = hresp;
      sampled_hrdata = hrdata;
    end
  end

  task automatic clk_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #(DRIVE_NS);
  endtask

  //--------------------------------------------------------------------
  // AHB-Lite master

  logic ahb_error_first = 0;

  int hedges_since_fall = 0;

  always @(posedge hclk) begin
    hcycle++;
    hedges_since_fall = (sampled_hresetn === 1'b1) ? 0 : hedges_since_fall + 1;
    if (hedges_since_fall >= 4 && (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0)) begin
      fail($sformatf("AHB slave not idle in a fabric reset: hreadyout %b hresp %b", sampled_hreadyout, sampled_hresp));
    end
    if (sampled_hresetn === 1'b0) begin
      fabric_reset_seen = 1;
    end
    if (sampled_hresetn === 1'b1 && fabric_reset_seen && !finishing) begin
      if ($isunknown({sampled_hreadyout, sampled_hresp})) begin
        fail("unknown hreadyout or hresp");
      end
      if (ahb_error_first && !(sampled_hreadyout === 1'b1 && sampled_hresp === 1'b1)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (!ahb_error_first && sampled_hreadyout === 1'b1 && sampled_hresp === 1'b1) begin
        fail("one-cycle ERROR response");
      end
      ahb_error_first = (sampled_hreadyout === 1'b0 && sampled_hresp === 1'b1);
    end else begin
      ahb_error_first = 0;
    end
  end

  // One transfer, started just after an hclk edge; aborted by a fabric reset
  task automatic ahb_transfer(input bit write, input int address, input logic [31:0] data, input int size,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;
    bit core_steady;
    aborted = 0;
    core_steady = (rst_n === 1'b1 && edges_since_rise > 50 && edges_since_rise < NEVER);
    error = 0;
    read_data = '0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 17'(address);
    hwrite = write;
    hsize = 3'(size);
    do begin
      hclk_edge();
      if (sampled_hresetn !== 1'b1) begin
        aborted = 1;
        break;
      end
    end while (sampled_hreadyout !== 1'b1);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'(ahb_random.next());
    if (aborted) begin
      return;
    end
    waits = 0;
    do begin
      hclk_edge();
      waits++;
      if (sampled_hresetn !== 1'b1) begin
        aborted = 1;
        return;
      end
      if (waits > 2000) begin
        fail($sformatf("AHB transfer to 0x%0h never completed", address));
        aborted = 1;
        return;
      end
    end while (sampled_hreadyout !== 1'b1);
    error = (sampled_hresp === 1'b1);
    read_data = sampled_hrdata;
    if (core_steady && rst_n === 1'b1 && waits > 20) begin
      fail($sformatf("AHB transfer to 0x%0h took %0d hclk cycles, limit 20", address, waits));
    end
    if (!write && !error && $isunknown(sampled_hrdata)) begin
      fail($sformatf("unknown hrdata from 0x%0h", address));
    end
  endtask

  // Transfers are queued to one server process on hclk, so that the
  // transfer code is elaborated once for every caller
  int ahb_queue_write [$];
  int ahb_queue_address [$];
  int ahb_queue_size [$];
  logic [31:0] ahb_queue_data [$];
  realtime ahb_queue_time [$];
  int ahb_issued = 0;
  int ahb_started = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_result_data [64];
  bit ahb_result_error [64];
  bit ahb_result_aborted [64];

  initial begin
    logic [31:0] data;
    bit error;
    bit aborted;
    forever begin
      hclk_edge();
      // A request queued in this time step waits for the next edge
      if (ahb_queue_address.size() > 0 && ahb_queue_time[0] < $realtime && sampled_hresetn === 1'b1) begin
        void'(ahb_queue_time.pop_front());
        ahb_started++;
        ahb_transfer(ahb_queue_write.pop_front() != 0, ahb_queue_address.pop_front(), ahb_queue_data.pop_front(),
                     ahb_queue_size.pop_front(), data, error, aborted);
        ahb_result_data[ahb_started % 64] = data;
        ahb_result_error[ahb_started % 64] = error;
        ahb_result_aborted[ahb_started % 64] = aborted;
        ahb_completed++;
      end
    end
  end

  task automatic ahb_request(input bit write, input int address, input logic [31:0] data, input int size,
                             output logic [31:0] read_data, output bit error, output bit aborted);
    int id;
    ahb_issued++;
    id = ahb_issued;
    ahb_queue_write.push_back(write);
    ahb_queue_address.push_back(address);
    ahb_queue_data.push_back(data);
    ahb_queue_size.push_back(size);
    ahb_queue_time.push_back($realtime);
    wait (ahb_completed >= id);
    read_data = ahb_result_data[id % 64];
    error = ahb_result_error[id % 64];
    aborted = ahb_result_aborted[id % 64];
  endtask

  task automatic ahb_write(input int address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_request(1, address, data, 2, unused, error, aborted);
    if (!aborted && error != expect_error) begin
      fail($sformatf("AHB write 0x%0h: %s response, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input int address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    ahb_request(0, address, 0, 2, data, error, aborted);
    if (!aborted && error != expect_error) begin
      fail($sformatf("AHB read 0x%0h: %s response, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%0h): read 0x%0h, expected 0x%0h", what, address, data, expected));
    end
  endtask

  // Rule load: sixteen staging words, a status check, then the commit
  task automatic load_rule(int rule, rule_word_t word, bit shuffle = 0);
    int order [16];
    for (int n = 0; n < 16; n++) begin
      order[n] = n;
    end
    if (shuffle) begin
      for (int n = 15; n > 0; n--) begin
        int m;
        int t;
        m = ahb_random.below(n + 1);
        t = order[n];
        order[n] = order[m];
        order[m] = t;
      end
    end
    for (int n = 0; n < 16; n++) begin
      ahb_write(REG_STAGE + 4 * order[n], word[32 * order[n] +: 32]);
      stage_model[order[n]] = word[32 * order[n] +: 32];
    end
    if (shuffle) begin
      ahb_expect(REG_STATUS, 32'h0000_FFFF, "STATUS after sixteen staging writes");
    end
    version_begins(rule, word);
    ahb_write(REG_COMMIT, 32'(rule));
    version_ends(rule);
    ahb_expect(REG_STATUS, 32'h0, "STATUS after a commit");
  endtask

  task automatic check_readback(int rule);
    rule_word_t expected;
    expected = current_rule(rule);
    ahb_write(REG_READBACK, 32'(rule));
    for (int n = 0; n < 16; n++) begin
      ahb_expect(REG_STAGE + 4 * n, expected[32 * n +: 32], $sformatf("rule %0d readback word %0d", rule, n));
      stage_model[n] = expected[32 * n +: 32];
    end
    ahb_expect(REG_STATUS, 32'h0000_FFFF, "STATUS after a readback");
  endtask

  // A random rule in each of the given engines, loaded over AHB
  // Rule kinds: random, dense and sparse
  task automatic make_rule(int rule, bit shuffle = 0, int kind = 0);
    content_t contents [CONTENTS];
    int count;
    case (kind)
      1: main_random.dense_contents(contents, count);
      2: main_random.sparse_contents(contents, count);
      default: main_random.random_contents(contents, count);
    endcase
    rule_contents[rule] = contents;
    rule_count[rule] = count;
    load_rule(rule, compile_rule(contents, count, 1), shuffle);
  endtask

  task automatic make_text_rule(int rule, content_t contents [CONTENTS], int count, bit valid = 1);
    rule_contents[rule] = contents;
    rule_count[rule] = count;
    load_rule(rule, compile_rule(contents, count, valid));
  endtask

  // Rule index of an engine that no test uses yet
  function automatic int free_index(int e);
    int index;
    bit taken;
    do begin
      index = main_random.below(256);
      taken = (rule_versions[e * 256 + index] > 0);
    end while (taken);
    return index;
  endfunction

  task automatic add_engine_rule(int e, int kind = 0);
    int rule;
    bit shuffle;
    rule = e * 256 + free_index(e);
    engine_rules[e][engine_rule_count[e]] = rule;
    engine_rule_count[e]++;
    shuffle = main_random.chance(25);
    make_rule(rule, shuffle, kind);
  endtask

  task automatic setup_rules(int per_engine);
    for (int e = 0; e < ENGINES; e++) begin
      engine_rule_count[e] = 0;
      while (engine_rule_count[e] < per_engine) begin
        add_engine_rule(e);
      end
    end
  endtask

  //--------------------------------------------------------------------
  // Sequencing

  function automatic bit traffic_idle();
    if (beat_queue.size() > 0 || beat_packet >= 0 || cand_queue.size() > 0 || cand_current >= 0) begin
      return 0;
    end
    for (int c = oldest_open; c < cand_count; c++) begin
      if (cand_status[c] == CAND_SENT || cand_status[c] == CAND_WAITING) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_idle(int limit, string what);
    int start;
    start = cycle;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic not drained after %0d cycles (beats queued %0d, candidates queued %0d)",
                       what, limit, beat_queue.size(), cand_queue.size()));
        report_open();
        return;
      end
    end
    repeat (10) @(posedge clk);
  endtask

  function automatic void report_open();
    int shown;
    shown = 0;
    for (int c = oldest_open; c < cand_count && shown < 8; c++) begin
      if (cand_status[c] == CAND_SENT || cand_status[c] == CAND_WAITING) begin
        $display("  open candidate %0d: status %0d handle %0d rule %0d window %0d+%0d packet length %0d last %0d",
                 c, cand_status[c], cand_handle[c], cand_rule[c], cand_start[c], cand_length[c],
                 packet_length[cand_packet[c]], cand_last[c]);
        shown++;
      end
    end
  endfunction

  task automatic core_reset_pulse(int low_cycles);
    clk_edge();
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
  endtask

  task automatic check_counters(string when);
    int registers [6 + 2 * ENGINES];
    int expected [6 + 2 * ENGINES];
    logic [31:0] passes;
    registers[0] = REG_PACKETS;
    expected[0] = exp_packets;
    registers[1] = REG_BEATS;
    expected[1] = exp_beats;
    registers[2] = REG_DROPPED;
    expected[2] = exp_dropped;
    registers[3] = REG_CANDIDATES;
    expected[3] = exp_candidates;
    registers[4] = REG_STALE;
    expected[4] = exp_stale;
    registers[5] = REG_UNDECIDED;
    expected[5] = exp_undecided;
    for (int e = 0; e < ENGINES; e++) begin
      registers[6 + 2 * e] = REG_VERDICTS + 16 * e;
      expected[6 + 2 * e] = exp_verdicts[e];
      registers[7 + 2 * e] = REG_MATCHES + 16 * e;
      expected[7 + 2 * e] = exp_matches[e];
    end
    for (int n = 0; n < 6 + 2 * ENGINES; n++) begin
      ahb_expect(registers[n], 32'(expected[n]), {when, ": counter"});
    end
    for (int e = 0; e < ENGINES; e++) begin
      ahb_read(REG_PASSES + 16 * e, passes);
      if (passes * SLOTS < exp_verdicts[e] || passes > exp_verdicts[e]) begin
        fail($sformatf("%s: PASSES[%0d] is %0d for %0d verdicts", when, e, passes, exp_verdicts[e]));
      end
    end
  endtask

  // Packet with random candidates over the loaded rules, contents planted.
  // The count is drawn here and not by the caller, because the order in
  // which arguments are evaluated differs between simulators.
  task automatic random_packet(int length, int fewest, int most, int release_percent);
    int p;
    int candidates;
    int single;
    int used [16];
    int used_count;
    candidates = main_random.between(fewest, most);
    p = new_packet(length, main_random.below(3));
    send_packet(p);
    if (candidates == 0 || main_random.chance(release_percent)) begin
      void'(add_candidate(p, engine_rules[main_random.below(ENGINES)][0], 0, 0, 1));
      return;
    end
    // Half of the packets keep to one engine, so that its passes are full
    single = main_random.chance(50) ? main_random.below(ENGINES) : -1;
    used_count = 0;
    for (int n = 0; n < candidates; n++) begin
      int e;
      int rule;
      int start;
      int window;
      bit again;
      e = (single >= 0) ? single : main_random.below(ENGINES);
      rule = engine_rules[e][main_random.below(engine_rule_count[e])];
      again = 0;
      for (int u = 0; u < used_count; u++) begin
        if (used[u] == rule) begin
          again = 1;
        end
      end
      if (again) begin
        continue;
      end
      used[used_count] = rule;
      used_count++;
      case (main_random.below(10))
        0: begin
          start = length + main_random.below(2048 - length + 1);
          if (start > 2047) begin
            start = 2047;
          end
          window = main_random.between(1, 4095);
        end
        1: begin
          start = 0;
          window = 4095;
        end
        2: begin
          start = main_random.below(length);
          window = 0;
        end
        default: begin
          start = main_random.below(length);
          window = main_random.between(1, length - start + 8);
        end
      endcase
      if (window > 0 && start < length && main_random.chance(70)) begin
        int at;
        at = start + main_random.between(rule_contents[rule][0].distance,
                             (rule_contents[rule][0].within_limit < 40) ? rule_contents[rule][0].within_limit : 40);
        void'(plant(p, rule, at, main_random.chance(20)));
        if (main_random.chance(30)) begin
          void'(plant(p, rule, at + main_random.between(1, 6), 0));
        end
      end
      void'(add_candidate(p, rule, start, window, 0));
    end
    if (used_count == 0 || cand_count == 0 || cand_packet[cand_count - 1] != p) begin
      void'(add_candidate(p, engine_rules[0][0], 0, 0, 1));
    end else begin
      cand_last[cand_count - 1] = 1;
    end
  endtask

  function automatic int random_length();
    case (main_random.below(8))
      0: return main_random.between(1, 16);
      1: return main_random.between(17, 64);
      2: return 2048;
      3: return main_random.between(1000, 2047);
      default: return main_random.between(65, 700);
    endcase
  endfunction

  //--------------------------------------------------------------------
  // Tests

  `include "rve_tb_tests.svh"

  //--------------------------------------------------------------------
  // Run

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_half_ns = period / 2.0;
    end
    main_random = new(seed, 0);
    beat_random = new(seed, 1);
    cand_random = new(seed, 2);
    verdict_random = new(seed, 3);
    ahb_random = new(seed, 4);
    $timeformat(-9, 1, " ns", 10);
    clear_expected_counters();
    for (int r = 0; r < RULES; r++) begin
      rule_versions[r] = 0;
      rule_count[r] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      engine_seq_count[e] = 0;
      engine_rule_count[e] = 0;
    end
    restart_order();
    $display("rve_tb: test %s seed %0d clk %0.4f ns", test_name, seed, 2.0 * clk_half_ns);

    // Both resets fall after time 0, so that their synchronizers see an edge
    clk_edge();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    hclk_edge();
    hresetn = 1'b1;
    clk_edge();
    rst_n = 1'b1;
    repeat (5) @(posedge hclk);

    case (test_name)
      "workload": test_workload();
      "match": test_match();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "backpressure": test_backpressure();
      "passes": test_passes();
      "corner": test_corner();
      "intervals": test_intervals();
      "cuts": test_cuts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int silent;
    silent = 0;
    for (int c = 0; c < cand_count; c++) begin
      if (cand_status[c] == CAND_SENT || cand_status[c] == CAND_WAITING) begin
        silent++;
      end
    end
    if (silent > 0) begin
      fail($sformatf("%0d candidates without a verdict at the end", silent));
    end
    if (measured_latency >= 0) begin
      logic [31:0] value;
      ahb_read(REG_LAT_MAX, value);
      compare_latency(value);
    end
    $display("rve_tb: %0d packets, %0d candidates, %0d verdicts (%0d MATCH, %0d UNDECIDED), %0d cycles",
             packet_count, cand_count, total_verdicts, total_matches, total_undecided, cycle);
    finishing = 1;
    // Under Verilator the task goes on past $finish
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endtask

  //--------------------------------------------------------------------
  // Bridge hold

  `include "rve_bridge_hold.svh"

endmodule
