module timc_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] corrected_i,
  input  logic [63:0] corrected_q,
  input  logic [3:0]  corrected_valid,
  input  logic        group_start,
  input  logic [3:0]  group_clip,
  input  logic [47:0] zone_weights,
  input  logic        zone_conjugate,
  input  logic        zone_hold,
  input  logic        test_mode,
  output logic [63:0] received_i,
  output logic [63:0] received_q,
  output logic        received_valid,
  output logic        group_conjugate,
  output logic [79:0] reference_i,
  output logic [79:0] reference_q,
  output logic [3:0]  reference_carry_i,
  output logic [3:0]  reference_carry_q,
  output logic [63:0] sample_i,
  output logic [63:0] sample_q,
  output logic [3:0]  window_ok
);

  logic [63:0] previous_i;
  logic [63:0] previous_q;
  logic [63:0] delayed_i;
  logic [63:0] delayed_q;
  logic [71:0] weight_sums;
  logic [8:0]  weight_offset_low;
  logic [207:0] weight_offset_high;
  logic [34:0] weight_offsets [8];
  logic [17:0] subset_sums [1:7];
  logic        subset_conjugate;
  logic [17:0] weight_1;
  logic [17:0] weight_2;
  logic [17:0] weight_3;
  logic        weight_clock;
  logic [3:0]  older_valid;
  logic [3:0]  older_clip [4];
  logic [3:1]  older_start;
  logic [4:0]  same_epoch;
  logic [3:0]  window_flags;
  logic [15:0] pairs_i [12];
  logic [15:0] pairs_q [12];
  logic [19:0] window_valid;
  logic [19:0] window_clip;

  // receive registers at the lane pins
  always_ff @(posedge clk) begin
    received_i <= corrected_i;
    received_q <= corrected_q;
  end

  // cor_valid is V(p) in every lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      received_valid <= 1'b0;
    else
      received_valid <= &corrected_valid;
  end

  // y of the group before, for the window, and on towards the error
  always_ff @(posedge clk) begin
    previous_i <= received_i;
    previous_q <= received_q;
  end

  // Zone weights, two cycles ahead of the rows. The first cycle forms the sums of every subset of
  // the three weights, the second the four signed sums the rows select from and the constant rows.
  assign weight_1 = {{2{zone_weights[15]}}, zone_weights[15:0]};
  assign weight_2 = {{2{zone_weights[31]}}, zone_weights[31:16]};
  assign weight_3 = {{2{zone_weights[47]}}, zone_weights[47:32]};

  timc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (~zone_hold),
    .test_enable (test_mode),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    subset_sums[1]   <= weight_1;
    subset_sums[2]   <= weight_2;
    subset_sums[3]   <= weight_1 + weight_2;
    subset_sums[4]   <= weight_3;
    subset_sums[5]   <= weight_1 + weight_3;
    subset_sums[6]   <= weight_2 + weight_3;
    subset_sums[7]   <= weight_1 + weight_2 + weight_3;
    subset_conjugate <= zone_conjugate;
  end

  // constant row for each set of byte carries, plus 512 (c1 h1 + c2 h2 + c3 h3)
  always_comb begin
    weight_offsets[0] = 35'd16384 - 35'h3_FFFE_0000 - {{17{subset_sums[7][17]}}, subset_sums[7]};
    for (int carry_set = 1; carry_set < 8; carry_set++) begin
      weight_offsets[carry_set] = weight_offsets[0] + ({{17{subset_sums[carry_set][17]}}, subset_sums[carry_set]} << 9);
    end
  end

  always_ff @(posedge clk) begin
    weight_sums[17:0]  <= {subset_sums[1][16:0], 1'b0} - subset_sums[7];
    weight_sums[35:18] <= subset_sums[7] - {subset_sums[4][16:0], 1'b0};
    weight_sums[53:36] <= subset_sums[7] - {subset_sums[2][16:0], 1'b0};
    weight_sums[71:54] <= subset_sums[7];
    weight_offset_low  <= weight_offsets[0][8:0];
    for (int carry_set = 0; carry_set < 8; carry_set++) begin
      weight_offset_high[26*carry_set +: 26] <= weight_offsets[carry_set][34:9];
    end
  end

  // the conjugate bit of group p is ready as group p leaves the receive register
  assign group_conjugate = subset_conjugate;

  // The pair sums of group p are registered as group p+1 arrives on the lane pins, a cycle
  // before the window is complete in the receive registers, so samples 4p-4 .. 4p+7 are taken
  // from the pins, the receive and the previous registers.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pairs_i[lane]     = previous_i[16*lane +: 16];
      pairs_q[lane]     = previous_q[16*lane +: 16];
      pairs_i[4 + lane] = received_i[16*lane +: 16];
      pairs_q[4 + lane] = received_q[16*lane +: 16];
      pairs_i[8 + lane] = corrected_i[16*lane +: 16];
      pairs_q[8 + lane] = corrected_q[16*lane +: 16];
    end
  end

  // group tags of p-2 .. p+1, while p+2 is in the receive register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_valid <= 4'd0;
      older_start <= 3'd0;
    end else begin
      older_valid <= {received_valid, older_valid[3:1]};
      older_start <= {group_start, older_start[3:2]};
    end
  end

  // clip tags go without reset, as in the capture
  always_ff @(posedge clk) begin
    older_clip[3] <= group_clip;
    for (int stage = 0; stage < 3; stage++) begin
      older_clip[stage] <= older_clip[stage + 1];
    end
  end

  // Window of sample m = 4p + k, raw samples m-6 .. m+6 in groups p-2 .. p+2, indexed
  // 4 (group - p + 2) + lane.
  always_comb begin
    window_valid = {{4{received_valid}}, {4{older_valid[3]}}, {4{older_valid[2]}}, {4{older_valid[1]}}, {4{older_valid[0]}}};
    window_clip  = {group_clip, older_clip[3], older_clip[2], older_clip[1], older_clip[0]};
    same_epoch[0] = ~older_start[1] & ~older_start[2];
    same_epoch[1] = ~older_start[2];
    same_epoch[2] = 1'b1;
    same_epoch[3] = ~older_start[3];
    same_epoch[4] = ~older_start[3] & ~group_start;
  end

  // window good, except the saturation checks of r and e
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic good;
      good = 1'b1;
      for (int offset = -6; offset <= 6; offset++) begin
        good = good & window_valid[8 + lane + offset] & ~window_clip[8 + lane + offset] & same_epoch[(8 + lane + offset) / 4];
      end
      good = good & (delayed_i[16*lane +: 16] != 16'h8000) & (delayed_i[16*lane +: 16] != 16'h7FFF);
      good = good & (delayed_q[16*lane +: 16] != 16'h8000) & (delayed_q[16*lane +: 16] != 16'h7FFF);
      window_flags[lane] = good;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_ok <= 4'd0;
    else
      window_ok <= window_flags;
  end

  // y of group p, delayed to meet its reference
  always_ff @(posedge clk) begin
    delayed_i <= previous_i;
    delayed_q <= previous_q;
    sample_i  <= delayed_i;
    sample_q  <= delayed_q;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    timc_interpolator u_interpolator_i (
      .clk                (clk),
      .before_1           (pairs_i[3 + lane]),
      .after_1            (pairs_i[5 + lane]),
      .before_2           (pairs_i[2 + lane]),
      .after_2            (pairs_i[6 + lane]),
      .before_3           (pairs_i[1 + lane]),
      .after_3            (pairs_i[7 + lane]),
      .weight_sums        (weight_sums),
      .weight_offset_low  (weight_offset_low),
      .weight_offset_high (weight_offset_high),
      .result             (reference_i[20*lane +: 20]),
      .result_carry       (reference_carry_i[lane])
    );

    timc_interpolator u_interpolator_q (
      .clk                (clk),
      .before_1           (pairs_q[3 + lane]),
      .after_1            (pairs_q[5 + lane]),
      .before_2           (pairs_q[2 + lane]),
      .after_2            (pairs_q[6 + lane]),
      .before_3           (pairs_q[1 + lane]),
      .after_3            (pairs_q[7 + lane]),
      .weight_sums        (weight_sums),
      .weight_offset_low  (weight_offset_low),
      .weight_offset_high (weight_offset_high),
      .result             (reference_q[20*lane +: 20]),
      .result_carry       (reference_carry_q[lane])
    );
  end

endmodule
