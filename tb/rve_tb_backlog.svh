// Latency monitor behind a drained verdict backlog, a phase of the passes test

  // One 64-byte packet whose verdicts pile up behind a low vd_ready: a number
  // of short windows on each of engines 1 to 3, then eighteen on engine 0.
  // Once vd_ready rises, the other engines empty first, and engine 0 drains
  // its stalled verdicts while those of its later passes come due behind
  // them. Every one of those is contended, so LAT_MAX must stay within the
  // uncontended limit of 4 + SLOTS.
  localparam int BACKLOG_ENGINE0 = 18;

  task automatic backlog_case(int others, int window);
    int p;
    int first;
    int expected;
    int transfers;
    int held;
    int raised;
    int last;
    logic [31:0] value;

    ahb_write(REG_CONTROL, 32'h2);
    measured_latency = (measured_latency >= 0) ? 0 : -1;
    vd_hold = 1;

    // Candidates of engines 1 to 3, then engine 0, over the rules loaded
    first = cand_count;
    p = new_packet(64, 0);
    for (int e = 1; e < ENGINES; e++) begin
      for (int n = 0; n < others; n++) begin
        void'(add_candidate(p, engine_rules[e][n % engine_rule_count[e]], 0, 4, 0));
      end
    end
    for (int n = 0; n < BACKLOG_ENGINE0; n++) begin
      void'(add_candidate(p, engine_rules[0][n % engine_rule_count[0]], 0, window, n == BACKLOG_ENGINE0 - 1));
    end
    expected = cand_count - first;
    transfers = vd_transfers;
    held = vd_held_cycles;
    send_packet(p);

    // Ready raised 600 cycles after the last beat
    while (beat_packet >= 0 || beat_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (600) @(posedge clk);
    if (vd_transfers != transfers || vd_held_cycles == held) begin
      fail($sformatf("backlog case: %0d verdicts taken and %0d cycles held while vd_ready was low",
                     vd_transfers - transfers, vd_held_cycles - held));
    end
    raised = cycle;
    vd_hold = 0;
    wait_idle(5000, "backlog drain");

    transfers = vd_transfers - transfers;
    last = raised;
    for (int c = first; c < cand_count; c++) begin
      last = (cand_verdict_cycle[c] > last) ? cand_verdict_cycle[c] : last;
    end
    if (transfers != expected) begin
      fail($sformatf("backlog case: %0d verdicts crossed the port for %0d candidates", transfers, expected));
    end
    ahb_read(REG_LAT_MAX, value);
    $display("rve_tb: backlog of %0d candidates on engines 1 to 3 and %0d with %0d-byte windows on engine 0: %0d verdicts in cycles %0d to %0d, LAT_MAX %0d",
             others, BACKLOG_ENGINE0, window, transfers, raised, last, value);
    compare_latency(value);
    if (value > 32'(4 + SLOTS)) begin
      fail($sformatf("LAT_MAX %0d behind a drained backlog (%0d candidates on engines 1 to 3, %0d-byte windows on engine 0), limit %0d",
                     value, others, window, 4 + SLOTS));
    end
  endtask

  // The counts and windows at which a monitor blind to the backlog would
  // exceed its limit differ with SLOTS, so the cases of three and of five
  // slots run at either size.
  task automatic backlog_cases();
    int others [6] = '{6, 5, 5, 5, 9, 9};
    int windows [6] = '{12, 4, 8, 12, 4, 8};
    for (int n = 0; n < 6; n++) begin
      backlog_case(others[n], windows[n]);
    end
    check_counters("backlog cases");
  endtask
