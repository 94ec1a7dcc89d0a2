// Pre-filter ingress. Beats and candidates land in skid buffers at the pins.
// The beat at the skid head is checked against the slot table in one cycle
// and written to its bank a cycle later, from a register beside the banks.
// Start-of-packet beats still in the skid buffer are exported, because a
// candidate of such a packet must wait instead of being judged against the
// slot's old packet.
module rve_ingress (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_early,
  input  logic                  scan_en,

  // Beat channel
  input  logic                  pf_beat_valid,
  output logic                  pf_beat_ready,
  input  logic [127:0]          pf_beat_data,
  input  logic                  pf_beat_sop,
  input  logic                  pf_beat_eop,
  input  logic [7:0]            pf_beat_handle,
  input  logic [3:0]            pf_beat_bytes,

  // Candidate channel
  input  logic                  pf_cand_valid,
  output logic                  pf_cand_ready,
  input  logic [7:0]            pf_cand_handle,
  input  logic [9:0]            pf_cand_rule,
  input  logic [10:0]           pf_cand_start,
  input  logic [11:0]           pf_cand_length,
  input  logic                  pf_cand_last,

  // Candidates to the queue
  output logic                  cand_valid,
  input  logic                  cand_ready,
  output logic [41:0]           cand_data,

  // Bank write
  output logic                  write_valid,
  output logic [2:0]            write_bank,
  output logic [7:0]            write_row,
  output logic [127:0]          write_data,

  // Slot table
  output logic [15:0]           slot_filling,
  output logic [15:0]           slot_complete,
  output logic [15:0][7:0]      slot_handle,
  output logic [15:0][11:0]     slot_length,
  input  logic [15:0]           slot_release,

  // Start-of-packet beats not yet in the slot table
  output logic [1:0]            pending_valid,
  output logic [1:0][7:0]       pending_handle,

  // Counter events
  output logic                  count_packet,
  output logic                  count_beat,
  output logic                  count_dropped
);

  localparam int BEAT_WIDTH = 128 + 1 + 1 + 8 + 4;

  logic [BEAT_WIDTH-1:0]      beat_in;
  logic                       head_valid;
  logic                       head_ready;
  logic [BEAT_WIDTH-1:0]      head;
  logic                       spare_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BEAT_WIDTH-1:0]      spare_beat;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [127:0]               head_data;
  logic                       head_sop;
  logic                       head_eop;
  logic [7:0]                 head_handle;
  logic [3:0]                 head_bytes;
  logic [4:0]                 head_count;

  logic                       open;
  logic [3:0]                 open_slot;
  logic [11:0]                open_length;

  logic [3:0]                 new_slot;
  logic                       new_slot_free;
  logic                       take_sop;
  logic                       close_open;
  logic                       beat_past_end;
  logic                       write_beat;
  logic                       drop_beat;
  logic                       close_past_end;
  logic [3:0]                 beat_slot;
  logic [6:0]                 beat_index;
  logic [11:0]                base_length;
  logic [11:0]                next_length;

  // Beat skid buffer
  assign beat_in = {pf_beat_data, pf_beat_sop, pf_beat_eop, pf_beat_handle, pf_beat_bytes};

  rve_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_beat_skid (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .in_valid    (pf_beat_valid),
    .in_ready    (pf_beat_ready),
    .in_data     (beat_in),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    (head),
    .spare_valid (spare_valid),
    .spare_data  (spare_beat)
  );

  assign head_data = head[BEAT_WIDTH-1 -: 128];
  assign head_sop = head[13];
  assign head_eop = head[12];
  assign head_handle = head[11:4];
  assign head_bytes = head[3:0];
  assign head_count = (head_bytes == 4'd0) ? 5'd16 : {1'b0, head_bytes};

  assign pending_valid = {spare_valid & spare_beat[13], head_valid & head_sop};
  assign pending_handle = {spare_beat[11:4], head_handle};

  // Candidate skid buffer
  /* verilator lint_off UNUSEDSIGNAL */
  logic        cand_spare_valid;
  logic [41:0] cand_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  rve_skid #(
    .WIDTH (42)
  ) u_cand_skid (
    .clk         (clk),
    .reset       (reset),
    .reset_early (reset_early),
    .in_valid    (pf_cand_valid),
    .in_ready    (pf_cand_ready),
    .in_data     ({pf_cand_last, pf_cand_length, pf_cand_start, pf_cand_rule, pf_cand_handle}),
    .out_valid   (cand_valid),
    .out_ready   (cand_ready),
    .out_data    (cand_data),
    .spare_valid (cand_spare_valid),
    .spare_data  (cand_spare)
  );

  // Beat decision
  assign new_slot = head_handle[3:0];
  assign new_slot_free = ~slot_filling[new_slot] & ~slot_complete[new_slot];
  assign beat_past_end = open_length[11];

  // A start of packet that finds a packet open closes it and is taken a
  // cycle later, so that the two never write the slot table together.
  assign close_open = head_valid & head_sop & open;
  assign take_sop = head_valid & head_sop & new_slot_free & ~open;
  assign head_ready = ~head_sop | (new_slot_free & ~open);
  assign write_beat = take_sop | (head_valid & ~head_sop & open & ~beat_past_end);
  assign drop_beat = head_valid & ~head_sop & (~open | beat_past_end);
  assign close_past_end = head_valid & ~head_sop & head_eop & open & beat_past_end;

  assign beat_slot = head_sop ? new_slot : open_slot;
  assign base_length = head_sop ? 12'd0 : open_length;
  assign beat_index = base_length[10:4];
  assign next_length = base_length + (head_eop ? {7'd0, head_count} : 12'd16);

  // Open packet
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
    end else if (take_sop) begin
      open <= ~head_eop;
    end else if (close_open) begin
      open <= 1'b0;
    end else if (head_valid & ~head_sop & head_eop) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      open_slot <= beat_slot;
      open_length <= next_length;
    end
  end

  // Slot table
  // A packet is closed one cycle after its last beat is taken, from the open
  // slot and length registers, which keeps the head decode off the length
  // registers. The slot stays filling for that cycle, so no start of packet
  // can take it meanwhile.
  logic close_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_pending <= 1'b0;
      slot_filling <= '0;
      slot_complete <= '0;
    end else begin
      close_pending <= (write_beat & head_eop) | close_open | close_past_end;
      for (int s = 0; s < 16; s++) begin
        if (slot_release[s]) begin
          slot_complete[s] <= 1'b0;
        end
      end
      if (close_pending) begin
        slot_filling[open_slot] <= 1'b0;
        slot_complete[open_slot] <= 1'b1;
      end
      if (take_sop) begin
        slot_filling[new_slot] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        handle_clock;
    logic        length_clock;
    logic [7:0]  handle;
    logic [11:0] length;

    rve_clock_gate u_handle_gate (
      .clk       (clk),
      .enable    (take_sop & (new_slot == 4'(s))),
      .scan_en   (scan_en),
      .gated_clk (handle_clock)
    );

    rve_clock_gate u_length_gate (
      .clk       (clk),
      .enable    (close_pending & (open_slot == 4'(s))),
      .scan_en   (scan_en),
      .gated_clk (length_clock)
    );

    always_ff @(posedge handle_clock) begin
      handle <= head_handle;
    end

    always_ff @(posedge length_clock) begin
      length <= open_length;
    end

    assign slot_handle[s] = handle;
    assign slot_length[s] = length;
  end

  // Bank write register
  logic write_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_beat;
    end
  end

  rve_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_beat),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_bank <= beat_index[2:0];
    write_row <= {beat_slot, beat_index[6:3]};
    write_data <= head_data;
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      count_packet <= 1'b0;
      count_beat <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      count_packet <= take_sop;
      count_beat <= write_beat;
      count_dropped <= drop_beat;
    end
  end

endmodule
