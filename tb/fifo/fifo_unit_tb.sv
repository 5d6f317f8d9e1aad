// Unit test of tx_fifo and rx_fifo: crossing delays, phase wander, clock steps and flushes

// free-running clock with phase wander, frequency steps and one-off phase steps
module fifo_unit_clock #(
  parameter real PERIOD_NS = 1.0
) (
  output logic clk
);

  real period = PERIOD_NS;
  real scale = 1.0;
  real wander_ppm = 0.0;
  real wander_ns = 10000.0;
  real wander_phase = 0.0;
  real phase_step = 0.0;
  real last_edge = -1.0;
  longint edges;
  bit running;

  initial begin : generator
    real edge_time;
    real length;
    clk = 1'b0;
    wait (running);
    edge_time = $realtime / 1ns;
    forever begin
      #((edge_time - $realtime / 1ns) * 1ns);
      clk = 1'b1;
      last_edge = $realtime / 1ns;
      edges++;
      length = period * scale * (1.0 + wander_ppm * 1.0e-6 * $sin(6.283185307 * edge_time / wander_ns + wander_phase));
      #(0.5 * length * 1ns);
      clk = 1'b0;
      edge_time = edge_time + length + phase_step;
      phase_step = 0.0;
    end
  end

endmodule

module fifo_unit_tb;
  import fifo_unit_pkg::*;

  localparam real CORE_NS = 0.8889;
  localparam real HRX_NS = CORE_NS * 18.0 / 17.0;
  localparam real LRX_NS = 0.8888;
  localparam real HTX_NS = LRX_NS * 18.0 / 17.0;

  logic clk_hrx;
  logic clk_core;
  logic clk_lrx;
  logic clk_htx;
  logic rst_hrx_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_lrx_n = 1'b0;
  logic rst_htx_n = 1'b0;
  logic hrx_reset;
  logic core_reset;
  logic lrx_reset;
  logic htx_reset;

  fifo_unit_clock #(.PERIOD_NS(HRX_NS)) u_hrx_clock (.clk(clk_hrx));
  fifo_unit_clock #(.PERIOD_NS(CORE_NS)) u_core_clock (.clk(clk_core));
  fifo_unit_clock #(.PERIOD_NS(LRX_NS)) u_lrx_clock (.clk(clk_lrx));
  fifo_unit_clock #(.PERIOD_NS(HTX_NS)) u_htx_clock (.clk(clk_htx));

  ifec_reset_sync u_hrx_reset (.clk(clk_hrx), .reset_n_async(rst_hrx_n), .reset(hrx_reset));
  ifec_reset_sync u_core_reset (.clk(clk_core), .reset_n_async(rst_core_n), .reset(core_reset));
  ifec_reset_sync u_lrx_reset (.clk(clk_lrx), .reset_n_async(rst_lrx_n), .reset(lrx_reset));
  ifec_reset_sync u_htx_reset (.clk(clk_htx), .reset_n_async(rst_htx_n), .reset(htx_reset));

  // ---------------------------------------------------------------------------
  // units under test

  logic [199:0] hrx_data = '0;
  logic         hrx_valid = 1'b0;
  logic         tx_overflow_toggle;
  logic         read_take = 1'b0;
  logic         read_idle = 1'b0;
  logic         read_trim;
  logic [199:0] read_word;
  logic         read_started;
  logic         tx_running;
  logic         tx_underflow_toggle;

  tx_fifo u_tx_fifo (
    .clk_hrx          (clk_hrx),
    .hrx_reset        (hrx_reset),
    .hrx_data         (hrx_data),
    .hrx_valid        (hrx_valid),
    .overflow_toggle  (tx_overflow_toggle),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .read_take        (read_take),
    .read_idle        (read_idle),
    .read_trim        (read_trim),
    .read_word        (read_word),
    .read_started     (read_started),
    .running          (tx_running),
    .underflow_toggle (tx_underflow_toggle),
    .scan_en          (1'b0)
  );

  logic [199:0] write_data = '0;
  logic         write_enable = 1'b0;
  logic         write_running;
  logic         rx_overflow_toggle;
  logic [199:0] htx_data;
  logic         htx_valid;
  logic         rx_underflow_toggle;

  rx_fifo u_rx_fifo (
    .clk_lrx          (clk_lrx),
    .lrx_reset        (lrx_reset),
    .write_data       (write_data),
    .write_enable     (write_enable),
    .rx_lock          (1'b1),
    .write_running    (write_running),
    .overflow_toggle  (rx_overflow_toggle),
    .clk_htx          (clk_htx),
    .htx_reset        (htx_reset),
    .htx_data         (htx_data),
    .htx_valid        (htx_valid),
    .underflow_toggle (rx_underflow_toggle),
    .scan_en          (1'b0)
  );

  fifo_stream tx = new("TX FIFO", 1, CORE_NS);
  fifo_stream rx = new("RX FIFO", 2, HTX_NS);

  function automatic real now();
    return $realtime / 1ns;
  endfunction

  // ---------------------------------------------------------------------------
  // TX FIFO: host words on every clk_hrx cycle but for gaps, reads on 17 of 18 clk_core cycles

  int hrx_gap_words;
  bit hrx_driven;
  longint hrx_driven_sequence;
  int tx_overflows;
  int tx_underflows;
  logic last_tx_overflow;
  logic last_tx_underflow;
  logic last_read_started;
  int core_slot;

  always @(negedge clk_hrx) begin
    if (hrx_gap_words > 0) begin
      hrx_gap_words--;
      hrx_valid <= 1'b0;
      hrx_data <= make_word(9, u_hrx_clock.edges);
      hrx_driven = 1'b0;
    end else begin
      hrx_driven_sequence = tx.written;
      hrx_data <= tx.next_word();
      hrx_valid <= 1'b1;
      hrx_driven = 1'b1;
    end
  end

  always @(posedge clk_hrx) begin
    if (hrx_driven) begin
      tx.write_time[hrx_driven_sequence % fifo_stream::RING] = now();
    end
  end

  // The schedule gives each half cycle the slot of the cycle it lies in; the reader takes an extra
  // word in an idle slot when the FIFO asks for it.
  always @(negedge clk_core) begin
    core_slot = (core_slot + 1) % 18;
    read_idle <= read_started && core_slot == 17;
    read_take <= read_started && (core_slot != 17 || read_trim);
  end

  // A take that finds the FIFO empty reads nothing, so each take is judged half a cycle later
  // together with the underflow toggle of its edge.
  bit take_pending;
  logic [199:0] taken_word;

  always @(posedge clk_core) begin
    take_pending = read_take;
    taken_word = read_word;
  end

  // toggles and flags sampled half a cycle after the edge that set them
  always @(negedge clk_hrx) begin
    if (!hrx_reset && last_tx_overflow !== 1'bx && tx_overflow_toggle != last_tx_overflow) begin
      tx_overflows++;
      tx.flush(u_hrx_clock.last_edge, "overflow");
    end
    last_tx_overflow = tx_overflow_toggle;
  end

  always @(negedge clk_core) begin
    if (!core_reset && last_tx_underflow !== 1'bx && tx_underflow_toggle != last_tx_underflow) begin
      tx_underflows++;
      tx.flush(u_core_clock.last_edge, "underflow");
      take_pending = 1'b0;
    end
    if (take_pending) begin
      tx.read(taken_word, u_core_clock.last_edge);
      take_pending = 1'b0;
    end
    last_tx_underflow = tx_underflow_toggle;
    if (last_read_started === 1'b1 && !read_started) begin
      tx.stop(now());
    end
    last_read_started = read_started;
  end

  // ---------------------------------------------------------------------------
  // RX FIFO: writes on 17 of 18 clk_lrx cycles, the read register on clk_htx

  bit lrx_driven;
  longint lrx_driven_sequence;
  int lrx_slot;
  int rx_overflows;
  int rx_underflows;
  logic last_rx_overflow;
  logic last_rx_underflow;
  logic last_htx_valid;

  // RX trim: the window opens in the cycle after the write side's copy of the read pointer first
  // leaves its zero state, and its idle cycles are those without a word; after a trim the word of
  // the next cycle is dropped
  bit rx_drop_next;
  bit rx_window_next;
  int rx_write_fill;
  int rx_seen_read_state;

  always @(negedge clk_lrx) begin
    lrx_slot = (lrx_slot + 1) % 18;
    rx_seen_read_state = seen_read_pointer();
    rx_write_fill = seen_fill(rx_sync, 1'b1);
    if (!write_running) begin
      rx.window_open = 1'b0;
      rx.window_armed = 1'b1;
      rx_window_next = 1'b0;
      rx_drop_next = 1'b0;
    end else if (rx_window_next) begin
      rx.window_start();
      rx_window_next = 1'b0;
    end else if (rx.window_armed && rx_seen_read_state > 0) begin
      rx.window_armed = 1'b0;
      rx_window_next = 1'b1;
    end
    if (write_running && lrx_slot == 17) begin
      rx_drop_next = rx.trim_due(RX_TRIM_FILL);
      rx.idle_cycle(RX_TRIM_FILL, rx_drop_next);
    end
    if (write_running) begin
      rx.cycle_fill(rx_write_fill);
    end
    if (lrx_slot != 17) begin
      lrx_driven_sequence = rx.written;
      write_data <= rx.next_word();
      if (rx_drop_next) begin
        rx.dropped[lrx_driven_sequence % fifo_stream::RING] = 1'b1;
        rx_drop_next = 1'b0;
      end
      write_enable <= 1'b1;
      lrx_driven = 1'b1;
    end else begin
      write_data <= make_word(10, u_lrx_clock.edges);
      write_enable <= 1'b0;
      lrx_driven = 1'b0;
    end
  end

  always @(posedge clk_lrx) begin
    if (lrx_driven) begin
      rx.write_time[lrx_driven_sequence % fifo_stream::RING] = now();
    end
  end

  always @(negedge clk_htx) begin
    if (htx_valid === 1'b1) begin
      rx.read(htx_data, u_htx_clock.last_edge);
    end else if (last_htx_valid === 1'b1) begin
      rx.stop(now());
    end
    last_htx_valid = htx_valid;
    if (!htx_reset && last_rx_underflow !== 1'bx && rx_underflow_toggle != last_rx_underflow) begin
      rx_underflows++;
      rx.flush(u_htx_clock.last_edge, "underflow");
    end
    last_rx_underflow = rx_underflow_toggle;
  end

  always @(negedge clk_lrx) begin
    if (!lrx_reset && last_rx_overflow !== 1'bx && rx_overflow_toggle != last_rx_overflow) begin
      rx_overflows++;
      rx.flush(u_lrx_clock.last_edge, "overflow");
    end
    last_rx_overflow = rx_overflow_toggle;
  end

  // ---------------------------------------------------------------------------
  // fill as each side sees it: its own pointer against the other's synchronized one

  int tx_write_fill;
  int tx_read_fill;
  logic last_read_started_trim;
  int rx_read_fill;

  // synchronizers of the pointers, found once by the edges they have seen: index 0 on the write
  // clock (carrying the read pointer), 1 on the read clock (carrying the write pointer)
  int tx_sync [2] = '{-1, -1};
  int rx_sync [2] = '{-1, -1};

  initial begin : find_synchronizers
    #(28ns);
    tx_sync[0] = pointer_sync("u_tx_fifo", u_hrx_clock.edges);
    tx_sync[1] = pointer_sync("u_tx_fifo", u_core_clock.edges);
    rx_sync[0] = pointer_sync("u_rx_fifo", u_lrx_clock.edges);
    rx_sync[1] = pointer_sync("u_rx_fifo", u_htx_clock.edges);
    if (tx_sync[0] < 0 || tx_sync[1] < 0 || rx_sync[0] < 0 || rx_sync[1] < 0) begin
      unit_fail("the pointer synchronizers of the FIFOs were not found");
      $finish;
    end
  end

  // The write side's fill is its own pointer less its copy of the read pointer, the read side's
  // its copy of the write pointer less its own. Each side's own pointer is the source of the
  // synchronizer on the other clock.
  function automatic int seen_fill(input int syncs [2], input bit write_side);
    int difference;
    if (syncs[0] < 0 || syncs[1] < 0) begin
      return -1;
    end
    if (write_side) begin
      difference = pointer_state(sync_source[syncs[1]]) - pointer_state(sync_value[syncs[0]]);
    end else begin
      difference = pointer_state(sync_value[syncs[1]]) - pointer_state(sync_source[syncs[0]]);
    end
    return (difference + 2 * POINTER_STATES) % POINTER_STATES;
  endfunction

  always @(negedge clk_hrx) begin
    tx_write_fill = seen_fill(tx_sync, 1'b1);
    tx.seen_fill(tx_write_fill);
  end

  // TX trim: the window opens as the read side starts and counts the idle slots of the schedule;
  // the read side's fill of every cycle goes into the period it lies in
  always @(negedge clk_core) begin
    tx_read_fill = seen_fill(tx_sync, 1'b0);
    if (!read_started) begin
      tx.window_open = 1'b0;
    end else if (last_read_started_trim === 1'b0) begin
      tx.window_start();
    end
    if (read_started && core_slot == 17) begin
      tx.idle_cycle(TX_TRIM_FILL, read_trim);
    end
    if (read_started) begin
      tx.cycle_fill(tx_read_fill);
    end
    last_read_started_trim = read_started;
  end

  always @(negedge clk_lrx) begin
    rx.seen_fill(seen_fill(rx_sync, 1'b1));
  end

  always @(negedge clk_htx) begin
    rx_read_fill = seen_fill(rx_sync, 1'b0);
  end

  // the read pointer as the RX write side's synchronizer gives it
  function automatic int seen_read_pointer();
    return (rx_sync[0] < 0) ? -1 : pointer_state(sync_value[rx_sync[0]]);
  endfunction

  // ---------------------------------------------------------------------------
  // steps

  task automatic all_resets(input logic level);
    rst_hrx_n = level;
    rst_core_n = level;
    rst_lrx_n = level;
    rst_htx_n = level;
  endtask

  // a reset pin low for 20 ns, released just after a falling edge of its clock
  task automatic pulse_reset(input int domain);
    case (domain)
      0: begin
        @(negedge clk_hrx);
        rst_hrx_n = 1'b0;
        tx.flush(now(), "rst_hrx_n");
        #(20ns);
        @(negedge clk_hrx);
        rst_hrx_n = 1'b1;
      end
      1: begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        tx.flush(now(), "rst_core_n");
        #(20ns);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      2: begin
        @(negedge clk_lrx);
        rst_lrx_n = 1'b0;
        rx.flush(now(), "rst_lrx_n");
        #(20ns);
        @(negedge clk_lrx);
        rst_lrx_n = 1'b1;
      end
      default: begin
        @(negedge clk_htx);
        rst_htx_n = 1'b0;
        rx.flush(now(), "rst_htx_n");
        #(20ns);
        @(negedge clk_htx);
        rst_htx_n = 1'b1;
      end
    endcase
  endtask

  int tx_overflows_before;
  int tx_underflows_before;
  int rx_overflows_before;
  int rx_underflows_before;

  function automatic void count_errors_from_here();
    tx_overflows_before = tx_overflows;
    tx_underflows_before = tx_underflows;
    rx_overflows_before = rx_overflows;
    rx_underflows_before = rx_underflows;
  endfunction

  function automatic void expect_no_errors(input string what);
    if (tx_overflows != tx_overflows_before || tx_underflows != tx_underflows_before) begin
      unit_fail($sformatf("%s: TX FIFO errors (%0d overflows, %0d underflows)", what,
                          tx_overflows - tx_overflows_before, tx_underflows - tx_underflows_before));
    end
    if (rx_overflows != rx_overflows_before || rx_underflows != rx_underflows_before) begin
      unit_fail($sformatf("%s: RX FIFO errors (%0d overflows, %0d underflows)", what,
                          rx_overflows - rx_overflows_before, rx_underflows - rx_underflows_before));
    end
  endfunction

  // One start of both FIFOs: all domains reset, the write clocks moved against the read clocks,
  // then the sides released in one of three orders. The phase wanders by up to one cycle peak to
  // peak while the trial runs.
  task automatic start_trial(input int index, input int mode, input real hrx_shift, input real lrx_shift,
                             input int order);
    delay_mode = mode;
    delay_seed = index + 1;
    all_resets(1'b0);
    tx.flush(now(), "trial");
    rx.flush(now(), "trial");
    tx.measuring = 1'b0;
    rx.measuring = 1'b0;
    u_hrx_clock.phase_step = hrx_shift;
    u_lrx_clock.phase_step = lrx_shift;
    u_hrx_clock.wander_phase = 0.37 * real'(index);
    u_lrx_clock.wander_phase = 0.61 * real'(index);
    #(24ns);
    case (order)
      0: all_resets(1'b1);
      1: begin
        rst_hrx_n = 1'b1;
        rst_lrx_n = 1'b1;
        #(7.3ns);
        rst_core_n = 1'b1;
        rst_htx_n = 1'b1;
      end
      default: begin
        rst_core_n = 1'b1;
        rst_htx_n = 1'b1;
        #(5.1ns);
        rst_hrx_n = 1'b1;
        rst_lrx_n = 1'b1;
      end
    endcase
    tx.trial_begin();
    rx.trial_begin();
    tx.measuring = 1'b1;
    rx.measuring = 1'b1;
    count_errors_from_here();
  endtask

  task automatic end_trial(input int index, input string what);
    expect_no_errors(what);
    if (!tx.streaming || !rx.streaming || tx.stream_words < 1000 || rx.stream_words < 1000) begin
      unit_fail($sformatf("%s: streams of %0d TX and %0d RX words", what, tx.stream_words, rx.stream_words));
    end
    unit_note($sformatf("%s: TX %0.2f to %0.2f cycles, %0d occupied, lowest fill %0d after %0d trims; RX %0.2f to %0.2f cycles, %0d occupied, lowest fill %0d after %0d trims",
                        what, tx.trial_fewest, tx.trial_most, tx.trial_seen_fill, tx.trial_low_after_trim,
                        tx.window_trims, rx.trial_fewest, rx.trial_most, rx.trial_seen_fill, rx.trial_low_after_trim,
                        rx.window_trims));
    tx.measuring = 1'b0;
    rx.measuring = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // disturbances in mid-traffic, each followed by a restart of the FIFO it hits

  // The FIFO may restart and fail again while a clock is still off frequency, so the restart that
  // counts is the first one after the clocks are nominal again.
  task automatic wait_restart(input fifo_stream stream, input int restarts_before, input string what);
    real limit;
    #(100ns);
    limit = now() + 3000.0;
    while (stream.restarts == restarts_before || !stream.streaming) begin
      if (now() > limit) begin
        unit_fail($sformatf("%s: %s did not restart within 3 us", what, stream.name));
        return;
      end
      #(10ns);
    end
  endtask

  // words read after the restart, with nominal clocks and the phase still wandering
  task automatic measure_after(input fifo_stream stream, input string what);
    stream.trial_begin();
    stream.measuring = 1'b1;
    count_errors_from_here();
    #(4000ns);
    expect_no_errors({what, ", after the restart"});
    stream.measuring = 1'b0;
    unit_note($sformatf("%s: %s restarted, %0d trims, then %0.2f to %0.2f cycles from write to read and lowest fill %0d",
                        what, stream.name, stream.window_trims, stream.trial_fewest, stream.trial_most,
                        stream.trial_low_after_trim));
  endtask

  function automatic void expect_errors(input string what, input int overflows, input int underflows,
                                        input int found_overflows, input int found_underflows);
    if ((overflows > 0) != (found_overflows > 0) || (underflows > 0) != (found_underflows > 0)) begin
      unit_fail($sformatf("%s: %0d overflows and %0d underflows, expected %s%s", what, found_overflows,
                          found_underflows, overflows > 0 ? "overflows" : "no overflow",
                          underflows > 0 ? " and underflows" : " and no underflow"));
    end
  endfunction

  // the write clock fast or the read clock fast until the error shows, the clock nominal again after
  // a further settle time
  task automatic tx_clock_step(input bit write_fast, input int extra_cycles, input string what);
    int first_restarts;
    int overflows;
    int underflows;
    first_restarts = tx.restarts;
    overflows = tx_overflows;
    underflows = tx_underflows;
    if (write_fast) begin
      u_hrx_clock.scale = 0.97;
    end else begin
      u_core_clock.scale = 0.97;
    end
    for (int cycle = 0; cycle < 1000 && tx_overflows == overflows && tx_underflows == underflows; cycle++) begin
      @(negedge clk_core);
    end
    repeat (extra_cycles) @(negedge clk_core);
    u_hrx_clock.scale = 1.0;
    u_core_clock.scale = 1.0;
    expect_errors(what, write_fast, !write_fast, tx_overflows - overflows, tx_underflows - underflows);
    wait_restart(tx, first_restarts, what);
    measure_after(tx, what);
  endtask

  task automatic rx_clock_step(input bit write_fast, input int extra_cycles, input string what);
    int first_restarts;
    int overflows;
    int underflows;
    first_restarts = rx.restarts;
    overflows = rx_overflows;
    underflows = rx_underflows;
    if (write_fast) begin
      u_lrx_clock.scale = 0.97;
    end else begin
      u_htx_clock.scale = 0.97;
    end
    for (int cycle = 0; cycle < 1000 && rx_overflows == overflows && rx_underflows == underflows; cycle++) begin
      @(negedge clk_htx);
    end
    repeat (extra_cycles) @(negedge clk_htx);
    u_lrx_clock.scale = 1.0;
    u_htx_clock.scale = 1.0;
    expect_errors(what, write_fast, !write_fast, rx_overflows - overflows, rx_underflows - underflows);
    wait_restart(rx, first_restarts, what);
    measure_after(rx, what);
  endtask

  // eight host words left out: the reader runs dry
  task automatic tx_gap(input string what);
    int first_restarts;
    int underflows;
    first_restarts = tx.restarts;
    underflows = tx_underflows;
    @(negedge clk_hrx);
    hrx_gap_words = 8;
    #(40ns);
    expect_errors(what, 0, 1, 0, tx_underflows - underflows);
    wait_restart(tx, first_restarts, what);
    measure_after(tx, what);
  endtask

  // one domain's reset alone, optionally with a phase step of that domain's clock while it is held
  task automatic single_reset(input int domain, input real phase_step, input string what);
    fifo_stream stream;
    int first_restarts;
    stream = (domain < 2) ? tx : rx;
    first_restarts = stream.restarts;
    count_errors_from_here();
    fork
      pulse_reset(domain);
      begin
        #(8ns);
        case (domain)
          0: u_hrx_clock.phase_step = phase_step;
          1: u_core_clock.phase_step = phase_step;
          2: u_lrx_clock.phase_step = phase_step;
          default: u_htx_clock.phase_step = phase_step;
        endcase
      end
    join
    wait_restart(stream, first_restarts, what);
    expect_no_errors(what);
    measure_after(stream, what);
  endtask

  // ---------------------------------------------------------------------------
  // run

  int trials = 24;
  real trial_ns = 11000.0;

  initial begin : watchdog
    #(1000000ns);
    unit_fail("watchdog");
    $finish;
  end

  initial begin : main
    real hrx_shift;
    real lrx_shift;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    u_hrx_clock.wander_ppm = 300.0;
    u_lrx_clock.wander_ppm = 300.0;
    u_hrx_clock.wander_ns = 10000.0;
    u_lrx_clock.wander_ns = 10000.0;
    u_hrx_clock.running = 1'b1;
    u_core_clock.running = 1'b1;
    #(0.31ns);
    u_lrx_clock.running = 1'b1;
    #(0.27ns);
    u_htx_clock.running = 1'b1;
    #(30ns);

    // starts at spread phases with every delay mode
    for (int index = 0; index < trials; index++) begin
      hrx_shift = HRX_NS * real'((index * 7) % trials) / real'(trials);
      lrx_shift = HTX_NS * real'((index * 11) % trials) / real'(trials);
      start_trial(index, index % 4, hrx_shift, lrx_shift, index % 3);
      #(trial_ns * 1ns);
      end_trial(index, $sformatf("start %0d (%s, order %0d)", index, delay_name(index % 4), index % 3));
    end

    // errors, flushes and restarts
    tx_clock_step(1'b1, 0, "clk_hrx 3% fast (TX overflow)");
    tx_clock_step(1'b1, 400, "clk_hrx 3% fast for 400 cycles after the overflow");
    tx_clock_step(1'b0, 0, "clk_core 3% fast (TX underflow)");
    tx_gap("eight host words missing (TX underflow)");
    rx_clock_step(1'b1, 0, "clk_lrx 3% fast (RX overflow)");
    rx_clock_step(1'b1, 120, "clk_lrx 3% fast for 120 cycles after the overflow");
    rx_clock_step(1'b0, 0, "clk_htx 3% fast (RX underflow)");
    rx_clock_step(1'b0, 400, "clk_htx 3% fast for 400 cycles after the underflow");
    single_reset(0, 0.0, "rst_hrx_n alone");
    single_reset(1, 0.0, "rst_core_n alone");
    single_reset(2, 0.0, "rst_lrx_n alone");
    single_reset(3, 0.0, "rst_htx_n alone");
    single_reset(0, 0.45 * HRX_NS, "rst_hrx_n during a clk_hrx phase step");
    single_reset(1, 0.55 * CORE_NS, "rst_core_n during a clk_core phase step");
    single_reset(3, 0.45 * HTX_NS, "rst_htx_n during a clk_htx phase step");

    unit_note($sformatf("TX FIFO: %0d words, %0.2f to %0.2f read cycles from write to read, at most %0d of %0d entries seen occupied",
                        tx.words_read, tx.fewest_cycles, tx.most_cycles, tx.most_seen_fill, ENTRIES));
    unit_note($sformatf("RX FIFO: %0d words, %0.2f to %0.2f read cycles from write to read, at most %0d of %0d entries seen occupied",
                        rx.words_read, rx.fewest_cycles, rx.most_cycles, rx.most_seen_fill, ENTRIES));
    if (tx.most_seen_fill > ENTRIES - 1 || rx.most_seen_fill > ENTRIES - 1) begin
      unit_fail("a write side saw every entry occupied");
    end
    if (tx.most_seen_fill > ENTRIES - 1 || rx.most_seen_fill > ENTRIES - 1) begin
      unit_fail("a write side saw every entry occupied");
    end
    if (tx.windows < trials || rx.windows < trials) begin
      unit_fail($sformatf("trim windows opened %0d times on TX and %0d on RX for %0d starts", tx.windows, rx.windows,
                          trials));
    end
    $display("FIGURE fifo_tx_write_to_read_cycles %0.2f %0.2f", tx.fewest_cycles, tx.most_cycles);
    $display("FIGURE fifo_rx_write_to_read_cycles %0.2f %0.2f", rx.fewest_cycles, rx.most_cycles);
    $display("FIGURE fifo_tx_seen_occupied %0d", tx.most_seen_fill);
    $display("FIGURE fifo_rx_seen_occupied %0d", rx.most_seen_fill);
    $display("FIGURE fifo_tx_fill_after_trim %0d %0d", tx.most_low_after_trim, tx.most_fill_after_trim);
    $display("FIGURE fifo_rx_fill_after_trim %0d %0d", rx.most_low_after_trim, rx.most_fill_after_trim);
    $display("FIGURE fifo_tx_trims %0d %0d %0d", tx.windows, tx.trims, tx.most_trims);
    $display("FIGURE fifo_rx_trims %0d %0d %0d", rx.windows, rx.trims, rx.most_trims);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", fail_count);
    end
    $finish;
  end

endmodule
