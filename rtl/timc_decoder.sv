module timc_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        lanes_initialized,
  input  logic        running,
  output logic        switch_start,
  output logic        switch_stop,
  output logic [5:0]  switch_profile,
  input  logic        switch_busy,
  output logic        bus_start,
  output logic [3:0]  bus_lanes,
  output logic        bus_write,
  output logic [9:0]  bus_address,
  output logic [31:0] bus_data,
  input  logic        bus_done,
  input  logic        bus_idle,
  input  logic [31:0] bus_answer,
  output logic [9:0]  register_address,
  output logic        register_write,
  output logic        register_read,
  output logic [31:0] register_data,
  input  logic [31:0] register_read_data,
  input  logic        register_mapped,
  output logic        table_enable,
  output logic        table_write,
  output logic        table_read,
  output logic [5:0]  table_address,
  output logic [63:0] table_write_data,
  output logic [63:0] table_mask,
  input  logic [63:0] table_data,
  output logic        push,
  output logic [31:0] push_data,
  input  logic        buffer_empty,
  output logic [5:0]  error_set
);

  typedef enum logic [2:0] {
    HEADER,
    DROP,
    WRITE,
    READ,
    SWITCH
  } decoder_state_t;

  localparam logic [3:0] OPCODE_WRITE  = 4'd1;
  localparam logic [3:0] OPCODE_READ   = 4'd2;
  localparam logic [3:0] OPCODE_SWITCH = 4'd3;
  localparam logic [3:0] TARGET_ALL    = 4'd4;
  localparam logic [3:0] TARGET_TOP    = 4'd8;

  localparam int UNKNOWN_OPCODE = 0;
  localparam int BAD_COUNT      = 1;
  localparam int BAD_LENGTH     = 2;
  localparam int BAD_TARGET     = 3;
  localparam int BAD_ADDRESS    = 4;
  localparam int NCO_RUNNING    = 5;

  logic [31:0]    word;
  logic           word_valid;
  logic           ready_seen;
  logic           taken;

  decoder_state_t state;
  decoder_state_t next_state;
  logic [7:0]     remaining;
  logic [7:0]     next_remaining;
  logic [4:0]     read_remaining;
  logic [4:0]     next_read_remaining;
  logic [9:0]     address;
  logic [9:0]     next_address;
  logic [3:0]     target;
  logic [3:0]     next_target;
  logic           lane_wait;
  logic           next_lane_wait;
  logic [1:0]     table_wait;
  logic [1:0]     next_table_wait;
  logic [1:0]     register_wait;
  logic [1:0]     next_register_wait;
  logic           answer_wanted;
  logic           next_answer_wanted;
  logic           table_high;
  logic           next_table_high;
  logic           pending;
  logic           next_pending;
  logic           next_ready;
  logic           read_started;
  logic           next_read_started;

  logic [3:0]     opcode;
  logic [3:0]     header_target;
  logic [9:0]     header_address;
  logic [5:0]     header_length;
  logic [7:0]     header_count;

  logic           word_start;
  logic           word_is_write;
  logic           word_finished;
  logic           operation_done;
  logic           table_request;
  logic           table_request_write;
  logic           table_request_read;
  logic [5:0]     table_request_address;
  logic           table_request_high;

  // input registers at the pins
  always_ff @(posedge clk) begin
    word <= cfg_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      word_valid <= cfg_valid;
      ready_seen <= cfg_ready;
    end
  end

  assign taken = word_valid & ready_seen;

  assign opcode         = word[31:28];
  assign header_target  = word[27:24];
  assign header_address = word[23:14];
  assign header_length  = word[13:8];
  assign header_count   = word[7:0];

  assign pending          = lane_wait || table_wait != 2'd0 || register_wait != 2'd0;
  assign register_address = address;
  assign register_data    = word;
  assign bus_address      = address;
  assign bus_data         = word;
  assign bus_write        = word_is_write;
  assign bus_lanes        = (target == TARGET_ALL) ? 4'hF : 4'b0001 << target[1:0];
  assign switch_stop      = header_address[9];
  assign switch_profile   = header_address[5:0];

  always_comb begin
    next_state          = state;
    next_remaining      = remaining;
    next_read_remaining = read_remaining;
    next_address        = address;
    next_target         = target;
    next_lane_wait      = lane_wait;
    next_table_wait     = (table_wait == 2'd0) ? 2'd0 : table_wait + 2'd1;
    next_register_wait  = (register_wait == 2'd2) ? 2'd0 : register_wait + {1'b0, register_wait != 2'd0};
    next_answer_wanted  = answer_wanted;
    next_table_high     = table_high;
    next_read_started   = read_started;
    switch_start        = 1'b0;
    bus_start           = 1'b0;
    register_write      = 1'b0;
    register_read       = 1'b0;
    push                = 1'b0;
    push_data           = 32'd0;
    error_set           = 6'd0;
    word_start          = 1'b0;
    word_is_write       = 1'b0;
    word_finished       = 1'b0;
    operation_done      = 1'b0;
    table_request         = 1'b0;
    table_request_write   = 1'b0;
    table_request_read    = 1'b0;
    table_request_address = header_address[5:0];
    table_request_high    = 1'b0;

    // pending lane or table access
    if (lane_wait && bus_done) begin
      operation_done = 1'b1;
      next_lane_wait = 1'b0;
      if (answer_wanted) begin
        push      = 1'b1;
        push_data = bus_answer;
      end
    end
    if (table_wait == 2'd3) begin
      operation_done = 1'b1;
      push           = 1'b1;
      push_data      = table_high ? table_data[63:32] : table_data[31:0];
    end
    if (register_wait == 2'd2) begin
      operation_done = 1'b1;
      push           = 1'b1;
      push_data      = register_read_data;
    end

    case (state)
      HEADER: begin
        if (taken) begin
          next_address = header_address;
          next_target  = header_target;
          next_read_started = 1'b0;
          if (opcode != OPCODE_WRITE && opcode != OPCODE_READ && opcode != OPCODE_SWITCH) begin
            error_set[UNKNOWN_OPCODE] = 1'b1;
            next_remaining = header_count;
            if (header_count != 8'd0)
              next_state = DROP;
          end else if (opcode != OPCODE_WRITE && header_count != 8'd0) begin
            error_set[BAD_COUNT] = 1'b1;
            next_remaining = header_count;
            next_state = DROP;
          end else if (opcode == OPCODE_WRITE) begin
            next_remaining = header_count;
            if (header_target > TARGET_ALL && header_target != TARGET_TOP) begin
              error_set[BAD_TARGET] = 1'b1;
              if (header_count != 8'd0)
                next_state = DROP;
            end else if (header_count != 8'd0) begin
              next_state = WRITE;
            end
          end else if (opcode == OPCODE_READ) begin
            next_read_remaining = header_length[4:0];
            if (header_length == 6'd0 || header_length > 6'd16)
              error_set[BAD_LENGTH] = 1'b1;
            else if (header_target >= TARGET_ALL && header_target != TARGET_TOP)
              error_set[BAD_TARGET] = 1'b1;
            else
              next_state = READ;
          end else begin
            switch_start       = 1'b1;
            table_request      = 1'b1;
            table_request_read = 1'b1;
            next_state         = SWITCH;
          end
        end
      end

      DROP: begin
        if (taken) begin
          next_remaining = remaining - 8'd1;
          if (remaining == 8'd1)
            next_state = HEADER;
        end
      end

      WRITE: begin
        if (operation_done && remaining == 8'd0)
          next_state = HEADER;
        if (taken) begin
          word_start     = 1'b1;
          word_is_write  = 1'b1;
          next_remaining = remaining - 8'd1;
          next_address   = address + 10'd1;
        end
      end

      READ: begin
        if (operation_done && read_remaining == 5'd0)
          next_state = HEADER;
        // the whole answer must fit, so a read starts only into an empty buffer
        if (!pending && read_remaining != 5'd0 && (read_started || buffer_empty)) begin
          word_start          = 1'b1;
          next_read_started   = 1'b1;
          next_read_remaining = read_remaining - 5'd1;
          next_address        = address + 10'd1;
        end
      end

      default: begin
        if (!switch_busy && bus_idle)
          next_state = HEADER;
      end
    endcase

    // one word at address, checked word by word
    if (word_start) begin
      word_finished = 1'b1;
      if (target == TARGET_TOP) begin
        if (address[9:7] == 3'b010) begin
          table_request         = 1'b1;
          table_request_address = address[6:1];
          table_request_high    = address[0];
          if (word_is_write) begin
            table_request_write = 1'b1;
          end else begin
            table_request_read = 1'b1;
            next_table_wait    = 2'd1;
            next_table_high    = address[0];
            word_finished      = 1'b0;
          end
        end else if (register_mapped) begin
          if (word_is_write) begin
            register_write = 1'b1;
          end else begin
            register_read      = 1'b1;
            next_register_wait = 2'd1;
            word_finished      = 1'b0;
          end
        end else begin
          error_set[BAD_ADDRESS] = 1'b1;
          push = !word_is_write;
        end
      end else begin
        if (address[9:8] == 2'd0 && running) begin
          error_set[NCO_RUNNING] = 1'b1;
          push = !word_is_write;
        end else if (address[9:8] != 2'd3 || (address == 10'h3F0 && !word_is_write)) begin
          bus_start          = 1'b1;
          next_lane_wait     = 1'b1;
          next_answer_wanted = !word_is_write;
          word_finished      = 1'b0;
        end else if (address != 10'h3F0) begin
          error_set[BAD_ADDRESS] = 1'b1;
          push = !word_is_write;
        end
      end
      if (word_finished && state == WRITE && remaining == 8'd1)
        next_state = HEADER;
      if (word_finished && state == READ && read_remaining == 5'd1)
        next_state = HEADER;
    end
  end

  // the word on the pins is unknown when ready rises, so ready is never high two cycles running
  assign next_pending = next_lane_wait || next_table_wait != 2'd0 || next_register_wait != 2'd0;

  always_comb begin
    next_ready = 1'b0;
    if (!cfg_ready && lanes_initialized && !next_pending) begin
      case (next_state)
        HEADER:  next_ready = !push && !switch_start;
        DROP:    next_ready = 1'b1;
        WRITE:   next_ready = 1'b1;
        default: next_ready = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= HEADER;
      remaining      <= 8'd0;
      read_remaining <= 5'd0;
      target         <= 4'd0;
      lane_wait      <= 1'b0;
      table_wait     <= 2'd0;
      register_wait  <= 2'd0;
      answer_wanted  <= 1'b0;
      table_high     <= 1'b0;
      read_started   <= 1'b0;
      cfg_ready      <= 1'b0;
    end else begin
      state          <= next_state;
      remaining      <= next_remaining;
      read_remaining <= next_read_remaining;
      target         <= next_target;
      lane_wait      <= next_lane_wait;
      table_wait     <= next_table_wait;
      register_wait  <= next_register_wait;
      answer_wanted  <= next_answer_wanted;
      table_high     <= next_table_high;
      read_started   <= next_read_started;
      cfg_ready      <= next_ready;
    end
  end

  always_ff @(posedge clk) begin
    address <= next_address;
  end

  // profile table requests, registered next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write  <= 1'b0;
      table_read   <= 1'b0;
    end else begin
      table_enable <= table_request;
      table_write  <= table_request_write;
      table_read   <= table_request_read;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      table_address    <= table_request_address;
      table_write_data <= {word, word};
      table_mask       <= table_request_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

endmodule
