`timescale 1ns / 1ps

module timc_model #(
  parameter int CONJ_TAPS = 1
);

  localparam int K_SWITCH = 24;
  localparam int LOOP_DELAY = 14;
  localparam int LATENCY = 12;
  localparam int RING = 64;
  localparam int SKEW_WORD = 3;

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

  // top registers
  bit          adapt;
  logic [1:0]  ref_lane;
  logic [3:0]  dead_zone;
  logic [5:0]  error_flags;
  logic [7:0]  phy_control;
  longint      zone_weight [16][3];
  bit          zone_conj [16];
  longint      monitor [4];

  // epoch
  bit          active;
  logic [5:0]  profile;
  logic [31:0] increment;
  int          zone;
  int          step;
  int          epoch;
  longint      epoch_start;

  bit          switch_pending;
  longint      switch_group;
  bit          switch_stop;
  logic [5:0]  switch_profile;
  logic [31:0] switch_increment;
  int          switch_zone;
  int          switch_step;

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

  // updates waiting for their group plus LOOP_DELAY
  bit          update_valid [4][RING];
  int          update_epoch [4][RING];
  longint      update_i [4][RING][4];
  longint      update_q [4][RING][4];

  // counters for the bench
  longint      update_count [4];
  longint      good_count [4];

  // windows held back only by raw samples beyond m-3..m+3, whose error would have updated
  longint      outer_count [4];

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
      group_start[s] = 0;
      group_increment[s] = 0;
      hist_valid[s] = 0;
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
    error_flags = 0;
    phy_control = 0;
    for (int z = 0; z < 16; z++) begin
      zone_conj[z] = 0;
      for (int j = 0; j < 3; j++)
        zone_weight[z][j] = 0;
    end
    active = 0;
    profile = 0;
    increment = 0;
    zone = 0;
    step = 0;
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
    end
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
      quadrature_estimate[k][s] = rnd(9 * (x_at(position - 1) - x_at(position + 1))
                             + (x_at(position - 3) - x_at(position + 3)), 2);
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

  // reference, error, monitor and update term of one group
  task automatic error_group(longint group);
    int s;
    int z;
    longint position;
    bit inner;
    bit outer;
    bit unsaturated;
    bit good;
    bit wanted;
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

    s = slot(group);
    z = group_zone[s];
    for (int k = 0; k < 4; k++) begin
      update_valid[k][s] = 0;
      position = 4 * group + k;

      // y window m-3..m+3, and the raw samples m-6..m+6 that its q and p reach
      inner = window_clean(position, 3, group_epoch[s]);
      outer = window_clean(position, 6, group_epoch[s]);

      ref_i = 0;
      ref_q = 0;
      for (int d = 1; d <= 3; d++) begin
        ref_i = ref_i + zone_weight[z][d - 1] * (yi_at(position - d) + yi_at(position + d));
        ref_q = ref_q + zone_weight[z][d - 1] * (yq_at(position - d) + yq_at(position + d));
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
      wanted = adapt && k != int'(ref_lane)
               && (magnitude(e_i) > longint'(dead_zone) || magnitude(e_q) > longint'(dead_zone));
      if (inner && !outer && unsaturated && wanted)
        outer_count[k]++;

      if (good) begin
        good_count[k]++;
        mag = magnitude(sat(e_i, 16)) + magnitude(sat(e_q, 16));
        monitor[k] = monitor[k] + mag;
        if (monitor[k] > 64'hFFFF_FFFF)
          monitor[k] = 64'hFFFF_FFFF;
      end

      if (good && wanted) begin
        a = e_i < 0 ? -1 : 1;
        b = e_q < 0 ? -1 : 1;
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
  endtask

  // updates of one group, first used by the corrector of that group plus LOOP_DELAY
  task automatic apply_updates(longint group);
    int s;
    s = slot(group);
    for (int k = 0; k < 4; k++) begin
      if (update_valid[k][s] && update_epoch[k][s] == epoch) begin
        update_count[k]++;
        for (int c = 0; c < 4; c++)
          if (coefficient_used(c)) begin
            bank_i[k][c] = sat(bank_i[k][c] - update_i[k][s][c], 24);
            bank_q[k][c] = sat(bank_q[k][c] - update_q[k][s][c], 24);
          end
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
        value = {20'b0, dead_zone, 5'b0, ref_lane, adapt};
      end else if (address == 10'h001) begin
        value = {23'b0, active ? profile : 6'd0, active, active, 1'b1};
      end else if (address == 10'h002) begin
        value = {26'b0, error_flags};
      end else if (address == 10'h003) begin
        value = {24'b0, phy_control};
      end else if (address == 10'h004) begin
        value = 0;
      end else if (address >= 10'h008 && address < 10'h00C) begin
        value = monitor[address - 10'h008][31:0];
      end else if (address >= 10'h040 && address < 10'h080) begin
        if (address[1:0] == 2'd3)
          value = {31'b0, zone_conj[(address - 10'h040) >> 2]};
        else
          value = 32'(sext(zone_weight[(address - 10'h040) >> 2][address[1:0]], 16));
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
      end else if (address == 10'h001 || (address >= 10'h008 && address < 10'h00C)) begin
        // read-only registers: a write has no effect
      end else if (address == 10'h002) begin
        error_flags = error_flags & ~data[5:0];
      end else if (address == 10'h003) begin
        phy_control = data[7:0];
      end else if (address == 10'h004) begin
        for (int k = 0; k < 4; k++)
          monitor[k] = 0;
      end else if (address >= 10'h040 && address < 10'h080) begin
        if (address[1:0] == 2'd3)
          zone_conj[(address - 10'h040) >> 2] = data[0];
        else
          zone_weight[(address - 10'h040) >> 2][address[1:0]] = sext(longint'(data[15:0]), 16);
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
    // up to its own minus LOOP_DELAY and the old epoch's bank.
    capture_group(group);
    correct_group(group - 1);
    apply_updates(group - LOOP_DELAY);
    if (switch_pending && switch_group == group)
      apply_switch();
    mark_epoch(group);
    error_group(group - 2);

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

endmodule
