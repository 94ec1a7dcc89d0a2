// AHB-Lite slave on hclk. Every word transfer is handed to the core domain
// over a four-phase request/acknowledge bridge, with the bus held in wait
// states until the acknowledge returns. Address, write data and the write
// flag stay unchanged while the request is up. Size and alignment faults,
// and any transfer while the core domain is in reset, end with ERROR here.
module rve_ahb_slave (
  input  logic        hclk,
  input  logic        reset,
  input  logic        reset_early,

  // AHB-Lite
  input  logic        hsel,
  input  logic [16:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Bridge, launched on hclk
  output logic        bridge_request,
  output logic [14:0] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,

  // Bridge, from the core domain
  input  logic        bridge_ack,
  input  logic        bridge_busy,
  input  logic        core_in_reset,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   busy_seen;
  logic   core_reset_seen;
  logic   start;
  logic   fault;
  logic   bridge_idle;

  // Core-side status, two flops each. Acknowledge and busy come out of a
  // fabric reset as set, so that a handshake left open by the reset is seen
  // to its end. The core reset state comes out clear, because an access in
  // the first cycles after a fabric reset waits for the other two anyway.
  rve_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b011)
  ) u_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in ({core_in_reset, bridge_busy, bridge_ack}),
    .sync_out ({core_reset_seen, busy_seen, ack_seen})
  );

  assign start = hsel & hready & htrans[1] & hreadyout;
  assign fault = (hsize != 3'd2) | (haddr[1:0] != 2'b00) | core_reset_seen;
  assign bridge_idle = ~bridge_request & ~ack_seen & ~busy_seen;

  // Bus state
  always_ff @(posedge hclk) begin
    if (reset) begin
      state <= IDLE;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR2: begin
          if (start) begin
            state <= fault ? ERROR1 : DATA;
          end else begin
            state <= IDLE;
          end
        end

        DATA: begin
          if (core_reset_seen) begin
            state <= ERROR1;
          end else if (bridge_idle) begin
            bridge_request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (core_reset_seen) begin
            bridge_request <= 1'b0;
            state <= ERROR1;
          end else if (ack_seen) begin
            bridge_request <= 1'b0;
            state <= bridge_error ? ERROR1 : IDLE;
          end
        end

        ERROR1: begin
          state <= ERROR2;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response
  // hreadyout and hresp go idle one cycle before the rest of the slave at the
  // start of a fabric reset, and leave it together with the rest.
  logic done;
  logic failed;

  assign done = (state == WAIT) & ~core_reset_seen & ack_seen & ~bridge_error;
  assign failed = ((state == IDLE) | (state == ERROR2)) & start & fault |
                  (state == DATA) & core_reset_seen |
                  (state == WAIT) & (core_reset_seen | (ack_seen & bridge_error));

  always_ff @(posedge hclk) begin
    if (reset | reset_early) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      if (((state == IDLE) | (state == ERROR2)) & start) begin
        hreadyout <= 1'b0;
      end else if (done | (state == ERROR1)) begin
        hreadyout <= 1'b1;
      end
      if (failed) begin
        hresp <= 1'b1;
      end else if ((state == IDLE) | (state == ERROR2)) begin
        hresp <= 1'b0;
      end
    end
  end

  // Transfer held for the bridge
  always_ff @(posedge hclk) begin
    if (start) begin
      bridge_addr <= haddr[16:2];
      bridge_write <= hwrite;
    end
    if ((state == DATA) & bridge_idle) begin
      bridge_wdata <= hwdata;
    end
    if ((state == WAIT) & ack_seen) begin
      hrdata <= bridge_rdata;
    end
  end

endmodule
