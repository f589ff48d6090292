`timescale 1ns / 1ps

module algorithm_tb;

  localparam real PI = 3.14159265358979;
  localparam real SAMPLE_RATE_MHZ = 550.0;
  localparam real TABLE_SCALE = 32767.0 / 2048.0;

  // residual bounds of a converged lane: a lane with a complex error of 0.2% or
  // 2 mrad leaves an interleaving spur near -66 dBc
  localparam real GAIN_BOUND = 0.002;
  localparam real PHASE_BOUND = 0.002;

  // agreement of open-loop figures with the injected mismatch
  localparam real MEASURE_TOLERANCE = 0.0005;

  timc_model model ();

  string  case_name;
  int     failures;
  int     seed;

  logic [31:0] cfg_queue [$];

  // tone and lane mismatch
  real    tone_mhz;
  real    amplitude;
  real    phase_offset;
  real    lane_gain [4];
  real    skew_ps [4];
  int     noise_peak;

  // nco and zone of the running profile
  real    nco_mhz;
  longint increment;

  // line estimates over the measuring window
  real    line_i [4];
  real    line_q [4];
  real    image_i [4];
  real    image_q [4];
  real    line_power [4];
  real    spur_i [4];
  real    spur_q [4];
  longint measured_groups;
  bit     measuring;

  // coefficient excursion from unity gain and zero taps
  longint worst_excursion;

  function automatic logic [31:0] header(int opcode, int target, int address, int length, int count);
    return {4'(opcode), 4'(target), 10'(address), 6'(length), 8'(count)};
  endfunction

  function automatic real wrap(real angle);
    while (angle > PI)
      angle = angle - 2.0 * PI;
    while (angle <= -PI)
      angle = angle + 2.0 * PI;
    return angle;
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real magnitude(real value_i, real value_q);
    return $sqrt(value_i * value_i + value_q * value_q);
  endfunction

  function automatic logic [11:0] sample(int lane, longint group);
    real time_samples;
    real value;
    longint code;
    time_samples = real'(4 * group + lane) + skew_ps[lane] * 1.0e-6 * SAMPLE_RATE_MHZ;
    value = lane_gain[lane] * amplitude
          * $cos(2.0 * PI * tone_mhz / SAMPLE_RATE_MHZ * time_samples + phase_offset);
    code = longint'($floor(value + 0.5));
    if (noise_peak > 0)
      code = code + longint'($urandom_range(2 * noise_peak)) - noise_peak;
    if (code > 2047)
      code = 2047;
    if (code < -2048)
      code = -2048;
    return code[11:0];
  endfunction

  // one edge: configuration word if any, samples of the next group
  task automatic step_edge(bit in_reset = 0);
    logic [47:0] word;
    bit take;
    logic [31:0] cfg_word;
    longint group;

    // the PHY registers this word at the next edge and the top captures it one edge later
    group = model.edge_count + 2;
    for (int k = 0; k < 4; k++)
      word[12 * k +: 12] = sample(k, group);
    take = !in_reset && cfg_queue.size() > 0;
    cfg_word = take ? cfg_queue.pop_front() : 32'h0;
    model.clock_edge(word, 1'b0, in_reset, take, cfg_word);
    if (measuring && model.out_valid)
      measure(model.edge_count - 12);
  endtask

  task automatic run(longint count);
    for (longint i = 0; i < count; i++)
      step_edge();
  endtask

  task automatic drain();
    while (cfg_queue.size() > 0)
      step_edge();
  endtask

  // wanted line and its image as a lane with unity coefficients would see them
  task automatic measure(longint group);
    real nco_angle;
    real tone_angle;
    real half;
    real ideal_line_i;
    real ideal_line_q;
    real ideal_image_i;
    real ideal_image_q;
    real out_i;
    real out_q;
    real spur_angle;
    longint position;

    half = amplitude / 2.0 * TABLE_SCALE;
    for (int k = 0; k < 4; k++) begin
      position = 4 * group + k;
      nco_angle = 2.0 * PI * real'(((4 * (group - model.epoch_start) + k) * increment) & 64'hFFFF_FFFF)
                / 4294967296.0;
      tone_angle = 2.0 * PI * tone_mhz / SAMPLE_RATE_MHZ * real'(position) + phase_offset;
      ideal_line_i = half * $cos(tone_angle - nco_angle);
      ideal_line_q = half * $sin(tone_angle - nco_angle);
      ideal_image_i = half * $cos(tone_angle + nco_angle);
      ideal_image_q = -half * $sin(tone_angle + nco_angle);
      out_i = real'($signed(model.out_i[k]));
      out_q = real'($signed(model.out_q[k]));

      // correlation with each ideal line
      line_i[k] += out_i * ideal_line_i + out_q * ideal_line_q;
      line_q[k] += out_q * ideal_line_i - out_i * ideal_line_q;
      image_i[k] += out_i * ideal_image_i + out_q * ideal_image_q;
      image_q[k] += out_q * ideal_image_i - out_i * ideal_image_q;
      line_power[k] += half * half;

      // interleaved output at the wanted line and at its three mismatch offsets
      for (int q = 0; q < 4; q++) begin
        spur_angle = -2.0 * PI * ((tone_mhz - nco_mhz) / SAMPLE_RATE_MHZ + real'(q) / 4.0) * real'(position);
        spur_i[q] += out_i * $cos(spur_angle) - out_q * $sin(spur_angle);
        spur_q[q] += out_i * $sin(spur_angle) + out_q * $cos(spur_angle);
      end
    end
    measured_groups++;
  endtask

  task automatic start_measure();
    for (int k = 0; k < 4; k++) begin
      line_i[k] = 0.0;
      line_q[k] = 0.0;
      image_i[k] = 0.0;
      image_q[k] = 0.0;
      line_power[k] = 0.0;
      spur_i[k] = 0.0;
      spur_q[k] = 0.0;
    end
    measured_groups = 0;
    measuring = 1;
  endtask

  task automatic check(string item, real value, real bound);
    if (value <= bound) begin
      $display("PASS %s %.6f (bound %.6f)", item, value, bound);
    end else begin
      $display("FAIL %s %.6f (bound %.6f)", item, value, bound);
      failures++;
    end
  endtask

  // block bring-up through configuration packets
  function automatic logic [31:0] table_word(int address);
    real angle;
    longint c;
    longint s;
    angle = PI / 2.0 * real'(address) / 256.0;
    c = longint'($floor(32767.0 * $cos(angle) + 0.5));
    s = longint'($floor(32767.0 * $sin(angle) + 0.5));
    return {c[15:0], s[15:0]};
  endfunction

  // zone weights for unit response at DC and at the image, flat at DC
  task automatic start_profile(real mhz, int step, bit adapt);
    real theta;
    real m [3][4];
    real factor;
    longint code;
    logic [15:0] weight [3];

    theta = 4.0 * PI * mhz / SAMPLE_RATE_MHZ;
    m[0][0] = 2.0; m[0][1] = 2.0; m[0][2] = 2.0; m[0][3] = 1.0;
    m[1][0] = 2.0 * $cos(theta); m[1][1] = 2.0 * $cos(2.0 * theta); m[1][2] = 2.0 * $cos(3.0 * theta); m[1][3] = 1.0;
    m[2][0] = 1.0; m[2][1] = 4.0; m[2][2] = 9.0; m[2][3] = 0.0;
    for (int col = 0; col < 3; col++)
      for (int row = 0; row < 3; row++)
        if (row != col) begin
          factor = m[row][col] / m[col][col];
          for (int j = 0; j < 4; j++)
            m[row][j] = m[row][j] - factor * m[col][j];
        end
    for (int j = 0; j < 3; j++) begin
      code = longint'($floor(m[j][3] / m[j][j] * 16384.0 + 0.5));
      if (code < -32768 || code > 32767) begin
        $display("FAIL zone weight h%0d = %.3f does not fit 16 bits", j + 1, m[j][3] / m[j][j]);
        failures++;
      end
      weight[j] = code[15:0];
    end
    increment = longint'($floor(mhz / SAMPLE_RATE_MHZ * 4294967296.0 + 0.5)) & 64'hFFFF_FFFF;
    nco_mhz = mhz;

    repeat (3)
      step_edge(1);
    for (int half = 0; half < 2; half++) begin
      cfg_queue.push_back(header(1, 4, 128 * half, 0, 128));
      for (int a = 128 * half; a < 128 * (half + 1); a++)
        cfg_queue.push_back(table_word(a));
    end
    cfg_queue.push_back(header(1, 8, 10'h040, 0, 4));
    for (int j = 0; j < 3; j++)
      cfg_queue.push_back({16'h0000, weight[j]});
    cfg_queue.push_back(32'h0);
    cfg_queue.push_back(header(1, 8, 10'h100, 0, 2));
    cfg_queue.push_back(increment[31:0]);
    cfg_queue.push_back({19'b0, 5'(step), 8'h00});
    cfg_queue.push_back(header(1, 8, 10'h003, 0, 1));
    cfg_queue.push_back(32'h1);
    cfg_queue.push_back(header(1, 8, 10'h000, 0, 1));
    cfg_queue.push_back({20'h0, 4'd3, 7'h0, adapt});
    cfg_queue.push_back(header(3, 0, 0, 0, 0));
    drain();
    run(40);
    if (!model.active) begin
      $display("FAIL start: profile 0 not active");
      failures++;
    end
  endtask

  task automatic track_excursion();
    longint start;
    longint delta;
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 2; c++)
        for (int part = 0; part < 2; part++) begin
          start = (c == 0 && part == 0) ? (longint'(1) <<< 22) : 0;
          delta = model.active_coefficient(k, c, part) - start;
          if (delta < 0)
            delta = -delta;
          if (delta > worst_excursion)
            worst_excursion = delta;
        end
  endtask

  // lines of each lane against the injected mismatch (open loop) or against unity
  task automatic report_lines(string stage, bit open_loop);
    real skew_phase;
    real expected_gain;
    real expected_phase;
    real gain_bound;
    real phase_bound;
    real line_gain;
    real line_phase;
    real image_gain;
    real image_phase;
    real wanted;
    real worst_spur;

    gain_bound = open_loop ? MEASURE_TOLERANCE : GAIN_BOUND;
    phase_bound = open_loop ? MEASURE_TOLERANCE : PHASE_BOUND;
    $display("%s: %0d groups measured", stage, measured_groups);
    for (int k = 0; k < 4; k++) begin
      skew_phase = 2.0 * PI * tone_mhz * 1.0e6 * skew_ps[k] * 1.0e-12;
      expected_gain = open_loop ? lane_gain[k] : 1.0;
      expected_phase = open_loop ? skew_phase : 0.0;
      line_gain = magnitude(line_i[k], line_q[k]) / line_power[k];
      line_phase = $atan2(line_q[k], line_i[k]);
      image_gain = magnitude(image_i[k], image_q[k]) / line_power[k];
      image_phase = $atan2(image_q[k], image_i[k]);
      $display("lane %0d injected gain %.4f phase %.4f rad; line gain %.5f phase %.5f rad, image gain %.5f phase %.5f rad",
               k, lane_gain[k], skew_phase, line_gain, line_phase, image_gain, image_phase);
      check($sformatf("%s lane %0d line gain error", stage, k), absolute(line_gain - expected_gain), gain_bound);
      check($sformatf("%s lane %0d line phase error", stage, k), absolute(wrap(line_phase - expected_phase)), phase_bound);
      check($sformatf("%s lane %0d image gain error", stage, k), absolute(image_gain - expected_gain), gain_bound);
      check($sformatf("%s lane %0d image phase error", stage, k), absolute(wrap(image_phase + expected_phase)), phase_bound);
    end

    wanted = magnitude(spur_i[0], spur_q[0]);
    worst_spur = 0.0;
    for (int q = 1; q < 4; q++)
      if (magnitude(spur_i[q], spur_q[q]) > worst_spur)
        worst_spur = magnitude(spur_i[q], spur_q[q]);
    $display("FIGURE %s mismatch_spur_dbc %.1f", stage, 20.0 * $log10((worst_spur + 1.0e-9) / wanted));
  endtask

  // injected mismatch: measured open loop first, which checks the measurement itself
  task automatic converge(real mhz, int step, longint settle, longint window);
    tone_mhz = mhz + SAMPLE_RATE_MHZ / 2048.0;
    start_profile(mhz, step, 0);
    $display("NCO %.2f MHz, tone %.4f MHz, amplitude %.0f, step %0d, %0d groups to settle",
             mhz, tone_mhz, amplitude, step, settle);
    start_measure();
    run(window);
    measuring = 0;
    report_lines("open_loop", 1);

    cfg_queue.push_back(header(1, 8, 10'h000, 0, 1));
    cfg_queue.push_back(32'h0000_0301);
    drain();
    run(settle);
    start_measure();
    run(window);
    measuring = 0;
    report_lines("adapted", 0);
  endtask

  // matched lanes with a tone at the zone centre stay within four of the largest updates
  task automatic drift(real mhz, int step, longint groups);
    longint bound;
    tone_mhz = mhz;
    start_profile(mhz, step, 1);
    worst_excursion = 0;
    for (longint i = 1; i <= groups; i++) begin
      step_edge();
      if ((i & 255) == 0)
        track_excursion();
      if (i % (groups / 8) == 0)
        $display("after %0d groups largest excursion %0d LSB", i, worst_excursion);
    end
    bound = 4 * (longint'(32.0 * amplitude) >>> step);
    $display("NCO %.2f MHz, amplitude %.0f, noise %0d codes, step %0d, %0d groups, updates %0d %0d %0d",
             mhz, amplitude, noise_peak, step, groups,
             model.update_count[1], model.update_count[2], model.update_count[3]);
    for (int k = 0; k < 4; k++)
      $display("lane %0d gain %0d %0d tap %0d %0d v %0d w %0d", k,
               model.active_coefficient(k, 0, 0), model.active_coefficient(k, 0, 1),
               model.active_coefficient(k, 1, 0), model.active_coefficient(k, 1, 1),
               model.active_coefficient(k, 3, 0), model.active_coefficient(k, 3, 1));
    check("largest coefficient excursion (LSB)", real'(worst_excursion), real'(bound));
  endtask

  task automatic mismatch_set();
    lane_gain[1] = 1.03;
    lane_gain[2] = 0.97;
    lane_gain[3] = 1.015;
    skew_ps[1] = 20.0;
    skew_ps[2] = -15.0;
    skew_ps[3] = 10.0;
  endtask

  // lane 1 late by 0.1 rad at the tone
  task automatic skew_lane(real mhz);
    skew_ps[1] = 0.1 / (2.0 * PI * (mhz + SAMPLE_RATE_MHZ / 2048.0) * 1.0e6) * 1.0e12;
  endtask

  initial begin
    failures = 0;
    measuring = 0;
    amplitude = 1000.0;
    phase_offset = 0.3;
    noise_peak = 0;
    for (int k = 0; k < 4; k++) begin
      lane_gain[k] = 1.0;
      skew_ps[k] = 0.0;
    end
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    case (case_name)
      "converge137": begin
        mismatch_set();
        converge(137.5, 9, 200000, 65536);
      end
      "converge68": begin
        mismatch_set();
        converge(68.75, 9, 200000, 65536);
      end
      "skew137": begin
        skew_lane(137.5);
        converge(137.5, 9, 200000, 65536);
      end
      "skew68": begin
        skew_lane(68.75);
        converge(68.75, 9, 200000, 65536);
      end
      "drift137": drift(137.5, 8, 1000000);
      "drift68": drift(68.75, 8, 1000000);
      "drift137noise": begin
        noise_peak = 1;
        drift(137.5, 8, 1000000);
      end
      default: begin
        $display("FAIL unknown case '%s'", case_name);
        failures++;
      end
    endcase

    if (failures == 0)
      $display("RESULT %s PASS", case_name);
    else
      $display("RESULT %s FAIL (%0d checks)", case_name, failures);
    $finish;
  end

endmodule
