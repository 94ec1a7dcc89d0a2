// Pass control. The next pass is collected from the dispatcher while the
// running one streams; once the running pass's last group has entered the
// lanes, its rules are fetched one slot per cycle from the four rule macros,
// each slot is armed as its word arrives, and the lane feed is started so
// that the first group of the new pass follows SLOTS + 3 cycles after the
// last group of the old. The rule port gets the macros only between fetches.
module rve_engine_ctrl
  import rve_pkg::*;
#(
  parameter int QUEUE = 2 * SLOTS,
  parameter int QUEUE_BITS = $clog2(QUEUE)
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         dsp_valid,
  input  logic                         dsp_end,
  input  logic [7:0]                   dsp_handle,
  input  logic [7:0]                   dsp_rule,
  input  logic [10:0]                  dsp_start,
  input  logic [11:0]                  dsp_stop,
  output logic                         dsp_ready,

  output logic                         pass_valid,
  output logic [3:0]                   pass_packet_slot,
  output logic [8:0]                   pass_first_group,
  output logic [8:0]                   pass_last_group,
  input  logic                         pass_taken,
  output logic                         deliver_start,
  input  logic                         delivered_last,

  output logic [3:0]                   rule_enable,
  output logic                         rule_write,
  output logic [7:0]                   rule_address,
  output logic                         write_capture,

  output logic [SLOTS-1:0]             arm,
  output logic                         arm_used,
  output logic [10:0]                  arm_start,
  output logic [10:0]                  arm_last,
  output logic [7:0]                   arm_handle,
  output logic [7:0]                   arm_rule,
  output logic [QUEUE_BITS-1:0]        arm_position,

  output logic                         reserve,
  output logic [QUEUE_BITS:0]          reserve_count,
  input  logic [QUEUE_BITS:0]          free_count,

  input  logic                         rld_req,
  input  logic                         rld_valid,
  input  logic                         rld_write,
  input  logic [7:0]                   rld_rule,
  input  logic [1:0]                   rld_quarter,
  output logic                         rld_gnt,
  output logic                         readback_valid,
  output logic [1:0]                   readback_quarter
);

  localparam int SLOT_BITS = $clog2(SLOTS + 1);
  localparam int RANK_BITS = $clog2(SLOTS);

  // Queue positions wrap at QUEUE, which need not be a power of two
  function automatic logic [QUEUE_BITS-1:0] queue_add(
    input logic [QUEUE_BITS-1:0] position,
    input logic [SLOT_BITS-1:0]  offset
  );
    logic [QUEUE_BITS:0] sum;
    sum = (QUEUE_BITS+1)'(position) + (QUEUE_BITS+1)'(offset);
    return (sum >= (QUEUE_BITS+1)'(QUEUE)) ? QUEUE_BITS'(sum - (QUEUE_BITS+1)'(QUEUE)) : QUEUE_BITS'(sum);
  endfunction

  // Next pass, collected from the dispatcher
  logic [7:0]              next_rule [SLOTS];
  logic [10:0]             next_start [SLOTS];
  logic [10:0]             next_last [SLOTS];
  logic [RANK_BITS-1:0]    next_rank [SLOTS];
  logic [7:0]              next_handle;
  logic [SLOT_BITS-1:0]    next_count;
  logic                    next_complete;
  logic                    next_requested;
  logic [10:0]             next_low;
  logic [10:0]             next_high;
  logic [10:0]             dsp_last;
  logic                    next_free;
  logic [SLOTS-1:0]        next_fill;
  logic [SLOTS-1:0]        next_filled;

  assign dsp_last = 11'(dsp_stop - 12'd1);

  // next_fill marks the entry that the next candidate goes into and
  // next_filled the entries in use, both kept apart from next_count to spare
  // the entry write enables a decode.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_count <= '0;
      next_fill <= SLOTS'(1);
      next_filled <= '0;
      next_complete <= 1'b0;
      next_requested <= 1'b0;
    end else if (next_free) begin
      next_count <= '0;
      next_fill <= SLOTS'(1);
      next_filled <= '0;
      next_complete <= 1'b0;
      next_requested <= 1'b0;
    end else begin
      if (dsp_valid) begin
        next_count <= next_count + SLOT_BITS'(1);
        next_fill <= next_fill << 1;
        next_filled <= next_filled | next_fill;
        next_complete <= dsp_end;
      end
      if (pass_taken) begin
        next_requested <= 1'b1;
      end
    end
  end

  // Rank by window end, ties in arrival order
  always_ff @(posedge clk) begin
    if (dsp_valid) begin
      logic [RANK_BITS-1:0] rank;
      rank = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (next_filled[s]) begin
          if ({1'b0, next_last[s]} < dsp_stop) begin
            rank = rank + RANK_BITS'(1);
          end else begin
            next_rank[s] <= next_rank[s] + RANK_BITS'(1);
          end
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (next_fill[s]) begin
          next_rule[s] <= dsp_rule;
          next_start[s] <= dsp_start;
          next_last[s] <= dsp_last;
          next_rank[s] <= rank;
        end
      end
      next_handle <= dsp_handle;
      if (next_filled[0] == 1'b0) begin
        next_low <= dsp_start;
        next_high <= dsp_last;
      end else begin
        if (dsp_start < next_low) begin
          next_low <= dsp_start;
        end
        if ({1'b0, next_high} + 12'd1 < dsp_stop) begin
          next_high <= dsp_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dsp_ready <= 1'b0;
    end else begin
      dsp_ready <= next_free || ((next_count == '0) && !dsp_valid);
    end
  end

  assign pass_valid = next_complete && !next_requested;
  assign pass_packet_slot = next_handle[3:0];
  assign pass_first_group = next_low[10:2];
  assign pass_last_group = next_high[10:2];

  // Pass sequence: delivering, then fetching the next pass's rules
  logic                    delivering;
  logic                    fetching;
  logic [SLOT_BITS-1:0]    fetch_step;
  logic                    fetch_start;
  logic [QUEUE_BITS-1:0]   base;
  logic                    readback_active;
  logic [1:0]              readback_step;
  logic [7:0]              readback_rule;

  assign fetch_start = next_complete && next_requested && !delivering && !fetching
                    && !rld_gnt && !readback_active
                    && (free_count >= (QUEUE_BITS+1)'(next_count));
  assign next_free = fetching && (fetch_step == SLOT_BITS'(SLOTS));
  assign deliver_start = next_free;
  assign reserve = fetch_start;
  assign reserve_count = (QUEUE_BITS+1)'(next_count);

  logic                    fetching_next;
  logic [SLOT_BITS-1:0]    fetch_step_next;

  always_comb begin
    fetching_next = fetching;
    fetch_step_next = fetch_step;
    if (fetch_start) begin
      fetching_next = 1'b1;
      fetch_step_next = '0;
    end else if (next_free) begin
      fetching_next = 1'b0;
    end else if (fetching) begin
      fetch_step_next = fetch_step + SLOT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delivering <= 1'b0;
      fetching <= 1'b0;
      fetch_step <= '0;
      base <= '0;
    end else begin
      if (deliver_start) begin
        delivering <= 1'b1;
      end else if (delivered_last) begin
        delivering <= 1'b0;
      end
      fetching <= fetching_next;
      fetch_step <= fetch_step_next;
      if (fetch_start) begin
        base <= queue_add(base, next_count);
      end
    end
  end

  // Base of the pass being armed
  logic [QUEUE_BITS-1:0]   arm_base;

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      arm_base <= base;
    end
  end

  // Slot s is armed in the step after its rule was read
  logic [SLOT_BITS-1:0]    arm_slot;

  assign arm_slot = fetch_step - SLOT_BITS'(1);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      arm[s] = fetching && (fetch_step == SLOT_BITS'(s + 1));
    end
    arm_used = 1'b0;
    arm_start = '0;
    arm_last = '0;
    arm_rule = '0;
    arm_position = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (arm_slot == SLOT_BITS'(s)) begin
        arm_used = SLOT_BITS'(s) < next_count;
        arm_start = next_start[s];
        arm_last = next_last[s];
        arm_rule = next_rule[s];
        arm_position = queue_add(arm_base, SLOT_BITS'(next_rank[s]));
      end
    end
    arm_handle = next_handle;
  end

  // Rule port: grant between fetches, readback one quarter per cycle
  logic                    readback_start;
  logic                    readback_active_next;
  logic [1:0]              readback_step_next;
  logic [7:0]              readback_rule_next;

  assign readback_start = rld_gnt && rld_valid && !rld_write;

  always_comb begin
    readback_active_next = readback_active;
    readback_step_next = readback_step;
    readback_rule_next = readback_rule;
    if (readback_start) begin
      readback_active_next = 1'b1;
      readback_step_next = '0;
      readback_rule_next = rld_rule;
    end else if (readback_active) begin
      readback_step_next = readback_step + 2'd1;
      if (readback_step == 2'd3) begin
        readback_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rld_gnt <= 1'b0;
      readback_active <= 1'b0;
      readback_step <= '0;
    end else begin
      rld_gnt <= rld_req && (rld_gnt || (!fetching && !fetch_start));
      readback_active <= readback_active_next;
      readback_step <= readback_step_next;
    end
  end

  always_ff @(posedge clk) begin
    readback_rule <= readback_rule_next;
  end

  // The read of quarter q returns in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= readback_active;
    end
  end

  always_ff @(posedge clk) begin
    readback_quarter <= readback_step;
  end

  // Rule macros, driven from registers. Reads are set up a cycle ahead and a
  // write goes out in the cycle after its quarter reached the port register,
  // with its data held in rve_engine. The two never meet, because the grant
  // keeps fetches off and no write comes during a readback.
  logic                    write_now;

  assign write_now = rld_gnt && rld_valid && rld_write;
  assign write_capture = write_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      rule_enable <= '0;
      rule_write <= 1'b0;
    end else begin
      rule_enable <= '0;
      rule_write <= write_now;
      if (write_now) begin
        rule_enable <= 4'b0001 << rld_quarter;
      end else if (fetching_next) begin
        for (int s = 0; s < SLOTS; s++) begin
          if ((fetch_step_next == SLOT_BITS'(s)) && next_filled[s]) begin
            rule_enable <= 4'b1111;
          end
        end
      end else if (readback_active_next) begin
        rule_enable <= 4'b0001 << readback_step_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      rule_address <= rld_rule;
    end else if (fetching_next) begin
      rule_address <= readback_rule_next;
      for (int s = 0; s < SLOTS; s++) begin
        if (fetch_step_next == SLOT_BITS'(s)) begin
          rule_address <= next_rule[s];
        end
      end
    end else begin
      rule_address <= readback_rule_next;
    end
  end

endmodule
