module timc_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] received_i,
  input  logic [63:0] received_q,
  input  logic        received_valid,
  input  logic        conjugate,
  output logic [63:0] out_i,
  output logic [63:0] out_q,
  output logic        out_valid
);

  logic [63:0] conjugated_i;
  logic [63:0] conjugated_q;
  logic        conjugated_valid;

  // zone conjugation
  always_ff @(posedge clk) begin
    conjugated_i <= received_i;
    for (int lane = 0; lane < 4; lane++) begin
      if (conjugate && received_q[16*lane +: 16] == 16'h8000)
        conjugated_q[16*lane +: 16] <= 16'h7FFF;
      else if (conjugate)
        conjugated_q[16*lane +: 16] <= 16'd0 - received_q[16*lane +: 16];
      else
        conjugated_q[16*lane +: 16] <= received_q[16*lane +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      conjugated_valid <= 1'b0;
    else
      conjugated_valid <= received_valid;
  end

  // output registers at the pins, data zero while not valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i     <= '0;
      out_q     <= '0;
      out_valid <= 1'b0;
    end else begin
      out_i     <= conjugated_valid ? conjugated_i : 64'd0;
      out_q     <= conjugated_valid ? conjugated_q : 64'd0;
      out_valid <= conjugated_valid;
    end
  end

endmodule
