// Receive block lock on the decoded line words. The symbol shifter takes a 100-symbol window
// of data and flags from the current and the previous decoded word, in the same stage as the
// decoder. Bits 0 to 49 of each aligned word are compared with the marker group, allowing three
// bit errors. The lock searches one offset for a marker period and slips one symbol when no
// marker is seen, confirms three markers in a row and drops after four bad ones in a row.
module rx_block_lock (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rx_enable,
  input  logic [199:0] decoded_data,
  input  logic [99:0]  decoded_flag,
  output logic [199:0] line_data,
  output logic [99:0]  line_flag,
  output logic         line_valid,
  output logic         rx_lock
);

  import ifec_pkg::*;

  typedef enum logic [1:0] {
    SEARCH  = 2'b00,
    CONFIRM = 2'b01,
    LOCKED  = 2'b10
  } lock_state_t;

  localparam int POSITION_BITS = $clog2(RX_MARKER_PERIOD);
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(RX_MARKER_PERIOD - 1);

  // Offset s is kept as shift = (s - 1) mod 100, a shift into the window that starts at
  // symbol 1 of the previous word. Offset 0 then takes the current word whole, so every
  // offset leaves the shifter in the cycle after its last symbol arrives.
  localparam logic [6:0] OFFSET_ZERO_SHIFT = 7'd99;

  logic [199:2] previous_data;
  logic [99:1]  previous_flag;
  logic [199:0] window_data;
  logic [99:0]  window_flag;
  logic [199:0] aligned_data;
  logic [99:0]  aligned_flag;

  logic                     shift_clk;
  logic                     shift_load;
  logic [6:0]               shift;
  logic [6:0]               shift_next;
  logic                     settle;
  lock_state_t              state;
  lock_state_t              state_next;
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  logic [1:0]               good_markers;
  logic [1:0]               good_markers_next;
  logic [1:0]               bad_markers;
  logic [1:0]               bad_markers_next;
  logic                     slip;
  logic                     match;
  logic [49:0]              difference;

  // symbol shifter
  always_comb begin
    logic [397:0] stage_data;
    logic [198:0] stage_flag;
    stage_data = {decoded_data, previous_data};
    stage_flag = {decoded_flag, previous_flag};
    for (int level = 6; level >= 0; level--) begin
      if (shift[level]) begin
        stage_data = stage_data >> (2 << level);
        stage_flag = stage_flag >> (1 << level);
      end
    end
    window_data = stage_data[199:0];
    window_flag = stage_flag[99:0];
  end

  always_ff @(posedge clk) begin
    previous_data <= decoded_data[199:2];
    previous_flag <= decoded_flag[99:1];
    aligned_data <= window_data;
    aligned_flag <= window_flag;
  end

  // Counts are saturating thermometer codes: bit n set means at least n+1 ones.
  function automatic logic [3:0] add_counts(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] left_full;
    logic [4:0] right_full;
    logic [3:0] sum;
    left_full = {left, 1'b1};
    right_full = {right, 1'b1};
    for (int total = 1; total <= 4; total++) begin
      sum[total-1] = 1'b0;
      for (int part = 0; part <= total; part++) begin
        sum[total-1] = sum[total-1] | (left_full[part] & right_full[total-part]);
      end
    end
    return sum;
  endfunction

  function automatic logic at_least_four(input logic [49:0] bits);
    logic [3:0] count [64];
    for (int index = 0; index < 64; index++) begin
      count[index] = (index < 50) ? {3'b000, bits[index]} : 4'b0000;
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int index = 0; index < 64; index += 2 * span) begin
        count[index] = add_counts(count[index], count[index + span]);
      end
    end
    return count[0][3];
  endfunction

  // marker compare, at most three bits off
  assign difference = aligned_data[49:0] ^ AM_GROUP;
  assign match = !settle && !at_least_four(difference);

  // lock state machine
  always_comb begin
    state_next = state;
    good_markers_next = good_markers;
    bad_markers_next = bad_markers;
    position_next = (position == LAST_POSITION) ? '0 : position + 1'b1;
    slip = 1'b0;

    case (state)
      SEARCH: begin
        if (match) begin
          state_next = CONFIRM;
          good_markers_next = 2'd1;
          position_next = POSITION_BITS'(1);
        end else if (position == LAST_POSITION) begin
          slip = 1'b1;
        end
      end
      CONFIRM: begin
        if (position == '0) begin
          if (!match) begin
            state_next = SEARCH;
          end else if (good_markers == 2'(LOCK_GOOD_MARKERS - 1)) begin
            state_next = LOCKED;
            bad_markers_next = 2'd0;
          end else begin
            good_markers_next = good_markers + 2'd1;
          end
        end
      end
      LOCKED: begin
        if (position == '0) begin
          if (match) begin
            bad_markers_next = 2'd0;
          end else if (bad_markers == 2'(LOCK_BAD_MARKERS - 1)) begin
            state_next = SEARCH;
          end else begin
            bad_markers_next = bad_markers + 2'd1;
          end
        end
      end
      default: begin
        state_next = SEARCH;
      end
    endcase

    // a new search window starts with the next word
    if (state_next == SEARCH && state != SEARCH) begin
      position_next = '0;
    end

    // the word after a slip still has the old offset
    if (settle) begin
      position_next = position;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !rx_enable) begin
      state <= SEARCH;
      position <= '0;
      good_markers <= 2'd0;
      bad_markers <= 2'd0;
      settle <= 1'b1;
      line_valid <= 1'b0;
      rx_lock <= 1'b0;
    end else begin
      state <= state_next;
      position <= position_next;
      good_markers <= good_markers_next;
      bad_markers <= bad_markers_next;
      settle <= slip;
      line_valid <= state_next == LOCKED;
      rx_lock <= state_next == LOCKED;
    end
  end

  // offset register
  assign shift_load = slip || !rx_enable;

  always_comb begin
    if (!rx_enable) begin
      shift_next = OFFSET_ZERO_SHIFT;
    end else if (shift == OFFSET_ZERO_SHIFT) begin
      shift_next = 7'd0;
    end else begin
      shift_next = shift + 7'd1;
    end
  end

  ifec_clock_gate u_shift_gate (
    .clk          (clk),
    .enable       (shift_load),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (reset) begin
      shift <= OFFSET_ZERO_SHIFT;
    end else begin
      shift <= shift_next;
    end
  end

  // aligned word to the gearbox
  always_ff @(posedge clk) begin
    line_data <= aligned_data;
    line_flag <= aligned_flag;
  end

endmodule
