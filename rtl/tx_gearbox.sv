// Cuts the valid interleaved words into 136-bit BCH messages, at most two a cycle.
// Leftover bits (0 to 128, always whole bytes) wait in the held register at the bottom, and
// each new word is shifted up past them. Messages leave as soon as they are complete, which
// gives 1,1,2,1,2,... messages over the 17 words and one idle cycle of a period. The fill
// loop closes in one cycle, and the shift select is a registered copy of the next fill.
module tx_gearbox
  import ifec_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [WORD_BITS-1:0]    word,
  input  logic                    word_valid,
  input  logic                    restart,

  output logic [MESSAGE_BITS-1:0] message0,
  output logic [MESSAGE_BITS-1:0] message1,
  output logic                    message0_valid,
  output logic                    message1_valid,
  output logic                    message_restart
);

  localparam int WORD_BYTES = WORD_BITS / 8;
  localparam int MESSAGE_BYTES = MESSAGE_BITS / 8;
  localparam int HELD_BYTES = MESSAGE_BYTES - 1;
  localparam int HELD_BITS = 8 * HELD_BYTES;
  localparam int COMBINED_BITS = HELD_BITS + WORD_BITS;
  localparam int SHIFT_STAGES = 5;
  localparam int SELECT_SPAN = 64;
  localparam int SELECT_COPIES = (COMBINED_BITS + SELECT_SPAN - 1) / SELECT_SPAN;

  logic [4:0]               fill;
  logic [4:0]               fill_next;
  logic [4:0]               shift_select [SELECT_COPIES];
  logic                     two_messages;
  logic [HELD_BITS-1:0]     held;
  logic [HELD_BITS-1:0]     held_next;
  logic [COMBINED_BITS-1:0] combined;
  logic                     restart_pending;
  logic                     held_clock;
  logic                     message0_clock;
  logic                     message1_clock;

  // fill in bytes
  assign two_messages = word_valid && (fill >= 5'(2 * MESSAGE_BYTES - WORD_BYTES));

  always_comb begin
    if (restart) begin
      fill_next = '0;
    end else if (!word_valid) begin
      fill_next = fill;
    end else if (two_messages) begin
      fill_next = fill - 5'(2 * MESSAGE_BYTES - WORD_BYTES);
    end else begin
      fill_next = fill + 5'(WORD_BYTES - MESSAGE_BYTES);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        shift_select[copy] <= '0;
      end
    end else begin
      fill <= fill_next;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        shift_select[copy] <= fill_next;
      end
    end
  end

  // word shifted past the held bits
  always_comb begin
    logic [COMBINED_BITS-1:0] stage;
    logic [COMBINED_BITS-1:0] moved;
    stage = COMBINED_BITS'(word);
    for (int level = 0; level < SHIFT_STAGES; level++) begin
      moved = stage << (8 << level);
      for (int position = 0; position < COMBINED_BITS; position++) begin
        if (shift_select[position / SELECT_SPAN][level]) begin
          stage[position] = moved[position];
        end
      end
    end
    combined = stage | COMBINED_BITS'(held);
  end

  // leftover bits
  always_comb begin
    if (restart) begin
      held_next = '0;
    end else if (two_messages) begin
      held_next = HELD_BITS'(combined[COMBINED_BITS-1:2*MESSAGE_BITS]);
    end else begin
      held_next = combined[MESSAGE_BITS +: HELD_BITS];
    end
  end

  ifec_clock_gate u_held_gate (
    .clk          (clk),
    .enable       (word_valid || restart),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= held_next;
  end

  // message registers
  ifec_clock_gate u_message0_gate (
    .clk          (clk),
    .enable       (word_valid),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (message0_clock)
  );

  ifec_clock_gate u_message1_gate (
    .clk          (clk),
    .enable       (two_messages),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (message1_clock)
  );

  always_ff @(posedge message0_clock) begin
    message0 <= combined[0 +: MESSAGE_BITS];
  end

  always_ff @(posedge message1_clock) begin
    message1 <= combined[MESSAGE_BITS +: MESSAGE_BITS];
  end

  // The line gearbox sees message_restart one cycle before the first codeword of the stream.
  always_ff @(posedge clk) begin
    if (reset) begin
      message0_valid <= 1'b0;
      message1_valid <= 1'b0;
      restart_pending <= 1'b0;
      message_restart <= 1'b0;
    end else begin
      message0_valid <= word_valid;
      message1_valid <= two_messages;
      restart_pending <= restart;
      message_restart <= restart_pending;
    end
  end

endmodule
