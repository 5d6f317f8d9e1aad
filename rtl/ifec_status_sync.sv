// Brings one lane's status into the clk_cfg domain. Lock levels and FIFO error
// toggles pass two-flop synchronizers, and each toggle edge becomes a one-cycle
// event unless the toggle's own domain is seen in reset. The four Gray event
// counts pass a synchronizer and two more register stages, and each is turned
// into the number of events since the previous cycle.
module ifec_status_sync (
  input  logic       clk,
  input  logic       reset,

  input  logic       tx_lock,
  input  logic       rx_lock,
  input  logic       tx_overflow_toggle,
  input  logic       tx_underflow_toggle,
  input  logic       rx_overflow_toggle,
  input  logic       rx_underflow_toggle,
  input  logic [3:0] rx_corrected0_gray,
  input  logic [3:0] rx_corrected1_gray,
  input  logic [3:0] rx_uncorrectable0_gray,
  input  logic [3:0] rx_uncorrectable1_gray,
  input  logic       rst_hrx_n,
  input  logic       rst_lrx_n,
  input  logic       rst_htx_n,
  input  logic       core_running_seen,

  output logic       tx_lock_seen,
  output logic       rx_lock_seen,
  output logic [3:0] error_events,
  output logic [4:0] corrected_increment,
  output logic [4:0] uncorrectable_increment
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [3:0]  toggles_seen;
  logic [3:0]  toggles_delayed;
  logic [3:0]  toggles_sampled;
  logic [3:0]  toggles_previous;
  logic        hrx_running_seen;
  logic        lrx_running_seen;
  logic        htx_running_seen;
  logic [3:0]  toggle_domains_running;
  logic [15:0] counts_seen;
  logic [15:0] counts_delayed;
  logic [15:0] counts_sampled;
  logic [15:0] binary_current;
  logic [15:0] binary_previous;
  logic [3:0]  deltas [4];
  logic        counting;

  // lock levels
  ifec_sync #(
    .WIDTH (2)
  ) u_lock_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in ({rx_lock, tx_lock}),
    .sync_out ({rx_lock_seen, tx_lock_seen})
  );

  // The toggle, count and domain reset samples have no reset. They keep filling
  // while clk_cfg is in reset, so the first sample after the reset is a true
  // baseline and nothing is counted for it.
  ifec_sync u_hrx_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_hrx_n),
    .sync_out (hrx_running_seen)
  );

  ifec_sync u_lrx_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_lrx_n),
    .sync_out (lrx_running_seen)
  );

  ifec_sync u_htx_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_htx_n),
    .sync_out (htx_running_seen)
  );

  ifec_sync #(
    .WIDTH (4)
  ) u_toggle_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in ({rx_underflow_toggle, rx_overflow_toggle, tx_underflow_toggle, tx_overflow_toggle}),
    .sync_out (toggles_seen)
  );

  ifec_sync #(
    .WIDTH (16)
  ) u_count_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in ({rx_uncorrectable1_gray, rx_uncorrectable0_gray, rx_corrected1_gray, rx_corrected0_gray}),
    .sync_out (counts_seen)
  );

  // Two more stages keep the counts and toggles behind the reset levels. The lane
  // moves them at least two periods of their own clock after the reset pin falls,
  // and the pin reaches its first stage here within 500 ps, so the reset is seen
  // first with more than one clk_cfg cycle to spare. A reset lasts at least 16 ns
  // (eight clk_cfg cycles), long enough for the change to pass these four stages
  // into the previous sample before the reset view ends.
  always_ff @(posedge clk) begin
    counts_delayed <= counts_seen;
    counts_sampled <= counts_delayed;
    toggles_delayed <= toggles_seen;
    toggles_sampled <= toggles_delayed;
    toggles_previous <= toggles_sampled;
    binary_previous <= binary_current;
  end

  // toggle edges, ignored during the domain's own reset
  assign toggle_domains_running = {htx_running_seen, lrx_running_seen, core_running_seen, hrx_running_seen};
  assign error_events = reset ? 4'd0 : ((toggles_sampled ^ toggles_previous) & toggle_domains_running);

  // count deltas
  for (genvar count = 0; count < 4; count++) begin : g_count
    assign binary_current[4*count +: 4] = gray_to_binary(counts_sampled[4*count +: 4]);
    assign deltas[count] = binary_current[4*count +: 4] - binary_previous[4*count +: 4];
  end

  assign counting = ~reset & lrx_running_seen;
  assign corrected_increment = counting ? ({1'b0, deltas[0]} + {1'b0, deltas[1]}) : 5'd0;
  assign uncorrectable_increment = counting ? ({1'b0, deltas[2]} + {1'b0, deltas[3]}) : 5'd0;

endmodule
