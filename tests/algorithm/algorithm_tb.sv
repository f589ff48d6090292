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

  // spur floor and chosen adaptation
  localparam real SPUR_FLOOR_DBC = -101.1;
  localparam real OPEN_LOOP_TOLERANCE = 1.75e-5;
  localparam real RF_BASE_MHZ = 1100.0;
  localparam real BIN_MHZ = 2.5;
  localparam int HALF_BINS = 28;
  localparam int K_SWITCH = 24;
  localparam int DEAD_ZONE = 3;
  localparam int GAIN_STEP = 0;
  localparam int LEAK_SHIFT = 21;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  real    residual_bound;
  longint walk_bound;

  // stimulus of the revised cases
  bit     study;
  bit     chirp;
  real    chirp_low_mhz;
  real    chirp_high_mhz;
  real    chirp_us;
  longint chirp_groups;
  real    band_low_mhz;
  real    band_high_mhz;
  real    sigma;
  longint first_switch;
  longint next_switch;
  real    chirp_phase [$];
  real    sample_theta [4][64];
  real    sample_mhz [64];
  longint sample_start [64];

  // zone and profile
  longint zone_weight [3];
  int     zone_form [3];
  int     gate_open;
  int     gate_close;
  int     lms_step;

  // least-squares sums per 2.5 MHz of the chirp and lane
  real    fit_aa [HALF_BINS][4];
  real    fit_bb [HALF_BINS][4];
  real    fit_ab_i [HALF_BINS][4];
  real    fit_ab_q [HALF_BINS][4];
  real    fit_ay_i [HALF_BINS][4];
  real    fit_ay_q [HALF_BINS][4];
  real    fit_by_i [HALF_BINS][4];
  real    fit_by_q [HALF_BINS][4];

  // fitted lines of one bin
  bit     fit_separable;
  real    fit_line_i [4];
  real    fit_line_q [4];
  real    fit_image_i [4];
  real    fit_image_q [4];

  // coherent spectrum of a stationary tone
  int     spectrum_lines;
  real    spectrum_mhz [8];
  real    spectrum_i [8];
  real    spectrum_q [8];

  // phases of a revised case
  localparam int PHASE_RESET = 0;
  localparam int PHASE_DRAIN = 1;
  localparam int PHASE_SCHEDULE = 2;
  localparam int PHASE_START = 3;
  localparam int PHASE_RUN = 4;
  localparam int PHASE_SETTLING = 5;
  localparam int PHASE_FINAL = 6;
  localparam int CHIRP_CASE = 0;
  localparam int OPEN_LOOP_CASE = 1;
  localparam int TONE_CASE = 2;

  int     case_kind;
  longint check_groups;
  longint settle_groups;
  bit     judge_case;
  bit     adapt_case;
  longint phase_length [$];
  int     phase_kind [$];

  // walk of g, c, v and w from their start
  bit     tracking;
  longint walk [4];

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
      word[12 * k +: 12] = study ? study_sample(k, group) : sample(k, group);

    // every chirp is an epoch of its own, switched on its first group
    if (study && !in_reset && model.edge_count + 1 + K_SWITCH == next_switch) begin
      if (cfg_queue.size() != 0) begin
        $display("FAIL switch to group %0d held up by configuration words", next_switch);
        failures++;
      end
      cfg_queue.push_back(header(3, 0, 0, 0, 0));
      next_switch = chirp ? next_switch + chirp_groups : NEVER;
    end

    take = !in_reset && cfg_queue.size() > 0;
    cfg_word = take ? cfg_queue.pop_front() : 32'h0;
    model.clock_edge(word, 1'b0, in_reset, take, cfg_word);
    if (measuring && model.out_valid) begin
      if (study)
        study_measure(model.edge_count - 12);
      else
        measure(model.edge_count - 12);
    end
    if (tracking && (model.edge_count & 15) == 0)
      track_walk();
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
      zone_weight[j] = code;
      zone_form[j] = 0;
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
    explain_lines("adapted", GAIN_BOUND);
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
    explain_walk(bound);
  endtask

  // A pattern counts as unseen when the reference passes its spur within 5% of the line's response,
  // against 2 to 4 for the patterns that the reference does see.
  localparam real UNSEEN_LEVEL = 0.05;

  // share of a failing residual that lies in mismatch patterns which the zone's reference passes
  task automatic explain_lines(string stage, real bound);
    real rho_i [2][4];
    real rho_q [2][4];
    real pattern_i [4];
    real pattern_q [4];
    real angle;
    real delta_i;
    real delta_q;
    real nu;
    real response;
    real line_response;
    string verdict;
    real share_i;
    real share_q;
    real seen_i;
    real seen_q;
    bit unseen [4];
    string names;
    string part [2];

    part[0] = "line";
    part[1] = "image";
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 4; k++) begin
        rho_i[l][k] = (l == 0 ? line_i[k] : image_i[k]) / line_power[k] - 1.0;
        rho_q[l][k] = (l == 0 ? line_q[k] : image_q[k]) / line_power[k];
      end
      names = "";
      for (int j = 1; j < 4; j++) begin
        pattern_i[j] = 0.0;
        pattern_q[j] = 0.0;
        for (int k = 0; k < 4; k++) begin
          angle = -2.0 * PI * real'(j * k) / 4.0;
          delta_i = rho_i[l][k] - rho_i[l][0];
          delta_q = rho_q[l][k] - rho_q[l][0];
          pattern_i[j] += delta_i * $cos(angle) - delta_q * $sin(angle);
          pattern_q[j] += delta_i * $sin(angle) + delta_q * $cos(angle);
        end
        nu = (l == 0 ? 2.0 * PI * (tone_mhz - nco_mhz) : -2.0 * PI * (tone_mhz + nco_mhz)) / SAMPLE_RATE_MHZ;
        line_response = model.line_response(zone_weight, zone_form, model.ref_gain, nu);
        nu = nu + real'(j) * PI / 2.0;
        response = model.line_response(zone_weight, zone_form, model.ref_gain, nu) / line_response;
        unseen[j] = absolute(1.0 - response) < UNSEEN_LEVEL;
        verdict = unseen[j] ? "unseen" : "seen";
        if (unseen[j])
          names = {names, names == "" ? "" : " and ", $sformatf("%0d (shown at %.4f)", j, absolute(1.0 - response))};
        $display("%s %s pattern %0d: %.2e, spur at %.3f MHz, reference response there %.5f of the line's (%s)",
                 stage, part[l], j, magnitude(pattern_i[j], pattern_q[j]), wrap(nu) * SAMPLE_RATE_MHZ / (2.0 * PI),
                 response, verdict);
      end
      if (names == "")
        continue;

      for (int k = 1; k < 4; k++) begin
        share_i = 0.0;
        share_q = 0.0;
        for (int j = 1; j < 4; j++)
          if (unseen[j]) begin
            angle = 2.0 * PI * real'(j * k) / 4.0;
            share_i += (pattern_i[j] * ($cos(angle) - 1.0) - pattern_q[j] * $sin(angle)) / 4.0;
            share_q += (pattern_i[j] * $sin(angle) + pattern_q[j] * ($cos(angle) - 1.0)) / 4.0;
          end
        seen_i = rho_i[l][k] - share_i;
        seen_q = rho_q[l][k] - share_q;
        if (absolute(rho_i[l][k]) > bound && absolute(seen_i) <= bound)
          $display("MISS %s lane %0d %s gain error %.6f: %.6f of it lies in pattern %s, whose spur the reference passes almost as it passes the line, so the error shows that fraction of it; the seen part is %.6f, inside the bound %.6f",
                   stage, k, part[l], absolute(rho_i[l][k]), absolute(share_i), names, absolute(seen_i), bound);
        if (absolute(rho_q[l][k]) > bound && absolute(seen_q) <= bound)
          $display("MISS %s lane %0d %s phase error %.6f: %.6f of it lies in pattern %s, whose spur the reference passes almost as it passes the line, so the error shows that fraction of it; the seen part is %.6f, inside the bound %.6f",
                   stage, k, part[l], absolute(rho_q[l][k]), absolute(share_q), names, absolute(seen_q), bound);
      end
    end
  endtask

  // Split a drift run's walk into what the tone shows and what it cannot. On a stationary tone at
  // these frequencies each lane's samples are constant up to sign, so y = f z with one factor f per
  // lane, and the patterns of f - f_0 are seen only through the reference's response at their spurs.
  task automatic explain_walk(longint bound);
    real factor_i [4];
    real factor_q [4];
    real pattern_i [4];
    real pattern_q [4];
    real visibility [4];
    real power;
    real angle;
    real nu;
    real line_response;
    real level;
    real seen_i;
    real seen_q;
    real seen_worst;
    int s;
    string names;

    for (int k = 0; k < 4; k++) begin
      factor_i[k] = 0.0;
      factor_q[k] = 0.0;
      for (longint g = model.edge_count - 40; g < model.edge_count - 8; g++) begin
        s = model.slot(g);
        power = real'(model.z_i[k][s] * model.z_i[k][s] + model.z_q[k][s] * model.z_q[k][s]);
        factor_i[k] += real'(model.y_i[k][s] * model.z_i[k][s] + model.y_q[k][s] * model.z_q[k][s]) / power / 32.0;
        factor_q[k] += real'(model.y_q[k][s] * model.z_i[k][s] - model.y_i[k][s] * model.z_q[k][s]) / power / 32.0;
      end
    end

    names = "";
    for (int j = 1; j < 4; j++) begin
      pattern_i[j] = 0.0;
      pattern_q[j] = 0.0;
      for (int k = 0; k < 4; k++) begin
        angle = -2.0 * PI * real'(j * k) / 4.0;
        pattern_i[j] += (factor_i[k] - factor_i[0]) * $cos(angle) - (factor_q[k] - factor_q[0]) * $sin(angle);
        pattern_q[j] += (factor_i[k] - factor_i[0]) * $sin(angle) + (factor_q[k] - factor_q[0]) * $cos(angle);
      end
      visibility[j] = 0.0;
      for (int l = 0; l < 2; l++) begin
        nu = (l == 0 ? 2.0 * PI * (tone_mhz - nco_mhz) : -2.0 * PI * (tone_mhz + nco_mhz)) / SAMPLE_RATE_MHZ;
        line_response = model.line_response(zone_weight, zone_form, model.ref_gain, nu);
        level = absolute(1.0 - model.line_response(zone_weight, zone_form, model.ref_gain, nu + real'(j) * PI / 2.0)
                               / line_response);
        if (level > visibility[j])
          visibility[j] = level;
      end
      if (visibility[j] < UNSEEN_LEVEL)
        names = {names, names == "" ? "" : " and ", $sformatf("%0d", j)};
      $display("lane factors pattern %0d: %.2e, reference response at its spurs within %.4f of the lines'", j,
               magnitude(pattern_i[j], pattern_q[j]), visibility[j]);
    end

    seen_worst = 0.0;
    for (int k = 1; k < 4; k++) begin
      seen_i = factor_i[k] - factor_i[0];
      seen_q = factor_q[k] - factor_q[0];
      for (int j = 1; j < 4; j++)
        if (visibility[j] < UNSEEN_LEVEL) begin
          angle = 2.0 * PI * real'(j * k) / 4.0;
          seen_i -= (pattern_i[j] * ($cos(angle) - 1.0) - pattern_q[j] * $sin(angle)) / 4.0;
          seen_q -= (pattern_i[j] * $sin(angle) + pattern_q[j] * ($cos(angle) - 1.0)) / 4.0;
        end
      $display("lane %0d factor on the tone %.6f %.6f, seen part %.2e", k, factor_i[k], factor_q[k], magnitude(seen_i, seen_q));
      if (magnitude(seen_i, seen_q) > seen_worst)
        seen_worst = magnitude(seen_i, seen_q);
    end
    if (worst_excursion > bound && seen_worst * 4194304.0 <= real'(bound))
      $display("MISS largest coefficient excursion %0d LSB: at %.2f MHz each sub-ADC samples the tone at one phase up to sign, so only the sum g x + c x* + v q + w p of a lane is seen, and between lanes pattern %s is passed by the reference as the lines are; the part of the lanes' factors in the seen patterns is at most %.0f LSB of 2^22, inside the bound, so the excursion lies along what this tone cannot show (with L = 0 in this case nothing bounds it)",
               worst_excursion, tone_mhz, names == "" ? "none" : names, seen_worst * 4194304.0);
  endtask

  // stimulus and measurement of the adaptation study

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'($urandom) + 1.0) / 4294967297.0;
    u2 = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic longint chirp_start(longint group);
    if (!chirp || group < first_switch)
      return first_switch;
    return first_switch + (group - first_switch) / chirp_groups * chirp_groups;
  endfunction

  function automatic real skew_phase(int lane, real mhz);
    return 2.0 * PI * (RF_BASE_MHZ + mhz) * skew_ps[lane] * 1.0e-6;
  endfunction

  // real input, skew as a phase at the RF frequency
  function automatic logic [11:0] study_sample(int lane, longint group);
    longint position;
    longint start;
    longint index;
    real t;
    real slope;
    real cycles;
    real mhz;
    real angle;
    real value;
    longint code;

    position = 4 * group + lane;
    start = chirp_start(group);
    if (chirp) begin
      index = (start - first_switch) / chirp_groups;
      while (chirp_phase.size() <= index)
        chirp_phase.push_back(2.0 * PI * real'($urandom) / 4294967296.0);
      t = real'(position - 4 * start) / SAMPLE_RATE_MHZ;
      slope = (chirp_high_mhz - chirp_low_mhz) / chirp_us;
      cycles = chirp_low_mhz * t + 0.5 * slope * t * t;
      mhz = chirp_low_mhz + slope * t;
      angle = 2.0 * PI * (cycles - $floor(cycles)) + chirp_phase[index];
    end else begin
      cycles = tone_mhz / SAMPLE_RATE_MHZ * real'(position);
      mhz = tone_mhz;
      angle = 2.0 * PI * (cycles - $floor(cycles)) + phase_offset;
    end
    sample_theta[lane][group & 63] = angle;
    sample_start[group & 63] = start;
    if (lane == 0)
      sample_mhz[group & 63] = mhz;

    value = lane_gain[lane] * amplitude * $cos(angle + skew_phase(lane, mhz)) + sigma * gaussian();
    code = longint'($floor(value + 0.5));
    if (code > 2047)
      code = 2047;
    if (code < -2048)
      code = -2048;
    return code[11:0];
  endfunction

  task automatic start_fit();
    for (int h = 0; h < HALF_BINS; h++)
      for (int k = 0; k < 4; k++) begin
        fit_aa[h][k] = 0.0;
        fit_bb[h][k] = 0.0;
        fit_ab_i[h][k] = 0.0;
        fit_ab_q[h][k] = 0.0;
        fit_ay_i[h][k] = 0.0;
        fit_ay_q[h][k] = 0.0;
        fit_by_i[h][k] = 0.0;
        fit_by_q[h][k] = 0.0;
      end
    for (int i = 0; i < 8; i++) begin
      spectrum_i[i] = 0.0;
      spectrum_q[i] = 0.0;
    end
    measured_groups = 0;
    measuring = 1;
  endtask

  // fit sums to the ideal line a and image b, tone spectrum
  task automatic study_measure(longint group);
    int s;
    int bin;
    longint position;
    real half;
    real nco_angle;
    real theta;
    real a_i;
    real a_q;
    real b_i;
    real b_q;
    real out_i;
    real out_q;
    real cycles;
    real angle;

    s = int'(group & 63);
    bin = 0;
    if (chirp) begin
      bin = int'($floor((sample_mhz[s] - chirp_low_mhz) / BIN_MHZ));
      if (bin >= HALF_BINS)
        bin = -1;
    end
    half = amplitude / 2.0 * TABLE_SCALE;
    for (int k = 0; k < 4; k++) begin
      position = 4 * group + k;
      nco_angle = 2.0 * PI * real'(((4 * (group - sample_start[s]) + k) * increment) & 64'hFFFF_FFFF)
                / 4294967296.0;
      theta = sample_theta[k][s];
      a_i = half * $cos(theta - nco_angle);
      a_q = half * $sin(theta - nco_angle);
      b_i = half * $cos(theta + nco_angle);
      b_q = -half * $sin(theta + nco_angle);
      out_i = real'($signed(model.out_i[k]));
      out_q = real'($signed(model.out_q[k]));
      if (bin >= 0) begin
        fit_aa[bin][k] += a_i * a_i + a_q * a_q;
        fit_bb[bin][k] += b_i * b_i + b_q * b_q;
        fit_ab_i[bin][k] += a_i * b_i + a_q * b_q;
        fit_ab_q[bin][k] += a_i * b_q - a_q * b_i;
        fit_ay_i[bin][k] += a_i * out_i + a_q * out_q;
        fit_ay_q[bin][k] += a_i * out_q - a_q * out_i;
        fit_by_i[bin][k] += b_i * out_i + b_q * out_q;
        fit_by_q[bin][k] += b_i * out_q - b_q * out_i;
      end
      for (int i = 0; i < spectrum_lines; i++) begin
        cycles = spectrum_mhz[i] / SAMPLE_RATE_MHZ * real'(position);
        angle = -2.0 * PI * (cycles - $floor(cycles));
        spectrum_i[i] += out_i * $cos(angle) - out_q * $sin(angle);
        spectrum_q[i] += out_i * $sin(angle) + out_q * $cos(angle);
      end
    end
    measured_groups++;
  endtask

  // least squares over count half bins
  task automatic solve_bin(int first, int count);
    real aa;
    real bb;
    real ab_i;
    real ab_q;
    real ay_i;
    real ay_q;
    real by_i;
    real by_q;
    real det;

    fit_separable = 1;
    for (int k = 0; k < 4; k++) begin
      aa = 0.0;
      bb = 0.0;
      ab_i = 0.0;
      ab_q = 0.0;
      ay_i = 0.0;
      ay_q = 0.0;
      by_i = 0.0;
      by_q = 0.0;
      for (int h = first; h < first + count; h++) begin
        aa += fit_aa[h][k];
        bb += fit_bb[h][k];
        ab_i += fit_ab_i[h][k];
        ab_q += fit_ab_q[h][k];
        ay_i += fit_ay_i[h][k];
        ay_q += fit_ay_q[h][k];
        by_i += fit_by_i[h][k];
        by_q += fit_by_q[h][k];
      end
      det = aa * bb - (ab_i * ab_i + ab_q * ab_q);
      if (aa == 0.0 || ab_i * ab_i + ab_q * ab_q >= 0.8 * aa * bb) begin
        fit_separable = 0;
        fit_line_i[k] = 0.0;
        fit_line_q[k] = 0.0;
        fit_image_i[k] = 0.0;
        fit_image_q[k] = 0.0;
      end else begin
        fit_line_i[k] = (bb * ay_i - (ab_i * by_i - ab_q * by_q)) / det;
        fit_line_q[k] = (bb * ay_q - (ab_i * by_q + ab_q * by_i)) / det;
        fit_image_i[k] = (aa * by_i - (ab_i * ay_i + ab_q * ay_q)) / det;
        fit_image_q[k] = (aa * by_q - (ab_i * ay_q - ab_q * ay_i)) / det;
      end
    end
  endtask

  // largest mismatch image (patterns 1 to 3) of either fitted line, relative to the wanted line
  function automatic real fitted_spur_dbc();
    real wanted;
    real worst;
    real angle;
    real line_sum_i;
    real line_sum_q;
    real image_sum_i;
    real image_sum_q;
    worst = 0.0;
    wanted = 1.0;
    for (int p = 0; p < 4; p++) begin
      line_sum_i = 0.0;
      line_sum_q = 0.0;
      image_sum_i = 0.0;
      image_sum_q = 0.0;
      for (int k = 0; k < 4; k++) begin
        angle = -2.0 * PI * real'(p * k) / 4.0;
        line_sum_i += (fit_line_i[k] * $cos(angle) - fit_line_q[k] * $sin(angle)) / 4.0;
        line_sum_q += (fit_line_i[k] * $sin(angle) + fit_line_q[k] * $cos(angle)) / 4.0;
        image_sum_i += (fit_image_i[k] * $cos(angle) - fit_image_q[k] * $sin(angle)) / 4.0;
        image_sum_q += (fit_image_i[k] * $sin(angle) + fit_image_q[k] * $cos(angle)) / 4.0;
      end
      if (p == 0)
        wanted = magnitude(line_sum_i, line_sum_q);
      else begin
        if (magnitude(line_sum_i, line_sum_q) > worst)
          worst = magnitude(line_sum_i, line_sum_q);
        if (magnitude(image_sum_i, image_sum_q) > worst)
          worst = magnitude(image_sum_i, image_sum_q);
      end
    end
    return 20.0 * $log10(worst / wanted + 1.0e-12);
  endfunction

  // lane k against lane 0 on both lines, open loop against the injection
  task automatic lane_residual(int k, real mhz, bit open_loop, output real gain_error, output real phase_error);
    real power;
    real line_ratio_i;
    real line_ratio_q;
    real image_ratio_i;
    real image_ratio_q;
    real expected_gain;
    real expected_phase;
    real line_gain;
    real image_gain;
    real line_phase;
    real image_phase;

    power = fit_line_i[0] * fit_line_i[0] + fit_line_q[0] * fit_line_q[0];
    line_ratio_i = (fit_line_i[k] * fit_line_i[0] + fit_line_q[k] * fit_line_q[0]) / power;
    line_ratio_q = (fit_line_q[k] * fit_line_i[0] - fit_line_i[k] * fit_line_q[0]) / power;
    power = fit_image_i[0] * fit_image_i[0] + fit_image_q[0] * fit_image_q[0];
    image_ratio_i = (fit_image_i[k] * fit_image_i[0] + fit_image_q[k] * fit_image_q[0]) / power;
    image_ratio_q = (fit_image_q[k] * fit_image_i[0] - fit_image_i[k] * fit_image_q[0]) / power;

    expected_gain = open_loop ? lane_gain[k] / lane_gain[0] : 1.0;
    expected_phase = open_loop ? skew_phase(k, mhz) - skew_phase(0, mhz) : 0.0;
    line_gain = magnitude(line_ratio_i, line_ratio_q) - expected_gain;
    image_gain = magnitude(image_ratio_i, image_ratio_q) - expected_gain;
    line_phase = wrap($atan2(line_ratio_q, line_ratio_i) - expected_phase);
    image_phase = wrap($atan2(image_ratio_q, image_ratio_i) + expected_phase);
    gain_error = absolute(line_gain) > absolute(image_gain) ? absolute(line_gain) : absolute(image_gain);
    phase_error = absolute(line_phase) > absolute(image_phase) ? absolute(line_phase) : absolute(image_phase);
  endtask

  task automatic check_level(string item, real value, real bound);
    if (value <= bound) begin
      $display("PASS %s %.1f dBc (bound %.1f dBc)", item, value, bound);
    end else begin
      $display("FAIL %s %.1f dBc (bound %.1f dBc)", item, value, bound);
      failures++;
    end
  endtask

  task automatic check_small(string item, real value, real bound);
    if (value <= bound) begin
      $display("PASS %s %.2e (bound %.2e)", item, value, bound);
    end else begin
      $display("FAIL %s %.2e (bound %.2e)", item, value, bound);
      failures++;
    end
  endtask

  task automatic note_residual_bound();
    $display("NOTE residual bound: one lane off by a complex error d puts d/4 of the wanted line on each");
    $display("NOTE of the patterns 1 to 3, so the floor of %.1f dBc needs |d| <= 4 x 10^(%.1f/20) = %.2e,",
             SPUR_FLOOR_DBC, SPUR_FLOOR_DBC, residual_bound);
    $display("NOTE which is taken as the bound on each lane's residual gain and on its residual phase (rad)");
  endtask

  // spur and worst lane of one 5 MHz bin
  task automatic chirp_bin(real low_mhz, bit open_loop, output real spur, output real gain_worst,
                           output real phase_worst, output string text);
    real gain_error;
    real phase_error;
    solve_bin(int'($floor((low_mhz - chirp_low_mhz) / BIN_MHZ + 0.5)), 2);
    gain_worst = 0.0;
    phase_worst = 0.0;
    spur = 0.0;
    if (!fit_separable) begin
      text = "lines not separable";
      return;
    end
    spur = fitted_spur_dbc();
    text = $sformatf("spur %.1f dBc", spur);
    for (int k = 1; k < 4; k++) begin
      lane_residual(k, low_mhz + 2.5, open_loop, gain_error, phase_error);
      text = {text, $sformatf(", lane %0d gain %.2e phase %.2e", k, gain_error, phase_error)};
      if (gain_error > gain_worst)
        gain_worst = gain_error;
      if (phase_error > phase_worst)
        phase_worst = phase_error;
    end
  endtask

  task automatic report_chirp(string stage, bit open_loop, bit judge, bit detail);
    real spur;
    real gain_worst;
    real phase_worst;
    real spur_band;
    real gain_band;
    real phase_band;
    real low;
    real edge_mhz [3];
    real gain_error;
    real phase_error;
    string text;
    string where [3];

    spur_band = -999.0;
    gain_band = 0.0;
    phase_band = 0.0;
    $display("%s: %0d groups measured", stage, measured_groups);
    for (int b = 0; b < HALF_BINS / 2; b++) begin
      low = chirp_low_mhz + 5.0 * real'(b);
      chirp_bin(low, open_loop, spur, gain_worst, phase_worst, text);
      if (low >= band_low_mhz - 1.0e-9 && low + 5.0 <= band_high_mhz + 1.0e-9 && fit_separable) begin
        if (spur > spur_band)
          spur_band = spur;
        if (gain_worst > gain_band)
          gain_band = gain_worst;
        if (phase_worst > phase_band)
          phase_band = phase_worst;
        if (detail)
          $display("%s bin %.1f-%.1f MHz %s", stage, low, low + 5.0, text);
      end else if (detail) begin
        $display("%s bin %.1f-%.1f MHz %s (outside band)", stage, low, low + 5.0, text);
      end
    end
    $display("%s over %.0f to %.0f MHz: worst spur %.1f dBc, largest residual gain %.2e, phase %.2e rad",
             stage, band_low_mhz, band_high_mhz, spur_band, gain_band, phase_band);
    if (!detail)
      return;

    $display("FIGURE %s %s_worst_spur_dbc %.1f", case_name, stage, spur_band);
    $display("FIGURE %s %s_largest_residual_gain %.2e", case_name, stage, gain_band);
    $display("FIGURE %s %s_largest_residual_phase_rad %.2e", case_name, stage, phase_band);
    if (open_loop) begin
      if (judge) begin
        check_small("open_loop largest gain error against the injection over the band", gain_band, OPEN_LOOP_TOLERANCE);
        check_small("open_loop largest phase error against the injection over the band", phase_band, OPEN_LOOP_TOLERANCE);
      end
      return;
    end

    // band edges and centre
    edge_mhz[0] = band_low_mhz;
    edge_mhz[1] = (band_low_mhz + band_high_mhz) / 2.0 - 2.5;
    edge_mhz[2] = band_high_mhz - 5.0;
    where[0] = "inner_edge";
    where[1] = "centre";
    where[2] = "outer_edge";
    for (int e = 0; e < 3; e++) begin
      chirp_bin(edge_mhz[e], 0, spur, gain_worst, phase_worst, text);
      $display("%s %s bin %.1f-%.1f MHz %s", stage, where[e], edge_mhz[e], edge_mhz[e] + 5.0, text);
      $display("FIGURE %s %s_spur_%s_dbc %.1f", case_name, stage, where[e], spur);
      if (!judge)
        continue;
      if (!fit_separable) begin
        $display("FAIL %s bin %.1f MHz: lines not separable", where[e], edge_mhz[e]);
        failures++;
        continue;
      end
      check_level($sformatf("%s %s mismatch spur", stage, where[e]), spur, SPUR_FLOOR_DBC);
      for (int k = 1; k < 4; k++) begin
        lane_residual(k, edge_mhz[e] + 2.5, 0, gain_error, phase_error);
        check_small($sformatf("%s %s lane %0d residual gain", stage, where[e], k), gain_error, residual_bound);
        check_small($sformatf("%s %s lane %0d residual phase (rad)", stage, where[e], k), phase_error, residual_bound);
      end
    end
  endtask

  function automatic bit same_mhz(real a, real b);
    real d;
    d = a - b;
    d = d - SAMPLE_RATE_MHZ * $floor(d / SAMPLE_RATE_MHZ + 0.5);
    return absolute(d) < 1.0e-6;
  endfunction

  // tone residuals and coherent spectrum
  task automatic report_tone(string stage, bit judge_lines, bit detail);
    real gain_error;
    real phase_error;
    real gain_worst;
    real phase_worst;
    real wanted;
    real level;
    real worst;
    real offset;
    bit repeat_line;

    $display("%s: %0d groups measured", stage, measured_groups);
    solve_bin(0, 1);
    gain_worst = 0.0;
    phase_worst = 0.0;
    if (fit_separable) begin
      for (int k = 1; k < 4; k++) begin
        lane_residual(k, tone_mhz, 0, gain_error, phase_error);
        if (detail)
          $display("%s lane %0d injected gain %.5f phase %.5f rad, residual gain %.2e phase %.2e rad", stage, k,
                   lane_gain[k] / lane_gain[0] - 1.0, skew_phase(k, tone_mhz) - skew_phase(0, tone_mhz),
                   gain_error, phase_error);
        if (gain_error > gain_worst)
          gain_worst = gain_error;
        if (phase_error > phase_worst)
          phase_worst = phase_error;
        if (judge_lines && detail) begin
          check_small($sformatf("%s lane %0d residual gain", stage, k), gain_error, residual_bound);
          check_small($sformatf("%s lane %0d residual phase (rad)", stage, k), phase_error, residual_bound);
        end
      end
    end else begin
      $display("%s: the wanted line and its image are not separable on this tone, residuals not judged", stage);
      if (judge_lines && detail) begin
        $display("FAIL %s lines not separable", stage);
        failures++;
      end
    end

    wanted = magnitude(spectrum_i[0], spectrum_q[0]);
    worst = -999.0;
    for (int i = 2; i < spectrum_lines; i++) begin
      repeat_line = same_mhz(spectrum_mhz[i], spectrum_mhz[0]) || same_mhz(spectrum_mhz[i], spectrum_mhz[1]);
      for (int j = 2; j < i; j++)
        if (same_mhz(spectrum_mhz[i], spectrum_mhz[j]))
          repeat_line = 1;
      if (repeat_line)
        continue;
      level = 20.0 * $log10(magnitude(spectrum_i[i], spectrum_q[i]) / wanted + 1.0e-12);
      offset = spectrum_mhz[i] - SAMPLE_RATE_MHZ * $floor(spectrum_mhz[i] / SAMPLE_RATE_MHZ + 0.5);
      if (detail)
        $display("%s spur at %.3f MHz %.1f dBc", stage, offset, level);
      if (level > worst)
        worst = level;
    end
    $display("%s: worst spur %.1f dBc, largest residual gain %.2e, phase %.2e rad", stage, worst, gain_worst, phase_worst);
    if (!detail)
      return;
    $display("FIGURE %s %s_worst_spur_dbc %.1f", case_name, stage, worst);
    if (fit_separable) begin
      $display("FIGURE %s %s_largest_residual_gain %.2e", case_name, stage, gain_worst);
      $display("FIGURE %s %s_largest_residual_phase_rad %.2e", case_name, stage, phase_worst);
    end
    check_level($sformatf("%s worst mismatch spur", stage), worst, SPUR_FLOOR_DBC);
  endtask

  task automatic track_walk();
    longint delta;
    int index;
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 4; c++) begin
        if (c == 2)
          continue;
        for (int part = 0; part < 2; part++) begin
          delta = model.active_coefficient(k, c, part) - ((c == 0 && part == 0) ? (longint'(1) <<< 22) : 0);
          if (delta < 0)
            delta = -delta;
          index = (c == 3) ? 2 + part : c;
          if (delta > walk[index])
            walk[index] = delta;
          if (delta > worst_excursion)
            worst_excursion = delta;
        end
      end
  endtask

  task automatic report_walk();
    $display("largest excursion from the start: g %0d, c %0d, v %0d, w %0d LSB", walk[0], walk[1], walk[2], walk[3]);
    for (int k = 0; k < 4; k++)
      $display("lane %0d gain %0d %0d tap %0d %0d v %0d w %0d, updates %0d, gated %0d, leak %0d", k,
               model.active_coefficient(k, 0, 0), model.active_coefficient(k, 0, 1),
               model.active_coefficient(k, 1, 0), model.active_coefficient(k, 1, 1),
               model.active_coefficient(k, 3, 0), model.active_coefficient(k, 3, 1),
               model.update_count[k], model.gated_count[k], model.leak_count[k]);
    $display("common gain %0d, moved in %0d groups", model.ref_gain, model.gain_update_count);
    $display("FIGURE %s largest_excursion_lsb %0d", case_name, worst_excursion);
    check(
      $sformatf("largest coefficient excursion (LSB) against 2^(L+1) for L = %0d", LEAK_SHIFT),
      real'(worst_excursion), real'(walk_bound));
  endtask

  // zone weights, forms and gates of the two studied profiles
  task automatic profile_137();
    nco_mhz = 137.5;
    chirp_low_mhz = 140.0;
    chirp_high_mhz = 210.0;
    band_low_mhz = 155.0;
    band_high_mhz = 190.0;
    zone_weight = '{-9699, 7950, 1245};
    zone_form = '{1, 0, 1};
    gate_open = 37;
    gate_close = 122;
  endtask

  task automatic profile_68();
    nco_mhz = 68.75;
    chirp_low_mhz = 70.0;
    chirp_high_mhz = 140.0;
    band_low_mhz = 90.0;
    band_high_mhz = 120.0;
    zone_weight = '{6845, -7887, 836};
    zone_form = '{2, 1, 2};
    gate_open = 50;
    gate_close = 122;
  endtask

  task automatic push_words(logic [31:0] words [$]);
    foreach (words[i])
      cfg_queue.push_back(words[i]);
  endtask

  // configuration of the chosen settings
  task automatic configure_study();
    logic [31:0] words [$];
    for (int half = 0; half < 2; half++) begin
      cfg_queue.push_back(header(1, 4, 128 * half, 0, 128));
      for (int a = 128 * half; a < 128 * (half + 1); a++)
        cfg_queue.push_back(table_word(a));
    end
    model.zone_packet(0, zone_weight, zone_form, 1'b0, words);
    push_words(words);
    model.profile_packet(0, increment[31:0], 0, lms_step, chirp ? gate_open : 0, chirp ? gate_close : 0, words);
    push_words(words);
    cfg_queue.push_back(header(1, 8, 10'h003, 0, 1));
    cfg_queue.push_back(32'h1);
    model.control_packet(adapt_case, 0, DEAD_ZONE, GAIN_STEP, LEAK_SHIFT, words);
    push_words(words);
  endtask

  task automatic describe_study();
    string state;
    state = adapt_case ? "on" : "off";
    $display("NCO %.2f MHz, zone (%0d, %0d), (%0d, %0d), (%0d, %0d), gate %0d/%0d, step %0d, dead zone %0d, gain step %0d, L %0d, adaptation %s",
             nco_mhz, zone_weight[0], zone_form[0], zone_weight[1], zone_form[1], zone_weight[2], zone_form[2],
             chirp ? gate_open : 0, chirp ? gate_close : 0, lms_step, DEAD_ZONE, GAIN_STEP, LEAK_SHIFT, state);
    if (chirp)
      $display("chirp %.1f to %.1f MHz in %.0f us (%0d groups), band %.0f to %.0f MHz, amplitude %.0f, noise %.2f LSB rms",
               chirp_low_mhz, chirp_high_mhz, chirp_us, chirp_groups, band_low_mhz, band_high_mhz, amplitude, sigma);
    else
      $display("tone %.7f MHz at phase %.2f, amplitude %.0f, noise %.2f LSB rms", tone_mhz, phase_offset, amplitude, sigma);
    for (int k = 0; k < 4; k++)
      $display("lane %0d injected gain %.5f skew %.3f ps", k, lane_gain[k], skew_ps[k]);
    if (judge_case)
      note_residual_bound();
  endtask

  task automatic add_phase(int kind, longint length);
    phase_kind.push_back(kind);
    phase_length.push_back(length);
  endtask

  // Every edge of a revised case goes through the one step_edge call below. Verilator inlines
  // the model's clock edge at each call site, and more sites make the build run out of memory.
  task automatic study_case();
    longint length;
    int kind;
    string stage;

    increment = longint'($floor(nco_mhz / SAMPLE_RATE_MHZ * 4294967296.0 + 0.5)) & 64'hFFFF_FFFF;
    study = 1;
    next_switch = NEVER;
    add_phase(PHASE_RESET, 3);
    add_phase(PHASE_DRAIN, 0);
    add_phase(PHASE_SCHEDULE, 8);
    add_phase(PHASE_START, K_SWITCH + 40);
    if (case_kind == OPEN_LOOP_CASE) begin
      add_phase(PHASE_RUN, 20000);
      add_phase(PHASE_FINAL, 800000);
    end else begin
      // an earlier window shows how far the figures have settled
      length = chirp ? 1000000 : 1048576;
      add_phase(PHASE_RUN, check_groups);
      add_phase(PHASE_SETTLING, length);
      add_phase(PHASE_RUN, settle_groups - check_groups - length);
      add_phase(PHASE_FINAL, length);
    end

    for (int phase = 0; phase < phase_kind.size(); phase++) begin
      kind = phase_kind[phase];
      length = phase_length[phase];
      if (kind == PHASE_SETTLING || kind == PHASE_FINAL)
        start_fit();
      for (longint i = 0; i < length || (kind == PHASE_DRAIN && cfg_queue.size() > 0); i++) begin
        step_edge(kind == PHASE_RESET);
        if (tracking && (model.edge_count - first_switch) % 1000000 == 0)
          $display("after %0d groups largest excursion %0d LSB", model.edge_count - first_switch, worst_excursion);
      end

      case (kind)
        PHASE_RESET:
          configure_study();
        PHASE_SCHEDULE: begin
          first_switch = model.edge_count + 1 + K_SWITCH + 8;
          next_switch = first_switch;
        end
        PHASE_START: begin
          if (!model.active) begin
            $display("FAIL start: profile 0 not active");
            failures++;
          end
          describe_study();
          tracking = case_kind != OPEN_LOOP_CASE;
        end
        PHASE_SETTLING, PHASE_FINAL: begin
          measuring = 0;
          stage = kind == PHASE_FINAL ? (adapt_case ? "adapted" : "open_loop") : "settling";
          $display("window of %0d groups after %0d groups", length, model.edge_count - first_switch - length);
          if (chirp)
            report_chirp(stage, !adapt_case, judge_case, kind == PHASE_FINAL);
          else
            report_tone(stage, judge_case, kind == PHASE_FINAL);
          if (kind == PHASE_FINAL && tracking)
            report_walk();
        end
        default: ;
      endcase
    end
  endtask

  task automatic chirp_case(bit judge);
    chirp = 1;
    case_kind = CHIRP_CASE;
    study = 1;
    judge_case = judge;
    adapt_case = 1;
  endtask

  task automatic open_loop_case();
    chirp = 1;
    case_kind = OPEN_LOOP_CASE;
    study = 1;
    judge_case = 1;
    adapt_case = 0;
  endtask

  // stationary tone with the gate open
  task automatic tone_case(real mhz, real phase, bit judge_lines);
    chirp = 0;
    case_kind = TONE_CASE;
    study = 1;
    judge_case = judge_lines;
    adapt_case = 1;
    tone_mhz = mhz;
    phase_offset = phase;
    spectrum_lines = 8;
    spectrum_mhz[0] = mhz - nco_mhz;
    spectrum_mhz[1] = -(mhz + nco_mhz);
    for (int p = 1; p < 4; p++) begin
      spectrum_mhz[2 * p] = mhz - nco_mhz + real'(p) * SAMPLE_RATE_MHZ / 4.0;
      spectrum_mhz[2 * p + 1] = -(mhz + nco_mhz) + real'(p) * SAMPLE_RATE_MHZ / 4.0;
    end
  endtask

  // random draws of the study (uniform within 2% and 15 ps)
  task automatic study_mismatch(int lane);
    real gain [4];
    real skew [4];
    gain = '{0.98458, 0.98193, 1.00287, 0.98942};
    skew = '{8.819, -14.905, 14.176, 2.951};
    case (lane)
      0: begin lane_gain[0] = 0.98916; skew_ps[0] = -3.457; end
      1: begin lane_gain[1] = 0.98538; skew_ps[1] = -8.935; end
      2: begin lane_gain[2] = 1.00241; skew_ps[2] = -10.480; end
      3: begin lane_gain[3] = 0.98138; skew_ps[3] = 6.953; end
      default:
        for (int k = 0; k < 4; k++) begin
          lane_gain[k] = gain[k];
          skew_ps[k] = skew[k];
        end
    endcase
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
    study = 0;
    chirp = 0;
    tracking = 0;
    chirp_us = 20.0;
    chirp_groups = 2750;
    sigma = 0.3;
    lms_step = 10;
    check_groups = 2000000;
    settle_groups = 4000000;
    first_switch = 0;
    next_switch = NEVER;
    spectrum_lines = 0;
    for (int i = 0; i < 4; i++)
      walk[i] = 0;
    worst_excursion = 0;
    residual_bound = 4.0 * $pow(10.0, SPUR_FLOOR_DBC / 20.0);
    walk_bound = longint'(1) <<< (LEAK_SHIFT + 1);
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

      // matched lanes, walk bound only
      "matched137": begin
        profile_137();
        chirp_case(0);
      end
      "matched68": begin
        profile_68();
        chirp_case(0);
      end

      // chirps with gain and skew on one lane, then on all lanes
      "lane0_137", "lane1_137", "lane2_137", "lane3_137": begin
        profile_137();
        study_mismatch(case_name.substr(4, 4).atoi());
        chirp_case(1);
      end
      "lane0_68", "lane1_68", "lane2_68", "lane3_68": begin
        profile_68();
        study_mismatch(case_name.substr(4, 4).atoi());
        chirp_case(1);
      end

      // the weak modes settle slowly with every lane mismatched
      "all137", "all68": begin
        if (case_name == "all137")
          profile_137();
        else
          profile_68();
        study_mismatch(4);
        check_groups = 4000000;
        settle_groups = 12000000;
        chirp_case(1);
      end
      "openloop137": begin
        profile_137();
        study_mismatch(4);
        open_loop_case();
      end

      // skew 12.861 ps (0.1 rad at 137.5 MHz) on tones a few MHz off the degenerate ones
      "skew137l1": begin
        check_groups = 4000000;
        settle_groups = 12000000;
        profile_137();
        skew_ps[1] = 12.861;
        tone_case(142.4999952, 0.3, 1);
      end
      "skew137l2": begin
        check_groups = 4000000;
        settle_groups = 12000000;
        profile_137();
        skew_ps[2] = 12.861;
        tone_case(140.4999971, 0.3, 1);
      end
      "skew68l1": begin
        check_groups = 4000000;
        settle_groups = 12000000;
        profile_68();
        skew_ps[1] = 12.861;
        tone_case(73.7499952, 0.3, 1);
      end
      "skew68l2": begin
        check_groups = 4000000;
        settle_groups = 12000000;
        profile_68();
        skew_ps[2] = 12.861;
        tone_case(71.7499971, 0.3, 1);
      end

      // Tones on the degenerate frequencies are judged on spurs and walk only. They run long
      // enough for the walk to reach the leak's balance.
      "tone137p0", "tone137p3", "tone137p0s", "tone137p3s": begin
        check_groups = 4000000;
        settle_groups = 15000000;
        profile_137();
        if (case_name.len() == 10)
          skew_ps[2] = 12.861;
        tone_case(137.5, case_name.substr(8, 8) == "3" ? 0.3 : 0.0, 0);
      end
      "tone68p0", "tone68p3", "tone68p0s", "tone68p3s": begin
        check_groups = 4000000;
        settle_groups = 15000000;
        profile_68();
        if (case_name.len() == 9)
          skew_ps[2] = 12.861;
        tone_case(68.75, case_name.substr(7, 7) == "3" ? 0.3 : 0.0, 0);
      end

      default: begin
        $display("FAIL unknown case '%s'", case_name);
        failures++;
      end
    endcase

    if (study)
      study_case();

    if (failures == 0)
      $display("RESULT %s PASS", case_name);
    else
      $display("RESULT %s FAIL (%0d checks)", case_name, failures);
    $finish;
  end

endmodule
