// a reset flop and a scan flop, both reset from rst_n, the scan flop shifting on scan_en, and
// test_mode gating the first flop's data: each control pin has a setup and a hold check
module model_case (clk, rst_n, scan_en, test_mode, d, scan_in, q);
  input clk, rst_n, scan_en, test_mode, d, scan_in;
  output q;
  wire gated, first;
  sg13g2_and2_1 u_gate (.A(d), .B(test_mode), .X(gated));
  sg13g2_dfrbp_1 u_first (.D(gated), .CLK(clk), .RESET_B(rst_n), .Q(first));
  sg13g2_sdfrbp_1 u_scan (.D(first), .SCD(scan_in), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(q));
endmodule
