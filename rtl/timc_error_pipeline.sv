module timc_error_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic error_sign_i,
  input  logic error_sign_q,
  input  logic error_update,
  output logic err_sign_i,
  output logic err_sign_q,
  output logic err_update
);

  // Placed at the lane's err_ pins. The error register stays beside the interpolators, and
  // the route across the strip gets this cycle to itself.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      err_sign_i <= 1'b0;
      err_sign_q <= 1'b0;
      err_update <= 1'b0;
    end
    else begin
      err_sign_i <= error_sign_i;
      err_sign_q <= error_sign_q;
      err_update <= error_update;
    end

endmodule
