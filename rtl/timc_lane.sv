module timc_lane #(
  parameter int CONJ_TAPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_index,
  input  logic [11:0] smp_data,
  input  logic        smp_valid,
  input  logic [14:0] qdr_q,
  input  logic [12:0] qdr_p,
  input  logic        prf_apply,
  input  logic        err_sign_i,
  input  logic        err_sign_q,
  input  logic        err_update,
  output logic [15:0] cor_i,
  output logic [15:0] cor_q,
  output logic        cor_valid,
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [9:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic [31:0] ctl_rdata,
  output logic        ctl_ack,
  output logic        ctl_init_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // state word 3 holds v and w, so a third tap would need a fifth word
  if (CONJ_TAPS < 1 || CONJ_TAPS > 2) begin : g_taps_check
    $error("timc_lane: CONJ_TAPS must be 1 or 2");
  end

  // scan chains are stitched in the netlist
  assign scan_out = 2'b00;

  // input registers at the pins
  logic [11:0] sample;
  logic        sample_valid;
  logic [14:0] quadrature;
  logic [12:0] slope;
  logic        apply;
  logic        error_sign_i;
  logic        error_sign_q;
  logic        error_update;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_valid <= 1'b0;
      apply <= 1'b0;
      error_update <= 1'b0;
      request <= 1'b0;
    end
    else begin
      sample_valid <= smp_valid;
      apply <= prf_apply;
      error_update <= err_update;
      request <= ctl_req;
    end

  always_ff @(posedge clk) begin
    sample <= smp_data;
    quadrature <= qdr_q;
    slope <= qdr_p;
    error_sign_i <= err_sign_i;
    error_sign_q <= err_sign_q;
    request_write <= ctl_write;
    request_address <= ctl_addr;
    request_data <= ctl_wdata;
  end

  // lane control
  logic                     answer_valid;
  logic [31:0]              answer_data;
  logic                     next_stop;
  logic                     increment_write;
  logic                     nco_running;
  logic                     table_enable;
  logic [31:0]              table_word;
  logic                     init_done;
  logic                     state_enable;
  logic [47:0]              state_word;
  logic                     prefetch_start;
  logic                     prefetch_done;
  logic                     writeback_start;
  logic [5:0]               writeback_profile;
  logic                     bank_write;
  logic [23:0]              bank_word;
  logic                     swap;
  logic                     update_allowed;
  logic [4:0]               step;
  logic [4:0]               leak_shift;
  logic                     epoch_start;

  timc_lane_control #(
    .CONJ_TAPS (CONJ_TAPS)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .apply             (apply),
    .next_stop         (next_stop),
    .increment_write   (increment_write),
    .nco_running       (nco_running),
    .table_enable      (table_enable),
    .table_word        (table_word),
    .init_done         (init_done),
    .state_enable      (state_enable),
    .state_word        (state_word),
    .prefetch_start    (prefetch_start),
    .prefetch_done     (prefetch_done),
    .writeback_start   (writeback_start),
    .writeback_profile (writeback_profile),
    .bank_write        (bank_write),
    .bank_word         (bank_word),
    .swap              (swap),
    .update_allowed    (update_allowed),
    .step              (step),
    .leak_shift        (leak_shift),
    .epoch_start       (epoch_start)
  );

  // NCO and table
  logic [1:0] quadrant;
  logic       sample_active;

  timc_lane_nco u_nco (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .lane_index      (lane_index),
    .increment_write (increment_write),
    .increment_data  (request_data),
    .apply           (apply),
    .next_stop       (next_stop),
    .config_enable   (table_enable),
    .config_write    (request_write),
    .config_address  (request_address[7:0]),
    .config_data     (request_data),
    .running         (nco_running),
    .table_word      (table_word),
    .quadrant        (quadrant),
    .sample_active   (sample_active)
  );

  // The own sample waits a cycle, since its estimates q and p arrive a cycle later, and
  // the NCO pair waits another cycle for the estimates' mixers.
  logic [11:0] own_sample;
  logic        own_valid;
  logic        group_valid;
  logic [31:0] estimate_table_word;
  logic [1:0]  estimate_quadrant;
  logic        estimate_valid;

  assign group_valid = own_valid & sample_active;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      own_valid <= 1'b0;
      estimate_valid <= 1'b0;
    end
    else begin
      own_valid <= sample_valid;
      estimate_valid <= group_valid;
    end

  always_ff @(posedge clk) begin
    own_sample <= sample;
    estimate_table_word <= table_word;
    estimate_quadrant <= quadrant;
  end

  // mixers of x, q and p
  logic signed [15:0] mixed_i;
  logic signed [15:0] mixed_q;
  logic               mixed_valid;
  logic signed [15:0] quadrature_i;
  logic signed [15:0] quadrature_q;
  logic signed [15:0] slope_i;
  logic signed [15:0] slope_q;

  timc_lane_mixer #(
    .WIDTH (12),
    .SHIFT (11)
  ) u_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (own_sample),
    .sample_valid (group_valid),
    .table_word   (table_word),
    .quadrant     (quadrant),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q),
    .mixed_valid  (mixed_valid)
  );

  // the corrector's valid follows z, so these two leave theirs open
  /* verilator lint_off PINCONNECTEMPTY */
  timc_lane_mixer #(
    .WIDTH (15),
    .SHIFT (13)
  ) u_quadrature_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (quadrature),
    .sample_valid (estimate_valid),
    .table_word   (estimate_table_word),
    .quadrant     (estimate_quadrant),
    .mixed_i      (quadrature_i),
    .mixed_q      (quadrature_q),
    .mixed_valid  ()
  );

  timc_lane_mixer #(
    .WIDTH (13),
    .SHIFT (12)
  ) u_slope_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample       (slope),
    .sample_valid (estimate_valid),
    .table_word   (estimate_table_word),
    .quadrant     (estimate_quadrant),
    .mixed_i      (slope_i),
    .mixed_q      (slope_q),
    .mixed_valid  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // corrector
  logic [CONJ_TAPS+1:0][23:0] active_i;
  logic [CONJ_TAPS+1:0][23:0] active_q;
  logic signed [15:0]         corrected_i;
  logic signed [15:0]         corrected_q;
  logic                       corrected_valid;
  logic signed [15:0]         delayed_i;
  logic signed [15:0]         delayed_q;
  logic signed [15:0]         delayed_quadrature_i;
  logic signed [15:0]         delayed_quadrature_q;
  logic signed [15:0]         delayed_slope_i;
  logic signed [15:0]         delayed_slope_q;

  timc_lane_corrector #(
    .CONJ_TAPS (CONJ_TAPS)
  ) u_corrector (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mixed_i              (mixed_i),
    .mixed_q              (mixed_q),
    .mixed_valid          (mixed_valid),
    .quadrature_i         (quadrature_i),
    .quadrature_q         (quadrature_q),
    .slope_i              (slope_i),
    .slope_q              (slope_q),
    .coefficient_i        (active_i),
    .coefficient_q        (active_q),
    .corrected_i          (corrected_i),
    .corrected_q          (corrected_q),
    .corrected_valid      (corrected_valid),
    .delayed_i            (delayed_i),
    .delayed_q            (delayed_q),
    .delayed_quadrature_i (delayed_quadrature_i),
    .delayed_quadrature_q (delayed_quadrature_q),
    .delayed_slope_i      (delayed_slope_i),
    .delayed_slope_q      (delayed_slope_q)
  );

  // LMS update terms
  logic [CONJ_TAPS+1:0][17:0] term_i;
  logic [CONJ_TAPS+1:0][17:0] term_q;
  logic                       term_valid;

  timc_lane_update #(
    .CONJ_TAPS (CONJ_TAPS)
  ) u_update (
    .clk                  (clk),
    .rst_n                (rst_n),
    .delayed_i            (delayed_i),
    .delayed_q            (delayed_q),
    .delayed_quadrature_i (delayed_quadrature_i),
    .delayed_quadrature_q (delayed_quadrature_q),
    .delayed_slope_i      (delayed_slope_i),
    .delayed_slope_q      (delayed_slope_q),
    .step                 (step),
    .error_sign_i         (error_sign_i),
    .error_sign_q         (error_sign_q),
    .error_update         (error_update),
    .term_i               (term_i),
    .term_q               (term_q),
    .term_valid           (term_valid)
  );

  // coefficient banks
  logic        prefetch_write;
  logic [1:0]  prefetch_coefficient;
  logic [1:0]  writeback_coefficient;
  logic [47:0] writeback_data;

  timc_lane_bank #(
    .CONJ_TAPS (CONJ_TAPS)
  ) u_bank (
    .clk                   (clk),
    .test_mode             (test_mode),
    .term_i                (term_i),
    .term_q                (term_q),
    .update_enable         (term_valid & update_allowed),
    .leak_shift            (leak_shift),
    .epoch_start           (epoch_start),
    .config_write          (bank_write),
    .config_coefficient    (request_address[2:1]),
    .config_part           (request_address[0]),
    .config_data           (request_data[23:0]),
    .config_read_data      (bank_word),
    .swap                  (swap),
    .prefetch_write        (prefetch_write),
    .prefetch_coefficient  (prefetch_coefficient),
    .prefetch_data         (state_word),
    .writeback_coefficient (writeback_coefficient),
    .writeback_data        (writeback_data),
    .active_i              (active_i),
    .active_q              (active_q)
  );

  // state SRAM controller
  timc_lane_state #(
    .CONJ_TAPS (CONJ_TAPS)
  ) u_state (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .config_enable         (state_enable),
    .config_write          (request_write),
    .config_address        ({request_address[9], request_address[7:1]}),
    .config_part           (request_address[0]),
    .config_data           (request_data[23:0]),
    .prefetch_start        (prefetch_start),
    .prefetch_profile      (request_data[5:0]),
    .writeback_start       (writeback_start),
    .writeback_profile     (writeback_profile),
    .writeback_data        (writeback_data),
    .writeback_coefficient (writeback_coefficient),
    .prefetch_write        (prefetch_write),
    .prefetch_coefficient  (prefetch_coefficient),
    .prefetch_done         (prefetch_done),
    .read_data             (state_word),
    .init_done             (init_done)
  );

  // output registers at the pins, data held at 0 while not valid
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_i <= 16'd0;
      cor_q <= 16'd0;
      ctl_ack <= 1'b0;
      ctl_rdata <= 32'd0;
      ctl_init_done <= 1'b0;
    end
    else begin
      cor_valid <= corrected_valid;
      cor_i <= corrected_valid ? corrected_i : 16'd0;
      cor_q <= corrected_valid ? corrected_q : 16'd0;
      ctl_ack <= answer_valid;
      ctl_rdata <= answer_valid ? answer_data : 32'd0;
      ctl_init_done <= init_done;
    end

endmodule
