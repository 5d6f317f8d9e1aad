// Packs zero, one or two 144-bit codewords a cycle into one 200-bit line word a cycle.
// Buffered bits wait at the bottom of the held register, the new codewords are shifted up
// past them, and a line word leaves whenever 200 bits are present. Twenty-five codewords
// arrive in every 18 cycles, and after the first line word of a stream the buffer never
// runs dry, holding at most 400 bits. A restart empties the buffer and sends nothing, so
// every stream begins with codeword 0 at bit 0 of a line word. A cycle without a full line
// word sends the idle word, which the precoder turns into transitions.
module tx_line_gearbox
  import ifec_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic [CODEWORD_BITS-1:0] codeword0,
  input  logic [CODEWORD_BITS-1:0] codeword1,
  input  logic                     codeword0_valid,
  input  logic                     codeword1_valid,
  input  logic                     restart,

  output logic [WORD_BITS-1:0]     line_word
);

  localparam int WORD_BYTES = WORD_BITS / 8;
  localparam int CODEWORD_BYTES = CODEWORD_BITS / 8;
  localparam int HELD_BYTES = 50;
  localparam int HELD_BITS = 8 * HELD_BYTES;
  localparam int INPUT_BITS = 2 * CODEWORD_BITS;
  localparam int COMBINED_BITS = WORD_BITS + HELD_BITS;
  localparam int SHIFT_STAGES = 6;
  localparam int SELECT_SPAN = 64;
  localparam int SELECT_COPIES = (COMBINED_BITS + SELECT_SPAN - 1) / SELECT_SPAN;

  logic [5:0]               fill;
  logic [5:0]               fill_next;
  logic [6:0]               available;
  logic [5:0]               shift_select [SELECT_COPIES];
  logic                     emit;
  logic [INPUT_BITS-1:0]    input_bits;
  logic [HELD_BITS-1:0]     held;
  logic [HELD_BITS-1:0]     held_next;
  logic [COMBINED_BITS-1:0] combined;
  logic                     held_clock;

  // fill in bytes
  always_comb begin
    available = 7'(fill);
    if (codeword0_valid) begin
      available = available + 7'(CODEWORD_BYTES);
    end
    if (codeword1_valid) begin
      available = available + 7'(CODEWORD_BYTES);
    end
  end

  // A restart cycle emits nothing, so the old stream's last line word leaves at the same cycle
  // after every switch, whatever its fill was.
  assign emit = (available >= 7'(WORD_BYTES)) && !restart;

  always_comb begin
    if (restart) begin
      fill_next = '0;
    end else if (emit) begin
      fill_next = 6'(available - 7'(WORD_BYTES));
    end else begin
      fill_next = 6'(available);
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

  // The codeword registers hold stale data while idle, so they are masked before the shift.
  assign input_bits = {codeword1 & {CODEWORD_BITS{codeword1_valid}},
                       codeword0 & {CODEWORD_BITS{codeword0_valid}}};

  // codewords shifted past the held bits
  always_comb begin
    logic [COMBINED_BITS-1:0] stage;
    logic [COMBINED_BITS-1:0] moved;
    stage = COMBINED_BITS'(input_bits);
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
    end else if (emit) begin
      held_next = combined[WORD_BITS +: HELD_BITS];
    end else begin
      held_next = combined[HELD_BITS-1:0];
    end
  end

  ifec_clock_gate u_held_gate (
    .clk          (clk),
    .enable       (codeword0_valid || emit || restart),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= held_next;
  end

  // line word
  always_ff @(posedge clk) begin
    line_word <= emit ? combined[WORD_BITS-1:0] : IDLE_LINE_WORD;
  end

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
      assert (fill_next <= 6'(HELD_BYTES))
        else $error("tx_line_gearbox: fill of %0d bytes exceeds the buffer", fill_next);
    end
  end
  // synthesis translate_on

endmodule
