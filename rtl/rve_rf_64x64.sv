// Two-port 64x64 register file, one write and one read port on one clock.
// Test mode blocks both ports.
module rve_rf_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] rdata
);

  logic write_access;
  logic read_access;

  assign write_access = write & ~test_mode;
  assign read_access = read & ~test_mode;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_access),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read_access),
    .raddr_in  (read_addr),
    .rdata_out (rdata)
  );

endmodule
