module timc_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] corrected_i,
  input  logic [63:0] corrected_q,
  input  logic [3:0]  corrected_valid,
  input  logic        group_start,
  input  logic        fold_start,
  input  logic [3:0]  group_clip,
  input  logic [47:0] zone_weights,
  input  logic [5:0]  zone_forms,
  input  logic        zone_conjugate,
  input  logic [23:7] gain,
  output logic [63:0] received_i,
  output logic [63:0] received_q,
  output logic        received_valid,
  output logic        group_conjugate,
  output logic [83:0] reference_i,
  output logic [83:0] reference_q,
  output logic [3:0]  reference_carry_i,
  output logic [3:0]  reference_carry_q,
  output logic [63:0] sample_i,
  output logic [63:0] sample_q,
  output logic [3:0]  window_ok
);

  logic [63:0] previous_i;
  logic [63:0] previous_q;
  logic [63:0] older_i;
  logic [63:0] older_q;
  logic [63:0] oldest_i;
  logic [63:0] oldest_q;
  logic [1:0]  fold_index;
  logic [1:0]  next_index;
  logic [1:0]  product_index;
  logic [15:0] fold_weight;
  logic [15:0] gain_rounded;
  logic signed [31:0] product;
  logic signed [17:0] product_rounded;
  logic [15:0] folded [3];
  logic [17:0] folded_1;
  logic [17:0] folded_2;
  logic [17:0] folded_3;
  logic [17:0] folded_total;
  logic [71:0] weight_sums;
  logic [35:0] weight_offset;
  logic [5:0]  forms_delayed;
  logic [5:0]  forms;
  logic        delayed_conjugate;
  logic [3:0]  older_valid;
  logic [3:0]  older_clip [4];
  logic [3:1]  older_start;
  logic        same_epoch;
  logic [3:0]  window_flags;
  logic [3:0]  window_held;
  logic [15:0] window_i [3:16];
  logic [15:0] window_q [3:16];
  logic [19:0] window_clip;
  logic [67:0] received_u;
  logic [67:0] received_v;
  logic [67:0] previous_u;
  logic [67:0] previous_v;
  logic [67:0] older_u;
  logic [67:0] older_v;
  logic [16:0] oldest_u;
  logic [16:0] oldest_v;
  logic [16:0] window_u [3:15];
  logic [16:0] window_v [3:15];
  logic [17:0] operands_i [4][3];
  logic [17:0] operands_q [4][3];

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

  // y of the three groups before, for the window, and on towards the error
  always_ff @(posedge clk) begin
    previous_i <= received_i;
    previous_q <= received_q;
    older_i    <= previous_i;
    older_q    <= previous_q;
    oldest_i   <= older_i;
    oldest_q   <= older_q;
    sample_i   <= oldest_i;
    sample_q   <= oldest_q;
  end

  // Common gain folded into one zone weight per group, in turn from the epoch's first group.
  // The product takes a cycle of its own, since the one multiplier serves all three weights.
  assign next_index = (fold_start || fold_index == 2'd2) ? 2'd0 : fold_index + 2'd1;
  assign fold_weight = zone_weights[16*next_index +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fold_index <= 2'd0;
    else
      fold_index <= next_index;
  end

  // G = sat16(rnd(g_r, 8)), 14 fractional bits
  assign gain_rounded = gain[23:8] + 16'(gain[7] && gain[23:8] != 16'h7FFF);

  always_ff @(posedge clk) begin
    product_index <= next_index;
    product       <= $signed(gain_rounded) * $signed(fold_weight);
  end

  assign product_rounded = 18'((product + 32'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    if (product_rounded > 18'sd32767)
      folded[product_index] <= 16'h7FFF;
    else if (product_rounded < -18'sd32768)
      folded[product_index] <= 16'h8000;
    else
      folded[product_index] <= 16'(product_rounded);
  end

  // Signed sums the rows select from, and the constant row. The constant holds 2^14 for the
  // rounding of r and 2^17 - 2^35 against the offset binary form of the 18 rows.
  assign folded_1 = {{2{folded[0][15]}}, folded[0]};
  assign folded_2 = {{2{folded[1][15]}}, folded[1]};
  assign folded_3 = {{2{folded[2][15]}}, folded[2]};
  assign folded_total = folded_1 + folded_2 + folded_3;

  always_ff @(posedge clk) begin
    weight_sums[17:0]  <= folded_1 - folded_2 - folded_3;
    weight_sums[35:18] <= folded_1 + folded_2 - folded_3;
    weight_sums[53:36] <= folded_1 - folded_2 + folded_3;
    weight_sums[71:54] <= folded_total;
    weight_offset      <= 36'h8_0002_4000 - {{18{folded_total[17]}}, folded_total};
  end

  // forms follow the weights to the operand stage, the conjugate bit to the output stage
  always_ff @(posedge clk) begin
    forms_delayed     <= zone_forms;
    forms             <= forms_delayed;
    delayed_conjugate <= zone_conjugate;
  end

  assign group_conjugate = delayed_conjugate;

  // Window of group p, samples 4p-5 .. 4p+8, indexed 4 (group - p + 2) + lane. Only 4p+8 is
  // taken from the lane pins, for tap 5 of lane 3.
  always_comb begin
    window_i[3] = oldest_i[63:48];
    window_q[3] = oldest_q[63:48];
    for (int lane = 0; lane < 4; lane++) begin
      window_i[4 + lane]  = older_i[16*lane +: 16];
      window_q[4 + lane]  = older_q[16*lane +: 16];
      window_i[8 + lane]  = previous_i[16*lane +: 16];
      window_q[8 + lane]  = previous_q[16*lane +: 16];
      window_i[12 + lane] = received_i[16*lane +: 16];
      window_q[12 + lane] = received_q[16*lane +: 16];
    end
    window_i[16] = corrected_i[15:0];
    window_q[16] = corrected_q[15:0];
  end

  // Sums u = y_i + y_q and differences v = y_i - y_q, formed once per sample and carried with
  // it through the window, so that every form takes one selection and one adder per operand.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      received_u[17*lane +: 17] = 17'($signed(received_i[16*lane +: 16])) + 17'($signed(received_q[16*lane +: 16]));
      received_v[17*lane +: 17] = 17'($signed(received_i[16*lane +: 16])) - 17'($signed(received_q[16*lane +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    previous_u <= received_u;
    previous_v <= received_v;
    older_u    <= previous_u;
    older_v    <= previous_v;
    oldest_u   <= older_u[67:51];
    oldest_v   <= older_v[67:51];
  end

  always_comb begin
    window_u[3] = oldest_u;
    window_v[3] = oldest_v;
    for (int lane = 0; lane < 4; lane++) begin
      window_u[4 + lane]  = older_u[17*lane +: 17];
      window_v[4 + lane]  = older_v[17*lane +: 17];
      window_u[8 + lane]  = previous_u[17*lane +: 17];
      window_v[8 + lane]  = previous_v[17*lane +: 17];
      window_u[12 + lane] = received_u[17*lane +: 17];
      window_v[12 + lane] = received_v[17*lane +: 17];
    end
  end

  // Pair terms by form: S, j D, S + j D or S - j D, with S = y[m-d] + y[m+d] and
  // D = y[m+d] - y[m-d]. With b = y[m-d] and a = y[m+d], S + j D has the parts u_b + v_a and
  // u_a - v_b, and S - j D the parts v_b + u_a and u_b - v_a.
  function automatic logic [17:0] add_pair(input logic [16:0] first, input logic [16:0] second, input logic subtract);
    return 18'($signed(first)) + (18'($signed(second)) ^ {18{subtract}}) + 18'(subtract);
  endfunction

  function automatic logic [35:0] form_operands(input logic [1:0] form, input logic [15:0] before_i, input logic [15:0] before_q, input logic [16:0] before_u, input logic [16:0] before_v, input logic [15:0] after_i, input logic [15:0] after_q, input logic [16:0] after_u, input logic [16:0] after_v);
    logic [16:0] first_i;
    logic [16:0] second_i;
    logic [16:0] first_q;
    logic [16:0] second_q;
    case (form)
      2'd0: begin
        first_i  = 17'($signed(before_i));
        second_i = 17'($signed(after_i));
        first_q  = 17'($signed(before_q));
        second_q = 17'($signed(after_q));
      end
      2'd1: begin
        first_i  = 17'($signed(before_q));
        second_i = 17'($signed(after_q));
        first_q  = 17'($signed(after_i));
        second_q = 17'($signed(before_i));
      end
      2'd2: begin
        first_i  = before_u;
        second_i = after_v;
        first_q  = after_u;
        second_q = before_v;
      end
      default: begin
        first_i  = before_v;
        second_i = after_u;
        first_q  = before_u;
        second_q = after_v;
      end
    endcase
    return {add_pair(first_q, second_q, form != 2'd0), add_pair(first_i, second_i, form == 2'd1)};
  endfunction

  // The sample 4p+8 of tap 5 in lane 3 comes from the lane pins, so that operand adds its four
  // samples in carry-save form, and a pin passes two adder cells and one carry chain.
  function automatic logic [17:0] add_four(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c, input logic [17:0] d, input logic one);
    logic [17:0] first_sum;
    logic [17:0] first_carry;
    logic [17:0] second_sum;
    logic [17:0] second_carry;
    first_sum    = a ^ b ^ c;
    first_carry  = {((a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0])), one};
    second_sum   = first_sum ^ first_carry ^ d;
    second_carry = {((first_sum[16:0] & first_carry[16:0]) | (first_sum[16:0] & d[16:0]) | (first_carry[16:0] & d[16:0])), 1'b0};
    return second_sum + second_carry;
  endfunction

  function automatic logic [17:0] signed_term(input logic [15:0] sample, input logic used, input logic invert);
    return used ? (18'($signed(sample)) ^ {18{invert}}) : 18'd0;
  endfunction

  // I = S_i - D_q and Q = S_q + D_i, each part used by the form, with D turned back for F = 3
  function automatic logic [35:0] late_operands(input logic [1:0] form, input logic [15:0] before_i, input logic [15:0] before_q, input logic [15:0] after_i, input logic [15:0] after_q);
    logic sum_used;
    logic difference_used;
    logic turned;
    sum_used        = form != 2'd1;
    difference_used = form != 2'd0;
    turned          = form == 2'd3;
    return {add_four(signed_term(before_q, sum_used, 1'b0), signed_term(after_q, sum_used, 1'b0), signed_term(after_i, difference_used, turned), signed_term(before_i, difference_used, !turned), difference_used),
            add_four(signed_term(before_i, sum_used, 1'b0), signed_term(after_i, sum_used, 1'b0), signed_term(before_q, difference_used, turned), signed_term(after_q, difference_used, !turned), difference_used)};
  endfunction

  // taps 1, 2 and 5
  function automatic int distance(input int tap);
    return tap == 0 ? 1 : (tap == 1 ? 2 : 5);
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < 3; tap++) begin
        if (lane == 3 && tap == 2) begin
          {operands_q[lane][tap], operands_i[lane][tap]} = late_operands(forms[2*tap +: 2], window_i[6], window_q[6], window_i[16], window_q[16]);
        end else begin
          {operands_q[lane][tap], operands_i[lane][tap]} = form_operands(forms[2*tap +: 2], window_i[8 + lane - distance(tap)], window_q[8 + lane - distance(tap)], window_u[8 + lane - distance(tap)], window_v[8 + lane - distance(tap)], window_i[8 + lane + distance(tap)], window_q[8 + lane + distance(tap)], window_u[8 + lane + distance(tap)], window_v[8 + lane + distance(tap)]);
        end
      end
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

  // Window of sample m = 4p + k: groups p-2 .. p+2 valid and of one epoch, raw samples
  // m-8 .. m+8 off the code limits, indexed 4 (group - p + 2) + lane, and y[m] off the limits.
  always_comb begin
    window_clip = {group_clip, older_clip[3], older_clip[2], older_clip[1], older_clip[0]};
    same_epoch  = ~group_start & ~older_start[3] & ~older_start[2] & ~older_start[1];
    for (int lane = 0; lane < 4; lane++) begin
      logic good;
      good = received_valid & (&older_valid) & same_epoch;
      for (int offset = -8; offset <= 8; offset++) begin
        good = good & ~window_clip[8 + lane + offset];
      end
      good = good & (older_i[16*lane +: 16] != 16'h8000) & (older_i[16*lane +: 16] != 16'h7FFF);
      good = good & (older_q[16*lane +: 16] != 16'h8000) & (older_q[16*lane +: 16] != 16'h7FFF);
      window_flags[lane] = good;
    end
  end

  // held a cycle more to meet the result of the interpolation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_held <= 4'd0;
      window_ok   <= 4'd0;
    end else begin
      window_held <= window_flags;
      window_ok   <= window_held;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    timc_interpolator u_interpolator_i (
      .clk           (clk),
      .operand_1     (operands_i[lane][0]),
      .operand_2     (operands_i[lane][1]),
      .operand_3     (operands_i[lane][2]),
      .weight_sums   (weight_sums),
      .weight_offset (weight_offset),
      .result        (reference_i[21*lane +: 21]),
      .result_carry  (reference_carry_i[lane])
    );

    timc_interpolator u_interpolator_q (
      .clk           (clk),
      .operand_1     (operands_q[lane][0]),
      .operand_2     (operands_q[lane][1]),
      .operand_3     (operands_q[lane][2]),
      .weight_sums   (weight_sums),
      .weight_offset (weight_offset),
      .result        (reference_q[21*lane +: 21]),
      .result_carry  (reference_carry_q[lane])
    );
  end

endmodule
