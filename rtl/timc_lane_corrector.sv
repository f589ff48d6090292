module timc_lane_corrector #(
  parameter int CONJ_TAPS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [15:0]         mixed_i,
  input  logic signed [15:0]         mixed_q,
  input  logic                       mixed_valid,
  input  logic signed [15:0]         quadrature_i,
  input  logic signed [15:0]         quadrature_q,
  input  logic signed [15:0]         slope_i,
  input  logic signed [15:0]         slope_q,
  input  logic [CONJ_TAPS+1:0][23:0] coefficient_i,
  input  logic [CONJ_TAPS+1:0][23:0] coefficient_q,
  output logic signed [15:0]         corrected_i,
  output logic signed [15:0]         corrected_q,
  output logic                       corrected_valid,
  output logic signed [15:0]         delayed_i,
  output logic signed [15:0]         delayed_q,
  output logic signed [15:0]         delayed_quadrature_i,
  output logic signed [15:0]         delayed_quadrature_q,
  output logic signed [15:0]         delayed_slope_i,
  output logic signed [15:0]         delayed_slope_q
);

  // z history, long enough to meet the error of the same group, with the mixer output as its first entry
  localparam int HISTORY = 11;

  logic [HISTORY:2][15:0] older_i;
  logic [HISTORY:2][15:0] older_q;
  logic [HISTORY:1][15:0] history_i;
  logic [HISTORY:1][15:0] history_q;

  assign history_i = {older_i, mixed_i};
  assign history_q = {older_q, mixed_q};

  always_ff @(posedge clk)
    for (int index = 2; index <= HISTORY; index++) begin
      older_i[index] <= history_i[index - 1];
      older_q[index] <= history_q[index - 1];
    end

  assign delayed_i = history_i[HISTORY];
  assign delayed_q = history_q[HISTORY];

  // qz and pz arrive a cycle after z, so their history is a cycle shorter
  localparam int ESTIMATE_HISTORY = HISTORY - 1;

  logic [ESTIMATE_HISTORY:2][15:0] older_quadrature_i;
  logic [ESTIMATE_HISTORY:2][15:0] older_quadrature_q;
  logic [ESTIMATE_HISTORY:2][15:0] older_slope_i;
  logic [ESTIMATE_HISTORY:2][15:0] older_slope_q;
  logic [ESTIMATE_HISTORY:1][15:0] quadrature_history_i;
  logic [ESTIMATE_HISTORY:1][15:0] quadrature_history_q;
  logic [ESTIMATE_HISTORY:1][15:0] slope_history_i;
  logic [ESTIMATE_HISTORY:1][15:0] slope_history_q;

  assign quadrature_history_i = {older_quadrature_i, quadrature_i};
  assign quadrature_history_q = {older_quadrature_q, quadrature_q};
  assign slope_history_i = {older_slope_i, slope_i};
  assign slope_history_q = {older_slope_q, slope_q};

  always_ff @(posedge clk)
    for (int index = 2; index <= ESTIMATE_HISTORY; index++) begin
      older_quadrature_i[index] <= quadrature_history_i[index - 1];
      older_quadrature_q[index] <= quadrature_history_q[index - 1];
      older_slope_i[index] <= slope_history_i[index - 1];
      older_slope_q[index] <= slope_history_q[index - 1];
    end

  assign delayed_quadrature_i = quadrature_history_i[ESTIMATE_HISTORY];
  assign delayed_quadrature_q = quadrature_history_q[ESTIMATE_HISTORY];
  assign delayed_slope_i = slope_history_i[ESTIMATE_HISTORY];
  assign delayed_slope_q = slope_history_q[ESTIMATE_HISTORY];

  // one weight row per z in the history, row 0 being the merged matrix
  localparam int ROWS = CONJ_TAPS;

  // The gain and tap 0 act on the same z, so they are merged into one real 2 x 2 matrix:
  // I = (gi + c0i) zi + (c0q - gq) zq and Q = (gq + c0q) zi + (gi - c0i) zq.
  // Row t holds tap t, with I = cti zi + ctq zq and Q = ctq zi - cti zq of the group t back.
  logic [ROWS-1:0][24:0] weight_i;
  logic [ROWS-1:0][24:0] weight_q;
  logic [24:0]           merged_swapped;
  logic [24:0]           merged_opposite;

  always_ff @(posedge clk) begin
    weight_i[0] <= 25'($signed(coefficient_i[0])) + 25'($signed(coefficient_i[1]));
    weight_q[0] <= 25'($signed(coefficient_q[1])) - 25'($signed(coefficient_q[0]));
    merged_swapped <= 25'($signed(coefficient_q[0])) + 25'($signed(coefficient_q[1]));
    merged_opposite <= 25'($signed(coefficient_i[0])) - 25'($signed(coefficient_i[1]));
    for (int row = 1; row < ROWS; row++) begin
      weight_i[row] <= 25'($signed(coefficient_i[row + 1]));
      weight_q[row] <= 25'($signed(coefficient_q[row + 1]));
    end
  end

  // weights of the Q sum, with the sign of the zq product folded in for row 0 only
  logic [ROWS-1:0][24:0] weight_swapped;
  logic [ROWS-1:0][24:0] weight_opposite;

  always_comb begin
    weight_swapped[0] = merged_swapped;
    weight_opposite[0] = merged_opposite;
    for (int row = 1; row < ROWS; row++) begin
      weight_swapped[row] = weight_q[row];
      weight_opposite[row] = weight_i[row];
    end
  end

  // Partial products, each weight cut into a signed upper chunk and four unsigned chunks of
  // five bits, so that one cycle holds a 16 x 6 multiply at most.
  localparam int CHUNKS = 5;

  logic [ROWS-1:0][CHUNKS-1:0][20:0] direct_part;
  logic [ROWS-1:0][CHUNKS-1:0][20:0] cross_part;
  logic [ROWS-1:0][CHUNKS-1:0][20:0] swapped_part;
  logic [ROWS-1:0][CHUNKS-1:0][20:0] opposite_part;
  logic                              product_valid;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic signed [15:0] regressor_i;
    logic signed [15:0] regressor_q;

    assign regressor_i = history_i[row + 1];
    assign regressor_q = history_q[row + 1];

    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
      logic signed [5:0] direct_chunk;
      logic signed [5:0] cross_chunk;
      logic signed [5:0] swapped_chunk;
      logic signed [5:0] opposite_chunk;

      if (chunk == CHUNKS - 1) begin : g_upper
        assign direct_chunk = 6'($signed(weight_i[row][24:20]));
        assign cross_chunk = 6'($signed(weight_q[row][24:20]));
        assign swapped_chunk = 6'($signed(weight_swapped[row][24:20]));
        assign opposite_chunk = 6'($signed(weight_opposite[row][24:20]));
      end
      else begin : g_lower
        assign direct_chunk = {1'b0, weight_i[row][5 * chunk +: 5]};
        assign cross_chunk = {1'b0, weight_q[row][5 * chunk +: 5]};
        assign swapped_chunk = {1'b0, weight_swapped[row][5 * chunk +: 5]};
        assign opposite_chunk = {1'b0, weight_opposite[row][5 * chunk +: 5]};
      end

      always_ff @(posedge clk) begin
        direct_part[row][chunk] <= 21'(regressor_i * direct_chunk);
        cross_part[row][chunk] <= 21'(regressor_q * cross_chunk);
        swapped_part[row][chunk] <= 21'(regressor_i * swapped_chunk);
        opposite_part[row][chunk] <= 21'(regressor_q * opposite_chunk);
      end
    end
  end

  // Skew weights, read in the same cycle as the other weights and held one cycle more, so
  // that their products, which start a cycle later, use the same updates.
  localparam int SKEW = CONJ_TAPS + 1;

  logic [23:0] read_v;
  logic [23:0] read_w;
  logic [23:0] weight_v;
  logic [23:0] weight_w;

  always_ff @(posedge clk) begin
    read_v <= coefficient_i[SKEW];
    read_w <= coefficient_q[SKEW];
    weight_v <= read_v;
    weight_w <= read_w;
  end

  // skew partial products, v on qz and w on pz, chunked like the other weights
  logic [CHUNKS-1:0][20:0] quadrature_part_i;
  logic [CHUNKS-1:0][20:0] quadrature_part_q;
  logic [CHUNKS-1:0][20:0] slope_part_i;
  logic [CHUNKS-1:0][20:0] slope_part_q;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_skew
    logic signed [5:0] chunk_v;
    logic signed [5:0] chunk_w;

    if (chunk == CHUNKS - 1) begin : g_upper
      assign chunk_v = 6'($signed(weight_v[23:20]));
      assign chunk_w = 6'($signed(weight_w[23:20]));
    end
    else begin : g_lower
      assign chunk_v = {1'b0, weight_v[5 * chunk +: 5]};
      assign chunk_w = {1'b0, weight_w[5 * chunk +: 5]};
    end

    assign quadrature_part_i[chunk] = 21'(quadrature_i * chunk_v);
    assign quadrature_part_q[chunk] = 21'(quadrature_q * chunk_v);
    assign slope_part_i[chunk] = 21'(slope_i * chunk_w);
    assign slope_part_q[chunk] = 21'(slope_q * chunk_w);
  end

  // Column sums per chunk, row by row, the opposite product of a tap row subtracted. The skew
  // products are added to their column here, where they are formed, so that the rounding stage
  // adds only the five columns.
  logic [ROWS-1:0][CHUNKS-1:0][23:0] partial_i;
  logic [ROWS-1:0][CHUNKS-1:0][23:0] partial_q;
  logic [CHUNKS-1:0][23:0]           column_i;
  logic [CHUNKS-1:0][23:0]           column_q;
  logic                              sum_valid;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_column
    assign partial_i[0][chunk] = 24'($signed(direct_part[0][chunk])) + 24'($signed(cross_part[0][chunk]));
    assign partial_q[0][chunk] = 24'($signed(swapped_part[0][chunk])) + 24'($signed(opposite_part[0][chunk]));

    for (genvar row = 1; row < ROWS; row++) begin : g_sum
      assign partial_i[row][chunk] = partial_i[row - 1][chunk] + 24'($signed(direct_part[row][chunk])) + 24'($signed(cross_part[row][chunk]));
      assign partial_q[row][chunk] = partial_q[row - 1][chunk] + 24'($signed(swapped_part[row][chunk])) - 24'($signed(opposite_part[row][chunk]));
    end

    always_ff @(posedge clk) begin
      column_i[chunk] <= partial_i[ROWS - 1][chunk] + 24'($signed(quadrature_part_i[chunk])) + 24'($signed(slope_part_i[chunk]));
      column_q[chunk] <= partial_q[ROWS - 1][chunk] + 24'($signed(quadrature_part_q[chunk])) + 24'($signed(slope_part_q[chunk]));
    end
  end

  // total and round, chunk c weighted by 2^(5c)
  logic [CHUNKS-1:0][43:0] chunk_i;
  logic [CHUNKS-1:0][43:0] chunk_q;
  logic [CHUNKS-1:0][43:0] running_i;
  logic [CHUNKS-1:0][43:0] running_q;
  logic signed [21:0]      rounded_i;
  logic signed [21:0]      rounded_q;
  logic                    rounded_valid;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk_sum
    assign chunk_i[chunk] = 44'($signed(column_i[chunk]));
    assign chunk_q[chunk] = 44'($signed(column_q[chunk]));
  end

  assign running_i[0] = chunk_i[0] + 44'sd2097152;
  assign running_q[0] = chunk_q[0] + 44'sd2097152;

  for (genvar chunk = 1; chunk < CHUNKS; chunk++) begin : g_total
    assign running_i[chunk] = running_i[chunk - 1] + (chunk_i[chunk] << (5 * chunk));
    assign running_q[chunk] = running_q[chunk - 1] + (chunk_q[chunk] << (5 * chunk));
  end

  always_ff @(posedge clk) begin
    rounded_i <= 22'($signed(running_i[CHUNKS - 1]) >>> 22);
    rounded_q <= 22'($signed(running_q[CHUNKS - 1]) >>> 22);
  end

  // saturation feeds the output register
  assign corrected_i = rounded_i > 22'sd32767 ? 16'sd32767 : rounded_i < -22'sd32768 ? -16'sd32768 : 16'(rounded_i);
  assign corrected_q = rounded_q > 22'sd32767 ? 16'sd32767 : rounded_q < -22'sd32768 ? -16'sd32768 : 16'(rounded_q);
  assign corrected_valid = rounded_valid;

  // group valid alongside the data
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end
    else begin
      product_valid <= mixed_valid;
      sum_valid <= product_valid;
      rounded_valid <= sum_valid;
    end

endmodule
