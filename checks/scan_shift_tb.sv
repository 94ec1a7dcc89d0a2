// Scan shift through every chain of one level's netlist
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 65536;
  localparam int EXTRA_CYCLES = 256;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift clocks, both at 10 ns
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

`ifdef SCAN_TOP
  rve_top dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rve_engine dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  bit inverts [CHAINS];
  bit shifted [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] state [CHAINS];

  initial begin
    string table_file;
    string line;
    int file;
    int chain;
    int chain_length;
    int parity;
    int cycles;
    int failed;

    // Chain table_file from the netlist
    foreach (length[c]) length[c] = -1;
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no chain table_file (+chains=FILE)");
    file = $fopen(table_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", table_file);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, parity) != 3) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d is outside 0 to %0d", chain, CHAINS - 1);
      length[chain] = chain_length;
      inverts[chain] = parity[0];
    end
    $fclose(file);
    cycles = 0;
    foreach (length[c]) begin
      if (length[c] < 1) $fatal(1, "chain %0d has no length in %s", c, table_file);
      if (length[c] + EXTRA_CYCLES > cycles) cycles = length[c] + EXTRA_CYCLES;
      state[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
    end
    if (cycles > MAX_CYCLES) $fatal(1, "chains longer than %0d cycles", MAX_CYCLES - EXTRA_CYCLES);

    // Shift a random pattern and compare each output bit with the input
    // bit of exactly one chain length earlier. Inputs change and outputs
    // are sampled at the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (shifted[c][cycle - length[c]] ^ inverts[c])) begin
            if (mismatches[c] < 5) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", c, cycle, scan_out[c],
                       shifted[c][cycle - length[c]] ^ inverts[c]);
            end
            mismatches[c]++;
          end
        end
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        shifted[c][cycle] = state[c][0];
        scan_in[c] = state[c][0];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  length %5d  %s  %0d bits compared  %0d wrong", c, length[c],
               inverts[c] ? "inverting    " : "non-inverting", compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < EXTRA_CYCLES) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
