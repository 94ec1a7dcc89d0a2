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
  input  logic [3*LIMIT_BITS-1:0]      rule_gap_min,
  input  logic [3*LIMIT_BITS-1:0]      rule_gap_max,
  input  logic [3*7-1:0]               rule_gap_ok,
  input  logic [3*10-1:0]              rule_gap_max_ge,
  input  logic [3*7-1:0]               rule_gap_min_le,
  input  logic [3*3-1:0]               rule_span_ge,
  input  logic [3*(LIMIT_BITS+2)-1:0]  rule_span_less_three,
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

  localparam int ENTRY_BITS = 12;

  localparam int SOURCES = 2 + LANES;

  // An entry as the lanes see it: its flags against the lane offsets and
  // where its bounds come from (older, newer, or an end in lane j)
  typedef struct packed {
    logic                  valid;
    logic [LANES-1:0]      pending;
    logic [LANES-1:0]      low_ok;
    logic [LANES-1:0]      high_ok;
    logic                  keep;
    logic [SOURCES-1:0]    low_source;
    logic [SOURCES-1:0]    high_source;
  } entry_t;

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
  logic [LIMIT_BITS-1:0]   gap_min [1:3];
  logic [LIMIT_BITS-1:0]   gap_max [1:3];
  logic [6:0]              gap_ok [1:3];
  logic [10:1]             gap_max_ge [1:3];
  logic [10:4]             gap_min_le [1:3];
  logic [2:0]              span_ge [1:3];
  logic [LIMIT_BITS+1:0]   span_less_three [1:3];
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
      gap_min[k] <= rule_gap_min[LIMIT_BITS*(k-1) +: LIMIT_BITS];
      gap_max[k] <= rule_gap_max[LIMIT_BITS*(k-1) +: LIMIT_BITS];
      gap_ok[k] <= rule_gap_ok[7*(k-1) +: 7];
      gap_max_ge[k] <= rule_gap_max_ge[10*(k-1) +: 10];
      gap_min_le[k] <= rule_gap_min_le[7*(k-1) +: 7];
      span_ge[k] <= rule_span_ge[3*(k-1) +: 3];
      span_less_three[k] <= rule_span_less_three[(LIMIT_BITS+2)*(k-1) +: LIMIT_BITS+2];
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

  // Pass state: state vector, ends per content and lane, interval entries
  logic [POSITIONS-1:0]    state;
  logic [LANES-1:0]        content_end [CONTENTS];
  logic [LANES-1:0]        table_open [1:3];
  logic                    older_valid [1:3];
  logic [ENTRY_BITS-1:0]   older_low [1:3];
  logic [ENTRY_BITS-1:0]   older_high [1:3];
  logic                    newer_valid [1:3];
  logic [ENTRY_BITS-1:0]   newer_low [1:3];
  logic [ENTRY_BITS-1:0]   newer_high [1:3];
  logic [ENTRY_BITS:0]     newer_margin [1:3];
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
        if (i == 0 || content_index[i] == 2'd0) begin
          chain_ok[i][gap] = 1'b0;
        end else begin
          chain_ok[i][gap] = end_mask[i-1] && gap_ok[content_index[i]][gap];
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

  // Interval entries. The ends of the group in the state register go in
  // lane by lane. Only the registered entries are compared, and against
  // constants; entries made in this cycle take their flags from the decoded
  // limits, and every bound is shifted to the next group before the select.
  logic                    older_valid_next [1:3];
  logic [ENTRY_BITS-1:0]   older_low_next [1:3];
  logic [ENTRY_BITS-1:0]   older_high_next [1:3];
  logic                    newer_valid_next [1:3];
  logic [ENTRY_BITS-1:0]   newer_low_next [1:3];
  logic [ENTRY_BITS-1:0]   newer_high_next [1:3];
  logic [ENTRY_BITS:0]     newer_margin_next [1:3];
  logic [LANES-1:0]        table_open_next [1:3];
  logic [3:1]              dropped;

  function automatic logic [ENTRY_BITS-1:0] low_shifted(input logic [ENTRY_BITS-1:0] low);
    return (low >= ENTRY_BITS'(4)) ? low - ENTRY_BITS'(4) : '0;
  endfunction

  always_comb begin
    for (int k = 1; k < CONTENTS; k++) begin
      entry_t old_entry;
      entry_t new_entry;
      entry_t made [LANES];
      logic [LANES-1:0] touch;
      logic [LANES-1:0] made_touch [LANES];
      logic [LANES-1:0] ends;
      logic [ENTRY_BITS-1:0] low_value [SOURCES];
      logic [ENTRY_BITS-1:0] high_value [SOURCES];
      logic [ENTRY_BITS:0] margin_value [SOURCES];

      // Registered entries
      old_entry.valid = older_valid[k];
      new_entry.valid = newer_valid[k];
      for (int j = 0; j < LANES; j++) begin
        old_entry.pending[j] = older_valid[k] && (older_high[k] >= ENTRY_BITS'(j + 1));
        old_entry.low_ok[j] = older_low[k] <= ENTRY_BITS'(8 + j);
        old_entry.high_ok[j] = older_high[k] >= ENTRY_BITS'(8 + j);
        new_entry.pending[j] = newer_valid[k] && (newer_high[k] >= ENTRY_BITS'(j + 1));
        touch[j] = !newer_margin[k][ENTRY_BITS] && (newer_margin[k][ENTRY_BITS-1:0] >= ENTRY_BITS'(j));
        new_entry.low_ok[j] = newer_low[k] <= ENTRY_BITS'(8 + j);
        new_entry.high_ok[j] = newer_high[k] >= ENTRY_BITS'(8 + j);
      end
      old_entry.keep = older_high[k] >= ENTRY_BITS'(5);
      new_entry.keep = newer_high[k] >= ENTRY_BITS'(5);
      old_entry.low_source = SOURCES'(1);
      old_entry.high_source = SOURCES'(1);
      new_entry.low_source = SOURCES'(2);
      new_entry.high_source = SOURCES'(2);

      // Entries made by an end in lane j
      for (int j = 0; j < LANES; j++) begin
        made[j].valid = 1'b1;
        for (int n = 0; n < LANES; n++) begin
          made[j].pending[n] = (n > j) ? gap_max_ge[k][n > j ? n - j : 1] : 1'b0;
          made_touch[j][n] = (n > j) ? span_ge[k][n > j ? n - j - 1 : 0] : 1'b0;
          made[j].low_ok[n] = gap_min_le[k][7 + n - j];
          made[j].high_ok[n] = gap_max_ge[k][7 + n - j];
        end
        made[j].keep = gap_max_ge[k][4 - j];
        made[j].low_source = SOURCES'(1) << (2 + j);
        made[j].high_source = SOURCES'(1) << (2 + j);
      end

      // Lanes in order: extend the newer entry, drop, or shift in a new one
      ends = content_end[k-1] & {LANES{last_content >= 2'(k)}};
      dropped[k] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        logic extend;
        logic drop;
        extend = ends[j] && new_entry.pending[j] && touch[j];
        drop = ends[j] && new_entry.pending[j] && !touch[j] && old_entry.pending[j];
        dropped[k] = dropped[k] || drop;
        if (extend) begin
          new_entry.pending = made[j].pending;
          touch = made_touch[j];
          new_entry.high_ok = made[j].high_ok;
          new_entry.keep = made[j].keep;
          new_entry.high_source = made[j].high_source;
        end else if (ends[j] && !drop) begin
          old_entry = new_entry;
          new_entry = made[j];
          touch = made_touch[j];
        end
      end
      table_open_next[k] = ({LANES{old_entry.valid}} & old_entry.low_ok & old_entry.high_ok)
                         | ({LANES{new_entry.valid}} & new_entry.low_ok & new_entry.high_ok);

      // Bounds in the frame of the next group
      low_value[0] = low_shifted(older_low[k]);
      high_value[0] = older_high[k] - ENTRY_BITS'(4);
      margin_value[0] = '0;
      low_value[1] = low_shifted(newer_low[k]);
      high_value[1] = newer_high[k] - ENTRY_BITS'(4);
      margin_value[1] = newer_margin[k] - (ENTRY_BITS+1)'(4);
      for (int j = 0; j < LANES; j++) begin
        low_value[2 + j] = low_shifted(ENTRY_BITS'(gap_min[k]) + ENTRY_BITS'(j + 1));
        high_value[2 + j] = ENTRY_BITS'(gap_max[k]) + ENTRY_BITS'(j + 1) - ENTRY_BITS'(4);
        margin_value[2 + j] = span_less_three[k] + (ENTRY_BITS+1)'(j);
      end
      older_low_next[k] = '0;
      older_high_next[k] = '0;
      newer_low_next[k] = '0;
      newer_high_next[k] = '0;
      newer_margin_next[k] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        older_low_next[k] = older_low_next[k] | ({ENTRY_BITS{old_entry.low_source[source]}} & low_value[source]);
        older_high_next[k] = older_high_next[k] | ({ENTRY_BITS{old_entry.high_source[source]}} & high_value[source]);
        newer_low_next[k] = newer_low_next[k] | ({ENTRY_BITS{new_entry.low_source[source]}} & low_value[source]);
        newer_high_next[k] = newer_high_next[k] | ({ENTRY_BITS{new_entry.high_source[source]}} & high_value[source]);
        newer_margin_next[k] = newer_margin_next[k] | ({(ENTRY_BITS+1){new_entry.high_source[source]}} & margin_value[source]);
      end
      older_valid_next[k] = old_entry.valid && old_entry.keep;
      newer_valid_next[k] = new_entry.valid && new_entry.keep;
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
        older_valid[k] <= 1'b0;
        newer_valid[k] <= 1'b0;
      end
      overflow <= 1'b0;
    end else if (compare_valid) begin
      state <= lane_state[LANES-1];
      content_end <= lane_end;
      state_window_end <= compare_window_end;
      state_group <= compare_group;
      for (int k = 1; k < CONTENTS; k++) begin
        table_open[k] <= table_open_next[k];
        older_valid[k] <= older_valid_next[k];
        older_low[k] <= older_low_next[k];
        older_high[k] <= older_high_next[k];
        newer_valid[k] <= newer_valid_next[k];
        newer_low[k] <= newer_low_next[k];
        newer_high[k] <= newer_high_next[k];
        newer_margin[k] <= newer_margin_next[k];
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
