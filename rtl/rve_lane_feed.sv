// Beat read-ahead and group select. A FIFO entry is allocated when its beat
// is requested, so the four entries bound the requests in flight, and the
// entry carries the groups of its beat that its pass needs. Requests run on
// into the next pass as soon as the running one has sent its last, while
// groups of the next pass wait for the controller to start them.
module rve_lane_feed
  import rve_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         pass_valid,
  input  logic [3:0]   pass_packet_slot,
  input  logic [8:0]   pass_first_group,
  input  logic [8:0]   pass_last_group,
  output logic         pass_taken,

  input  logic         deliver_start,
  output logic         group_valid,
  output logic [31:0]  group_data,
  output logic [8:0]   group_index,
  output logic         group_last,

  output logic         request_valid,
  output logic [10:0]  request_address,
  input  logic         response_valid,
  input  logic [127:0] response_data
);

  localparam int DEPTH = 4;

  // Request side
  logic         request_active;
  logic [6:0]   request_beat;
  logic [6:0]   request_last_beat;
  logic [3:0]   request_packet_slot;
  logic         request_first;
  logic [1:0]   request_first_group;
  logic [1:0]   request_last_group;
  logic [2:0]   allocated;
  logic [1:0]   allocate_pointer;

  // Entries
  logic [127:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_filled;
  logic [6:0]   entry_beat [DEPTH];
  logic [1:0]   entry_first_group [DEPTH];
  logic [1:0]   entry_last_group [DEPTH];
  logic [DEPTH-1:0] entry_pass_end;
  logic [1:0]   fill_pointer;
  logic [1:0]   head;

  // Delivery side
  logic         deliver_enable;
  logic         head_started;
  logic [1:0]   head_group;
  logic [1:0]   current_group;
  logic         deliver;
  logic         head_done;
  logic         pop;

  assign pass_taken = pass_valid && !request_active;
  assign request_valid = request_active && (allocated < 3'(DEPTH));
  assign request_address = {request_packet_slot, request_beat};

  always_ff @(posedge clk) begin
    if (reset) begin
      request_active <= 1'b0;
    end else if (pass_taken) begin
      request_active <= 1'b1;
    end else if (request_valid && (request_beat == request_last_beat)) begin
      request_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_taken) begin
      request_beat <= pass_first_group[8:2];
      request_last_beat <= pass_last_group[8:2];
      request_packet_slot <= pass_packet_slot;
      request_first <= 1'b1;
      request_first_group <= pass_first_group[1:0];
      request_last_group <= pass_last_group[1:0];
    end else if (request_valid) begin
      request_beat <= request_beat + 7'd1;
      request_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      allocate_pointer <= '0;
      fill_pointer <= '0;
      head <= '0;
      entry_filled <= '0;
    end else begin
      allocated <= allocated + (request_valid ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
      if (request_valid) begin
        allocate_pointer <= allocate_pointer + 2'd1;
      end
      if (response_valid) begin
        fill_pointer <= fill_pointer + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (pop && (head == 2'(e))) begin
          entry_filled[e] <= 1'b0;
        end else if (response_valid && (fill_pointer == 2'(e))) begin
          entry_filled[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (request_valid && (allocate_pointer == 2'(e))) begin
        entry_beat[e] <= request_beat;
        entry_first_group[e] <= request_first ? request_first_group : 2'd0;
        entry_last_group[e] <= (request_beat == request_last_beat) ? request_last_group : 2'd3;
        entry_pass_end[e] <= request_beat == request_last_beat;
      end
      if (response_valid && (fill_pointer == 2'(e))) begin
        entry_data[e] <= response_data;
      end
    end
  end

  // Group select, one group per cycle
  assign current_group = head_started ? head_group : entry_first_group[head];
  assign deliver = deliver_enable && entry_filled[head];
  assign head_done = current_group == entry_last_group[head];
  assign pop = deliver && head_done;

  assign group_valid = deliver;
  assign group_data = entry_data[head][32*current_group +: 32];
  assign group_index = {entry_beat[head], current_group};
  assign group_last = head_done && entry_pass_end[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      deliver_enable <= 1'b0;
      head_started <= 1'b0;
    end else begin
      if (deliver_start) begin
        deliver_enable <= 1'b1;
      end else if (deliver && group_last) begin
        deliver_enable <= 1'b0;
      end
      if (pop) begin
        head_started <= 1'b0;
      end else if (deliver) begin
        head_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      head_group <= current_group + 2'd1;
    end
  end

endmodule
