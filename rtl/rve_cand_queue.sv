// Candidate queue: four rings of 16 entries in one two-port register file,
// ring r in rows 16r to 16r+15, chosen by rule bits [9:8]
module rve_cand_queue (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,

  // From the candidate skid buffer
  input  logic                  push_valid,
  output logic                  push_ready,
  input  logic [41:0]           push_data,

  // Head read and pop, for the dispatcher
  input  logic                  read,
  input  logic [1:0]            read_ring,
  output logic [41:0]           read_data,
  input  logic [3:0]            pop,
  output logic [3:0]            ring_valid,

  // Candidate taken, for the slot counts and the counter
  output logic                  pushed,
  output logic [4:0]            pushed_handle
);

  logic [3:0][3:0]  write_ptr;
  logic [3:0][3:0]  read_ptr;
  logic [3:0][4:0]  fill;
  logic [3:0][4:0]  fill_next;
  logic [3:0]       full;
  logic [1:0]       push_ring;
  logic             push_take;
  logic [3:0]       push_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign push_ring = push_data[17:16];
  assign push_ready = ~full[push_ring];
  assign push_take = push_valid & push_ready;

  // Ring pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      full <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (push_up[r]) begin
          write_ptr[r] <= write_ptr[r] + 4'd1;
        end
        if (pop[r]) begin
          read_ptr[r] <= read_ptr[r] + 4'd1;
        end
        fill[r] <= fill_next[r];
        full[r] <= fill_next[r][4];
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_ring
    assign push_up[r] = push_take & (push_ring == 2'(r));
    assign fill_next[r] = fill[r] + {4'd0, push_up[r]} - {4'd0, pop[r]};
    assign ring_valid[r] = fill[r] != 5'd0;
  end

  rve_rf_64x64 u_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .write      (push_take),
    .write_addr ({push_ring, write_ptr[push_ring]}),
    .wdata      ({22'd0, push_data}),
    .read       (read),
    .read_addr  ({read_ring, read_ptr[read_ring]}),
    .rdata      (rdata)
  );

  assign read_data = rdata[41:0];

  // Push event
  always_ff @(posedge clk) begin
    if (reset) begin
      pushed <= 1'b0;
    end else begin
      pushed <= push_take;
    end
  end

  always_ff @(posedge clk) begin
    pushed_handle <= push_data[4:0];
  end

endmodule
