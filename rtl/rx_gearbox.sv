// Receive gearbox from 200-bit line words to 144-bit codewords with their symbol flags.
// The bits not yet sent are always the top ones of the previous word, so the current word
// above the previous one, shifted down by the free space in 8-bit steps, gives the next
// two codewords in the same cycle. The fill level closes its loop in one cycle, and the
// shift amount is registered from the next fill in one copy for every 64 shifter lanes.
module rx_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic [199:0] line_data,
  input  logic [99:0]  line_flag,
  input  logic         line_valid,
  output logic [143:0] codeword0,
  output logic [71:0]  codeword0_flag,
  output logic         codeword0_valid,
  output logic [143:0] codeword1,
  output logic [71:0]  codeword1_flag,
  output logic         codeword1_valid
);

  import ifec_pkg::*;

  // fill level in 8-bit steps, 0 to 136 bits
  localparam int LAST_STEP = 17;
  localparam int WORD_STEPS = WORD_BITS / 8;
  localparam int CODEWORD_STEPS = CODEWORD_BITS / 8;
  localparam int TWO_CODEWORD_STEP = 2 * CODEWORD_STEPS - WORD_STEPS;
  localparam int HELD_BITS = 8 * LAST_STEP;
  localparam int DATA_LANES = WORD_BITS + HELD_BITS;
  localparam int FLAG_LANES = DATA_LANES / 2;
  localparam int LANES_PER_COPY = 64;
  localparam int DATA_COPIES = (DATA_LANES + LANES_PER_COPY - 1) / LANES_PER_COPY;
  localparam int FLAG_COPIES = (FLAG_LANES + LANES_PER_COPY - 1) / LANES_PER_COPY;

  logic [4:0]     fill_step;
  logic [4:0]     fill_step_next;
  logic           two_codewords;
  logic [4:0]     shift [DATA_COPIES + FLAG_COPIES];
  logic [199:64]  previous_data;
  logic [99:32]   previous_flag;
  logic [287:0]   shifted_data;
  logic [143:0]   shifted_flag;

  // fill level loop
  assign two_codewords = fill_step >= 5'(TWO_CODEWORD_STEP);

  always_comb begin
    if (!line_valid) begin
      fill_step_next = 5'd0;
    end else if (two_codewords) begin
      fill_step_next = fill_step - 5'(2 * CODEWORD_STEPS - WORD_STEPS);
    end else begin
      fill_step_next = fill_step + 5'(WORD_STEPS - CODEWORD_STEPS);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_step <= 5'd0;
      for (int copy = 0; copy < DATA_COPIES + FLAG_COPIES; copy++) begin
        shift[copy] <= 5'(LAST_STEP);
      end
    end else begin
      fill_step <= fill_step_next;
      for (int copy = 0; copy < DATA_COPIES + FLAG_COPIES; copy++) begin
        shift[copy] <= 5'(LAST_STEP) - fill_step_next;
      end
    end
  end

  // top of the previous word
  always_ff @(posedge clk) begin
    previous_data <= line_data[199:64];
    previous_flag <= line_flag[99:32];
  end

  // shifter, largest shift first
  always_comb begin
    logic [DATA_LANES-1:0] lane_data;
    logic [FLAG_LANES-1:0] lane_flag;
    lane_data = {line_data, previous_data};
    lane_flag = {line_flag, previous_flag};
    for (int level = 4; level >= 0; level--) begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        if (shift[lane / LANES_PER_COPY][level]) begin
          lane_data[lane] = (lane + (8 << level) < DATA_LANES) ? lane_data[lane + (8 << level)] : 1'b0;
        end
      end
      for (int lane = 0; lane < FLAG_LANES; lane++) begin
        if (shift[DATA_COPIES + lane / LANES_PER_COPY][level]) begin
          lane_flag[lane] = (lane + (4 << level) < FLAG_LANES) ? lane_flag[lane + (4 << level)] : 1'b0;
        end
      end
    end
    shifted_data = lane_data[287:0];
    shifted_flag = lane_flag[143:0];
  end

  always_ff @(posedge clk) begin
    codeword0 <= shifted_data[143:0];
    codeword0_flag <= shifted_flag[71:0];
    codeword1 <= shifted_data[287:144];
    codeword1_flag <= shifted_flag[143:72];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      codeword0_valid <= 1'b0;
      codeword1_valid <= 1'b0;
    end else begin
      codeword0_valid <= line_valid;
      codeword1_valid <= line_valid & two_codewords;
    end
  end

endmodule
