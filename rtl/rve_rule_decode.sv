// Rule word decode, shared by the slots on the rule fetch path
module rve_rule_decode
  import rve_pkg::*;
(
  input  logic [RULE_BITS-1:0]         rule,
  input  logic [10:0]                  window_start,
  output logic [2*POSITIONS-1:0]       content_index,
  output logic [3*LIMIT_BITS-1:0]      gap_min,
  output logic [3*LIMIT_BITS-1:0]      gap_max,
  output logic [3*7-1:0]               gap_ok,
  output logic [3*10-1:0]              gap_max_ge,
  output logic [3*7-1:0]               gap_min_le,
  output logic [3*3-1:0]               span_ge,
  output logic [3*(LIMIT_BITS+2)-1:0]  span_less_three,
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

  // Gap flags of contents 1 to 3
  always_comb begin
    for (int k = 1; k < CONTENTS; k++) begin
      gap_min[LIMIT_BITS*(k-1) +: LIMIT_BITS] = limit_min[k];
      gap_max[LIMIT_BITS*(k-1) +: LIMIT_BITS] = limit_max[k];
      for (int gap = 0; gap < 7; gap++) begin
        gap_ok[7*(k-1) + gap] = (limit_min[k] <= LIMIT_BITS'(gap)) && (limit_max[k] >= LIMIT_BITS'(gap));
      end
      for (int n = 1; n <= 10; n++) begin
        gap_max_ge[10*(k-1) + n - 1] = limit_max[k] >= LIMIT_BITS'(n);
      end
      for (int n = 4; n <= 10; n++) begin
        gap_min_le[7*(k-1) + n - 4] = limit_min[k] <= LIMIT_BITS'(n);
      end
      span_less_three[(LIMIT_BITS+2)*(k-1) +: LIMIT_BITS+2] = {2'b00, limit_max[k]} - {2'b00, limit_min[k]} - (LIMIT_BITS+2)'(3);
      for (int n = 0; n < 3; n++) begin
        span_ge[3*(k-1) + n] = {1'b0, limit_max[k]} >= {1'b0, limit_min[k]} + (LIMIT_BITS+1)'(n);
      end
    end
  end

endmodule
