// Lockstep of the top's RTL and its final netlist under the project's bench.
//
// The bench instantiates timc. Here timc holds two copies side by side, the RTL (its top module
// renamed timc_rtl by tests/lockstep/run.sh) and the final netlist (renamed timc_netlist), both
// with the lanes' RTL and the kit's SRAM and PHY models, and both fed the same inputs. The bench
// sees the RTL's outputs. At every falling clock edge from the first reset on, each output of
// the netlist must equal the RTL's; scan_out is left out, since the netlist's scan chains end
// on it and the RTL ties it low. The result is printed at the end of the run.

module timc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] adc_data,
  input  logic [3:0]  adc_clk,
  output logic [15:0] out_i0,
  output logic [15:0] out_i1,
  output logic [15:0] out_i2,
  output logic [15:0] out_i3,
  output logic [15:0] out_q0,
  output logic [15:0] out_q1,
  output logic [15:0] out_q2,
  output logic [15:0] out_q3,
  output logic        out_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  output logic [31:0] rbk_data,
  output logic        rbk_valid,
  input  logic        rbk_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // the outputs compared, in one vector: out_i0..3, out_q0..3, out_valid, cfg_ready, rbk_data,
  // rbk_valid
  localparam int WIDTH = 8 * 16 + 1 + 1 + 32 + 1;

  logic [15:0] n_out_i0, n_out_i1, n_out_i2, n_out_i3;
  logic [15:0] n_out_q0, n_out_q1, n_out_q2, n_out_q3;
  logic        n_out_valid, n_cfg_ready, n_rbk_valid;
  logic [31:0] n_rbk_data;
  logic [9:0]  n_scan_out;

  timc_rtl u_rtl (
    .clk, .rst_n, .adc_data, .adc_clk,
    .out_i0, .out_i1, .out_i2, .out_i3, .out_q0, .out_q1, .out_q2, .out_q3, .out_valid,
    .cfg_data, .cfg_valid, .cfg_ready, .rbk_data, .rbk_valid, .rbk_ready,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  timc_netlist u_netlist (
    .clk (clk), .rst_n (rst_n), .adc_data (adc_data), .adc_clk (adc_clk),
    .out_i0 (n_out_i0), .out_i1 (n_out_i1), .out_i2 (n_out_i2), .out_i3 (n_out_i3),
    .out_q0 (n_out_q0), .out_q1 (n_out_q1), .out_q2 (n_out_q2), .out_q3 (n_out_q3),
    .out_valid (n_out_valid),
    .cfg_data (cfg_data), .cfg_valid (cfg_valid), .cfg_ready (n_cfg_ready),
    .rbk_data (n_rbk_data), .rbk_valid (n_rbk_valid), .rbk_ready (rbk_ready),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (n_scan_out)
  );

  wire [WIDTH-1:0] rtl_outputs = {out_i0, out_i1, out_i2, out_i3, out_q0, out_q1, out_q2, out_q3,
                                  out_valid, cfg_ready, rbk_data, rbk_valid};
  wire [WIDTH-1:0] netlist_outputs = {n_out_i0, n_out_i1, n_out_i2, n_out_i3,
                                      n_out_q0, n_out_q1, n_out_q2, n_out_q3,
                                      n_out_valid, n_cfg_ready, n_rbk_data, n_rbk_valid};

  function automatic string port_of(int bit_index);
    // bit_index counts from the vector's least significant bit
    if (bit_index == 0) return "rbk_valid";
    if (bit_index <= 32) return $sformatf("rbk_data[%0d]", bit_index - 1);
    if (bit_index == 33) return "cfg_ready";
    if (bit_index == 34) return "out_valid";
    begin
      int word;
      string names [8];
      names = '{"out_q3", "out_q2", "out_q1", "out_q0", "out_i3", "out_i2", "out_i1", "out_i0"};
      word = (bit_index - 35) / 16;
      return $sformatf("%s[%0d]", names[word], (bit_index - 35) % 16);
    end
  endfunction

  bit     started = 1'b0;
  longint compared = 0;
  longint mismatched = 0;
  longint cycle = 0;

  always @(negedge rst_n) started <= 1'b1;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (started) begin
      compared <= compared + 1;
      if (netlist_outputs !== rtl_outputs) begin
        mismatched <= mismatched + 1;
        if (mismatched < 10) begin
          for (int b = 0; b < WIDTH; b++) begin
            if (netlist_outputs[b] !== rtl_outputs[b]) begin
              $display("LOCKSTEP MISMATCH cycle %0d: %s is %b in the netlist, %b in the RTL",
                       cycle, port_of(b), netlist_outputs[b], rtl_outputs[b]);
            end
          end
        end
      end
    end
  end

  final begin
    if (compared == 0)
      $display("LOCKSTEP FAIL: no cycle compared");
    else if (mismatched != 0)
      $display("LOCKSTEP FAIL: %0d of %0d cycles differ", mismatched, compared);
    else
      $display("LOCKSTEP PASS: %0d cycles, every compared output equal", compared);
  end

endmodule
