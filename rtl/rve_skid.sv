// Two-entry skid buffer at an input channel, with ready from a flop
module rve_skid #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data,

  output logic [1:0]            held_valid,
  output logic [1:0][WIDTH-1:0] held_data
);

  logic [1:0]            entry_valid;
  logic [1:0][WIDTH-1:0] entry_data;
  logic                  write_ptr;
  logic                  read_ptr;
  logic                  push;
  logic                  pop;
  logic [1:0]            entry_valid_next;

  assign out_valid = entry_valid[read_ptr];
  assign out_data = entry_data[read_ptr];
  assign held_valid = entry_valid;
  assign held_data = entry_data;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_ptr] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_ptr] = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      in_ready <= ~(&entry_valid_next);
    end
  end

  // The free entry takes the pins in every cycle that ready is high, valid or
  // not, so that the input valid fans out to the two valid flags alone.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry_data[write_ptr] <= in_data;
    end
  end

endmodule
