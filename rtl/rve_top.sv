// Shift-and rule verifier: shared top with four engine partitions
module rve_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  // Pre-filter beats
  input  logic         pf_beat_valid,
  output logic         pf_beat_ready,
  input  logic [127:0] pf_beat_data,
  input  logic         pf_beat_sop,
  input  logic         pf_beat_eop,
  input  logic [7:0]   pf_beat_handle,
  input  logic [3:0]   pf_beat_bytes,

  // Pre-filter candidates
  input  logic         pf_cand_valid,
  output logic         pf_cand_ready,
  input  logic [7:0]   pf_cand_handle,
  input  logic [9:0]   pf_cand_rule,
  input  logic [10:0]  pf_cand_start,
  input  logic [11:0]  pf_cand_length,
  input  logic         pf_cand_last,

  // Verdicts
  output logic         vd_valid,
  input  logic         vd_ready,
  output logic [31:0]  vd_data,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [16:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  // Resets
  // The early outputs lead their resets by one cycle at both ends. The pin
  // ready flops and hreadyout take them, so that no port shows ready at an
  // edge where the logic behind it is in reset.
  logic core_reset;
  logic core_reset_early;
  logic fabric_reset;
  logic fabric_reset_early;

  rve_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  rve_reset_sync u_fabric_reset (
    .clk         (hclk),
    .rst_n       (hresetn),
    .test_mode   (test_mode),
    .reset_early (fabric_reset_early),
    .reset       (fabric_reset)
  );

  // Ingress
  logic               cand_valid;
  logic               cand_ready;
  logic [41:0]        cand_data;
  logic               write_valid;
  logic [2:0]         write_bank;
  logic [7:0]         write_row;
  logic [127:0]       write_data;
  logic [15:0]        slot_filling;
  logic [15:0]        slot_complete;
  logic [15:0][7:0]   slot_handle;
  logic [15:0][11:0]  slot_length;
  logic [15:0]        slot_release;
  logic [1:0]         pending_valid;
  logic [1:0][7:0]    pending_handle;
  logic               count_packet;
  logic               count_beat;
  logic               count_dropped;

  rve_ingress u_ingress (
    .clk            (clk),
    .reset          (core_reset),
    .reset_early    (core_reset_early),
    .scan_en        (scan_en),
    .pf_beat_valid  (pf_beat_valid),
    .pf_beat_ready  (pf_beat_ready),
    .pf_beat_data   (pf_beat_data),
    .pf_beat_sop    (pf_beat_sop),
    .pf_beat_eop    (pf_beat_eop),
    .pf_beat_handle (pf_beat_handle),
    .pf_beat_bytes  (pf_beat_bytes),
    .pf_cand_valid  (pf_cand_valid),
    .pf_cand_ready  (pf_cand_ready),
    .pf_cand_handle (pf_cand_handle),
    .pf_cand_rule   (pf_cand_rule),
    .pf_cand_start  (pf_cand_start),
    .pf_cand_length (pf_cand_length),
    .pf_cand_last   (pf_cand_last),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_data     (write_data),
    .slot_filling   (slot_filling),
    .slot_complete  (slot_complete),
    .slot_handle    (slot_handle),
    .slot_length    (slot_length),
    .slot_release   (slot_release),
    .pending_valid  (pending_valid),
    .pending_handle (pending_handle),
    .count_packet   (count_packet),
    .count_beat     (count_beat),
    .count_dropped  (count_dropped)
  );

  // Candidate queue
  logic        queue_read;
  logic [1:0]  queue_read_ring;
  logic [41:0] queue_read_data;
  logic [3:0]  queue_pop;
  logic [3:0]  ring_valid;
  logic        pushed;
  logic [4:0]  pushed_handle;

  rve_cand_queue u_cand_queue (
    .clk           (clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .push_valid    (cand_valid),
    .push_ready    (cand_ready),
    .push_data     (cand_data),
    .read          (queue_read),
    .read_ring     (queue_read_ring),
    .read_data     (queue_read_data),
    .pop           (queue_pop),
    .ring_valid    (ring_valid),
    .pushed        (pushed),
    .pushed_handle (pushed_handle)
  );

  // Engine port nets
  logic [3:0]             dsp_valid;
  logic [3:0]             dsp_ready;
  logic [3:0]             dsp_end;
  logic [3:0][7:0]        dsp_handle;
  logic [3:0][7:0]        dsp_rule;
  logic [3:0][10:0]       dsp_start;
  logic [3:0][11:0]       dsp_stop;
  logic [3:0]             pbr_req_valid;
  logic [3:0][10:0]       pbr_req_addr;
  logic [3:0]             pbr_rsp_valid;
  logic [3:0][127:0]      pbr_rsp_data;
  logic [3:0]             vrd_valid;
  logic [3:0]             vrd_ready;
  logic [3:0][31:0]       vrd_data;
  logic [3:0][4:0]        vrd_age;
  logic [3:0]             vrd_contended;
  logic [3:0]             rld_req;
  logic [3:0]             rld_gnt;
  logic [3:0]             rld_valid;
  logic                   rld_write;
  logic [7:0]             rld_rule;
  logic [1:0]             rld_quarter;
  logic [127:0]           rld_wdata;
  logic [3:0]             rld_rvalid;
  logic [3:0][127:0]      rld_rdata;

  // Dispatcher
  logic        retire_valid;
  logic        retire_ready;
  logic [31:0] retire_data;
  logic        done;
  logic [4:0]  done_handle;
  logic [3:0]  count_pass;

  rve_dispatch u_dispatch (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .ring_valid     (ring_valid),
    .read           (queue_read),
    .read_ring      (queue_read_ring),
    .read_data      (queue_read_data),
    .pop            (queue_pop),
    .pushed         (pushed),
    .pushed_handle  (pushed_handle),
    .slot_filling   (slot_filling),
    .slot_complete  (slot_complete),
    .slot_handle    (slot_handle),
    .slot_length    (slot_length),
    .pending_valid  (pending_valid),
    .pending_handle (pending_handle),
    .slot_release   (slot_release),
    .done           (done),
    .done_handle    (done_handle),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_end        (dsp_end),
    .dsp_handle     (dsp_handle),
    .dsp_rule       (dsp_rule),
    .dsp_start      (dsp_start),
    .dsp_stop       (dsp_stop),
    .retire_valid   (retire_valid),
    .retire_ready   (retire_ready),
    .retire_data    (retire_data),
    .count_pass     (count_pass)
  );

  // Payload buffer
  rve_payload_buffer u_payload_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .pbr_req_valid (pbr_req_valid),
    .pbr_req_addr  (pbr_req_addr),
    .pbr_rsp_valid (pbr_rsp_valid),
    .pbr_rsp_data  (pbr_rsp_data)
  );

  // Collector
  logic [3:0] count_verdict;
  logic [3:0] count_match;
  logic       count_stale;
  logic       count_undecided;
  logic       latency_clear;
  logic [4:0] latency_max;

  rve_collect u_collect (
    .clk             (clk),
    .reset           (core_reset),
    .vrd_valid       (vrd_valid),
    .vrd_ready       (vrd_ready),
    .vrd_data        (vrd_data),
    .vrd_age         (vrd_age),
    .vrd_contended   (vrd_contended),
    .retire_valid    (retire_valid),
    .retire_ready    (retire_ready),
    .retire_data     (retire_data),
    .vd_valid        (vd_valid),
    .vd_ready        (vd_ready),
    .vd_data         (vd_data),
    .done            (done),
    .done_handle     (done_handle),
    .count_verdict   (count_verdict),
    .count_match     (count_match),
    .count_stale     (count_stale),
    .count_undecided (count_undecided),
    .latency_clear   (latency_clear),
    .latency_max     (latency_max)
  );

  // AHB bridge
  logic        bridge_request;
  logic [14:0] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_busy;
  logic        core_in_reset;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  rve_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .reset          (fabric_reset),
    .reset_early    (fabric_reset_early),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .bridge_request (bridge_request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_busy    (bridge_busy),
    .core_in_reset  (core_in_reset),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error)
  );

  rve_csr u_csr (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .bridge_request  (bridge_request),
    .bridge_addr     (bridge_addr),
    .bridge_write    (bridge_write),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_busy     (bridge_busy),
    .core_in_reset   (core_in_reset),
    .bridge_rdata    (bridge_rdata),
    .bridge_error    (bridge_error),
    .rld_req         (rld_req),
    .rld_gnt         (rld_gnt),
    .rld_valid       (rld_valid),
    .rld_write       (rld_write),
    .rld_rule        (rld_rule),
    .rld_quarter     (rld_quarter),
    .rld_wdata       (rld_wdata),
    .rld_rvalid      (rld_rvalid),
    .rld_rdata       (rld_rdata),
    .count_pass      (count_pass),
    .count_verdict   (count_verdict),
    .count_match     (count_match),
    .count_packet    (count_packet),
    .count_beat      (count_beat),
    .count_dropped   (count_dropped),
    .count_candidate (pushed),
    .count_stale     (count_stale),
    .count_undecided (count_undecided),
    .latency_max     (latency_max),
    .latency_clear   (latency_clear)
  );

  // Engines
  // The engines take the core reset from a flop of their own, which follows
  // core_reset exactly, so that the reset tree of the top stays off their
  // pins.
  logic engine_rst_n;

  always_ff @(posedge clk) begin
    engine_rst_n <= ~core_reset_early;
  end

  rve_engine u_engine0 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .dsp_valid     (dsp_valid[0]),
    .dsp_ready     (dsp_ready[0]),
    .dsp_end       (dsp_end[0]),
    .dsp_handle    (dsp_handle[0]),
    .dsp_rule      (dsp_rule[0]),
    .dsp_start     (dsp_start[0]),
    .dsp_stop      (dsp_stop[0]),
    .pbr_req_valid (pbr_req_valid[0]),
    .pbr_req_addr  (pbr_req_addr[0]),
    .pbr_rsp_valid (pbr_rsp_valid[0]),
    .pbr_rsp_data  (pbr_rsp_data[0]),
    .vrd_valid     (vrd_valid[0]),
    .vrd_ready     (vrd_ready[0]),
    .vrd_data      (vrd_data[0]),
    .vrd_age       (vrd_age[0]),
    .vrd_contended (vrd_contended[0]),
    .rld_req       (rld_req[0]),
    .rld_gnt       (rld_gnt[0]),
    .rld_valid     (rld_valid[0]),
    .rld_write     (rld_write),
    .rld_rule      (rld_rule),
    .rld_quarter   (rld_quarter),
    .rld_wdata     (rld_wdata),
    .rld_rvalid    (rld_rvalid[0]),
    .rld_rdata     (rld_rdata[0])
  );

  rve_engine u_engine1 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .dsp_valid     (dsp_valid[1]),
    .dsp_ready     (dsp_ready[1]),
    .dsp_end       (dsp_end[1]),
    .dsp_handle    (dsp_handle[1]),
    .dsp_rule      (dsp_rule[1]),
    .dsp_start     (dsp_start[1]),
    .dsp_stop      (dsp_stop[1]),
    .pbr_req_valid (pbr_req_valid[1]),
    .pbr_req_addr  (pbr_req_addr[1]),
    .pbr_rsp_valid (pbr_rsp_valid[1]),
    .pbr_rsp_data  (pbr_rsp_data[1]),
    .vrd_valid     (vrd_valid[1]),
    .vrd_ready     (vrd_ready[1]),
    .vrd_data      (vrd_data[1]),
    .vrd_age       (vrd_age[1]),
    .vrd_contended (vrd_contended[1]),
    .rld_req       (rld_req[1]),
    .rld_gnt       (rld_gnt[1]),
    .rld_valid     (rld_valid[1]),
    .rld_write     (rld_write),
    .rld_rule      (rld_rule),
    .rld_quarter   (rld_quarter),
    .rld_wdata     (rld_wdata),
    .rld_rvalid    (rld_rvalid[1]),
    .rld_rdata     (rld_rdata[1])
  );

  rve_engine u_engine2 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .dsp_valid     (dsp_valid[2]),
    .dsp_ready     (dsp_ready[2]),
    .dsp_end       (dsp_end[2]),
    .dsp_handle    (dsp_handle[2]),
    .dsp_rule      (dsp_rule[2]),
    .dsp_start     (dsp_start[2]),
    .dsp_stop      (dsp_stop[2]),
    .pbr_req_valid (pbr_req_valid[2]),
    .pbr_req_addr  (pbr_req_addr[2]),
    .pbr_rsp_valid (pbr_rsp_valid[2]),
    .pbr_rsp_data  (pbr_rsp_data[2]),
    .vrd_valid     (vrd_valid[2]),
    .vrd_ready     (vrd_ready[2]),
    .vrd_data      (vrd_data[2]),
    .vrd_age       (vrd_age[2]),
    .vrd_contended (vrd_contended[2]),
    .rld_req       (rld_req[2]),
    .rld_gnt       (rld_gnt[2]),
    .rld_valid     (rld_valid[2]),
    .rld_write     (rld_write),
    .rld_rule      (rld_rule),
    .rld_quarter   (rld_quarter),
    .rld_wdata     (rld_wdata),
    .rld_rvalid    (rld_rvalid[2]),
    .rld_rdata     (rld_rdata[2])
  );

  rve_engine u_engine3 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .dsp_valid     (dsp_valid[3]),
    .dsp_ready     (dsp_ready[3]),
    .dsp_end       (dsp_end[3]),
    .dsp_handle    (dsp_handle[3]),
    .dsp_rule      (dsp_rule[3]),
    .dsp_start     (dsp_start[3]),
    .dsp_stop      (dsp_stop[3]),
    .pbr_req_valid (pbr_req_valid[3]),
    .pbr_req_addr  (pbr_req_addr[3]),
    .pbr_rsp_valid (pbr_rsp_valid[3]),
    .pbr_rsp_data  (pbr_rsp_data[3]),
    .vrd_valid     (vrd_valid[3]),
    .vrd_ready     (vrd_ready[3]),
    .vrd_data      (vrd_data[3]),
    .vrd_age       (vrd_age[3]),
    .vrd_contended (vrd_contended[3]),
    .rld_req       (rld_req[3]),
    .rld_gnt       (rld_gnt[3]),
    .rld_valid     (rld_valid[3]),
    .rld_write     (rld_write),
    .rld_rule      (rld_rule),
    .rld_quarter   (rld_quarter),
    .rld_wdata     (rld_wdata),
    .rld_rvalid    (rld_rvalid[3]),
    .rld_rdata     (rld_rdata[3])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;

endmodule
