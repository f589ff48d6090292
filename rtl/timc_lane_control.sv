module timc_lane_control #(
  parameter int CONJ_TAPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        answer_valid,
  output logic [31:0] answer_data,
  input  logic        apply,
  output logic        next_stop,
  output logic        increment_write,
  input  logic        nco_running,
  output logic        table_enable,
  input  logic [31:0] table_word,
  input  logic        init_done,
  output logic        state_enable,
  input  logic [47:0] state_word,
  output logic        prefetch_start,
  input  logic        prefetch_done,
  output logic        writeback_start,
  output logic [5:0]  writeback_profile,
  output logic        bank_write,
  input  logic [23:0] bank_word,
  output logic        swap,
  output logic        update_allowed,
  output logic [4:0]  step,
  output logic [4:0]  leak_shift,
  output logic        epoch_start
);

  localparam logic [9:0] NEXT_INCREMENT = 10'h300;
  localparam logic [9:0] NEXT_CONTROL = 10'h301;
  localparam logic [9:0] LANE_STATUS = 10'h3F0;

  // state words held in the banks, one bit each: g, the taps and {v, w} in word 3
  localparam logic [3:0] BANK_COEFFICIENTS = 4'b1000 | 4'((1 << (CONJ_TAPS + 1)) - 1);

  logic       profile_active;
  logic [5:0] active_profile;

  // address decode
  logic       table_select;
  logic       state_select;
  logic [5:0] address_profile;
  logic [1:0] address_coefficient;
  logic       bank_hit;

  assign table_select = request_address[9:8] == 2'b00;
  assign state_select = request_address[9:8] == 2'b01 || request_address[9:8] == 2'b10;
  assign address_profile = {request_address[9], request_address[7:3]};
  assign address_coefficient = request_address[2:1];
  assign bank_hit = profile_active && address_profile == active_profile && BANK_COEFFICIENTS[address_coefficient];

  // The table is refused while the NCO reads it. Words of the active profile are served by
  // the active bank, and a write goes to the SRAM as well so that the two never differ.
  logic table_read;
  logic state_read;
  logic next_control_write;
  logic prefetch_needed;

  assign table_enable = request && table_select && !nco_running;
  assign table_read = table_enable && !request_write;
  assign state_enable = request && state_select && (request_write || !bank_hit);
  assign state_read = state_enable && !request_write;
  assign bank_write = request && state_select && request_write && bank_hit;
  assign increment_write = request && request_write && request_address == NEXT_INCREMENT;
  assign next_control_write = request && request_write && request_address == NEXT_CONTROL;
  assign prefetch_needed = !request_data[16] && !(profile_active && request_data[5:0] == active_profile);
  assign prefetch_start = next_control_write && prefetch_needed;

  // answers in the next cycle, except SRAM reads and prefetching switches
  logic        immediate_answer;
  logic [31:0] immediate_data;
  logic        bank_read;
  logic        status_read;

  assign immediate_answer = request && !table_read && !state_read && !prefetch_start;
  assign bank_read = !request_write && state_select && bank_hit;
  assign status_read = !request_write && request_address == LANE_STATUS;
  assign immediate_data = bank_read ? {{8{bank_word[23]}}, bank_word} : status_read ? {24'd0, active_profile, profile_active, init_done} : 32'd0;

  // SRAM reads answer once the word is captured at the macro pins
  logic read_issued;
  logic read_captured;
  logic read_from_table;
  logic read_table_captured;
  logic read_part;
  logic read_part_captured;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_captured <= 1'b0;
    end
    else begin
      read_issued <= table_read || state_read;
      read_captured <= read_issued;
    end

  always_ff @(posedge clk) begin
    read_from_table <= table_read;
    read_table_captured <= read_from_table;
    read_part <= request_address[0];
    read_part_captured <= read_part;
  end

  logic [23:0] state_part;
  logic [31:0] memory_answer;

  assign state_part = read_part_captured ? state_word[23:0] : state_word[47:24];
  assign memory_answer = !read_captured ? 32'd0 : read_table_captured ? table_word : {{8{state_part[23]}}, state_part};

  assign answer_valid = immediate_answer || read_captured || prefetch_done;
  assign answer_data = immediate_answer ? immediate_data : memory_answer;

  // next epoch, written by the switch sequence
  logic       control_clock;
  logic [5:0] next_profile;
  logic [4:0] next_step;
  logic [4:0] next_leak;

  timc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (next_control_write),
    .test_enable (test_mode),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n)
    if (!rst_n) begin
      next_profile <= 6'd0;
      next_step <= 5'd0;
      next_leak <= 5'd0;
      next_stop <= 1'b1;
    end
    else begin
      next_profile <= request_data[5:0];
      next_step <= request_data[12:8];
      next_leak <= request_data[24:20];
      next_stop <= request_data[16];
    end

  // The banks change six cycles after the announcement, when the corrector reads the
  // coefficients for the first group of the new epoch.
  logic [5:1] apply_delay;
  logic       switch_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      apply_delay <= 5'd0;
    else
      apply_delay <= {apply_delay[4:1], apply};

  assign switch_now = apply_delay[5];
  assign epoch_start = switch_now;

  // bank swap, write-back and epoch state
  logic same_profile;
  logic entering;
  logic leaving;

  assign same_profile = profile_active && next_profile == active_profile;
  assign entering = !next_stop && !same_profile;
  assign leaving = profile_active && (next_stop || next_profile != active_profile);
  assign swap = switch_now && (entering || leaving);
  assign writeback_start = switch_now && leaving;
  assign writeback_profile = active_profile;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      profile_active <= 1'b0;
      active_profile <= 6'd0;
      step <= 5'd0;
      leak_shift <= 5'd0;
    end
    else if (switch_now) begin
      profile_active <= !next_stop;
      active_profile <= next_stop ? 6'd0 : next_profile;
      step <= next_step;
      leak_shift <= next_leak;
    end

  // Updates of the old epoch that are still in flight land in the 14 cycles after the swap,
  // so they are dropped.
  logic [3:0] discard_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      discard_count <= 4'd0;
    else if (switch_now)
      discard_count <= 4'd14;
    else if (discard_count != 4'd0)
      discard_count <= discard_count - 4'd1;

  assign update_allowed = profile_active && discard_count == 4'd0;

endmodule
