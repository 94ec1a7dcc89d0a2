// Pre-filter ingress. Beats and candidates land in skid buffers at the pins.
// The beat at the skid head is checked against the slot table in one cycle
// and written to its bank a cycle later, from a register beside the banks.
// Start-of-packet beats still in the skid buffer are exported, because a
// candidate of such a packet must wait instead of being judged against the
// slot's old packet.
module rve_ingress (
  input  logic                  clk,
  input  logic                  reset,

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
  logic [1:0]                 held_valid;
  logic [1:0][BEAT_WIDTH-1:0] held_beat;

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
    .clk        (clk),
    .reset      (reset),
    .in_valid   (pf_beat_valid),
    .in_ready   (pf_beat_ready),
    .in_data    (beat_in),
    .out_valid  (head_valid),
    .out_ready  (head_ready),
    .out_data   (head),
    .held_valid (held_valid),
    .held_data  (held_beat)
  );

  assign head_data = head[BEAT_WIDTH-1 -: 128];
  assign head_sop = head[13];
  assign head_eop = head[12];
  assign head_handle = head[11:4];
  assign head_bytes = head[3:0];
  assign head_count = (head_bytes == 4'd0) ? 5'd16 : {1'b0, head_bytes};

  for (genvar i = 0; i < 2; i++) begin : g_pending
    assign pending_valid[i] = held_valid[i] & held_beat[i][13];
    assign pending_handle[i] = held_beat[i][11:4];
  end

  // Candidate skid buffer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        cand_held_valid;
  logic [1:0][41:0]  cand_held;
  /* verilator lint_on UNUSEDSIGNAL */

  rve_skid #(
    .WIDTH (42)
  ) u_cand_skid (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (pf_cand_valid),
    .in_ready   (pf_cand_ready),
    .in_data    ({pf_cand_last, pf_cand_length, pf_cand_start, pf_cand_rule, pf_cand_handle}),
    .out_valid  (cand_valid),
    .out_ready  (cand_ready),
    .out_data   (cand_data),
    .held_valid (cand_held_valid),
    .held_data  (cand_held)
  );

  // Beat decision
  assign new_slot = head_handle[3:0];
  assign new_slot_free = ~slot_filling[new_slot] & ~slot_complete[new_slot];
  assign take_sop = head_valid & head_sop & new_slot_free;
  assign close_open = head_valid & head_sop & open;
  assign beat_past_end = open_length[11];
  assign head_ready = ~head_sop | new_slot_free;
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
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_filling <= '0;
      slot_complete <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (slot_release[s]) begin
          slot_complete[s] <= 1'b0;
        end
      end
      if (close_open) begin
        slot_filling[open_slot] <= 1'b0;
        slot_complete[open_slot] <= 1'b1;
      end
      if (write_beat & head_eop) begin
        slot_filling[beat_slot] <= 1'b0;
        slot_complete[beat_slot] <= 1'b1;
      end else if (take_sop) begin
        slot_filling[new_slot] <= 1'b1;
      end
      if (close_past_end) begin
        slot_filling[open_slot] <= 1'b0;
        slot_complete[open_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_sop) begin
      slot_handle[new_slot] <= head_handle;
    end
    if (close_open | close_past_end) begin
      slot_length[open_slot] <= open_length;
    end
    if (write_beat & head_eop) begin
      slot_length[beat_slot] <= next_length;
    end
  end

  // Bank write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      write_bank <= beat_index[2:0];
      write_row <= {beat_slot, beat_index[6:3]};
      write_data <= head_data;
    end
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
