// Top-level testbench of ifec_top: all eight lanes, the register file and the resets
module ifec_top_tb;
  import ifec_tb_pkg::*;
  import ifec_tb_checker_pkg::*;

  // dispatch a call to the agent of a lane chosen at run time
`define ON_LANE(lane, call) \
  case (lane) \
    0: u_lane0.call; \
    1: u_lane1.call; \
    2: u_lane2.call; \
    3: u_lane3.call; \
    4: u_lane4.call; \
    5: u_lane5.call; \
    6: u_lane6.call; \
    default: u_lane7.call; \
  endcase

  // the same call on every lane agent, side by side
`define EVERY_LANE(call) \
  fork \
    u_lane0.call; \
    u_lane1.call; \
    u_lane2.call; \
    u_lane3.call; \
    u_lane4.call; \
    u_lane5.call; \
    u_lane6.call; \
    u_lane7.call; \
  join

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic [7:0]   clk_hrx;
  logic [7:0]   clk_lrx;
  logic [7:0]   clk_htx;
  logic [7:0]   rst_hrx_n;
  logic [7:0]   rst_lrx_n;
  logic [7:0]   rst_htx_n;
  logic [199:0] hrx_data [LANES];
  logic [7:0]   hrx_valid;
  logic [199:0] htx_data [LANES];
  logic [7:0]   htx_valid;
  logic [199:0] ltx_data [LANES];
  logic [199:0] lrx_data [LANES];
  logic [99:0]  lrx_flag [LANES];
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [194:0] scan_out;

  ifec_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_hrx       (clk_hrx),
    .clk_lrx       (clk_lrx),
    .clk_htx       (clk_htx),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_hrx_n     (rst_hrx_n),
    .rst_lrx_n     (rst_lrx_n),
    .rst_htx_n     (rst_htx_n),
    .hrx0_data     (hrx_data[0]),
    .hrx0_valid    (hrx_valid[0]),
    .hrx1_data     (hrx_data[1]),
    .hrx1_valid    (hrx_valid[1]),
    .hrx2_data     (hrx_data[2]),
    .hrx2_valid    (hrx_valid[2]),
    .hrx3_data     (hrx_data[3]),
    .hrx3_valid    (hrx_valid[3]),
    .hrx4_data     (hrx_data[4]),
    .hrx4_valid    (hrx_valid[4]),
    .hrx5_data     (hrx_data[5]),
    .hrx5_valid    (hrx_valid[5]),
    .hrx6_data     (hrx_data[6]),
    .hrx6_valid    (hrx_valid[6]),
    .hrx7_data     (hrx_data[7]),
    .hrx7_valid    (hrx_valid[7]),
    .htx0_data     (htx_data[0]),
    .htx0_valid    (htx_valid[0]),
    .htx1_data     (htx_data[1]),
    .htx1_valid    (htx_valid[1]),
    .htx2_data     (htx_data[2]),
    .htx2_valid    (htx_valid[2]),
    .htx3_data     (htx_data[3]),
    .htx3_valid    (htx_valid[3]),
    .htx4_data     (htx_data[4]),
    .htx4_valid    (htx_valid[4]),
    .htx5_data     (htx_data[5]),
    .htx5_valid    (htx_valid[5]),
    .htx6_data     (htx_data[6]),
    .htx6_valid    (htx_valid[6]),
    .htx7_data     (htx_data[7]),
    .htx7_valid    (htx_valid[7]),
    .ltx0_data     (ltx_data[0]),
    .ltx1_data     (ltx_data[1]),
    .ltx2_data     (ltx_data[2]),
    .ltx3_data     (ltx_data[3]),
    .ltx4_data     (ltx_data[4]),
    .ltx5_data     (ltx_data[5]),
    .ltx6_data     (ltx_data[6]),
    .ltx7_data     (ltx_data[7]),
    .lrx0_data     (lrx_data[0]),
    .lrx0_flag     (lrx_flag[0]),
    .lrx1_data     (lrx_data[1]),
    .lrx1_flag     (lrx_flag[1]),
    .lrx2_data     (lrx_data[2]),
    .lrx2_flag     (lrx_flag[2]),
    .lrx3_data     (lrx_data[3]),
    .lrx3_flag     (lrx_flag[3]),
    .lrx4_data     (lrx_data[4]),
    .lrx4_flag     (lrx_flag[4]),
    .lrx5_data     (lrx_data[5]),
    .lrx5_flag     (lrx_flag[5]),
    .lrx6_data     (lrx_data[6]),
    .lrx6_flag     (lrx_flag[6]),
    .lrx7_data     (lrx_data[7]),
    .lrx7_flag     (lrx_flag[7]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // lane agents
`define LANE_AGENT(index) \
  ifec_tb_lane #(.LANE(index)) u_lane``index ( \
    .clk_core   (clk_core), \
    .rst_core_n (rst_core_n), \
    .clk_hrx    (clk_hrx[index]), \
    .clk_lrx    (clk_lrx[index]), \
    .clk_htx    (clk_htx[index]), \
    .rst_hrx_n  (rst_hrx_n[index]), \
    .rst_lrx_n  (rst_lrx_n[index]), \
    .rst_htx_n  (rst_htx_n[index]), \
    .hrx_data   (hrx_data[index]), \
    .hrx_valid  (hrx_valid[index]), \
    .ltx_data   (ltx_data[index]), \
    .lrx_data   (lrx_data[index]), \
    .lrx_flag   (lrx_flag[index]), \
    .htx_data   (htx_data[index]), \
    .htx_valid  (htx_valid[index]) \
  );

  `LANE_AGENT(0)
  `LANE_AGENT(1)
  `LANE_AGENT(2)
  `LANE_AGENT(3)
  `LANE_AGENT(4)
  `LANE_AGENT(5)
  `LANE_AGENT(6)
  `LANE_AGENT(7)

  ifec_tb_axi u_axi (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ---------------------------------------------------------------------------
  // clk_core and clk_cfg, divided by two at the pin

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
    bit second;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    wait (clocks_running);
    edge_time = clock_origin;
    forever begin
      wait_until(edge_time);
      clk_core = 1'b1;
      clk_cfg = ~second;
      second = ~second;
      wait_until(edge_time + 0.5 * core_period);
      clk_core = 1'b0;
      edge_time = edge_time + core_period;
    end
  end

  // ---------------------------------------------------------------------------
  // run state

  string test_name;
  logic [31:0] expected_fifo_errors = '0;
  logic [15:0] lock_status_mask = 16'hFFFF;
  real watchdog_ns;
  bit run_started;

  initial begin : watchdog
    real limit;
    wait (run_started);
    limit = watchdog_ns;
    if ($value$plusargs("watchdog_ns=%f", limit)) begin
      bench_note($sformatf("watchdog at %0.1f ns", limit));
    end
    #(limit * 1ns);
    bench_fail($sformatf("watchdog: run %s did not finish in %0.1f ns", test_name, limit));
    $finish;
  end

  function automatic ifec_tb_lane_checker lane_model(input int lane);
    case (lane)
      0: return u_lane0.model;
      1: return u_lane1.model;
      2: return u_lane2.model;
      3: return u_lane3.model;
      4: return u_lane4.model;
      5: return u_lane5.model;
      6: return u_lane6.model;
      default: return u_lane7.model;
    endcase
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // case files

  task automatic load_case(input int slot, input string name);
    string folder;
    string key;
    int value;
    int handle;
    int fields;
    int base;
    folder = {"tests/cases/", name, "/"};
    base = slot * CASE_WORDS;
    case_name[slot] = name;
    handle = $fopen({folder, "meta.txt"}, "r");
    if (handle == 0) begin
      bench_fail($sformatf("case %s: cannot open %smeta.txt", name, folder));
      return;
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%s %d\n", key, value);
      if (fields != 2) begin
        break;
      end
      case (key)
        "tx_first_marker": case_tx_first_marker[slot] = value;
        "tx_offset": case_tx_offset[slot] = value;
        "tx_lock_word": case_tx_lock_word[slot] = value;
        "host_in_words": case_host_in_words[slot] = value;
        "line_out_words": case_line_out_words[slot] = value;
        "rx_offset": case_rx_offset[slot] = value;
        "rx_lock_word": case_rx_lock_word[slot] = value;
        "line_in_words": case_line_in_words[slot] = value;
        "host_out_words": case_host_out_words[slot] = value;
        "corrected": case_corrected[slot] = value;
        "uncorrectable": case_uncorrectable[slot] = value;
        "flag_candidates": case_flag_candidates[slot] = value;
        default: ;
      endcase
    end
    $fclose(handle);
    if (case_host_in_words[slot] <= 0 || case_host_in_words[slot] > CASE_WORDS || case_line_in_words[slot] <= 0 ||
        case_line_in_words[slot] > CASE_WORDS || case_line_out_words[slot] > CASE_WORDS ||
        case_host_out_words[slot] > CASE_WORDS) begin
      bench_fail($sformatf("case %s: word counts in meta.txt missing or too large", name));
      return;
    end
    for (int index = base; index < base + CASE_WORDS; index++) begin
      case_host_in[index] = '0;
      case_line_out[index] = '0;
      case_line_out_precoded[index] = '0;
      case_line_in[index] = '0;
      case_host_out[index] = '0;
    end
    $readmemh({folder, "host_in.hex"}, case_host_in, base, base + case_host_in_words[slot] - 1);
    $readmemh({folder, "line_out.hex"}, case_line_out, base, base + case_line_out_words[slot] - 1);
    $readmemh({folder, "line_out_precoded.hex"}, case_line_out_precoded, base, base + case_line_out_words[slot] - 1);
    $readmemh({folder, "line_in.hex"}, case_line_in, base, base + case_line_in_words[slot] - 1);
    $readmemh({folder, "host_out.hex"}, case_host_out, base, base + case_host_out_words[slot] - 1);
    bench_note($sformatf("case %s: TX lock at host word %0d (offset %0d), RX lock at line word %0d (offset %0d)",
                         name, case_tx_lock_word[slot], case_tx_offset[slot], case_rx_lock_word[slot],
                         case_rx_offset[slot]));
  endtask

  // ---------------------------------------------------------------------------
  // common steps

  // clk_hrx and clk_htx phases spread over the lanes
  task automatic configure_lane_clocks(input int lane, input real ppm);
    real hrx_phase;
    real lrx_phase;
    real htx_phase;
    hrx_phase = core_period * 18.0 / 17.0 * (real'((lane * 5) % 8) + 0.5) / 8.0;
    lrx_phase = core_period * (real'(lane) + 0.25) / 8.0;
    htx_phase = core_period * 18.0 / 17.0 * (real'((lane * 3) % 8) + 0.75) / 8.0;
    `ON_LANE(lane, configure_clocks(core_period, hrx_phase, lrx_phase, htx_phase, ppm))
  endtask

  function automatic void lane_from_case(input int lane, input int slot);
    lane_model(lane).use_case(slot);
    lane_model(lane).configure_tx_file();
    lane_model(lane).configure_rx_file();
  endfunction

  function automatic void lane_generated(input int lane);
    lane_model(lane).configure_tx_generated(6 + 3 * lane, 0);
    lane_model(lane).configure_rx_generated(8 + 3 * lane, 0);
  endfunction

  // all domains in reset for 20 ns with clocks running, then FLAG_CANDIDATES from CONFIG
  task automatic power_on();
    logic [31:0] data;
    logic [1:0] response;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      `ON_LANE(lane, set_resets(1'b0))
    end
    clocks_running = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      `ON_LANE(lane, start_clocks(clock_origin))
    end
    #(20ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      `ON_LANE(lane, set_resets(1'b1))
    end
    repeat (8) @(posedge clk_cfg);
    u_axi.read(ADDR_CONFIG, data, response);
    flag_candidates = int'(data[11:8]);
    bench_note($sformatf("CONFIG %08h, FLAG_CANDIDATES %0d", data, flag_candidates));
    for (int slot = 0; slot < CASE_SLOTS; slot++) begin
      if (case_name[slot] != "" && case_flag_candidates[slot] != flag_candidates) begin
        bench_fail($sformatf("CONFIG gives FLAG_CANDIDATES %0d, case %s was made with %0d", flag_candidates,
                             case_name[slot], case_flag_candidates[slot]));
      end
    end
  endtask

  task automatic start_all_traffic();
    fork
      u_lane0.start_traffic();
      u_lane1.start_traffic();
      u_lane2.start_traffic();
      u_lane3.start_traffic();
      u_lane4.start_traffic();
      u_lane5.start_traffic();
      u_lane6.start_traffic();
      u_lane7.start_traffic();
    join
  endtask

  // wait until each lane in the mask has locked both directions more often than before
  task automatic wait_locks(input logic [7:0] tx_mask, input logic [7:0] rx_mask, input int tx_before [LANES],
                            input int rx_before [LANES], input real timeout_ns, input string what);
    real limit;
    bit done;
    limit = now() + timeout_ns;
    forever begin
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((tx_mask[lane] && tx_starts[lane] <= tx_before[lane]) ||
            (rx_mask[lane] && rx_starts[lane] <= rx_before[lane])) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      if (now() > limit) begin
        bench_fail($sformatf("%s: TX lanes %08b and RX lanes %08b did not lock within %0.1f ns", what, tx_mask,
                             rx_mask, timeout_ns));
        return;
      end
      repeat (8) @(posedge clk_cfg);
    end
  endtask

  // wait until the lanes in the masks carry checked data with no relock outstanding
  task automatic wait_settled(input logic [7:0] tx_mask, input logic [7:0] rx_mask, input real timeout_ns,
                              input string what);
    real limit;
    bit done;
    limit = now() + timeout_ns;
    forever begin
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((tx_mask[lane] && !lane_model(lane).tx_settled()) || (rx_mask[lane] && !lane_model(lane).rx_settled())) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      if (now() > limit) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (tx_mask[lane] && !lane_model(lane).tx_settled()) begin
            bench_fail($sformatf("%s: lane %0d TX not locked within %0.1f ns (expected marker at host word %0d)", what,
                                 lane, timeout_ns, lane_model(lane).tx_expected_lock));
          end
          if (rx_mask[lane] && !lane_model(lane).rx_settled()) begin
            bench_fail($sformatf("%s: lane %0d RX not locked within %0.1f ns (expected marker at line word %0d)", what,
                                 lane, timeout_ns, lane_model(lane).rx_expected_lock));
          end
        end
        return;
      end
      repeat (8) @(posedge clk_cfg);
    end
  endtask

  // wait until the case lanes have been checked against every expected word of their files
  task automatic wait_case_words(input logic [7:0] tx_mask, input logic [7:0] rx_mask, input real timeout_ns);
    real limit;
    bit done;
    int slot;
    limit = now() + timeout_ns;
    forever begin
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        slot = lane_model(lane).case_slot;
        if ((tx_mask[lane] && tx_checked[lane] < case_line_out_words[slot]) ||
            (rx_mask[lane] && rx_checked[lane] < case_host_out_words[slot])) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      if (now() > limit) begin
        bench_fail($sformatf("TX lanes %08b, RX lanes %08b: not every expected word of the case was seen", tx_mask,
                             rx_mask));
        return;
      end
      repeat (8) @(posedge clk_cfg);
    end
  endtask

  // the bench model against meta.txt, for the case lanes
  function automatic void check_model_against_case(input int lane);
    int slot;
    slot = lane_model(lane).case_slot;
    if (lane_model(lane).total_corrected != case_corrected[slot] ||
        lane_model(lane).total_uncorrectable != case_uncorrectable[slot]) begin
      bench_fail($sformatf("lane %0d: bench model counts %0d corrected, %0d uncorrectable, %s meta.txt %0d and %0d",
                           lane, lane_model(lane).total_corrected, lane_model(lane).total_uncorrectable,
                           case_name[slot], case_corrected[slot], case_uncorrectable[slot]));
    end
  endfunction

  // counters against the lane models, exactly; the lines must have been quiet for a while
  task automatic check_counters(input string when_text, input logic [7:0] mask = 8'hFF);
    logic [31:0] data;
    logic [1:0] response;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane]) begin
        continue;
      end
      u_axi.read(ADDR_CORRECTED + 12'(8 * lane), data, response);
      if (response != RESP_OKAY || longint'(data) != lane_model(lane).model_corrected) begin
        bench_fail($sformatf("%s: CORRECTED[%0d] reads %0d resp %0d, expected %0d", when_text, lane, data, response,
                             lane_model(lane).model_corrected));
      end
      u_axi.read(ADDR_UNCORRECTABLE + 12'(8 * lane), data, response);
      if (response != RESP_OKAY || longint'(data) != lane_model(lane).model_uncorrectable) begin
        bench_fail($sformatf("%s: UNCORRECTABLE[%0d] reads %0d resp %0d, expected %0d", when_text, lane, data,
                             response, lane_model(lane).model_uncorrectable));
      end
    end
  endtask

  task automatic check_fifo_errors(input string when_text);
    u_axi.expect_read(ADDR_FIFO_ERRORS, expected_fifo_errors, RESP_OKAY, when_text);
  endtask

  task automatic check_lock_status(input logic [15:0] expected, input logic [15:0] mask, input string when_text);
    logic [31:0] data;
    logic [1:0] response;
    u_axi.read(ADDR_LOCK_STATUS, data, response);
    if (response != RESP_OKAY || data[31:16] != 16'd0 || (data[15:0] & mask) != (expected & mask)) begin
      bench_fail($sformatf("%s reads %08h resp %0d, expected %04h in bits %04h", when_text, data, response, expected,
                           mask));
    end
  endtask

  function automatic void clear_all_model_counts();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).clear_model_counts();
    end
  endfunction

  // end of every run
  task automatic finish_run();
    wait_cycles(150);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).final_check();
    end
    check_counters("end of run");
    check_lock_status(16'hFFFF, lock_status_mask, "end of run LOCK_STATUS");
    check_fifo_errors("end of run FIFO_ERRORS");
    check_lock_lost("end of run LOCK_LOST");
    if (test_name == "workload") begin
      report_latencies("workload", 8'hFF, 8'hFF);
      $display("FIGURE words_per_kcycle %0d", fewest_words_per_kcycle);
      $display("FIGURE tx_latency_cycles %0.2f", worst_tx_latency);
      $display("FIGURE rx_latency_cycles %0.2f", worst_rx_latency);
      $display("FIGURE decoder_occupancy_pct %0.1f",
               100.0 * real'(decoded_codewords) / (2.0 * real'(decoder_lrx_cycles > 0 ? decoder_lrx_cycles : 1)));
      if (throughput_windows == 0 || fewest_words_per_kcycle < 1000) begin
        bench_fail($sformatf("throughput %0d words per 1,000 cycles over %0d windows", fewest_words_per_kcycle,
                             throughput_windows));
      end
    end else begin
      bench_note($sformatf("worst latency of the undisturbed lanes: TX %0.2f, RX %0.2f cycles", worst_tx_latency,
                           worst_rx_latency));
    end
    if (worst_tx_latency > real'(TX_LATENCY_LIMIT)) begin
      bench_fail($sformatf("transmit latency %0.2f cycles over the limit of %0d", worst_tx_latency, TX_LATENCY_LIMIT));
    end
    if (worst_rx_latency > real'(RX_LATENCY_LIMIT)) begin
      bench_fail($sformatf("receive latency %0.2f cycles over the limit of %0d", worst_rx_latency, RX_LATENCY_LIMIT));
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", fail_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // latency of each lane and direction, beyond the branch delay and including the 126-word branch

  function automatic void open_latency_windows();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).latency_window_clear();
    end
  endfunction

  function automatic void report_latencies(input string phase, input logic [7:0] tx_mask, input logic [7:0] rx_mask);
    ifec_tb_lane_checker model;
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      if (tx_mask[lane]) begin
        $display("LATENCY lane %0d tx %s beyond %0.2f including %0.2f", lane, phase, model.tx_beyond_worst,
                 model.tx_including_worst);
        if (model.tx_beyond_worst == 0.0 || model.tx_including_worst == 0.0) begin
          bench_fail($sformatf("lane %0d: no transmit latency measured %s", lane, phase));
        end
      end
      if (rx_mask[lane]) begin
        $display("LATENCY lane %0d rx %s beyond %0.2f including %0.2f", lane, phase, model.rx_beyond_worst,
                 model.rx_including_worst);
        if (model.rx_beyond_worst == 0.0 || model.rx_including_worst == 0.0) begin
          bench_fail($sformatf("lane %0d: no receive latency measured %s", lane, phase));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // resets of the top domains, at least 16 ns with clocks running

  task automatic pulse_core_reset();
    int cycles;
    int held;
    cycles = int'($ceil(16.0 / core_period));
    held = int'($ceil(real'(cycles) * 17.0 / 18.0)) + 2;
    @(negedge clk_core);
    #(0.05ns);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).core_reset_begin(held);
    end
    rst_core_n = 1'b0;
    bench_note("rst_core_n asserted");
    repeat (cycles) @(negedge clk_core);
    #(0.05ns);
    rst_core_n = 1'b1;
    wait_cycles(2);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).core_reset_end();
    end
  endtask

  // a read presented in the first cycle after rst_cfg_n rises is taken within four more cycles
  task automatic pulse_cfg_reset_with_read();
    int cycles;
    longint release_edge;
    logic [31:0] data;
    logic [1:0] response;
    cycles = int'($ceil(16.0 / (2.0 * core_period)));
    @(negedge clk_cfg);
    #(0.05ns);
    rst_cfg_n = 1'b0;
    bench_note("rst_cfg_n asserted");
    repeat (cycles) @(negedge clk_cfg);
    #(0.05ns);
    rst_cfg_n = 1'b1;
    release_edge = u_axi.edge_count;
    u_axi.read_at(release_edge, ADDR_TX_ENABLE, data, response);
    if (u_axi.ar_edge > release_edge + 4) begin
      bench_fail($sformatf("AXI: read presented in the first cycle after rst_cfg_n taken in cycle %0d",
                           u_axi.ar_edge - release_edge + 1));
    end
    if (response != RESP_OKAY || data != 32'h000000FF) begin
      bench_fail($sformatf("TX_ENABLE right after rst_cfg_n reads %08h resp %0d", data, response));
    end
  endtask

  // ---------------------------------------------------------------------------
  // register file

  task automatic check_reset_values(input string when_text);
    u_axi.expect_read(ADDR_IDENT, IDENT_VALUE, RESP_OKAY, when_text);
    u_axi.expect_read(ADDR_CONFIG, CONFIG_VALUE, RESP_OKAY, when_text);
    u_axi.expect_read(ADDR_TX_ENABLE, 32'h000000FF, RESP_OKAY, when_text);
    u_axi.expect_read(ADDR_RX_ENABLE, 32'h000000FF, RESP_OKAY, when_text);
    u_axi.expect_read(ADDR_LOCK_STATUS, 32'h0, RESP_OKAY, when_text);
    u_axi.expect_read(ADDR_FIFO_ERRORS, 32'h0, RESP_OKAY, when_text);
    for (int lane = 0; lane < LANES; lane++) begin
      u_axi.expect_read(ADDR_CORRECTED + 12'(8 * lane), 32'h0, RESP_OKAY, when_text);
      u_axi.expect_read(ADDR_UNCORRECTABLE + 12'(8 * lane), 32'h0, RESP_OKAY, when_text);
    end
  endtask

  // Accesses that need no lock run while the lanes search for markers. Lane 7 is the lane whose
  // enables are written, so it stays off until the end of these checks.
  task automatic register_checks();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_code;
    logic [11:0] address;
    u_axi.response_delays = 1'b1;
    check_reset_values("reset value");

    // read-only registers ignore writes with OKAY
    u_axi.expect_write(ADDR_IDENT, 32'hFFFFFFFF, 4'b1111, RESP_OKAY, "IDENT");
    u_axi.expect_write(ADDR_CONFIG, 32'h0, 4'b1111, RESP_OKAY, "CONFIG");
    u_axi.expect_write(ADDR_LOCK_STATUS, 32'hFFFFFFFF, 4'b1111, RESP_OKAY, "LOCK_STATUS");

    // addresses outside the map
    for (int k = 0; k < 8; k++) begin
      case (k)
        0: address = 12'h024;
        1: address = 12'h01C;
        2: address = 12'h020;
        3: address = 12'h0FC;
        4: address = 12'h140;
        5: address = 12'h144;
        6: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      u_axi.expect_read(address, 32'h0, RESP_SLVERR, "unmapped");
      u_axi.expect_write(address, 32'hFFFFFFFF, 4'b1111, RESP_SLVERR, "unmapped");
    end
    check_reset_values("after ignored writes");

    // byte strobes of the enables
    lane_model(7).tx_disabled();
    lane_model(7).rx_disabled();
    u_axi.expect_write(ADDR_TX_ENABLE, 32'h00000000, 4'b1110, RESP_OKAY, "TX_ENABLE without byte 0");
    u_axi.expect_read(ADDR_TX_ENABLE, 32'h000000FF, RESP_OKAY, "TX_ENABLE without byte 0");
    u_axi.expect_write(ADDR_TX_ENABLE, 32'h0000007F, 4'b0000, RESP_OKAY, "TX_ENABLE without strobes");
    u_axi.expect_read(ADDR_TX_ENABLE, 32'h000000FF, RESP_OKAY, "TX_ENABLE without strobes");
    u_axi.expect_write(ADDR_TX_ENABLE, 32'hFFFFFF7F, 4'b0001, RESP_OKAY, "TX_ENABLE byte 0");
    u_axi.expect_read(ADDR_TX_ENABLE, 32'h0000007F, RESP_OKAY, "TX_ENABLE byte 0");
    u_axi.expect_write(ADDR_RX_ENABLE, 32'h00000000, 4'b1110, RESP_OKAY, "RX_ENABLE without byte 0");
    u_axi.expect_write(ADDR_RX_ENABLE, 32'hFFFFFF7F, 4'b0001, RESP_OKAY, "RX_ENABLE byte 0");
    u_axi.expect_read(ADDR_RX_ENABLE, 32'h0000007F, RESP_OKAY, "RX_ENABLE byte 0");

    // address before data and data before address
    u_axi.write_split(ADDR_TX_ENABLE, 32'h000000FF, 4'b1111, 0, 3, response);
    u_axi.expect_read(ADDR_TX_ENABLE, 32'h000000FF, RESP_OKAY, "TX_ENABLE written address first");
    u_axi.write_split(ADDR_TX_ENABLE, 32'h0000007F, 4'b1111, 4, 0, response);
    u_axi.expect_read(ADDR_TX_ENABLE, 32'h0000007F, RESP_OKAY, "TX_ENABLE written data first");
    u_axi.write_split(ADDR_RX_ENABLE, 32'h000000FF, 4'b0001, 2, 0, response);
    u_axi.expect_read(ADDR_RX_ENABLE, 32'h000000FF, RESP_OKAY, "RX_ENABLE written data first");
    u_axi.write_split(ADDR_RX_ENABLE, 32'h0000007F, 4'b0001, 0, 2, response);
    u_axi.expect_read(ADDR_RX_ENABLE, 32'h0000007F, RESP_OKAY, "RX_ENABLE written address first");

    // reads against a write of the same register: taken with the write's handshakes or in the write's
    // cycle they see the old value, one cycle later the new one
    u_axi.read_and_write(-1, ADDR_TX_ENABLE, ADDR_TX_ENABLE, 32'h000000FF, 4'b1111, data, response, write_code);
    if (u_axi.ar_edge != u_axi.aw_edge || u_axi.ar_edge != u_axi.w_edge) begin
      bench_fail("AXI: read and write presented together were not taken in one cycle");
    end
    if (data != 32'h0000007F || response != RESP_OKAY || write_code != RESP_OKAY) begin
      bench_fail($sformatf("TX_ENABLE read with the write's handshakes gave %08h, expected the old 0000007F", data));
    end
    u_axi.write_then_read(-1, 1, ADDR_RX_ENABLE, ADDR_RX_ENABLE, 32'h000000FF, 4'b1111, data, response, write_code);
    if (data != 32'h0000007F || response != RESP_OKAY || write_code != RESP_OKAY) begin
      bench_fail($sformatf("RX_ENABLE read in the write's cycle gave %08h, expected the old 0000007F", data));
    end
    u_axi.write_then_read(-1, 2, ADDR_RX_ENABLE, ADDR_RX_ENABLE, 32'h0000007F, 4'b0001, data, response, write_code);
    if (data != 32'h0000007F || response != RESP_OKAY || write_code != RESP_OKAY) begin
      bench_fail($sformatf("RX_ENABLE read in the cycle after the write's cycle gave %08h, expected the new 0000007F",
                           data));
    end
    u_axi.expect_write(ADDR_RX_ENABLE, 32'h000000FF, 4'b0001, RESP_OKAY, "RX_ENABLE lane 7 on");
    u_lane7.tx_enabled(64);
    u_lane7.rx_enabled(64);
    u_axi.expect_read(ADDR_TX_ENABLE, 32'h000000FF, RESP_OKAY, "TX_ENABLE after the same-cycle write");
    u_axi.expect_read(ADDR_RX_ENABLE, 32'h000000FF, RESP_OKAY, "RX_ENABLE after the same-cycle write");
  endtask

  // W1C and a new error in the same cycle. The read is taken in the write's cycle, so it sees every
  // error that the write clears, and the bit it reads plus the bit after the write is one, whichever
  // cycle the error lands in. The gaps are eight words long so that the FIFO runs dry whatever its fill.
  task automatic fifo_error_collision_sweep(input int lane, input int trials);
    longint base;
    longint trial_edge;
    logic [31:0] read_data;
    logic [31:0] after;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [1:0] response;
    int bit_index;
    bit seen_clear;
    bit seen_set;
    bit_index = 8 + lane;
    base = ((u_axi.edge_count + 18) / 9) * 9;
    seen_clear = 1'b0;
    seen_set = 1'b0;
    for (int offset = 1; offset <= trials; offset++) begin
      trial_edge = base + 54 * (offset - 1);
      u_axi.wait_for_edge(trial_edge);
      `ON_LANE(lane, hrx_gap(8))
      u_axi.write_then_read(trial_edge + offset + 2, 1, ADDR_FIFO_ERRORS, ADDR_FIFO_ERRORS, 32'(1) << bit_index,
                            4'b0010, read_data, read_response, write_response);
      u_axi.wait_edges(12);
      u_axi.read(ADDR_FIFO_ERRORS, after, response);
      bench_note($sformatf("W1C trial: write in cycle %0d after the gap, read %0d, bit after %0d", offset + 2,
                           read_data[bit_index], after[bit_index]));
      if (int'(read_data[bit_index]) + int'(after[bit_index]) != 1) begin
        bench_fail($sformatf("FIFO_ERRORS bit %0d: read %0d with the W1C in cycle %0d after the gap, then %0d",
                             bit_index, read_data[bit_index], offset + 2, after[bit_index]));
      end
      if (read_data[bit_index]) begin
        seen_set = 1'b1;
      end else begin
        seen_clear = 1'b1;
      end
      if (read_response != RESP_OKAY || write_response != RESP_OKAY || response != RESP_OKAY) begin
        bench_fail("AXI: error response during the W1C trials");
      end
      u_axi.expect_write(ADDR_FIFO_ERRORS, 32'(1) << bit_index, 4'b1111, RESP_OKAY, "W1C");
    end
    if (!seen_clear || !seen_set) begin
      bench_fail("W1C trials did not reach the cycle of the error");
    end
  endtask

  // counter clear and counted events in the same cycle: the read taken in the clear's cycle plus the
  // count after it is every event of the burst
  task automatic counter_collision_sweep(input int lane, input int first_offset, input int trials);
    longint first;
    longint burst_word;
    longint base;
    longint events;
    logic [31:0] read_data;
    logic [31:0] after;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [1:0] response;
    bit seen_none;
    bit seen_all;
    seen_none = 1'b0;
    seen_all = 1'b0;
    for (int offset = first_offset; offset < first_offset + trials; offset++) begin
      u_axi.expect_write(ADDR_CORRECTED + 12'(8 * lane), 32'h0, 4'b1111, RESP_OKAY, "counter clear");
      lane_model(lane).clear_model_counts();
      first = (lane_model(lane).rx_future_codeword(16) / 25 + 1) * 25;
      for (int k = 0; k < 4; k++) begin
        lane_model(lane).inject(first + k, 0, 17 + 29 * k, 0);
      end
      burst_word = lane_model(lane).rx_word_of_codeword(first);
      while (lane_model(lane).rx_captured_count <= burst_word) begin
        @(negedge clk_cfg);
      end
      base = u_axi.edge_count;
      u_axi.write_then_read(base + offset, 1, ADDR_CORRECTED + 12'(8 * lane), ADDR_CORRECTED + 12'(8 * lane), 32'h0,
                            4'b0001, read_data, read_response, write_response);
      u_axi.wait_edges(20);
      events = lane_model(lane).model_corrected;
      u_axi.read(ADDR_CORRECTED + 12'(8 * lane), after, response);
      bench_note($sformatf("counter trial: clear in cycle %0d after the burst, read %0d, count after %0d, events %0d",
                           offset, read_data, after, events));
      if (longint'(read_data) + longint'(after) != events || read_response != RESP_OKAY ||
          write_response != RESP_OKAY) begin
        bench_fail($sformatf("CORRECTED[%0d]: read %0d with the clear in cycle %0d after the burst, then %0d, of %0d events",
                             lane, read_data, offset, after, events));
      end
      if (read_data == 0) begin
        seen_none = 1'b1;
      end
      if (longint'(read_data) == events) begin
        seen_all = 1'b1;
      end
    end
    u_axi.expect_write(ADDR_CORRECTED + 12'(8 * lane), 32'h0, 4'b1111, RESP_OKAY, "counter clear");
    lane_model(lane).clear_model_counts();
    if (!seen_none || !seen_all) begin
      bench_fail("counter trials did not span the cycles of the counted events");
    end
  endtask

  // ---------------------------------------------------------------------------
  // directed decoder patterns on a generated line stream

  // a pair of error bits whose syndrome names no valid position, so that the flagged retries run
  function automatic bit retry_pair(input int first, input int second);
    return first != second && named_position(bch_column(first) ^ bch_column(second)) < 0;
  endfunction

  function automatic void inject_decoder_patterns(input int lane, input longint first);
    ifec_tb_lane_checker model;
    longint codeword;
    logic [63:0] random;
    int flagged [4];
    int flagged_bits [16];
    int count;
    int first_error;
    int second_error;
    int tries;
    model = lane_model(lane);
    codeword = first;

    // bits 95 and 97 wrong with received symbol 47 flagged
    model.inject(codeword, 0, 95, 0);
    model.inject(codeword, 0, 97, 0);
    model.inject(codeword, 2, 47, 0);
    codeword = codeword + 2;

    // one-level and skip-level errors of every received symbol, flagged
    for (int symbol = 0; symbol < 72; symbol++) begin
      model.inject(codeword, 1, symbol, 1 + (symbol % 3));
      model.inject(codeword, 2, symbol, 0);
      codeword = codeword + 2;
    end

    // 0 to 3 flagged symbols with two wrong bits among or beside the flagged bits
    for (int trial = 0; trial < 32; trial++) begin
      random = mix64(64'(1000 + trial));
      count = trial % 4;
      for (int k = 0; k < count; k++) begin
        flagged[k] = int'((random >> (8 * k)) % 71);
        model.inject(codeword, 2, flagged[k], 0);
        for (int b = 0; b < 4; b++) begin
          flagged_bits[4 * k + b] = 2 * flagged[k] + b;
        end
      end
      tries = 0;
      do begin
        random = mix64(random);
        first_error = (count > 0 && random[0]) ? flagged_bits[int'(random[15:8] % (4 * count))] : int'(random[31:16] % 144);
        second_error = (count > 0 && random[1]) ? flagged_bits[int'(random[47:40] % (4 * count))] : int'(random[63:48] % 144);
        tries++;
      end while (!retry_pair(first_error, second_error) && tries < 200);
      model.inject(codeword, 0, first_error, 0);
      model.inject(codeword, 0, second_error, 0);
      codeword = codeword + 2;
    end

    // three wrong bits, and unflagged pairs
    for (int trial = 0; trial < 16; trial++) begin
      random = mix64(64'(2000 + trial));
      for (int k = 0; k < 2 + trial % 2; k++) begin
        model.inject(codeword, 0, int'((random >> (8 * k)) % 144), 0);
      end
      codeword = codeword + 2;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // workload: every lane carries the workload case

  task automatic run_workload();
    load_case(0, "workload");
    for (int lane = 0; lane < LANES; lane++) begin
      configure_lane_clocks(lane, 0.0);
      lane_from_case(lane, 0);
    end
    power_on();
    open_latency_windows();
    start_all_traffic();
    wait_case_words(8'hFF, 8'hFF, 4400.0);
    for (int lane = 0; lane < LANES; lane++) begin
      check_model_against_case(lane);
    end
  endtask

  // ---------------------------------------------------------------------------
  // scenarios: each lane has its own, and the top resets and register checks run around them
  //
  //   lane 0  offset case, clk_lrx +100 ppm
  //   lane 1  decoder case, clk_lrx -100 ppm
  //   lane 2  four bad markers on both sides, relock
  //   lane 3  directed decoder codewords, W1C and counter clear trials, rst_hrx_n
  //   lane 4  rst_hrx_n, three bad RX markers, host RX clock step (TX overflow) and its recovery
  //   lane 5  rst_lrx_n with counts across it, host TX clock step (RX underflow), three bad TX markers,
  //           a second rst_lrx_n whose relock sees a bad confirm marker
  //   lane 6  rst_htx_n, host TX clock step (RX overflow), eight missing host words (TX underflow),
  //           host RX clock step (TX overflow), rst_core_n after an odd number of TX underflows
  //   lane 7  register writes, then both enables off (RX underflow), rst_htx_n, and back on through
  //           rst_cfg_n

  bit lane6_stepped;

  task automatic run_scenarios();
    int tx_base [LANES];
    int rx_base [LANES];
    real ppm [LANES];
    ppm = '{100.0, -100.0, -50.0, 0.0, 0.0, 0.0, 0.0, 0.0};
    load_case(0, "offset");
    load_case(1, "decoder");
    for (int lane = 0; lane < LANES; lane++) begin
      configure_lane_clocks(lane, ppm[lane]);
      if (lane < 2) begin
        lane_from_case(lane, lane);
      end else begin
        lane_generated(lane);
      end
      if (lane == 5 || lane == 6) begin
        lane_model(lane).latency_checked = 1'b0;
      end
    end
    power_on();
    start_all_traffic();
    register_checks();
    lock_lost_register_checks();
    wait_settled(8'b0111_1110, 8'b0111_1110, 1500.0, "first lock");
    for (int lane = 0; lane < LANES; lane++) begin
      tx_base[lane] = tx_starts[lane];
      rx_base[lane] = rx_starts[lane];
    end

    // lane scenarios that need no register access
    lane_model(5).inject_single_errors(lane_model(5).rx_future_codeword(8), 3, 5);
    inject_decoder_patterns(3, lane_model(3).rx_future_codeword(24));
    lane_model(2).tx_bad_markers(4, 20);
    lane_model(2).rx_bad_markers(4, 0, 0, 20);
    lane_model(5).tx_bad_markers(3, 0);
    lane_model(4).rx_bad_markers(3, 4, 3, 0);
    fork
      begin
        wait_cycles(20);
        u_lane4.pulse_hrx_reset();
      end
      begin
        wait_cycles(60);
        u_lane5.pulse_lrx_reset();
      end
      begin
        // the step waits for the end of the RX FIFO's trim window after the restart, whose drops
        // would otherwise take up the step's words and leave no overflow
        wait_cycles(200);
        u_lane6.pulse_htx_reset();
        wait_cycles(950);
        u_lane6.htx_step(1.06, 200);
        lane6_stepped = 1'b1;
      end
    join_none
    expected_fifo_errors[16 + 6] = 1'b1;

    // W1C against a new TX underflow on lane 3
    wait_cycles(260);
    fifo_error_collision_sweep(3, 8);
    fork
      u_lane3.pulse_hrx_reset();
    join_none

    // lane 7 off after its lock: no words, no counts, RX underflow
    wait_settled(8'h80, 8'h80, 1500.0, "lane 7 lock");
    lane_model(7).tx_disabled();
    lane_model(7).rx_disabled();
    u_axi.expect_write(ADDR_TX_ENABLE, 32'h0000007F, 4'b0001, RESP_OKAY, "TX_ENABLE lane 7 off");
    u_axi.expect_write(ADDR_RX_ENABLE, 32'h0000007F, 4'b0001, RESP_OKAY, "RX_ENABLE lane 7 off");
    expected_fifo_errors[24 + 7] = 1'b1;
    wait_cycles(60);
    lane_model(7).inject_single_errors(lane_model(7).rx_future_codeword(4), 3, 4);
    u_lane6.hrx_gap(8);
    expected_fifo_errors[8 + 6] = 1'b1;

    // lane 5 relocked after rst_lrx_n: counts before and after it add up
    wait_settled(8'h00, 8'h20, 1500.0, "lane 5 relock after rst_lrx_n");
    lane_model(5).inject_single_errors(lane_model(5).rx_future_codeword(8), 4, 5);
    wait_cycles(60);
    wait (lane6_stepped);
    wait_cycles(20);
    check_fifo_errors("after the first FIFO errors");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'hFFFFFFFF, 4'b1000, RESP_OKAY, "W1C of byte 3");
    expected_fifo_errors[31:24] = '0;
    check_fifo_errors("after W1C of byte 3");

    // lane 7's RX underflow toggle has changed once, so its rst_htx_n moves it back; that is no error
    u_lane7.pulse_htx_reset();
    lane_model(7).rx_resync_expected = 1'b0;
    u_axi.wait_edges(12);
    check_fifo_errors("after rst_htx_n of lane 7 with its RX underflow toggle changed");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'h80000000, 4'b1000, RESP_OKAY, "W1C of bit 31");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'h00400000, 4'b0100, RESP_OKAY, "W1C of bit 22");
    expected_fifo_errors[22] = 1'b0;
    check_fifo_errors("after W1C of bit 22");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'hFFFFFFFF, 4'b0011, RESP_OKAY, "W1C of bytes 0 and 1");
    expected_fifo_errors = '0;
    check_fifo_errors("after W1C of bytes 0 and 1");
    check_lock_status(16'h0000, 16'h8080, "LOCK_STATUS with lane 7 off");
    check_counters("decoder codewords, lane 5 across rst_lrx_n, lane 7 off", 8'hAA);

    // a counter write with no strobe keeps the count, one with any strobe clears it
    u_axi.expect_write(ADDR_CORRECTED + 12'(8 * 1), 32'hFFFFFFFF, 4'b0000, RESP_OKAY, "counter write, no strobe");
    u_axi.expect_write(ADDR_UNCORRECTABLE + 12'(8 * 1), 32'hFFFFFFFF, 4'b0100, RESP_OKAY, "counter write, byte 2");
    lane_model(1).model_uncorrectable = 0;
    check_counters("after counter writes on lane 1", 8'h02);

    // rst_cfg_n with counts standing: counters and sticky bits to 0, enables back to 1, so lane 7 relocks.
    // This comes before lane 0 locks on the offset case, whose errors would otherwise straddle the reset,
    // and lane 0 is left out of the count check just after it.
    u_lane7.tx_enabled(64);
    u_lane7.rx_enabled(64);
    if (rx_starts[0] != 0) begin
      bench_fail("run order: rst_cfg_n comes after lane 0 locks on the offset case");
    end
    pulse_cfg_reset_with_read();
    clear_all_model_counts();
    u_axi.wait_edges(16);
    check_counters("after rst_cfg_n", 8'hFE);
    check_fifo_errors("after rst_cfg_n");
    u_axi.expect_read(ADDR_RX_ENABLE, 32'h000000FF, RESP_OKAY, "RX_ENABLE after rst_cfg_n");

    // host clock steps on lanes 4 and 6 (TX overflow) and lane 5 (RX underflow), then rst_lrx_n on
    // lane 5 with a bad confirm marker, and counter clears against counted events on lane 3.
    // The step fills lane 4's TX FIFO beyond its level with locked clocks, so its latency is not
    // held to the limit until rst_core_n has flushed the FIFO.
    lane_model(4).latency_checked = 1'b0;
    // Lane 6's TX FIFO restarted after its gap not long before, and in its trim window an extra
    // word each 18 cycles outruns a 3% step, so its step is 10%.
    fork
      u_lane4.hrx_step(0.97, 300);
      u_lane6.hrx_step(0.90, 300);
      begin
        u_lane5.htx_step(0.97, 300);
        wait_cycles(40);
        lane_model(5).rx_bad_confirm_next = 1'b1;
        u_lane5.pulse_lrx_reset();
      end
    join_none
    expected_fifo_errors[0 + 4] = 1'b1;
    expected_fifo_errors[0 + 6] = 1'b1;
    expected_fifo_errors[24 + 5] = 1'b1;
    counter_collision_sweep(3, 4, 8);

    // lane 2 has lost both locks at its fourth bad marker by now; lanes 4 and 5 kept theirs through three
    expected_fifo_errors[24 + 2] = 1'b1;
    check_fifo_errors("after the clock steps and the lock loss");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'hFFFFFFFF, 4'b1111, RESP_OKAY, "W1C of every bit");
    expected_fifo_errors = '0;
    if (lane_model(2).tx_state == ifec_tb_lane_checker::TX_VALID ||
        lane_model(2).rx_out_state == ifec_tb_lane_checker::RX_ACTIVE) begin
      bench_fail("lane 2: a lock held through four bad markers");
    end
    if (rx_starts[4] != rx_base[4] || tx_starts[5] != tx_base[5]) begin
      bench_fail("a lock was lost after only three bad markers");
    end

    // Core reset: every transmit side relocks with empty branches. Lane 2 relocks here after its marker
    // loss. Lane 0 runs at symbol offset 2, so its search needs two more marker periods than the run
    // lasts; its case words up to the reset have been checked and its line is checked idle after it.
    wait_case_words(8'h02, 8'h00, 1500.0);
    lane_model(0).tx_may_end_unlocked = 1'b1;
    lock_status_mask[0] = 1'b0;
    pulse_core_reset();
    lane_model(4).latency_checked = 1'b1;
    u_axi.wait_edges(12);
    check_fifo_errors("after rst_core_n with the TX underflow toggle of lane 6 changed");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'h00004000, 4'b0010, RESP_OKAY, "W1C of bit 14");
    wait_case_words(8'h00, 8'h03, 1500.0);
    // lane 4 relocks here after its overflow too, and lane 5 two marker periods late after its bad confirm
    wait_settled(8'hFE, 8'hFF, 2600.0, "relocks after rst_core_n");
    check_model_against_case(0);
    check_model_against_case(1);
  endtask

  // ---------------------------------------------------------------------------
  // marker tolerance on receive

  // Three wrong bits in a marker group, in clusters and spread over the group, so that each part of
  // the compare's bit count meets a marker that must still match.
  function automatic void tolerated_pattern(input int pattern, output int positions [3]);
    case (pattern % 12)
      0: positions = '{0, 1, 2};
      1: positions = '{47, 48, 49};
      2: positions = '{16, 17, 18};
      3: positions = '{30, 31, 32};
      4: positions = '{10, 25, 40};
      5: positions = '{3, 20, 33};
      6: positions = '{15, 16, 31};
      7: positions = '{5, 27, 44};
      8: positions = '{8, 9, 41};
      9: positions = '{24, 38, 45};
      10: positions = '{12, 36, 37};
      default: positions = '{6, 22, 49};
    endcase
  endfunction

  // Markers first to first + count - 1 of a lane's line stream get three wrong bits each. The
  // stream is the present one for epoch_step 0 and the one after the next restart for 1.
  function automatic void tolerated_markers(input int lane, input int epoch_step, input longint first, input int count,
                                            input int pattern_base);
    ifec_tb_lane_checker model;
    int positions [3];
    model = lane_model(lane);
    for (int k = 0; k < count; k++) begin
      tolerated_pattern(pattern_base + k, positions);
      for (int b = 0; b < 3; b++) begin
        if (model.inject_count == ifec_tb_lane_checker::INJECT_LIMIT) begin
          bench_fail($sformatf("lane %0d: more line errors than the bench holds", lane));
          return;
        end
        model.inject_epoch[model.inject_count] = model.rx_epoch + epoch_step;
        model.inject_codeword[model.inject_count] = (first + k) * CODEWORDS_PER_MARKER;
        model.inject_kind[model.inject_count] = ifec_tb_lane_checker::INJECT_BIT;
        model.inject_position[model.inject_count] = positions[b];
        model.inject_value[model.inject_count] = 0;
        model.inject_count++;
      end
    end
  endfunction

  // The receive search runs again as soon as rx_enable rises, so a marker of the old stream that
  // arrives before the new stream's first one would be taken. Wait until no lane has one coming
  // in the next words.
  task automatic wait_clear_of_markers(input int words);
    ifec_tb_lane_checker model;
    longint since_marker;
    bit near;
    forever begin
      near = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        model = lane_model(lane);
        since_marker = (100 * model.rx_next - model.rx_origin) % (100 * RX_MARKER_PERIOD);
        if (since_marker < 0) begin
          since_marker = since_marker + 100 * RX_MARKER_PERIOD;
        end
        if (100 * RX_MARKER_PERIOD - since_marker < 100 * words) begin
          near = 1'b1;
        end
      end
      if (!near) begin
        break;
      end
      wait_cycles(8);
    end
  endtask

  // ---------------------------------------------------------------------------
  // rst_cfg_n with a write presented in the first cycle after it

  task automatic pulse_cfg_reset_with_write();
    int cycles;
    longint release_edge;
    logic [1:0] response;
    cycles = int'($ceil(16.0 / (2.0 * core_period)));
    @(negedge clk_cfg);
    #(0.05ns);
    rst_cfg_n = 1'b0;
    bench_note("rst_cfg_n asserted");
    repeat (cycles) @(negedge clk_cfg);
    #(0.05ns);
    rst_cfg_n = 1'b1;
    release_edge = u_axi.edge_count;
    u_axi.write_at(release_edge, ADDR_RX_ENABLE, 32'h000000FF, 4'b0001, 0, 0, response);
    if (u_axi.aw_edge > release_edge + 4 || u_axi.w_edge > release_edge + 4) begin
      bench_fail($sformatf("AXI: write presented in the first cycle after rst_cfg_n taken in cycles %0d and %0d",
                           u_axi.aw_edge - release_edge + 1, u_axi.w_edge - release_edge + 1));
    end
    if (response != RESP_OKAY) begin
      bench_fail($sformatf("RX_ENABLE written right after rst_cfg_n gave resp %0d", response));
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite write channel: a second write presented while the first response waits

  task automatic write_channel_checks();
    logic [1:0] first_response;
    logic [1:0] second_response;
    for (int order = 0; order < 3; order++) begin
      u_axi.overlapped_writes(12'h01C + 12'(4 * order), ADDR_TX_ENABLE, 32'h000000FF, 4'b0001, order, 2 + order,
                              first_response, second_response);
      if (first_response != RESP_SLVERR || second_response != RESP_OKAY) begin
        bench_fail($sformatf("AXI: unmapped write, then TX_ENABLE while its response waited: resp %0d and %0d",
                             first_response, second_response));
      end
      u_axi.overlapped_writes(ADDR_RX_ENABLE, 12'h140 + 12'(8 * order), 32'h000000FF, 4'b0001, order, 4 - order,
                              first_response, second_response);
      if (first_response != RESP_OKAY || second_response != RESP_SLVERR) begin
        bench_fail($sformatf("AXI: RX_ENABLE write, then an unmapped one while its response waited: resp %0d and %0d",
                             first_response, second_response));
      end
    end
    u_axi.expect_read(ADDR_TX_ENABLE, 32'h000000FF, RESP_OKAY, "TX_ENABLE after the overlapped writes");
    u_axi.expect_read(ADDR_RX_ENABLE, 32'h000000FF, RESP_OKAY, "RX_ENABLE after the overlapped writes");
  endtask

  // ---------------------------------------------------------------------------
  // resets: every lane domain reset in mid-traffic in every lane, each seen at LOCK_STATUS and at
  // the data ports, the lane enables off and on, and the AXI4-Lite write channel

  task automatic run_resets();
    for (int lane = 0; lane < LANES; lane++) begin
      configure_lane_clocks(lane, 0.0);
      lane_generated(lane);
      tolerated_markers(lane, 0, 0, 3, lane);
    end
    power_on();
    start_all_traffic();
    write_channel_checks();
    pulse_cfg_reset_with_write();
    clear_all_model_counts();
    wait_settled(8'hFF, 8'hFF, 1500.0, "first lock");
    check_lock_status(16'hFFFF, 16'hFFFF, "LOCK_STATUS after the first lock");
    expect_lock_lost(16'h0000, "LOCK_LOST after the first lock");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).inject_single_errors(lane_model(lane).rx_future_codeword(8), 3, 5);
    end

    // host RX and line RX resets: both locks drop, the transmit lock at the marker taken at the fifth
    // or sixth clk_hrx edge. The receive confirm marker has one wrong bit in bits 36 and 37 and one in
    // 38 and 39, a split that only one partial sum of the compare's bit count sees.
    relock_with_bad_confirm('{2, 26, 37, 38}, 3);
    wait_cycles(200);
    open_latency_windows();
    fork
      `EVERY_LANE(pulse_hrx_reset())
      `EVERY_LANE(pulse_lrx_reset())
    join
    lock_lost_after_lane_resets();
    check_lock_status(16'h0000, 16'hFFFF, "LOCK_STATUS after rst_hrx_n and rst_lrx_n");
    wait_settled(8'hFF, 8'hFF, 2600.0, "relock after rst_hrx_n and rst_lrx_n");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).inject_single_errors(lane_model(lane).rx_future_codeword(8), 3, 5);
    end
    wait_cycles(300);
    report_latencies("after rst_hrx_n", 8'hFF, 8'h00);
    report_latencies("after rst_lrx_n", 8'h00, 8'hFF);
    check_fifo_errors("after rst_hrx_n and rst_lrx_n");

    // core and host TX resets: the transmit lock drops and the line restarts with filler; the receive
    // lock holds while htx_valid is low
    open_latency_windows();
    fork
      `EVERY_LANE(pulse_htx_reset())
      pulse_core_reset();
    join
    lock_lost_after_core_reset();
    check_lock_status(16'hFF00, 16'hFFFF, "LOCK_STATUS after rst_core_n and rst_htx_n");
    wait_settled(8'hFF, 8'hFF, 1500.0, "relock after rst_core_n and rst_htx_n");
    wait_cycles(300);
    report_latencies("after rst_core_n", 8'hFF, 8'h00);
    report_latencies("after rst_htx_n", 8'h00, 8'hFF);
    check_fifo_errors("after rst_core_n and rst_htx_n");

    // both enables off in every lane: no lock, filler on the line, and the RX FIFO runs dry
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).tx_disabled();
    end
    lock_lost_enable_sweep();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).rx_disabled();
    end
    u_axi.expect_write(ADDR_RX_ENABLE, 32'h00000000, 4'b0001, RESP_OKAY, "RX_ENABLE every lane off");
    expected_fifo_errors[31:24] = 8'hFF;
    u_axi.wait_edges(16);
    check_lock_status(16'h0000, 16'hFFFF, "LOCK_STATUS with every enable off");
    wait_cycles(300);
    check_lock_status(16'h0000, 16'hFFFF, "LOCK_STATUS with every enable off, later");
    expect_lock_lost(16'hFF00, "LOCK_LOST with every enable off");
    for (int lane = 0; lane < LANES; lane++) begin
      tolerated_markers(lane, 1, 0, 3, lane + 6);
    end
    wait_clear_of_markers(80);
    `EVERY_LANE(tx_enabled(64))
    `EVERY_LANE(rx_enabled(64))
    u_axi.expect_write(ADDR_TX_ENABLE, 32'h000000FF, 4'b0001, RESP_OKAY, "TX_ENABLE every lane on");
    u_axi.expect_write(ADDR_RX_ENABLE, 32'h000000FF, 4'b0001, RESP_OKAY, "RX_ENABLE every lane on");

    check_fifo_errors("after the enables");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'hFFFFFFFF, 4'b1111, RESP_OKAY, "W1C of every bit");
    expected_fifo_errors = '0;
    wait_settled(8'hFF, 8'hFF, 1500.0, "relock after the enables");
    check_lock_status(16'hFFFF, 16'hFFFF, "LOCK_STATUS after the relock");
    expect_lock_lost(16'hFF00, "LOCK_LOST after the relock");
    clear_lock_lost(32'hFFFFFFFF, 4'b1111, "LOCK_LOST W1C of every bit");
  endtask

  // ---------------------------------------------------------------------------
  // restarts: in every lane, FIFO starts during clock steps with the latency after each held to
  // the limits, then eight missing host words while locked, two RX FIFO underflows, and the
  // stepped and cut restarts below

  function automatic void latency_checks(input bit on);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).latency_checked = on;
    end
  endfunction

  task automatic run_restarts();
    for (int lane = 0; lane < LANES; lane++) begin
      configure_lane_clocks(lane, 0.0);
      lane_generated(lane);
      tolerated_markers(lane, 0, 0, 3, lane + 9);
    end
    power_on();
    start_all_traffic();
    wait_settled(8'hFF, 8'hFF, 1500.0, "first lock");

    // rst_hrx_n during a 3% clk_hrx step and rst_htx_n during a clk_htx phase step. The TX FIFO
    // restarts about 25 cycles after the reset, so the step leaves it four words fuller than a start
    // with locked clocks, short of an overflow, and only the trim takes them out again.
    latency_checks(1'b0);
    fork
      `EVERY_LANE(hrx_step(0.97, 270))
      `EVERY_LANE(pulse_hrx_reset_after(100))
    join
    latency_checks(1'b1);
    open_latency_windows();
    fork
      `EVERY_LANE(pulse_htx_reset())
      `EVERY_LANE(htx_phase_step_after(8, 0.45))
    join
    wait_settled(8'hFF, 8'hFF, 1500.0, "relock after the restarts");
    wait_cycles(600);
    report_latencies("restart during clk_hrx step", 8'hFF, 8'h00);
    report_latencies("restart during clk_htx phase step", 8'h00, 8'hFF);

    // rst_htx_n during a 3% slow clk_htx step: the RX FIFO starts and then fills by about five
    // words, which the trim takes out before its window closes
    latency_checks(1'b0);
    fork
      `EVERY_LANE(htx_step(1.03, 250))
      `EVERY_LANE(pulse_htx_reset_after(60))
    join
    // the LOCK_LOST accesses run inside the wait, so that the gap below meets the FIFOs as before
    fork
      wait_cycles(900);
      begin
        expect_lock_lost(16'h00FF, "LOCK_LOST after the restarts");
        clear_lock_lost(32'hFFFFFFFF, 4'b1111, "LOCK_LOST W1C of every bit");
      end
    join
    latency_checks(1'b1);
    open_latency_windows();
    wait_cycles(300);
    report_latencies("restart during clk_htx step", 8'h00, 8'hFF);
    check_fifo_errors("after the restarts");

    // Eight missing host words empty every TX FIFO while it is locked. Meanwhile the receive side
    // relocks after rst_lrx_n with clk_htx slow from the RX FIFO's start: the window of the trim
    // opens only once the reader runs, and the words that the step adds are trimmed in it.
    fork
      begin
        `EVERY_LANE(hrx_gap(8))
        wait_cycles(60);
        check_lock_status(16'h0000, 16'h00FF, "LOCK_STATUS after eight missing host words");
      end
      begin
        `EVERY_LANE(pulse_lrx_reset())
        wait_settled(8'h00, 8'hFF, 1500.0, "RX relock after rst_lrx_n");
        latency_checks(1'b0);
        `EVERY_LANE(htx_step(1.03, 170))
        wait_cycles(700);
        latency_checks(1'b1);
        open_latency_windows();
        wait_cycles(300);
        report_latencies("restart after rst_lrx_n with clk_htx step", 8'h00, 8'hFF);
      end
    join
    expected_fifo_errors[15:8] = 8'hFF;
    check_fifo_errors("after eight missing host words");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'h0000FF00, 4'b0010, RESP_OKAY, "W1C of the TX underflow bits");
    expected_fifo_errors = '0;
    wait_settled(8'hFF, 8'hFF, 1500.0, "relock after the gap");
    expect_lock_lost(16'hFFFF, "LOCK_LOST after eight missing host words and rst_lrx_n");
    lock_lost_across_cfg_reset();

    // A 3% fast clk_htx empties every RX FIFO while the receive lock holds. The second time the
    // lane's underflow toggle changes back, and the sticky bit must be set again.
    for (int round = 0; round < 2; round++) begin
      `EVERY_LANE(htx_step(0.97, 300))
      wait_cycles(40);
      expected_fifo_errors[31:24] = 8'hFF;
      check_fifo_errors($sformatf("after clk_htx step %0d", round + 1));
      u_axi.expect_write(ADDR_FIFO_ERRORS, 32'hFF000000, 4'b1000, RESP_OKAY, "W1C of the RX underflow bits");
      expected_fifo_errors = '0;
    end
    wait_settled(8'hFF, 8'hFF, 1500.0, "RX data after the clk_htx steps");
    run_stepped_and_cut_restarts();
  endtask

  // ---------------------------------------------------------------------------
  // restarts cut short or stepped: in every lane a transmit restart during a 5% fast clk_hrx
  // step, whose lock-giving match may fall in the read schedule's idle cycle, and a receive lock
  // that RX_ENABLE ends 0 to 12 clk_lrx cycles after the third marker, each followed by a relock

  // The step's tail sets how many trims fall between the second and the third marker; one trim
  // moves the third marker to position 16 and its match into the idle cycle. The tails span the
  // range in which the lanes' restarts meet that case.
  localparam int TX_TRIAL_TAIL = 554;
  localparam int RX_CUT_LATEST = 12;

  // the latest clk_cfg edge and the edge that ended the latest RX_ENABLE write
  real cfg_edge_time;
  longint cfg_edge_number;
  real rx_enable_write_time = -1.0;

  real tx_trial_scale [LANES];
  int tx_trial_lead [LANES];
  int tx_trial_held [LANES];
  int tx_trial_tail [LANES];
  longint rx_cut_marker [LANES];

  task automatic tx_restart_trial(input int lane);
    tx_trial_scale[lane] = 0.953 + 0.0007 * real'(lane);
    tx_trial_lead[lane] = (37 * lane) % 96;
    tx_trial_held[lane] = 18 + (3 * lane) % 8;
    tx_trial_tail[lane] = TX_TRIAL_TAIL + 4 * lane;
    `ON_LANE(lane, hrx_reset_in_step(tx_trial_scale[lane], tx_trial_lead[lane], tx_trial_held[lane],
                                     tx_trial_tail[lane]))
  endtask

  // Every lane's lock from the read side model against the line: line word 0 must leave in cycle
  // r + 6 of the model's r, and the trials must hold a lock matched in the idle cycle.
  task automatic tx_restart_report();
    ifec_tb_lane_checker model;
    int hits;
    longint word0;
    string take_text;
    hits = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      if (model.tx_read_lock_cycle < 0 || model.tx_read_word0_cycle < 0) begin
        bench_fail($sformatf("TX restart trial: lane %0d, the read side model lost the restart (%s)", lane,
                             model.tx_read_lost));
        continue;
      end
      word0 = model.tx_read_word0_cycle - model.tx_read_lock_cycle;
      if (model.tx_read_lock_take) begin
        take_text = "with a take";
      end else begin
        take_text = "without a take";
      end
      bench_note($sformatf("TX restart trial: lane %0d, clk_hrx %0.2f%% fast from %0d cycles before the release of a %0d cycle rst_hrx_n to %0d after it: lock match in schedule position %0d %s, line word 0 in cycle r + %0d",
                           lane, 100.0 * (1.0 / tx_trial_scale[lane] - 1.0), tx_trial_lead[lane], tx_trial_held[lane],
                           tx_trial_tail[lane], model.tx_read_lock_position, take_text, word0));
      if (word0 != 6) begin
        bench_fail($sformatf("lane %0d TX: line word 0 of the valid stream in cycle r + %0d after a restart", lane,
                             word0));
      end
      if (model.tx_read_lock_position == 17 && !model.tx_read_lock_take && !model.tx_read_early_idle_match) begin
        hits++;
      end
    end
    bench_note($sformatf("TX restart trials: %0d of %0d with the lock match in the read schedule's idle cycle", hits,
                         LANES));
    if (hits == 0) begin
      bench_fail("TX restart trials: no lock match fell in the read schedule's idle cycle");
    end
  endtask

  // Each lane's new stream is placed so that its third marker is captured a chosen number of
  // clk_lrx cycles before the end of one planned write cycle. A lane's clk_lrx phase adds a part
  // of a cycle to its target. Cuts 1 to 3 cycles after the marker leave one or two words of the
  // lock in the RX FIFO, so most lanes are put there; the others spread over the rest of the range.
  localparam real RX_CUT_TARGET [LANES] = '{0.0, 1.0, 1.0, 2.0, 2.0, 4.0, 7.0, 11.0};

  task automatic rx_plan_cut(output longint cut_edge);
    ifec_tb_lane_checker model;
    longint last [LANES];
    real last_time [LANES];
    real target [LANES];
    real needed;
    real edge_time;
    real earliest;
    needed = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      last[lane] = model.rx_captured_count - 1;
      last_time[lane] = model.rx_capture_time(last[lane]);
      target[lane] = RX_CUT_TARGET[lane];
      // the first marker at least 80 words ahead, which leaves time for the enable write
      earliest = last_time[lane] + (real'(model.rx_next + 80 + 2 * RX_MARKER_PERIOD - last[lane]) + target[lane]) *
                 model.lrx_period;
      if (earliest > needed) begin
        needed = earliest;
      end
    end
    cut_edge = cfg_edge_number + longint'($ceil((needed - cfg_edge_time) / (2.0 * core_period)));
    edge_time = cfg_edge_time + real'(cut_edge - cfg_edge_number) * 2.0 * core_period;
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      rx_cut_marker[lane] = last[lane] + longint'($floor((edge_time - target[lane] * model.lrx_period - last_time[lane]) /
                                                         model.lrx_period));
    end
  endtask

  task automatic rx_cut_trials();
    ifec_tb_lane_checker model;
    longint cut_edge;
    logic [1:0] response;
    real offset;
    int cases;
    real limit;
    bit done;
    string host_text;

    // every receive lock ends and every RX FIFO runs dry
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).rx_disabled();
    end
    u_axi.expect_write(ADDR_RX_ENABLE, 32'h00000000, 4'b0001, RESP_OKAY, "RX_ENABLE every lane off");
    expected_fifo_errors[31:24] = 8'hFF;
    wait_cycles(60);
    check_fifo_errors("after RX_ENABLE cleared on every lane");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'hFF000000, 4'b1000, RESP_OKAY, "W1C of the RX underflow bits");
    expected_fifo_errors[31:24] = '0;

    // new streams, and the write that clears RX_ENABLE just after their third markers
    wait_clear_of_markers(100);
    rx_plan_cut(cut_edge);
    for (int lane = 0; lane < LANES; lane++) begin
      `ON_LANE(lane, rx_enabled_at(rx_cut_marker[lane] - 2 * RX_MARKER_PERIOD))
    end
    u_axi.expect_write(ADDR_RX_ENABLE, 32'h000000FF, 4'b0001, RESP_OKAY, "RX_ENABLE every lane on");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).rx_lock_cut(rx_cut_marker[lane]);
    end
    u_axi.write_at(cut_edge - 1, ADDR_RX_ENABLE, 32'h00000000, 4'b0001, 0, 0, response);
    if (response != RESP_OKAY || u_axi.aw_edge != cut_edge - 1 || u_axi.w_edge != cut_edge - 1) begin
      bench_fail($sformatf("RX_ENABLE clear meant for clk_cfg edge %0d taken at %0d and %0d, resp %0d", cut_edge - 1,
                           u_axi.aw_edge, u_axi.w_edge, response));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      offset = (rx_enable_write_time - model.rx_capture_time(rx_cut_marker[lane])) / model.lrx_period;
      bench_note($sformatf("RX cut trial: lane %0d, RX_ENABLE write cycle ends %0.2f clk_lrx cycles after line word %0d, the third marker, is captured",
                           lane, offset, rx_cut_marker[lane]));
      if (model.rx_capture_time(rx_cut_marker[lane]) < 0.0 || offset < 0.0 || offset > real'(RX_CUT_LATEST)) begin
        bench_fail($sformatf("RX cut trial: lane %0d cut %0.2f cycles after its third marker, outside 0 to %0d", lane,
                             offset, RX_CUT_LATEST));
      end
    end

    // relock
    wait_cycles(110);
    wait_clear_of_markers(80);
    open_rx_latency_windows();
    `EVERY_LANE(rx_enabled(64))
    u_axi.expect_write(ADDR_RX_ENABLE, 32'h000000FF, 4'b0001, RESP_OKAY, "RX_ENABLE every lane on again");
    wait_settled(8'h00, 8'hFF, 1600.0, "RX relock after the cut locks");

    // The relock's data tells how many words of the cut lock went into the branches, and the
    // latency including the 126-word branch needs as many words of the relock.
    limit = now() + 400.0;
    do begin
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_model(lane).rx_short_words < 0 || lane_model(lane).rx_out_next <= branch_delay(3)) begin
          done = 1'b0;
        end
      end
      if (!done) begin
        wait_cycles(8);
      end
    end while (!done && now() < limit);
    cases = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      if (model.rx_short_seen) begin
        host_text = "and htx carried them";
      end else begin
        host_text = "and htx carried none of them";
      end
      bench_note($sformatf("RX cut trial: lane %0d, %0d words of the cut lock left the deinterleaver, %s", lane,
                           model.rx_short_words, host_text));
      if (model.rx_short_words < 0) begin
        bench_fail($sformatf("RX cut trial: lane %0d, the relock's data left open how many words the cut lock sent",
                             lane));
      end
      if (model.rx_short_words > 0 && !model.rx_short_seen) begin
        cases++;
      end
      expected_fifo_errors[24 + lane] = model.rx_short_seen;
    end
    bench_note($sformatf("RX cut trials: %0d of %0d left words in an RX FIFO that never started", cases, LANES));
    if (cases == 0) begin
      bench_fail("RX cut trials: no cut lock left words in an RX FIFO that had not started");
    end
    report_latencies("relock after a lock cut short", 8'h00, 8'hFF);
    check_fifo_errors("after the relocks");
  endtask

  function automatic void open_tx_latency_windows();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).tx_beyond_worst = 0.0;
      lane_model(lane).tx_including_worst = 0.0;
    end
  endfunction

  function automatic void open_rx_latency_windows();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).rx_beyond_worst = 0.0;
      lane_model(lane).rx_including_worst = 0.0;
    end
  endfunction

  task automatic run_stepped_and_cut_restarts();
    latency_checks(1'b0);
    fork
      begin
        fork
          tx_restart_trial(0);
          tx_restart_trial(1);
          tx_restart_trial(2);
          tx_restart_trial(3);
          tx_restart_trial(4);
          tx_restart_trial(5);
          tx_restart_trial(6);
          tx_restart_trial(7);
        join
        latency_checks(1'b1);
        open_tx_latency_windows();
        wait_settled(8'hFF, 8'h00, 2000.0, "TX relock after the restarts in a clk_hrx step");
        wait_cycles(200);
        report_latencies("restart in a 5% clk_hrx step", 8'hFF, 8'h00);
        tx_restart_report();
      end
      rx_cut_trials();
    join
    expect_lock_lost(16'hFFFF, "LOCK_LOST after the stepped and cut restarts");
  endtask

  // ---------------------------------------------------------------------------
  // faults: single errors at every bit position through both decoders, and FIFO overflows in both
  // directions with the error toggles left changed across their domains' resets. The first receive
  // lock is at offset 1 and the relock after rst_lrx_n meets a rejected confirm marker.

  // Every bit position of a codeword in two codewords in a row, so that both decoders correct it.
  // The run of 288 codewords is kept clear of the marker codewords.
  function automatic void inject_every_position(input int lane);
    ifec_tb_lane_checker model;
    longint first;
    model = lane_model(lane);
    first = model.rx_future_codeword(8);
    if (first % CODEWORDS_PER_MARKER + 2 * 144 + 1 >= CODEWORDS_PER_MARKER) begin
      first = (first / CODEWORDS_PER_MARKER + 1) * CODEWORDS_PER_MARKER + 1;
    end
    for (int position = 0; position < 144; position++) begin
      model.inject(first + 2 * position, ifec_tb_lane_checker::INJECT_BIT, position, 0);
      model.inject(first + 2 * position + 1, ifec_tb_lane_checker::INJECT_BIT, position, 0);
    end
  endfunction

  task automatic run_faults();
    for (int lane = 0; lane < LANES; lane++) begin
      configure_lane_clocks(lane, 0.0);
      lane_generated(lane);
      tolerated_markers(lane, 0, 0, 3, lane + 4);
    end
    receive_offset_one();
    power_on();
    start_all_traffic();
    wait_settled(8'hFF, 8'hFF, 2100.0, "first lock at offset 1");
    for (int lane = 0; lane < LANES; lane++) begin
      inject_every_position(lane);
    end

    // A 3% fast clk_hrx overflows every TX FIFO and a 6% slow clk_htx every RX FIFO. Each error
    // toggle is then left as it is, and the reset of its own domain (rst_hrx_n for the TX FIFO's
    // write side, rst_lrx_n for the RX FIFO's) must set no sticky bit. The steps wait for the end of
    // the RX FIFO's trim window after its start, which would otherwise take up the step's words.
    wait_cycles(900);
    latency_checks(1'b0);
    fork
      `EVERY_LANE(hrx_step(0.97, 300))
      `EVERY_LANE(htx_step(1.06, 200))
    join
    wait_cycles(40);
    expected_fifo_errors[7:0] = 8'hFF;
    expected_fifo_errors[23:16] = 8'hFF;
    check_fifo_errors("after the overflows");
    u_axi.expect_write(ADDR_FIFO_ERRORS, 32'hFFFFFFFF, 4'b1111, RESP_OKAY, "W1C of every bit");
    expected_fifo_errors = '0;
    // one wrong bit in bits 16 to 19 and two in 20 to 23 of the confirm marker, again a split that
    // only one partial sum of the bit count sees
    relock_with_bad_confirm('{17, 20, 23, 44}, 7);
    fork
      `EVERY_LANE(pulse_hrx_reset())
      `EVERY_LANE(pulse_lrx_reset())
    join
    u_axi.wait_edges(12);
    check_fifo_errors("after rst_hrx_n and rst_lrx_n with the overflow toggles changed");
    latency_checks(1'b1);
    wait_settled(8'hFF, 8'hFF, 2600.0, "relock after the overflows");
    expect_lock_lost(16'hFFFF, "LOCK_LOST after the overflows, rst_hrx_n and rst_lrx_n");
    clear_lock_lost(32'hFFFFFFFF, 4'b0001, "LOCK_LOST W1C of all ones with byte 0 alone");
    expect_lock_lost(16'hFF00, "LOCK_LOST after W1C with byte 0 alone");
    clear_lock_lost(32'hFFFFFFFF, 4'b0010, "LOCK_LOST W1C of all ones with byte 1 alone");
    expect_lock_lost(16'h0000, "LOCK_LOST after W1C with byte 1 alone");
    check_counters("after the single errors and the overflows");
  endtask

  // ---------------------------------------------------------------------------
  // receive search order and marker compare

  // Every lane's line starts one symbol off, so the first receive lock comes after exactly one slip,
  // from offset 0 to offset 1, and one marker period later than at offset 0.
  function automatic void receive_offset_one();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).configure_rx_generated(8 + 3 * lane, 1);
    end
  endfunction

  // The next rst_lrx_n of every lane restarts its line at offset 0, and the confirm marker after the
  // first match has exactly four wrong bits in the given spread. The compare must reject it, so the
  // lock comes two marker periods late. The first match and the marker after the confirm keep three
  // wrong bits each.
  function automatic void relock_with_bad_confirm(input int spread [4], input int pattern_base);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model(lane).rx_offset = 0;
      lane_model(lane).rx_bad_confirm_bits = spread;
      lane_model(lane).rx_bad_confirm_next = 1'b1;
      tolerated_markers(lane, 1, 0, 1, pattern_base + lane);
      tolerated_markers(lane, 1, 2, 1, pattern_base + lane + 1);
    end
  endfunction

  // LOCK_LOST: the bench's model of the sticky lock-loss bits, checked at every read of 0x018

  // A bit is either known, set (must) or clear (not may), or left open (may but not must). Each lock
  // fall opens a window from its cause to the last cycle by which the synchronized fall must have set
  // its bit, and a W1C that executes inside the window leaves the bit open until a later clear. The
  // lock is taken as up from the lane's first checked word after a lock, and as down from the cause of
  // a fall. The interface gives a bound for a TX_ENABLE clear only; the bench holds RX_ENABLE to the
  // same bound and gives the receive lock 32 cycles to fall after the fourth rejected marker arrives.
  localparam longint FALL_OPEN = 64'h3fff_ffff_ffff_ffff;
  localparam int ENABLE_FALL_CYCLES = 18;
  localparam int STREAM_END_BEFORE = 8;
  localparam int STREAM_END_AFTER = 4;
  localparam int MARKER_FALL_CYCLES = 32;

  logic [15:0] lock_lost_must = '0;
  logic [15:0] lock_lost_may = '0;
  logic [15:0] lock_up = '0;
  logic [15:0] fall_pending = '0;
  longint fall_from [16];
  longint fall_until [16];
  longint last_clear [16];
  logic [7:0] tx_enable_seen = 8'hFF;
  logic [7:0] rx_enable_seen = 8'hFF;
  int tx_starts_seen [LANES];
  int rx_starts_seen [LANES];
  bit tx_stream_seen [LANES];
  logic [7:0] hrx_reset_held = '0;
  logic [7:0] lrx_reset_held = '0;
  bit core_reset_held;

  // AXI4-Lite traffic as the register file takes it
  longint monitor_aw_edges [$];
  logic [11:0] monitor_aw_addresses [$];
  longint monitor_w_edges [$];
  logic [31:0] monitor_w_data [$];
  logic [3:0] monitor_w_strobes [$];
  bit monitor_write_waiting;
  logic [11:0] monitor_write_address;
  longint monitor_b_edge = -1;
  bit monitor_read_waiting;
  logic [15:0] monitor_read_must;
  logic [15:0] monitor_read_may;
  longint monitor_read_edge;
  int lock_lost_reads;
  int lock_lost_bits_judged;

  function automatic void fall_open(input int index, input longint first_cycle, input longint last_cycle);
    if (!lock_up[index]) begin
      return;
    end
    lock_up[index] = 1'b0;
    fall_pending[index] = 1'b1;
    fall_from[index] = first_cycle;
    fall_until[index] = last_cycle;
    lock_lost_may[index] = 1'b1;
  endfunction

  // the end of a lane reset bounds the falls that it opened
  function automatic void fall_bound(input int index, input longint last_cycle);
    if (fall_pending[index] && fall_until[index] == FALL_OPEN) begin
      fall_until[index] = last_cycle;
    end
  endfunction

  function automatic void lock_lost_clear(input longint edge_number, input logic [15:0] cleared);
    for (int index = 0; index < 16; index++) begin
      if (cleared[index]) begin
        lock_lost_must[index] = 1'b0;
        lock_lost_may[index] = fall_pending[index];
        last_clear[index] = edge_number;
      end
    end
  endfunction

  function automatic void monitor_write(input longint edge_number, input logic [11:0] address, input logic [31:0] data,
                                        input logic [3:0] strobes);
    logic [7:0] fallen;
    case (address)
      ADDR_LOCK_LOST: lock_lost_clear(edge_number, data[15:0] & {{8{strobes[1]}}, {8{strobes[0]}}});
      ADDR_TX_ENABLE: begin
        if (strobes[0]) begin
          fallen = tx_enable_seen & ~data[7:0];
          tx_enable_seen = data[7:0];
          for (int lane = 0; lane < LANES; lane++) begin
            if (fallen[lane]) begin
              fall_open(lane, edge_number, edge_number + ENABLE_FALL_CYCLES);
            end
          end
        end
      end
      ADDR_RX_ENABLE: begin
        if (strobes[0]) begin
          rx_enable_write_time = now();
          fallen = rx_enable_seen & ~data[7:0];
          rx_enable_seen = data[7:0];
          for (int lane = 0; lane < LANES; lane++) begin
            if (fallen[lane]) begin
              fall_open(8 + lane, edge_number, edge_number + ENABLE_FALL_CYCLES);
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void monitor_read_check(input logic [31:0] data, input logic [1:0] response);
    logic [15:0] judged;
    judged = ~monitor_read_may | monitor_read_must;
    lock_lost_reads++;
    lock_lost_bits_judged += $countones(judged);
    if (response != RESP_OKAY || data[31:16] != 16'd0 || ((data[15:0] ^ monitor_read_must) & judged) != 16'd0) begin
      bench_fail($sformatf("LOCK_LOST read in cycle %0d gave %08h resp %0d, the model gives %04h in bits %04h",
                           monitor_read_edge, data, response, monitor_read_must, judged));
    end
  endfunction

  // lock falls that the bench causes or sees at the data ports
  function automatic void monitor_causes(input longint edge_number);
    ifec_tb_lane_checker model;
    for (int lane = 0; lane < LANES; lane++) begin
      model = lane_model(lane);
      if (tx_starts[lane] != tx_starts_seen[lane]) begin
        tx_starts_seen[lane] = tx_starts[lane];
        lock_up[lane] = 1'b1;
      end
      if (rx_starts[lane] != rx_starts_seen[lane]) begin
        rx_starts_seen[lane] = rx_starts[lane];
        lock_up[8 + lane] = 1'b1;
      end
      if (rst_hrx_n[lane] === 1'b0 && !hrx_reset_held[lane]) begin
        hrx_reset_held[lane] = 1'b1;
        fall_open(lane, edge_number, FALL_OPEN);
      end else if (rst_hrx_n[lane] === 1'b1 && hrx_reset_held[lane]) begin
        hrx_reset_held[lane] = 1'b0;
        fall_bound(lane, edge_number);
      end
      if (rst_lrx_n[lane] === 1'b0 && !lrx_reset_held[lane]) begin
        lrx_reset_held[lane] = 1'b1;
        fall_open(8 + lane, edge_number, FALL_OPEN);
      end else if (rst_lrx_n[lane] === 1'b1 && lrx_reset_held[lane]) begin
        lrx_reset_held[lane] = 1'b0;
        fall_bound(8 + lane, edge_number);
      end
      // The valid stream ends on ltx_data five clk_core cycles after tx_lock falls, so the
      // synchronized fall lies close around the cycle in which the lane checker sees the end.
      if (tx_stream_seen[lane] && model.tx_state != ifec_tb_lane_checker::TX_VALID) begin
        fall_open(lane, edge_number - STREAM_END_BEFORE, edge_number + STREAM_END_AFTER);
      end
      tx_stream_seen[lane] = (model.tx_state == ifec_tb_lane_checker::TX_VALID);
      if (model.rx_drop_allowed_from_word != ifec_tb_lane_checker::NEVER &&
          model.rx_captured_count > model.rx_drop_allowed_from_word) begin
        fall_open(8 + lane, edge_number, edge_number + MARKER_FALL_CYCLES);
      end
    end
    if (rst_core_n === 1'b0 && !core_reset_held) begin
      core_reset_held = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        fall_open(lane, edge_number, FALL_OPEN);
      end
    end else if (rst_core_n === 1'b1 && core_reset_held) begin
      core_reset_held = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        fall_bound(lane, edge_number);
      end
    end
  endfunction

  // A read returns the value of the cycle of its address handshake, which the model holds before the
  // edge's own updates. A write executes in the cycle after its later handshake, or after the
  // previous write's response is taken.
  function automatic void lock_lost_edge(input longint edge_number);
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && monitor_read_waiting) begin
      monitor_read_waiting = 1'b0;
      monitor_read_check(s_axi_rdata, s_axi_rresp);
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1 && s_axi_araddr == ADDR_LOCK_LOST) begin
      monitor_read_waiting = 1'b1;
      monitor_read_must = lock_lost_must;
      monitor_read_may = lock_lost_may;
      monitor_read_edge = edge_number;
    end

    if (monitor_aw_edges.size() > 0 && monitor_w_edges.size() > 0 && !monitor_write_waiting &&
        monitor_aw_edges[0] < edge_number && monitor_w_edges[0] < edge_number && monitor_b_edge < edge_number) begin
      monitor_write(edge_number, monitor_aw_addresses[0], monitor_w_data[0], monitor_w_strobes[0]);
      monitor_write_waiting = 1'b1;
      monitor_write_address = monitor_aw_addresses[0];
      void'(monitor_aw_edges.pop_front());
      void'(monitor_aw_addresses.pop_front());
      void'(monitor_w_edges.pop_front());
      void'(monitor_w_data.pop_front());
      void'(monitor_w_strobes.pop_front());
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && monitor_write_waiting) begin
      monitor_write_waiting = 1'b0;
      monitor_b_edge = edge_number;
      if (monitor_write_address == ADDR_LOCK_LOST && s_axi_bresp != RESP_OKAY) begin
        bench_fail($sformatf("LOCK_LOST write in cycle %0d answered resp %0d", edge_number, s_axi_bresp));
      end
    end
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      monitor_aw_edges.push_back(edge_number);
      monitor_aw_addresses.push_back(s_axi_awaddr);
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      monitor_w_edges.push_back(edge_number);
      monitor_w_data.push_back(s_axi_wdata);
      monitor_w_strobes.push_back(s_axi_wstrb);
    end

    if (rst_cfg_n !== 1'b1) begin
      lock_lost_must = '0;
      lock_lost_may = '0;
      fall_pending = '0;
      tx_enable_seen = 8'hFF;
      rx_enable_seen = 8'hFF;
      monitor_aw_edges.delete();
      monitor_aw_addresses.delete();
      monitor_w_edges.delete();
      monitor_w_data.delete();
      monitor_w_strobes.delete();
      monitor_write_waiting = 1'b0;
      monitor_read_waiting = 1'b0;
    end

    monitor_causes(edge_number);
    for (int index = 0; index < 16; index++) begin
      if (fall_pending[index] && fall_until[index] <= edge_number) begin
        fall_pending[index] = 1'b0;
        if (last_clear[index] < fall_from[index]) begin
          lock_lost_must[index] = 1'b1;
        end
      end
    end
  endfunction

  initial begin
    for (int index = 0; index < 16; index++) begin
      last_clear[index] = -1;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_edge_time = now();
    cfg_edge_number = u_axi.edge_count;
    if (run_started) begin
      lock_lost_edge(u_axi.edge_count);
    end
  end

  task automatic expect_lock_lost(input logic [15:0] expected, input string what);
    u_axi.expect_read(ADDR_LOCK_LOST, {16'd0, expected}, RESP_OKAY, what);
  endtask

  task automatic clear_lock_lost(input logic [31:0] data, input logic [3:0] strobes, input string what);
    u_axi.expect_write(ADDR_LOCK_LOST, data, strobes, RESP_OKAY, what);
  endtask

  // at the end of a run the model alone judges the read
  task automatic check_lock_lost(input string what);
    logic [31:0] data;
    logic [1:0] response;
    u_axi.read(ADDR_LOCK_LOST, data, response);
    bench_note($sformatf("%s reads %08h; %0d reads of LOCK_LOST judged %0d bits against the model", what, data,
                         lock_lost_reads, lock_lost_bits_judged));
  endtask

  // mapped at 0x018 now: OKAY both ways, and the upper half reads 0
  task automatic lock_lost_register_checks();
    expect_lock_lost(16'h0000, "LOCK_LOST before any lock");
    clear_lock_lost(32'hFFFFFFFF, 4'b1111, "LOCK_LOST W1C of every bit");
    expect_lock_lost(16'h0000, "LOCK_LOST after W1C of every bit");
  endtask

  // Every bit is set after rst_hrx_n and rst_lrx_n. The read comes in the first cycle after the last
  // reset ends, then each strobe alone with the other byte set.
  task automatic lock_lost_after_lane_resets();
    expect_lock_lost(16'hFFFF, "LOCK_LOST right after rst_hrx_n and rst_lrx_n");
    clear_lock_lost(32'hFFFFFFFF, 4'b0100, "LOCK_LOST W1C of all ones with byte 2 alone");
    expect_lock_lost(16'hFFFF, "LOCK_LOST after W1C with byte 2 alone");
    clear_lock_lost(32'hFFFFFFFF, 4'b1000, "LOCK_LOST W1C of all ones with byte 3 alone");
    expect_lock_lost(16'hFFFF, "LOCK_LOST after W1C with byte 3 alone");
    clear_lock_lost(32'h5A5A5AA5, 4'b0001, "LOCK_LOST W1C of 5A5A5AA5 with byte 0 alone");
    expect_lock_lost(16'hFF5A, "LOCK_LOST after W1C of 5A5A5AA5 with byte 0 alone");
    clear_lock_lost(32'hFFFFFFFF, 4'b0010, "LOCK_LOST W1C of all ones with byte 1 alone");
    expect_lock_lost(16'h005A, "LOCK_LOST after W1C of all ones with byte 1 alone");
    clear_lock_lost(32'hFFFFFFFF, 4'b0001, "LOCK_LOST W1C of all ones with byte 0 alone");
    expect_lock_lost(16'h0000, "LOCK_LOST after W1C of both bytes");
  endtask

  // rst_core_n drops every transmit lock, and rst_htx_n no lock at all
  task automatic lock_lost_after_core_reset();
    expect_lock_lost(16'h00FF, "LOCK_LOST right after rst_core_n and rst_htx_n");
    clear_lock_lost(32'hFFFFFFFF, 4'b0010, "LOCK_LOST W1C of all ones with byte 1 alone");
    expect_lock_lost(16'h00FF, "LOCK_LOST after W1C with byte 1 alone");
    clear_lock_lost(32'hFFFFFFFF, 4'b0001, "LOCK_LOST W1C of all ones with byte 0 alone");
    expect_lock_lost(16'h0000, "LOCK_LOST after W1C with byte 0 alone");
  endtask

  // TX_ENABLE is cleared one lane at a time, and a W1C of that lane's bit follows at once, executing
  // one cycle later for each lane. As in the FIFO_ERRORS trials, the bit read in the W1C's own cycle
  // plus the bit after it is one whichever cycle the fall lands in, so a clear that wins over a fall
  // in its own cycle leaves both at 0. The fall lands in the cycle of the last W1C that reads 0 before
  // one that reads 1. Each trial touches its own lane's bit only, so one read after the last
  // trial gives every bit after.
  task automatic lock_lost_enable_sweep();
    logic [7:0] enables;
    longint write_cycle;
    longint clear_cycle;
    int delay [LANES];
    logic [7:0] read_bits;
    logic [31:0] read_data;
    logic [31:0] after;
    logic [1:0] read_response;
    logic [1:0] first_response;
    logic [1:0] second_response;
    logic [1:0] response;
    int met_delay;
    enables = 8'hFF;
    for (int lane = 0; lane < LANES; lane++) begin
      enables[lane] = 1'b0;
      u_axi.write_pair_with_read(ADDR_TX_ENABLE, {24'd0, enables}, 4'b0001, ADDR_LOCK_LOST, 32'(1) << lane, 4'b0001,
                                 lane, ADDR_LOCK_LOST, write_cycle, clear_cycle, read_data, read_response,
                                 first_response, second_response);
      delay[lane] = int'(clear_cycle - write_cycle);
      read_bits[lane] = read_data[lane];
      if (first_response != RESP_OKAY || second_response != RESP_OKAY || read_response != RESP_OKAY) begin
        bench_fail("AXI: error response during the LOCK_LOST trials");
      end
    end
    u_axi.wait_edges(ENABLE_FALL_CYCLES + 2);
    u_axi.read(ADDR_LOCK_LOST, after, response);
    met_delay = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      bench_note($sformatf("LOCK_LOST trial: lane %0d W1C %0d cycles after the TX_ENABLE write, read %0d, bit after %0d",
                           lane, delay[lane], read_bits[lane], after[lane]));
      if (int'(read_bits[lane]) + int'(after[lane]) != 1) begin
        bench_fail($sformatf("LOCK_LOST bit %0d: read %0d with the W1C %0d cycles after TX_ENABLE fell, then %0d", lane,
                             read_bits[lane], delay[lane], after[lane]));
      end
      if (lane > 0 && read_bits[lane] && !read_bits[lane - 1] && delay[lane] == delay[lane - 1] + 1 && met_delay < 0) begin
        met_delay = delay[lane - 1];
      end
    end
    if (met_delay < 0) begin
      bench_fail("LOCK_LOST trials did not reach the cycle of the transmit lock's fall");
    end else begin
      bench_note($sformatf("LOCK_LOST: the fall landed in the cycle of the W1C %0d cycles after the TX_ENABLE write", met_delay));
    end
    clear_lock_lost(32'h000000FF, 4'b0001, "LOCK_LOST W1C of the TX bits after the trials");
    expect_lock_lost(16'h0000, "LOCK_LOST after W1C of the TX bits");
  endtask

  // rst_cfg_n with bits set and the locks up: a read presented in the first cycle after it reads 0,
  // and so does one after LOCK_STATUS is back
  task automatic lock_lost_across_cfg_reset();
    int cycles;
    longint release_edge;
    logic [31:0] data;
    logic [1:0] response;
    cycles = int'($ceil(16.0 / (2.0 * core_period)));
    @(negedge clk_cfg);
    #(0.05ns);
    rst_cfg_n = 1'b0;
    bench_note("rst_cfg_n asserted with LOCK_LOST bits set");
    repeat (cycles) @(negedge clk_cfg);
    #(0.05ns);
    rst_cfg_n = 1'b1;
    release_edge = u_axi.edge_count;
    u_axi.read_at(release_edge, ADDR_LOCK_LOST, data, response);
    if (u_axi.ar_edge > release_edge + 4) begin
      bench_fail($sformatf("AXI: read presented in the first cycle after rst_cfg_n taken in cycle %0d",
                           u_axi.ar_edge - release_edge + 1));
    end
    if (response != RESP_OKAY || data != 32'd0) begin
      bench_fail($sformatf("LOCK_LOST right after rst_cfg_n reads %08h resp %0d", data, response));
    end
    clear_all_model_counts();
    u_axi.wait_edges(4);
    check_lock_status(16'hFFFF, 16'hFFFF, "LOCK_STATUS after rst_cfg_n");
    expect_lock_lost(16'h0000, "LOCK_LOST with the locks back after rst_cfg_n");
  endtask

  // ---------------------------------------------------------------------------
  // run selection

  initial begin : main
    real period;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    expected_fifo_errors = '0;
    keep_going = $test$plusargs("keep_going");
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    bench_note($sformatf("run %s, clk_core period %0.4f ns", test_name, core_period));
    load_filler_case();
    case (test_name)
      "scenarios": watchdog_ns = 7500.0;
      "resets": watchdog_ns = 9000.0;
      "restarts": watchdog_ns = 12000.0;
      "faults": watchdog_ns = 9000.0;
      default: watchdog_ns = 5000.0;
    endcase
    run_started = 1'b1;
    case (test_name)
      "workload": run_workload();
      "scenarios": run_scenarios();
      "resets": run_resets();
      "restarts": run_restarts();
      "faults": run_faults();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
