// Payload buffer: eight single-port banks, beat b of slot s in bank b[2:0].
// Each engine's read requests enter a four-entry queue at the top's edge;
// only the queue heads compete, so an engine's data come back in request
// order. A bank serves the ingress write first and otherwise one head in
// rotation, and the read data cross to the engines through a registered
// crossbar.
module rve_payload_buffer (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,

  // Ingress write
  input  logic                  write_valid,
  input  logic [2:0]            write_bank,
  input  logic [7:0]            write_row,
  input  logic [127:0]          write_data,

  // Engine read ports
  input  logic [3:0]            pbr_req_valid,
  input  logic [3:0][10:0]      pbr_req_addr,
  output logic [3:0]            pbr_rsp_valid,
  output logic [3:0][127:0]     pbr_rsp_data
);

  localparam int DEPTH = 4;

  logic [3:0][DEPTH-1:0]        queue_valid;
  logic [3:0][DEPTH-1:0][10:0]  queue_addr;
  logic [3:0]                   pop;

  logic [7:0][3:0]              grant;
  logic [7:0]                   bank_enable;
  logic [7:0]                   bank_write;
  logic [7:0][7:0]              bank_addr;
  logic [7:0][127:0]            bank_rdata;
  logic [7:0][1:0]              last_served;
  logic [3:0][7:0]              read_select;

  // Request queues
  // Every free entry loads the request pins, valid or not, so that the
  // engine's request valid reaches only the valid flags.
  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic [DEPTH-1:0]       shifted_valid;
    logic [DEPTH-1:0][10:0] shifted_addr;
    logic [DEPTH-1:0]       valid_next;

    always_comb begin
      shifted_valid = queue_valid[e];
      shifted_addr = queue_addr[e];
      if (pop[e]) begin
        for (int i = 0; i < DEPTH - 1; i++) begin
          shifted_valid[i] = queue_valid[e][i+1];
          shifted_addr[i] = queue_addr[e][i+1];
        end
        shifted_valid[DEPTH-1] = 1'b0;
      end
      for (int i = 0; i < DEPTH; i++) begin
        valid_next[i] = shifted_valid[i] |
                        (pbr_req_valid[e] & ((i == 0) || shifted_valid[(i == 0) ? 0 : i - 1]));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid[e] <= '0;
      end else begin
        queue_valid[e] <= valid_next;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_addr[e][i] <= shifted_valid[i] ? shifted_addr[i] : pbr_req_addr[e];
      end
    end

    assign pop[e] = |{grant[7][e], grant[6][e], grant[5][e], grant[4][e],
                      grant[3][e], grant[2][e], grant[1][e], grant[0][e]};
  end

  // Bank arbitration, write first
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       write_here;
    logic [3:0] request;
    logic [1:0] winner;
    logic       any;

    assign write_here = write_valid & (write_bank == 3'(b));

    for (genvar e = 0; e < 4; e++) begin : g_request
      assign request[e] = queue_valid[e][0] & (queue_addr[e][0][2:0] == 3'(b)) & ~write_here;
    end

    always_comb begin
      winner = last_served[b];
      any = 1'b0;
      for (int k = 4; k >= 1; k--) begin
        if (request[2'(last_served[b] + 2'(k))]) begin
          winner = 2'(last_served[b] + 2'(k));
          any = 1'b1;
        end
      end
      grant[b] = any ? (4'b0001 << winner) : 4'b0000;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        last_served[b] <= 2'd3;
      end else if (any) begin
        last_served[b] <= winner;
      end
    end

    // The read select is registered once per engine, so that each copy
    // drives only its own engine's 128 multiplexer bits. One copy per bank
    // spanned the north and south crossbar zones and missed set-up.
    for (genvar e = 0; e < 4; e++) begin : g_select
      always_ff @(posedge clk) begin
        if (reset) begin
          read_select[e][b] <= 1'b0;
        end else begin
          read_select[e][b] <= any & (winner == 2'(e));
        end
      end
    end

    assign bank_enable[b] = write_here | any;
    assign bank_write[b] = write_here;
    assign bank_addr[b] = write_here ? write_row : queue_addr[winner][0][10:3];

    rve_sram_256x128 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .addr      (bank_addr[b]),
      .wdata     (write_data),
      .rdata     (bank_rdata[b])
    );
  end

  // Read crossbar
  for (genvar e = 0; e < 4; e++) begin : g_crossbar
    logic [7:0]   select;
    logic [127:0] data;

    always_comb begin
      data = '0;
      for (int b = 0; b < 8; b++) begin
        select[b] = read_select[e][b];
        data = data | ({128{select[b]}} & bank_rdata[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pbr_rsp_valid[e] <= 1'b0;
      end else begin
        pbr_rsp_valid[e] <= |select;
      end
    end

    always_ff @(posedge clk) begin
      pbr_rsp_data[e] <= data;
    end
  end

endmodule
