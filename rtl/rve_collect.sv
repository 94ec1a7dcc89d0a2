// Verdict collector. The four engine verdict registers and the dispatcher's
// retire register are granted in rotation, skipping idle sources, into the
// vd register. Each engine stream has a skid register here and gets its ready
// from a flip-flop, and the vd register has a skid register behind it, so no
// ready input reaches the grant. It reports every verdict that leaves, and
// keeps the largest latency of uncontended engine verdicts.
module rve_collect (
  input  logic                  clk,
  input  logic                  reset,

  // Engine verdict streams
  input  logic [3:0]            vrd_valid,
  output logic [3:0]            vrd_ready,
  input  logic [3:0][31:0]      vrd_data,
  input  logic [3:0][4:0]       vrd_age,
  input  logic [3:0]            vrd_contended,

  // Dispatcher retire stream
  input  logic                  retire_valid,
  output logic                  retire_ready,
  input  logic [31:0]           retire_data,

  // Verdict port
  output logic                  vd_valid,
  input  logic                  vd_ready,
  output logic [31:0]           vd_data,

  // Engine verdicts taken, for the slot counts
  output logic                  done,
  output logic [4:0]            done_handle,

  // Counter events and latency monitor
  output logic [3:0]            count_verdict,
  output logic [3:0]            count_match,
  output logic                  count_stale,
  output logic                  count_undecided,
  input  logic                  latency_clear,
  output logic [4:0]            latency_max
);

  logic [4:0]       source_valid;
  logic [4:0]       grant;
  logic             granted;
  logic [4:0][4:0]  ahead;
  logic [2:0]       last_source;
  logic             accept;
  logic [31:0]      in_data;
  logic             skid_valid;
  logic [31:0]      skid_data;
  logic             direct;

  // Engine stream skids
  // An engine verdict that arrives while vrd_ready is high is taken at once,
  // into the grant or, when another source wins, into its stream skid. A
  // verdict from the skid is contended, so its age is not kept.
  logic [3:0]       stream_skid_valid;
  logic [3:0][31:0] stream_skid_data;
  logic [3:0]       stream_valid;
  logic [3:0][31:0] stream_data;
  logic [3:0]       stream_contended;
  logic [3:0]       stream_skid_next;

  for (genvar e = 0; e < 4; e++) begin : g_stream
    assign stream_valid[e] = stream_skid_valid[e] | (vrd_valid[e] & vrd_ready[e]);
    assign stream_data[e] = stream_skid_valid[e] ? stream_skid_data[e] : vrd_data[e];
    assign stream_contended[e] = stream_skid_valid[e] | vrd_contended[e];
    assign stream_skid_next[e] = stream_valid[e] & ~grant[e];

    always_ff @(posedge clk) begin
      if (reset) begin
        stream_skid_valid[e] <= 1'b0;
        vrd_ready[e] <= 1'b0;
      end else begin
        stream_skid_valid[e] <= stream_skid_next[e];
        vrd_ready[e] <= ~stream_skid_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (~stream_skid_valid[e]) begin
        stream_skid_data[e] <= vrd_data[e];
      end
    end
  end

  assign source_valid = {retire_valid, stream_valid};
  assign accept = ~skid_valid;

  // Rotation over five sources
  // ahead[i] holds the sources that go before source i. It depends on the
  // last grant alone, so vrd_valid reaches the grant through three gates.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        logic i_after;
        logic j_after;
        i_after = 3'(i) > last_source;
        j_after = 3'(j) > last_source;
        ahead[i][j] = (j_after & ~i_after) | ((j_after == i_after) & (j < i));
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_grant
    assign grant[i] = source_valid[i] & accept & ~|(source_valid & ahead[i]);
  end

  assign granted = |grant;
  assign retire_ready = grant[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      last_source <= 3'd4;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (grant[i]) begin
          last_source <= 3'(i);
        end
      end
    end
  end

  always_comb begin
    in_data = {32{grant[4]}} & retire_data;
    for (int e = 0; e < 4; e++) begin
      logic [31:0] word;
      word = stream_data[e];
      word[rve_pkg::VD_RULE_LSB + 8 +: 2] = 2'(e);
      in_data = in_data | ({32{grant[e]}} & word);
    end
  end

  // Output register and skid
  assign direct = ~vd_valid | vd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      vd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (direct) begin
      vd_valid <= skid_valid | granted;
      skid_valid <= 1'b0;
    end else if (granted) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      vd_data <= skid_valid ? skid_data : in_data;
    end
    if (accept) begin
      skid_data <= in_data;
    end
  end

  // Verdict events
  logic [2:0] in_code;

  assign in_code = in_data[rve_pkg::VD_CODE_LSB +: 3];

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      count_verdict <= '0;
      count_match <= '0;
      count_stale <= 1'b0;
      count_undecided <= 1'b0;
    end else begin
      done <= |grant[3:0];
      count_verdict <= grant[3:0];
      count_match <= grant[3:0] & {4{in_code == rve_pkg::VD_MATCH}};
      count_stale <= granted & (in_code == rve_pkg::VD_STALE);
      count_undecided <= granted & (in_code == rve_pkg::VD_UNDECIDED);
    end
  end

  always_ff @(posedge clk) begin
    done_handle <= in_data[4:0];
  end

  // Latency monitor
  // A verdict counts only if it went straight into the vd register, which is
  // known from vd_ready one edge later. The candidate figure waits a cycle in
  // registers so that vd_ready reaches no logic here.
  logic       measure;
  logic [4:0] age;
  logic [4:0] latency;
  logic       contended;
  logic       candidate_valid;
  logic [4:0] candidate_latency;
  logic       candidate_held;
  logic       vd_ready_seen;

  always_comb begin
    age = '0;
    contended = 1'b0;
    for (int e = 0; e < 4; e++) begin
      age = age | ({5{grant[e]}} & vrd_age[e]);
      contended = contended | (grant[e] & stream_contended[e]);
    end
  end

  assign latency = (age == 5'd31) ? 5'd31 : age + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (|grant[3:0]) & ~contended;
    end
  end

  always_ff @(posedge clk) begin
    candidate_latency <= latency;
    candidate_held <= vd_valid;
    vd_ready_seen <= vd_ready;
  end

  assign measure = candidate_valid & (~candidate_held | vd_ready_seen);

  always_ff @(posedge clk) begin
    if (reset | latency_clear) begin
      latency_max <= 5'd0;
    end else if (measure & (candidate_latency > latency_max)) begin
      latency_max <= candidate_latency;
    end
  end

endmodule
