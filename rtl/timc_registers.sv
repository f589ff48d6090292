module timc_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [9:0]   access_address,
  input  logic         write_enable,
  input  logic         read_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  read_data,
  output logic         mapped,
  input  logic [5:0]   error_set,
  input  logic         lanes_initialized,
  input  logic         epoch_active,
  input  logic [5:0]   epoch_profile,
  input  logic [127:0] monitor,
  input  logic [23:0]  gain,
  input  logic [3:0]   zone_select,
  output logic [47:0]  zone_weights,
  output logic [5:0]   zone_forms,
  output logic         zone_conjugate,
  output logic         adapt,
  output logic [1:0]   reference_lane,
  output logic [3:0]   dead_zone,
  output logic [4:0]   gain_step,
  output logic [4:0]   leak_shift,
  output logic         gain_write,
  output logic [7:0]   phy_control,
  output logic         monitor_clear
);

  localparam logic [9:0] ADDRESS_CONTROL     = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h001;
  localparam logic [9:0] ADDRESS_ERROR       = 10'h002;
  localparam logic [9:0] ADDRESS_PHY_CONTROL = 10'h003;
  localparam logic [9:0] ADDRESS_MON_CLEAR   = 10'h004;
  localparam logic [9:0] ADDRESS_REF_GAIN    = 10'h005;

  logic [5:0]  error_flags;
  logic        zone_access;
  logic        monitor_access;
  logic [3:0]  zone_index;
  logic [1:0]  zone_word;
  logic [17:0] weight_1 [16];
  logic [17:0] weight_2 [16];
  logic [17:0] weight_3 [16];
  logic [15:0] conjugate;
  logic [3:0]  zone_selected;
  logic [53:0] zone_words;
  logic        zone_borrowed;
  logic        read_pending;
  logic [9:0]  read_address;
  logic        read_zone;
  logic [17:0] read_zone_word;

  assign zone_access    = access_address[9:6] == 4'h1;
  assign monitor_access = access_address[9:2] == 8'h02;
  assign zone_index     = access_address[5:2];
  assign zone_word      = access_address[1:0];

  always_comb begin
    mapped = zone_access || monitor_access || (access_address <= ADDRESS_REF_GAIN);
  end

  // control, phy control and error flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt          <= 1'b1;
      reference_lane <= 2'd0;
      dead_zone      <= 4'd3;
      gain_step      <= 5'd0;
      leak_shift     <= 5'd21;
      phy_control    <= 8'd0;
      error_flags    <= 6'd0;
      monitor_clear  <= 1'b0;
    end else begin
      monitor_clear <= write_enable && access_address == ADDRESS_MON_CLEAR;
      if (write_enable && access_address == ADDRESS_CONTROL) begin
        adapt          <= write_data[0];
        reference_lane <= write_data[2:1];
        dead_zone      <= write_data[11:8];
        gain_step      <= write_data[20:16];
        leak_shift     <= write_data[28:24];
      end
      if (write_enable && access_address == ADDRESS_PHY_CONTROL)
        phy_control <= write_data[7:0];
      if (write_enable && access_address == ADDRESS_ERROR)
        error_flags <= (error_flags & ~write_data[5:0]) | error_set;
      else
        error_flags <= error_flags | error_set;
    end
  end

  assign gain_write = write_enable && access_address == ADDRESS_REF_GAIN;

  // zone weights and forms, one clock gate per word
  for (genvar zone = 0; zone < 16; zone++) begin : g_zone
    for (genvar word = 0; word < 3; word++) begin : g_word
      logic        word_enable;
      logic        word_clock;
      logic [17:0] weight;

      assign word_enable = write_enable && zone_access && zone_index == 4'(zone) && zone_word == 2'(word);

      timc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (test_mode),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n)
          weight <= 18'd0;
        else
          weight <= write_data[17:0];
      end
    end

    assign weight_1[zone] = g_word[0].weight;
    assign weight_2[zone] = g_word[1].weight;
    assign weight_3[zone] = g_word[2].weight;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      conjugate <= 16'd0;
    else if (write_enable && zone_access && zone_word == 2'd3)
      conjugate[zone_index] <= write_data[0];
  end

  // Reads are answered two cycles after the request, from registered addresses only, so that
  // the decoder's word logic stays out of the weight and answer paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_address <= access_address;
  end

  assign read_zone = read_address[9:6] == 4'h1;

  // A zone read borrows the weight mux for one cycle, and the weight register holds meanwhile.
  // The group zone cannot change then, because the decoder takes no word while a switch
  // applies, so the fold still sees the weights of the group's zone.
  assign zone_borrowed = read_pending && read_zone;
  assign zone_selected = zone_borrowed ? read_address[5:2] : zone_select;
  assign zone_words    = {weight_3[zone_selected], weight_2[zone_selected], weight_1[zone_selected]};

  always_ff @(posedge clk) begin
    if (!zone_borrowed) begin
      zone_weights   <= {zone_words[51:36], zone_words[33:18], zone_words[15:0]};
      zone_forms     <= {zone_words[53:52], zone_words[35:34], zone_words[17:16]};
      zone_conjugate <= conjugate[zone_selected];
    end
  end

  always_ff @(posedge clk) begin
    if (zone_borrowed) begin
      case (read_address[1:0])
        2'd0:    read_zone_word <= zone_words[17:0];
        2'd1:    read_zone_word <= zone_words[35:18];
        2'd2:    read_zone_word <= zone_words[53:36];
        default: read_zone_word <= {17'd0, conjugate[zone_selected]};
      endcase
    end
  end

  // read mux
  always_comb begin
    read_data = 32'd0;
    if (read_zone) begin
      read_data = {14'd0, read_zone_word};
    end else if (read_address[9:2] == 8'h02) begin
      read_data = monitor[32*read_address[1:0] +: 32];
    end else begin
      case (read_address)
        ADDRESS_CONTROL:     read_data = {3'd0, leak_shift, 3'd0, gain_step, 4'd0, dead_zone, 5'd0, reference_lane, adapt};
        ADDRESS_STATUS:      read_data = {23'd0, epoch_profile, epoch_active, epoch_active, lanes_initialized};
        ADDRESS_ERROR:       read_data = {26'd0, error_flags};
        ADDRESS_PHY_CONTROL: read_data = {24'd0, phy_control};
        ADDRESS_REF_GAIN:    read_data = {{8{gain[23]}}, gain};
        default:             read_data = 32'd0;
      endcase
    end
  end

endmodule
