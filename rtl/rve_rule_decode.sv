// Rule word decode, shared by the slots on the rule fetch path
module rve_rule_decode
  import rve_pkg::*;
(
  input  logic [RULE_BITS-1:0]         rule,
  input  logic [10:0]                  window_start,
  output logic [2*POSITIONS-1:0]       content_index,
  output logic [3*7-1:0]               gap_ok,
  output logic [3*14-1:0]              gap_max_ge,
  output logic [3*11-1:0]              gap_min_le,
  output logic [3*11-1:0]              span_ge,
  output logic [3*12-1:0]              low_base,
  output logic [3*12-1:0]              high_base,
  output logic [3*12-1:0]              span_base,
  output logic [11:0]                  first_low,
  output logic [11:0]                  first_high
);

  logic [POSITIONS-1:0] start_mask;
  logic [LIMIT_BITS-1:0] limit_min [CONTENTS];
  logic [LIMIT_BITS-1:0] limit_max [CONTENTS];

  assign start_mask = rule[START_MASK_LSB +: POSITIONS];

  always_comb begin
    for (int k = 0; k < CONTENTS; k++) begin
      limit_min[k] = rule[LIMITS_LSB + CONTENT_LIMIT_BITS*k +: LIMIT_BITS];
      limit_max[k] = rule[LIMITS_LSB + CONTENT_LIMIT_BITS*k + LIMIT_BITS +: LIMIT_BITS];
    end
  end

  // Content of each position: starts seen so far, less one
  always_comb begin
    logic [1:0] count;
    count = 2'd3;
    for (int i = 0; i < POSITIONS; i++) begin
      if (start_mask[i]) begin
        count = count + 2'd1;
      end
      content_index[2*i +: 2] = count;
    end
  end

  // Content 0 counts from the window start
  assign first_low = {1'b0, window_start} + {1'b0, limit_min[0]};
  assign first_high = {1'b0, window_start} + {1'b0, limit_max[0]};

  // Gap flags of contents 1 to 3, and the bounds of an interval made by an
  // end in lane 0, less 3, in the frame of the group after next
  always_comb begin
    logic [11:0] span;
    for (int k = 1; k < CONTENTS; k++) begin
      for (int gap = 0; gap < 7; gap++) begin
        gap_ok[7*(k-1) + gap] = (limit_min[k] <= LIMIT_BITS'(gap)) && (limit_max[k] >= LIMIT_BITS'(gap));
      end
      for (int n = 1; n <= 14; n++) begin
        gap_max_ge[14*(k-1) + n - 1] = limit_max[k] >= LIMIT_BITS'(n);
      end
      for (int n = 4; n <= 14; n++) begin
        gap_min_le[11*(k-1) + n - 4] = limit_min[k] <= LIMIT_BITS'(n);
      end
      span = {1'b0, limit_max[k]} - {1'b0, limit_min[k]};
      for (int n = 0; n <= 10; n++) begin
        span_ge[11*(k-1) + n] = !span[11] && (span[10:0] >= 11'(n));
      end
      low_base[12*(k-1) +: 12] = {1'b0, limit_min[k]} - 12'd3;
      high_base[12*(k-1) +: 12] = {1'b0, limit_max[k]} - 12'd3;
      span_base[12*(k-1) +: 12] = span - 12'd3;
    end
  end

endmodule
