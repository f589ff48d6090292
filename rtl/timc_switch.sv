module timc_switch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic [5:0]  profile,
  input  logic [31:0] table_increment,
  input  logic [3:0]  table_zone,
  input  logic [4:0]  table_step,
  input  logic [8:0]  table_gate_open,
  input  logic [8:0]  table_gate_close,
  input  logic [4:0]  leak_shift,
  input  logic        bus_done,
  output logic        bus_start,
  output logic [9:0]  bus_address,
  output logic [31:0] bus_data,
  output logic        busy,
  output logic        prf_apply,
  output logic        epoch_active,
  output logic        epoch_start,
  output logic [3:0]  epoch_zone,
  output logic [5:0]  epoch_profile,
  output logic [8:0]  epoch_gate_open,
  output logic [8:0]  epoch_gate_close
);

  localparam logic [9:0] ADDRESS_NEXT_INCREMENT = 10'h300;
  localparam logic [9:0] ADDRESS_NEXT_CONTROL   = 10'h301;

  // edges counted from the header edge h
  localparam logic [5:0] TABLE_READY = 6'd3;
  localparam logic [5:0] ANNOUNCE    = 6'd20;
  localparam logic [5:0] APPLY       = 6'd22;
  localparam logic [5:0] LAST        = 6'd37;

  logic [5:0] count;
  logic       next_stop;
  logic [5:0] next_profile;
  logic [3:0] next_zone;
  logic [4:0] next_step;
  logic [4:0] next_leak;
  logic [8:0] next_gate_open;
  logic [8:0] next_gate_close;
  logic       increment_sent;

  assign busy = count != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 6'd0;
    else if (start)
      count <= 6'd1;
    else if (count == LAST)
      count <= 6'd0;
    else if (busy)
      count <= count + 6'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_stop       <= 1'b0;
      next_profile    <= 6'd0;
      next_zone       <= 4'd0;
      next_step       <= 5'd0;
      next_leak       <= 5'd0;
      next_gate_open  <= 9'd0;
      next_gate_close <= 9'd0;
    end else if (start) begin
      next_stop    <= stop;
      next_profile <= stop ? 6'd0 : profile;
    end else if (count == TABLE_READY) begin
      next_zone       <= next_stop ? 4'd0 : table_zone;
      next_step       <= next_stop ? 5'd0 : table_step;
      next_leak       <= next_stop ? 5'd0 : leak_shift;
      next_gate_open  <= next_stop ? 9'd0 : table_gate_open;
      next_gate_close <= next_stop ? 9'd0 : table_gate_close;
    end
  end

  // NEXT_INCREMENT once the table word is in, NEXT_CONTROL after its ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      increment_sent <= 1'b0;
    else if (count == TABLE_READY)
      increment_sent <= 1'b1;
    else if (bus_done)
      increment_sent <= 1'b0;
  end

  always_comb begin
    bus_start   = 1'b0;
    bus_address = ADDRESS_NEXT_INCREMENT;
    bus_data    = next_stop ? 32'd0 : table_increment;
    if (count == TABLE_READY) begin
      bus_start = 1'b1;
    end else if (increment_sent && bus_done) begin
      bus_start   = 1'b1;
      bus_address = ADDRESS_NEXT_CONTROL;
      bus_data    = {7'd0, next_leak, 3'd0, next_stop, 3'd0, next_step, 2'd0, next_profile};
    end
  end

  // announcement and epoch change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prf_apply        <= 1'b0;
      epoch_start      <= 1'b0;
      epoch_active     <= 1'b0;
      epoch_zone       <= 4'd0;
      epoch_profile    <= 6'd0;
      epoch_gate_open  <= 9'd0;
      epoch_gate_close <= 9'd0;
    end else begin
      prf_apply   <= count == ANNOUNCE;
      epoch_start <= count == APPLY;
      if (count == APPLY) begin
        epoch_active     <= !next_stop;
        epoch_zone       <= next_zone;
        epoch_profile    <= next_profile;
        epoch_gate_open  <= next_gate_open;
        epoch_gate_close <= next_gate_close;
      end
    end
  end

endmodule
