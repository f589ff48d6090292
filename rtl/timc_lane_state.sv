module timc_lane_state #(
  parameter int CONJ_TAPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_enable,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic        config_part,
  input  logic [23:0] config_data,
  input  logic        prefetch_start,
  input  logic [5:0]  prefetch_profile,
  input  logic        writeback_start,
  input  logic [5:0]  writeback_profile,
  input  logic [47:0] writeback_data,
  output logic [1:0]  writeback_coefficient,
  output logic        prefetch_write,
  output logic [1:0]  prefetch_coefficient,
  output logic        prefetch_done,
  output logic [47:0] read_data,
  output logic        init_done
);

  typedef enum logic [1:0] {
    INITIALIZE,
    IDLE,
    PREFETCH,
    WRITEBACK
  } state_type;

  // Prefetch and write-back walk all four words of a profile. Words that the bank does not
  // hold (word 2 with one tap) are skipped, so the SRAM keeps what configuration wrote there.
  localparam logic [1:0] LAST_COEFFICIENT = 2'd3;
  localparam logic [3:0] BANK_WORDS = 4'b1000 | 4'((1 << (CONJ_TAPS + 1)) - 1);

  // unity gain in word 0 of every profile, the I part in bits 47:24
  localparam logic [47:0] UNITY_GAIN = 48'h400000_000000;

  state_type  state;
  logic [7:0] counter;
  logic [5:0] profile;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= INITIALIZE;
      counter <= 8'd0;
      profile <= 6'd0;
      init_done <= 1'b0;
    end
    else begin
      case (state)
        INITIALIZE: begin
          counter <= counter + 8'd1;
          if (counter == 8'hFF) begin
            state <= IDLE;
            init_done <= 1'b1;
          end
        end
        IDLE: begin
          counter <= 8'd0;
          if (prefetch_start) begin
            state <= PREFETCH;
            profile <= prefetch_profile;
          end
          else if (writeback_start) begin
            state <= WRITEBACK;
            profile <= writeback_profile;
          end
        end
        default: begin
          counter <= counter + 8'd1;
          if (counter[1:0] == LAST_COEFFICIENT)
            state <= IDLE;
        end
      endcase
    end

  // port of the state SRAM
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [47:0] memory_data;
  logic [47:0] memory_mask;
  logic [7:0]  word_address;
  logic [47:0] initial_word;
  logic        word_held;

  assign word_address = {profile, counter[1:0]};
  assign word_held = BANK_WORDS[counter[1:0]];
  assign initial_word = counter[1:0] == 2'd0 ? UNITY_GAIN : 48'd0;

  always_comb begin
    memory_enable = 1'b1;
    memory_write = 1'b1;
    memory_address = word_address;
    memory_data = writeback_data;
    memory_mask = {48{1'b1}};
    case (state)
      INITIALIZE: begin
        memory_address = counter;
        memory_data = initial_word;
      end
      PREFETCH: begin
        memory_enable = word_held;
        memory_write = 1'b0;
      end
      WRITEBACK:
        memory_enable = word_held;
      default: begin
        memory_enable = config_enable;
        memory_write = config_write;
        memory_address = config_address;
        memory_data = {config_data, config_data};
        memory_mask = config_part ? {24'd0, {24{1'b1}}} : {{24{1'b1}}, 24'd0};
      end
    endcase
  end

  timc_sram_state u_memory (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .read_enable  (memory_enable & !memory_write),
    .address      (memory_address),
    .write_data   (memory_data),
    .bit_mask     (memory_mask),
    .read_data    (read_data)
  );

  assign writeback_coefficient = counter[1:0];

  // prefetch data reaches the standby bank two cycles after its read is issued
  logic       read_issued;
  logic [1:0] read_coefficient;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_issued <= 1'b0;
      prefetch_write <= 1'b0;
    end
    else begin
      read_issued <= state == PREFETCH;
      prefetch_write <= read_issued;
    end

  always_ff @(posedge clk) begin
    read_coefficient <= counter[1:0];
    prefetch_coefficient <= read_coefficient;
  end

  assign prefetch_done = prefetch_write && prefetch_coefficient == LAST_COEFFICIENT;

endmodule
