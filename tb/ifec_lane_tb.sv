// Lane-level testbench of ifec_lane: directed lock, decoder, FIFO and reset cases on one lane
module ifec_lane_tb;
  import ifec_tb_pkg::*;
  import ifec_tb_checker_pkg::*;

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         clk_hrx;
  logic         clk_lrx;
  logic         clk_htx;
  logic         rst_hrx_n;
  logic         rst_lrx_n;
  logic         rst_htx_n;
  logic [199:0] hrx_data;
  logic         hrx_valid;
  logic [199:0] htx_data;
  logic         htx_valid;
  logic [199:0] ltx_data;
  logic [199:0] lrx_data;
  logic [99:0]  lrx_flag;
  logic         tx_enable;
  logic         rx_enable;
  logic         tx_lock;
  logic         rx_lock;
  logic         tx_overflow_toggle;
  logic         tx_underflow_toggle;
  logic         rx_overflow_toggle;
  logic         rx_underflow_toggle;
  logic [3:0]   rx_corrected0_gray;
  logic [3:0]   rx_corrected1_gray;
  logic [3:0]   rx_uncorrectable0_gray;
  logic [3:0]   rx_uncorrectable1_gray;
  logic [23:0]  scan_out;

  // SRAM ports, index 0 to 2 for the branches of delay 42, 84 and 126
  logic [6:0]   tx_waddr [3];
  logic [49:0]  tx_wdata [3];
  logic         tx_wen [3];
  logic [6:0]   tx_raddr [3];
  logic         tx_ren [3];
  logic [63:0]  tx_rword [3];
  logic [6:0]   rx_waddr [3];
  logic [49:0]  rx_wdata [3];
  logic         rx_wen [3];
  logic [6:0]   rx_raddr [3];
  logic         rx_ren [3];
  logic [63:0]  rx_rword [3];

  ifec_lane dut (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx),
    .clk_lrx                (clk_lrx),
    .clk_htx                (clk_htx),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n),
    .rst_lrx_n              (rst_lrx_n),
    .rst_htx_n              (rst_htx_n),
    .hrx_data               (hrx_data),
    .hrx_valid              (hrx_valid),
    .htx_data               (htx_data),
    .htx_valid              (htx_valid),
    .ltx_data               (ltx_data),
    .lrx_data               (lrx_data),
    .lrx_flag               (lrx_flag),
    .tx_mem42_waddr         (tx_waddr[0][5:0]),
    .tx_mem42_wdata         (tx_wdata[0]),
    .tx_mem42_wen           (tx_wen[0]),
    .tx_mem42_raddr         (tx_raddr[0][5:0]),
    .tx_mem42_ren           (tx_ren[0]),
    .tx_mem42_rdata         (tx_rword[0][49:0]),
    .tx_mem84_waddr         (tx_waddr[1]),
    .tx_mem84_wdata         (tx_wdata[1]),
    .tx_mem84_wen           (tx_wen[1]),
    .tx_mem84_raddr         (tx_raddr[1]),
    .tx_mem84_ren           (tx_ren[1]),
    .tx_mem84_rdata         (tx_rword[1][49:0]),
    .tx_mem126_waddr        (tx_waddr[2]),
    .tx_mem126_wdata        (tx_wdata[2]),
    .tx_mem126_wen          (tx_wen[2]),
    .tx_mem126_raddr        (tx_raddr[2]),
    .tx_mem126_ren          (tx_ren[2]),
    .tx_mem126_rdata        (tx_rword[2][49:0]),
    .rx_mem42_waddr         (rx_waddr[0][5:0]),
    .rx_mem42_wdata         (rx_wdata[0]),
    .rx_mem42_wen           (rx_wen[0]),
    .rx_mem42_raddr         (rx_raddr[0][5:0]),
    .rx_mem42_ren           (rx_ren[0]),
    .rx_mem42_rdata         (rx_rword[0][49:0]),
    .rx_mem84_waddr         (rx_waddr[1]),
    .rx_mem84_wdata         (rx_wdata[1]),
    .rx_mem84_wen           (rx_wen[1]),
    .rx_mem84_raddr         (rx_raddr[1]),
    .rx_mem84_ren           (rx_ren[1]),
    .rx_mem84_rdata         (rx_rword[1][49:0]),
    .rx_mem126_waddr        (rx_waddr[2]),
    .rx_mem126_wdata        (rx_wdata[2]),
    .rx_mem126_wen          (rx_wen[2]),
    .rx_mem126_raddr        (rx_raddr[2]),
    .rx_mem126_ren          (rx_ren[2]),
    .rx_mem126_rdata        (rx_rword[2][49:0]),
    .tx_enable              (tx_enable),
    .rx_enable              (rx_enable),
    .tx_lock                (tx_lock),
    .rx_lock                (rx_lock),
    .tx_overflow_toggle     (tx_overflow_toggle),
    .tx_underflow_toggle    (tx_underflow_toggle),
    .rx_overflow_toggle     (rx_overflow_toggle),
    .rx_underflow_toggle    (rx_underflow_toggle),
    .rx_corrected0_gray     (rx_corrected0_gray),
    .rx_corrected1_gray     (rx_corrected1_gray),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray),
    .scan_en                (1'b0),
    .scan_in                ('0),
    .scan_out               (scan_out)
  );

  assign tx_waddr[0][6] = 1'b0;
  assign tx_raddr[0][6] = 1'b0;
  assign rx_waddr[0][6] = 1'b0;
  assign rx_raddr[0][6] = 1'b0;

  // branch SRAMs
  fakeregfile_64x64 u_tx_mem42 (
    .rclk      (clk_core),
    .raddr_in  (tx_raddr[0][5:0]),
    .ren_in    (tx_ren[0]),
    .rdata_out (tx_rword[0]),
    .wclk      (clk_core),
    .waddr_in  (tx_waddr[0][5:0]),
    .wen_in    (tx_wen[0]),
    .wdata_in  ({14'd0, tx_wdata[0]}),
    .wmask_in  ('1)
  );

  fakeregfile_128x64 u_tx_mem84 (
    .rclk      (clk_core),
    .raddr_in  (tx_raddr[1]),
    .ren_in    (tx_ren[1]),
    .rdata_out (tx_rword[1]),
    .wclk      (clk_core),
    .waddr_in  (tx_waddr[1]),
    .wen_in    (tx_wen[1]),
    .wdata_in  ({14'd0, tx_wdata[1]}),
    .wmask_in  ('1)
  );

  fakeregfile_128x64 u_tx_mem126 (
    .rclk      (clk_core),
    .raddr_in  (tx_raddr[2]),
    .ren_in    (tx_ren[2]),
    .rdata_out (tx_rword[2]),
    .wclk      (clk_core),
    .waddr_in  (tx_waddr[2]),
    .wen_in    (tx_wen[2]),
    .wdata_in  ({14'd0, tx_wdata[2]}),
    .wmask_in  ('1)
  );

  fakeregfile_64x64 u_rx_mem42 (
    .rclk      (clk_lrx),
    .raddr_in  (rx_raddr[0][5:0]),
    .ren_in    (rx_ren[0]),
    .rdata_out (rx_rword[0]),
    .wclk      (clk_lrx),
    .waddr_in  (rx_waddr[0][5:0]),
    .wen_in    (rx_wen[0]),
    .wdata_in  ({14'd0, rx_wdata[0]}),
    .wmask_in  ('1)
  );

  fakeregfile_128x64 u_rx_mem84 (
    .rclk      (clk_lrx),
    .raddr_in  (rx_raddr[1]),
    .ren_in    (rx_ren[1]),
    .rdata_out (rx_rword[1]),
    .wclk      (clk_lrx),
    .waddr_in  (rx_waddr[1]),
    .wen_in    (rx_wen[1]),
    .wdata_in  ({14'd0, rx_wdata[1]}),
    .wmask_in  ('1)
  );

  fakeregfile_128x64 u_rx_mem126 (
    .rclk      (clk_lrx),
    .raddr_in  (rx_raddr[2]),
    .ren_in    (rx_ren[2]),
    .rdata_out (rx_rword[2]),
    .wclk      (clk_lrx),
    .waddr_in  (rx_waddr[2]),
    .wen_in    (rx_wen[2]),
    .wdata_in  ({14'd0, rx_wdata[2]}),
    .wmask_in  ('1)
  );

  ifec_tb_lane #(.LANE(0)) u_agent (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_hrx    (clk_hrx),
    .clk_lrx    (clk_lrx),
    .clk_htx    (clk_htx),
    .rst_hrx_n  (rst_hrx_n),
    .rst_lrx_n  (rst_lrx_n),
    .rst_htx_n  (rst_htx_n),
    .hrx_data   (hrx_data),
    .hrx_valid  (hrx_valid),
    .ltx_data   (ltx_data),
    .lrx_data   (lrx_data),
    .lrx_flag   (lrx_flag),
    .htx_data   (htx_data),
    .htx_valid  (htx_valid)
  );

  ifec_tb_lane_checker model;

  // ---------------------------------------------------------------------------
  // clk_core

  real core_period = 0.8889;
  real clock_origin = 1.0;
  bit clocks_running;

  function automatic real now();
    return $realtime / 1ns;
  endfunction

  task automatic wait_until(input real target);
    real delta;
    delta = target - now();
    if (delta > 0.0) begin
      #(delta * 1ns);
    end
  endtask

  initial begin : core_clock
    real edge_time;
    clk_core = 1'b0;
    wait (clocks_running);
    edge_time = clock_origin;
    forever begin
      wait_until(edge_time);
      clk_core = 1'b1;
      wait_until(edge_time + 0.5 * core_period);
      clk_core = 1'b0;
      edge_time = edge_time + core_period;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // run state

  string test_name;
  real watchdog_ns = 20000.0;
  bit run_started;

  initial begin : watchdog
    wait (run_started);
    #(watchdog_ns * 1ns);
    bench_fail($sformatf("watchdog: run %s did not finish in %0.1f ns", test_name, watchdog_ns));
    $finish;
  end

  // ---------------------------------------------------------------------------
  // output checks in every cycle

  // Reset edges seen by each domain, counted before each edge. A domain is judged from the edge after
  // the one at which its reset acts: before it, four-state outputs are X. From then on a control
  // output must never be X or Z.
  int core_reset_edges = 0;
  int lrx_reset_edges = 0;
  int htx_reset_edges = 0;
  int hrx_reset_edges = 0;
  bit core_known = 1'b0;
  bit lrx_known = 1'b0;
  bit htx_known = 1'b0;
  bit hrx_known = 1'b0;
  bit rx_locked_since_reset = 1'b0;
  longint corrected_base;
  longint uncorrectable_base;

  function automatic int gray_value(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int b = 2; b >= 0; b--) begin
      binary[b] = binary[b + 1] ^ gray[b];
    end
    return int'(binary);
  endfunction

  // first unknown bit of a control output, lowest index first
  function automatic bit known(input string name, input logic [6:0] value, input int width);
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        bench_fail($sformatf("%s%s is %s after reset", name, width > 1 ? $sformatf("[%0d]", b) : "",
                             value[b] === 1'bz ? "z" : "x"));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit branch_ports_known(input string side, input logic [6:0] waddr [3], input logic wen [3],
                                            input logic [6:0] raddr [3], input logic ren [3]);
    string port;
    for (int branch = 0; branch < 3; branch++) begin
      port = $sformatf("%s_mem%0d", side, branch_delay(branch + 1));
      if (!known({port, "_wen"}, wen[branch], 1) || !known({port, "_ren"}, ren[branch], 1) ||
          !known({port, "_waddr"}, waddr[branch], 7) || !known({port, "_raddr"}, raddr[branch], 7)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_branch_ports(input string side, input logic [6:0] waddr [3], input logic wen [3],
                                             input logic [6:0] raddr [3], input logic ren [3]);
    int last;
    for (int branch = 0; branch < 3; branch++) begin
      last = branch_delay(branch + 1);
      if (wen[branch] && int'(waddr[branch]) > last) begin
        bench_fail($sformatf("%s SRAM of delay %0d: write address %0d outside 0 to %0d", side, last, waddr[branch],
                             last));
      end
      if (ren[branch] && int'(raddr[branch]) > last) begin
        bench_fail($sformatf("%s SRAM of delay %0d: read address %0d outside 0 to %0d", side, last, raddr[branch],
                             last));
      end
      if (wen[branch] && ren[branch] && waddr[branch] == raddr[branch]) begin
        bench_fail($sformatf("%s SRAM of delay %0d: read and write of entry %0d in one cycle", side, last,
                             waddr[branch]));
      end
    end
  endfunction

  always @(posedge clk_core) begin
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= RESET_ACTED_EDGES - 1) begin
      core_known <= 1'b1;
    end
    if (core_known) begin
      if (branch_ports_known("tx", tx_waddr, tx_wen, tx_raddr, tx_ren) && known("tx_lock", tx_lock, 1) &&
          known("tx_underflow_toggle", tx_underflow_toggle, 1)) begin
        check_branch_ports("TX", tx_waddr, tx_wen, tx_raddr, tx_ren);
      end
      if ($isunknown(ltx_data)) begin
        bench_fail("unknown value on ltx_data");
      end
    end
    if (core_reset_edges >= RESET_ACTED_EDGES && tx_lock !== 1'b0) begin
      bench_fail("tx_lock not low during rst_core_n");
    end
    if (core_reset_edges >= RESET_ACTED_EDGES && ltx_data !== '0) begin
      bench_fail("ltx_data not zero during rst_core_n");
    end
  end

  always @(posedge clk_hrx) begin
    hrx_reset_edges <= rst_hrx_n ? 0 : hrx_reset_edges + 1;
    if (hrx_reset_edges >= RESET_ACTED_EDGES - 1) begin
      hrx_known <= 1'b1;
    end
    if (hrx_known) begin
      void'(known("tx_overflow_toggle", tx_overflow_toggle, 1));
    end
  end

  always @(posedge clk_htx) begin
    htx_reset_edges <= rst_htx_n ? 0 : htx_reset_edges + 1;
    if (htx_reset_edges >= RESET_ACTED_EDGES - 1) begin
      htx_known <= 1'b1;
    end
    if (htx_known) begin
      if (known("htx_valid", htx_valid, 1)) begin
        void'(known("rx_underflow_toggle", rx_underflow_toggle, 1));
      end
    end
  end

  // Gray counts: zero through an lrx reset and until the first codeword is counted after it
  always @(posedge clk_lrx) begin
    lrx_reset_edges <= rst_lrx_n ? 0 : lrx_reset_edges + 1;
    if (lrx_reset_edges >= RESET_ACTED_EDGES - 1) begin
      lrx_known <= 1'b1;
    end
    if (lrx_known) begin
      if (branch_ports_known("rx", rx_waddr, rx_wen, rx_raddr, rx_ren) && known("rx_lock", rx_lock, 1) &&
          known("rx_overflow_toggle", rx_overflow_toggle, 1) && known("rx_corrected0_gray", rx_corrected0_gray, 4) &&
          known("rx_corrected1_gray", rx_corrected1_gray, 4) &&
          known("rx_uncorrectable0_gray", rx_uncorrectable0_gray, 4) &&
          known("rx_uncorrectable1_gray", rx_uncorrectable1_gray, 4)) begin
        check_branch_ports("RX", rx_waddr, rx_wen, rx_raddr, rx_ren);
      end
    end
    if (lrx_reset_edges >= RESET_ACTED_EDGES) begin
      rx_locked_since_reset <= 1'b0;
      if (rx_lock !== 1'b0) begin
        bench_fail("rx_lock not low during rst_lrx_n");
      end
    end else if (rx_lock) begin
      rx_locked_since_reset <= 1'b1;
    end
    if (lrx_known && (lrx_reset_edges >= RESET_ACTED_EDGES || !rx_locked_since_reset) &&
        {rx_corrected0_gray, rx_corrected1_gray, rx_uncorrectable0_gray, rx_uncorrectable1_gray} != '0) begin
      bench_fail($sformatf("Gray counts %h %h %h %h not zero at rst_lrx_n", rx_corrected0_gray, rx_corrected1_gray,
                           rx_uncorrectable0_gray, rx_uncorrectable1_gray));
    end
    if (lrx_reset_edges >= RESET_ACTED_EDGES) begin
      corrected_base = model.total_corrected;
      uncorrectable_base = model.total_uncorrectable;
    end
  end

  // counts of both decoders against the bench model, modulo 16; the line must have been quiet
  function automatic void check_gray_counts(input string when_text);
    int corrected;
    int uncorrectable;
    corrected = (gray_value(rx_corrected0_gray) + gray_value(rx_corrected1_gray)) % 16;
    uncorrectable = (gray_value(rx_uncorrectable0_gray) + gray_value(rx_uncorrectable1_gray)) % 16;
    if (longint'(corrected) != (model.total_corrected - corrected_base) % 16 ||
        longint'(uncorrectable) != (model.total_uncorrectable - uncorrectable_base) % 16) begin
      bench_fail($sformatf("%s: Gray counts give %0d corrected and %0d uncorrectable modulo 16, the model %0d and %0d",
                           when_text, corrected, uncorrectable, model.total_corrected - corrected_base,
                           model.total_uncorrectable - uncorrectable_base));
    end else begin
      bench_note($sformatf("%s: Gray counts agree (%0d corrected, %0d uncorrectable since the lrx reset)", when_text,
                           model.total_corrected - corrected_base, model.total_uncorrectable - uncorrectable_base));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // stream switches against tx_lock: a stream restarted in cycle r sends its line word 0 in cycle
  // r + 6, where r is the first cycle with tx_lock high, or the cycle after the first with it low

  longint lock_rise_cycle = -1;
  longint lock_fall_cycle = -1;
  longint seen_valid_cycle = -1;
  longint seen_filler_cycle = -1;
  logic last_lock_sample = 1'b0;
  int switches_checked;

  always @(negedge clk_core) begin
    if (core_known && rst_core_n && tx_lock === 1'b1 && last_lock_sample !== 1'b1) begin
      lock_rise_cycle = model.core_cycles;
    end
    if (core_known && tx_lock === 1'b0 && last_lock_sample === 1'b1) begin
      lock_fall_cycle = model.core_cycles;
    end
    last_lock_sample = tx_lock;
  end

  always @(posedge clk_core) begin
    if (model.tx_valid_cycle != seen_valid_cycle) begin
      seen_valid_cycle = model.tx_valid_cycle;
      switches_checked++;
      if (seen_valid_cycle != lock_rise_cycle + FILLER_FIRST_WORD) begin
        bench_fail($sformatf("valid line word 0 in cycle %0d, tx_lock rose in cycle %0d", seen_valid_cycle,
                             lock_rise_cycle));
      end
    end
    if (model.tx_filler_cycle != seen_filler_cycle) begin
      seen_filler_cycle = model.tx_filler_cycle;
      switches_checked++;
      if (seen_filler_cycle != lock_fall_cycle + 1 + FILLER_FIRST_WORD) begin
        bench_fail($sformatf("filler line word 0 in cycle %0d, tx_lock fell in cycle %0d", seen_filler_cycle,
                             lock_fall_cycle));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO error toggles against the flushes they cause

  int rx_underflow_changes;
  int rx_overflow_changes;
  int tx_underflow_changes;
  int tx_overflow_changes;
  int htx_valid_falls;
  logic last_htx_valid = 1'b0;
  logic last_rx_underflow = 1'b0;
  logic last_rx_overflow = 1'b0;
  logic last_tx_underflow = 1'b0;
  logic last_tx_overflow = 1'b0;

  always @(posedge clk_htx) begin
    if (htx_reset_edges == 0 && rst_htx_n) begin
      if (rx_underflow_toggle != last_rx_underflow) begin
        rx_underflow_changes++;
      end
      if (last_htx_valid && !htx_valid) begin
        htx_valid_falls++;
      end
    end
    last_htx_valid <= htx_valid;
    last_rx_underflow <= rx_underflow_toggle;
  end

  always @(posedge clk_lrx) begin
    if (rst_lrx_n && rx_overflow_toggle != last_rx_overflow) begin
      rx_overflow_changes++;
    end
    last_rx_overflow <= rx_overflow_toggle;
  end

  int tx_lock_falls;
  logic last_tx_lock = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n && last_tx_lock && !tx_lock) begin
      tx_lock_falls++;
    end
    last_tx_lock <= tx_lock;
    if (rst_core_n && tx_underflow_toggle != last_tx_underflow) begin
      tx_underflow_changes++;
    end
    last_tx_underflow <= tx_underflow_toggle;
  end

  always @(posedge clk_hrx) begin
    if (rst_hrx_n && tx_overflow_toggle != last_tx_overflow) begin
      tx_overflow_changes++;
    end
    last_tx_overflow <= tx_overflow_toggle;
  end

  // ---------------------------------------------------------------------------
  // common steps

  task automatic power_on(input real ppm);
    real hrx_phase;
    real lrx_phase;
    real htx_phase;
    hrx_phase = core_period * 18.0 / 17.0 * 0.3;
    lrx_phase = core_period * 0.55;
    htx_phase = core_period * 18.0 / 17.0 * 0.8;
    u_agent.configure_clocks(core_period, hrx_phase, lrx_phase, htx_phase, ppm);
    rst_core_n = 1'b0;
    u_agent.set_resets(1'b0);
    clocks_running = 1'b1;
    u_agent.start_clocks(clock_origin);
    #(20ns);
    rst_core_n = 1'b1;
    u_agent.set_resets(1'b1);
  endtask

  task automatic wait_settled(input bit tx, input bit rx, input real timeout_ns, input string what);
    real limit;
    limit = now() + timeout_ns;
    while ((tx && !model.tx_settled()) || (rx && !model.rx_settled())) begin
      if (now() > limit) begin
        bench_fail($sformatf("%s: not locked within %0.1f ns (TX expected at host word %0d, RX at line word %0d)",
                             what, timeout_ns, model.tx_expected_lock, model.rx_expected_lock));
        return;
      end
      wait_cycles(16);
    end
  endtask

  task automatic pulse_core_reset();
    int cycles;
    cycles = int'($ceil(16.0 / core_period));
    @(negedge clk_core);
    #(0.05ns);
    model.core_reset_begin(int'($ceil(real'(cycles) * 17.0 / 18.0)) + 2);
    rst_core_n = 1'b0;
    bench_note("rst_core_n asserted");
    repeat (cycles) @(negedge clk_core);
    #(0.05ns);
    rst_core_n = 1'b1;
    wait_cycles(2);
    model.core_reset_end();
  endtask

  // a received marker codeword of the current line stream with bits 0 to 49 wrong at the given places
  function automatic void marker_errors(input longint number, input int first, input int second, input int third,
                                        input int fourth = -1);
    model.inject(number * CODEWORDS_PER_MARKER, 0, first, 0);
    model.inject(number * CODEWORDS_PER_MARKER, 0, second, 0);
    model.inject(number * CODEWORDS_PER_MARKER, 0, third, 0);
    if (fourth >= 0) begin
      model.inject(number * CODEWORDS_PER_MARKER, 0, fourth, 0);
    end
  endfunction

  // One flagged one-level error in each codeword, its symbol stepping so that every symbol of the
  // codeword meets every place of the 25-codeword gearbox cycle; marker codewords are skipped.
  function automatic void inject_flag_sweep(input longint first);
    longint codeword;
    int symbol;
    for (int step = 0; step < 25 * 72; step++) begin
      codeword = first + step;
      if (codeword % CODEWORDS_PER_MARKER == 0) begin
        continue;
      end
      symbol = (step / 25 + 7 * (step % 25)) % 72;
      model.inject(codeword, 1, symbol, 1);
      model.inject(codeword, 2, symbol, 0);
    end
  endfunction

  // One wrong bit on a flagged bit in each codeword, stepped like the flag sweep, so that the
  // named position of each decoder meets every symbol.
  function automatic void inject_flagged_singles(input longint first, input int count);
    longint codeword;
    int symbol;
    for (int step = 0; step < count; step++) begin
      codeword = first + step;
      if (codeword % CODEWORDS_PER_MARKER == 0) begin
        continue;
      end
      symbol = (step / 25 + 7 * (step % 25)) % 72;
      model.inject(codeword, 2, symbol, 0);
      model.inject(codeword, 0, 2 * symbol + (step / 25) % 2, 0);
    end
  endfunction

  // wait until the line carries no injected error for a while, so that the Gray counts are still
  task automatic wait_line_quiet(input longint last_codeword);
    while (model.rx_future_codeword(0) <= last_codeword + 40) begin
      wait_cycles(16);
    end
    wait_cycles(64);
  endtask

  // host TX clock faster for a while: each RX underflow toggles once and flushes once
  task automatic htx_underflow(input string what);
    int changes;
    int falls;
    changes = rx_underflow_changes;
    falls = htx_valid_falls;
    u_agent.htx_step(0.97, 300);
    wait_cycles(40);
    bench_note($sformatf("%s: rx_underflow_toggle changed %0d times, htx_valid fell %0d times", what,
                         rx_underflow_changes - changes, htx_valid_falls - falls));
    if (rx_underflow_changes - changes < 1 || rx_underflow_changes - changes != htx_valid_falls - falls) begin
      bench_fail($sformatf("%s: rx_underflow_toggle changed %0d times for %0d flushes", what,
                           rx_underflow_changes - changes, htx_valid_falls - falls));
    end
  endtask

  // clk_hrx fast from the next falling edge until the TX FIFO reports its overflow; the FIFO's later
  // start keeps the fill of a nominal clock
  task automatic hrx_step_to_overflow(input real scale, input int limit);
    int changes;
    @(negedge clk_hrx);
    #(0.05ns);
    model.tx_disturbed(limit + 100);
    changes = tx_overflow_changes;
    model.hrx_scale = scale;
    for (int cycle = 0; cycle < limit && tx_overflow_changes == changes; cycle++) begin
      @(negedge clk_hrx);
    end
    model.hrx_scale = 1.0;
  endtask

  function automatic void check_tx_errors(input string what, input int toggles, input int drops);
    bench_note($sformatf("%s: %0d toggles of the TX FIFO error output, tx_lock fell %0d times", what, toggles,
                         drops));
    if (toggles != 1 || drops != 1) begin
      bench_fail($sformatf("%s: %0d toggles of the TX FIFO error output and %0d drops of tx_lock, expected one each",
                           what, toggles, drops));
    end
  endfunction

  task automatic finish_run();
    wait_cycles(150);
    model.final_check();
    if (worst_tx_latency > real'(TX_LATENCY_LIMIT) || worst_rx_latency > real'(RX_LATENCY_LIMIT)) begin
      bench_fail($sformatf("latency TX %0.2f, RX %0.2f cycles over the limits", worst_tx_latency, worst_rx_latency));
    end
    bench_note($sformatf("TX lock %0d, RX lock %0d, %0d line words and %0d host words checked", tx_lock, rx_lock,
                         tx_checked[0], rx_checked[0]));
    bench_note($sformatf("%0d filler segments, %0d filler line words checked, longest level run outside the valid stream %0d symbols, %0d switches against tx_lock, %0d host words dropped by the RX FIFO's trim",
                         model.tx_filler_segments, model.tx_filler_checked, model.tx_longest_run, switches_checked,
                         model.rx_total_drops));
    if (model.tx_filler_segments == 0 || switches_checked == 0) begin
      bench_fail("no filler segment or stream switch was checked");
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", fail_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // offsets: transmit lock at symbol offset 16, where the shifter's 16-symbol level is used alone,
  // and the receive lock tolerance, flag shifter and decoder cases while the transmit side searches

  task automatic run_offsets();
    longint first;
    model.configure_tx_generated(6, 16);
    model.configure_rx_generated(9, 3);

    // exactly three wrong marker bits: the three markers that give lock and the four after it
    marker_errors(3, 0, 1, 2);
    marker_errors(4, 47, 48, 49);
    marker_errors(5, 10, 25, 40);
    marker_errors(6, 3, 20, 33);
    marker_errors(7, 15, 16, 31);
    marker_errors(8, 5, 27, 44);
    marker_errors(9, 8, 9, 41);
    power_on(60.0);
    u_agent.start_traffic();
    wait_settled(1'b0, 1'b1, 4500.0, "RX lock with three wrong marker bits");

    first = model.rx_future_codeword(16);
    inject_flag_sweep(first);
    inject_flagged_singles(first + 25 * 72, 25 * 72);
    wait_line_quiet(first + 2 * 25 * 72);
    check_gray_counts("after the flag sweeps");
    htx_underflow("first host TX clock step");
    wait_settled(1'b0, 1'b1, 1500.0, "RX data after the first underflow");
    htx_underflow("second host TX clock step");

    // three bad transmit markers right after lock keep it
    wait_settled(1'b1, 1'b1, 9000.0, "TX lock at offset 16");
    model.tx_bad_markers(3, 0);
    wait_cycles(3 * TX_MARKER_PERIOD + 300);
    if (tx_starts[0] != 1 || !tx_lock) begin
      bench_fail("TX lock lost after three bad markers that followed the lock");
    end
    check_gray_counts("end of run");
  endtask

  // ---------------------------------------------------------------------------
  // resets in mid-traffic, each checked at the outputs of its domain

  task automatic run_resets();
    int changes;
    int ends;
    model.configure_tx_generated(6, 0);
    model.configure_rx_generated(9, 0);
    power_on(-80.0);
    u_agent.start_traffic();
    wait_settled(1'b1, 1'b1, 2500.0, "first lock");

    // Transmit: four bad markers drop the lock, and three right after the relock keep it. The
    // receive side meanwhile counts across rst_lrx_n.
    fork
      begin
        model.tx_bad_markers(4, 20);
        wait_settled(1'b1, 1'b0, 4 * 544 * 1.0 + 2500.0, "TX relock after four bad markers");
        model.tx_bad_markers(3, 0);
        wait_cycles(3 * TX_MARKER_PERIOD + 300);
        if (tx_starts[0] != 2 || !tx_lock) begin
          bench_fail("TX lock lost after three bad markers that followed a relock");
        end
      end
      begin
        model.inject_single_errors(model.rx_future_codeword(8), 20, 3);
        inject_flagged_singles(model.rx_future_codeword(80), 60);
        wait_line_quiet(model.rx_future_codeword(80) + 60);
        check_gray_counts("before rst_lrx_n");
        u_agent.pulse_lrx_reset();
        wait_settled(1'b0, 1'b1, 2500.0, "relock after rst_lrx_n");
        model.inject_single_errors(model.rx_future_codeword(8), 5, 4);
        wait_line_quiet(model.rx_future_codeword(8) + 25);
        check_gray_counts("after rst_lrx_n");
        u_agent.pulse_htx_reset();
      end
    join

    // Each TX FIFO error toggles its side's output once and ends the valid stream once. The host
    // RX clock runs fast only until the overflow shows, so that exactly one error is expected, and
    // latency is judged again once the FIFO has restarted on nominal clocks.
    changes = tx_overflow_changes;
    ends = tx_lock_falls;
    model.latency_checked = 1'b0;
    hrx_step_to_overflow(0.97, 600);
    wait_cycles(64);
    check_tx_errors("host RX clock step", tx_overflow_changes - changes, tx_lock_falls - ends);
    wait_settled(1'b1, 1'b0, 2500.0, "relock after the host RX clock step");
    model.latency_checked = 1'b1;
    changes = tx_underflow_changes;
    ends = tx_lock_falls;
    u_agent.hrx_gap(8);
    wait_cycles(64);
    check_tx_errors("eight missing host words", tx_underflow_changes - changes, tx_lock_falls - ends);
    wait_settled(1'b1, 1'b0, 2500.0, "relock after the gap");

    u_agent.pulse_hrx_reset();
    wait_settled(1'b1, 1'b1, 2500.0, "relock after rst_hrx_n");
    pulse_core_reset();
    wait_settled(1'b1, 1'b1, 2500.0, "relock after rst_core_n");
    check_gray_counts("end of run");
  endtask

  // ---------------------------------------------------------------------------
  // filler: the receive side sees only a far end's filler for four marker periods and must neither
  // lock nor count; the transmit side sends filler with tx_enable low, after a TX FIFO flush and
  // after rst_core_n, each switch in its cycle against tx_lock. The receive search has slipped to
  // offset 4 by the time the far end's markers begin, 16 words after its fourth period, so the
  // stream is sent at that offset and locks two marker periods later.

  task automatic run_filler();
    int changes;
    model.configure_tx_generated(6, 0);
    model.configure_rx_generated(4 * RX_MARKER_PERIOD + 16, 4);
    power_on(30.0);
    u_agent.start_traffic();
    model.rx_expected_lock = 4 * RX_MARKER_PERIOD + 16 + 2 * RX_MARKER_PERIOD;
    wait_settled(1'b1, 1'b0, 2500.0, "TX lock");
    if (rx_lock !== 1'b0 || rx_checked[0] != 0) begin
      bench_fail("receive side locked on the far end's filler");
    end

    // tx_enable low: the line carries filler until the lane is enabled again
    model.tx_disabled();
    tx_enable = 1'b0;
    wait_cycles(700);
    if (tx_lock !== 1'b0) begin
      bench_fail("tx_lock high with tx_enable low");
    end
    u_agent.tx_enabled(64);
    tx_enable = 1'b1;
    wait_settled(1'b1, 1'b0, 2500.0, "TX relock after tx_enable");

    // a TX FIFO flush by a gap of eight host words
    changes = tx_underflow_changes;
    u_agent.hrx_gap(8);
    wait_settled(1'b1, 1'b1, 4000.0, "TX relock after the gap and RX lock after the filler");
    if (tx_underflow_changes == changes) begin
      bench_fail("eight missing host words flushed no TX FIFO");
    end
    check_gray_counts("after the filler on the receive side");
    pulse_core_reset();
    wait_settled(1'b1, 1'b1, 2500.0, "relock after rst_core_n");

    // Four bad markers drop the lock, and the relock's confirm marker is bad. The first match
    // lands on the last take before the idle slot (16 words past a period), so its realignment
    // meets a cycle without a take.
    model.tx_bad_confirm(16);
    wait_settled(1'b1, 1'b0, 9000.0, "TX relock after a bad confirm marker");
  endtask

  // ---------------------------------------------------------------------------
  // restarts: rst_htx_n alone during a clk_htx phase step, and rst_hrx_n alone during a clk_hrx
  // frequency step that ends inside the TX FIFO's trim window; the latency after each restart is
  // held to the limits

  task automatic run_restarts();
    real tx_worst;
    real rx_worst;
    model.configure_tx_generated(6, 0);
    model.configure_rx_generated(9, 0);
    power_on(0.0);
    u_agent.start_traffic();
    wait_settled(1'b1, 1'b1, 2500.0, "first lock");

    // RX: a phase step of 0.45 clk_htx cycle while rst_htx_n is held
    rx_worst = worst_rx_latency;
    worst_rx_latency = 0.0;
    fork
      u_agent.pulse_htx_reset();
      begin
        wait_cycles(8);
        u_agent.htx_step(1.45, 1);
      end
    join
    wait_cycles(1200);
    bench_note($sformatf("rst_htx_n during a clk_htx phase step: RX latency after the restart %0.2f clk_lrx cycles (limit %0d)",
                         worst_rx_latency, RX_LATENCY_LIMIT));
    if (worst_rx_latency == 0.0 || worst_rx_latency > real'(RX_LATENCY_LIMIT)) begin
      bench_fail($sformatf("RX latency %0.2f cycles after rst_htx_n during a clk_htx phase step", worst_rx_latency));
    end
    rx_worst = (worst_rx_latency > rx_worst) ? worst_rx_latency : rx_worst;

    // TX: clk_hrx 3% fast, rst_hrx_n after 100 of its cycles, the step over 170 cycles later. The
    // FIFO restarts about 25 cycles after the reset, so the step leaves it four words fuller than
    // a locked start, short of an overflow, and only the trim takes them out again.
    model.latency_checked = 1'b0;
    tx_worst = worst_tx_latency;
    fork
      u_agent.hrx_step(0.97, 270);
      begin
        repeat (100) @(negedge clk_hrx);
        u_agent.pulse_hrx_reset();
      end
    join
    model.latency_checked = 1'b1;
    worst_tx_latency = 0.0;
    wait_settled(1'b1, 1'b0, 2500.0, "TX relock after rst_hrx_n during a clk_hrx step");
    wait_cycles(600);
    bench_note($sformatf("rst_hrx_n during a clk_hrx step: TX latency after the restart %0.2f clk_core cycles (limit %0d)",
                         worst_tx_latency, TX_LATENCY_LIMIT));
    if (worst_tx_latency == 0.0 || worst_tx_latency > real'(TX_LATENCY_LIMIT)) begin
      bench_fail($sformatf("TX latency %0.2f cycles after rst_hrx_n during a clk_hrx step", worst_tx_latency));
    end
    worst_tx_latency = (tx_worst > worst_tx_latency) ? tx_worst : worst_tx_latency;
    worst_rx_latency = rx_worst;
  endtask

  // ---------------------------------------------------------------------------
  // run selection

  initial begin : main
    real period;
    rst_core_n = 1'b0;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
    model = u_agent.model;
    keep_going = $test$plusargs("keep_going");
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "offsets";
    end
    bench_note($sformatf("lane run %s, clk_core period %0.4f ns", test_name, core_period));
    load_filler_case();
    run_started = 1'b1;
    case (test_name)
      "offsets": run_offsets();
      "resets": run_resets();
      "filler": run_filler();
      "restarts": run_restarts();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
