// Test sequences of rve_tb, included into the module

  int unmapped [10] = '{'h054, 'h05C, 'h0FC, 'h10C, 'h11C, 'h158, 'h160, 'h200, 'h1000, 'h1FFFC};

  // Distinct rules of one engine for one packet
  function automatic void pick_rules(int e, int count, output int picked [32]);
    int pool [256];
    int size;
    size = engine_rule_count[e];
    if (count > size) begin
      $display("BENCH FAIL engine %0d has %0d rules, %0d asked for", e, size, count);
      $fatal(1, "too few rules");
    end
    for (int n = 0; n < size; n++) begin
      pool[n] = engine_rules[e][n];
    end
    for (int n = 0; n < count; n++) begin
      int m;
      m = n + main_random.below(size - n);
      picked[n] = pool[m];
      pool[m] = pool[n];
    end
  endfunction

  // Full-window pass of SLOTS candidates on one engine
  function automatic int full_pass_packet(int e, int length, int candidates);
    int p;
    int picked [32];
    p = new_packet(length, 0);
    pick_rules(e, candidates, picked);
    for (int n = 0; n < candidates; n++) begin
      void'(add_candidate(p, picked[n], 0, length, n == candidates - 1));
    end
    send_packet(p);
    return p;
  endfunction

  function automatic int first_verdict_cycle(int p);
    int first;
    first = NEVER;
    for (int c = 0; c < cand_count; c++) begin
      if (cand_packet[c] == p && cand_verdict_cycle[c] >= 0 && cand_verdict_cycle[c] < first) begin
        first = cand_verdict_cycle[c];
      end
    end
    return first;
  endfunction

  function automatic int median(int values [$]);
    values.sort();
    if (values.size() == 0) begin
      return 0;
    end
    return values[values.size() / 2];
  endfunction

  // An uncontended verdict takes 5 cycles, the last of a group that ends
  // together 4 + SLOTS. With the lane probe attached the figure is the
  // bench's own measurement, and LAT_MAX must agree with it.
  task automatic print_latency();
    logic [31:0] value;
    int figure;
    ahb_read(REG_LAT_MAX, value);
    figure = (measured_latency >= 0) ? measured_latency : int'(value[4:0]);
    $display("FIGURE verdict_latency_cycles %0d", figure);
    compare_latency(value);
    if (figure < 5 || figure > 4 + SLOTS || value[31:5] != 0) begin
      fail($sformatf("verdict latency %0d (LAT_MAX 0x%0h), expected 5 to %0d", figure, value, 4 + SLOTS));
    end
  endtask

  function automatic void compare_latency(logic [31:0] value);
    if (measured_latency < 0) begin
      return;
    end
    $display("rve_tb: largest uncontended latency %0d measured from the lanes, LAT_MAX %0d", measured_latency, value);
    if (value !== 32'(measured_latency)) begin
      fail($sformatf("LAT_MAX is %0d, the lanes gave %0d", value, measured_latency));
    end
  endfunction

  //--------------------------------------------------------------------
  // Sustained peak workload: back-to-back 1,500-byte packets, each with
  // SLOTS full-window candidates for one engine, so that every slot is busy
  // and the beats arrive about as fast as the engines read them. The
  // engines take turns in one random order. A new order every round would
  // leave an engine up to seven packets without work, and the beat channel
  // has only 1% of headroom to catch up.

  task automatic test_workload();
    int rounds;
    int order [ENGINES];
    int engine_packets [ENGINES][$];
    int starts [ENGINES][$];
    int intervals [$];
    int t0;
    int t1;
    real bytes;
    int written;
    real steady_start_ns;
    real steady_end_ns;
    int start_cycle;
    real start_ns;
    int first_packet;

    rounds = 8;
    if ($value$plusargs("rounds=%d", rounds)) begin
    end
    first_packet = packet_count;
    cycle_limit = 20000 + rounds * 2000;
    setup_rules(SLOTS);

    for (int e = 0; e < ENGINES; e++) begin
      order[e] = e;
    end
    for (int n = ENGINES - 1; n > 0; n--) begin
      int m;
      int t;
      m = main_random.below(n + 1);
      t = order[n];
      order[n] = order[m];
      order[m] = t;
    end
    for (int r = 0; r < rounds; r++) begin
      for (int n = 0; n < ENGINES; n++) begin
        engine_packets[order[n]].push_back(full_pass_packet(order[n], 1500, SLOTS));
      end
    end
    start_cycle = cycle;
    start_ns = $realtime;
    wait_idle(rounds * 2000, "workload");

    // Pass starts per engine, from each pass's first verdict
    t0 = 0;
    t1 = NEVER;
    bytes = 0.0;
    for (int e = 0; e < ENGINES; e++) begin
      int last;
      for (int n = 0; n < engine_packets[e].size(); n++) begin
        starts[e].push_back(first_verdict_cycle(engine_packets[e][n]));
      end
      if (starts[e].size() < 6) begin
        fail("workload too short for a steady state");
        return;
      end
      last = starts[e].size() - 2;
      t0 = (starts[e][2] > t0) ? starts[e][2] : t0;
      t1 = (starts[e][last] < t1) ? starts[e][last] : t1;
      for (int n = 3; n <= last; n++) begin
        intervals.push_back(starts[e][n] - starts[e][n - 1]);
      end

      // Each engine's rate over its own steady passes, summed
      bytes += 1500.0 * real'(last - 2) / real'(starts[e][last] - starts[e][2]);
    end
    written = 0;
    foreach (beat_cycles[n]) begin
      written += (beat_cycles[n] > t0 && beat_cycles[n] <= t1) ? 1 : 0;
    end
    steady_start_ns = start_ns + real'(t0 - start_cycle) * 2.0 * clk_half_ns;
    steady_end_ns = start_ns + real'(t1 - start_cycle) * 2.0 * clk_half_ns;
    $display("rve_tb: pass intervals %p", intervals);
    $display("FIGURE pass_cycles %0d", median(intervals));
    $display("FIGURE read_bytes_per_cycle %0.2f", bytes);
    $display("FIGURE write_beats_per_cycle %0.3f", real'(written) / real'(t1 - t0));
    $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
    print_latency();
    tied_latency(first_packet);
    check_counters("workload");
  endtask

  // Every workload pass has SLOTS windows that end together. A pass whose
  // verdicts had no other engine's verdict near them, with vd_ready always
  // high, was uncontended, so its verdicts must leave on consecutive cycles
  // and the last of them 4 + SLOTS cycles after the lane edge. LAT_MAX must
  // then be exactly 4 + SLOTS.
  task automatic tied_latency(int first_packet);
    logic [31:0] value;
    int clean;
    clean = 0;
    for (int p = first_packet; p < packet_count; p++) begin
      int low;
      int high;
      bit alone;
      low = NEVER;
      high = -1;
      for (int c = 0; c < cand_count; c++) begin
        if (cand_packet[c] == p) begin
          low = (cand_verdict_cycle[c] < low) ? cand_verdict_cycle[c] : low;
          high = (cand_verdict_cycle[c] > high) ? cand_verdict_cycle[c] : high;
        end
      end
      alone = 1;
      for (int c = 0; c < cand_count; c++) begin
        if (cand_packet[c] != p && cand_verdict_cycle[c] >= low - 4 - SLOTS && cand_verdict_cycle[c] <= high) begin
          alone = 0;
        end
      end
      if (!alone) begin
        continue;
      end
      clean++;
      if (high - low != SLOTS - 1) begin
        fail($sformatf("workload packet %0d: %0d tied verdicts over %0d cycles with no other verdict near",
                       p, SLOTS, high - low + 1));
      end
    end
    ahb_read(REG_LAT_MAX, value);
    $display("rve_tb: %0d of %0d workload passes without another engine's verdict near, LAT_MAX %0d",
             clean, packet_count - first_packet, value);
    if (clean > 0 && value != 4 + SLOTS) begin
      fail($sformatf("LAT_MAX is %0d after uncontended passes of %0d tied verdicts, expected %0d", value, SLOTS, 4 + SLOTS));
    end
  endtask

  //--------------------------------------------------------------------
  // Matching against the model

  // Rule index that no engine uses yet
  function automatic int free_common_index();
    int index;
    bit taken;
    do begin
      index = main_random.below(256);
      taken = 0;
      for (int e = 0; e < ENGINES; e++) begin
        taken |= (rule_versions[e * 256 + index] > 0);
      end
    end while (taken);
    return index;
  endfunction

  // One rule at one index of every engine: staged and committed on engine
  // 0, then copied to the others by a readback and a commit
  task automatic text_rule_everywhere(output int index, input content_t contents [CONTENTS], input int count);
    rule_word_t word;
    index = free_common_index();
    word = compile_rule(contents, count, 1);
    for (int e = 0; e < ENGINES; e++) begin
      rule_contents[e * 256 + index] = contents;
      rule_count[e * 256 + index] = count;
    end
    load_rule(index, word);
    for (int e = 1; e < ENGINES; e++) begin
      ahb_write(REG_READBACK, 32'(index));
      version_begins(e * 256 + index, word);
      ahb_write(REG_COMMIT, 32'(e * 256 + index));
      version_ends(e * 256 + index);
    end
  endtask

  // A directed packet on every engine. Engines 0 to 2 run the rule under
  // test in every slot, from window starts 0, 1 and 2; engine 3 runs it
  // between the next two rules of the list.
  function automatic void directed_packet(string text, int rules [$], int n);
    int p;
    p = new_packet(text.len(), 2);
    place_text(p, 0, text);
    for (int e = 0; e < ENGINES; e++) begin
      for (int j = 0; j < SLOTS; j++) begin
        int pick;
        int start;
        pick = (e < ENGINES - 1) ? rules[n] : rules[(n + j) % rules.size()];
        start = (e < ENGINES - 1 && j < text.len()) ? j : 0;
        void'(add_candidate(p, e * 256 + pick, start, text.len() - start, e == ENGINES - 1 && j == SLOTS - 1));
      end
    end
    send_packet(p);
  endfunction

  // Every position of a 32-byte rule broken once, at each lane alignment,
  // in every slot. Each packet ends with the one true copy, so a verdict
  // that is not MATCH at the packet's last byte shows the fault.
  task automatic position_sweep();
    content_t contents [CONTENTS];
    string text;
    string pattern;
    int index;
    text = "kqXv3zHjwTbN7yRgMpLd0sFcAe2uYiOx";
    for (int k = 0; k < CONTENTS; k++) begin
      contents[k] = text_content(text.substr(8 * k, 8 * k + 7), 0, (k == 0) ? 2047 : 0, 1);
    end
    // Position 13 is a wildcard, so it gets no broken copy
    contents[1].wild[5] = 1;
    text_rule_everywhere(index, contents, CONTENTS);
    for (int shift = 0; shift < LANES; shift++) begin
      int p;
      int at;
      p = new_packet(1200, 2);
      at = shift;
      for (int i = 0; i < POSITIONS; i++) begin
        if (i == 13) begin
          continue;
        end
        pattern = text;
        pattern[i] = pattern[i] ^ 8'h01;
        place_text(p, at, pattern);
        at += POSITIONS + 1 + i % 3;
      end
      pattern = text;
      for (int i = 0; i < POSITIONS; i++) begin
        if (is_letter(pattern[i]) && i % 2 == 1) begin
          pattern[i] = pattern[i] ^ 8'h20;
        end
      end
      pattern[13] = "#";
      packet_length[p] = at + POSITIONS;
      packet_beats[p] = beats_of(packet_length[p]);
      place_text(p, at, pattern);
      if (candidate_outcome(current_rule(index), packet_data[p], packet_length[p], 0, 2047) !=
          {VD_MATCH, 11'(packet_length[p] - 1)}) begin
        fail("position sweep: the model does not match at the packet's end only");
      end
      for (int e = 0; e < ENGINES; e++) begin
        for (int j = 0; j < SLOTS; j++) begin
          void'(add_candidate(p, e * 256 + index, j, 2047, e == ENGINES - 1 && j == SLOTS - 1));
        end
      end
      send_packet(p);
    end
  endtask

  function automatic void place_text(int p, int at, string text);
    for (int j = 0; j < text.len(); j++) begin
      packet_data[p][at + j] = text[j];
    end
  endfunction

  // Earlier contents that match more than once, limits that cannot be met,
  // and four contents that each need a pending interval
  task automatic repeated_contents();
    content_t contents [CONTENTS];
    int limits [9][2];
    int rules [$];
    int index;
    limits = '{'{4, 8}, '{8, 9}, '{0, 0}, '{3, 3}, '{1, 2}, '{4, 4}, '{7, 7}, '{6, 3}, '{70, 75}};
    for (int n = 0; n < 9; n++) begin
      contents[0] = text_content((n < 5 || n > 6) ? "AB" : "B", 0, 2047, 0);
      contents[1] = text_content((n < 5 || n > 6) ? "CD" : "C", limits[n][0], limits[n][1], 0);
      text_rule_everywhere(index, contents, 2);
      rules.push_back(index);
    end
    contents[0] = text_content("ab", 5, 2, 0);
    contents[1] = text_content("c", 0, 2047, 0);
    text_rule_everywhere(index, contents, 2);
    rules.push_back(index);
    contents[0] = text_content("a", 0, 2047, 0);
    contents[1] = text_content("b", 8, 12, 0);
    contents[2] = text_content("c", 9, 20, 0);
    contents[3] = text_content("dd", 10, 10, 0);
    text_rule_everywhere(index, contents, 4);
    rules.push_back(index);

    directed_packet("ABxxABxxABxxCD", rules, 0);
    directed_packet("ABxABxABxxxxxxxxCD", rules, 1);
    directed_packet("..........AB.ABCD.....", rules, 2);
    directed_packet("..........AB.ABCD.....", rules, 3);
    directed_packet("..........AB.ABCD.....", rules, 4);
    directed_packet("..........AB.AB..CD...", rules, 3);
    directed_packet("..........AB.AB.AB..CD...", rules, 4);
    directed_packet("BxBxBxxxxC..", rules, 5);
    directed_packet("BxBxBxxxxxxxC...", rules, 6);
    directed_packet("BxBxxxxxxxxC", rules, 6);
    directed_packet("ABxxxxCD..ABxxxCD..ABxxCD..ABxxxxxxCD", rules, 7);
    directed_packet({"AB", {69{"."}}, "CD....AB", {70{"."}}, "CD..AB", {76{"."}}, "CD"}, rules, 8);
    directed_packet({"AB", {76{"."}}, "CD"}, rules, 8);
    directed_packet({"AB", {75{"."}}, "CD"}, rules, 8);
    directed_packet("..ab..c.abc.....ab...c", rules, 9);
    directed_packet("a.a.........b.................c..........dd.....", rules, 10);
    directed_packet("aaa.a.......b.b.b..............c.c........dd.....", rules, 10);
  endtask

  // An end in one lane opening the next content in a later lane of the same cycle
  task automatic lane_cases();
    content_t contents [CONTENTS];
    int rules [$];
    for (int j = 0; j < LANES; j++) begin
      int three;
      int two;
      contents[0] = text_content("x", 8 + j, 8 + j, 0);
      contents[1] = text_content("y", 0, 0, 0);
      contents[2] = text_content("z", 0, 0, 0);
      text_rule_everywhere(three, contents, 3);
      contents[1] = text_content("yy", 1, 1, 1);
      text_rule_everywhere(two, contents, 2);
      rules.push_back(three);
      rules.push_back(two);
    end
    for (int j = 0; j < LANES; j++) begin
      string text;
      string first;
      string second;
      text = {32{"."}};
      first = "xyz";
      second = "xyY";
      for (int k = 0; k < 3; k++) begin
        text[8 + j + k] = first[k];
        text[14 + j + k] = second[k];
      end
      directed_packet(text, rules, 2 * j);
    end
  endtask

  // Rule of single-letter contents "a" to "c" for contents 0 to k - 1, and
  // "x" for content k with the given limits
  task automatic letter_rule(output int index, input int k, input int distance, input int within_limit);
    content_t contents [CONTENTS];
    string letters;
    letters = "abcd";
    for (int m = 0; m < k; m++) begin
      contents[m] = text_content(letters.substr(m, m), 0, 2047, 0);
    end
    contents[k] = text_content("x", distance, within_limit, 0);
    text_rule_everywhere(index, contents, k + 1);
  endtask

  // The letters of contents 0 to k - 2 from byte 4, content k - 1 at the
  // given ends and "x" at the given starts, checked by every slot of every
  // engine. The model must give the expected code (-1: any but MATCH).
  function automatic void entry_packet(int index, int k, int ends [$], int starts [$], int expected);
    string letters;
    int p;
    int length;
    outcome_t want;
    letters = "abcd";
    length = 0;
    foreach (ends[n]) begin
      length = (ends[n] + 6 > length) ? ends[n] + 6 : length;
    end
    foreach (starts[n]) begin
      length = (starts[n] + 6 > length) ? starts[n] + 6 : length;
    end
    p = new_packet(length, 2);
    for (int i = 0; i < MAX_PACKET_BYTES; i++) begin
      packet_data[p][i] = ".";
    end
    for (int m = 0; m < k - 1; m++) begin
      packet_data[p][4 + m] = letters[m];
    end
    foreach (ends[n]) begin
      packet_data[p][ends[n]] = letters[k - 1];
    end
    foreach (starts[n]) begin
      packet_data[p][starts[n]] = "x";
    end
    want = candidate_outcome(current_rule(index), packet_data[p], length, 0, length);
    if ((expected < 0) ? (want.code == VD_MATCH) : (want.code != 3'(expected))) begin
      fail($sformatf("entry case of content %0d, ends %p, starts %p: the model gives code %0d", k, ends, starts, want.code));
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int j = 0; j < SLOTS; j++) begin
        void'(add_candidate(p, e * 256 + index, j, length - j, e == ENGINES - 1 && j == SLOTS - 1));
      end
    end
    send_packet(p);
  endfunction

  // Three ends of content k - 1 at e0, e1 and e2 = e1 + gap. The first two
  // are too far apart to touch, so each takes an entry, and both entries are
  // still pending when the third end arrives. With a span (within less
  // distance) of 10 the third end touches the second's interval for every
  // gap of 1 to 11 and extends it, and the verdict is NO_MATCH. With a span
  // of 0 it touches for no gap of 2 to 12, so it is dropped and the verdict
  // is UNDECIDED. The gaps and the four alignments of e1 reach every touch
  // flag of the slot, for contents 1 to 3, in every slot of every engine.
  task automatic touch_cases();
    for (int k = 1; k < CONTENTS; k++) begin
      for (int span = 10; span >= 0; span -= 10) begin
        int index;
        letter_rule(index, k, 24, 24 + span);
        for (int gap = (span > 0) ? 1 : 2; gap <= ((span > 0) ? span + 1 : 12); gap++) begin
          for (int align = 0; align < LANES; align++) begin
            int ends [$];
            int none [$];
            int second;
            second = 12 + span + 3;
            second += (LANES + align - second % LANES) % LANES;
            ends = '{12, second, second + gap};
            entry_packet(index, k, ends, none, (gap <= span + 1) ? VD_NO_MATCH : VD_UNDECIDED);
          end
        end
      end
    end
  endtask

  task automatic test_match();
    int packets;
    packets = 60;
    if ($value$plusargs("packets=%d", packets)) begin
    end
    cycle_limit = 150000;
    beat_gap_percent = 10;
    cand_gap_percent = 10;
    vd_ready_percent = 85;
    setup_rules(4);
    for (int n = 0; n < packets; n++) begin
      random_packet(random_length(), 1, 7, 10);
    end
    wait_idle(60000, "random matching, first rule set");
    check_counters("first rule set");

    // Second rule set, the first one still loaded but unused
    setup_rules(3);
    for (int n = 0; n < packets / 2; n++) begin
      random_packet(random_length(), 1, 7, 10);
    end
    wait_idle(60000, "random matching, second rule set");
    check_counters("second rule set");
  endtask

  //--------------------------------------------------------------------
  // Register access

  // Called just after an hclk edge, like every direct drive of the bus
  task automatic ahb_idle_transfer(input int kind);
    hsel = 1'b1;
    htrans = 2'(kind);
    haddr = 17'(REG_STAGE);
    hwrite = 1'b1;
    hsize = 3'd2;
    hclk_edge();
    hsel = 1'b0;
    htrans = 2'b00;
    hclk_edge();
    if (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0) begin
      fail($sformatf("htrans %0d with hsel: hreadyout %b hresp %b, expected OKAY without wait", kind,
                     sampled_hreadyout, sampled_hresp));
    end
  endtask

  // Write then read in back-to-back address phases
  task automatic ahb_pipelined(int address, logic [31:0] data);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 17'(address);
    hwrite = 1'b1;
    hsize = 3'd2;
    do hclk_edge(); while (sampled_hreadyout !== 1'b1);
    hwrite = 1'b0;
    hwdata = data;
    do hclk_edge(); while (sampled_hreadyout !== 1'b1);
    if (sampled_hresp !== 1'b0) begin
      fail("pipelined write answered ERROR");
    end
    hsel = 1'b0;
    htrans = 2'b00;
    do hclk_edge(); while (sampled_hreadyout !== 1'b1);
    if (sampled_hresp !== 1'b0 || sampled_hrdata !== data) begin
      fail($sformatf("read in the last data cycle of a write: hresp %b data 0x%0h, expected 0x%0h",
                     sampled_hresp, sampled_hrdata, data));
    end
    @(posedge hclk);
    ahb_expect(address, data, "staging word after a write followed at once by a read");
  endtask

  task automatic ahb_sized(int address, int size, bit write);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_request(write, address, 32'hDEAD_0000 | 32'(size), size, data, error, aborted);
    if (!error) begin
      fail($sformatf("%s of size %0d at 0x%0h answered OKAY, expected ERROR", write ? "write" : "read", size, address));
    end
  endtask

  task automatic rewrite_words(int rule, output rule_word_t first, output rule_word_t second);
    content_t contents [CONTENTS];
    contents[0] = text_content("Rule7_OldWordAaa", 0, 2047, 0);
    contents[1] = text_content("SecondOldContent", 0, 4, 0);
    first = compile_rule(contents, 2, 1);
    rule_contents[rule] = contents;
    rule_count[rule] = 2;
    contents[0] = text_content("newW", 0, 2047, 1);
    contents[1] = text_content("ord_for_the", 0, 0, 0);
    contents[2] = text_content("rule7", 2, 6, 1);
    contents[3] = text_content("zz", 0, 9, 0);
    second = compile_rule(contents, 4, 1);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] last_value [8];
    rule_word_t first;
    rule_word_t second;
    int rule;
    cycle_limit = 150000;
    beat_gap_percent = 15;
    cand_gap_percent = 15;
    vd_ready_percent = 80;
    setup_rules(3);

    // Readback of one rule per engine
    for (int e = 0; e < ENGINES; e++) begin
      check_readback(engine_rules[e][main_random.below(engine_rule_count[e])]);
    end

    // Partial staging: STATUS shows the words, the commit is refused
    rule = engine_rules[1][0];
    load_rule(rule, current_rule(rule));
    ahb_write(REG_STAGE + 4 * 0, 32'h1111_0000);
    ahb_write(REG_STAGE + 4 * 5, 32'h5555_0000);
    ahb_write(REG_STAGE + 4 * 15, 32'hFFFF_0000);
    ahb_expect(REG_STATUS, 32'h0000_8021, "STATUS after three staging writes");
    ahb_write(REG_COMMIT, 32'(rule), 1);
    check_readback(rule);
    $display("rve_tb: staging, commit and readback done at %0t", $realtime);

    // Unsupported accesses, and nothing written by them
    ahb_sized(REG_STAGE + 8, 0, 1);
    ahb_sized(REG_STAGE + 8, 1, 1);
    ahb_sized(REG_STAGE + 8, 3, 1);
    ahb_sized(REG_STATUS, 1, 0);
    ahb_write(REG_STAGE + 2, 32'h0BAD_0002, 1);
    ahb_write(REG_STAGE + 9, 32'h0BAD_0009, 1);
    ahb_read(REG_STATUS + 1, value, 1);
    ahb_read(REG_COMMIT + 3, value, 1);
    foreach (unmapped[n]) begin
      ahb_read(unmapped[n], value, 1);
      ahb_write(unmapped[n], 32'h0BAD_F00D, 1);
    end
    ahb_write(REG_STATUS, 32'h0, 1);
    ahb_write(REG_LAT_MAX, 32'h0, 1);
    ahb_write(REG_PASSES + 16 * 2, 32'h0, 1);
    ahb_write(REG_BEATS, 32'h0, 1);
    ahb_write(REG_UNDECIDED, 32'h0, 1);
    ahb_expect(REG_COMMIT, 32'h0, "COMMIT reads 0");
    ahb_expect(REG_READBACK, 32'h0, "READBACK reads 0");
    ahb_expect(REG_CONTROL, 32'h0, "CONTROL reads 0");
    for (int n = 0; n < 16; n++) begin
      ahb_expect(REG_STAGE + 4 * n, stage_model[n], "staging word after refused accesses");
    end

    // IDLE and BUSY with hsel, a write with hsel low, back-to-back phases
    hclk_edge();
    ahb_idle_transfer(0);
    ahb_idle_transfer(1);
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 17'(REG_STAGE + 12);
    hsize = 3'd2;
    hclk_edge();
    htrans = 2'b00;
    hwdata = 32'h0BAD_5E1;
    @(posedge hclk);
    ahb_expect(REG_STAGE + 12, stage_model[3], "staging word after a write with hsel low");
    ahb_pipelined(REG_STAGE + 16, 32'hA5A5_0004);
    stage_model[4] = 32'hA5A5_0004;
    ahb_pipelined(REG_STAGE + 20, 32'h5A5A_0005);
    stage_model[5] = 32'h5A5A_0005;

    // Counters while traffic runs
    for (int n = 0; n < 30; n++) begin
      random_packet(random_length(), 1, 6, 10);
    end
    for (int n = 0; n < 8; n++) begin
      last_value[n] = 0;
    end
    for (int round = 0; round < 12; round++) begin
      int registers [8];
      registers = '{REG_PACKETS, REG_BEATS, REG_CANDIDATES, REG_VERDICTS, REG_VERDICTS + 16,
                    REG_VERDICTS + 32, REG_VERDICTS + 48, REG_PASSES};
      for (int n = 0; n < 8; n++) begin
        ahb_read(registers[n], value);
        if (value < last_value[n]) begin
          fail($sformatf("counter 0x%0h went back from %0d to %0d", registers[n], last_value[n], value));
        end
        last_value[n] = value;
      end
    end
    wait_idle(60000, "counters under traffic");
    check_counters("after traffic");
    ahb_write(REG_CONTROL, 32'h1);
    clear_expected_counters();
    check_counters("after a counter clear");
    ahb_write(REG_CONTROL, 32'h2);
    measured_latency = (measured_latency >= 0) ? 0 : -1;
    ahb_expect(REG_LAT_MAX, 32'h0, "LAT_MAX after a clear");

    // Rule rewritten between two words while passes fetch it
    rule = 256 + free_index(1);
    rewrite_words(rule, first, second);
    load_rule(rule, first);
    for (int n = 0; n < 36; n++) begin
      int p;
      p = new_packet(main_random.between(300, 1200), 0);
      place_text(p, 40, "Rule7_OldWordAaaSecondOldContent");
      place_text(p, 120, "NEWWord_for_the");
      place_text(p, 137, "RULE7zz");
      void'(add_candidate(p, rule, 0, 4095, 0));
      void'(add_candidate(p, engine_rules[main_random.below(ENGINES)][0], 0, 4095, 1));
      send_packet(p);
    end
    for (int n = 0; n < 10; n++) begin
      load_rule(rule, (n % 2 == 0) ? second : first, 1);
    end
    wait_idle(60000, "rule rewrites");
    check_readback(rule);
    check_counters("after rule rewrites");

    blocked_payload();
    check_counters("after test mode");
  endtask

  //--------------------------------------------------------------------
  // Core reset alone, with the pre-filter still sending

  task automatic after_core_reset_access(string when);
    logic [31:0] value;
    bit error;
    bit aborted;
    int tries;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (RESET_EXIT + 1) @(posedge clk);
    @(posedge hclk);
    tries = 0;
    do begin
      ahb_request(0, REG_STATUS, 0, 2, value, error, aborted);
      tries++;
    end while (error && tries < 6);
    if (error) begin
      fail($sformatf("%s: AHB still answers ERROR %0d accesses after the core reset", when, tries));
    end else if (value !== 32'h0) begin
      fail($sformatf("%s: STATUS 0x%0h after a core reset, expected 0", when, value));
    end
    $display("rve_tb: %s: first AHB access after the core reset %s, OKAY after %0d", when,
             (tries == 1) ? "OKAY" : "ERROR", tries);
  endtask

  // The bridge sees the core reset through two flip-flops, so a response
  // within 3 hclk cycles of the reset's start may still be OKAY
  task automatic access_cut_by_core_reset(int delay);
    logic [31:0] value;
    bit error;
    bit aborted;
    int id;
    realtime fall_time;
    realtime start_time;
    realtime done_time;
    id = ahb_issued + 1;
    fork
      begin
        ahb_request(0, REG_STATUS, 0, 2, value, error, aborted);
        done_time = $realtime;
      end
      begin
        wait (ahb_started >= id);
        repeat (delay) @(posedge hclk);
        core_reset_pulse(20);
      end
      begin
        wait (rst_n === 1'b0);
        fall_time = $realtime;
      end
    join
    // Both times were taken just after a clock edge
    start_time = fall_time - DRIVE_NS + RESET_ENTRY * 2.0 * clk_half_ns;
    if (!error && done_time - DRIVE_NS > start_time + 3.0 * 2.0 * hclk_half_ns) begin
      fail($sformatf("AHB read open when the core reset started %0d hclk cycles into it answered OKAY", delay));
    end
    $display("rve_tb: core reset %0d hclk cycles into a read: %s, reset from %0t, response at %0t", delay,
             error ? "ERROR" : "OKAY", start_time, done_time - DRIVE_NS);
    repeat (RESET_EXIT + 4) @(posedge clk);
    repeat (4) @(posedge hclk);
  endtask

  task automatic check_resumed(string when);
    repeat (12) @(posedge clk);
    $display("rve_tb: %s: first beat at edge %0d, first candidate at edge %0d after rst_n rose", when,
             first_beat_after_reset, first_cand_after_reset);
  endtask

  task automatic test_core_reset();
    int stale_before;
    logic [31:0] value;
    bit error;
    bit aborted;
    cycle_limit = 150000;
    beat_gap_percent = 20;
    cand_gap_percent = 40;
    vd_ready_percent = 80;
    setup_rules(3);

    // Mid-packet: later beats dropped until a SOP, stale candidates retired
    for (int n = 0; n < 30; n++) begin
      random_packet(main_random.between(100, 900), 1, 5, 10);
    end
    repeat (200) @(posedge clk);
    // Candidates of the packet in progress held back, so that they reach
    // the block only after the reset
    while (!(beat_packet >= 0 && beat_index == 0 && packet_beats[beat_packet] >= 8)) begin
      @(posedge clk);
    end
    cand_paused = 1;
    while (!(beat_packet >= 0 && beat_index >= 3)) begin
      @(posedge clk);
    end
    fork
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        cand_paused = 0;
      end
      core_reset_pulse(main_random.between(16, 40));
      after_core_reset_access("mid-packet reset");
    join
    check_resumed("mid-packet reset");
    wait_idle(60000, "traffic after a mid-packet reset");
    check_counters("after a mid-packet reset");
    if (exp_dropped == 0) begin
      fail("mid-packet reset: no beat was dropped");
    end
    if (exp_stale == 0) begin
      fail("mid-packet reset: no STALE verdict");
    end

    // Between packets, a SOP waiting as the reset ends
    repeat (20) @(posedge clk);
    fork
      core_reset_pulse(30);
      begin
        repeat (10) @(posedge clk);
        for (int n = 0; n < 20; n++) begin
          random_packet(main_random.between(16, 600), 1, 5, 10);
        end
      end
      after_core_reset_access("reset between packets");
    join
    check_resumed("reset between packets");

    // A random time in traffic
    repeat (main_random.between(100, 900)) @(posedge clk);
    core_reset_pulse(main_random.between(16, 30));
    check_resumed("reset at a random time");
    wait_idle(60000, "traffic after resets");

    // AHB accesses open when the core reset starts
    for (int delay = 0; delay < 4; delay++) begin
      access_cut_by_core_reset(delay);
    end

    // Staging cut by a long reset, AHB refused during it
    for (int n = 0; n < 6; n++) begin
      ahb_write(REG_STAGE + 4 * n, 32'h7000_0000 | 32'(n));
    end
    fork
      core_reset_pulse(400);
      begin
        repeat (40) @(posedge clk);
        @(posedge hclk);
        ahb_request(0, REG_STATUS, 0, 2, value, error, aborted);
        if (!error) begin
          fail("AHB read during a core reset answered OKAY");
        end
        ahb_request(1, REG_STAGE + 24, 32'h7000_0006, 2, value, error, aborted);
        if (!error) begin
          fail("AHB write during a core reset answered OKAY");
        end
      end
      after_core_reset_access("long reset");
    join
    ahb_write(REG_STAGE + 4 * 6, 32'h7000_0006);
    ahb_expect(REG_STATUS, 32'h0000_0040, "STATUS after a core reset between staging writes");
    ahb_write(REG_COMMIT, 32'(engine_rules[0][0]), 1);

    for (int n = 0; n < 15; n++) begin
      random_packet(random_length(), 1, 5, 10);
    end
    wait_idle(60000, "traffic after the long reset");
    check_counters("end of the core reset test");
    for (int e = 0; e < ENGINES; e++) begin
      check_readback(engine_rules[e][0]);
    end
  endtask

  //--------------------------------------------------------------------
  // Fabric reset alone, with traffic running

  task automatic fabric_reset_during(int delay, bit write, int address, logic [31:0] data);
    logic [31:0] value;
    bit error;
    bit aborted;
    int id;
    id = ahb_issued + 1;
    fork
      ahb_request(write, address, data, 2, value, error, aborted);
      begin
        wait (ahb_started >= id);
        repeat (delay) @(posedge hclk);
        #(DRIVE_NS);
        hresetn = 1'b0;
      end
    join
    $display("rve_tb: fabric reset %0d hclk cycles into a %s: transfer %s", delay, write ? "write" : "read",
             aborted ? "cut" : "completed first");
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (ahb_random.between(4, 8)) @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;

    // The caller's next request is driven after the fourth edge, so that
    // its address phase falls in the first cycle out of reset
    repeat (4) @(posedge hclk);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    int verdicts_before;
    bit same_first;
    bit same_second;
    rule_word_t first;
    rule_word_t second;
    int rule;
    cycle_limit = 150000;
    beat_gap_percent = 10;
    cand_gap_percent = 10;
    vd_ready_percent = 90;
    setup_rules(3);
    for (int n = 0; n < 16; n++) begin
      stage_model[n] = 32'hC0DE_0000 | 32'(n);
      ahb_write(REG_STAGE + 4 * n, stage_model[n]);
    end
    for (int n = 0; n < 50; n++) begin
      random_packet(main_random.between(100, 1500), 1, 5, 10);
    end

    // A write or read cut at each point of its handshake
    for (int delay = 0; delay < 10; delay++) begin
      int target;
      int other;
      bit write;
      target = delay;
      other = (delay + 7) % 16;
      write = (delay % 3) != 2;
      verdicts_before = total_verdicts;
      fabric_reset_during(delay, write, REG_STAGE + 4 * target, 32'hF00D_0000 | 32'(delay));
      ahb_expect(REG_STAGE + 4 * other, stage_model[other], $sformatf("first access after fabric reset %0d", delay));
      ahb_read(REG_STAGE + 4 * target, value);
      if (value !== stage_model[target] && !(write && value === (32'hF00D_0000 | 32'(delay)))) begin
        fail($sformatf("staging word %0d after a cut write: 0x%0h", target, value));
      end
      stage_model[target] = value;
      ahb_write(REG_STAGE + 4 * other, 32'hBEEF_0000 | 32'(delay));
      stage_model[other] = 32'hBEEF_0000 | 32'(delay);
      ahb_expect(REG_STAGE + 4 * other, stage_model[other], "write after a fabric reset");
    end

    // A commit cut by the reset completes in the core or not at all
    rule = 2 * 256 + free_index(2);
    rewrite_words(rule, first, second);
    load_rule(rule, first);
    for (int n = 0; n < 16; n++) begin
      ahb_write(REG_STAGE + 4 * n, second[32 * n +: 32]);
    end
    version_begins(rule, second);
    fabric_reset_during(3, 1, REG_COMMIT, 32'(rule));
    ahb_write(REG_READBACK, 32'(rule));
    version_ends(rule);
    same_first = 1;
    same_second = 1;
    for (int n = 0; n < 16; n++) begin
      ahb_read(REG_STAGE + 4 * n, value);
      same_first &= (value === first[32 * n +: 32]);
      same_second &= (value === second[32 * n +: 32]);
    end
    if (!same_first && !same_second) begin
      fail("rule torn by a commit cut with a fabric reset");
    end
    if (!same_second) begin
      rule_versions[rule]--;
      rule_until[rule][(rule_versions[rule] - 1) % VERSIONS] = NEVER;
    end
    $display("rve_tb: commit cut by a fabric reset %s", same_second ? "completed" : "was not taken");
    check_readback(rule);
    if (total_verdicts == verdicts_before && beat_queue.size() > 0) begin
      fail("no verdict while the fabric was reset");
    end
    wait_idle(80000, "traffic across fabric resets");
    check_counters("end of the fabric reset test");
  endtask

  //--------------------------------------------------------------------
  // Back-pressure on every channel

  task automatic test_backpressure();
    cycle_limit = 200000;
    beat_gap_percent = 45;
    cand_gap_percent = 45;
    vd_ready_percent = 50;
    vd_stall_percent = 1;
    setup_rules(SLOTS + 1);
    for (int n = 0; n < 60; n++) begin
      random_packet(random_length(), 1, 8, 10);
    end
    wait_idle(150000, "back-pressure");
    check_counters("back-pressure");

    // Verdict port stalls on a full verdict stream, then ready falling as
    // each verdict is offered
    beat_gap_percent = 0;
    cand_gap_percent = 0;
    vd_stall_percent = 0;
    stall_phase("one-cycle stalls", READY_BLIPS, 24, 1);
    stall_phase("long stalls", READY_LONG, 36, 0);
    stall_phase("ready toggling", READY_TOGGLE, 24, 1);
    cand_gap_percent = 60;
    stall_phase("ready low at each offer", READY_ON_OFFER, 24, 0);
    check_counters("verdict stalls");
  endtask

  // Packets of 20 to 120 bytes with SLOTS short windows on every engine and
  // a window past the end now and then, so that verdicts come faster than
  // one a cycle once the rings are full. Rules are distinct within a packet,
  // so a duplicated verdict finds no open candidate.
  function automatic void stall_packet();
    int p;
    int length;
    int picked [32];
    length = main_random.between(20, 120);
    p = new_packet(length, 1);
    for (int e = 0; e < ENGINES; e++) begin
      pick_rules(e, SLOTS + 1, picked);
      for (int n = 0; n < SLOTS + 1; n++) begin
        int start;
        if (n == SLOTS && !main_random.chance(25)) begin
          break;
        end
        start = (n == SLOTS) ? length + main_random.below(8) : main_random.below(length);
        if (n < SLOTS && main_random.chance(40)) begin
          void'(plant(p, picked[n], start, 0));
        end
        void'(add_candidate(p, picked[n], start, main_random.between(1, 12), 0));
      end
    end
    cand_last[cand_count - 1] = 1;
    send_packet(p);
  endfunction

  // One ready pattern over a run of stall packets. With prefill the rings
  // fill behind a held ready first, so that the stream runs at full rate
  // when the pattern starts. Every verdict of the phase must cross the port
  // exactly once.
  task automatic stall_phase(string name, int pattern, int packets, bit prefill);
    int first;
    int expected;
    int transfers;
    int offers;
    int refused;
    int low;
    int held;
    int start;
    first = cand_count;
    transfers = vd_transfers;
    offers = vd_offers;
    refused = vd_offers_refused;
    vd_hold = prefill;
    for (int n = 0; n < packets; n++) begin
      stall_packet();
    end
    if (prefill) begin
      repeat (400) @(posedge clk);
    end
    start = cycle;
    low = vd_ready_low_cycles;
    held = vd_held_cycles;
    vd_pattern_left = 0;
    vd_pattern = pattern;
    vd_hold = 0;
    wait_idle(20000, name);
    vd_pattern = READY_RANDOM;
    expected = 0;
    for (int c = first; c < cand_count; c++) begin
      expected += (cand_length[c] > 0) ? 1 : 0;
    end
    transfers = vd_transfers - transfers;
    $display("rve_tb: %s: %0d verdicts in %0d cycles, ready low %0d cycles, %0d of them with a verdict held, %0d of %0d offers met by a low ready",
             name, transfers, cycle - start, vd_ready_low_cycles - low, vd_held_cycles - held,
             vd_offers_refused - refused, vd_offers - offers);
    if (transfers != expected) begin
      fail($sformatf("%s: %0d verdicts crossed the port for %0d candidates", name, transfers, expected));
    end
    if (vd_held_cycles == held) begin
      fail($sformatf("%s: no verdict was held by a low vd_ready", name));
    end
    if (pattern == READY_ON_OFFER && vd_offers_refused == refused) begin
      fail($sformatf("%s: vd_ready never fell as a verdict was offered", name));
    end
  endtask

  //--------------------------------------------------------------------
  // Pass scheduling: back-to-back passes, engines not sorted, verdicts at
  // their window ends, packets without hits

  task automatic test_passes();
    int first;
    int times [$];
    int intervals [$];
    int ring_packets [4];
    int pass_candidates [SLOTS];
    int ends [4];
    int p;
    cycle_limit = 100000;
    vd_ready_percent = 100;
    setup_rules(SLOTS);

    // Back-to-back full passes on one engine
    first = packet_count;
    for (int n = 0; n < 6; n++) begin
      void'(full_pass_packet(1, 1500, SLOTS));
    end
    wait_idle(20000, "back-to-back passes");
    for (int n = first; n < packet_count; n++) begin
      times.push_back(first_verdict_cycle(n));
    end
    for (int n = 3; n < times.size(); n++) begin
      intervals.push_back(times[n] - times[n - 1]);
      if (times[n] - times[n - 1] > 383) begin
        fail($sformatf("passes %0d cycles apart on one engine, limit 383", times[n] - times[n - 1]));
      end
    end
    $display("FIGURE pass_cycles %0d", median(intervals));

    // Three packets for engine 0 queued ahead of one for engine 2
    for (int n = 0; n < 3; n++) begin
      ring_packets[n] = full_pass_packet(0, 1500, SLOTS);
    end
    ring_packets[3] = full_pass_packet(2, 1500, 1);
    wait_idle(20000, "engine 0 ahead of engine 2");
    if (first_verdict_cycle(ring_packets[3]) >= first_verdict_cycle(ring_packets[1])) begin
      fail($sformatf("engine 2 verdict at %0d waited for engine 0's second pass at %0d",
                     first_verdict_cycle(ring_packets[3]), first_verdict_cycle(ring_packets[1])));
    end

    position_sweep();

    // Mixed window ends in one pass, then ends in one group
    mixed_ends(3, '{100, 1500, 700, 60}, '{0, 0, 0, 40});
    mixed_ends(0, '{700, 699, 1500, 698}, '{0, 0, 0, 0});
    mixed_ends(1, '{1500, 1500, 1500, 1500}, '{0, 4, 8, 12});
    mixed_ends(2, '{60, 1500, 59, 700}, '{0, 0, 0, 0});

    // More than 16 packets in a row without hits, then mixed
    for (int n = 0; n < 20; n++) begin
      p = new_packet(main_random.between(1, 300), 0);
      void'(add_candidate(p, engine_rules[main_random.below(ENGINES)][0], 0, 0, 1));
      send_packet(p);
    end
    for (int n = 0; n < 24; n++) begin
      if (n % 2 == 0) begin
        p = new_packet(main_random.between(1, 300), 0);
        void'(add_candidate(p, engine_rules[main_random.below(ENGINES)][0], 0, 0, 1));
        send_packet(p);
      end else begin
        random_packet(main_random.between(16, 300), 1, 4, 0);
      end
    end
    wait_idle(30000, "packets without hits");
    print_latency();
    rotation_check();
    check_counters("passes");
    backlog_cases();
  endtask

  // One pass of SLOTS candidates on one engine with the given window ends;
  // each verdict leaves at its own window end
  task automatic mixed_ends(int e, int stops [4], int starts [4]);
    int p;
    int picked [32];
    int cands [SLOTS];
    int order [SLOTS];
    int lag_low;
    int lag_high;
    p = new_packet(1600, 0);
    pick_rules(e, SLOTS, picked);
    for (int n = 0; n < SLOTS; n++) begin
      cands[n] = add_candidate(p, picked[n], starts[n % 4], stops[n % 4] - starts[n % 4], n == SLOTS - 1);
      order[n] = cands[n];
    end
    send_packet(p);
    wait_idle(5000, "mixed window ends");
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = a + 1; b < SLOTS; b++) begin
        if (cand_verdict_cycle[order[b]] < cand_verdict_cycle[order[a]]) begin
          int t;
          t = order[a];
          order[a] = order[b];
          order[b] = t;
        end
      end
    end
    // Each verdict at its own window end: the lag behind the last byte's
    // group differs only by the queueing of verdicts that end together
    lag_low = NEVER;
    lag_high = -NEVER;
    for (int n = 0; n < SLOTS; n++) begin
      int lag;
      lag = cand_verdict_cycle[order[n]] - (window_stop(cand_start[order[n]], cand_length[order[n]], 1600) - 1) / LANES;
      lag_low = (lag < lag_low) ? lag : lag_low;
      lag_high = (lag > lag_high) ? lag : lag_high;
      $display("rve_tb: window end %0d verdict at cycle %0d", window_stop(cand_start[order[n]], cand_length[order[n]], 1600),
               cand_verdict_cycle[order[n]]);
    end
    if (lag_high - lag_low > SLOTS - 1) begin
      fail($sformatf("verdicts of one pass not at their window ends: lag behind the last group varies by %0d cycles",
                     lag_high - lag_low));
    end
  endtask

  //--------------------------------------------------------------------
  // Corner cases of slots, windows and packets

  task automatic test_corner();
    int p;
    int long_packet;
    int rule;
    int picked [32];
    int stalled;
    int moved;
    content_t contents [CONTENTS];
    cycle_limit = 150000;
    vd_ready_percent = 90;
    setup_rules(SLOTS);

    // Repeated contents and ends that open starts within one group
    repeated_contents();
    lane_cases();
    touch_cases();
    wait_idle(20000, "directed matching cases");

    // A one-beat packet waits in the skid for its slot while its only
    // candidate arrives
    long_packet = full_pass_packet(0, 2048, SLOTS);
    for (int n = 0; n < 15; n++) begin
      p = new_packet(main_random.between(1, 16), 0);
      void'(add_candidate(p, engine_rules[1][0], 0, 0, 1));
      send_packet(p);
    end
    p = new_packet(10, 0);
    rule = engine_rules[1][1];
    void'(plant(p, rule, 0, 0));
    void'(add_candidate(p, rule, 0, 10, 1));
    send_packet(p);
    for (int n = 0; n < 3; n++) begin
      random_packet(main_random.between(16, 200), 2, 2, 0);
    end
    wait_idle(10000, "one-beat packet behind a busy slot");

    // More candidates for one engine than ring and skid hold, before the
    // EOP. Each rule is asked three times over one window, so that the
    // three verdicts are alike and their order does not matter.
    while (engine_rule_count[2] < 8) begin
      add_engine_rule(2);
    end
    beat_gap_percent = 70;
    p = new_packet(2048, 1);
    pick_rules(2, 8, picked);
    for (int n = 0; n < 8; n++) begin
      int start;
      int length;
      start = main_random.below(2048);
      length = main_random.between(1, 2048 - start);
      void'(plant(p, picked[n], start, 0));
      for (int copy = 0; copy < 3; copy++) begin
        void'(add_candidate(p, picked[n], start, length, n == 7 && copy == 2));
      end
    end
    send_packet(p);
    stalled = 0;
    moved = 0;
    while (beat_packet >= 0 || beat_queue.size() > 0) begin
      @(posedge clk);
      if (sampled_cand_ready === 1'b0 && pf_cand_valid) begin
        stalled++;
        if (pf_beat_valid && sampled_beat_ready === 1'b1) begin
          moved++;
        end
      end
    end
    wait_idle(20000, "candidates ahead of the EOP");
    $display("rve_tb: candidate channel full for %0d cycles, %0d beats taken meanwhile", stalled, moved);
    if (stalled == 0 || moved == 0) begin
      fail("candidate channel never filled while beats flowed");
    end
    beat_gap_percent = 5;

    // Windows past the end and stale bytes of an earlier packet in the slot
    rule = engine_rules[3][0];
    p = new_packet(1500, 0);
    void'(plant(p, rule, 1200, 0));
    void'(add_candidate(p, rule, 0, 1500, 1));
    send_packet(p);
    for (int n = 0; n < 15; n++) begin
      int q;
      q = new_packet(main_random.between(1, 40), 0);
      void'(add_candidate(q, engine_rules[0][0], 0, 0, 1));
      send_packet(q);
    end
    p = new_packet(100, 0);
    for (int i = 100; i < MAX_PACKET_BYTES; i++) begin
      packet_data[p][i] = packet_data[p - 16][i];
    end
    void'(plant(p, rule, 97, 0));
    void'(plant(p, engine_rules[3][1], 1200, 0));
    void'(add_candidate(p, rule, 60, 2000, 0));
    void'(add_candidate(p, engine_rules[3][1], 0, 4095, 0));
    void'(add_candidate(p, engine_rules[3][2], 2047, 4095, 0));
    void'(add_candidate(p, engine_rules[2][0], 100, 1, 0));
    void'(add_candidate(p, engine_rules[2][1], 99, 1, 0));
    void'(add_candidate(p, engine_rules[2][2], 97, 0, 0));
    void'(add_candidate(p, engine_rules[1][0], 95, 4095, 1));
    send_packet(p);

    // Windows at the field limits of a full packet
    p = new_packet(2048, 0);
    void'(plant(p, engine_rules[0][1], 2048 - rule_span(engine_rules[0][1]), 0));
    void'(add_candidate(p, engine_rules[0][1], 0, 4095, 0));
    void'(add_candidate(p, engine_rules[0][2], 2047, 4095, 0));
    void'(add_candidate(p, engine_rules[1][1], 2040, 8, 0));
    void'(add_candidate(p, engine_rules[1][2], 0, 2048, 1));
    send_packet(p);

    // A rule without its valid bit
    rule = 2 * 256 + free_index(2);
    main_random.random_contents(contents, rule_count[rule]);
    make_text_rule(rule, contents, rule_count[rule], 0);
    p = new_packet(64, 1);
    void'(plant(p, rule, 5, 0));
    void'(add_candidate(p, rule, 0, 64, 0));
    void'(add_candidate(p, engine_rules[0][0], 0, 0, 0));
    void'(add_candidate(p, engine_rules[1][0], 3, 50, 1));
    send_packet(p);

    // A SOP while a packet is open closes it
    p = new_packet(80, 1);
    packet_no_eop[p] = 1;
    packet_beats[p] = 5;
    void'(plant(p, engine_rules[3][1], 70, 0));
    void'(add_candidate(p, engine_rules[3][1], 0, 4095, 0));
    void'(add_candidate(p, engine_rules[3][2], 60, 100, 1));
    send_packet(p);
    random_packet(200, 3, 3, 0);

    // Beats past 128 are dropped
    p = new_packet(2048, 0);
    packet_beats[p] = SLOT_BEATS + 2;
    void'(plant(p, engine_rules[0][0], 2040, 0));
    void'(add_candidate(p, engine_rules[0][0], 2000, 4095, 1));
    send_packet(p);
    random_packet(300, 3, 3, 0);
    wait_idle(30000, "window and packet corners");
    check_counters("corner cases");
  endtask

  function automatic int rule_span(int rule);
    int span;
    span = 0;
    for (int k = 0; k < rule_count[rule]; k++) begin
      span += rule_contents[rule][k].length + ((k > 0) ? rule_contents[rule][k].distance : 0);
    end
    return (span > 2048) ? 2048 : span;
  endfunction

  //--------------------------------------------------------------------
  // Pending intervals under dense traffic

  // Up to SLOTS candidates per engine over the dense or sparse alphabet,
  // with window ends in every lane, ends shared within a pass and short
  // windows that finish before longer ones of the same pass
  function automatic void dense_packet(int length, bit sparse);
    int p;
    int picked [32];
    int added;
    p = new_packet(length, sparse ? 4 : 3);
    added = 0;
    for (int e = 0; e < ENGINES; e++) begin
      int count;
      int last_stop;
      count = (sparse && main_random.chance(70)) ? SLOTS : main_random.below(SLOTS + 1);
      pick_rules(e, count, picked);
      last_stop = length;
      for (int n = 0; n < count; n++) begin
        int start;
        int stop;
        case (main_random.below(4))
          0: start = 0;
          1: start = main_random.below(8);
          2: start = main_random.below(length);
          default: start = main_random.below((length < 40) ? length : 40);
        endcase
        case (main_random.below(6))
          0: stop = length;
          1: stop = start + main_random.between(1, 8);
          2: stop = last_stop;
          3: stop = last_stop + main_random.between(-3, 3);
          default: stop = main_random.between(start + 1, length);
        endcase
        if (stop <= start) begin
          stop = start + 1;
        end
        if (stop > length) begin
          stop = length;
        end
        if (main_random.chance(20)) begin
          int at;
          bit off_limits;
          at = start + main_random.below(stop - start);
          off_limits = main_random.chance(30);
          void'(plant(p, picked[n], at, off_limits));
        end
        void'(add_candidate(p, picked[n], start, (stop == length && main_random.chance(30)) ? 4095 : stop - start, 0));
        last_stop = stop;
        added++;
      end
    end
    if (added == 0) begin
      void'(add_candidate(p, engine_rules[main_random.below(ENGINES)][0], 0, 0, 1));
    end else begin
      cand_last[cand_count - 1] = 1;
    end
    send_packet(p);
  endfunction

  // Segments of 32 bytes, each a short history of ends in a few lanes of
  // its first groups and later bytes that probe the intervals they left.
  // Every window holds one segment, so each verdict shows one history.
  function automatic void probe_packet();
    int p;
    int picked [32];
    int segments;
    int shift;
    segments = ENGINES * SLOTS;
    p = new_packet(32 * segments + main_random.below(16), 2);
    for (int n = 0; n < segments; n++) begin
      for (int i = 32 * n; i < 32 * n + 32; i++) begin
        int rate;
        rate = (i - 32 * n < 4) ? 40 : (i - 32 * n < 12) ? 18 : 3;
        packet_data[p][i] = main_random.chance(rate) ? "a" : main_random.sparse_byte(sparse_rate);
      end
    end
    for (int i = 32 * segments; i < MAX_PACKET_BYTES; i++) begin
      packet_data[p][i] = ".";
    end
    shift = main_random.below(segments);
    for (int e = 0; e < ENGINES; e++) begin
      pick_rules(e, SLOTS, picked);
      for (int s = 0; s < SLOTS; s++) begin
        int segment;
        segment = (SLOTS * e + s + shift) % segments;
        void'(add_candidate(p, picked[s], 32 * segment + main_random.below(2), 32, e == ENGINES - 1 && s == SLOTS - 1));
      end
    end
    send_packet(p);
  endfunction

  task automatic interval_traffic(int packets, bit sparse);
    for (int e = 0; e < ENGINES; e++) begin
      while (engine_rule_count[e] < 2 * SLOTS) begin
        add_engine_rule(e, sparse ? 2 : 1);
      end
    end
    if ($test$plusargs("sweep")) begin
      end_sweep();
      packets /= 2;
    end
    for (int n = 0; n < packets; n++) begin
      if (sparse && n % 2 == 1) begin
        probe_packet();
      end else begin
        dense_packet(main_random.between(24, 260), sparse);
      end
    end
    wait_idle(100000, "interval traffic");
    check_counters("interval traffic");
  endtask

  task automatic test_intervals();
    int packets;
    packets = 110;
    if ($value$plusargs("packets=%d", packets)) begin
    end
    if ($value$plusargs("rate=%d", sparse_rate)) begin
    end
    cycle_limit = 120000;
    beat_gap_percent = 5;
    cand_gap_percent = 5;
    vd_ready_percent = 95;
    if ($test$plusargs("entries")) begin
      entry_cases();
      wait_idle(40000, "interval entry cases");
    end
    interval_traffic(packets, $test$plusargs("sparse"));
  endtask

  // Interval entries of contents 1 to 3 under ends in every set of lanes of
  // one group, with and without an older end, in every slot.
  // - A distance above the within limit lets content k never start, but its
  //   ends still take entries or are dropped. With "x" on every byte after
  //   them, a bound or select taken from the wrong entry shows as a MATCH,
  //   and a wrong drop as NO_MATCH for UNDECIDED or the reverse. A within
  //   limit of 30 keeps such an entry pending for a further six groups.
  // - With distance equal to within, two ends touch only in adjacent bytes.
  // - An entry made while an older one is pending pushes that one down. A
  //   start that only the older entry allows, three groups later, must still
  //   match, and the byte after its upper bound must not.
  task automatic entry_cases();
    for (int k = 1; k < CONTENTS; k++) begin
      int exact;
      int never;
      int never_long;
      int far;
      letter_rule(exact, k, 9, 9);
      letter_rule(never, k, 9, 8);
      letter_rule(never_long, k, 31, 30);
      letter_rule(far, k, 15, 25);
      for (int lanes = 1; lanes < 16; lanes++) begin
        for (int earlier = 0; earlier < 2; earlier++) begin
          int ends [$];
          int starts [$];
          if (earlier) begin
            ends.push_back(8);
          end
          for (int l = 0; l < LANES; l++) begin
            if (lanes[l]) begin
              ends.push_back(16 + l);
            end
          end
          entry_packet(exact, k, ends, starts, -1);
          for (int i = 20; i < 36; i++) begin
            starts.push_back(i);
          end
          entry_packet(never, k, ends, starts, -1);
          for (int i = 36; i < 57; i++) begin
            starts.push_back(i);
          end
          entry_packet(never_long, k, ends, starts, -1);
        end
      end
      for (int a = 0; a < LANES; a++) begin
        for (int j = 0; j < 3; j++) begin
          entry_packet(far, k, '{16 + a, 28 + j, 29 + j}, '{40, 41, 42}, VD_MATCH);
        end
        entry_packet(far, k, '{16 + a, 28 + a}, '{40, 41, 42}, VD_MATCH);
        entry_packet(far, k, '{16 + a, 28 + a}, '{43 + a}, VD_NO_MATCH);
      end
    end
  endtask

  //--------------------------------------------------------------------
  // Collector rotation and test mode

  // Every engine's verdict queue is filled behind a held vd_ready. Once it
  // is released, the first picks may already sit in the output registers,
  // so the order is judged from the fifth verdict on, where each engine
  // still holds at least a full pass.
  task automatic rotation_check();
    int seen [ENGINES];
    int order [$];
    vd_hold = 1;
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        void'(full_pass_packet(e, 48, SLOTS));
      end
    end
    repeat (1500) @(posedge clk);
    verdict_engines.delete();
    log_engines = 1;
    vd_hold = 0;
    wait_idle(10000, "verdicts held back on every engine");
    log_engines = 0;
    for (int n = 4; n < 12 && n < verdict_engines.size(); n++) begin
      order.push_back(verdict_engines[n]);
    end
    $display("rve_tb: engines of verdicts 4 to 11 after the release: %p", order);
    if (order.size() < 8) begin
      fail($sformatf("only %0d verdicts after the release", verdict_engines.size()));
      return;
    end
    for (int e = 0; e < ENGINES; e++) begin
      seen[e] = 0;
    end
    for (int n = 0; n < ENGINES; n++) begin
      seen[order[n]]++;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (seen[e] != 1) begin
        fail($sformatf("collector rotation: engine %0d served %0d times in four picks with every engine waiting",
                       e, seen[e]));
      end
    end
    for (int n = ENGINES; n < 2 * ENGINES; n++) begin
      if (order[n] != order[n - ENGINES]) begin
        fail("collector rotation: second round in another order");
      end
    end
  endtask

  // Test mode in normal clocking blocks the payload banks, so a packet
  // written meanwhile leaves its slot with the bytes of the packet before
  // it. The resets bypass their synchronizers and the registers still work.
  task automatic blocked_payload();
    int rules [2];
    int first;
    int blocked;
    int p;
    rules[0] = engine_rules[0][0];
    rules[1] = engine_rules[1][0];
    first = new_packet(256, 0);
    for (int n = 0; n < 2; n++) begin
      void'(plant(first, rules[n], 20 + 90 * n, 0));
      void'(add_candidate(first, rules[n], 0, 256, n == 1));
    end
    send_packet(first);
    for (int n = 0; n < 15; n++) begin
      p = new_packet(16, 0);
      void'(add_candidate(p, rules[0], 0, 0, 1));
      send_packet(p);
    end
    wait_idle(20000, "packets ahead of test mode");

    clk_edge();
    test_mode = 1'b1;
    repeat (10) @(posedge hclk);
    ahb_write(REG_STAGE + 4 * 9, 32'h7E57_0009);
    stage_model[9] = 32'h7E57_0009;
    ahb_expect(REG_STAGE + 4 * 9, stage_model[9], "staging word written in test mode");
    blocked = new_packet(256, 0);
    packet_data[blocked] = packet_data[first];
    packet_flipped[blocked] = 1;
    cand_paused = 1;
    for (int n = 0; n < 2; n++) begin
      void'(add_candidate(blocked, rules[n], 0, 256, n == 1));
    end
    send_packet(blocked);
    while (beat_queue.size() > 0 || beat_packet >= 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    clk_edge();
    test_mode = 1'b0;
    repeat (20) @(posedge clk);
    cand_paused = 0;
    wait_idle(20000, "packet written in test mode");

    // Whether a blocked beat counts in BEATS is left open, so the counters
    // start again from here
    ahb_write(REG_CONTROL, 32'h1);
    clear_expected_counters();
  endtask

  //--------------------------------------------------------------------
  // Content ends on every position and lane

  // Four contents with gaps of 9, so that every start comes from a pending
  // interval. Rule r ends its first three contents at positions r, r + 10
  // and r + 20; the middle of each content is wild.
  function automatic void sweep_contents(int r, output content_t contents [CONTENTS]);
    int lengths [CONTENTS];
    string letters;
    lengths = '{r + 1, 10, 10, 11 - r};
    letters = "mnpqrstu";
    for (int k = 0; k < CONTENTS; k++) begin
      contents[k].length = lengths[k];
      contents[k].distance = (k == 0) ? 0 : 9;
      contents[k].within_limit = (k == 0) ? 2047 : 9;
      for (int j = 0; j < 16; j++) begin
        contents[k].bytes[j] = (j == lengths[k] - 1) ? letters[2 * k + 1] : letters[2 * k];
        contents[k].fold[j] = 0;
        contents[k].wild[j] = (j > 0) && (j < lengths[k] - 1);
      end
    end
  endfunction

  // A chain of the rule's contents from the given one on, with exact gaps;
  // returns the offset after it
  function automatic int place_chain(int p, int at, content_t contents [CONTENTS], int from);
    int position;
    position = at;
    for (int k = from; k < CONTENTS; k++) begin
      if (k > from) begin
        position += contents[k].distance;
      end
      for (int j = 0; j < contents[k].length; j++) begin
        packet_data[p][position] = contents[k].wild[j] ? "x" : contents[k].bytes[j];
        position++;
      end
    end
    return position;
  endfunction

  // Each window holds a chain without its first content, which only a
  // wrong end can complete, then the whole chain at one lane alignment.
  // The alignments rotate over four packets, so that every slot sees each.
  task automatic end_sweep();
    content_t contents [CONTENTS];
    int index;
    for (int r = 0; r <= 10; r++) begin
      sweep_contents(r, contents);
      text_rule_everywhere(index, contents, CONTENTS);
      for (int turn = 0; turn < LANES; turn++) begin
        int p;
        int at;
        int starts [LANES];
        int stops [LANES];
        p = new_packet(2048, 2);
        for (int i = 0; i < MAX_PACKET_BYTES; i++) begin
          packet_data[p][i] = ".";
        end
        at = 0;
        for (int j = 0; j < LANES; j++) begin
          starts[j] = at;
          at = place_chain(p, at + 3, contents, 1) + 5;
          at += (LANES + (turn + j) % LANES - at % LANES) % LANES;
          at = place_chain(p, at, contents, 0) + 2;
          stops[j] = at;
        end
        packet_length[p] = at;
        packet_beats[p] = beats_of(at);
        for (int e = 0; e < ENGINES; e++) begin
          for (int j = 0; j < LANES; j++) begin
            void'(add_candidate(p, e * 256 + index, starts[j], stops[j] - starts[j], e == ENGINES - 1 && j == LANES - 1));
          end
        end
        send_packet(p);
      end
    end
  endtask

  //--------------------------------------------------------------------
  // Window bounds against the last content's end

  // Contents of 1 to 16 positions over the first last + 1 bytes of text,
  // adjacent to each other, cut at random points
  function automatic int cut_contents(string text, int last, output content_t contents [CONTENTS]);
    int lengths [CONTENTS];
    int count;
    int fewest;
    int most;
    int left;
    int position;
    fewest = (last + 16) / 16;
    most = (last + 1 < CONTENTS) ? last + 1 : CONTENTS;
    count = main_random.between(fewest, most);
    for (int k = 0; k < CONTENTS; k++) begin
      lengths[k] = (k < count) ? 1 : 0;
    end
    left = last + 1 - count;
    while (left > 0) begin
      int k;
      k = main_random.below(count);
      if (lengths[k] < 16) begin
        lengths[k]++;
        left--;
      end
    end
    position = 0;
    for (int k = 0; k < CONTENTS; k++) begin
      if (k < count) begin
        contents[k] = text_content(text.substr(position, position + lengths[k] - 1), 0, (k == 0) ? 2047 : 0, 0);
        position += lengths[k];
      end else begin
        contents[k] = text_content("", 0, 0, 0);
      end
    end
    return count;
  endfunction

  // A rule at one index of every engine. Only the staging words that differ
  // from the rule read back first are written, so a family of rules that
  // share most of their word loads quickly.
  task automatic variant_everywhere(int index, content_t contents [CONTENTS], int count, int from);
    rule_word_t word;
    rule_word_t earlier;
    word = compile_rule(contents, count, 1);
    earlier = current_rule(from);
    ahb_write(REG_READBACK, 32'(from));
    for (int n = 0; n < 16; n++) begin
      if (word[32 * n +: 32] !== earlier[32 * n +: 32]) begin
        ahb_write(REG_STAGE + 4 * n, word[32 * n +: 32]);
      end
      stage_model[n] = word[32 * n +: 32];
    end
    for (int e = 0; e < ENGINES; e++) begin
      rule_contents[e * 256 + index] = contents;
      rule_count[e * 256 + index] = count;
      if (e > 0) begin
        ahb_write(REG_READBACK, 32'(index));
      end
      version_begins(e * 256 + index, word);
      ahb_write(REG_COMMIT, 32'(e * 256 + index));
      version_ends(e * 256 + index);
    end
  endtask

  // Four copies of the text, one at each lane alignment. Every slot of
  // every engine gets windows that stop one or two bytes short of its rule's
  // end, start one or two bytes after its first byte, or hold it whole, so
  // the lanes just outside a window are seen to be masked. The slots of a
  // pass run rules of different lengths, because verdicts are told apart
  // by handle and rule alone.
  function automatic void cut_packet(string text, int indices [POSITIONS], int variant, int turn);
    int p;
    int copies [LANES];
    p = new_packet(800, 2);
    for (int i = 0; i < MAX_PACKET_BYTES; i++) begin
      packet_data[p][i] = ".";
    end
    for (int t = 0; t < LANES; t++) begin
      copies[t] = 4 + 41 * t;
      place_text(p, copies[t], text);
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int t = 0; t < LANES; t++) begin
        for (int s = 0; s < SLOTS; s++) begin
          int last;
          int start;
          int stop;
          last = (variant + 11 * s) % POSITIONS;
          case ((s + t + e + turn) % 3)
            0: begin
              start = copies[t] - main_random.below(4);
              stop = copies[t] + last + 1 - main_random.between(1, (last > 0) ? 2 : 1);
            end
            1: begin
              start = copies[t] + main_random.between(1, (last > 0) ? 2 : 1);
              stop = copies[t] + last + 1 + main_random.below(5);
            end
            default: begin
              start = copies[t] - main_random.below(4);
              stop = copies[t] + last + 1 + main_random.below(5);
            end
          endcase
          if (stop <= start) begin
            stop = start + 1;
          end
          void'(add_candidate(p, e * 256 + indices[last], start, stop - start,
                              e == ENGINES - 1 && t == LANES - 1 && s == SLOTS - 1));
        end
      end
    end
    send_packet(p);
  endfunction

  task automatic test_cuts();
    content_t contents [CONTENTS];
    string text;
    int count;
    int indices [POSITIONS];
    cycle_limit = 120000;
    vd_ready_percent = 95;
    text = "kqXv3zHjwTbN7yRgMpLd0sFcAe2uYiOx";
    for (int last = 0; last < POSITIONS; last++) begin
      count = cut_contents(text, last, contents);
      if (last == 0) begin
        text_rule_everywhere(indices[last], contents, count);
      end else begin
        indices[last] = free_common_index();
        variant_everywhere(indices[last], contents, count, indices[last - 1]);
      end
    end
    for (int variant = 0; variant < POSITIONS; variant++) begin
      for (int turn = 0; turn < 3; turn++) begin
        cut_packet(text, indices, variant, turn);
      end
    end
    wait_idle(60000, "window cuts");
    check_counters("window cuts");

    // Then sparse interval traffic on a random stream of its own
    if ($test$plusargs("sparse")) begin
      cycle_limit = 200000;
      interval_traffic(250, 1);
    end
  endtask

  `include "rve_tb_backlog.svh"
