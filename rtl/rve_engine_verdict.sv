// Engine verdict queue and port. Every candidate of a pass owns a queue
// position, its rank by window end, so that verdicts which leave the slots in
// the same cycle still go out one per cycle in window-end order. The head
// position goes straight from the slot to the port register when the queue
// holds nothing ahead of it. A spare register behind the port takes the head
// while the port is held, so only the port registers see vrd_ready.
module rve_engine_verdict
  import rve_pkg::*;
#(
  parameter int QUEUE = 2 * SLOTS,
  parameter int QUEUE_BITS = $clog2(QUEUE)
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic [SLOTS-1:0]         slot_valid,
  input  logic [31:0]              slot_word [SLOTS],
  input  logic [QUEUE_BITS-1:0]    slot_position [SLOTS],

  input  logic                     reserve,
  input  logic [QUEUE_BITS:0]      reserve_count,
  output logic [QUEUE_BITS:0]      free_count,

  output logic                     vrd_valid,
  input  logic                     vrd_ready,
  output logic [31:0]              vrd_data,
  output logic [4:0]               vrd_age,
  output logic                     vrd_contended
);

  localparam logic [4:0] AGE_AT_QUEUE = 5'd4;

  function automatic logic [4:0] age_step(input logic [4:0] age);
    return (age == 5'd31) ? age : age + 5'd1;
  endfunction

  // Queue entries
  logic [QUEUE-1:0]        entry_valid;
  logic [31:0]             entry_word [QUEUE];
  logic [4:0]              entry_age [QUEUE];
  logic [QUEUE-1:0]        entry_contended;
  logic [QUEUE_BITS-1:0]   head;
  logic [QUEUE_BITS:0]     reserved;

  // Verdicts leaving the slots, by position
  logic [QUEUE-1:0]        arriving;
  logic [31:0]             arriving_word [QUEUE];

  always_comb begin
    for (int p = 0; p < QUEUE; p++) begin
      arriving[p] = 1'b0;
      arriving_word[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[s] && (slot_position[s] == QUEUE_BITS'(p))) begin
          arriving[p] = 1'b1;
          arriving_word[p] = arriving_word[p] | slot_word[s];
        end
      end
    end
  end

  // Port register and its spare. vrd_ready comes from a flip-flop in the
  // collector and selects only the load of these registers, so the queue pops
  // on the registered push_ready and never waits for the grant.
  logic                    head_ready;
  logic                    take;
  logic                    port_free;
  logic                    push_ready;
  logic                    spare_valid;
  logic                    spare_valid_next;
  logic [31:0]             spare_word;
  logic [QUEUE_BITS-1:0]   head_next;
  logic [31:0]             head_word;
  logic [4:0]              head_age;
  logic                    head_contended;

  // Head entry, selected over the QUEUE positions only
  logic                    head_entry_valid;
  logic                    head_arriving;
  logic [31:0]             head_entry_word;
  logic [31:0]             head_arriving_word;
  logic [4:0]              head_entry_age;
  logic                    head_entry_contended;

  always_comb begin
    head_entry_valid = 1'b0;
    head_arriving = 1'b0;
    head_entry_word = '0;
    head_arriving_word = '0;
    head_entry_age = '0;
    head_entry_contended = 1'b0;
    for (int p = 0; p < QUEUE; p++) begin
      if (head == QUEUE_BITS'(p)) begin
        head_entry_valid = entry_valid[p];
        head_arriving = arriving[p];
        head_entry_word = entry_word[p];
        head_arriving_word = arriving_word[p];
        head_entry_age = entry_age[p];
        head_entry_contended = entry_contended[p];
      end
    end
  end

  assign head_ready = head_entry_valid || head_arriving;
  assign take = head_ready && push_ready;
  assign head_next = (head == QUEUE_BITS'(QUEUE - 1)) ? '0 : head + QUEUE_BITS'(1);
  assign head_word = head_entry_valid ? head_entry_word : head_arriving_word;
  assign head_age = head_entry_valid ? age_step(head_entry_age) : AGE_AT_QUEUE;
  assign head_contended = head_entry_valid && head_entry_contended;

  assign port_free = vrd_ready || !vrd_valid;
  assign spare_valid_next = !port_free && (spare_valid || take);

  always_ff @(posedge clk) begin
    if (reset) begin
      vrd_valid <= 1'b0;
      spare_valid <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      vrd_valid <= !port_free || spare_valid || take;
      spare_valid <= spare_valid_next;
      push_ready <= !spare_valid_next;
    end
  end

  // A verdict that waits in the spare or in a held port counts as
  // contended, and the latency monitor never reads its age, so only a
  // verdict loaded from the head carries one.
  always_ff @(posedge clk) begin
    if (port_free) begin
      vrd_data <= spare_valid ? spare_word : head_word;
      vrd_age <= head_age;
      vrd_contended <= spare_valid || head_contended;
    end else begin
      vrd_contended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_word <= head_word;
    end
  end

  // Queue update
  // An arriving verdict is contended when the spare register is full, and
  // also when a contended verdict still waits in the queue: every valid entry
  // is ahead of it, so it leaves behind them.
  logic backlog_contended;

  assign backlog_contended = |(entry_valid & entry_contended);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head <= '0;
    end else begin
      for (int p = 0; p < QUEUE; p++) begin
        if (take && (head == QUEUE_BITS'(p))) begin
          entry_valid[p] <= 1'b0;
        end else if (arriving[p]) begin
          entry_valid[p] <= 1'b1;
        end
      end
      if (take) begin
        head <= head_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < QUEUE; p++) begin
      if (arriving[p]) begin
        entry_word[p] <= arriving_word[p];
        entry_age[p] <= AGE_AT_QUEUE;
        entry_contended[p] <= !push_ready || backlog_contended;
      end else begin
        entry_age[p] <= age_step(entry_age[p]);
        entry_contended[p] <= entry_contended[p] || !push_ready;
      end
    end
  end

  // Positions reserved by started passes, one fewer for each verdict taken
  logic [QUEUE_BITS:0]     reserved_kept;
  logic [QUEUE_BITS:0]     reserved_taken;

  assign reserved_kept = reserved + (reserve ? reserve_count : '0);
  assign reserved_taken = reserved_kept - (QUEUE_BITS+1)'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= take ? reserved_taken : reserved_kept;
    end
  end

  assign free_count = (QUEUE_BITS+1)'(QUEUE) - reserved;

endmodule
