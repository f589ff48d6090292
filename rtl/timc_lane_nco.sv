module timc_lane_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  lane_index,
  input  logic        increment_write,
  input  logic [31:0] increment_data,
  input  logic        apply,
  input  logic        next_stop,
  input  logic        config_enable,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_data,
  output logic        running,
  output logic [31:0] table_word,
  output logic [1:0]  quadrant,
  output logic        sample_active
);

  // next epoch increment
  logic        increment_clock;
  logic [31:0] next_increment;

  timc_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (increment_write),
    .test_enable (test_mode),
    .gated_clk   (increment_clock)
  );

  always_ff @(posedge increment_clock)
    next_increment <= increment_data;

  // The epoch starts a cycle after the announcement register, because the own sample waits a
  // cycle for its estimates and the table word has to meet it.
  logic start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      start <= 1'b0;
    else
      start <= apply;

  // epoch increment, four samples per cycle
  logic        step_clock;
  logic [29:0] phase_step;

  timc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock)
    phase_step <= next_increment[29:0];

  // phase accumulator, one group ahead of the table address
  logic [31:0] start_phase;
  logic [31:0] phase;

  assign start_phase = (lane_index[0] ? next_increment : 32'd0) + (lane_index[1] ? {next_increment[30:0], 1'b0} : 32'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= !next_stop;

  always_ff @(posedge clk)
    if (start)
      phase <= start_phase;
    else if (running)
      phase <= phase + {phase_step, 2'b00};

  // table access
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;

  assign table_enable = running | config_enable;
  assign table_write = !running & config_enable & config_write;
  assign table_address = running ? phase[29:22] : config_address;

  timc_sram_nco u_table (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .read_enable  (table_enable & !table_write),
    .address      (table_address),
    .write_data   (config_data),
    .bit_mask     (32'hFFFF_FFFF),
    .read_data    (table_word)
  );

  // quadrant and epoch state aligned with the captured word
  logic [1:0] quadrant_address;
  logic       active_address;

  always_ff @(posedge clk) begin
    quadrant_address <= phase[31:30];
    quadrant <= quadrant_address;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active_address <= 1'b0;
      sample_active <= 1'b0;
    end
    else begin
      active_address <= running;
      sample_active <= active_address;
    end

endmodule
