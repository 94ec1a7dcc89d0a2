// Hold of the AHB bridge's crossing data, on the RTL

// Sign-off builds this bench in Verilator on the netlists and on its mutants,
// where the bridge registers have no names, and its rules keep that bench at
// the design's ports. The check is left out of Verilator builds for that
// reason, and runs in the simulator's runs of the RTL.
`ifndef VERILATOR

  // Each side is sampled just before the edges of its own clock. The data
  // may change at the edge that raises the request or the acknowledge,
  // because the far side waits for the synchronized level, but not at any
  // later edge up to and including the one that lowers it.
  logic        sampled_bridge_request = 1'b0;
  logic [14:0] sampled_bridge_addr;
  logic        sampled_bridge_write;
  logic [31:0] sampled_bridge_wdata;
  logic        sampled_bridge_ack = 1'b0;
  logic [31:0] sampled_bridge_rdata;
  logic        sampled_bridge_error;

  function automatic void check_held(string name, logic [31:0] held, logic [31:0] value, string level);
    if (value !== held) begin
      fail($sformatf("%s changed from 0x%0h to 0x%0h while %s was high", name, held, value, level));
    end
  endfunction

  // Request side, on hclk
  initial begin
    forever begin
      @(posedge hclk);
      #(2.0 * hclk_half_ns - SAMPLE_LEAD_NS);
      if (sampled_bridge_request === 1'b1) begin
        check_held("bridge_addr", 32'(sampled_bridge_addr), 32'(dut.u_ahb_slave.bridge_addr), "bridge_request");
        check_held("bridge_write", 32'(sampled_bridge_write), 32'(dut.u_ahb_slave.bridge_write), "bridge_request");
        check_held("bridge_wdata", sampled_bridge_wdata, dut.u_ahb_slave.bridge_wdata, "bridge_request");
      end
      sampled_bridge_request = dut.u_ahb_slave.bridge_request;
      sampled_bridge_addr = dut.u_ahb_slave.bridge_addr;
      sampled_bridge_write = dut.u_ahb_slave.bridge_write;
      sampled_bridge_wdata = dut.u_ahb_slave.bridge_wdata;
    end
  end

  // Acknowledge side, on clk
  initial begin
    forever begin
      @(posedge clk);
      #(2.0 * clk_half_ns - SAMPLE_LEAD_NS);
      if (sampled_bridge_ack === 1'b1) begin
        check_held("bridge_rdata", sampled_bridge_rdata, dut.u_csr.bridge_rdata, "bridge_ack");
        check_held("bridge_error", 32'(sampled_bridge_error), 32'(dut.u_csr.bridge_error), "bridge_ack");
      end
      sampled_bridge_ack = dut.u_csr.bridge_ack;
      sampled_bridge_rdata = dut.u_csr.bridge_rdata;
      sampled_bridge_error = dut.u_csr.bridge_error;
    end
  end

`endif
