// Lane agent: clocks, host and line drivers and output monitors of one lane
module ifec_tb_lane
  import ifec_tb_pkg::*;
  import ifec_tb_checker_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         clk_hrx,
  output logic         clk_lrx,
  output logic         clk_htx,
  output logic         rst_hrx_n,
  output logic         rst_lrx_n,
  output logic         rst_htx_n,
  output logic [199:0] hrx_data,
  output logic         hrx_valid,
  input  logic [199:0] ltx_data,
  output logic [199:0] lrx_data,
  output logic [99:0]  lrx_flag,
  input  logic [199:0] htx_data,
  input  logic         htx_valid
);

  ifec_tb_lane_checker model = new(LANE);

  real hrx_phase;
  real lrx_phase;
  real htx_phase;
  real clock_origin;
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

  // clocks

  initial begin : hrx_clock
    real edge_time;
    clk_hrx = 1'b0;
    wait (clocks_running);
    edge_time = clock_origin + hrx_phase;
    forever begin
      wait_until(edge_time);
      clk_hrx = 1'b1;
      wait_until(edge_time + 0.5 * model.hrx_period * model.hrx_scale);
      clk_hrx = 1'b0;
      edge_time = edge_time + model.hrx_period * model.hrx_scale;
    end
  end

  initial begin : lrx_clock
    real edge_time;
    clk_lrx = 1'b0;
    wait (clocks_running);
    edge_time = clock_origin + lrx_phase;
    forever begin
      wait_until(edge_time);
      clk_lrx = 1'b1;
      wait_until(edge_time + 0.5 * model.lrx_period);
      clk_lrx = 1'b0;
      edge_time = edge_time + model.lrx_period;
    end
  end

  initial begin : htx_clock
    real edge_time;
    clk_htx = 1'b0;
    wait (clocks_running);
    edge_time = clock_origin + htx_phase;
    forever begin
      wait_until(edge_time);
      clk_htx = 1'b1;
      wait_until(edge_time + 0.5 * model.htx_period * model.htx_scale);
      clk_htx = 1'b0;
      edge_time = edge_time + model.htx_period * model.htx_scale;
    end
  end

  // drivers and monitors

  initial begin
    rst_hrx_n = 1'b0;
    rst_lrx_n = 1'b0;
    rst_htx_n = 1'b0;
    hrx_data = '0;
    hrx_valid = 1'b0;
    lrx_data = '0;
    lrx_flag = '0;
  end

  always @(negedge clk_hrx) begin
    logic [200:0] word;
    word = model.hrx_drive();
    hrx_data <= word[199:0];
    hrx_valid <= word[200];
  end

  always @(posedge clk_hrx) begin
    model.hrx_edge(now());
  end

  always @(posedge clk_core) begin
    model.core_edge(now(), rst_core_n);
  end

  always @(negedge clk_core) begin
    model.ltx_sample(ltx_data);
  end

  always @(negedge clk_lrx) begin
    logic [299:0] word;
    word = model.lrx_drive();
    lrx_data <= word[199:0];
    lrx_flag <= word[299:200];
  end

  always @(posedge clk_lrx) begin
    model.lrx_edge(now(), rst_lrx_n);
  end

  always @(posedge clk_htx) begin
    model.htx_edge(now(), rst_htx_n);
  end

  always @(negedge clk_htx) begin
    model.htx_sample(htx_valid, htx_data);
  end

  // set-up

  task automatic configure_clocks(input real core, input real hrx_offset_ns, input real lrx_offset_ns,
                                  input real htx_offset_ns, input real ppm);
    model.configure_clocks(core, ppm);
    hrx_phase = hrx_offset_ns;
    lrx_phase = lrx_offset_ns;
    htx_phase = htx_offset_ns;
  endtask

  task automatic start_clocks(input real origin);
    clock_origin = origin;
    clocks_running = 1'b1;
  endtask

  task automatic set_resets(input bit level);
    rst_hrx_n = level;
    rst_lrx_n = level;
    rst_htx_n = level;
  endtask

  task automatic start_traffic();
    model.expect_first_locks();
    @(negedge clk_hrx);
    model.tx_sending = 1'b1;
    @(negedge clk_lrx);
    model.rx_sending = 1'b1;
  endtask

  // Each lane reset is at least 16 ns and is released just after a falling edge, so that the word
  // driven at that edge is the one presented in the first cycle after the reset.

  task automatic pulse_hrx_reset();
    int cycles;
    cycles = int'($ceil(16.0 / model.hrx_period));
    @(negedge clk_hrx);
    #(0.05ns);
    model.hrx_reset_begin(cycles);
    rst_hrx_n = 1'b0;
    repeat (cycles) @(negedge clk_hrx);
    #(0.05ns);
    rst_hrx_n = 1'b1;
  endtask

  task automatic pulse_lrx_reset();
    int cycles;
    cycles = int'($ceil(16.0 / model.lrx_period));
    @(negedge clk_lrx);
    #(0.05ns);
    model.lrx_reset_begin(cycles);
    rst_lrx_n = 1'b0;
    repeat (cycles) @(negedge clk_lrx);
    #(0.05ns);
    rst_lrx_n = 1'b1;
    model.lrx_reset_end();
  endtask

  task automatic pulse_htx_reset();
    int cycles;
    cycles = int'($ceil(16.0 / model.htx_period));
    @(negedge clk_htx);
    #(0.05ns);
    model.htx_reset_begin(cycles);
    rst_htx_n = 1'b0;
    repeat (cycles) @(negedge clk_htx);
    #(0.05ns);
    rst_htx_n = 1'b1;
  endtask

  // host words left out, with hrx_valid low
  task automatic hrx_gap(input int words);
    @(negedge clk_hrx);
    #(0.05ns);
    model.tx_disturbed(100);
    model.hrx_gap_request = words;
  endtask

  // temporary frequency step of clk_hrx or clk_htx
  task automatic hrx_step(input real scale, input int cycles);
    @(negedge clk_hrx);
    #(0.05ns);
    model.tx_disturbed(cycles + 100);
    model.hrx_scale = scale;
    repeat (cycles) @(negedge clk_hrx);
    model.hrx_scale = 1.0;
  endtask

  task automatic htx_step(input real scale, input int cycles);
    model.htx_disturbed(cycles);
    model.htx_scale = scale;
    repeat (cycles) @(negedge clk_htx);
    model.htx_scale = 1.0;
  endtask

  // rst_hrx_n held for a number of clk_hrx cycles while clk_hrx runs at another rate, from lead
  // cycles before the release to tail cycles after it; the read side model follows the restart
  task automatic hrx_reset_in_step(input real scale, input int lead, input int held, input int tail);
    @(negedge clk_hrx);
    #(0.05ns);
    if (lead > held) begin
      model.tx_disturbed(lead + tail + 100);
      model.hrx_scale = scale;
      repeat (lead - held) @(negedge clk_hrx);
      #(0.05ns);
      model.hrx_reset_begin(held);
      rst_hrx_n = 1'b0;
      repeat (held) @(negedge clk_hrx);
    end else begin
      model.hrx_reset_begin(held);
      rst_hrx_n = 1'b0;
      repeat (held - lead) @(negedge clk_hrx);
      model.hrx_scale = scale;
      repeat (lead) @(negedge clk_hrx);
    end
    #(0.05ns);
    rst_hrx_n = 1'b1;
    model.tx_read_start();
    repeat (tail) @(negedge clk_hrx);
    model.hrx_scale = 1.0;
  endtask

  // lane resets a number of cycles of their own clock from now, for resets during clock steps
  task automatic pulse_hrx_reset_after(input int cycles);
    repeat (cycles) @(negedge clk_hrx);
    pulse_hrx_reset();
  endtask

  task automatic pulse_htx_reset_after(input int cycles);
    repeat (cycles) @(negedge clk_htx);
    pulse_htx_reset();
  endtask

  // one clk_htx cycle stretched by part of a period, a number of cycles from now
  task automatic htx_phase_step_after(input int cycles, input real stretch);
    repeat (cycles) @(posedge clk_htx);
    htx_step(1.0 + stretch, 1);
  endtask

  task automatic tx_enabled(input int words_ahead);
    @(negedge clk_hrx);
    #(0.05ns);
    model.tx_enabled(words_ahead);
  endtask

  task automatic rx_enabled(input int words_ahead);
    @(negedge clk_lrx);
    #(0.05ns);
    model.rx_enabled(words_ahead);
  endtask

  task automatic rx_enabled_at(input longint marker);
    @(negedge clk_lrx);
    #(0.05ns);
    model.rx_enabled_at(marker);
  endtask

endmodule
