// Two-entry skid buffer at an input channel. The head is always the main
// register, so the output comes straight from flops; a transfer that arrives
// while the main register is held goes into the spare register, and ready
// (a flop) falls while the spare is in use. Ready is cleared by reset_early,
// one cycle ahead of the logic behind it.
module rve_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_early,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             spare_valid,
  output logic [WIDTH-1:0] spare_data
);

  logic main_valid;
  logic push;
  logic main_free;
  logic main_valid_next;
  logic spare_valid_next;

  assign push = in_valid & in_ready;
  assign main_free = ~main_valid | out_ready;

  // A push never meets a full spare, because ready is low while it is full.
  assign main_valid_next = ~main_free | spare_valid | push;
  assign spare_valid_next = ~main_free & (spare_valid | push);

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_early) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~spare_valid_next;
    end
  end

  // The data registers load whether or not valid is high, so that the input
  // valid fans out to the two valid flags alone.
  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_data <= in_data;
    end
    if (main_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  assign out_valid = main_valid;

endmodule
