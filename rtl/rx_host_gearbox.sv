// Receive host gearbox from 136-bit messages to 200-bit host words, one word a cycle at most.
// The residue is kept at the top of a 248-bit register, so the messages above it, shifted
// down by the free space in 8-bit steps, give the next word, and the new residue is simply
// the top 248 bits of what was received. Some cycles bring two messages, so the fill may
// pass one word. A cycle without a message ends the stream and empties the gearbox.
module rx_host_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic [135:0] message0,
  input  logic         message0_valid,
  input  logic [135:0] message1,
  input  logic         message1_valid,
  output logic [199:0] host_data,
  output logic         host_valid
);

  import ifec_pkg::*;

  // fill level in 8-bit steps, 0 to 248 bits
  localparam int LAST_STEP = 31;
  localparam int RESIDUE_BITS = 8 * LAST_STEP;
  localparam int WORD_STEPS = WORD_BITS / 8;
  localparam int MESSAGE_STEPS = MESSAGE_BITS / 8;
  localparam int SOURCE_LANES = RESIDUE_BITS + 2 * MESSAGE_BITS;
  localparam int USED_LANES = RESIDUE_BITS + WORD_BITS;
  localparam int LANES_PER_COPY = 64;
  localparam int SHIFT_COPIES = (USED_LANES + LANES_PER_COPY - 1) / LANES_PER_COPY;

  logic [4:0]              fill_step;
  logic [4:0]              fill_step_next;
  logic [1:0]              message_count;
  logic [6:0]              held_steps;
  logic                    send_word;
  logic [4:0]              shift [SHIFT_COPIES];
  logic [RESIDUE_BITS-1:0] residue;
  logic [SOURCE_LANES-1:0] received;
  logic [WORD_BITS-1:0]    shifted;

  // fill level loop
  assign message_count = {1'b0, message0_valid} + {1'b0, message1_valid};
  assign held_steps = {2'b00, fill_step} + 7'(MESSAGE_STEPS) * {5'd0, message_count};
  assign send_word = held_steps >= 7'(WORD_STEPS);

  always_comb begin
    if (message_count == 2'd0) begin
      fill_step_next = 5'd0;
    end else if (send_word) begin
      fill_step_next = 5'(held_steps - 7'(WORD_STEPS));
    end else begin
      fill_step_next = 5'(held_steps);
    end
  end

  // The message pattern from the line side keeps the fill at 248 bits or less.
  // Simulation checks only. They wait for the first reset, since the fill holds any
  // value at power-up.
  // synthesis translate_off
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (held_steps - (send_word ? 7'(WORD_STEPS) : 7'd0) <= 7'(LAST_STEP))
        else $error("rx_host_gearbox: fill overflow at step %0d", fill_step);
      assert (message0_valid || !message1_valid)
        else $error("rx_host_gearbox: message 1 without message 0");
    end
  end
  // synthesis translate_on

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_step <= 5'd0;
      for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
        shift[copy] <= 5'(LAST_STEP);
      end
      host_valid <= 1'b0;
    end else begin
      fill_step <= fill_step_next;
      for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
        shift[copy] <= 5'(LAST_STEP) - fill_step_next;
      end
      host_valid <= send_word;
    end
  end

  // shifter, largest shift first
  assign received = {message1, message0, residue};

  always_comb begin
    logic [SOURCE_LANES-1:0] lane;
    lane = received;
    for (int level = 4; level >= 0; level--) begin
      for (int index = 0; index < USED_LANES; index++) begin
        if (shift[index / LANES_PER_COPY][level]) begin
          lane[index] = lane[index + (8 << level)];
        end
      end
    end
    shifted = lane[WORD_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    host_data <= shifted;
    residue <= message1_valid ? received[SOURCE_LANES-1:SOURCE_LANES-RESIDUE_BITS]
                              : received[RESIDUE_BITS+MESSAGE_BITS-1:MESSAGE_BITS];
  end

endmodule
