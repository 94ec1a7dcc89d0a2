// Register file in the core domain, the far end of the AHB bridge. A request
// is copied when it is taken and acknowledged when it is done; rule commits
// and readbacks hold the acknowledge until their burst on the engine's rule
// port has ended. The core reports itself in reset until it has seen the
// request low after a core reset, so that a request left up across the reset
// ends in ERROR on the bus and is never run.
module rve_csr (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Bridge, from the fabric domain
  input  logic                  bridge_request,
  input  logic [14:0]           bridge_addr,
  input  logic                  bridge_write,
  input  logic [31:0]           bridge_wdata,

  // Bridge, launched on clk
  output logic                  bridge_ack,
  output logic                  bridge_busy,
  output logic                  core_in_reset,
  output logic [31:0]           bridge_rdata,
  output logic                  bridge_error,

  // Engine rule ports
  output logic [3:0]            rld_req,
  input  logic [3:0]            rld_gnt,
  output logic [3:0]            rld_valid,
  output logic                  rld_write,
  output logic [7:0]            rld_rule,
  output logic [1:0]            rld_quarter,
  output logic [127:0]          rld_wdata,
  input  logic [3:0]            rld_rvalid,
  input  logic [3:0][127:0]     rld_rdata,

  // Counter events
  input  logic [3:0]            count_pass,
  input  logic [3:0]            count_verdict,
  input  logic [3:0]            count_match,
  input  logic                  count_packet,
  input  logic                  count_beat,
  input  logic                  count_dropped,
  input  logic                  count_candidate,
  input  logic                  count_stale,
  input  logic                  count_undecided,

  // Latency monitor
  input  logic [4:0]            latency_max,
  output logic                  latency_clear
);

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    EXEC,
    GRANT,
    SEND,
    READ,
    DROP,
    RELEASE,
    ACK
  } state_t;

  localparam int COUNTERS = 18;

  state_t       state;
  logic         request_seen;
  logic         armed;
  logic         take;
  logic [14:0]  addr;
  logic         write;
  logic         readback;
  logic [1:0]   engine;
  logic [1:0]   quarter;
  logic [3:0]   gnt_seen;
  logic         rvalid_seen;
  logic [127:0] word;
  logic [9:0]   wdata;
  logic [15:0]  staged;

  logic [15:0][31:0]         staging;
  logic [COUNTERS-1:0][31:0] counter;

  // Request synchronizer. It comes out of reset as "requested", so that a
  // request already up when the reset ends is not taken for a new one.
  rve_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (bridge_request),
    .sync_out (request_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (~request_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= reset | ~armed;
  end

  assign take = (state == IDLE) & request_seen & armed;

  // Address decode, registered in DECODE
  logic        sel_stage;
  logic        sel_commit;
  logic        sel_readback;
  logic        sel_status;
  logic        sel_control;
  logic        sel_latency;
  logic        sel_engine;
  logic        sel_block;
  logic [15:0] stage_select;
  logic [COUNTERS-1:0] counter_select;
  logic        mapped;
  logic        read_only;
  logic        commit_refused;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      sel_stage <= addr[14:4] == 11'h000;
      sel_commit <= addr == 15'h0010;
      sel_readback <= addr == 15'h0011;
      sel_status <= addr == 15'h0012;
      sel_control <= addr == 15'h0013;
      sel_latency <= addr == 15'h0014;
      sel_engine <= (addr[14:4] == 11'h004) & (addr[1:0] != 2'd3);
      sel_block <= (addr[14:3] == 12'h00A) & (addr[2:0] <= 3'd5);
      commit_refused <= staged != 16'hFFFF;
      for (int n = 0; n < 16; n++) begin
        stage_select[n] <= (addr[14:4] == 11'h000) & (addr[3:0] == 4'(n));
      end
      // Counters 0 to 11 are PASSES, VERDICTS and MATCHES of engines 0 to 3
      // in address order; 12 to 17 follow the block counters' addresses.
      for (int e = 0; e < 4; e++) begin
        for (int k = 0; k < 3; k++) begin
          counter_select[3 * e + k] <= (addr[14:4] == 11'h004) & (addr[3:2] == 2'(e)) &
                                       (addr[1:0] == 2'(k));
        end
      end
      for (int b = 0; b < 6; b++) begin
        counter_select[12 + b] <= (addr[14:3] == 12'h00A) & (addr[2:0] == 3'(b));
      end
    end
  end

  assign mapped = sel_stage | sel_commit | sel_readback | sel_status | sel_control |
                  sel_latency | sel_engine | sel_block;
  assign read_only = sel_status | sel_latency | sel_engine | sel_block;

  // Read value, from one-hot selects
  logic [31:0] read_value;

  always_comb begin
    read_value = {16'd0, {16{sel_status}} & staged} | {27'd0, {5{sel_latency}} & latency_max};
    for (int n = 0; n < 16; n++) begin
      read_value = read_value | ({32{stage_select[n]}} & staging[n]);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_value = read_value | ({32{counter_select[i]}} & counter[i]);
    end
  end

  // Request handling
  logic exec_write;
  logic stage_write;
  logic control_write;
  logic start_rule_op;

  assign exec_write = (state == EXEC) & write;
  assign stage_write = exec_write & sel_stage;
  assign control_write = exec_write & sel_control;
  assign start_rule_op = exec_write & ((sel_commit & ~commit_refused) | sel_readback);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bridge_ack <= 1'b0;
      bridge_busy <= 1'b0;
      rld_req <= 4'd0;
      rld_valid <= 4'd0;
      staged <= 16'd0;
      latency_clear <= 1'b0;
    end else begin
      latency_clear <= control_write & wdata[1];
      if (stage_write) begin
        staged <= staged | stage_select;
      end

      case (state)
        IDLE: begin
          if (take) begin
            bridge_busy <= 1'b1;
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= EXEC;
        end

        EXEC: begin
          if (start_rule_op) begin
            rld_req[wdata[9:8]] <= 1'b1;
            state <= GRANT;
          end else begin
            bridge_ack <= 1'b1;
            state <= ACK;
          end
        end

        GRANT: begin
          if (gnt_seen[engine]) begin
            rld_valid[engine] <= 1'b1;
            state <= readback ? READ : SEND;
          end
        end

        SEND: begin
          if (quarter == 2'd3) begin
            state <= DROP;
          end
        end

        READ: begin
          rld_valid <= 4'd0;
          if (rvalid_seen & (quarter == 2'd3)) begin
            state <= DROP;
          end
        end

        DROP: begin
          rld_valid <= 4'd0;
          rld_req <= 4'd0;
          state <= RELEASE;
        end

        RELEASE: begin
          if (~gnt_seen[engine]) begin
            staged <= readback ? 16'hFFFF : 16'h0000;
            bridge_ack <= 1'b1;
            state <= ACK;
          end
        end

        default: begin
          if (~request_seen) begin
            bridge_ack <= 1'b0;
            bridge_busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request copy and response
  always_ff @(posedge clk) begin
    if (take) begin
      addr <= bridge_addr;
      write <= bridge_write;
    end
    if (state == EXEC) begin
      bridge_rdata <= write ? 32'd0 : read_value;
      bridge_error <= ~mapped | (write & read_only) | (write & sel_commit & commit_refused);
      readback <= sel_readback;
      engine <= wdata[9:8];
    end
  end

  // Word register
  // It holds the write data four times over, or a quarter read back from an
  // engine, so that each staging word loads from one place.
  logic word_clock;

  rve_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (take | (state == READ)),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= (state == READ) ? rld_rdata[engine] : {4{bridge_wdata}};
  end

  assign wdata = word[9:0];

  // Rule port
  always_ff @(posedge clk) begin
    gnt_seen <= rld_gnt;
    rvalid_seen <= rld_rvalid[engine];

    if (state == EXEC) begin
      rld_rule <= wdata[7:0];
      rld_write <= ~sel_readback;
    end


    if (state == EXEC) begin
      quarter <= 2'd0;
    end else if ((state == SEND) | ((state == READ) & rvalid_seen)) begin
      quarter <= quarter + 2'd1;
    end else if ((state == GRANT) & gnt_seen[engine] & ~readback) begin
      quarter <= 2'd1;
    end
  end

  logic quarter_clock;

  rve_clock_gate u_quarter_gate (
    .clk       (clk),
    .enable    ((state == GRANT) | (state == SEND) | (state == READ)),
    .scan_en   (scan_en),
    .gated_clk (quarter_clock)
  );

  always_ff @(posedge quarter_clock) begin
    rld_wdata <= staging[4 * quarter +: 4];
    rld_quarter <= quarter;
  end

  // Staging register, one clock gate per word
  for (genvar n = 0; n < 16; n++) begin : g_stage
    logic        load;
    logic        gated_clk;
    logic [31:0] stored;

    assign load = (stage_write & stage_select[n]) |
                  ((state == READ) & rvalid_seen & (quarter == 2'(n / 4)));

    rve_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= word[32 * (n % 4) +: 32];
    end

    assign staging[n] = stored;
  end

  // Counters
  // Each counter has its own clock gate. The low half's all-ones state is
  // kept in a flop, so the two 16-bit halves increment in parallel.
  logic [COUNTERS-1:0] event_in;
  logic                counter_clear;

  assign event_in = {count_undecided, count_stale, count_candidate, count_dropped, count_beat,
                     count_packet,
                     count_match[3], count_verdict[3], count_pass[3],
                     count_match[2], count_verdict[2], count_pass[2],
                     count_match[1], count_verdict[1], count_pass[1],
                     count_match[0], count_verdict[0], count_pass[0]};
  assign counter_clear = control_write & wdata[0];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        gated_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    rve_clock_gate u_gate (
      .clk       (clk),
      .enable    (event_in[i] | counter_clear | reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset | counter_clear) begin
        low <= 16'd0;
        high <= 16'd0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        high <= high + {15'd0, low_full};
        low_full <= low == 16'hFFFE;
      end
    end

    assign counter[i] = {high, low};
  end

endmodule
