// Single-port 256x128 SRAM. Test mode blocks every access, so that scan
// shift and capture never write the array.
module rve_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic access;

  assign access = enable & ~test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
