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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]  scan_out
);

  logic         reset_n;

  logic [47:0]  sample_data;
  logic         sample_valid;
  logic [7:0]   phy_control;
  logic [47:0]  capture_data;
  logic         capture_valid;
  logic         capture_active;
  logic [59:0]  quadrature;
  logic [51:0]  slope;
  logic         group_start;
  logic         fold_start;
  logic         group_gate;
  logic [3:0]   group_zone;
  logic [3:0]   group_clip;

  logic [63:0]  corrected_i;
  logic [63:0]  corrected_q;
  logic [3:0]   corrected_valid;
  logic [3:0]   err_sign_i;
  logic [3:0]   err_sign_q;
  logic [3:0]   err_update;
  logic [3:0]   ctl_req;
  logic         ctl_write;
  logic [9:0]   ctl_addr;
  logic [31:0]  ctl_wdata;
  logic [127:0] ctl_rdata;
  logic [3:0]   ctl_ack;
  logic [3:0]   ctl_init_done;

  logic [63:0]  received_i;
  logic [63:0]  received_q;
  logic         received_valid;
  logic         group_conjugate;
  logic [83:0]  reference_i;
  logic [83:0]  reference_q;
  logic [3:0]   reference_carry_i;
  logic [3:0]   reference_carry_q;
  logic [63:0]  sample_i;
  logic [63:0]  sample_q;
  logic [3:0]   window_ok;
  logic [3:0]   error_sign_i;
  logic [3:0]   error_sign_q;
  logic [3:0]   error_update;
  logic [63:0]  out_i;
  logic [63:0]  out_q;

  logic [47:0]  zone_weights;
  logic [5:0]   zone_forms;
  logic         zone_conjugate;
  logic         adapt;
  logic [1:0]   reference_lane;
  logic [3:0]   dead_zone;
  logic [4:0]   gain_step;
  logic [4:0]   leak_shift;
  logic         gain_write;
  logic [23:0]  gain;
  logic         monitor_clear;
  logic [127:0] monitor;

  logic         prf_apply;
  logic         epoch_active;
  logic         epoch_start;
  logic [3:0]   epoch_zone;
  logic [5:0]   epoch_profile;
  logic [8:0]   epoch_gate_open;
  logic [8:0]   epoch_gate_close;
  logic         switch_start;
  logic         switch_stop;
  logic [5:0]   switch_profile;
  logic         switch_busy;
  logic         switch_bus_start;
  logic [9:0]   switch_bus_address;
  logic [31:0]  switch_bus_data;

  logic         decoder_bus_start;
  logic [3:0]   decoder_bus_lanes;
  logic         decoder_bus_write;
  logic [9:0]   decoder_bus_address;
  logic [31:0]  decoder_bus_data;
  logic         bus_done;
  logic         bus_idle;
  logic [31:0]  bus_answer;
  logic         lanes_initialized;

  logic [9:0]   register_address;
  logic         register_write;
  logic         register_read;
  logic [31:0]  register_data;
  logic [31:0]  register_read_data;
  logic         register_mapped;
  logic [5:0]   error_set;

  logic         table_enable;
  logic         table_write;
  logic         table_read;
  logic [5:0]   table_address;
  logic [63:0]  table_write_data;
  logic [63:0]  table_mask;
  logic [63:0]  table_data;

  logic         push;
  logic [31:0]  push_data;
  logic         buffer_empty;

  timc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  adc_phy u_phy (
    .clk          (clk),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .ctrl         (phy_control),
    .adc_data     (adc_data),
    .adc_clk      (adc_clk)
  );

  // sample path
  timc_capture u_capture (
    .clk              (clk),
    .rst_n            (reset_n),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .epoch_start      (epoch_start),
    .epoch_active     (epoch_active),
    .epoch_zone       (epoch_zone),
    .epoch_gate_open  (epoch_gate_open),
    .epoch_gate_close (epoch_gate_close),
    .capture_data     (capture_data),
    .capture_valid    (capture_valid),
    .capture_active   (capture_active),
    .group_start      (group_start),
    .fold_start       (fold_start),
    .group_gate       (group_gate),
    .group_zone       (group_zone),
    .group_clip       (group_clip)
  );

  timc_estimate u_estimate (
    .clk            (clk),
    .capture_data   (capture_data),
    .capture_valid  (capture_valid),
    .capture_active (capture_active),
    .quadrature     (quadrature),
    .slope          (slope)
  );

  timc_lane u_lane0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .lane_index    (2'd0),
    .smp_data      (capture_data[11:0]),
    .smp_valid     (capture_valid),
    .qdr_q         (quadrature[14:0]),
    .qdr_p         (slope[12:0]),
    .prf_apply     (prf_apply),
    .err_sign_i    (err_sign_i[0]),
    .err_sign_q    (err_sign_q[0]),
    .err_update    (err_update[0]),
    .cor_i         (corrected_i[15:0]),
    .cor_q         (corrected_q[15:0]),
    .cor_valid     (corrected_valid[0]),
    .ctl_req       (ctl_req[0]),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_rdata     (ctl_rdata[31:0]),
    .ctl_ack       (ctl_ack[0]),
    .ctl_init_done (ctl_init_done[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  timc_lane u_lane1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .lane_index    (2'd1),
    .smp_data      (capture_data[23:12]),
    .smp_valid     (capture_valid),
    .qdr_q         (quadrature[29:15]),
    .qdr_p         (slope[25:13]),
    .prf_apply     (prf_apply),
    .err_sign_i    (err_sign_i[1]),
    .err_sign_q    (err_sign_q[1]),
    .err_update    (err_update[1]),
    .cor_i         (corrected_i[31:16]),
    .cor_q         (corrected_q[31:16]),
    .cor_valid     (corrected_valid[1]),
    .ctl_req       (ctl_req[1]),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_rdata     (ctl_rdata[63:32]),
    .ctl_ack       (ctl_ack[1]),
    .ctl_init_done (ctl_init_done[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  timc_lane u_lane2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .lane_index    (2'd2),
    .smp_data      (capture_data[35:24]),
    .smp_valid     (capture_valid),
    .qdr_q         (quadrature[44:30]),
    .qdr_p         (slope[38:26]),
    .prf_apply     (prf_apply),
    .err_sign_i    (err_sign_i[2]),
    .err_sign_q    (err_sign_q[2]),
    .err_update    (err_update[2]),
    .cor_i         (corrected_i[47:32]),
    .cor_q         (corrected_q[47:32]),
    .cor_valid     (corrected_valid[2]),
    .ctl_req       (ctl_req[2]),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_rdata     (ctl_rdata[95:64]),
    .ctl_ack       (ctl_ack[2]),
    .ctl_init_done (ctl_init_done[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  timc_lane u_lane3 (
    .clk           (clk),
    .rst_n         (reset_n),
    .lane_index    (2'd3),
    .smp_data      (capture_data[47:36]),
    .smp_valid     (capture_valid),
    .qdr_q         (quadrature[59:45]),
    .qdr_p         (slope[51:39]),
    .prf_apply     (prf_apply),
    .err_sign_i    (err_sign_i[3]),
    .err_sign_q    (err_sign_q[3]),
    .err_update    (err_update[3]),
    .cor_i         (corrected_i[63:48]),
    .cor_q         (corrected_q[63:48]),
    .cor_valid     (corrected_valid[3]),
    .ctl_req       (ctl_req[3]),
    .ctl_write     (ctl_write),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_rdata     (ctl_rdata[127:96]),
    .ctl_ack       (ctl_ack[3]),
    .ctl_init_done (ctl_init_done[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  timc_reference u_reference (
    .clk                 (clk),
    .rst_n               (reset_n),
    .corrected_i         (corrected_i),
    .corrected_q         (corrected_q),
    .corrected_valid     (corrected_valid),
    .group_start         (group_start),
    .fold_start          (fold_start),
    .group_clip          (group_clip),
    .zone_weights        (zone_weights),
    .zone_forms          (zone_forms),
    .zone_conjugate      (zone_conjugate),
    .gain                (gain[23:7]),
    .received_i          (received_i),
    .received_q          (received_q),
    .received_valid      (received_valid),
    .group_conjugate     (group_conjugate),
    .reference_i         (reference_i),
    .reference_q         (reference_q),
    .reference_carry_i   (reference_carry_i),
    .reference_carry_q   (reference_carry_q),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .window_ok           (window_ok)
  );

  timc_error u_error (
    .clk                 (clk),
    .rst_n               (reset_n),
    .reference_i         (reference_i),
    .reference_q         (reference_q),
    .reference_carry_i   (reference_carry_i),
    .reference_carry_q   (reference_carry_q),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .window_ok           (window_ok),
    .gate_open           (group_gate),
    .adapt               (adapt),
    .reference_lane      (reference_lane),
    .dead_zone           (dead_zone),
    .monitor_clear       (monitor_clear),
    .gain_step           (gain_step),
    .gain_write          (gain_write),
    .gain_data           (register_data[23:0]),
    .gain                (gain),
    .error_sign_i        (error_sign_i),
    .error_sign_q        (error_sign_q),
    .error_update        (error_update),
    .monitor             (monitor)
  );

  timc_error_pipeline u_error_pipeline0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .error_sign_i (error_sign_i[0]),
    .error_sign_q (error_sign_q[0]),
    .error_update (error_update[0]),
    .err_sign_i   (err_sign_i[0]),
    .err_sign_q   (err_sign_q[0]),
    .err_update   (err_update[0])
  );

  timc_error_pipeline u_error_pipeline1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .error_sign_i (error_sign_i[1]),
    .error_sign_q (error_sign_q[1]),
    .error_update (error_update[1]),
    .err_sign_i   (err_sign_i[1]),
    .err_sign_q   (err_sign_q[1]),
    .err_update   (err_update[1])
  );

  timc_error_pipeline u_error_pipeline2 (
    .clk          (clk),
    .rst_n        (reset_n),
    .error_sign_i (error_sign_i[2]),
    .error_sign_q (error_sign_q[2]),
    .error_update (error_update[2]),
    .err_sign_i   (err_sign_i[2]),
    .err_sign_q   (err_sign_q[2]),
    .err_update   (err_update[2])
  );

  timc_error_pipeline u_error_pipeline3 (
    .clk          (clk),
    .rst_n        (reset_n),
    .error_sign_i (error_sign_i[3]),
    .error_sign_q (error_sign_q[3]),
    .error_update (error_update[3]),
    .err_sign_i   (err_sign_i[3]),
    .err_sign_q   (err_sign_q[3]),
    .err_update   (err_update[3])
  );

  timc_output u_output (
    .clk               (clk),
    .rst_n             (reset_n),
    .received_i     (received_i),
    .received_q     (received_q),
    .received_valid (received_valid),
    .conjugate      (group_conjugate),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_valid         (out_valid)
  );

  assign out_i0 = out_i[15:0];
  assign out_i1 = out_i[31:16];
  assign out_i2 = out_i[47:32];
  assign out_i3 = out_i[63:48];
  assign out_q0 = out_q[15:0];
  assign out_q1 = out_q[31:16];
  assign out_q2 = out_q[47:32];
  assign out_q3 = out_q[63:48];

  // configuration
  timc_decoder u_decoder (
    .clk                (clk),
    .rst_n              (reset_n),
    .cfg_data           (cfg_data),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .lanes_initialized  (lanes_initialized),
    .running            (epoch_active),
    .switch_start       (switch_start),
    .switch_stop        (switch_stop),
    .switch_profile     (switch_profile),
    .switch_busy        (switch_busy),
    .bus_start          (decoder_bus_start),
    .bus_lanes          (decoder_bus_lanes),
    .bus_write          (decoder_bus_write),
    .bus_address        (decoder_bus_address),
    .bus_data           (decoder_bus_data),
    .bus_done           (bus_done),
    .bus_idle           (bus_idle),
    .bus_answer         (bus_answer),
    .register_address   (register_address),
    .register_write     (register_write),
    .register_read      (register_read),
    .register_data      (register_data),
    .register_read_data (register_read_data),
    .register_mapped    (register_mapped),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_read         (table_read),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_mask         (table_mask),
    .table_data         (table_data),
    .push               (push),
    .push_data          (push_data),
    .buffer_empty       (buffer_empty),
    .error_set          (error_set)
  );

  timc_sram_profile u_profile_table (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .read_enable  (table_read),
    .address      (table_address),
    .write_data   (table_write_data),
    .bit_mask     (table_mask),
    .read_data    (table_data)
  );

  timc_switch u_switch (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (switch_start),
    .stop             (switch_stop),
    .profile          (switch_profile),
    .table_increment  (table_data[31:0]),
    .table_zone       (table_data[35:32]),
    .table_step       (table_data[44:40]),
    .table_gate_open  (table_data[54:46]),
    .table_gate_close (table_data[63:55]),
    .leak_shift       (leak_shift),
    .bus_done         (bus_done),
    .bus_start        (switch_bus_start),
    .bus_address      (switch_bus_address),
    .bus_data         (switch_bus_data),
    .busy             (switch_busy),
    .prf_apply        (prf_apply),
    .epoch_active     (epoch_active),
    .epoch_start      (epoch_start),
    .epoch_zone       (epoch_zone),
    .epoch_profile    (epoch_profile),
    .epoch_gate_open  (epoch_gate_open),
    .epoch_gate_close (epoch_gate_close)
  );

  timc_control_bus u_control_bus (
    .clk               (clk),
    .rst_n             (reset_n),
    .decoder_start     (decoder_bus_start),
    .decoder_lanes     (decoder_bus_lanes),
    .decoder_write     (decoder_bus_write),
    .decoder_address   (decoder_bus_address),
    .decoder_data      (decoder_bus_data),
    .switch_start      (switch_bus_start),
    .switch_address    (switch_bus_address),
    .switch_data       (switch_bus_data),
    .done              (bus_done),
    .idle              (bus_idle),
    .answer            (bus_answer),
    .lanes_initialized (lanes_initialized),
    .ctl_req           (ctl_req),
    .ctl_write         (ctl_write),
    .ctl_addr          (ctl_addr),
    .ctl_wdata         (ctl_wdata),
    .ctl_rdata         (ctl_rdata),
    .ctl_ack           (ctl_ack),
    .ctl_init_done     (ctl_init_done)
  );

  timc_registers u_registers (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .access_address    (register_address),
    .write_enable      (register_write),
    .read_enable       (register_read),
    .write_data        (register_data),
    .read_data         (register_read_data),
    .mapped            (register_mapped),
    .error_set         (error_set),
    .lanes_initialized (lanes_initialized),
    .epoch_active      (epoch_active),
    .epoch_profile     (epoch_profile),
    .monitor           (monitor),
    .gain              (gain),
    .zone_select       (group_zone),
    .zone_weights      (zone_weights),
    .zone_forms        (zone_forms),
    .zone_conjugate    (zone_conjugate),
    .adapt             (adapt),
    .reference_lane    (reference_lane),
    .dead_zone         (dead_zone),
    .gain_step         (gain_step),
    .leak_shift        (leak_shift),
    .gain_write        (gain_write),
    .phy_control       (phy_control),
    .monitor_clear     (monitor_clear)
  );

  timc_readback u_readback (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .push      (push),
    .push_data (push_data),
    .rbk_data  (rbk_data),
    .rbk_valid (rbk_valid),
    .rbk_ready (rbk_ready),
    .empty     (buffer_empty)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[9:8] = 2'b00;

endmodule
