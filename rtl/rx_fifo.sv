// Asynchronous FIFO from the line RX clock to the host TX clock. The deinterleaver's
// SRAM read data is captured straight into one of twelve entries, and the read side
// loads the head entry into the host TX port register on every cycle once started.
// Pointers, ready flags and the flush on an error or a reset of either side work as
// in the TX FIFO. The reader cannot go faster than every cycle, so the write side trims
// the fill instead: once it sees the reader running after a flush, it drops the word after
// each of its first RX_TRIM_SLOTS idle cycles when its fill has stayed above RX_TRIM_FILL
// since the idle cycle before. Words of a receive lock that ended short of the start fill
// are flushed on the write side, so they never lead the next lock's stream.
module rx_fifo
  import ifec_pkg::*;
(
  input  logic                 clk_lrx,
  input  logic                 lrx_reset,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic                 write_enable,
  input  logic                 rx_lock,
  output logic                 write_running,
  output logic                 overflow_toggle,

  input  logic                 clk_htx,
  input  logic                 htx_reset,
  output logic [WORD_BITS-1:0] htx_data,
  output logic                 htx_valid,
  output logic                 underflow_toggle,

  input  logic                 scan_en
);

  localparam logic [4:0] LAST_COUNT = 5'(FIFO_POINTER_STATES - 1);
  localparam logic [4:0] ZERO_GRAY = fifo_gray(5'd0);
  localparam logic [4:0] FLUSH_START = 5'(FIFO_FLUSH_CYCLES - 1);
  localparam logic [4:0] STALE_QUIET_CYCLES = 5'd16;

  function automatic logic [4:0] pointer_distance(input logic [4:0] ahead, input logic [4:0] behind);
    logic [5:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[5]) begin
      difference = difference + 6'(FIFO_POINTER_STATES);
    end
    return difference[4:0];
  endfunction

  logic [WORD_BITS-1:0] selected_entries [FIFO_ENTRIES];

  // write side: pointer, ready flag, synchronizers
  logic                    write_ready;
  logic [4:0]              write_flush_count;
  logic                    read_ready_seen;
  logic [4:0]              write_count;
  logic [4:0]              write_gray;
  logic [FIFO_ENTRIES-1:0] write_select;
  logic [4:0]              full_gray;
  logic [4:0]              read_gray_seen;
  logic                    full;
  logic                    write_attempt;
  logic                    write_accept;
  logic                    overflow;
  logic [4:0]              write_count_next;
  logic                    write_pointer_clock;
  logic [4:0]              write_fill;
  logic                    reader_seen;
  logic [5:0]              trim_slots;
  logic                    trim_armed;
  logic                    fill_low;
  logic                    fill_dipped;
  logic [4:0]              quiet_cycles;
  logic                    stale_flush;

  // read side: pointer, ready flag, synchronizers
  logic                    read_ready;
  logic [4:0]              read_flush_count;
  logic                    write_ready_seen;
  logic                    read_running;
  logic [4:0]              read_count;
  logic [4:0]              read_gray;
  logic [FIFO_ENTRIES-1:0] read_select;
  logic [4:0]              write_gray_seen;
  logic [4:0]              read_fill;
  logic                    empty;
  logic                    read_primed;
  logic                    read_started;
  logic                    read_attempt;
  logic [WORD_BITS-1:0]    head_word;
  logic                    read_advance;
  logic                    underflow;
  logic [4:0]              read_count_next;
  logic                    read_pointer_clock;

  // crossings
  ifec_sync #(
    .WIDTH       (5),
    .RESET_VALUE (ZERO_GRAY)
  ) u_read_pointer_sync (
    .clk      (clk_lrx),
    .reset    (lrx_reset),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  ifec_sync u_read_ready_sync (
    .clk      (clk_lrx),
    .reset    (lrx_reset),
    .async_in (read_ready),
    .sync_out (read_ready_seen)
  );

  ifec_sync #(
    .WIDTH       (5),
    .RESET_VALUE (ZERO_GRAY)
  ) u_write_pointer_sync (
    .clk      (clk_htx),
    .reset    (htx_reset),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  ifec_sync u_write_ready_sync (
    .clk      (clk_htx),
    .reset    (htx_reset),
    .async_in (write_ready),
    .sync_out (write_ready_seen)
  );

  // write decisions
  assign write_running = write_ready & read_ready_seen;
  assign full = (read_gray_seen == full_gray);
  assign write_fill = pointer_distance(write_count, fifo_count(read_gray_seen));
  assign write_attempt = write_enable & write_running & ~lrx_reset & ~trim_armed;
  assign write_accept = write_attempt & ~full;
  assign overflow = write_attempt & full;
  assign write_count_next = (write_count == LAST_COUNT) ? 5'd0 : write_count + 5'd1;

  // Stale words. After the receive lock falls, words still in the pipeline arrive for a few
  // cycles. If the reader has not been seen to move 16 cycles after the last of them, its
  // start fill was never reached, so the words left are flushed without an error. A fill of
  // three words starts the reader and shows its pointer here within about 11 cycles.
  always_ff @(posedge clk_lrx) begin
    if (lrx_reset || write_enable) begin
      quiet_cycles <= 5'd0;
    end else if (quiet_cycles != STALE_QUIET_CYCLES) begin
      quiet_cycles <= quiet_cycles + 5'd1;
    end
  end

  assign stale_flush = !rx_lock && write_running && !reader_seen && (write_count != 5'd0)
      && (quiet_cycles == STALE_QUIET_CYCLES);

  // write ready flag
  always_ff @(posedge clk_lrx) begin
    if (lrx_reset) begin
      write_ready <= 1'b0;
      write_flush_count <= 5'd0;
      overflow_toggle <= 1'b0;
    end else if (overflow) begin
      write_ready <= 1'b0;
      write_flush_count <= FLUSH_START;
      overflow_toggle <= ~overflow_toggle;
    end else if (stale_flush) begin
      write_ready <= 1'b0;
      write_flush_count <= FLUSH_START;
    end else if (write_flush_count != 5'd0) begin
      write_flush_count <= write_flush_count - 5'd1;
    end else begin
      write_ready <= 1'b1;
    end
  end

  // Fill trim. The window opens once the read pointer is seen to move, so the fill that
  // builds up before the reader starts is never trimmed. As on TX, only a fill that has
  // stayed above the threshold since the last cycle without a word arms a drop.
  assign fill_low = write_fill <= 5'(RX_TRIM_FILL);

  always_ff @(posedge clk_lrx) begin
    if (!write_running) begin
      reader_seen <= 1'b0;
    end else if (read_gray_seen != ZERO_GRAY) begin
      reader_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_lrx) begin
    if (!reader_seen) begin
      trim_slots <= 6'(RX_TRIM_SLOTS);
      fill_dipped <= 1'b1;
      trim_armed <= 1'b0;
    end else if (!write_enable) begin
      if (trim_slots != 6'd0) begin
        trim_slots <= trim_slots - 6'd1;
      end
      fill_dipped <= fill_low;
      trim_armed <= (trim_slots != 6'd0) && !fill_dipped;
    end else begin
      if (fill_low) begin
        fill_dipped <= 1'b1;
      end
      trim_armed <= 1'b0;
    end
  end

  // Pointers return to zero one cycle after the ready flag falls, never with it.
  // Their jump is not a single Gray step, and this way the other side always sees
  // the flag drop no later than the jump and stops before it can misread it.
  ifec_clock_gate u_write_pointer_gate (
    .clk          (clk_lrx),
    .enable       (write_accept | ~write_running),
    .reset_active (lrx_reset),
    .scan_en      (scan_en),
    .gated_clk    (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (!write_running) begin
      write_count <= 5'd0;
      write_gray <= ZERO_GRAY;
      full_gray <= fifo_gray(5'(FIFO_ENTRIES));
      write_select <= FIFO_ENTRIES'(1);
    end else if (write_accept) begin
      write_count <= write_count_next;
      write_gray <= fifo_gray(write_count_next);
      full_gray <= fifo_gray(pointer_distance(write_count_next, 5'(FIFO_ENTRIES)));
      write_select <= {write_select[FIFO_ENTRIES-2:0], write_select[FIFO_ENTRIES-1]};
    end
  end

  // Entries have no reset, so their gates stay shut during reset to keep the
  // words that the reader may still take before it sees the flush.
  for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : g_entry
    logic                 entry_clock;
    logic [WORD_BITS-1:0] stored;

    ifec_clock_gate u_gate (
      .clk          (clk_lrx),
      .enable       (write_accept & write_select[entry]),
      .reset_active (1'b0),
      .scan_en      (scan_en),
      .gated_clk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_data;
    end

    assign selected_entries[entry] = stored & {WORD_BITS{read_select[entry]}};
  end

  // read decisions
  assign read_running = read_ready & write_ready_seen;
  assign read_started = read_primed & read_running;
  assign empty = (write_gray_seen == read_gray);
  assign read_fill = pointer_distance(fifo_count(write_gray_seen), read_count);
  assign read_attempt = read_started & ~htx_reset;
  assign read_advance = read_attempt & ~empty;
  assign underflow = read_attempt & empty;
  assign read_count_next = (read_count == LAST_COUNT) ? 5'd0 : read_count + 5'd1;

  // read ready flag
  always_ff @(posedge clk_htx) begin
    if (htx_reset) begin
      read_ready <= 1'b0;
      read_flush_count <= 5'd0;
      underflow_toggle <= 1'b0;
    end else if (underflow) begin
      read_ready <= 1'b0;
      read_flush_count <= FLUSH_START;
      underflow_toggle <= ~underflow_toggle;
    end else if (read_flush_count != 5'd0) begin
      read_flush_count <= read_flush_count - 5'd1;
    end else begin
      read_ready <= 1'b1;
    end
  end

  // start fill
  always_ff @(posedge clk_htx) begin
    if (!read_running) begin
      read_primed <= 1'b0;
    end else if (read_fill >= 5'(FIFO_START_FILL)) begin
      read_primed <= 1'b1;
    end
  end

  // read pointer
  ifec_clock_gate u_read_pointer_gate (
    .clk          (clk_htx),
    .enable       (read_advance | ~read_running),
    .reset_active (htx_reset),
    .scan_en      (scan_en),
    .gated_clk    (read_pointer_clock)
  );

  always_ff @(posedge read_pointer_clock) begin
    if (!read_running) begin
      read_count <= 5'd0;
      read_gray <= ZERO_GRAY;
      read_select <= FIFO_ENTRIES'(1);
    end else if (read_advance) begin
      read_count <= read_count_next;
      read_gray <= fifo_gray(read_count_next);
      read_select <= {read_select[FIFO_ENTRIES-2:0], read_select[FIFO_ENTRIES-1]};
    end
  end

  // head entry
  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < FIFO_ENTRIES; entry++) begin
      head_word = head_word | selected_entries[entry];
    end
  end

  // host TX port register
  always_ff @(posedge clk_htx) begin
    if (htx_reset) begin
      htx_valid <= 1'b0;
    end else begin
      htx_valid <= read_advance;
    end
  end

  always_ff @(posedge clk_htx) begin
    htx_data <= head_word & {WORD_BITS{read_advance}};
  end

endmodule
