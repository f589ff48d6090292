`timescale 1ns / 1ps

module timc_model #(
  parameter int CONJ_TAPS = 1
);

  localparam int K_SWITCH = 24;
  localparam int LOOP_DELAY = 15;
  localparam int FOLD_LAG = 8;
  localparam int LATENCY = 12;
  localparam int RING = 64;
  localparam int SKEW_WORD = 3;
  localparam int GATE_UNIT = 16;
  localparam longint UNITY = 64'd4194304;
  localparam real PI = 3.14159265358979;

  // v and w take the fourth state word, so a third tap has no room
  initial
    if (CONJ_TAPS < 1 || CONJ_TAPS > 2)
      $fatal(1, "CONJ_TAPS is %0d, the state layout allows 1 or 2", CONJ_TAPS);

  // predicted ports after the latest edge
  bit          out_valid;
  logic [15:0] out_i [4];
  logic [15:0] out_q [4];

  // predicted readback words, oldest first; a mask bit of 0 leaves that bit free
  logic [31:0] rbk_expect [$];
  logic [31:0] rbk_mask [$];

  // memories that keep their contents through reset, undefined until written
  logic [31:0] nco_table [4][256];
  logic [31:0] profile_low [64];
  logic [31:0] profile_high [64];
  bit          nco_written [4][256];
  bit          profile_written [128];

  // state SRAM and the active bank, index 4 * profile + word; word 3 holds v (I) and w (Q)
  longint state_i [4][256];
  longint state_q [4][256];
  longint bank_i [4][4];
  longint bank_q [4][4];

  // the active bank as it stood an edge earlier, which the leak reads
  longint earlier_i [4][4];
  longint earlier_q [4][4];

  // top registers
  bit          adapt;
  logic [1:0]  ref_lane;
  logic [3:0]  dead_zone;
  int          gain_step;
  int          leak_shift;
  longint      ref_gain;
  logic [5:0]  error_flags;
  logic [7:0]  phy_control;
  longint      zone_weight [16][3];
  int          zone_form [16][3];
  bit          zone_conj [16];
  longint      monitor [4];

  // epoch
  bit          active;
  logic [5:0]  profile;
  logic [31:0] increment;
  int          zone;
  int          step;
  int          leak;
  int          gate_open;
  int          gate_close;
  int          epoch;
  longint      epoch_start;

  bit          switch_pending;
  longint      switch_group;
  bit          switch_stop;
  logic [5:0]  switch_profile;
  logic [31:0] switch_increment;
  int          switch_zone;
  int          switch_step;
  int          switch_leak;
  int          switch_gate_open;
  int          switch_gate_close;

  // packet decoder
  int          payload_left;
  logic [3:0]  packet_opcode;
  logic [3:0]  packet_target;
  logic [9:0]  packet_address;
  bit          packet_drop;

  // PHY register stage
  logic [47:0] phy_word;
  bit          phy_valid;

  // group history, indexed by group modulo RING
  longint      edge_count;
  bit          group_valid [RING];
  bit          group_active [RING];
  int          group_epoch [RING];
  int          group_zone [RING];
  int          group_step [RING];
  int          group_gate_open [RING];
  int          group_gate_close [RING];
  longint      group_start [RING];
  logic [31:0] group_increment [RING];
  longint      raw [4][RING];
  longint      quadrature_estimate [4][RING];
  longint      slope_estimate [4][RING];
  longint      z_i [4][RING];
  longint      z_q [4][RING];
  longint      qz_i [4][RING];
  longint      qz_q [4][RING];
  longint      pz_i [4][RING];
  longint      pz_q [4][RING];
  longint      y_i [4][RING];
  longint      y_q [4][RING];
  bit          hist_valid [RING];
  logic [15:0] hist_i [4][RING];
  logic [15:0] hist_q [4][RING];

  // common gain after the updates of each group
  longint      gain_history [RING];

  // updates waiting for their group plus LOOP_DELAY
  bit          update_valid [4][RING];
  int          update_epoch [4][RING];
  longint      update_i [4][RING][4];
  longint      update_q [4][RING][4];

  // counters for the bench
  longint      update_count [4];
  longint      good_count [4];

  // windows held back only by raw samples beyond m-5..m+5, whose error would have updated
  longint      outer_count [4];

  // good windows outside the dead zone that the update gate kept out
  longint      gated_count [4];

  // enabled updates in which the leak moved some component
  longint      leak_count [4];

  // groups whose updates moved the common gain
  longint      gain_update_count;

  function automatic longint rnd(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic longint sext(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1)))
      field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  // weight scaled by the top bits of the common gain
  function automatic longint fold(longint gain, longint weight);
    return sat(rnd(sat(rnd(gain, 8), 16) * weight, 14), 16);
  endfunction

  function automatic int slot(longint group);
    return int'(group & (RING - 1));
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint shift_magnitude(longint value, int shift);
    if (value < 0)
      return -((-value) >>> shift);
    return value >>> shift;
  endfunction

  task automatic clear_pipeline();
    for (int s = 0; s < RING; s++) begin
      group_valid[s] = 0;
      group_active[s] = 0;
      group_epoch[s] = -1;
      group_zone[s] = 0;
      group_step[s] = 0;
      group_gate_open[s] = 0;
      group_gate_close[s] = 0;
      group_start[s] = 0;
      group_increment[s] = 0;
      hist_valid[s] = 0;
      gain_history[s] = UNITY;
      for (int k = 0; k < 4; k++) begin
        raw[k][s] = 0;
        quadrature_estimate[k][s] = 0;
        slope_estimate[k][s] = 0;
        z_i[k][s] = 0;
        z_q[k][s] = 0;
        qz_i[k][s] = 0;
        qz_q[k][s] = 0;
        pz_i[k][s] = 0;
        pz_q[k][s] = 0;
        y_i[k][s] = 0;
        y_q[k][s] = 0;
        hist_i[k][s] = 0;
        hist_q[k][s] = 0;
        update_valid[k][s] = 0;
        update_epoch[k][s] = -1;
      end
    end
  endtask

  task automatic reset_assert();
    out_valid = 0;
    for (int k = 0; k < 4; k++) begin
      out_i[k] = 0;
      out_q[k] = 0;
      monitor[k] = 0;
      for (int c = 0; c < 4; c++) begin
        bank_i[k][c] = 0;
        bank_q[k][c] = 0;
      end
      for (int w = 0; w < 256; w++) begin
        state_i[k][w] = (w % 4 == 0) ? (longint'(1) <<< 22) : 0;
        state_q[k][w] = 0;
      end
    end
    rbk_expect.delete();
    rbk_mask.delete();
    adapt = 1;
    ref_lane = 0;
    dead_zone = 3;
    gain_step = 0;
    leak_shift = 21;
    ref_gain = UNITY;
    error_flags = 0;
    phy_control = 0;
    for (int z = 0; z < 16; z++) begin
      zone_conj[z] = 0;
      for (int j = 0; j < 3; j++) begin
        zone_weight[z][j] = 0;
        zone_form[z][j] = 0;
      end
    end
    active = 0;
    profile = 0;
    increment = 0;
    zone = 0;
    step = 0;
    leak = 0;
    gate_open = 0;
    gate_close = 0;
    epoch = epoch + 1;
    switch_pending = 0;
    payload_left = 0;
    packet_drop = 0;
    phy_valid = 0;
    clear_pipeline();
  endtask

  initial begin
    edge_count = 1000;
    epoch = 0;
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 256; a++)
        nco_written[k][a] = 0;
    for (int w = 0; w < 128; w++)
      profile_written[w] = 0;
    for (int k = 0; k < 4; k++) begin
      update_count[k] = 0;
      good_count[k] = 0;
      outer_count[k] = 0;
      gated_count[k] = 0;
      leak_count[k] = 0;
    end
    gain_update_count = 0;
    reset_assert();
  end

  // sample of lane k in group p, from position index
  function automatic longint raw_at(longint position);
    return raw[int'(position & 3)][slot(position >>> 2)];
  endfunction

  // the sample as the lane uses it: 0 in an invalid group
  function automatic longint x_at(longint position);
    if (!group_valid[slot(position >>> 2)])
      return 0;
    return raw_at(position);
  endfunction

  function automatic longint yi_at(longint position);
    return y_i[int'(position & 3)][slot(position >>> 2)];
  endfunction

  function automatic longint yq_at(longint position);
    return y_q[int'(position & 3)][slot(position >>> 2)];
  endfunction

  // epoch change at its first group
  task automatic apply_switch();
    if (active && (switch_stop || switch_profile != profile)) begin
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 4; c++) begin
          state_i[k][4 * profile + c] = bank_i[k][c];
          state_q[k][4 * profile + c] = bank_q[k][c];
        end
    end
    if (!switch_stop && !(active && switch_profile == profile)) begin
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 4; c++) begin
          bank_i[k][c] = state_i[k][4 * switch_profile + c];
          bank_q[k][c] = state_q[k][4 * switch_profile + c];
        end
    end
    epoch = epoch + 1;
    epoch_start = switch_group;
    if (switch_stop) begin
      active = 0;
    end else begin
      active = 1;
      profile = switch_profile;
      increment = switch_increment;
      zone = switch_zone;
      step = switch_step;
      leak = switch_leak;
      gate_open = switch_gate_open;
      gate_close = switch_gate_close;
    end
    switch_pending = 0;
  endtask

  // capture register: raw words and validity of the group taken at this edge
  task automatic capture_group(longint group);
    int s;
    bit live;
    live = active;
    if (switch_pending && switch_group == group)
      live = !switch_stop;
    s = slot(group);
    group_valid[s] = phy_valid && live;
    hist_valid[s] = group_valid[s];
    for (int k = 0; k < 4; k++)
      raw[k][s] = sext(longint'(phy_word[12 * k +: 12]), 12);
  endtask

  // epoch of the group, once a switch on it has applied
  task automatic mark_epoch(longint group);
    int s;
    s = slot(group);
    group_active[s] = active;
    group_epoch[s] = epoch;
    group_zone[s] = zone;
    group_step[s] = step;
    group_gate_open[s] = gate_open;
    group_gate_close[s] = gate_close;
    group_start[s] = epoch_start;
    group_increment[s] = increment;
  endtask

  function automatic bit coefficient_used(int c);
    return c <= CONJ_TAPS || c == SKEW_WORD;
  endfunction

  // mixer and corrector of one group, which needs the raw words of the next group
  task automatic correct_group(longint group);
    int s;
    longint position;
    longint phase;
    logic [31:0] phase_word;
    logic [31:0] entry;
    longint table_c;
    longint table_s;
    longint cos_value;
    longint sin_value;
    longint x;
    longint acc_i;
    longint acc_q;
    longint zt_i;
    longint zt_q;
    logic [15:0] o_i;
    logic [15:0] o_q;

    s = slot(group);
    for (int k = 0; k < 4; k++) begin
      position = 4 * group + k;
      x = x_at(position);

      // nco pair of this sample
      cos_value = 0;
      sin_value = 0;
      if (group_active[s]) begin
        phase = (4 * (group - group_start[s]) + k) * longint'(group_increment[s]);
        phase_word = phase[31:0];
        entry = nco_table[k][phase_word[29:22]];
        table_c = sext(longint'(entry[31:16]), 16);
        table_s = sext(longint'(entry[15:0]), 16);
        case (phase_word[31:30])
          2'd0: begin cos_value = table_c; sin_value = table_s; end
          2'd1: begin cos_value = -table_s; sin_value = table_c; end
          2'd2: begin cos_value = -table_c; sin_value = -table_s; end
          default: begin cos_value = table_s; sin_value = -table_c; end
        endcase
      end

      // quadrature and slope estimates
      quadrature_estimate[k][s] = rnd(15 * (x_at(position - 1) - x_at(position + 1))
                             + 3 * (x_at(position - 3) - x_at(position + 3)), 3);
      slope_estimate[k][s] = x_at(position - 2) - x_at(position + 2);

      // mixer
      z_i[k][s] = sat(rnd(x * cos_value, 11), 16);
      z_q[k][s] = sat(rnd(-(x * sin_value), 11), 16);
      qz_i[k][s] = sat(rnd(quadrature_estimate[k][s] * cos_value, 13), 16);
      qz_q[k][s] = sat(rnd(-(quadrature_estimate[k][s] * sin_value), 13), 16);
      pz_i[k][s] = sat(rnd(slope_estimate[k][s] * cos_value, 12), 16);
      pz_q[k][s] = sat(rnd(-(slope_estimate[k][s] * sin_value), 12), 16);

      // corrector
      if (group_active[s]) begin
        acc_i = bank_i[k][0] * z_i[k][s] - bank_q[k][0] * z_q[k][s];
        acc_q = bank_i[k][0] * z_q[k][s] + bank_q[k][0] * z_i[k][s];
        for (int t = 0; t < CONJ_TAPS; t++) begin
          zt_i = z_i[k][slot(group - t)];
          zt_q = z_q[k][slot(group - t)];
          acc_i = acc_i + bank_i[k][1 + t] * zt_i + bank_q[k][1 + t] * zt_q;
          acc_q = acc_q + bank_q[k][1 + t] * zt_i - bank_i[k][1 + t] * zt_q;
        end
        acc_i = acc_i + bank_i[k][SKEW_WORD] * qz_i[k][s] + bank_q[k][SKEW_WORD] * pz_i[k][s];
        acc_q = acc_q + bank_i[k][SKEW_WORD] * qz_q[k][s] + bank_q[k][SKEW_WORD] * pz_q[k][s];
        y_i[k][s] = sat(rnd(acc_i, 22), 16);
        y_q[k][s] = sat(rnd(acc_q, 22), 16);
      end else begin
        y_i[k][s] = 0;
        y_q[k][s] = 0;
      end

      // output stage
      o_i = 0;
      o_q = 0;
      if (group_valid[s]) begin
        o_i = y_i[k][s][15:0];
        o_q = zone_conj[group_zone[s]] ? 16'(sat(-y_q[k][s], 16)) : y_q[k][s][15:0];
      end
      hist_i[k][s] = o_i;
      hist_q[k][s] = o_q;
    end
  endtask

  // samples position-reach to position+reach valid, of one epoch and off the code limits
  function automatic bit window_clean(longint position, int reach, int window_epoch);
    for (longint g = (position - reach) >>> 2; g <= (position + reach) >>> 2; g++)
      if (!group_valid[slot(g)] || group_epoch[slot(g)] != window_epoch)
        return 0;
    for (longint j = position - reach; j <= position + reach; j++)
      if (raw_at(j) == -2048 || raw_at(j) == 2047)
        return 0;
    return 1;
  endfunction

  // Weight j of group p is refreshed in the groups p' of its epoch with (p' - p0) mod 3 = j,
  // each time from the common gain that holds the updates up to p' - FOLD_LAG.
  function automatic longint folded_weight(longint group, int j);
    int s;
    longint start;
    longint refresh;
    s = slot(group);
    start = group_start[s];
    refresh = group - (((group - start - j) % 3 + 3) % 3);
    if (refresh < start)
      return 0;
    return fold(gain_history[slot(refresh - FOLD_LAG)], zone_weight[group_zone[s]][j]);
  endfunction

  function automatic bit gate_is_open(longint group);
    int s;
    longint since;
    s = slot(group);
    since = group - group_start[s];
    if (group_gate_close[s] == 0)
      return 1;
    return since >= GATE_UNIT * group_gate_open[s] && since < GATE_UNIT * group_gate_close[s];
  endfunction

  // reference, error, monitor, update terms and common gain of one group
  task automatic error_group(longint group);
    int s;
    int z;
    int form;
    int distance;
    longint position;
    bit inner;
    bit outer;
    bit unsaturated;
    bit good;
    bit outside;
    bit open;
    bit wanted;
    longint weight [3];
    longint sum_i;
    longint sum_q;
    longint diff_i;
    longint diff_q;
    longint ref_i;
    longint ref_q;
    longint r_i;
    longint r_q;
    longint e_i;
    longint e_q;
    longint term_i;
    longint term_q;
    longint a;
    longint b;
    longint zt_i;
    longint zt_q;
    longint mag;
    longint gain_term;

    s = slot(group);
    z = group_zone[s];
    open = gate_is_open(group);
    for (int j = 0; j < 3; j++)
      weight[j] = folded_weight(group, j);
    gain_term = 0;
    for (int k = 0; k < 4; k++) begin
      update_valid[k][s] = 0;
      position = 4 * group + k;

      // y window m-5..m+5, and the raw samples m-8..m+8 that its q and p reach
      inner = window_clean(position, 5, group_epoch[s]);
      outer = window_clean(position, 8, group_epoch[s]);

      // taps 1, 2 and 5, each as a pair sum, j times a difference, or both
      ref_i = 0;
      ref_q = 0;
      for (int j = 0; j < 3; j++) begin
        distance = (j == 2) ? 5 : j + 1;
        form = zone_form[z][j];
        sum_i = yi_at(position - distance) + yi_at(position + distance);
        sum_q = yq_at(position - distance) + yq_at(position + distance);
        diff_i = yi_at(position + distance) - yi_at(position - distance);
        diff_q = yq_at(position + distance) - yq_at(position - distance);
        case (form)
          0: begin term_i = sum_i; term_q = sum_q; end
          1: begin term_i = -diff_q; term_q = diff_i; end
          2: begin term_i = sum_i - diff_q; term_q = sum_q + diff_i; end
          default: begin term_i = sum_i + diff_q; term_q = sum_q - diff_i; end
        endcase
        ref_i = ref_i + weight[j] * term_i;
        ref_q = ref_q + weight[j] * term_q;
      end
      r_i = sat(rnd(ref_i, 14), 16);
      r_q = sat(rnd(ref_q, 14), 16);
      e_i = y_i[k][s] - r_i;
      e_q = y_q[k][s] - r_q;

      unsaturated = 1;
      if (y_i[k][s] == -32768 || y_i[k][s] == 32767 || y_q[k][s] == -32768 || y_q[k][s] == 32767)
        unsaturated = 0;
      if (r_i != rnd(ref_i, 14) || r_q != rnd(ref_q, 14))
        unsaturated = 0;
      if (e_i != sat(e_i, 16) || e_q != sat(e_q, 16))
        unsaturated = 0;
      good = outer && unsaturated;
      outside = magnitude(e_i) > longint'(dead_zone) || magnitude(e_q) > longint'(dead_zone);
      wanted = adapt && k != int'(ref_lane) && outside;
      if (inner && !outer && unsaturated && wanted && open)
        outer_count[k]++;
      if (good && wanted && !open)
        gated_count[k]++;

      if (good) begin
        good_count[k]++;
        mag = magnitude(sat(e_i, 16)) + magnitude(sat(e_q, 16));
        monitor[k] = monitor[k] + mag;
        if (monitor[k] > 64'hFFFF_FFFF)
          monitor[k] = 64'hFFFF_FFFF;
      end

      a = e_i < 0 ? -1 : 1;
      b = e_q < 0 ? -1 : 1;

      // the reference lane adds to the common gain, though its own coefficients stay
      if (good && open && adapt && outside)
        gain_term = gain_term + a * rnd(y_i[k][s], 8) + b * rnd(y_q[k][s], 8);

      if (good && open && wanted) begin
        update_valid[k][s] = 1;
        update_epoch[k][s] = group_epoch[s];

        // gain
        term_i = a * z_i[k][s] + b * z_q[k][s];
        term_q = b * z_i[k][s] - a * z_q[k][s];
        update_i[k][s][0] = shift_magnitude(term_i, group_step[s]);
        update_q[k][s][0] = shift_magnitude(term_q, group_step[s]);

        // conjugate taps
        for (int t = 0; t < 2; t++) begin
          zt_i = z_i[k][slot(group - t)];
          zt_q = z_q[k][slot(group - t)];
          term_i = a * zt_i - b * zt_q;
          term_q = a * zt_q + b * zt_i;
          update_i[k][s][1 + t] = (t < CONJ_TAPS) ? shift_magnitude(term_i, group_step[s]) : 0;
          update_q[k][s][1 + t] = (t < CONJ_TAPS) ? shift_magnitude(term_q, group_step[s]) : 0;
        end

        // skew weights v and w
        term_i = a * qz_i[k][s] + b * qz_q[k][s];
        term_q = a * pz_i[k][s] + b * pz_q[k][s];
        update_i[k][s][SKEW_WORD] = shift_magnitude(term_i, group_step[s]);
        update_q[k][s][SKEW_WORD] = shift_magnitude(term_q, group_step[s]);
      end
    end

    // common gain
    if (shift_magnitude(gain_term, gain_step) != 0)
      gain_update_count++;
    ref_gain = sat(ref_gain + shift_magnitude(gain_term, gain_step), 24);
    gain_history[s] = ref_gain;
  endtask

  // pull toward unity gain and zero taps and weights, from the value an edge before the one
  // that this update changes
  function automatic longint leak_term(longint value, longint target);
    if (leak == 0)
      return 0;
    return shift_magnitude(value - target, leak);
  endfunction

  // updates of one group, first used by the corrector of that group plus LOOP_DELAY
  task automatic apply_updates(longint group);
    int s;
    longint pull_i;
    longint pull_q;
    longint older_i [4][4];
    longint older_q [4][4];
    bit pulled;
    s = slot(group);
    older_i = earlier_i;
    older_q = earlier_q;
    earlier_i = bank_i;
    earlier_q = bank_q;
    for (int k = 0; k < 4; k++) begin
      if (update_valid[k][s] && update_epoch[k][s] == epoch) begin
        update_count[k]++;
        pulled = 0;
        for (int c = 0; c < 4; c++)
          if (coefficient_used(c)) begin
            pull_i = leak_term(older_i[k][c], c == 0 ? UNITY : 0);
            pull_q = leak_term(older_q[k][c], 0);
            if (pull_i != 0 || pull_q != 0)
              pulled = 1;
            bank_i[k][c] = sat(bank_i[k][c] - update_i[k][s][c] - pull_i, 24);
            bank_q[k][c] = sat(bank_q[k][c] - update_q[k][s][c] - pull_q, 24);
          end
        if (pulled)
          leak_count[k]++;
      end
      update_valid[k][s] = 0;
    end
  endtask

  // configuration access
  function automatic bit coefficient_address(logic [9:0] address);
    return address >= 10'h100 && address < 10'h300;
  endfunction

  task automatic read_word(int target, logic [9:0] address, output logic [31:0] value, output logic [31:0] mask);
    int p;
    int c;
    int index;
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (target == 8) begin
      if (address == 10'h000) begin
        value = {3'b0, 5'(leak_shift), 3'b0, 5'(gain_step), 4'b0, dead_zone, 5'b0, ref_lane, adapt};
      end else if (address == 10'h001) begin
        value = {23'b0, active ? profile : 6'd0, active, active, 1'b1};
      end else if (address == 10'h002) begin
        value = {26'b0, error_flags};
      end else if (address == 10'h003) begin
        value = {24'b0, phy_control};
      end else if (address == 10'h004) begin
        value = 0;
      end else if (address == 10'h005) begin
        value = 32'(ref_gain);
      end else if (address >= 10'h008 && address < 10'h00C) begin
        value = monitor[address - 10'h008][31:0];
      end else if (address >= 10'h040 && address < 10'h080) begin
        if (address[1:0] == 2'd3)
          value = {31'b0, zone_conj[(address - 10'h040) >> 2]};
        else
          value = {14'b0, 2'(zone_form[(address - 10'h040) >> 2][address[1:0]]),
                   16'(zone_weight[(address - 10'h040) >> 2][address[1:0]])};
      end else if (address >= 10'h100 && address < 10'h180) begin
        value = address[0] ? profile_high[(address - 10'h100) >> 1] : profile_low[(address - 10'h100) >> 1];
        if (!profile_written[address - 10'h100])
          mask = 0;
      end else begin
        error_flags[4] = 1;
      end
    end else begin
      if (address < 10'h100) begin
        if (active)
          error_flags[5] = 1;
        else begin
          value = nco_table[target][address[7:0]];
          if (!nco_written[target][address[7:0]])
            mask = 0;
        end
      end else if (coefficient_address(address)) begin
        p = (address - 10'h100) >> 3;
        c = (address >> 1) & 3;
        index = 4 * p + c;
        if (active && p == int'(profile))
          value = 32'(address[0] ? bank_q[target][c] : bank_i[target][c]);
        else
          value = 32'(address[0] ? state_q[target][index] : state_i[target][index]);
      end else if (address == 10'h3F0) begin
        value = {24'b0, profile, active, 1'b1};
        if (!active)
          mask[7:2] = 0;
      end else begin
        error_flags[4] = 1;
      end
    end
  endtask

  task automatic write_lane(int lane, logic [9:0] address, logic [31:0] data);
    int p;
    int c;
    longint value;
    if (address < 10'h100) begin
      nco_table[lane][address[7:0]] = data;
      nco_written[lane][address[7:0]] = 1;
    end else if (coefficient_address(address)) begin
      p = (address - 10'h100) >> 3;
      c = (address >> 1) & 3;
      value = sext(longint'(data[23:0]), 24);
      if (address[0])
        state_q[lane][4 * p + c] = value;
      else
        state_i[lane][4 * p + c] = value;
      if (active && p == int'(profile)) begin
        if (address[0])
          bank_q[lane][c] = value;
        else
          bank_i[lane][c] = value;
      end
    end
  endtask

  task automatic write_word(int target, logic [9:0] address, logic [31:0] data);
    if (target == 8) begin
      if (address == 10'h000) begin
        adapt = data[0];
        ref_lane = data[2:1];
        dead_zone = data[11:8];
        gain_step = int'(data[20:16]);
        leak_shift = int'(data[28:24]);
      end else if (address == 10'h001 || (address >= 10'h008 && address < 10'h00C)) begin
        // read-only registers: a write has no effect
      end else if (address == 10'h002) begin
        error_flags = error_flags & ~data[5:0];
      end else if (address == 10'h003) begin
        phy_control = data[7:0];
      end else if (address == 10'h004) begin
        for (int k = 0; k < 4; k++)
          monitor[k] = 0;
      end else if (address == 10'h005) begin
        ref_gain = sext(longint'(data[23:0]), 24);
      end else if (address >= 10'h040 && address < 10'h080) begin
        if (address[1:0] == 2'd3)
          zone_conj[(address - 10'h040) >> 2] = data[0];
        else begin
          zone_weight[(address - 10'h040) >> 2][address[1:0]] = sext(longint'(data[15:0]), 16);
          zone_form[(address - 10'h040) >> 2][address[1:0]] = int'(data[17:16]);
        end
      end else if (address >= 10'h100 && address < 10'h180) begin
        if (address[0])
          profile_high[(address - 10'h100) >> 1] = data;
        else
          profile_low[(address - 10'h100) >> 1] = data;
        profile_written[address - 10'h100] = 1;
      end else begin
        error_flags[4] = 1;
      end
    end else begin
      if (address < 10'h100 && active) begin
        error_flags[5] = 1;
      end else if (address < 10'h100 || coefficient_address(address)) begin
        for (int k = 0; k < 4; k++)
          if (target == 4 || target == k)
            write_lane(k, address, data);
      end else if (address == 10'h3F0) begin
        // lane status is read-only
      end else begin
        error_flags[4] = 1;
      end
    end
  endtask

  task automatic take_header(logic [31:0] word);
    logic [3:0] opcode;
    logic [3:0] target;
    logic [9:0] address;
    logic [5:0] length;
    logic [7:0] count;
    logic [31:0] value;
    logic [31:0] mask;

    opcode = word[31:28];
    target = word[27:24];
    address = word[23:14];
    length = word[13:8];
    count = word[7:0];

    packet_opcode = opcode;
    packet_target = target;
    packet_address = address;
    packet_drop = 0;
    payload_left = int'(count);

    if (opcode != 4'd1 && opcode != 4'd2 && opcode != 4'd3) begin
      error_flags[0] = 1;
      packet_drop = 1;
    end else if (opcode != 4'd1 && count != 0) begin
      error_flags[1] = 1;
      packet_drop = 1;
    end else if (opcode == 4'd2) begin
      if (length == 0 || length > 16) begin
        error_flags[2] = 1;
      end else if (target > 4'd3 && target != 4'd8) begin
        error_flags[3] = 1;
      end else begin
        for (int i = 0; i < int'(length); i++) begin
          read_word(int'(target), address + 10'(i), value, mask);
          rbk_expect.push_back(value);
          rbk_mask.push_back(mask);
        end
      end
    end else if (opcode == 4'd3) begin
      switch_pending = 1;
      switch_group = edge_count + K_SWITCH;
      switch_stop = address[9];
      switch_profile = address[5:0];
      switch_increment = profile_low[address[5:0]];
      switch_zone = int'(profile_high[address[5:0]][3:0]);
      switch_step = int'(profile_high[address[5:0]][12:8]);
      switch_gate_open = int'(profile_high[address[5:0]][22:14]);
      switch_gate_close = int'(profile_high[address[5:0]][31:23]);
      switch_leak = leak_shift;
    end else if (target > 4'd4 && target != 4'd8) begin
      error_flags[3] = 1;
      packet_drop = 1;
    end
  endtask

  task automatic take_word(logic [31:0] word);
    if (payload_left == 0) begin
      take_header(word);
    end else begin
      if (!packet_drop)
        write_word(int'(packet_target), packet_address, word);
      packet_address = packet_address + 10'd1;
      payload_left = payload_left - 1;
    end
  endtask

  // one rising edge of clk, given what stood at the ports before it
  task automatic clock_edge(
    input logic [47:0] adc_word,
    input bit          drop_valid,
    input bit          in_reset,
    input bit          cfg_take,
    input logic [31:0] cfg_word
  );
    longint group;
    int s;

    edge_count = edge_count + 1;
    group = edge_count;

    if (in_reset) begin
      reset_assert();
      phy_word = adc_word;
      phy_valid = 0;
      return;
    end

    // The corrector of a group waits for the next group's words, which q and p need. It runs
    // before the updates and the switch of this edge, so that it sees the updates of groups
    // up to its own minus LOOP_DELAY and the old epoch's bank. The error of a group waits for
    // y of the group after next, which the window m-5..m+5 reaches.
    capture_group(group);
    correct_group(group - 1);
    apply_updates(group - LOOP_DELAY);
    if (switch_pending && switch_group == group)
      apply_switch();
    mark_epoch(group);
    error_group(group - 3);

    s = slot(group - LATENCY);
    out_valid = hist_valid[s];
    for (int k = 0; k < 4; k++) begin
      out_i[k] = hist_i[k][s];
      out_q[k] = hist_q[k][s];
    end

    phy_word = adc_word;
    phy_valid = phy_control[0] && !drop_valid;

    if (cfg_take)
      take_word(cfg_word);
  endtask

  // bench access to the expected readback
  function automatic int rbk_pending();
    return rbk_expect.size();
  endfunction

  task automatic rbk_pop(output logic [31:0] value, output logic [31:0] mask);
    value = rbk_expect.pop_front();
    mask = rbk_mask.pop_front();
  endtask

  function automatic longint active_coefficient(int lane, int c, bit quadrature);
    return quadrature ? bank_q[lane][c] : bank_i[lane][c];
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // host side: configuration packets for the registers of the adaptation
  function automatic logic [31:0] header_word(int opcode, int target, int address, int length, int count);
    return {4'(opcode), 4'(target), 10'(address), 6'(length), 8'(count)};
  endfunction

  task automatic control_packet(bit adapt_on, int lane, int zone_dead, int common_step, int leak_bits,
                                output logic [31:0] words [$]);
    words.delete();
    words.push_back(header_word(1, 8, 10'h000, 0, 1));
    words.push_back({3'b0, 5'(leak_bits), 3'b0, 5'(common_step), 4'b0, 4'(zone_dead), 5'b0, 2'(lane), adapt_on});
  endtask

  task automatic ref_gain_packet(longint gain, output logic [31:0] words [$]);
    words.delete();
    words.push_back(header_word(1, 8, 10'h005, 0, 1));
    words.push_back(32'(gain));
  endtask

  task automatic zone_packet(int zone_index, longint weight [3], int form [3], bit conjugate,
                             output logic [31:0] words [$]);
    words.delete();
    words.push_back(header_word(1, 8, 10'h040 + 4 * zone_index, 0, 4));
    for (int j = 0; j < 3; j++)
      words.push_back({14'b0, 2'(form[j]), 16'(weight[j])});
    words.push_back({31'b0, conjugate});
  endtask

  task automatic profile_packet(int index, logic [31:0] nco_increment, int zone_index, int lms_step,
                                int open_units, int close_units, output logic [31:0] words [$]);
    words.delete();
    words.push_back(header_word(1, 8, 10'h100 + 2 * index, 0, 2));
    words.push_back(nco_increment);
    words.push_back({9'(close_units), 9'(open_units), 1'b0, 5'(lms_step), 4'b0, 4'(zone_index)});
  endtask

  // The host solves real w_d for 2 sum w_d cos(d w) = 1 over the band, for the smallest largest
  // error (least squares reweighted by Lawson's rule), and turns each w_d by exp(j w0 d). The
  // forms are exact where w0 d is a multiple of 45 degrees; elsewhere the turn is rounded to one.
  function automatic void solve_zone(real nco_mhz, real band_low_mhz, real band_high_mhz,
                                     output longint weight [3], output int form [3]);
    localparam int POINTS = 401;
    real basis [POINTS][3];
    real share [POINTS];
    real normal [3][4];
    real solution [3];
    real total;
    real residual;
    real factor;
    real omega;
    real angle;
    real turn;
    int pivot;
    int eighth;
    int distance;

    for (int i = 0; i < POINTS; i++) begin
      omega = 2.0 * PI * (band_low_mhz + (band_high_mhz - band_low_mhz) * real'(i) / real'(POINTS - 1)) / 550.0;
      for (int j = 0; j < 3; j++) begin
        distance = (j == 2) ? 5 : j + 1;
        basis[i][j] = 2.0 * $cos(real'(distance) * omega);
      end
      share[i] = 1.0 / real'(POINTS);
    end
    for (int iteration = 0; iteration < 60; iteration++) begin
      for (int r = 0; r < 3; r++)
        for (int c = 0; c < 4; c++)
          normal[r][c] = 0.0;
      for (int i = 0; i < POINTS; i++)
        for (int r = 0; r < 3; r++) begin
          normal[r][3] += share[i] * basis[i][r];
          for (int c = 0; c < 3; c++)
            normal[r][c] += share[i] * basis[i][r] * basis[i][c];
        end
      for (int c = 0; c < 3; c++) begin
        pivot = c;
        for (int r = c + 1; r < 3; r++)
          if (absolute(normal[r][c]) > absolute(normal[pivot][c]))
            pivot = r;
        for (int j = 0; j < 4; j++) begin
          factor = normal[c][j];
          normal[c][j] = normal[pivot][j];
          normal[pivot][j] = factor;
        end
        for (int r = 0; r < 3; r++)
          if (r != c) begin
            factor = normal[r][c] / normal[c][c];
            for (int j = 0; j < 4; j++)
              normal[r][j] -= factor * normal[c][j];
          end
      end
      for (int j = 0; j < 3; j++)
        solution[j] = normal[j][3] / normal[j][j];
      total = 0.0;
      for (int i = 0; i < POINTS; i++) begin
        residual = -1.0;
        for (int j = 0; j < 3; j++)
          residual += basis[i][j] * solution[j];
        share[i] = share[i] * (absolute(residual) + 1.0e-15);
        total += share[i];
      end
      for (int i = 0; i < POINTS; i++)
        share[i] = share[i] / total;
    end

    // forms: 0 for a real turn, 1 for +-j, 2 and 3 for odd multiples of 45 degrees
    for (int j = 0; j < 3; j++) begin
      distance = (j == 2) ? 5 : j + 1;
      angle = 2.0 * PI * nco_mhz / 550.0 * real'(distance);
      eighth = int'($floor(angle / (PI / 4.0) + 0.5)) % 8;
      angle = PI / 4.0 * real'(eighth);
      turn = (eighth % 4 == 2) ? $sin(angle) : $cos(angle);
      case (eighth % 4)
        0: form[j] = 0;
        2: form[j] = 1;
        1: form[j] = 2;
        default: form[j] = 3;
      endcase
      weight[j] = longint'($floor(solution[j] * turn * 16384.0 + 0.5));
      if (weight[j] > 32767)
        weight[j] = 32767;
      if (weight[j] < -32768)
        weight[j] = -32768;
    end
  endfunction

  // reference response to one line at baseband angle nu (radians per sample), weights folded with gain
  function automatic real line_response(longint weight [3], int form [3], longint gain, real nu);
    real response;
    real folded;
    real even;
    real odd;
    int distance;
    response = 0.0;
    for (int j = 0; j < 3; j++) begin
      distance = (j == 2) ? 5 : j + 1;
      folded = real'(fold(gain, weight[j])) / 16384.0;
      even = 2.0 * $cos(nu * real'(distance));
      odd = 2.0 * $sin(nu * real'(distance));
      case (form[j])
        0: response += folded * even;
        1: response += -folded * odd;
        2: response += folded * (even - odd);
        default: response += folded * (even + odd);
      endcase
    end
    return response;
  endfunction

  // common gain that puts the folded reference closest to unity on a tone's line and image
  function automatic longint gain_for_tone(longint weight [3], int form [3], real nco_mhz, real tone_mhz);
    real wanted;
    real image;
    real error;
    real best_error;
    longint centre;
    longint best;
    wanted = 2.0 * PI * (tone_mhz - nco_mhz) / 550.0;
    image = -2.0 * PI * (tone_mhz + nco_mhz) / 550.0;
    centre = longint'($floor(16384.0 / line_response(weight, form, UNITY, wanted) + 0.5));
    best = centre <<< 8;
    best_error = 1.0e9;

    // only the top 16 bits reach the fold, so the search steps by 256 and the low bits stay 0
    for (longint gain = (centre - 8) <<< 8; gain <= (centre + 8) <<< 8; gain += 256) begin
      error = absolute(line_response(weight, form, gain, wanted) - 1.0);
      if (absolute(line_response(weight, form, gain, image) - 1.0) > error)
        error = absolute(line_response(weight, form, gain, image) - 1.0);
      if (error < best_error) begin
        best_error = error;
        best = gain;
      end
    end
    return best;
  endfunction

endmodule
