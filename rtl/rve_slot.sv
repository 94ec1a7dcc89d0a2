// One rule slot of the engine. The slot keeps its own copy of the lane bytes,
// compares them against the 32 rule positions (+1), advances the 32-bit state
// by four bytes in one cycle (+2) and issues its verdict at the window end
// (+3). Contents 1 to 3 are opened by the ends of the previous content: ends
// of the same group and of the group before feed the gates directly, older
// ends through two interval entries per content, which take the ends of a
// group while the next group is in the state update.
module rve_slot
  import rve_pkg::*;
#(
  parameter int QUEUE_BITS = 3
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         arm,
  input  logic                         arm_used,
  input  logic [RULE_BITS-1:0]         rule_word,
  input  logic [2*POSITIONS-1:0]       rule_content_index,
  input  logic [3*7-1:0]               rule_gap_ok,
  input  logic [3*14-1:0]              rule_gap_max_ge,
  input  logic [3*11-1:0]              rule_gap_min_le,
  input  logic [3*11-1:0]              rule_span_ge,
  input  logic [3*12-1:0]              rule_low_base,
  input  logic [3*12-1:0]              rule_high_base,
  input  logic [3*12-1:0]              rule_span_base,
  input  logic [11:0]                  rule_first_low,
  input  logic [11:0]                  rule_first_high,
  input  logic [10:0]                  cand_start,
  input  logic [10:0]                  cand_last,
  input  logic [7:0]                   cand_handle,
  input  logic [7:0]                   cand_rule,
  input  logic [QUEUE_BITS-1:0]        cand_position,

  input  logic                         group_valid,
  input  logic [31:0]                  group_data,
  input  logic [8:0]                   group_index,

  output logic                         verdict_valid,
  output logic [31:0]                  verdict_word,
  output logic [QUEUE_BITS-1:0]        verdict_position
);

  localparam int SOURCES = 2 + LANES;

  // Rule and candidate registers, loaded once per pass
  logic                    rule_clk;
  logic                    rule_load;

  logic [7:0]              pattern_byte [POSITIONS];
  logic [POSITIONS-1:0]    pattern_fold;
  logic [POSITIONS-1:0]    pattern_wild;
  logic [POSITIONS-1:0]    start_mask;
  logic [POSITIONS-1:0]    end_mask;
  logic [1:0]              last_content;
  logic                    rule_valid;
  logic [1:0]              content_index [POSITIONS];
  logic [6:0]              gap_ok [1:3];
  logic [13:0]             gap_max_ge [1:3];
  logic [10:0]             gap_min_le [1:3];
  logic [10:0]             span_ge [1:3];
  logic [11:0]             low_base [1:3];
  logic [11:0]             high_base [1:3];
  logic [11:0]             span_base [1:3];
  logic [11:0]             first_low;
  logic [11:0]             first_high;
  logic [10:0]             window_start;
  logic [10:0]             window_last;
  logic [7:0]              slot_handle;
  logic [7:0]              slot_rule;
  logic [QUEUE_BITS-1:0]   slot_position;

  assign rule_load = arm & arm_used;

  rve_clock_gate u_rule_gate (
    .clk       (clk),
    .enable    (rule_load),
    .scan_en   (scan_en),
    .gated_clk (rule_clk)
  );

  always_ff @(posedge rule_clk) begin
    for (int i = 0; i < POSITIONS; i++) begin
      pattern_byte[i] <= rule_word[POS_BITS*i + POS_BYTE +: 8];
      pattern_fold[i] <= rule_word[POS_BITS*i + POS_FOLD];
      pattern_wild[i] <= rule_word[POS_BITS*i + POS_WILD];
      content_index[i] <= rule_content_index[2*i +: 2];
    end
    start_mask <= rule_word[START_MASK_LSB +: POSITIONS];
    end_mask <= rule_word[END_MASK_LSB +: POSITIONS];
    last_content <= rule_word[CONTENT_COUNT_LSB +: 2];
    rule_valid <= rule_word[RULE_VALID_BIT];
    for (int k = 1; k < CONTENTS; k++) begin
      gap_ok[k] <= rule_gap_ok[7*(k-1) +: 7];
      gap_max_ge[k] <= rule_gap_max_ge[14*(k-1) +: 14];
      gap_min_le[k] <= rule_gap_min_le[11*(k-1) +: 11];
      span_ge[k] <= rule_span_ge[11*(k-1) +: 11];
      low_base[k] <= rule_low_base[12*(k-1) +: 12];
      high_base[k] <= rule_high_base[12*(k-1) +: 12];
      span_base[k] <= rule_span_base[12*(k-1) +: 12];
    end
    first_low <= rule_first_low;
    first_high <= rule_first_high;
    window_start <= cand_start;
    window_last <= cand_last;
    slot_handle <= cand_handle;
    slot_rule <= cand_rule;
    slot_position <= cand_position;
  end

  logic slot_used;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_used <= 1'b0;
    end else if (arm) begin
      slot_used <= arm_used;
    end
  end

  // Lane registers (+0)
  logic                    lane_valid;
  logic [7:0]              lane_byte [LANES];
  logic [8:0]              lane_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_byte[l] <= group_data[8*l +: 8];
    end
    lane_group <= group_index;
  end

  // Masked comparators
  logic [POSITIONS-1:0]    lane_match [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        logic same_rest;
        logic same_case;
        same_rest = (lane_byte[l][7:6] == pattern_byte[i][7:6]) && (lane_byte[l][4:0] == pattern_byte[i][4:0]);
        same_case = (lane_byte[l][5] == pattern_byte[i][5]) || pattern_fold[i];
        lane_match[l][i] = pattern_wild[i] || (same_rest && same_case);
      end
    end
  end

  // Window flags of the group
  logic                    start_after;
  logic                    start_equal;
  logic                    last_before;
  logic                    last_equal;
  logic                    low_after;
  logic                    low_equal;
  logic                    high_before;
  logic                    high_equal;
  logic [LANES-1:0]        lane_inside;
  logic [LANES-1:0]        lane_first_open;

  assign start_after = lane_group > window_start[10:2];
  assign start_equal = lane_group == window_start[10:2];
  assign last_before = lane_group < window_last[10:2];
  assign last_equal = lane_group == window_last[10:2];
  assign low_after = {1'b0, lane_group} > first_low[11:2];
  assign low_equal = {1'b0, lane_group} == first_low[11:2];
  assign high_before = {1'b0, lane_group} < first_high[11:2];
  assign high_equal = {1'b0, lane_group} == first_high[11:2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic from_start;
      logic to_last;
      logic from_low;
      logic to_high;
      from_start = start_after || (start_equal && (2'(l) >= window_start[1:0]));
      to_last = last_before || (last_equal && (2'(l) <= window_last[1:0]));
      from_low = low_after || (low_equal && (2'(l) >= first_low[1:0]));
      to_high = high_before || (high_equal && (2'(l) <= first_high[1:0]));
      lane_inside[l] = from_start && to_last;
      lane_first_open[l] = from_low && to_high;
    end
  end

  // Compare registers (+1)
  logic                    compare_valid;
  logic [POSITIONS-1:0]    compare_match [LANES];
  logic [LANES-1:0]        compare_inside;
  logic [LANES-1:0]        compare_first_open;
  logic                    compare_carry;
  logic                    compare_window_end;
  logic [8:0]              compare_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_match <= lane_match;
    compare_inside <= lane_inside;
    compare_first_open <= lane_first_open;
    compare_carry <= start_after;
    compare_window_end <= last_equal;
    compare_group <= lane_group;
  end

  // Pass state: state vector, ends per content and lane, interval entries.
  // The insert of a group's ends is split in two. Its lane decisions are
  // registered as one-hot selects, together with the flags that the next
  // insert tests first, and the entry bounds are selected a cycle later.
  logic [POSITIONS-1:0]    state;
  logic [LANES-1:0]        content_end [CONTENTS];
  logic [LANES-1:0]        table_open [1:3];
  logic [10:0]             older_low [1:3];
  logic [10:0]             older_high [1:3];
  logic [10:0]             newer_low [1:3];
  logic [10:0]             newer_high [1:3];
  logic [11:0]             newer_margin [1:3];
  logic [SOURCES-1:0]      older_low_select [1:3];
  logic [SOURCES-1:0]      older_high_select [1:3];
  logic [SOURCES-1:0]      newer_low_select [1:3];
  logic [SOURCES-1:0]      newer_high_select [1:3];
  logic [LANES-1:0]        older_pending [1:3];
  logic [LANES-1:0]        newer_pending [1:3];
  logic [LANES-1:0]        newer_touch [1:3];
  logic                    overflow;

  // Gates of each content and lane ahead of the chain
  logic [LANES-1:0]        early_open [CONTENTS];
  logic [POSITIONS-1:0]    position_open [LANES];
  logic [2:0]              chain_ok [POSITIONS];

  always_comb begin
    early_open[0] = compare_first_open;
    for (int k = 1; k < CONTENTS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        logic carried;
        carried = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          carried = carried || (content_end[k-1][j] && gap_ok[k][3 + l - j]);
        end
        early_open[k][l] = table_open[k][l] || carried;
      end
    end
    for (int i = 0; i < POSITIONS; i++) begin
      for (int l = 0; l < LANES; l++) begin
        position_open[l][i] = early_open[content_index[i]][l];
      end
      for (int gap = 0; gap < 3; gap++) begin
        chain_ok[i][gap] = 1'b0;
        for (int k = 1; k < CONTENTS; k++) begin
          if (i > 0 && content_index[i] == 2'(k)) begin
            chain_ok[i][gap] = end_mask[i-1] && gap_ok[k][gap];
          end
        end
      end
    end
  end

  // Four-lane state update. A content that ends in lane j opens the next
  // content in a later lane of this group straight from the lane j state bit
  // of its end position, so the lanes never wait on the end reductions.
  logic [POSITIONS-1:0]    state_in;
  logic [POSITIONS-1:0]    lane_state [LANES];
  logic [LANES-1:0]        lane_end [CONTENTS];

  assign state_in = state & {POSITIONS{compare_carry}};

  always_comb begin
    logic [LANES-1:0][POSITIONS-1:0] chain;
    chain = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        logic previous;
        logic opened;
        if (i == 0) begin
          previous = 1'b0;
        end else if (l == 0) begin
          previous = state_in[i-1];
        end else begin
          previous = chain[l-1][i-1];
        end
        opened = position_open[l][i];
        for (int j = 0; j < l; j++) begin
          if (i > 0) begin
            opened = opened || (chain[j][i-1] && chain_ok[i][l-j-1]);
          end
        end
        chain[l][i] = compare_inside[l] && compare_match[l][i] && (start_mask[i] ? opened : previous);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_state[l] = chain[l];
    end
  end

  always_comb begin
    for (int k = 0; k < CONTENTS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        logic fired;
        fired = 1'b0;
        for (int i = 0; i < POSITIONS; i++) begin
          fired = fired || (lane_state[l][i] && end_mask[i] && (content_index[i] == 2'(k)));
        end
        lane_end[k][l] = fired;
      end
    end
  end

  // Interval entries. An insert takes the ends of the group in the state
  // register lane by lane, against the older entry (source 0), the newer
  // entry (source 1) and the entries made by earlier ends of the group
  // (source 2 + j). Bounds are kept in the frame of the group after the one
  // in the state register and the entries themselves are rebuilt from the
  // bounds and selects of the previous insert.
  logic [10:0]             older_low_now [1:3];
  logic [10:0]             older_high_now [1:3];
  logic [10:0]             newer_low_now [1:3];
  logic [10:0]             newer_high_now [1:3];
  logic [11:0]             newer_margin_now [1:3];
  logic [SOURCES-1:0]      older_low_select_next [1:3];
  logic [SOURCES-1:0]      older_high_select_next [1:3];
  logic [SOURCES-1:0]      newer_low_select_next [1:3];
  logic [SOURCES-1:0]      newer_high_select_next [1:3];
  logic [LANES-1:0]        older_pending_next [1:3];
  logic [LANES-1:0]        newer_pending_next [1:3];
  logic [LANES-1:0]        newer_touch_next [1:3];
  logic [LANES-1:0]        table_open_next [1:3];
  logic [3:1]              dropped;

  localparam logic [1:0] OUTCOME_NONE = 2'd0;
  localparam logic [1:0] OUTCOME_EXTEND = 2'd1;
  localparam logic [1:0] OUTCOME_DROP = 2'd2;
  localparam logic [1:0] OUTCOME_MAKE = 2'd3;

  // Outcome of an end in lane j, given the ends taken in the lanes before it
  function automatic logic [1:0] lane_outcome(
    input int                            j,
    input logic [LANES-1:0]              taken,
    input logic [SOURCES-1:0][LANES-1:0] pending,
    input logic [SOURCES-1:0][LANES-1:0] touch
  );
    logic [SOURCES-1:0] old_high;
    logic [SOURCES-1:0] new_high;
    logic new_pending;
    logic new_touch;
    logic old_pending;
    old_high = SOURCES'(1);
    new_high = SOURCES'(2);
    for (int i = 0; i < LANES; i++) begin
      new_pending = 1'b0;
      new_touch = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        new_pending = new_pending || (new_high[source] && pending[source][i]);
        new_touch = new_touch || (new_high[source] && touch[source][i]);
      end
      if (i < j && taken[i]) begin
        if (!(new_pending && new_touch)) begin
          old_high = new_high;
        end
        new_high = SOURCES'(1) << (2 + i);
      end
    end
    new_pending = 1'b0;
    new_touch = 1'b0;
    old_pending = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      new_pending = new_pending || (new_high[source] && pending[source][j]);
      new_touch = new_touch || (new_high[source] && touch[source][j]);
      old_pending = old_pending || (old_high[source] && pending[source][j]);
    end
    if (new_pending && new_touch) begin
      return OUTCOME_EXTEND;
    end else if (new_pending && old_pending) begin
      return OUTCOME_DROP;
    end else begin
      return OUTCOME_MAKE;
    end
  endfunction

  function automatic logic [10:0] low_step(input logic [10:0] low);
    return (low >= 11'd4) ? low - 11'd4 : '0;
  endfunction

  always_comb begin
    for (int k = 1; k < CONTENTS; k++) begin
      logic [10:0]         low_source [SOURCES];
      logic [10:0]         high_source [SOURCES];
      logic [11:0]         margin_source [SOURCES];
      logic [LANES-1:0]    pending_now [SOURCES];
      logic [LANES-1:0]    touch_now [SOURCES];
      logic [LANES-1:0]    low_ok [SOURCES];
      logic [LANES-1:0]    high_ok [SOURCES];
      logic [LANES-1:0]    pending_next [SOURCES];
      logic [LANES-1:0]    touch_next [SOURCES];
      logic [SOURCES-1:0]  old_low_source;
      logic [SOURCES-1:0]  old_high_source;
      logic [SOURCES-1:0]  new_low_source;
      logic [SOURCES-1:0]  new_high_source;
      logic [LANES-1:0]    ends;
      logic [LANES-1:0]    accepted;
      logic [1:0]          lane_result [LANES];
      logic [SOURCES-1:0][LANES-1:0] pending_table;
      logic [SOURCES-1:0][LANES-1:0] touch_table;

      // Entries after the previous insert, moved on by one group
      low_source[0] = low_step(older_low[k]);
      high_source[0] = older_high[k] - 11'd4;
      margin_source[0] = '0;
      low_source[1] = low_step(newer_low[k]);
      high_source[1] = newer_high[k] - 11'd4;
      margin_source[1] = newer_margin[k] - 12'd4;
      for (int j = 0; j < LANES; j++) begin
        logic [11:0] low_sum;
        low_sum = low_base[k] + 12'(j);
        low_source[2 + j] = low_sum[11] ? '0 : low_sum[10:0];
        high_source[2 + j] = 11'(high_base[k] + 12'(j));
        margin_source[2 + j] = span_base[k] + 12'(j);
      end
      older_low_now[k] = '0;
      older_high_now[k] = '0;
      newer_low_now[k] = '0;
      newer_high_now[k] = '0;
      newer_margin_now[k] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        older_low_now[k] = older_low_now[k] | ({11{older_low_select[k][source]}} & low_source[source]);
        older_high_now[k] = older_high_now[k] | ({11{older_high_select[k][source]}} & high_source[source]);
        newer_low_now[k] = newer_low_now[k] | ({11{newer_low_select[k][source]}} & low_source[source]);
        newer_high_now[k] = newer_high_now[k] | ({11{newer_high_select[k][source]}} & high_source[source]);
        newer_margin_now[k] = newer_margin_now[k] | ({12{newer_high_select[k][source]}} & margin_source[source]);
      end

      // Flags of the two entries, taken from each source before the select
      // so that the bound arithmetic stays off the path. An entry is live
      // while it is pending at lane 0, and its bounds mean nothing otherwise.
      for (int n = 0; n < LANES; n++) begin
        logic [SOURCES-1:0] source_low_ok;
        logic [SOURCES-1:0] source_high_ok;
        logic [SOURCES-1:0] source_pending;
        logic [SOURCES-1:0] source_touch;
        source_low_ok[0] = older_low[k] <= 11'(12 + n);
        source_high_ok[0] = older_high[k] >= 11'(12 + n);
        source_pending[0] = older_high[k] >= 11'(9 + n);
        source_touch[0] = 1'b0;
        source_low_ok[1] = newer_low[k] <= 11'(12 + n);
        source_high_ok[1] = newer_high[k] >= 11'(12 + n);
        source_pending[1] = newer_high[k] >= 11'(9 + n);
        source_touch[1] = !newer_margin[k][11] && (newer_margin[k][10:0] >= 11'(8 + n));
        for (int j = 0; j < LANES; j++) begin
          source_low_ok[2 + j] = gap_min_le[k][7 + n - j];
          source_high_ok[2 + j] = gap_max_ge[k][10 + n - j];
          source_pending[2 + j] = gap_max_ge[k][7 + n - j];
          source_touch[2 + j] = span_ge[k][7 + n - j];
        end
        low_ok[0][n] = |(older_low_select[k] & source_low_ok);
        high_ok[0][n] = older_pending[k][0] && |(older_high_select[k] & source_high_ok);
        pending_next[0][n] = older_pending[k][0] && |(older_high_select[k] & source_pending);
        low_ok[1][n] = |(newer_low_select[k] & source_low_ok);
        high_ok[1][n] = newer_pending[k][0] && |(newer_high_select[k] & source_high_ok);
        pending_next[1][n] = newer_pending[k][0] && |(newer_high_select[k] & source_pending);
        touch_next[1][n] = |(newer_high_select[k] & source_touch);
      end
      pending_now[0] = older_pending[k];
      touch_now[0] = '0;
      touch_next[0] = '0;
      pending_now[1] = newer_pending[k];
      touch_now[1] = newer_touch[k];

      // Flags of an entry made by an end in lane j, from the decoded limits
      for (int j = 0; j < LANES; j++) begin
        for (int n = 0; n < LANES; n++) begin
          pending_now[2 + j][n] = (n > j) ? gap_max_ge[k][(n > j) ? n - j - 1 : 0] : 1'b0;
          touch_now[2 + j][n] = (n > j) ? span_ge[k][(n > j) ? n - j - 1 : 0] : 1'b0;
          low_ok[2 + j][n] = gap_min_le[k][3 + n - j];
          high_ok[2 + j][n] = gap_max_ge[k][6 + n - j];
          pending_next[2 + j][n] = gap_max_ge[k][3 + n - j];
          touch_next[2 + j][n] = span_ge[k][3 + n - j];
        end
      end

      // Lane decisions: extend the newer entry, drop the end, or make a new
      // entry and move the newer one down. The outcome of lane j is found for
      // every choice of which earlier ends were taken, so that the taken ends
      // only steer muxes instead of rippling through the entry flags.
      ends = content_end[k-1];
      for (int source = 0; source < SOURCES; source++) begin
        pending_table[source] = pending_now[source];
        touch_table[source] = touch_now[source];
      end
      accepted = '0;
      for (int j = 0; j < LANES; j++) begin
        logic [1:0] outcome [1 << LANES];
        for (int taken = 0; taken < (1 << j); taken++) begin
          outcome[taken] = lane_outcome(j, ends & LANES'(taken), pending_table, touch_table);
        end
        lane_result[j] = ends[j] ? outcome[ends & accepted & LANES'((1 << j) - 1)] : OUTCOME_NONE;
        accepted[j] = (lane_result[j] == OUTCOME_EXTEND) || (lane_result[j] == OUTCOME_MAKE);
      end

      // Entry sources from the outcomes
      old_low_source = SOURCES'(1);
      old_high_source = SOURCES'(1);
      new_low_source = SOURCES'(2);
      new_high_source = SOURCES'(2);
      for (int j = 0; j < LANES; j++) begin
        if (lane_result[j] == OUTCOME_EXTEND) begin
          new_high_source = SOURCES'(1) << (2 + j);
        end else if (lane_result[j] == OUTCOME_MAKE) begin
          old_low_source = new_low_source;
          old_high_source = new_high_source;
          new_low_source = SOURCES'(1) << (2 + j);
          new_high_source = SOURCES'(1) << (2 + j);
        end
      end
      dropped[k] = (last_content >= 2'(k)) && ((ends & ~accepted) != '0);
      older_low_select_next[k] = old_low_source;
      older_high_select_next[k] = old_high_source;
      newer_low_select_next[k] = new_low_source;
      newer_high_select_next[k] = new_high_source;

      // Flags for the next insert
      older_pending_next[k] = '0;
      newer_pending_next[k] = '0;
      newer_touch_next[k] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        older_pending_next[k] = older_pending_next[k] | ({LANES{old_high_source[source]}} & pending_next[source]);
        newer_pending_next[k] = newer_pending_next[k] | ({LANES{new_high_source[source]}} & pending_next[source]);
        newer_touch_next[k] = newer_touch_next[k] | ({LANES{new_high_source[source]}} & touch_next[source]);
      end

      // The entries hold the union of the accepted intervals, and an entry
      // is only given up once it is no longer pending, so the gates of the
      // next group need no select.
      table_open_next[k] = (low_ok[0] & high_ok[0]) | (low_ok[1] & high_ok[1]);
      for (int j = 0; j < LANES; j++) begin
        table_open_next[k] = table_open_next[k] | ({LANES{accepted[j]}} & low_ok[2 + j] & high_ok[2 + j]);
      end
    end
  end

  // State registers (+2), advanced once per group
  logic                    state_valid;
  logic                    state_window_end;
  logic [8:0]              state_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      for (int k = 0; k < CONTENTS; k++) begin
        content_end[k] <= '0;
      end
      for (int k = 1; k < CONTENTS; k++) begin
        table_open[k] <= '0;
        older_pending[k] <= '0;
        newer_pending[k] <= '0;
        older_low_select[k] <= SOURCES'(1);
        older_high_select[k] <= SOURCES'(1);
        newer_low_select[k] <= SOURCES'(2);
        newer_high_select[k] <= SOURCES'(2);
      end
      overflow <= 1'b0;
    end else if (compare_valid) begin
      state <= lane_state[LANES-1];
      content_end <= lane_end;
      state_window_end <= compare_window_end;
      state_group <= compare_group;
      for (int k = 1; k < CONTENTS; k++) begin
        table_open[k] <= table_open_next[k];
        older_low[k] <= older_low_now[k];
        older_high[k] <= older_high_now[k];
        newer_low[k] <= newer_low_now[k];
        newer_high[k] <= newer_high_now[k];
        newer_margin[k] <= newer_margin_now[k];
        older_low_select[k] <= older_low_select_next[k];
        older_high_select[k] <= older_high_select_next[k];
        newer_low_select[k] <= newer_low_select_next[k];
        newer_high_select[k] <= newer_high_select_next[k];
        older_pending[k] <= older_pending_next[k];
        newer_pending[k] <= newer_pending_next[k];
        newer_touch[k] <= newer_touch_next[k];
      end
      overflow <= overflow || (|dropped);
    end
  end

  // Match detect on the state register and slot verdict (+3)
  logic [LANES-1:0]        hit;
  logic                    found;
  logic [10:0]             found_offset;
  logic                    found_next;
  logic [10:0]             offset_next;
  logic [1:0]              hit_lane;
  logic [2:0]              code_next;

  assign hit = content_end[last_content];

  always_comb begin
    hit_lane = 2'd3;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (hit[l]) begin
        hit_lane = 2'(l);
      end
    end
    found_next = found || (|hit);
    offset_next = found ? found_offset : {state_group, hit_lane};
    if (!rule_valid) begin
      code_next = VD_NO_RULE;
    end else if (found_next) begin
      code_next = VD_MATCH;
    end else if (overflow || (|dropped)) begin
      code_next = VD_UNDECIDED;
    end else begin
      code_next = VD_NO_MATCH;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= state_valid && state_window_end && slot_used;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      found <= 1'b0;
    end else if (state_valid) begin
      found <= found_next;
      found_offset <= offset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state_valid) begin
      verdict_word[VD_HANDLE_LSB +: 8] <= slot_handle;
      verdict_word[VD_RULE_LSB +: 10] <= {2'b00, slot_rule};
      verdict_word[VD_OFFSET_LSB +: 11] <= (code_next == VD_MATCH) ? offset_next : '0;
      verdict_word[VD_CODE_LSB +: 3] <= code_next;
      verdict_position <= slot_position;
    end
  end

endmodule
