// Dispatcher. Ring heads are read in rotation, one register-file read per
// cycle; the slot table is looked up two cycles after the read and the
// decision is taken a cycle later: a candidate waits, is retired, or joins
// its ring's pass of up to SLOTS candidates of one packet, which goes to the
// engine one candidate a cycle once the engine has room. A slot is released
// when its last candidate has been taken and no candidate of its handle is
// open, counted per slot and handle bit 4 from the queue write to the verdict.
module rve_dispatch (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Candidate queue
  input  logic [3:0]            ring_valid,
  output logic                  read,
  output logic [1:0]            read_ring,
  input  logic [41:0]           read_data,
  output logic [3:0]            pop,
  input  logic                  pushed,
  input  logic [4:0]            pushed_handle,

  // Slot table and pending start-of-packet beats
  input  logic [15:0]           slot_filling,
  input  logic [15:0]           slot_complete,
  input  logic [15:0][7:0]      slot_handle,
  input  logic [15:0][11:0]     slot_length,
  input  logic [1:0]            pending_valid,
  input  logic [1:0][7:0]       pending_handle,
  output logic [15:0]           slot_release,

  // Engine verdicts that have left
  input  logic                  done,
  input  logic [4:0]            done_handle,

  // Pass descriptors, one port per engine
  output logic [3:0]            dsp_valid,
  input  logic [3:0]            dsp_ready,
  output logic [3:0]            dsp_end,
  output logic [3:0][7:0]       dsp_handle,
  output logic [3:0][7:0]       dsp_rule,
  output logic [3:0][10:0]      dsp_start,
  output logic [3:0][11:0]      dsp_stop,

  // Retired candidates
  output logic                  retire_valid,
  input  logic                  retire_ready,
  output logic [31:0]           retire_data,

  // Counter events
  output logic [3:0]            count_pass
);

  // Cycles after a pass's last transfer before the engine's ready is
  // trusted again: one at the engine pin, one for its ready flop and one for
  // our copy of it.
  localparam logic [1:0] HOLDOFF = 2'd3;

  localparam int SLOTS = rve_pkg::SLOTS;
  localparam int INDEX_BITS = $clog2(SLOTS);

  // Ring state
  logic [3:0]                  busy;
  logic [1:0]                  last_read;
  logic                        s1_valid;
  logic [1:0]                  s1_ring;
  logic                        s2_valid;
  logic [1:0]                  s2_ring;
  logic [41:0]                 s2_cand;
  logic                        s3_valid;
  logic [1:0]                  s3_ring;
  logic [41:0]                 s3_cand;

  // Pass buffers
  logic [3:0][2:0]             pass_count;
  logic [3:0][7:0]             pass_handle;
  logic [3:0][SLOTS-1:0][7:0]  pass_rule;
  logic [3:0][SLOTS-1:0][10:0] pass_start;
  logic [3:0][SLOTS-1:0][11:0] pass_stop;
  logic [3:0]                  closed;
  logic [3:0]                  sending;
  logic [3:0][2:0]             send_index;
  logic [3:0][1:0]             holdoff;
  logic [3:0]                  ready_seen;
  logic [3:0]                  can_send;
  logic [3:0]                  eligible;

  // Slot accounting
  logic [15:0][1:0][7:0]       open_count;
  logic [15:0]                 last_taken;

  // Head read in rotation
  logic       pick_any;
  logic [1:0] pick;

  for (genvar r = 0; r < 4; r++) begin : g_ring_state
    assign can_send[r] = (pass_count[r] != 3'd0) & ~sending[r] & ~busy[r] & ready_seen[r] &
                         (holdoff[r] == 2'd0) &
                         (closed[r] | (pass_count[r] == 3'(SLOTS)) | ~ring_valid[r]);
    assign eligible[r] = ring_valid[r] & ~busy[r] & ~sending[r] & ~closed[r] &
                         (pass_count[r] != 3'(SLOTS));
  end

  always_comb begin
    pick = last_read;
    pick_any = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (eligible[2'(last_read + 2'(k))]) begin
        pick = 2'(last_read + 2'(k));
        pick_any = 1'b1;
      end
    end
  end

  assign read = pick_any;
  assign read_ring = pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_read <= 2'd3;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (pick_any) begin
        last_read <= pick;
      end
      s1_valid <= pick_any;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_ring <= pick;
    s2_ring <= s1_ring;
    s3_ring <= s2_ring;
    if (s1_valid) begin
      s2_cand <= read_data;
    end
    if (s2_valid) begin
      s3_cand <= s2_cand;
    end
  end

  // Head check, slot side
  // The slot table is read in s2 and the results are registered. Nothing
  // that a check reads can change against the candidate between s2 and s3,
  // except that a packet can become complete, which only makes it wait once
  // more. The ring stays busy until s3, so its pass cannot change either.
  logic [7:0]  check_handle;
  logic [3:0]  check_slot;
  logic [12:0] window_end;
  logic        check_waiting;
  logic        check_held;
  logic [11:0] check_length;

  assign check_handle = s2_cand[7:0];
  assign check_slot = check_handle[3:0];
  assign check_waiting = (pending_valid[0] & (pending_handle[0] == check_handle)) |
                         (pending_valid[1] & (pending_handle[1] == check_handle));
  assign check_held = (slot_filling[check_slot] | slot_complete[check_slot]) &
                      (slot_handle[check_slot] == check_handle);
  assign check_length = slot_length[check_slot];
  assign window_end = {2'd0, s2_cand[28:18]} + {1'b0, s2_cand[40:29]};

  logic        waiting;
  logic        held;
  logic        complete;
  logic [11:0] stop;
  logic        past_end;
  logic        other_packet;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      waiting <= check_waiting;
      held <= check_held;
      complete <= slot_complete[check_slot];
      stop <= (window_end > {1'b0, check_length}) ? check_length : window_end[11:0];
      past_end <= {1'b0, s2_cand[28:18]} >= check_length;
      other_packet <= (pass_count[s2_ring] != 3'd0) & (pass_handle[s2_ring] != check_handle);
    end
  end

  // Head check, decision
  logic [7:0]  cand_handle;
  logic [9:0]  cand_rule;
  logic [10:0] cand_start;
  logic [11:0] cand_length;
  logic        cand_last;
  logic [3:0]  cand_slot;
  logic        take_stale;
  logic        take_release;
  logic        take_no_match;
  logic        take_pass;
  logic        consume;
  logic        retire_now;

  assign cand_handle = s3_cand[7:0];
  assign cand_rule = s3_cand[17:8];
  assign cand_start = s3_cand[28:18];
  assign cand_length = s3_cand[40:29];
  assign cand_last = s3_cand[41];
  assign cand_slot = cand_handle[3:0];

  assign take_stale = s3_valid & ~waiting & ~held & ~retire_valid;
  assign take_release = s3_valid & ~waiting & held & complete & (cand_length == 12'd0);
  assign take_no_match = s3_valid & ~waiting & held & complete & (cand_length != 12'd0) &
                         past_end & ~retire_valid;
  assign take_pass = s3_valid & ~waiting & held & complete & (cand_length != 12'd0) &
                     ~past_end & ~other_packet;
  assign consume = take_stale | take_release | take_no_match | take_pass;
  assign retire_now = take_stale | take_no_match;

  for (genvar r = 0; r < 4; r++) begin : g_pop
    assign pop[r] = consume & (s3_ring == 2'(r));
  end

  // Retire register
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else if (retire_now) begin
      retire_valid <= 1'b1;
    end else if (retire_ready) begin
      retire_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_now) begin
      retire_data[rve_pkg::VD_HANDLE_LSB +: 8] <= cand_handle;
      retire_data[rve_pkg::VD_RULE_LSB +: 10] <= cand_rule;
      retire_data[rve_pkg::VD_OFFSET_LSB +: 11] <= 11'd0;
      retire_data[rve_pkg::VD_CODE_LSB +: 3] <= take_stale ? rve_pkg::VD_STALE : rve_pkg::VD_NO_MATCH;
    end
  end

  // Pass buffers and descriptor ports
  for (genvar r = 0; r < 4; r++) begin : g_pass
    logic add;
    logic last_send;

    assign add = take_pass & (s3_ring == 2'(r));
    assign last_send = sending[r] & (send_index[r] == pass_count[r] - 3'd1);

    always_ff @(posedge clk) begin
      if (reset) begin
        pass_count[r] <= 3'd0;
        closed[r] <= 1'b0;
        sending[r] <= 1'b0;
        holdoff[r] <= 2'd0;
        busy[r] <= 1'b0;
        ready_seen[r] <= 1'b0;
        dsp_valid[r] <= 1'b0;
        count_pass[r] <= 1'b0;
      end else begin
        ready_seen[r] <= dsp_ready[r];
        dsp_valid[r] <= sending[r];
        count_pass[r] <= last_send;

        if (pick_any & (pick == 2'(r))) begin
          busy[r] <= 1'b1;
        end else if (s3_valid & (s3_ring == 2'(r))) begin
          busy[r] <= 1'b0;
        end

        if (s3_valid & (s3_ring == 2'(r)) & other_packet) begin
          closed[r] <= 1'b1;
        end

        if (add) begin
          pass_count[r] <= pass_count[r] + 3'd1;
        end

        if (can_send[r]) begin
          sending[r] <= 1'b1;
        end

        if (holdoff[r] != 2'd0) begin
          holdoff[r] <= holdoff[r] - 2'd1;
        end

        if (last_send) begin
          sending[r] <= 1'b0;
          closed[r] <= 1'b0;
          pass_count[r] <= 3'd0;
          holdoff[r] <= HOLDOFF;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (can_send[r]) begin
        send_index[r] <= 3'd0;
      end else if (sending[r]) begin
        send_index[r] <= send_index[r] + 3'd1;
      end
    end

    // Pass entries and descriptor registers, behind clock gates
    logic pass_clock;
    logic send_clock;

    rve_clock_gate u_pass_gate (
      .clk       (clk),
      .enable    (add),
      .scan_en   (scan_en),
      .gated_clk (pass_clock)
    );

    logic [7:0]  handle;

    always_ff @(posedge pass_clock) begin
      handle <= cand_handle;
    end

    assign pass_handle[r] = handle;

    for (genvar i = 0; i < SLOTS; i++) begin : g_entry
      logic       entry_clock;
      logic [7:0] rule;
      logic [10:0] start;
      logic [11:0] window_stop;

      rve_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (add & (pass_count[r] == 3'(i))),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        rule <= cand_rule[7:0];
        start <= cand_start;
        window_stop <= stop;
      end

      assign pass_rule[r][i] = rule;
      assign pass_start[r][i] = start;
      assign pass_stop[r][i] = window_stop;
    end

    rve_clock_gate u_send_gate (
      .clk       (clk),
      .enable    (sending[r]),
      .scan_en   (scan_en),
      .gated_clk (send_clock)
    );

    always_ff @(posedge send_clock) begin
      dsp_end[r] <= last_send;
      dsp_handle[r] <= pass_handle[r];
      dsp_rule[r] <= pass_rule[r][send_index[r][INDEX_BITS-1:0]];
      dsp_start[r] <= pass_start[r][send_index[r][INDEX_BITS-1:0]];
      dsp_stop[r] <= pass_stop[r][send_index[r][INDEX_BITS-1:0]];
    end
  end

  // Open candidates per slot and handle bit 4
  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= '0;
      last_taken <= '0;
      slot_release <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        for (int g = 0; g < 2; g++) begin
          logic up;
          logic down_check;
          logic down_done;
          up = pushed & (pushed_handle == {1'(g), 4'(s)});
          down_check = (take_stale | take_release | take_no_match) &
                       (cand_handle[4:0] == {1'(g), 4'(s)});
          down_done = done & (done_handle == {1'(g), 4'(s)});
          open_count[s][g] <= open_count[s][g] + {7'd0, up} - {7'd0, down_check} - {7'd0, down_done};
        end

        if (slot_release[s] | ~slot_complete[s]) begin
          last_taken[s] <= 1'b0;
        end else if ((take_release | take_no_match | take_pass) & cand_last & (cand_slot == 4'(s))) begin
          last_taken[s] <= 1'b1;
        end

        slot_release[s] <= last_taken[s] & slot_complete[s] & ~slot_release[s] &
                           (open_count[s][slot_handle[s][4]] == 8'd0);
      end
    end
  end

endmodule
