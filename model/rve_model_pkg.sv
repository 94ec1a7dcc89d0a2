// Reference model of the rule verifier: rule words, matching and verdicts
package rve_model_pkg;

  import rve_pkg::*;

  typedef logic [RULE_BITS-1:0] rule_word_t;
  typedef logic [7:0] payload_t [MAX_PACKET_BYTES];

  typedef struct packed {
    logic [2:0] code;
    logic [10:0] offset;
  } outcome_t;

  // One content of a rule, as the rule compiler sees it
  typedef struct {
    int length;
    logic [7:0] bytes [16];
    bit fold [16];
    bit wild [16];
    int distance;
    int within_limit;
  } content_t;

  // Rule word fields

  function automatic logic [7:0] position_byte(rule_word_t rule, int i);
    /* verilator no_inline_task */
    return rule[POS_BITS * i + POS_BYTE +: 8];
  endfunction

  function automatic bit position_fold(rule_word_t rule, int i);
    /* verilator no_inline_task */
    return rule[POS_BITS * i + POS_FOLD];
  endfunction

  function automatic bit position_wild(rule_word_t rule, int i);
    /* verilator no_inline_task */
    return rule[POS_BITS * i + POS_WILD];
  endfunction

  function automatic int content_distance(rule_word_t rule, int k);
    /* verilator no_inline_task */
    return int'(rule[LIMITS_LSB + CONTENT_LIMIT_BITS * k +: LIMIT_BITS]);
  endfunction

  function automatic int content_within(rule_word_t rule, int k);
    /* verilator no_inline_task */
    return int'(rule[LIMITS_LSB + CONTENT_LIMIT_BITS * k + LIMIT_BITS +: LIMIT_BITS]);
  endfunction

  function automatic int content_count(rule_word_t rule);
    /* verilator no_inline_task */
    return int'(rule[CONTENT_COUNT_LSB +: 2]) + 1;
  endfunction

  function automatic bit rule_valid(rule_word_t rule);
    /* verilator no_inline_task */
    return rule[RULE_VALID_BIT];
  endfunction

  // Rule word from its contents
  function automatic rule_word_t compile_rule(content_t contents [CONTENTS], int count, bit valid);
    /* verilator no_inline_task */
    rule_word_t rule;
    int position;
    rule = '0;
    position = 0;
    for (int k = 0; k < count; k++) begin
      for (int j = 0; j < contents[k].length; j++) begin
        rule[POS_BITS * position + POS_BYTE +: 8] = contents[k].bytes[j];
        rule[POS_BITS * position + POS_FOLD] = contents[k].fold[j];
        rule[POS_BITS * position + POS_WILD] = contents[k].wild[j];
        if (j == 0) begin
          rule[START_MASK_LSB + position] = 1'b1;
        end
        if (j == contents[k].length - 1) begin
          rule[END_MASK_LSB + position] = 1'b1;
        end
        position++;
      end
      rule[LIMITS_LSB + CONTENT_LIMIT_BITS * k +: LIMIT_BITS] = LIMIT_BITS'(contents[k].distance);
      rule[LIMITS_LSB + CONTENT_LIMIT_BITS * k + LIMIT_BITS +: LIMIT_BITS] = LIMIT_BITS'(contents[k].within_limit);
    end
    rule[RULE_VALID_BIT] = valid;
    rule[CONTENT_COUNT_LSB +: 2] = 2'(count - 1);
    return rule;
  endfunction

  function automatic bit byte_matches(rule_word_t rule, int i, logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] expected;
    expected = position_byte(rule, i);
    if (position_wild(rule, i)) begin
      return 1'b1;
    end
    if (b == expected) begin
      return 1'b1;
    end
    return position_fold(rule, i) && ((b | 8'h20) == (expected | 8'h20));
  endfunction

  // Window end, clipped to the packet
  function automatic int window_stop(int start, int length, int packet_length);
    /* verilator no_inline_task */
    int stop;
    stop = start + length;
    if (stop > packet_length) begin
      stop = packet_length;
    end
    return stop;
  endfunction

  // Verdict of one rule over the window [window_start, window_stop).
  // The payload is applied one byte at a time: the four-lane design must
  // give the same result, since a lane's end opens a later lane's start.
  // Each content k >= 1 keeps two pending intervals of allowed starts, and
  // the ends of the current and the previous group open starts directly,
  // so a dropped end still counts until the end of the next group.
  function automatic outcome_t evaluate(rule_word_t rule, input payload_t payload,
                                        int window_start, int window_stop);
    /* verilator no_inline_task */
    int count;
    int content_of [POSITIONS];
    int end_position [CONTENTS];
    logic [POSITIONS-1:0] state;
    logic [POSITIONS-1:0] next_state;
    int low [CONTENTS][2];
    int high [CONTENTS][2];
    bit busy [CONTENTS][2];
    int newest [CONTENTS];
    int recent [CONTENTS][8];
    int recent_count [CONTENTS];
    bit overflow;
    int k;
    outcome_t result;

    result.offset = '0;
    if (!rule_valid(rule)) begin
      result.code = VD_NO_RULE;
      return result;
    end

    // Contents from the start and end masks
    count = content_count(rule);
    k = -1;
    for (int i = 0; i < POSITIONS; i++) begin
      if (rule[START_MASK_LSB + i]) begin
        k++;
      end
      content_of[i] = (k < count) ? k : -1;
    end
    for (int c = 0; c < CONTENTS; c++) begin
      end_position[c] = -1;
    end
    k = 0;
    for (int i = 0; i < POSITIONS; i++) begin
      if (rule[END_MASK_LSB + i] && k < count) begin
        end_position[k] = i;
        k++;
      end
    end

    for (int c = 0; c < CONTENTS; c++) begin
      busy[c][0] = 0;
      busy[c][1] = 0;
      newest[c] = -1;
      recent_count[c] = 0;
    end
    overflow = 0;
    state = '0;

    for (int p = window_start; p < window_stop; p++) begin

      // State update
      for (int i = 0; i < POSITIONS; i++) begin
        bit gate;
        int c;
        c = content_of[i];
        if (c < 0) begin
          next_state[i] = 1'b0;
          continue;
        end
        if (rule[START_MASK_LSB + i]) begin
          if (c == 0) begin
            gate = (p - window_start >= content_distance(rule, 0)) &&
                   (p - window_start <= content_within(rule, 0));
          end else begin
            gate = 0;
            for (int e = 0; e < 2; e++) begin
              if (busy[c][e] && p >= low[c][e] && p <= high[c][e]) begin
                gate = 1;
              end
            end
            for (int r = 0; r < recent_count[c]; r++) begin
              int e;
              e = recent[c][r];
              if (e / LANES >= p / LANES - 1 &&
                  p >= e + 1 + content_distance(rule, c) && p <= e + 1 + content_within(rule, c)) begin
                gate = 1;
              end
            end
          end
        end else begin
          gate = (i > 0) ? state[i - 1] : 1'b0;
        end
        next_state[i] = gate && byte_matches(rule, i, payload[p]);
      end
      state = next_state;

      // Ends
      if (end_position[count - 1] >= 0 && state[end_position[count - 1]]) begin
        result.code = VD_MATCH;
        result.offset = 11'(p);
        return result;
      end
      for (int c = 0; c < count - 1; c++) begin
        int next_low;
        int next_high;
        int n;
        if (end_position[c] < 0 || !state[end_position[c]]) begin
          continue;
        end

        // Ends of the last two groups
        if (recent_count[c + 1] == 8) begin
          for (int r = 1; r < 8; r++) begin
            recent[c + 1][r - 1] = recent[c + 1][r];
          end
          recent_count[c + 1]--;
        end
        recent[c + 1][recent_count[c + 1]] = p;
        recent_count[c + 1]++;

        // Pending intervals
        next_low = p + 1 + content_distance(rule, c + 1);
        next_high = p + 1 + content_within(rule, c + 1);
        n = newest[c + 1];
        if (n >= 0 && busy[c + 1][n] && next_low <= high[c + 1][n] + 1) begin
          if (next_high > high[c + 1][n]) begin
            high[c + 1][n] = next_high;
          end
        end else begin
          for (int e = 0; e < 2; e++) begin
            if (busy[c + 1][e] && high[c + 1][e] <= p) begin
              busy[c + 1][e] = 0;
            end
          end
          if (!busy[c + 1][0] || !busy[c + 1][1]) begin
            n = busy[c + 1][0] ? 1 : 0;
            busy[c + 1][n] = 1;
            low[c + 1][n] = next_low;
            high[c + 1][n] = next_high;
            newest[c + 1] = n;
          end else begin
            overflow = 1;
          end
        end
      end
    end

    result.code = overflow ? VD_UNDECIDED : VD_NO_MATCH;
    return result;
  endfunction

  // Verdict of one candidate, as it leaves the block
  function automatic outcome_t candidate_outcome(rule_word_t rule, input payload_t payload,
                                                 int packet_length, int start, int length);
    /* verilator no_inline_task */
    outcome_t result;
    if (start >= packet_length) begin
      result.code = VD_NO_MATCH;
      result.offset = '0;
      return result;
    end
    return evaluate(rule, payload, start, window_stop(start, length, packet_length));
  endfunction

  function automatic logic [31:0] verdict_word(int handle, int rule_id, outcome_t outcome);
    /* verilator no_inline_task */
    logic [31:0] word;
    word = '0;
    word[VD_HANDLE_LSB +: 8] = 8'(handle);
    word[VD_RULE_LSB +: 10] = 10'(rule_id);
    word[VD_OFFSET_LSB +: 11] = outcome.offset;
    word[VD_CODE_LSB +: 3] = outcome.code;
    return word;
  endfunction

  // Verdict order inside one pass: window end first, then transfer order
  function automatic bit leaves_before(int stop_a, int index_a, int stop_b, int index_b);
    /* verilator no_inline_task */
    return (stop_a < stop_b) || (stop_a == stop_b && index_a < index_b);
  endfunction

endpackage
