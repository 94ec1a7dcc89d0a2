// Rule-verifier engine partition. Every port is registered next to its pin,
// except the test pins. vrd_ready selects the load of the verdict port
// registers and nothing else.
module rve_engine
  import rve_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         dsp_valid,
  output logic         dsp_ready,
  input  logic         dsp_end,
  input  logic [7:0]   dsp_handle,
  input  logic [7:0]   dsp_rule,
  input  logic [10:0]  dsp_start,
  input  logic [11:0]  dsp_stop,

  output logic         pbr_req_valid,
  output logic [10:0]  pbr_req_addr,
  input  logic         pbr_rsp_valid,
  input  logic [127:0] pbr_rsp_data,

  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [31:0]  vrd_data,
  output logic [4:0]   vrd_age,
  output logic         vrd_contended,

  input  logic         rld_req,
  output logic         rld_gnt,
  input  logic         rld_valid,
  input  logic         rld_write,
  input  logic [7:0]   rld_rule,
  input  logic [1:0]   rld_quarter,
  input  logic [127:0] rld_wdata,
  output logic         rld_rvalid,
  output logic [127:0] rld_rdata
);

  localparam int QUEUE = 2 * SLOTS;
  localparam int QUEUE_BITS = $clog2(QUEUE);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset, registered once at its pin
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Input port registers
  logic         dsp_valid_pin;
  logic         dsp_end_pin;
  logic [7:0]   dsp_handle_pin;
  logic [7:0]   dsp_rule_pin;
  logic [10:0]  dsp_start_pin;
  logic [11:0]  dsp_stop_pin;
  logic         pbr_rsp_valid_pin;
  logic [127:0] pbr_rsp_data_pin;
  logic         rld_req_pin;
  logic         rld_valid_pin;
  logic         rld_write_pin;
  logic [7:0]   rld_rule_pin;
  logic [1:0]   rld_quarter_pin;
  logic [127:0] rld_wdata_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      dsp_valid_pin <= 1'b0;
      pbr_rsp_valid_pin <= 1'b0;
      rld_req_pin <= 1'b0;
      rld_valid_pin <= 1'b0;
    end else begin
      dsp_valid_pin <= dsp_valid;
      pbr_rsp_valid_pin <= pbr_rsp_valid;
      rld_req_pin <= rld_req;
      rld_valid_pin <= rld_valid;
    end
  end

  always_ff @(posedge clk) begin
    dsp_end_pin <= dsp_end;
    dsp_handle_pin <= dsp_handle;
    dsp_rule_pin <= dsp_rule;
    dsp_start_pin <= dsp_start;
    dsp_stop_pin <= dsp_stop;
    pbr_rsp_data_pin <= pbr_rsp_data;
    rld_write_pin <= rld_write;
    rld_rule_pin <= rld_rule;
    rld_quarter_pin <= rld_quarter;
    rld_wdata_pin <= rld_wdata;
  end

  // Descriptors arrive clipped to the packet
  window_inside_packet: assert property (@(posedge clk) disable iff (reset)
    dsp_valid_pin |-> ({1'b0, dsp_start_pin} < dsp_stop_pin))
    else $error("dsp window empty");

  // Pass control
  logic                    pass_valid;
  logic [3:0]              pass_packet_slot;
  logic [8:0]              pass_first_group;
  logic [8:0]              pass_last_group;
  logic                    pass_taken;
  logic                    deliver_start;
  logic                    group_valid;
  logic [31:0]             group_data;
  logic [8:0]              group_index;
  logic                    group_last;
  logic [3:0]              rule_enable;
  logic                    rule_write;
  logic [7:0]              rule_address;
  logic                    write_capture;
  logic                    write_clk;
  logic [127:0]            rule_wdata;
  logic [RULE_BITS-1:0]    rule_rdata;
  logic [SLOTS-1:0]        arm;
  logic                    arm_used;
  logic [10:0]             arm_start;
  logic [10:0]             arm_last;
  logic [7:0]              arm_handle;
  logic [7:0]              arm_rule;
  logic [QUEUE_BITS-1:0]   arm_position;
  logic                    reserve;
  logic [QUEUE_BITS:0]     reserve_count;
  logic [QUEUE_BITS:0]     free_count;
  logic                    readback_valid;
  logic [1:0]              readback_quarter;

  rve_engine_ctrl #(
    .QUEUE      (QUEUE),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_ctrl (
    .clk              (clk),
    .reset            (reset),
    .dsp_valid        (dsp_valid_pin),
    .dsp_end          (dsp_end_pin),
    .dsp_handle       (dsp_handle_pin),
    .dsp_rule         (dsp_rule_pin),
    .dsp_start        (dsp_start_pin),
    .dsp_stop         (dsp_stop_pin),
    .dsp_ready        (dsp_ready),
    .pass_valid       (pass_valid),
    .pass_packet_slot (pass_packet_slot),
    .pass_first_group (pass_first_group),
    .pass_last_group  (pass_last_group),
    .pass_taken       (pass_taken),
    .deliver_start    (deliver_start),
    .delivered_last   (group_valid && group_last),
    .rule_enable      (rule_enable),
    .rule_write       (rule_write),
    .rule_address     (rule_address),
    .write_capture    (write_capture),
    .arm              (arm),
    .arm_used         (arm_used),
    .arm_start        (arm_start),
    .arm_last         (arm_last),
    .arm_handle       (arm_handle),
    .arm_rule         (arm_rule),
    .arm_position     (arm_position),
    .reserve          (reserve),
    .reserve_count    (reserve_count),
    .free_count       (free_count),
    .rld_req          (rld_req_pin),
    .rld_valid        (rld_valid_pin),
    .rld_write        (rld_write_pin),
    .rld_rule         (rld_rule_pin),
    .rld_quarter      (rld_quarter_pin),
    .rld_gnt          (rld_gnt),
    .readback_valid   (readback_valid),
    .readback_quarter (readback_quarter)
  );

  // Write data, held for the write in the next cycle
  rve_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_capture),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rule_wdata <= rld_wdata_pin;
  end

  // Rule store, quarter q in macro q
  for (genvar q = 0; q < 4; q++) begin : g_rule_store
    rve_sram_256x128 u_rules (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (rule_enable[q]),
      .write     (rule_write),
      .addr      (rule_address),
      .wdata     (rule_wdata),
      .rdata     (rule_rdata[128*q +: 128])
    );
  end

  // Readback port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rld_rvalid <= 1'b0;
    end else begin
      rld_rvalid <= readback_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_valid) begin
      rld_rdata <= rule_rdata[128*readback_quarter +: 128];
    end
  end

  // Lane feed and payload read port registers
  logic                    request_valid;
  logic [10:0]             request_address;

  rve_lane_feed u_lane_feed (
    .clk              (clk),
    .reset            (reset),
    .pass_valid       (pass_valid),
    .pass_packet_slot (pass_packet_slot),
    .pass_first_group (pass_first_group),
    .pass_last_group  (pass_last_group),
    .pass_taken       (pass_taken),
    .deliver_start    (deliver_start),
    .group_valid      (group_valid),
    .group_data       (group_data),
    .group_index      (group_index),
    .group_last       (group_last),
    .request_valid    (request_valid),
    .request_address  (request_address),
    .response_valid   (pbr_rsp_valid_pin),
    .response_data    (pbr_rsp_data_pin)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pbr_req_valid <= 1'b0;
    end else begin
      pbr_req_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    pbr_req_addr <= request_address;
  end

  // Rule decode on the fetch path
  logic [2*POSITIONS-1:0]        decoded_content_index;
  logic [3*7-1:0]                decoded_gap_ok;
  logic [3*14-1:0]               decoded_gap_max_ge;
  logic [3*11-1:0]               decoded_gap_min_le;
  logic [3*11-1:0]               decoded_span_ge;
  logic [3*12-1:0]               decoded_low_base;
  logic [3*12-1:0]               decoded_high_base;
  logic [3*12-1:0]               decoded_span_base;
  logic [11:0]                   decoded_first_low;
  logic [11:0]                   decoded_first_high;

  rve_rule_decode u_decode (
    .rule            (rule_rdata),
    .window_start    (arm_start),
    .content_index   (decoded_content_index),
    .gap_ok          (decoded_gap_ok),
    .gap_max_ge      (decoded_gap_max_ge),
    .gap_min_le      (decoded_gap_min_le),
    .span_ge         (decoded_span_ge),
    .low_base        (decoded_low_base),
    .high_base       (decoded_high_base),
    .span_base       (decoded_span_base),
    .first_low       (decoded_first_low),
    .first_high      (decoded_first_high)
  );

  // Slots
  logic [SLOTS-1:0]        slot_verdict_valid;
  logic [31:0]             slot_verdict_word [SLOTS];
  logic [QUEUE_BITS-1:0]   slot_verdict_position [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    rve_slot #(
      .QUEUE_BITS (QUEUE_BITS)
    ) u_slot (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .arm                  (arm[s]),
      .arm_used             (arm_used),
      .rule_word            (rule_rdata),
      .rule_content_index   (decoded_content_index),
      .rule_gap_ok          (decoded_gap_ok),
      .rule_gap_max_ge      (decoded_gap_max_ge),
      .rule_gap_min_le      (decoded_gap_min_le),
      .rule_span_ge         (decoded_span_ge),
      .rule_low_base        (decoded_low_base),
      .rule_high_base       (decoded_high_base),
      .rule_span_base       (decoded_span_base),
      .rule_first_low       (decoded_first_low),
      .rule_first_high      (decoded_first_high),
      .cand_start           (arm_start),
      .cand_last            (arm_last),
      .cand_handle          (arm_handle),
      .cand_rule            (arm_rule),
      .cand_position        (arm_position),
      .group_valid          (group_valid),
      .group_data           (group_data),
      .group_index          (group_index),
      .verdict_valid        (slot_verdict_valid[s]),
      .verdict_word         (slot_verdict_word[s]),
      .verdict_position     (slot_verdict_position[s])
    );
  end

  // Verdict queue and port
  rve_engine_verdict #(
    .QUEUE      (QUEUE),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_verdict (
    .clk           (clk),
    .reset         (reset),
    .slot_valid    (slot_verdict_valid),
    .slot_word     (slot_verdict_word),
    .slot_position (slot_verdict_position),
    .reserve       (reserve),
    .reserve_count (reserve_count),
    .free_count    (free_count),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_data      (vrd_data),
    .vrd_age       (vrd_age),
    .vrd_contended (vrd_contended)
  );

endmodule
