// Four-state reset check: control outputs must be known once reset has taken hold
`timescale 1ns/1ps

module reset_x_top_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic checking = 1'b0;
  logic fabric_checking = 1'b0;
  int errors = 0;

  always #0.5555 clk = ~clk;
  always #2 hclk = ~hclk;

  logic        pf_beat_ready;
  logic        pf_cand_ready;
  logic        vd_valid;
  logic [31:0] vd_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [19:0] scan_out;

  // Idle interfaces: every valid low, the data behind it unknown
  rve_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out),
    .pf_beat_valid  (1'b0),
    .pf_beat_ready  (pf_beat_ready),
    .pf_beat_data   ('x),
    .pf_beat_sop    (1'bx),
    .pf_beat_eop    (1'bx),
    .pf_beat_handle ('x),
    .pf_beat_bytes  ('x),
    .pf_cand_valid  (1'b0),
    .pf_cand_ready  (pf_cand_ready),
    .pf_cand_handle ('x),
    .pf_cand_rule   ('x),
    .pf_cand_start  ('x),
    .pf_cand_length ('x),
    .pf_cand_last   (1'bx),
    .vd_valid       (vd_valid),
    .vd_ready       (1'b1),
    .vd_data        (vd_data),
    .hsel           (1'b0),
    .haddr          ('x),
    .htrans         (2'b00),
    .hwrite         (1'bx),
    .hsize          ('x),
    .hwdata         ('x),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata)
  );

  always @(negedge clk) begin
    if (checking && $isunknown({pf_beat_ready, pf_cand_ready, vd_valid})) begin
      if (errors < 10) begin
        $display("%t: pf_beat_ready %b pf_cand_ready %b vd_valid %b", $realtime, pf_beat_ready, pf_cand_ready,
                 vd_valid);
      end
      errors++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking && $isunknown({hreadyout, hresp})) begin
      if (errors < 10) $display("%t: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
      errors++;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    // Start from X, then both resets together
    core_cycles(4);
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_cycles(8);
    checking = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    fabric_checking = 1'b1;
    core_cycles(16);
    rst_n = 1'b1;
    hresetn = 1'b1;
    core_cycles(100);

    // Each reset alone
    rst_n = 1'b0;
    core_cycles(16);
    rst_n = 1'b1;
    core_cycles(60);
    hresetn = 1'b0;
    core_cycles(32);
    hresetn = 1'b1;
    core_cycles(60);

    if (errors != 0) begin
      $display("RESET X FAIL: rve_top, %0d samples with an unknown control output", errors);
      $fatal(1, "unknown control output after reset");
    end
    $display("RESET X PASS: rve_top, pf_beat_ready pf_cand_ready vd_valid hreadyout hresp known after reset");
    $finish;
  end

endmodule
