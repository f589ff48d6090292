module timc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] sample_data,
  input  logic        sample_valid,
  input  logic        epoch_start,
  input  logic        epoch_active,
  input  logic [3:0]  epoch_zone,
  input  logic [8:0]  epoch_gate_open,
  input  logic [8:0]  epoch_gate_close,
  output logic [47:0] capture_data,
  output logic        capture_valid,
  output logic        capture_active,
  output logic        group_start,
  output logic        fold_start,
  output logic        group_gate,
  output logic [3:0]  group_zone,
  output logic [3:0]  group_clip
);

  localparam int STAGES = 10;
  // the zone weights are selected two cycles ahead of the group
  localparam int ZONE_STAGES = STAGES - 2;

  logic        capture_start;
  logic [3:0]  capture_zone;
  logic [3:0]  clip;
  logic [STAGES-1:0] start_pipe;
  logic [3:0]  zone_pipe [ZONE_STAGES];
  logic [3:0]  clip_pipe [STAGES];

  // capture register at the phy pins
  always_ff @(posedge clk) begin
    capture_data <= sample_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid  <= 1'b0;
      capture_active <= 1'b0;
      capture_start  <= 1'b0;
      capture_zone   <= 4'd0;
    end else begin
      capture_valid  <= sample_valid;
      capture_active <= epoch_active;
      capture_start  <= epoch_start;
      capture_zone   <= epoch_zone;
    end
  end

  // raw code limits
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      clip[lane] = (capture_data[12*lane +: 12] == 12'h800) || (capture_data[12*lane +: 12] == 12'h7FF);
    end
  end

  // group tags, delayed to meet the receive registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pipe <= '0;
      for (int stage = 0; stage < ZONE_STAGES; stage++) begin
        zone_pipe[stage] <= 4'd0;
      end
    end else begin
      start_pipe <= {start_pipe[STAGES-2:0], capture_start};
      zone_pipe[0] <= capture_zone;
      for (int stage = 1; stage < ZONE_STAGES; stage++) begin
        zone_pipe[stage] <= zone_pipe[stage-1];
      end
    end
  end

  // Code limits are only read together with the valid bits, which are reset, so the clip tags
  // go without reset and stay off the reset tree.
  always_ff @(posedge clk) begin
    clip_pipe[0] <= clip;
    for (int stage = 1; stage < STAGES; stage++) begin
      clip_pipe[stage] <= clip_pipe[stage-1];
    end
  end

  assign group_start = start_pipe[STAGES-1];
  assign fold_start  = start_pipe[STAGES-2];
  assign group_zone  = zone_pipe[ZONE_STAGES-1];
  assign group_clip  = clip_pipe[STAGES-1];

  // Update gate, counted in groups from the epoch's first group and held at the largest
  // count that a limit can reach. The limits are taken with the first group, since the
  // switch registers change ahead of it.
  logic [12:0] since_start;
  logic [8:0]  gate_from;
  logic [8:0]  gate_until;
  logic        gate_now;
  logic [2:0]  gate_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 13'd0;
      gate_from   <= 9'd0;
      gate_until  <= 9'd0;
    end else if (group_start) begin
      since_start <= 13'd0;
      gate_from   <= epoch_gate_open;
      gate_until  <= epoch_gate_close;
    end else if (since_start != 13'h1FFF) begin
      since_start <= since_start + 13'd1;
    end
  end

  assign gate_now = gate_until == 9'd0 || (since_start[12:4] >= gate_from && since_start[12:4] < gate_until);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gate_pipe <= 3'd0;
    else
      gate_pipe <= {gate_pipe[1:0], gate_now};
  end

  assign group_gate = gate_pipe[2];

endmodule
