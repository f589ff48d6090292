module timc_estimate (
  input  logic        clk,
  input  logic [47:0] capture_data,
  input  logic        capture_valid,
  input  logic        capture_active,
  output logic [59:0] quadrature,
  output logic [51:0] slope
);

  // x of the last three groups, 0 in an invalid group
  logic [47:0] current;
  logic [47:0] previous;
  logic [35:0] older;

  assign current = capture_valid && capture_active ? capture_data : 48'd0;

  // of the oldest group only samples 1 to 3 reach the taps
  always_ff @(posedge clk) begin
    previous <= current;
    older <= previous[47:12];
  end

  // Samples 4p-3 to 4p+6 around group p, which sits in the previous register while group
  // p+1 is in the capture register.
  logic signed [11:0] window [1:10];

  always_comb begin
    for (int lane = 1; lane < 4; lane++)
      window[lane] = older[12*(lane-1) +: 12];
    for (int lane = 0; lane < 4; lane++)
      window[4 + lane] = previous[12*lane +: 12];
    for (int lane = 0; lane < 3; lane++)
      window[8 + lane] = current[12*lane +: 12];
  end

  // q = rnd(15 d1 + 3 d3, 3) and p = x[n-2] - x[n+2] of sample n = 4p + k
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [18:0] near;
    logic signed [18:0] far;
    logic signed [18:0] total;

    assign near = 19'(window[3 + lane]) - 19'(window[5 + lane]);
    assign far = 19'(window[1 + lane]) - 19'(window[7 + lane]);
    assign total = (near <<< 4) - near + (far <<< 1) + far + 19'sd4;

    always_ff @(posedge clk) begin
      quadrature[15*lane +: 15] <= 15'(total >>> 3);
      slope[13*lane +: 13] <= 13'(17'(window[2 + lane]) - 17'(window[6 + lane]));
    end
  end

endmodule
