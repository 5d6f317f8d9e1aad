// Asynchronous FIFO from the host RX clock to the core clock. The twelve entries
// are the host RX port registers, and the core side reads the head entry through
// a one-hot mux. Both pointers run through 24 Gray states and cross in two-flop
// synchronizers, and an error or a reset on either side flushes both through the
// ready flags, after which the reader waits for FIFO_START_FILL words again. For the
// first TX_TRIM_SLOTS idle cycles of the read schedule after a start, the reader asks
// for an extra word in an idle cycle when its fill has stayed above TX_TRIM_FILL since
// the idle cycle before.
module tx_fifo
  import ifec_pkg::*;
(
  input  logic                 clk_hrx,
  input  logic                 hrx_reset,
  input  logic [WORD_BITS-1:0] hrx_data,
  input  logic                 hrx_valid,
  output logic                 overflow_toggle,

  input  logic                 clk_core,
  input  logic                 core_reset,
  input  logic                 read_take,
  input  logic                 read_idle,
  output logic                 read_trim,
  output logic [WORD_BITS-1:0] read_word,
  output logic                 read_started,
  output logic                 running,
  output logic                 underflow_toggle,

  input  logic                 scan_en
);

  localparam logic [4:0] LAST_COUNT = 5'(FIFO_POINTER_STATES - 1);
  localparam logic [4:0] ZERO_GRAY = fifo_gray(5'd0);
  localparam logic [4:0] FLUSH_START = 5'(FIFO_FLUSH_CYCLES - 1);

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
  logic                    write_running;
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
  logic                    read_attempt;
  logic                    read_advance;
  logic                    underflow;
  logic [4:0]              read_count_next;
  logic                    read_pointer_clock;
  logic [5:0]              trim_slots;
  logic                    fill_low;
  logic                    fill_dipped;

  // crossings
  ifec_sync #(
    .WIDTH       (5),
    .RESET_VALUE (ZERO_GRAY)
  ) u_read_pointer_sync (
    .clk      (clk_hrx),
    .reset    (hrx_reset),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  ifec_sync u_read_ready_sync (
    .clk      (clk_hrx),
    .reset    (hrx_reset),
    .async_in (read_ready),
    .sync_out (read_ready_seen)
  );

  ifec_sync #(
    .WIDTH       (5),
    .RESET_VALUE (ZERO_GRAY)
  ) u_write_pointer_sync (
    .clk      (clk_core),
    .reset    (core_reset),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  ifec_sync u_write_ready_sync (
    .clk      (clk_core),
    .reset    (core_reset),
    .async_in (write_ready),
    .sync_out (write_ready_seen)
  );

  // write decisions
  assign write_running = write_ready & read_ready_seen;
  assign full = (read_gray_seen == full_gray);
  assign write_attempt = hrx_valid & write_running & ~hrx_reset;
  assign write_accept = write_attempt & ~full;
  assign overflow = write_attempt & full;
  assign write_count_next = (write_count == LAST_COUNT) ? 5'd0 : write_count + 5'd1;

  // write ready flag
  always_ff @(posedge clk_hrx) begin
    if (hrx_reset) begin
      write_ready <= 1'b0;
      write_flush_count <= 5'd0;
      overflow_toggle <= 1'b0;
    end else if (overflow) begin
      write_ready <= 1'b0;
      write_flush_count <= FLUSH_START;
      overflow_toggle <= ~overflow_toggle;
    end else if (write_flush_count != 5'd0) begin
      write_flush_count <= write_flush_count - 5'd1;
    end else begin
      write_ready <= 1'b1;
    end
  end

  // Pointers return to zero one cycle after the ready flag falls, never with it.
  // Their jump is not a single Gray step, and this way the other side always sees
  // the flag drop no later than the jump and stops before it can misread it.
  ifec_clock_gate u_write_pointer_gate (
    .clk          (clk_hrx),
    .enable       (write_accept | ~write_running),
    .reset_active (hrx_reset),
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
      .clk          (clk_hrx),
      .enable       (write_accept & write_select[entry]),
      .reset_active (1'b0),
      .scan_en      (scan_en),
      .gated_clk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= hrx_data;
    end

    assign selected_entries[entry] = stored & {WORD_BITS{read_select[entry]}};
  end

  // read decisions
  assign read_running = read_ready & write_ready_seen;
  assign read_started = read_primed & read_running;
  assign running = read_running;
  assign empty = (write_gray_seen == read_gray);
  assign read_fill = pointer_distance(fifo_count(write_gray_seen), read_count);
  assign read_attempt = read_take & read_started & ~core_reset;
  assign read_advance = read_attempt & ~empty;
  assign underflow = read_attempt & empty;
  assign read_count_next = (read_count == LAST_COUNT) ? 5'd0 : read_count + 5'd1;

  // read ready flag
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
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
  always_ff @(posedge clk_core) begin
    if (!read_running) begin
      read_primed <= 1'b0;
    end else if (read_fill >= 5'(FIFO_START_FILL)) begin
      read_primed <= 1'b1;
    end
  end

  // Fill trim. The fill swings by a word or two over the read schedule, so the reader looks
  // at its lowest point: a word is taken in the idle cycle only when the fill has stayed above
  // the threshold since the last idle cycle. The first period after a start is not judged.
  assign fill_low = read_fill <= 5'(TX_TRIM_FILL);
  assign read_trim = (trim_slots != 6'd0) && !fill_dipped;

  always_ff @(posedge clk_core) begin
    if (!read_started) begin
      trim_slots <= 6'(TX_TRIM_SLOTS);
      fill_dipped <= 1'b1;
    end else if (read_idle) begin
      if (trim_slots != 6'd0) begin
        trim_slots <= trim_slots - 6'd1;
      end
      fill_dipped <= fill_low;
    end else if (fill_low) begin
      fill_dipped <= 1'b1;
    end
  end

  // read pointer
  ifec_clock_gate u_read_pointer_gate (
    .clk          (clk_core),
    .enable       (read_advance | ~read_running),
    .reset_active (core_reset),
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
    read_word = '0;
    for (int entry = 0; entry < FIFO_ENTRIES; entry++) begin
      read_word = read_word | selected_entries[entry];
    end
  end

endmodule
