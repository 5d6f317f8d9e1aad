// Line filler and stream switch in front of the transmit gearbox.
// While no valid stream runs, the gearbox takes PRBS31 filler words on a 17-of-18 cadence of
// their own, so the line keeps its transitions. The generator is seeded at every switch to
// filler and advances 200 bits only on a word that the gearbox takes, and each switch, either
// way, restarts the gearboxes so that the new stream begins at bit 0 of a line word.
module tx_filler
  import ifec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 tx_lock,

  input  logic [WORD_BITS-1:0] interleaved_word,
  input  logic                 interleaved_valid,
  input  logic                 interleaved_restart,

  output logic [WORD_BITS-1:0] word,
  output logic                 word_valid,
  output logic                 restart
);

  localparam logic [4:0] IDLE_POSITION = 5'(LINE_WORDS_PER_PERIOD - 1);

  // Each filler word continues the PRBS from the last 31 bits of the word before it.
  function automatic logic [WORD_BITS-1:0] next_filler_word(input logic [WORD_BITS-1:0] previous);
    logic [WORD_BITS+FILLER_TAP_LONG-1:0] stream;
    stream = '0;
    stream[FILLER_TAP_LONG-1:0] = previous[WORD_BITS-1 -: FILLER_TAP_LONG];
    for (int position = FILLER_TAP_LONG; position < WORD_BITS + FILLER_TAP_LONG; position++) begin
      stream[position] = stream[position - FILLER_TAP_LONG] ^ stream[position - FILLER_TAP_SHORT];
    end
    return stream[WORD_BITS+FILLER_TAP_LONG-1:FILLER_TAP_LONG];
  endfunction

  // The seed is the generator register at all ones, which stands here as the tail of a word.
  localparam logic [WORD_BITS-1:0] SEED_TAIL = {{FILLER_TAP_LONG{1'b1}}, {(WORD_BITS - FILLER_TAP_LONG){1'b0}}};
  localparam logic [WORD_BITS-1:0] FIRST_WORD = next_filler_word(SEED_TAIL);

  logic                 lock_seen;
  logic                 stream_ended;
  logic                 filling;
  logic                 filling_next;
  logic [4:0]           position;
  logic [4:0]           position_next;
  logic                 pull;
  logic                 filler_restart;
  logic [WORD_BITS-1:0] filler_word;
  logic                 filler_clock;

  // The valid stream has ended in the cycle after tx_lock falls, and filler restarts in the next.
  assign stream_ended = lock_seen & ~tx_lock;

  // filler cadence
  always_comb begin
    if (stream_ended) begin
      filling_next = 1'b1;
      position_next = IDLE_POSITION;
    end else begin
      filling_next = filling & ~interleaved_restart;
      position_next = (position == IDLE_POSITION) ? 5'd0 : position + 5'd1;
    end
  end

  // The gearboxes' bit buffers have no reset, so a core reset restarts them as a switch does,
  // also in the first cycle after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      lock_seen <= 1'b0;
      filling <= 1'b1;
      position <= IDLE_POSITION;
      pull <= 1'b0;
      filler_restart <= 1'b1;
    end else begin
      lock_seen <= tx_lock;
      filling <= filling_next;
      position <= position_next;
      pull <= filling_next && (position_next != IDLE_POSITION);
      filler_restart <= stream_ended;
    end
  end

  // filler word, seeded at each switch to filler
  ifec_clock_gate u_filler_gate (
    .clk          (clk),
    .enable       (pull | stream_ended),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (filler_clock)
  );

  always_ff @(posedge filler_clock) begin
    if (reset || stream_ended) begin
      filler_word <= FIRST_WORD;
    end else begin
      filler_word <= next_filler_word(filler_word);
    end
  end

  // Valid words are zero while not valid, so the two streams join in an OR. A filler word in the
  // restart cycle of the valid stream is not taken.
  assign word = interleaved_word | (filler_word & {WORD_BITS{pull}});
  assign word_valid = interleaved_valid | (pull & ~interleaved_restart);
  assign restart = interleaved_restart | filler_restart;

endmodule
