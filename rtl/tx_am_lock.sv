// Read stage of the TX FIFO and transmit marker lock.
// The FIFO is read on 17 of every 18 cycles, and in the idle one as well when the FIFO asks
// for a trim. Each take shifts the new raw word together with the previous one by the
// current symbol offset into an aligned word. The next cycle compares that word with the
// marker and runs search, confirm and lock, slipping the offset by one symbol after a marker
// period without a match. Words leave zeroed and not valid unless the lock holds, and the
// first valid word is the marker whose match gave lock. A lock whose match falls in the idle
// cycle takes effect one cycle later, together with word 1, so the stream keeps its cycle rule.
module tx_am_lock
  import ifec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 tx_enable,

  input  logic [WORD_BITS-1:0] fifo_read_word,
  input  logic                 fifo_read_started,
  input  logic                 fifo_running,
  input  logic                 fifo_read_trim,
  output logic                 fifo_read_take,
  output logic                 fifo_read_idle,

  output logic [WORD_BITS-1:0] lock_word,
  output logic                 lock_word_valid,
  output logic                 lock_word_valid_next,
  output logic                 lock_frame_start,
  output logic                 lock_tracking,
  output logic                 tx_lock
);

  localparam int IDLE_POSITION = LINE_WORDS_PER_PERIOD - 1;
  localparam int LAST_MARKER_POSITION = TX_MARKER_PERIOD - 1;
  localparam int PAIR_BITS = 2 * WORD_BITS;
  localparam int SHIFT_STAGES = 7;
  localparam int SELECT_SPAN = 64;
  localparam int SELECT_COPIES = (PAIR_BITS + SELECT_SPAN - 1) / SELECT_SPAN;

  // A shift of 100 symbols stands for offset 0: the aligned word is then the new raw word
  // itself, so no offset waits for a raw word beyond the one that completes it.
  localparam logic [6:0] OFFSET_ZERO_SHIFT = 7'(SYMBOLS);

  typedef enum logic [1:0] {
    SEARCH,
    CONFIRM,
    LOCKED
  } lock_state_t;

  lock_state_t lock_state;
  lock_state_t lock_state_next;

  logic [4:0] period_position;
  logic [4:0] period_position_next;
  logic       held_primed;
  logic [6:0] shift_symbols;
  logic [6:0] shift_symbols_next;
  logic [6:0] shift_select [SELECT_COPIES];
  logic       offset_changing;

  logic [WORD_BITS-1:0] held_raw;
  logic [WORD_BITS-1:0] aligned_word;
  logic [WORD_BITS-1:0] shifted_word;
  logic                 aligned_present;
  logic                 read_clock;

  logic [9:0] marker_position;
  logic [9:0] marker_position_next;
  logic [9:0] marker_position_step;
  logic [1:0] good_markers;
  logic [1:0] good_markers_next;
  logic [1:0] bad_markers;
  logic [1:0] bad_markers_next;
  logic       compare_enable;
  logic       marker_match;
  logic       at_marker;
  logic       last_position;
  logic       realign;
  logic       slip;
  logic       word_valid;
  logic       frame_start;
  logic       lock_pending;
  logic       lock_pending_next;

  // read schedule
  assign fifo_read_idle = fifo_read_started && (period_position == 5'(IDLE_POSITION));
  assign fifo_read_take = fifo_read_started && ((period_position != 5'(IDLE_POSITION)) || fifo_read_trim);

  // The marker has already been taken when its match is seen, so the period restarts from
  // it: word 1 is taken in this cycle unless it is idle. Trim takes shift the words against
  // the schedule, so every match in search and confirm realigns, which without a trim changes
  // nothing after the first.
  always_comb begin
    if (!fifo_read_started) begin
      period_position_next = '0;
    end else if (realign) begin
      period_position_next = fifo_read_take ? 5'd2 : 5'd1;
    end else if (period_position == 5'(IDLE_POSITION)) begin
      period_position_next = '0;
    end else begin
      period_position_next = period_position + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      period_position <= '0;
    end else begin
      period_position <= period_position_next;
    end
  end

  // symbol offset
  always_comb begin
    if (!tx_enable) begin
      shift_symbols_next = OFFSET_ZERO_SHIFT;
    end else if (slip) begin
      shift_symbols_next = (shift_symbols == OFFSET_ZERO_SHIFT) ? 7'd1 : shift_symbols + 7'd1;
    end else begin
      shift_symbols_next = shift_symbols;
    end
  end

  assign offset_changing = shift_symbols_next != shift_symbols;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_symbols <= OFFSET_ZERO_SHIFT;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        shift_select[copy] <= OFFSET_ZERO_SHIFT;
      end
    end else begin
      shift_symbols <= shift_symbols_next;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        shift_select[copy] <= shift_symbols_next;
      end
    end
  end

  // Symbol shifter, largest step first so that each level is narrower than the one before.
  always_comb begin
    logic [PAIR_BITS-1:0] stage;
    logic [PAIR_BITS-1:0] moved;
    stage = {fifo_read_word, held_raw};
    for (int level = SHIFT_STAGES - 1; level >= 0; level--) begin
      moved = stage >> (2 << level);
      for (int position = 0; position < PAIR_BITS; position++) begin
        if (shift_select[position / SELECT_SPAN][level]) begin
          stage[position] = moved[position];
        end
      end
    end
    shifted_word = stage[WORD_BITS-1:0];
  end

  // A word shifted by an offset that changes at the same edge is stale: the lock skips it.
  // At offset 0 the aligned word is the new word alone, so the first take after a FIFO
  // start is already complete; other offsets need the previous word as well.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_primed <= 1'b0;
      aligned_present <= 1'b0;
    end else begin
      held_primed <= fifo_running && (held_primed || fifo_read_take);
      aligned_present <= fifo_read_take && (held_primed || shift_symbols == OFFSET_ZERO_SHIFT) && !offset_changing;
    end
  end

  ifec_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (fifo_read_take),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    held_raw <= fifo_read_word;
    aligned_word <= shifted_word;
  end

  // marker compare
  assign marker_match = aligned_word == AM_WORD;
  assign compare_enable = aligned_present && tx_enable && fifo_running;
  assign at_marker = marker_position == '0;
  assign last_position = marker_position == 10'(LAST_MARKER_POSITION);
  assign marker_position_step = last_position ? '0 : marker_position + 10'd1;

  // lock state
  always_comb begin
    lock_state_next = lock_state;
    marker_position_next = marker_position;
    good_markers_next = good_markers;
    bad_markers_next = bad_markers;
    realign = 1'b0;
    slip = 1'b0;
    word_valid = 1'b0;
    frame_start = 1'b0;
    lock_pending_next = 1'b0;

    if (!tx_enable || !fifo_running) begin
      lock_state_next = SEARCH;
      marker_position_next = '0;
      good_markers_next = '0;
      bad_markers_next = '0;
    end else if (lock_pending) begin
      // The marker is still in aligned_word, since the idle cycle took no word.
      lock_state_next = LOCKED;
      bad_markers_next = '0;
      word_valid = 1'b1;
      frame_start = 1'b1;
    end else if (compare_enable) begin
      marker_position_next = marker_position_step;
      case (lock_state)
        SEARCH: begin
          if (marker_match) begin
            lock_state_next = CONFIRM;
            marker_position_next = 10'd1;
            good_markers_next = 2'd1;
            realign = 1'b1;
          end else if (last_position) begin
            slip = 1'b1;
          end
        end
        CONFIRM: begin
          if (at_marker && marker_match) begin
            realign = 1'b1;
            if (good_markers == 2'(LOCK_GOOD_MARKERS - 1) && !fifo_read_take) begin
              lock_pending_next = 1'b1;
            end else if (good_markers == 2'(LOCK_GOOD_MARKERS - 1)) begin
              lock_state_next = LOCKED;
              bad_markers_next = '0;
              word_valid = 1'b1;
              frame_start = 1'b1;
            end else begin
              good_markers_next = good_markers + 2'd1;
            end
          end else if (at_marker) begin
            lock_state_next = SEARCH;
            marker_position_next = '0;
          end
        end
        LOCKED: begin
          word_valid = 1'b1;
          if (at_marker && marker_match) begin
            bad_markers_next = '0;
          end else if (at_marker && bad_markers == 2'(LOCK_BAD_MARKERS - 1)) begin
            lock_state_next = SEARCH;
            marker_position_next = '0;
            word_valid = 1'b0;
          end else if (at_marker) begin
            bad_markers_next = bad_markers + 2'd1;
          end
        end
        default: begin
          lock_state_next = SEARCH;
          marker_position_next = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_state <= SEARCH;
      marker_position <= '0;
      good_markers <= '0;
      bad_markers <= '0;
      tx_lock <= 1'b0;
      lock_tracking <= 1'b0;
      lock_word_valid <= 1'b0;
      lock_frame_start <= 1'b0;
      lock_pending <= 1'b0;
    end else begin
      lock_state <= lock_state_next;
      marker_position <= marker_position_next;
      good_markers <= good_markers_next;
      bad_markers <= bad_markers_next;
      tx_lock <= lock_state_next == LOCKED;
      lock_tracking <= lock_state_next != SEARCH;
      lock_word_valid <= word_valid;
      lock_frame_start <= frame_start;
      lock_pending <= lock_pending_next;
    end
  end

  // output word
  assign lock_word_valid_next = word_valid;

  always_ff @(posedge clk) begin
    lock_word <= word_valid ? aligned_word : '0;
  end

endmodule
