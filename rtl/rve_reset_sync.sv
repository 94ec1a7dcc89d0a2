// Reset synchronizer. The two asynchronous-clear stages release the reset on
// a clock edge; the two plain stages behind them also align its assertion to
// the clock, because every other register takes the reset synchronously and
// an unaligned assertion could land in their setup window. In test mode the
// reset comes straight from the pin. reset_early leads reset by one cycle
// at both ends, for the ready flops at the pins, so that no port shows ready
// at an edge where the logic behind it is in reset.
module rve_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_early,
  output logic reset
);

  logic hold1;
  logic hold2;
  logic align1;
  logic align2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold1 <= 1'b0;
      hold2 <= 1'b0;
    end else begin
      hold1 <= 1'b1;
      hold2 <= hold1;
    end
  end

  always_ff @(posedge clk) begin
    align1 <= hold2;
    align2 <= align1;
  end

  assign reset_early = test_mode ? ~rst_n : ~align1;
  assign reset = test_mode ? ~rst_n : ~align2;

endmodule
