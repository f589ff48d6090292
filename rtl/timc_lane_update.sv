module timc_lane_update #(
  parameter int CONJ_TAPS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [15:0]         delayed_i,
  input  logic signed [15:0]         delayed_q,
  input  logic signed [15:0]         delayed_quadrature_i,
  input  logic signed [15:0]         delayed_quadrature_q,
  input  logic signed [15:0]         delayed_slope_i,
  input  logic signed [15:0]         delayed_slope_q,
  input  logic [4:0]                 step,
  input  logic                       error_sign_i,
  input  logic                       error_sign_q,
  input  logic                       error_update,
  output logic [CONJ_TAPS+1:0][17:0] term_i,
  output logic [CONJ_TAPS+1:0][17:0] term_q,
  output logic                       term_valid
);

  // Every update term is plus or minus (zi + zq) or (zi - zq) of one group, so both are
  // scaled here once per group, and the error only selects and signs them. The skew weights
  // take the same pair of qz and of pz.
  logic signed [16:0] sum;
  logic signed [16:0] difference;
  logic signed [16:0] quadrature_sum;
  logic signed [16:0] quadrature_difference;
  logic signed [16:0] slope_sum;
  logic signed [16:0] slope_difference;

  always_ff @(posedge clk) begin
    sum <= delayed_i + delayed_q;
    difference <= delayed_i - delayed_q;
    quadrature_sum <= delayed_quadrature_i + delayed_quadrature_q;
    quadrature_difference <= delayed_quadrature_i - delayed_quadrature_q;
    slope_sum <= delayed_slope_i + delayed_slope_q;
    slope_difference <= delayed_slope_i - delayed_slope_q;
  end

  // magnitude shifted by the step, sign kept apart
  function automatic logic [16:0] magnitude(input logic signed [16:0] term);
    return term[16] ? 17'(-term) : 17'(term);
  endfunction

  // scaled terms of the group and of the T-1 groups before it
  logic [CONJ_TAPS-1:0][16:0] scaled_sum;
  logic [CONJ_TAPS-1:0][16:0] scaled_difference;
  logic [CONJ_TAPS-1:0]       sum_negative;
  logic [CONJ_TAPS-1:0]       difference_negative;

  always_ff @(posedge clk) begin
    scaled_sum[0] <= magnitude(sum) >> step;
    scaled_difference[0] <= magnitude(difference) >> step;
    sum_negative[0] <= sum[16];
    difference_negative[0] <= difference[16];
    for (int tap = 1; tap < CONJ_TAPS; tap++) begin
      scaled_sum[tap] <= scaled_sum[tap - 1];
      scaled_difference[tap] <= scaled_difference[tap - 1];
      sum_negative[tap] <= sum_negative[tap - 1];
      difference_negative[tap] <= difference_negative[tap - 1];
    end
  end

  logic [16:0] scaled_quadrature_sum;
  logic [16:0] scaled_quadrature_difference;
  logic [16:0] scaled_slope_sum;
  logic [16:0] scaled_slope_difference;
  logic        quadrature_sum_negative;
  logic        quadrature_difference_negative;
  logic        slope_sum_negative;
  logic        slope_difference_negative;

  always_ff @(posedge clk) begin
    scaled_quadrature_sum <= magnitude(quadrature_sum) >> step;
    scaled_quadrature_difference <= magnitude(quadrature_difference) >> step;
    scaled_slope_sum <= magnitude(slope_sum) >> step;
    scaled_slope_difference <= magnitude(slope_difference) >> step;
    quadrature_sum_negative <= quadrature_sum[16];
    quadrature_difference_negative <= quadrature_difference[16];
    slope_sum_negative <= slope_sum[16];
    slope_difference_negative <= slope_difference[16];
  end

  // Select by the error signs, v and w in the I and Q parts of the last entry. The term leaves
  // as -D in two's complement, which frees the accumulate's carry-in for the leak.
  localparam int SKEW = CONJ_TAPS + 1;

  function automatic logic [17:0] negated(input logic [16:0] scaled, input logic negative);
    return negative ? 18'(scaled) : -18'(scaled);
  endfunction

  logic same_sign;

  assign same_sign = error_sign_i == error_sign_q;

  always_ff @(posedge clk) begin
    term_i[0] <= negated(same_sign ? scaled_sum[0] : scaled_difference[0], (same_sign ? sum_negative[0] : difference_negative[0]) ^ error_sign_i);
    term_q[0] <= negated(same_sign ? scaled_difference[0] : scaled_sum[0], (same_sign ? difference_negative[0] : sum_negative[0]) ^ error_sign_q);
    for (int tap = 0; tap < CONJ_TAPS; tap++) begin
      term_i[tap + 1] <= negated(same_sign ? scaled_difference[tap] : scaled_sum[tap], (same_sign ? difference_negative[tap] : sum_negative[tap]) ^ error_sign_i);
      term_q[tap + 1] <= negated(same_sign ? scaled_sum[tap] : scaled_difference[tap], same_sign ? sum_negative[tap] ^ error_sign_i : difference_negative[tap] ^ error_sign_q);
    end
    term_i[SKEW] <= negated(same_sign ? scaled_quadrature_sum : scaled_quadrature_difference, (same_sign ? quadrature_sum_negative : quadrature_difference_negative) ^ error_sign_i);
    term_q[SKEW] <= negated(same_sign ? scaled_slope_sum : scaled_slope_difference, (same_sign ? slope_sum_negative : slope_difference_negative) ^ error_sign_i);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= error_update;

endmodule
