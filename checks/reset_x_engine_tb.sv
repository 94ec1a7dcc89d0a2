// Four-state reset check: control outputs must be known once reset has taken hold
`timescale 1ns/1ps

module reset_x_engine_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic checking = 1'b0;
  int errors = 0;

  always #0.5555 clk = ~clk;

  logic         dsp_ready;
  logic         pbr_req_valid;
  logic [10:0]  pbr_req_addr;
  logic         vrd_valid;
  logic [31:0]  vrd_data;
  logic [4:0]   vrd_age;
  logic         vrd_contended;
  logic         rld_gnt;
  logic         rld_rvalid;
  logic [127:0] rld_rdata;
  logic [3:0]   scan_out;

  rve_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .dsp_valid     (1'b0),
    .dsp_ready     (dsp_ready),
    .dsp_end       (1'bx),
    .dsp_handle    ('x),
    .dsp_rule      ('x),
    .dsp_start     ('x),
    .dsp_stop      ('x),
    .pbr_req_valid (pbr_req_valid),
    .pbr_req_addr  (pbr_req_addr),
    .pbr_rsp_valid (1'b0),
    .pbr_rsp_data  ('x),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (1'b1),
    .vrd_data      (vrd_data),
    .vrd_age       (vrd_age),
    .vrd_contended (vrd_contended),
    .rld_req       (1'b0),
    .rld_gnt       (rld_gnt),
    .rld_valid     (1'b0),
    .rld_write     (1'bx),
    .rld_rule      ('x),
    .rld_quarter   ('x),
    .rld_wdata     ('x),
    .rld_rvalid    (rld_rvalid),
    .rld_rdata     (rld_rdata)
  );

  always @(negedge clk) begin
    if (checking && $isunknown({dsp_ready, vrd_valid, pbr_req_valid, rld_gnt, rld_rvalid})) begin
      if (errors < 10) begin
        $display("%t: dsp_ready %b vrd_valid %b pbr_req_valid %b rld_gnt %b rld_rvalid %b", $realtime, dsp_ready,
                 vrd_valid, pbr_req_valid, rld_gnt, rld_rvalid);
      end
      errors++;
    end
  end

  initial begin
    // The engine takes the top's synchronized reset, registered at its pin.
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (60) @(posedge clk);

    if (errors != 0) begin
      $display("RESET X FAIL: rve_engine, %0d samples with an unknown control output", errors);
      $fatal(1, "unknown control output after reset");
    end
    $display("RESET X PASS: rve_engine, dsp_ready vrd_valid pbr_req_valid rld_gnt rld_rvalid known after reset");
    $finish;
  end

endmodule
