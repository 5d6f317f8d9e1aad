// One lane of the inner FEC, both directions. The transmit side runs on clk_core from the TX
// FIFO's read side to the line TX port; the receive side runs on clk_lrx from the line RX port
// to the RX FIFO's write side. The interleaver SRAMs sit at the top level, behind the mem ports.
module ifec_lane
  import ifec_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_hrx,
  input  logic         clk_lrx,
  input  logic         clk_htx,
  input  logic         rst_core_n,
  input  logic         rst_hrx_n,
  input  logic         rst_lrx_n,
  input  logic         rst_htx_n,

  // host RX
  input  logic [199:0] hrx_data,
  input  logic         hrx_valid,

  // host TX
  output logic [199:0] htx_data,
  output logic         htx_valid,

  // line TX
  output logic [199:0] ltx_data,

  // line RX
  input  logic [199:0] lrx_data,
  input  logic [99:0]  lrx_flag,

  // TX interleaver SRAMs
  output logic [5:0]   tx_mem42_waddr,
  output logic [49:0]  tx_mem42_wdata,
  output logic         tx_mem42_wen,
  output logic [5:0]   tx_mem42_raddr,
  output logic         tx_mem42_ren,
  input  logic [49:0]  tx_mem42_rdata,
  output logic [6:0]   tx_mem84_waddr,
  output logic [49:0]  tx_mem84_wdata,
  output logic         tx_mem84_wen,
  output logic [6:0]   tx_mem84_raddr,
  output logic         tx_mem84_ren,
  input  logic [49:0]  tx_mem84_rdata,
  output logic [6:0]   tx_mem126_waddr,
  output logic [49:0]  tx_mem126_wdata,
  output logic         tx_mem126_wen,
  output logic [6:0]   tx_mem126_raddr,
  output logic         tx_mem126_ren,
  input  logic [49:0]  tx_mem126_rdata,

  // RX deinterleaver SRAMs
  output logic [5:0]   rx_mem42_waddr,
  output logic [49:0]  rx_mem42_wdata,
  output logic         rx_mem42_wen,
  output logic [5:0]   rx_mem42_raddr,
  output logic         rx_mem42_ren,
  input  logic [49:0]  rx_mem42_rdata,
  output logic [6:0]   rx_mem84_waddr,
  output logic [49:0]  rx_mem84_wdata,
  output logic         rx_mem84_wen,
  output logic [6:0]   rx_mem84_raddr,
  output logic         rx_mem84_ren,
  input  logic [49:0]  rx_mem84_rdata,
  output logic [6:0]   rx_mem126_waddr,
  output logic [49:0]  rx_mem126_wdata,
  output logic         rx_mem126_wen,
  output logic [6:0]   rx_mem126_raddr,
  output logic         rx_mem126_ren,
  input  logic [49:0]  rx_mem126_rdata,

  // enables and status
  input  logic         tx_enable,
  input  logic         rx_enable,
  output logic         tx_lock,
  output logic         rx_lock,
  output logic         tx_overflow_toggle,
  output logic         tx_underflow_toggle,
  output logic         rx_overflow_toggle,
  output logic         rx_underflow_toggle,
  output logic [3:0]   rx_corrected0_gray,
  output logic [3:0]   rx_corrected1_gray,
  output logic [3:0]   rx_uncorrectable0_gray,
  output logic [3:0]   rx_uncorrectable1_gray,

  // scan, stitched in the netlist
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // reset synchronizers
  logic core_reset;
  logic hrx_reset;
  logic lrx_reset;
  logic htx_reset;

  ifec_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .reset         (core_reset)
  );

  ifec_reset_sync u_hrx_reset_sync (
    .clk           (clk_hrx),
    .reset_n_async (rst_hrx_n),
    .reset         (hrx_reset)
  );

  ifec_reset_sync u_lrx_reset_sync (
    .clk           (clk_lrx),
    .reset_n_async (rst_lrx_n),
    .reset         (lrx_reset)
  );

  ifec_reset_sync u_htx_reset_sync (
    .clk           (clk_htx),
    .reset_n_async (rst_htx_n),
    .reset         (htx_reset)
  );

  // enable synchronizers
  logic tx_enable_sync;
  logic rx_enable_sync;

  ifec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_tx_enable_sync (
    .clk      (clk_core),
    .reset    (core_reset),
    .async_in (tx_enable),
    .sync_out (tx_enable_sync)
  );

  ifec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rx_enable_sync (
    .clk      (clk_lrx),
    .reset    (lrx_reset),
    .async_in (rx_enable),
    .sync_out (rx_enable_sync)
  );

  // transmit FIFO
  logic [199:0] fifo_read_word;
  logic         fifo_read_started;
  logic         fifo_running;
  logic         fifo_read_take;
  logic         fifo_read_idle;
  logic         fifo_read_trim;

  tx_fifo u_tx_fifo (
    .clk_hrx          (clk_hrx),
    .hrx_reset        (hrx_reset),
    .hrx_data         (hrx_data),
    .hrx_valid        (hrx_valid),
    .overflow_toggle  (tx_overflow_toggle),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .read_take        (fifo_read_take),
    .read_idle        (fifo_read_idle),
    .read_trim        (fifo_read_trim),
    .read_word        (fifo_read_word),
    .read_started     (fifo_read_started),
    .running          (fifo_running),
    .underflow_toggle (tx_underflow_toggle),
    .scan_en          (scan_en)
  );

  // transmit path
  logic [199:0] lock_word;
  logic         lock_word_valid;
  logic         lock_word_valid_next;
  logic         lock_frame_start;
  logic         lock_tracking;
  logic [199:0] interleaved_word;
  logic         interleaved_valid;
  logic         interleaved_restart;
  logic [199:0] gearbox_word;
  logic         gearbox_word_valid;
  logic         gearbox_restart;
  logic [135:0] message0;
  logic [135:0] message1;
  logic         message0_valid;
  logic         message1_valid;
  logic         message_restart;
  logic [143:0] codeword0;
  logic [143:0] codeword1;
  logic         codeword0_valid;
  logic         codeword1_valid;
  logic [199:0] line_word;

  tx_am_lock u_tx_am_lock (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .tx_enable            (tx_enable_sync),
    .fifo_read_word       (fifo_read_word),
    .fifo_read_started    (fifo_read_started),
    .fifo_running         (fifo_running),
    .fifo_read_trim       (fifo_read_trim),
    .fifo_read_take       (fifo_read_take),
    .fifo_read_idle       (fifo_read_idle),
    .lock_word            (lock_word),
    .lock_word_valid      (lock_word_valid),
    .lock_word_valid_next (lock_word_valid_next),
    .lock_frame_start     (lock_frame_start),
    .lock_tracking        (lock_tracking),
    .tx_lock              (tx_lock)
  );

  tx_interleaver u_tx_interleaver (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .lock_word            (lock_word),
    .lock_word_valid      (lock_word_valid),
    .lock_word_valid_next (lock_word_valid_next),
    .lock_frame_start     (lock_frame_start),
    .lock_tracking        (lock_tracking),
    .tx_mem42_waddr       (tx_mem42_waddr),
    .tx_mem42_wdata       (tx_mem42_wdata),
    .tx_mem42_wen         (tx_mem42_wen),
    .tx_mem42_raddr       (tx_mem42_raddr),
    .tx_mem42_ren         (tx_mem42_ren),
    .tx_mem42_rdata       (tx_mem42_rdata),
    .tx_mem84_waddr       (tx_mem84_waddr),
    .tx_mem84_wdata       (tx_mem84_wdata),
    .tx_mem84_wen         (tx_mem84_wen),
    .tx_mem84_raddr       (tx_mem84_raddr),
    .tx_mem84_ren         (tx_mem84_ren),
    .tx_mem84_rdata       (tx_mem84_rdata),
    .tx_mem126_waddr      (tx_mem126_waddr),
    .tx_mem126_wdata      (tx_mem126_wdata),
    .tx_mem126_wen        (tx_mem126_wen),
    .tx_mem126_raddr      (tx_mem126_raddr),
    .tx_mem126_ren        (tx_mem126_ren),
    .tx_mem126_rdata      (tx_mem126_rdata),
    .interleaved_word     (interleaved_word),
    .interleaved_valid    (interleaved_valid),
    .interleaved_restart  (interleaved_restart)
  );

  tx_filler u_tx_filler (
    .clk                 (clk_core),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .tx_lock             (tx_lock),
    .interleaved_word    (interleaved_word),
    .interleaved_valid   (interleaved_valid),
    .interleaved_restart (interleaved_restart),
    .word                (gearbox_word),
    .word_valid          (gearbox_word_valid),
    .restart             (gearbox_restart)
  );

  tx_gearbox u_tx_gearbox (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .word            (gearbox_word),
    .word_valid      (gearbox_word_valid),
    .restart         (gearbox_restart),
    .message0        (message0),
    .message1        (message1),
    .message0_valid  (message0_valid),
    .message1_valid  (message1_valid),
    .message_restart (message_restart)
  );

  bch_encoder u_tx_encoder0 (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .message        (message0),
    .message_valid  (message0_valid),
    .codeword       (codeword0),
    .codeword_valid (codeword0_valid)
  );

  bch_encoder u_tx_encoder1 (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .message        (message1),
    .message_valid  (message1_valid),
    .codeword       (codeword1),
    .codeword_valid (codeword1_valid)
  );

  tx_line_gearbox u_tx_line_gearbox (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .codeword0       (codeword0),
    .codeword1       (codeword1),
    .codeword0_valid (codeword0_valid),
    .codeword1_valid (codeword1_valid),
    .restart         (message_restart),
    .line_word       (line_word)
  );

  tx_precoder u_tx_precoder (
    .clk       (clk_core),
    .reset     (core_reset),
    .line_word (line_word),
    .ltx_data  (ltx_data)
  );

  // receive path
  logic [199:0] fifo_write_data;
  logic         fifo_write_enable;

  logic [199:0] rx_decoded_data;
  logic [99:0]  rx_decoded_flag;
  logic [199:0] rx_line_data;
  logic [99:0]  rx_line_flag;
  logic         rx_line_valid;
  logic [143:0] rx_codeword0;
  logic [71:0]  rx_codeword0_flag;
  logic         rx_codeword0_valid;
  logic [143:0] rx_codeword1;
  logic [71:0]  rx_codeword1_flag;
  logic         rx_codeword1_valid;
  logic [135:0] rx_message0;
  logic         rx_message0_valid;
  logic [135:0] rx_message1;
  logic         rx_message1_valid;
  logic         rx_corrected0;
  logic         rx_corrected1;
  logic         rx_uncorrectable0;
  logic         rx_uncorrectable1;
  logic [199:0] rx_host_data;
  logic         rx_host_valid;

  rx_predecoder u_rx_predecoder (
    .clk          (clk_lrx),
    .reset        (lrx_reset),
    .lrx_data     (lrx_data),
    .lrx_flag     (lrx_flag),
    .decoded_data (rx_decoded_data),
    .decoded_flag (rx_decoded_flag)
  );

  rx_block_lock u_rx_block_lock (
    .clk          (clk_lrx),
    .reset        (lrx_reset),
    .scan_en      (scan_en),
    .rx_enable    (rx_enable_sync),
    .decoded_data (rx_decoded_data),
    .decoded_flag (rx_decoded_flag),
    .line_data    (rx_line_data),
    .line_flag    (rx_line_flag),
    .line_valid   (rx_line_valid),
    .rx_lock      (rx_lock)
  );

  rx_gearbox u_rx_gearbox (
    .clk             (clk_lrx),
    .reset           (lrx_reset),
    .line_data       (rx_line_data),
    .line_flag       (rx_line_flag),
    .line_valid      (rx_line_valid),
    .codeword0       (rx_codeword0),
    .codeword0_flag  (rx_codeword0_flag),
    .codeword0_valid (rx_codeword0_valid),
    .codeword1       (rx_codeword1),
    .codeword1_flag  (rx_codeword1_flag),
    .codeword1_valid (rx_codeword1_valid)
  );

  bch_decoder u_bch_decoder0 (
    .clk            (clk_lrx),
    .reset          (lrx_reset),
    .scan_en        (scan_en),
    .codeword       (rx_codeword0),
    .codeword_flag  (rx_codeword0_flag),
    .codeword_valid (rx_codeword0_valid),
    .message        (rx_message0),
    .message_valid  (rx_message0_valid),
    .corrected      (rx_corrected0),
    .uncorrectable  (rx_uncorrectable0)
  );

  bch_decoder u_bch_decoder1 (
    .clk            (clk_lrx),
    .reset          (lrx_reset),
    .scan_en        (scan_en),
    .codeword       (rx_codeword1),
    .codeword_flag  (rx_codeword1_flag),
    .codeword_valid (rx_codeword1_valid),
    .message        (rx_message1),
    .message_valid  (rx_message1_valid),
    .corrected      (rx_corrected1),
    .uncorrectable  (rx_uncorrectable1)
  );

  ifec_gray_count u_rx_corrected0_count (
    .clk     (clk_lrx),
    .reset   (lrx_reset),
    .scan_en (scan_en),
    .advance (rx_corrected0),
    .gray    (rx_corrected0_gray)
  );

  ifec_gray_count u_rx_corrected1_count (
    .clk     (clk_lrx),
    .reset   (lrx_reset),
    .scan_en (scan_en),
    .advance (rx_corrected1),
    .gray    (rx_corrected1_gray)
  );

  ifec_gray_count u_rx_uncorrectable0_count (
    .clk     (clk_lrx),
    .reset   (lrx_reset),
    .scan_en (scan_en),
    .advance (rx_uncorrectable0),
    .gray    (rx_uncorrectable0_gray)
  );

  ifec_gray_count u_rx_uncorrectable1_count (
    .clk     (clk_lrx),
    .reset   (lrx_reset),
    .scan_en (scan_en),
    .advance (rx_uncorrectable1),
    .gray    (rx_uncorrectable1_gray)
  );

  rx_host_gearbox u_rx_host_gearbox (
    .clk            (clk_lrx),
    .reset          (lrx_reset),
    .message0       (rx_message0),
    .message0_valid (rx_message0_valid),
    .message1       (rx_message1),
    .message1_valid (rx_message1_valid),
    .host_data      (rx_host_data),
    .host_valid     (rx_host_valid)
  );

  rx_deinterleaver u_rx_deinterleaver (
    .clk               (clk_lrx),
    .reset             (lrx_reset),
    .scan_en           (scan_en),
    .host_data         (rx_host_data),
    .host_valid        (rx_host_valid),
    .rx_mem126_waddr   (rx_mem126_waddr),
    .rx_mem126_wdata   (rx_mem126_wdata),
    .rx_mem126_wen     (rx_mem126_wen),
    .rx_mem126_raddr   (rx_mem126_raddr),
    .rx_mem126_ren     (rx_mem126_ren),
    .rx_mem126_rdata   (rx_mem126_rdata),
    .rx_mem84_waddr    (rx_mem84_waddr),
    .rx_mem84_wdata    (rx_mem84_wdata),
    .rx_mem84_wen      (rx_mem84_wen),
    .rx_mem84_raddr    (rx_mem84_raddr),
    .rx_mem84_ren      (rx_mem84_ren),
    .rx_mem84_rdata    (rx_mem84_rdata),
    .rx_mem42_waddr    (rx_mem42_waddr),
    .rx_mem42_wdata    (rx_mem42_wdata),
    .rx_mem42_wen      (rx_mem42_wen),
    .rx_mem42_raddr    (rx_mem42_raddr),
    .rx_mem42_ren      (rx_mem42_ren),
    .rx_mem42_rdata    (rx_mem42_rdata),
    .fifo_write_data   (fifo_write_data),
    .fifo_write_enable (fifo_write_enable)
  );

  // receive FIFO
  rx_fifo u_rx_fifo (
    .clk_lrx          (clk_lrx),
    .lrx_reset        (lrx_reset),
    .write_data       (fifo_write_data),
    .write_enable     (fifo_write_enable),
    .rx_lock          (rx_lock),
    .write_running    (),
    .overflow_toggle  (rx_overflow_toggle),
    .clk_htx          (clk_htx),
    .htx_reset        (htx_reset),
    .htx_data         (htx_data),
    .htx_valid        (htx_valid),
    .underflow_toggle (rx_underflow_toggle),
    .scan_en          (scan_en)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
