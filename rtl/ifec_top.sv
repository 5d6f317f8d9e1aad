// Top level of emei-ifec: eight lanes, their 48 interleaver SRAMs and the register file.
// Lane resets go to the lanes unsynchronized, because each lane synchronizes its own;
// only the register file's reset is synchronized here.
module ifec_top
  import ifec_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_cfg,
  input  logic [LANES-1:0]  clk_hrx,
  input  logic [LANES-1:0]  clk_htx,
  input  logic [LANES-1:0]  clk_lrx,
  input  logic              rst_core_n,
  input  logic              rst_cfg_n,
  input  logic [LANES-1:0]  rst_hrx_n,
  input  logic [LANES-1:0]  rst_htx_n,
  input  logic [LANES-1:0]  rst_lrx_n,

  input  logic [199:0]      hrx0_data,
  input  logic              hrx0_valid,
  output logic [199:0]      htx0_data,
  output logic              htx0_valid,
  output logic [199:0]      ltx0_data,
  input  logic [199:0]      lrx0_data,
  input  logic [99:0]       lrx0_flag,

  input  logic [199:0]      hrx1_data,
  input  logic              hrx1_valid,
  output logic [199:0]      htx1_data,
  output logic              htx1_valid,
  output logic [199:0]      ltx1_data,
  input  logic [199:0]      lrx1_data,
  input  logic [99:0]       lrx1_flag,

  input  logic [199:0]      hrx2_data,
  input  logic              hrx2_valid,
  output logic [199:0]      htx2_data,
  output logic              htx2_valid,
  output logic [199:0]      ltx2_data,
  input  logic [199:0]      lrx2_data,
  input  logic [99:0]       lrx2_flag,

  input  logic [199:0]      hrx3_data,
  input  logic              hrx3_valid,
  output logic [199:0]      htx3_data,
  output logic              htx3_valid,
  output logic [199:0]      ltx3_data,
  input  logic [199:0]      lrx3_data,
  input  logic [99:0]       lrx3_flag,

  input  logic [199:0]      hrx4_data,
  input  logic              hrx4_valid,
  output logic [199:0]      htx4_data,
  output logic              htx4_valid,
  output logic [199:0]      ltx4_data,
  input  logic [199:0]      lrx4_data,
  input  logic [99:0]       lrx4_flag,

  input  logic [199:0]      hrx5_data,
  input  logic              hrx5_valid,
  output logic [199:0]      htx5_data,
  output logic              htx5_valid,
  output logic [199:0]      ltx5_data,
  input  logic [199:0]      lrx5_data,
  input  logic [99:0]       lrx5_flag,

  input  logic [199:0]      hrx6_data,
  input  logic              hrx6_valid,
  output logic [199:0]      htx6_data,
  output logic              htx6_valid,
  output logic [199:0]      ltx6_data,
  input  logic [199:0]      lrx6_data,
  input  logic [99:0]       lrx6_flag,

  input  logic [199:0]      hrx7_data,
  input  logic              hrx7_valid,
  output logic [199:0]      htx7_data,
  output logic              htx7_valid,
  output logic [199:0]      ltx7_data,
  input  logic [199:0]      lrx7_data,
  input  logic [99:0]       lrx7_flag,

  input  logic [11:0]        s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [11:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  input  logic              scan_en,
  input  logic [LANES*LANE_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [LANES*LANE_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out
);

  // register file reset
  logic cfg_reset;

  ifec_reset_sync u_cfg_reset_sync (
    .clk           (clk_cfg),
    .reset_n_async (rst_cfg_n),
    .reset         (cfg_reset)
  );

  // lane enables and status
  logic [LANES-1:0]       tx_enable;
  logic [LANES-1:0]       rx_enable;
  logic [LANES-1:0]       tx_lock;
  logic [LANES-1:0]       rx_lock;
  logic [LANES-1:0]       tx_overflow_toggle;
  logic [LANES-1:0]       tx_underflow_toggle;
  logic [LANES-1:0]       rx_overflow_toggle;
  logic [LANES-1:0]       rx_underflow_toggle;
  logic [LANES-1:0][3:0]  rx_corrected0_gray;
  logic [LANES-1:0][3:0]  rx_corrected1_gray;
  logic [LANES-1:0][3:0]  rx_uncorrectable0_gray;
  logic [LANES-1:0][3:0]  rx_uncorrectable1_gray;

  // SRAM ports of every lane
  logic [LANES-1:0][5:0]  tx_mem42_waddr;
  logic [LANES-1:0][49:0] tx_mem42_wdata;
  logic [LANES-1:0]       tx_mem42_wen;
  logic [LANES-1:0][5:0]  tx_mem42_raddr;
  logic [LANES-1:0]       tx_mem42_ren;
  logic [LANES-1:0][49:0] tx_mem42_rdata;
  logic [LANES-1:0][6:0]  tx_mem84_waddr;
  logic [LANES-1:0][49:0] tx_mem84_wdata;
  logic [LANES-1:0]       tx_mem84_wen;
  logic [LANES-1:0][6:0]  tx_mem84_raddr;
  logic [LANES-1:0]       tx_mem84_ren;
  logic [LANES-1:0][49:0] tx_mem84_rdata;
  logic [LANES-1:0][6:0]  tx_mem126_waddr;
  logic [LANES-1:0][49:0] tx_mem126_wdata;
  logic [LANES-1:0]       tx_mem126_wen;
  logic [LANES-1:0][6:0]  tx_mem126_raddr;
  logic [LANES-1:0]       tx_mem126_ren;
  logic [LANES-1:0][49:0] tx_mem126_rdata;
  logic [LANES-1:0][5:0]  rx_mem42_waddr;
  logic [LANES-1:0][49:0] rx_mem42_wdata;
  logic [LANES-1:0]       rx_mem42_wen;
  logic [LANES-1:0][5:0]  rx_mem42_raddr;
  logic [LANES-1:0]       rx_mem42_ren;
  logic [LANES-1:0][49:0] rx_mem42_rdata;
  logic [LANES-1:0][6:0]  rx_mem84_waddr;
  logic [LANES-1:0][49:0] rx_mem84_wdata;
  logic [LANES-1:0]       rx_mem84_wen;
  logic [LANES-1:0][6:0]  rx_mem84_raddr;
  logic [LANES-1:0]       rx_mem84_ren;
  logic [LANES-1:0][49:0] rx_mem84_rdata;
  logic [LANES-1:0][6:0]  rx_mem126_waddr;
  logic [LANES-1:0][49:0] rx_mem126_wdata;
  logic [LANES-1:0]       rx_mem126_wen;
  logic [LANES-1:0][6:0]  rx_mem126_raddr;
  logic [LANES-1:0]       rx_mem126_ren;
  logic [LANES-1:0][49:0] rx_mem126_rdata;

  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_out;

  ifec_regs u_regs (
    .clk                    (clk_cfg),
    .reset                  (cfg_reset),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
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
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n),
    .rst_lrx_n              (rst_lrx_n),
    .rst_htx_n              (rst_htx_n),
    .scan_en                (scan_en)
  );

  // lane 0
  ifec_lane u_lane0 (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx[0]),
    .clk_lrx                (clk_lrx[0]),
    .clk_htx                (clk_htx[0]),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n[0]),
    .rst_lrx_n              (rst_lrx_n[0]),
    .rst_htx_n              (rst_htx_n[0]),
    .hrx_data               (hrx0_data),
    .hrx_valid              (hrx0_valid),
    .htx_data               (htx0_data),
    .htx_valid              (htx0_valid),
    .ltx_data               (ltx0_data),
    .lrx_data               (lrx0_data),
    .lrx_flag               (lrx0_flag),
    .tx_mem42_waddr         (tx_mem42_waddr[0]),
    .tx_mem42_wdata         (tx_mem42_wdata[0]),
    .tx_mem42_wen           (tx_mem42_wen[0]),
    .tx_mem42_raddr         (tx_mem42_raddr[0]),
    .tx_mem42_ren           (tx_mem42_ren[0]),
    .tx_mem42_rdata         (tx_mem42_rdata[0]),
    .tx_mem84_waddr         (tx_mem84_waddr[0]),
    .tx_mem84_wdata         (tx_mem84_wdata[0]),
    .tx_mem84_wen           (tx_mem84_wen[0]),
    .tx_mem84_raddr         (tx_mem84_raddr[0]),
    .tx_mem84_ren           (tx_mem84_ren[0]),
    .tx_mem84_rdata         (tx_mem84_rdata[0]),
    .tx_mem126_waddr        (tx_mem126_waddr[0]),
    .tx_mem126_wdata        (tx_mem126_wdata[0]),
    .tx_mem126_wen          (tx_mem126_wen[0]),
    .tx_mem126_raddr        (tx_mem126_raddr[0]),
    .tx_mem126_ren          (tx_mem126_ren[0]),
    .tx_mem126_rdata        (tx_mem126_rdata[0]),
    .rx_mem42_waddr         (rx_mem42_waddr[0]),
    .rx_mem42_wdata         (rx_mem42_wdata[0]),
    .rx_mem42_wen           (rx_mem42_wen[0]),
    .rx_mem42_raddr         (rx_mem42_raddr[0]),
    .rx_mem42_ren           (rx_mem42_ren[0]),
    .rx_mem42_rdata         (rx_mem42_rdata[0]),
    .rx_mem84_waddr         (rx_mem84_waddr[0]),
    .rx_mem84_wdata         (rx_mem84_wdata[0]),
    .rx_mem84_wen           (rx_mem84_wen[0]),
    .rx_mem84_raddr         (rx_mem84_raddr[0]),
    .rx_mem84_ren           (rx_mem84_ren[0]),
    .rx_mem84_rdata         (rx_mem84_rdata[0]),
    .rx_mem126_waddr        (rx_mem126_waddr[0]),
    .rx_mem126_wdata        (rx_mem126_wdata[0]),
    .rx_mem126_wen          (rx_mem126_wen[0]),
    .rx_mem126_raddr        (rx_mem126_raddr[0]),
    .rx_mem126_ren          (rx_mem126_ren[0]),
    .rx_mem126_rdata        (rx_mem126_rdata[0]),
    .tx_enable              (tx_enable[0]),
    .rx_enable              (rx_enable[0]),
    .tx_lock                (tx_lock[0]),
    .rx_lock                (rx_lock[0]),
    .tx_overflow_toggle     (tx_overflow_toggle[0]),
    .tx_underflow_toggle    (tx_underflow_toggle[0]),
    .rx_overflow_toggle     (rx_overflow_toggle[0]),
    .rx_underflow_toggle    (rx_underflow_toggle[0]),
    .rx_corrected0_gray     (rx_corrected0_gray[0]),
    .rx_corrected1_gray     (rx_corrected1_gray[0]),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray[0]),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[23:0]),
    .scan_out               (lane_scan_out[0])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane0_tx_mem42 (
    .clk   (clk_core),
    .waddr (tx_mem42_waddr[0]),
    .wdata (tx_mem42_wdata[0]),
    .wen   (tx_mem42_wen[0]),
    .raddr (tx_mem42_raddr[0]),
    .ren   (tx_mem42_ren[0]),
    .rdata (tx_mem42_rdata[0])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane0_tx_mem84 (
    .clk   (clk_core),
    .waddr (tx_mem84_waddr[0]),
    .wdata (tx_mem84_wdata[0]),
    .wen   (tx_mem84_wen[0]),
    .raddr (tx_mem84_raddr[0]),
    .ren   (tx_mem84_ren[0]),
    .rdata (tx_mem84_rdata[0])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane0_tx_mem126 (
    .clk   (clk_core),
    .waddr (tx_mem126_waddr[0]),
    .wdata (tx_mem126_wdata[0]),
    .wen   (tx_mem126_wen[0]),
    .raddr (tx_mem126_raddr[0]),
    .ren   (tx_mem126_ren[0]),
    .rdata (tx_mem126_rdata[0])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane0_rx_mem42 (
    .clk   (clk_lrx[0]),
    .waddr (rx_mem42_waddr[0]),
    .wdata (rx_mem42_wdata[0]),
    .wen   (rx_mem42_wen[0]),
    .raddr (rx_mem42_raddr[0]),
    .ren   (rx_mem42_ren[0]),
    .rdata (rx_mem42_rdata[0])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane0_rx_mem84 (
    .clk   (clk_lrx[0]),
    .waddr (rx_mem84_waddr[0]),
    .wdata (rx_mem84_wdata[0]),
    .wen   (rx_mem84_wen[0]),
    .raddr (rx_mem84_raddr[0]),
    .ren   (rx_mem84_ren[0]),
    .rdata (rx_mem84_rdata[0])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane0_rx_mem126 (
    .clk   (clk_lrx[0]),
    .waddr (rx_mem126_waddr[0]),
    .wdata (rx_mem126_wdata[0]),
    .wen   (rx_mem126_wen[0]),
    .raddr (rx_mem126_raddr[0]),
    .ren   (rx_mem126_ren[0]),
    .rdata (rx_mem126_rdata[0])
  );

  // lane 1
  ifec_lane u_lane1 (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx[1]),
    .clk_lrx                (clk_lrx[1]),
    .clk_htx                (clk_htx[1]),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n[1]),
    .rst_lrx_n              (rst_lrx_n[1]),
    .rst_htx_n              (rst_htx_n[1]),
    .hrx_data               (hrx1_data),
    .hrx_valid              (hrx1_valid),
    .htx_data               (htx1_data),
    .htx_valid              (htx1_valid),
    .ltx_data               (ltx1_data),
    .lrx_data               (lrx1_data),
    .lrx_flag               (lrx1_flag),
    .tx_mem42_waddr         (tx_mem42_waddr[1]),
    .tx_mem42_wdata         (tx_mem42_wdata[1]),
    .tx_mem42_wen           (tx_mem42_wen[1]),
    .tx_mem42_raddr         (tx_mem42_raddr[1]),
    .tx_mem42_ren           (tx_mem42_ren[1]),
    .tx_mem42_rdata         (tx_mem42_rdata[1]),
    .tx_mem84_waddr         (tx_mem84_waddr[1]),
    .tx_mem84_wdata         (tx_mem84_wdata[1]),
    .tx_mem84_wen           (tx_mem84_wen[1]),
    .tx_mem84_raddr         (tx_mem84_raddr[1]),
    .tx_mem84_ren           (tx_mem84_ren[1]),
    .tx_mem84_rdata         (tx_mem84_rdata[1]),
    .tx_mem126_waddr        (tx_mem126_waddr[1]),
    .tx_mem126_wdata        (tx_mem126_wdata[1]),
    .tx_mem126_wen          (tx_mem126_wen[1]),
    .tx_mem126_raddr        (tx_mem126_raddr[1]),
    .tx_mem126_ren          (tx_mem126_ren[1]),
    .tx_mem126_rdata        (tx_mem126_rdata[1]),
    .rx_mem42_waddr         (rx_mem42_waddr[1]),
    .rx_mem42_wdata         (rx_mem42_wdata[1]),
    .rx_mem42_wen           (rx_mem42_wen[1]),
    .rx_mem42_raddr         (rx_mem42_raddr[1]),
    .rx_mem42_ren           (rx_mem42_ren[1]),
    .rx_mem42_rdata         (rx_mem42_rdata[1]),
    .rx_mem84_waddr         (rx_mem84_waddr[1]),
    .rx_mem84_wdata         (rx_mem84_wdata[1]),
    .rx_mem84_wen           (rx_mem84_wen[1]),
    .rx_mem84_raddr         (rx_mem84_raddr[1]),
    .rx_mem84_ren           (rx_mem84_ren[1]),
    .rx_mem84_rdata         (rx_mem84_rdata[1]),
    .rx_mem126_waddr        (rx_mem126_waddr[1]),
    .rx_mem126_wdata        (rx_mem126_wdata[1]),
    .rx_mem126_wen          (rx_mem126_wen[1]),
    .rx_mem126_raddr        (rx_mem126_raddr[1]),
    .rx_mem126_ren          (rx_mem126_ren[1]),
    .rx_mem126_rdata        (rx_mem126_rdata[1]),
    .tx_enable              (tx_enable[1]),
    .rx_enable              (rx_enable[1]),
    .tx_lock                (tx_lock[1]),
    .rx_lock                (rx_lock[1]),
    .tx_overflow_toggle     (tx_overflow_toggle[1]),
    .tx_underflow_toggle    (tx_underflow_toggle[1]),
    .rx_overflow_toggle     (rx_overflow_toggle[1]),
    .rx_underflow_toggle    (rx_underflow_toggle[1]),
    .rx_corrected0_gray     (rx_corrected0_gray[1]),
    .rx_corrected1_gray     (rx_corrected1_gray[1]),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray[1]),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[47:24]),
    .scan_out               (lane_scan_out[1])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane1_tx_mem42 (
    .clk   (clk_core),
    .waddr (tx_mem42_waddr[1]),
    .wdata (tx_mem42_wdata[1]),
    .wen   (tx_mem42_wen[1]),
    .raddr (tx_mem42_raddr[1]),
    .ren   (tx_mem42_ren[1]),
    .rdata (tx_mem42_rdata[1])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane1_tx_mem84 (
    .clk   (clk_core),
    .waddr (tx_mem84_waddr[1]),
    .wdata (tx_mem84_wdata[1]),
    .wen   (tx_mem84_wen[1]),
    .raddr (tx_mem84_raddr[1]),
    .ren   (tx_mem84_ren[1]),
    .rdata (tx_mem84_rdata[1])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane1_tx_mem126 (
    .clk   (clk_core),
    .waddr (tx_mem126_waddr[1]),
    .wdata (tx_mem126_wdata[1]),
    .wen   (tx_mem126_wen[1]),
    .raddr (tx_mem126_raddr[1]),
    .ren   (tx_mem126_ren[1]),
    .rdata (tx_mem126_rdata[1])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane1_rx_mem42 (
    .clk   (clk_lrx[1]),
    .waddr (rx_mem42_waddr[1]),
    .wdata (rx_mem42_wdata[1]),
    .wen   (rx_mem42_wen[1]),
    .raddr (rx_mem42_raddr[1]),
    .ren   (rx_mem42_ren[1]),
    .rdata (rx_mem42_rdata[1])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane1_rx_mem84 (
    .clk   (clk_lrx[1]),
    .waddr (rx_mem84_waddr[1]),
    .wdata (rx_mem84_wdata[1]),
    .wen   (rx_mem84_wen[1]),
    .raddr (rx_mem84_raddr[1]),
    .ren   (rx_mem84_ren[1]),
    .rdata (rx_mem84_rdata[1])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane1_rx_mem126 (
    .clk   (clk_lrx[1]),
    .waddr (rx_mem126_waddr[1]),
    .wdata (rx_mem126_wdata[1]),
    .wen   (rx_mem126_wen[1]),
    .raddr (rx_mem126_raddr[1]),
    .ren   (rx_mem126_ren[1]),
    .rdata (rx_mem126_rdata[1])
  );

  // lane 2
  ifec_lane u_lane2 (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx[2]),
    .clk_lrx                (clk_lrx[2]),
    .clk_htx                (clk_htx[2]),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n[2]),
    .rst_lrx_n              (rst_lrx_n[2]),
    .rst_htx_n              (rst_htx_n[2]),
    .hrx_data               (hrx2_data),
    .hrx_valid              (hrx2_valid),
    .htx_data               (htx2_data),
    .htx_valid              (htx2_valid),
    .ltx_data               (ltx2_data),
    .lrx_data               (lrx2_data),
    .lrx_flag               (lrx2_flag),
    .tx_mem42_waddr         (tx_mem42_waddr[2]),
    .tx_mem42_wdata         (tx_mem42_wdata[2]),
    .tx_mem42_wen           (tx_mem42_wen[2]),
    .tx_mem42_raddr         (tx_mem42_raddr[2]),
    .tx_mem42_ren           (tx_mem42_ren[2]),
    .tx_mem42_rdata         (tx_mem42_rdata[2]),
    .tx_mem84_waddr         (tx_mem84_waddr[2]),
    .tx_mem84_wdata         (tx_mem84_wdata[2]),
    .tx_mem84_wen           (tx_mem84_wen[2]),
    .tx_mem84_raddr         (tx_mem84_raddr[2]),
    .tx_mem84_ren           (tx_mem84_ren[2]),
    .tx_mem84_rdata         (tx_mem84_rdata[2]),
    .tx_mem126_waddr        (tx_mem126_waddr[2]),
    .tx_mem126_wdata        (tx_mem126_wdata[2]),
    .tx_mem126_wen          (tx_mem126_wen[2]),
    .tx_mem126_raddr        (tx_mem126_raddr[2]),
    .tx_mem126_ren          (tx_mem126_ren[2]),
    .tx_mem126_rdata        (tx_mem126_rdata[2]),
    .rx_mem42_waddr         (rx_mem42_waddr[2]),
    .rx_mem42_wdata         (rx_mem42_wdata[2]),
    .rx_mem42_wen           (rx_mem42_wen[2]),
    .rx_mem42_raddr         (rx_mem42_raddr[2]),
    .rx_mem42_ren           (rx_mem42_ren[2]),
    .rx_mem42_rdata         (rx_mem42_rdata[2]),
    .rx_mem84_waddr         (rx_mem84_waddr[2]),
    .rx_mem84_wdata         (rx_mem84_wdata[2]),
    .rx_mem84_wen           (rx_mem84_wen[2]),
    .rx_mem84_raddr         (rx_mem84_raddr[2]),
    .rx_mem84_ren           (rx_mem84_ren[2]),
    .rx_mem84_rdata         (rx_mem84_rdata[2]),
    .rx_mem126_waddr        (rx_mem126_waddr[2]),
    .rx_mem126_wdata        (rx_mem126_wdata[2]),
    .rx_mem126_wen          (rx_mem126_wen[2]),
    .rx_mem126_raddr        (rx_mem126_raddr[2]),
    .rx_mem126_ren          (rx_mem126_ren[2]),
    .rx_mem126_rdata        (rx_mem126_rdata[2]),
    .tx_enable              (tx_enable[2]),
    .rx_enable              (rx_enable[2]),
    .tx_lock                (tx_lock[2]),
    .rx_lock                (rx_lock[2]),
    .tx_overflow_toggle     (tx_overflow_toggle[2]),
    .tx_underflow_toggle    (tx_underflow_toggle[2]),
    .rx_overflow_toggle     (rx_overflow_toggle[2]),
    .rx_underflow_toggle    (rx_underflow_toggle[2]),
    .rx_corrected0_gray     (rx_corrected0_gray[2]),
    .rx_corrected1_gray     (rx_corrected1_gray[2]),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray[2]),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[71:48]),
    .scan_out               (lane_scan_out[2])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane2_tx_mem42 (
    .clk   (clk_core),
    .waddr (tx_mem42_waddr[2]),
    .wdata (tx_mem42_wdata[2]),
    .wen   (tx_mem42_wen[2]),
    .raddr (tx_mem42_raddr[2]),
    .ren   (tx_mem42_ren[2]),
    .rdata (tx_mem42_rdata[2])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane2_tx_mem84 (
    .clk   (clk_core),
    .waddr (tx_mem84_waddr[2]),
    .wdata (tx_mem84_wdata[2]),
    .wen   (tx_mem84_wen[2]),
    .raddr (tx_mem84_raddr[2]),
    .ren   (tx_mem84_ren[2]),
    .rdata (tx_mem84_rdata[2])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane2_tx_mem126 (
    .clk   (clk_core),
    .waddr (tx_mem126_waddr[2]),
    .wdata (tx_mem126_wdata[2]),
    .wen   (tx_mem126_wen[2]),
    .raddr (tx_mem126_raddr[2]),
    .ren   (tx_mem126_ren[2]),
    .rdata (tx_mem126_rdata[2])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane2_rx_mem42 (
    .clk   (clk_lrx[2]),
    .waddr (rx_mem42_waddr[2]),
    .wdata (rx_mem42_wdata[2]),
    .wen   (rx_mem42_wen[2]),
    .raddr (rx_mem42_raddr[2]),
    .ren   (rx_mem42_ren[2]),
    .rdata (rx_mem42_rdata[2])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane2_rx_mem84 (
    .clk   (clk_lrx[2]),
    .waddr (rx_mem84_waddr[2]),
    .wdata (rx_mem84_wdata[2]),
    .wen   (rx_mem84_wen[2]),
    .raddr (rx_mem84_raddr[2]),
    .ren   (rx_mem84_ren[2]),
    .rdata (rx_mem84_rdata[2])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane2_rx_mem126 (
    .clk   (clk_lrx[2]),
    .waddr (rx_mem126_waddr[2]),
    .wdata (rx_mem126_wdata[2]),
    .wen   (rx_mem126_wen[2]),
    .raddr (rx_mem126_raddr[2]),
    .ren   (rx_mem126_ren[2]),
    .rdata (rx_mem126_rdata[2])
  );

  // lane 3
  ifec_lane u_lane3 (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx[3]),
    .clk_lrx                (clk_lrx[3]),
    .clk_htx                (clk_htx[3]),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n[3]),
    .rst_lrx_n              (rst_lrx_n[3]),
    .rst_htx_n              (rst_htx_n[3]),
    .hrx_data               (hrx3_data),
    .hrx_valid              (hrx3_valid),
    .htx_data               (htx3_data),
    .htx_valid              (htx3_valid),
    .ltx_data               (ltx3_data),
    .lrx_data               (lrx3_data),
    .lrx_flag               (lrx3_flag),
    .tx_mem42_waddr         (tx_mem42_waddr[3]),
    .tx_mem42_wdata         (tx_mem42_wdata[3]),
    .tx_mem42_wen           (tx_mem42_wen[3]),
    .tx_mem42_raddr         (tx_mem42_raddr[3]),
    .tx_mem42_ren           (tx_mem42_ren[3]),
    .tx_mem42_rdata         (tx_mem42_rdata[3]),
    .tx_mem84_waddr         (tx_mem84_waddr[3]),
    .tx_mem84_wdata         (tx_mem84_wdata[3]),
    .tx_mem84_wen           (tx_mem84_wen[3]),
    .tx_mem84_raddr         (tx_mem84_raddr[3]),
    .tx_mem84_ren           (tx_mem84_ren[3]),
    .tx_mem84_rdata         (tx_mem84_rdata[3]),
    .tx_mem126_waddr        (tx_mem126_waddr[3]),
    .tx_mem126_wdata        (tx_mem126_wdata[3]),
    .tx_mem126_wen          (tx_mem126_wen[3]),
    .tx_mem126_raddr        (tx_mem126_raddr[3]),
    .tx_mem126_ren          (tx_mem126_ren[3]),
    .tx_mem126_rdata        (tx_mem126_rdata[3]),
    .rx_mem42_waddr         (rx_mem42_waddr[3]),
    .rx_mem42_wdata         (rx_mem42_wdata[3]),
    .rx_mem42_wen           (rx_mem42_wen[3]),
    .rx_mem42_raddr         (rx_mem42_raddr[3]),
    .rx_mem42_ren           (rx_mem42_ren[3]),
    .rx_mem42_rdata         (rx_mem42_rdata[3]),
    .rx_mem84_waddr         (rx_mem84_waddr[3]),
    .rx_mem84_wdata         (rx_mem84_wdata[3]),
    .rx_mem84_wen           (rx_mem84_wen[3]),
    .rx_mem84_raddr         (rx_mem84_raddr[3]),
    .rx_mem84_ren           (rx_mem84_ren[3]),
    .rx_mem84_rdata         (rx_mem84_rdata[3]),
    .rx_mem126_waddr        (rx_mem126_waddr[3]),
    .rx_mem126_wdata        (rx_mem126_wdata[3]),
    .rx_mem126_wen          (rx_mem126_wen[3]),
    .rx_mem126_raddr        (rx_mem126_raddr[3]),
    .rx_mem126_ren          (rx_mem126_ren[3]),
    .rx_mem126_rdata        (rx_mem126_rdata[3]),
    .tx_enable              (tx_enable[3]),
    .rx_enable              (rx_enable[3]),
    .tx_lock                (tx_lock[3]),
    .rx_lock                (rx_lock[3]),
    .tx_overflow_toggle     (tx_overflow_toggle[3]),
    .tx_underflow_toggle    (tx_underflow_toggle[3]),
    .rx_overflow_toggle     (rx_overflow_toggle[3]),
    .rx_underflow_toggle    (rx_underflow_toggle[3]),
    .rx_corrected0_gray     (rx_corrected0_gray[3]),
    .rx_corrected1_gray     (rx_corrected1_gray[3]),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray[3]),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[95:72]),
    .scan_out               (lane_scan_out[3])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane3_tx_mem42 (
    .clk   (clk_core),
    .waddr (tx_mem42_waddr[3]),
    .wdata (tx_mem42_wdata[3]),
    .wen   (tx_mem42_wen[3]),
    .raddr (tx_mem42_raddr[3]),
    .ren   (tx_mem42_ren[3]),
    .rdata (tx_mem42_rdata[3])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane3_tx_mem84 (
    .clk   (clk_core),
    .waddr (tx_mem84_waddr[3]),
    .wdata (tx_mem84_wdata[3]),
    .wen   (tx_mem84_wen[3]),
    .raddr (tx_mem84_raddr[3]),
    .ren   (tx_mem84_ren[3]),
    .rdata (tx_mem84_rdata[3])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane3_tx_mem126 (
    .clk   (clk_core),
    .waddr (tx_mem126_waddr[3]),
    .wdata (tx_mem126_wdata[3]),
    .wen   (tx_mem126_wen[3]),
    .raddr (tx_mem126_raddr[3]),
    .ren   (tx_mem126_ren[3]),
    .rdata (tx_mem126_rdata[3])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane3_rx_mem42 (
    .clk   (clk_lrx[3]),
    .waddr (rx_mem42_waddr[3]),
    .wdata (rx_mem42_wdata[3]),
    .wen   (rx_mem42_wen[3]),
    .raddr (rx_mem42_raddr[3]),
    .ren   (rx_mem42_ren[3]),
    .rdata (rx_mem42_rdata[3])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane3_rx_mem84 (
    .clk   (clk_lrx[3]),
    .waddr (rx_mem84_waddr[3]),
    .wdata (rx_mem84_wdata[3]),
    .wen   (rx_mem84_wen[3]),
    .raddr (rx_mem84_raddr[3]),
    .ren   (rx_mem84_ren[3]),
    .rdata (rx_mem84_rdata[3])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane3_rx_mem126 (
    .clk   (clk_lrx[3]),
    .waddr (rx_mem126_waddr[3]),
    .wdata (rx_mem126_wdata[3]),
    .wen   (rx_mem126_wen[3]),
    .raddr (rx_mem126_raddr[3]),
    .ren   (rx_mem126_ren[3]),
    .rdata (rx_mem126_rdata[3])
  );

  // lane 4
  ifec_lane u_lane4 (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx[4]),
    .clk_lrx                (clk_lrx[4]),
    .clk_htx                (clk_htx[4]),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n[4]),
    .rst_lrx_n              (rst_lrx_n[4]),
    .rst_htx_n              (rst_htx_n[4]),
    .hrx_data               (hrx4_data),
    .hrx_valid              (hrx4_valid),
    .htx_data               (htx4_data),
    .htx_valid              (htx4_valid),
    .ltx_data               (ltx4_data),
    .lrx_data               (lrx4_data),
    .lrx_flag               (lrx4_flag),
    .tx_mem42_waddr         (tx_mem42_waddr[4]),
    .tx_mem42_wdata         (tx_mem42_wdata[4]),
    .tx_mem42_wen           (tx_mem42_wen[4]),
    .tx_mem42_raddr         (tx_mem42_raddr[4]),
    .tx_mem42_ren           (tx_mem42_ren[4]),
    .tx_mem42_rdata         (tx_mem42_rdata[4]),
    .tx_mem84_waddr         (tx_mem84_waddr[4]),
    .tx_mem84_wdata         (tx_mem84_wdata[4]),
    .tx_mem84_wen           (tx_mem84_wen[4]),
    .tx_mem84_raddr         (tx_mem84_raddr[4]),
    .tx_mem84_ren           (tx_mem84_ren[4]),
    .tx_mem84_rdata         (tx_mem84_rdata[4]),
    .tx_mem126_waddr        (tx_mem126_waddr[4]),
    .tx_mem126_wdata        (tx_mem126_wdata[4]),
    .tx_mem126_wen          (tx_mem126_wen[4]),
    .tx_mem126_raddr        (tx_mem126_raddr[4]),
    .tx_mem126_ren          (tx_mem126_ren[4]),
    .tx_mem126_rdata        (tx_mem126_rdata[4]),
    .rx_mem42_waddr         (rx_mem42_waddr[4]),
    .rx_mem42_wdata         (rx_mem42_wdata[4]),
    .rx_mem42_wen           (rx_mem42_wen[4]),
    .rx_mem42_raddr         (rx_mem42_raddr[4]),
    .rx_mem42_ren           (rx_mem42_ren[4]),
    .rx_mem42_rdata         (rx_mem42_rdata[4]),
    .rx_mem84_waddr         (rx_mem84_waddr[4]),
    .rx_mem84_wdata         (rx_mem84_wdata[4]),
    .rx_mem84_wen           (rx_mem84_wen[4]),
    .rx_mem84_raddr         (rx_mem84_raddr[4]),
    .rx_mem84_ren           (rx_mem84_ren[4]),
    .rx_mem84_rdata         (rx_mem84_rdata[4]),
    .rx_mem126_waddr        (rx_mem126_waddr[4]),
    .rx_mem126_wdata        (rx_mem126_wdata[4]),
    .rx_mem126_wen          (rx_mem126_wen[4]),
    .rx_mem126_raddr        (rx_mem126_raddr[4]),
    .rx_mem126_ren          (rx_mem126_ren[4]),
    .rx_mem126_rdata        (rx_mem126_rdata[4]),
    .tx_enable              (tx_enable[4]),
    .rx_enable              (rx_enable[4]),
    .tx_lock                (tx_lock[4]),
    .rx_lock                (rx_lock[4]),
    .tx_overflow_toggle     (tx_overflow_toggle[4]),
    .tx_underflow_toggle    (tx_underflow_toggle[4]),
    .rx_overflow_toggle     (rx_overflow_toggle[4]),
    .rx_underflow_toggle    (rx_underflow_toggle[4]),
    .rx_corrected0_gray     (rx_corrected0_gray[4]),
    .rx_corrected1_gray     (rx_corrected1_gray[4]),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray[4]),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray[4]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[119:96]),
    .scan_out               (lane_scan_out[4])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane4_tx_mem42 (
    .clk   (clk_core),
    .waddr (tx_mem42_waddr[4]),
    .wdata (tx_mem42_wdata[4]),
    .wen   (tx_mem42_wen[4]),
    .raddr (tx_mem42_raddr[4]),
    .ren   (tx_mem42_ren[4]),
    .rdata (tx_mem42_rdata[4])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane4_tx_mem84 (
    .clk   (clk_core),
    .waddr (tx_mem84_waddr[4]),
    .wdata (tx_mem84_wdata[4]),
    .wen   (tx_mem84_wen[4]),
    .raddr (tx_mem84_raddr[4]),
    .ren   (tx_mem84_ren[4]),
    .rdata (tx_mem84_rdata[4])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane4_tx_mem126 (
    .clk   (clk_core),
    .waddr (tx_mem126_waddr[4]),
    .wdata (tx_mem126_wdata[4]),
    .wen   (tx_mem126_wen[4]),
    .raddr (tx_mem126_raddr[4]),
    .ren   (tx_mem126_ren[4]),
    .rdata (tx_mem126_rdata[4])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane4_rx_mem42 (
    .clk   (clk_lrx[4]),
    .waddr (rx_mem42_waddr[4]),
    .wdata (rx_mem42_wdata[4]),
    .wen   (rx_mem42_wen[4]),
    .raddr (rx_mem42_raddr[4]),
    .ren   (rx_mem42_ren[4]),
    .rdata (rx_mem42_rdata[4])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane4_rx_mem84 (
    .clk   (clk_lrx[4]),
    .waddr (rx_mem84_waddr[4]),
    .wdata (rx_mem84_wdata[4]),
    .wen   (rx_mem84_wen[4]),
    .raddr (rx_mem84_raddr[4]),
    .ren   (rx_mem84_ren[4]),
    .rdata (rx_mem84_rdata[4])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane4_rx_mem126 (
    .clk   (clk_lrx[4]),
    .waddr (rx_mem126_waddr[4]),
    .wdata (rx_mem126_wdata[4]),
    .wen   (rx_mem126_wen[4]),
    .raddr (rx_mem126_raddr[4]),
    .ren   (rx_mem126_ren[4]),
    .rdata (rx_mem126_rdata[4])
  );

  // lane 5
  ifec_lane u_lane5 (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx[5]),
    .clk_lrx                (clk_lrx[5]),
    .clk_htx                (clk_htx[5]),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n[5]),
    .rst_lrx_n              (rst_lrx_n[5]),
    .rst_htx_n              (rst_htx_n[5]),
    .hrx_data               (hrx5_data),
    .hrx_valid              (hrx5_valid),
    .htx_data               (htx5_data),
    .htx_valid              (htx5_valid),
    .ltx_data               (ltx5_data),
    .lrx_data               (lrx5_data),
    .lrx_flag               (lrx5_flag),
    .tx_mem42_waddr         (tx_mem42_waddr[5]),
    .tx_mem42_wdata         (tx_mem42_wdata[5]),
    .tx_mem42_wen           (tx_mem42_wen[5]),
    .tx_mem42_raddr         (tx_mem42_raddr[5]),
    .tx_mem42_ren           (tx_mem42_ren[5]),
    .tx_mem42_rdata         (tx_mem42_rdata[5]),
    .tx_mem84_waddr         (tx_mem84_waddr[5]),
    .tx_mem84_wdata         (tx_mem84_wdata[5]),
    .tx_mem84_wen           (tx_mem84_wen[5]),
    .tx_mem84_raddr         (tx_mem84_raddr[5]),
    .tx_mem84_ren           (tx_mem84_ren[5]),
    .tx_mem84_rdata         (tx_mem84_rdata[5]),
    .tx_mem126_waddr        (tx_mem126_waddr[5]),
    .tx_mem126_wdata        (tx_mem126_wdata[5]),
    .tx_mem126_wen          (tx_mem126_wen[5]),
    .tx_mem126_raddr        (tx_mem126_raddr[5]),
    .tx_mem126_ren          (tx_mem126_ren[5]),
    .tx_mem126_rdata        (tx_mem126_rdata[5]),
    .rx_mem42_waddr         (rx_mem42_waddr[5]),
    .rx_mem42_wdata         (rx_mem42_wdata[5]),
    .rx_mem42_wen           (rx_mem42_wen[5]),
    .rx_mem42_raddr         (rx_mem42_raddr[5]),
    .rx_mem42_ren           (rx_mem42_ren[5]),
    .rx_mem42_rdata         (rx_mem42_rdata[5]),
    .rx_mem84_waddr         (rx_mem84_waddr[5]),
    .rx_mem84_wdata         (rx_mem84_wdata[5]),
    .rx_mem84_wen           (rx_mem84_wen[5]),
    .rx_mem84_raddr         (rx_mem84_raddr[5]),
    .rx_mem84_ren           (rx_mem84_ren[5]),
    .rx_mem84_rdata         (rx_mem84_rdata[5]),
    .rx_mem126_waddr        (rx_mem126_waddr[5]),
    .rx_mem126_wdata        (rx_mem126_wdata[5]),
    .rx_mem126_wen          (rx_mem126_wen[5]),
    .rx_mem126_raddr        (rx_mem126_raddr[5]),
    .rx_mem126_ren          (rx_mem126_ren[5]),
    .rx_mem126_rdata        (rx_mem126_rdata[5]),
    .tx_enable              (tx_enable[5]),
    .rx_enable              (rx_enable[5]),
    .tx_lock                (tx_lock[5]),
    .rx_lock                (rx_lock[5]),
    .tx_overflow_toggle     (tx_overflow_toggle[5]),
    .tx_underflow_toggle    (tx_underflow_toggle[5]),
    .rx_overflow_toggle     (rx_overflow_toggle[5]),
    .rx_underflow_toggle    (rx_underflow_toggle[5]),
    .rx_corrected0_gray     (rx_corrected0_gray[5]),
    .rx_corrected1_gray     (rx_corrected1_gray[5]),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray[5]),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray[5]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[143:120]),
    .scan_out               (lane_scan_out[5])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane5_tx_mem42 (
    .clk   (clk_core),
    .waddr (tx_mem42_waddr[5]),
    .wdata (tx_mem42_wdata[5]),
    .wen   (tx_mem42_wen[5]),
    .raddr (tx_mem42_raddr[5]),
    .ren   (tx_mem42_ren[5]),
    .rdata (tx_mem42_rdata[5])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane5_tx_mem84 (
    .clk   (clk_core),
    .waddr (tx_mem84_waddr[5]),
    .wdata (tx_mem84_wdata[5]),
    .wen   (tx_mem84_wen[5]),
    .raddr (tx_mem84_raddr[5]),
    .ren   (tx_mem84_ren[5]),
    .rdata (tx_mem84_rdata[5])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane5_tx_mem126 (
    .clk   (clk_core),
    .waddr (tx_mem126_waddr[5]),
    .wdata (tx_mem126_wdata[5]),
    .wen   (tx_mem126_wen[5]),
    .raddr (tx_mem126_raddr[5]),
    .ren   (tx_mem126_ren[5]),
    .rdata (tx_mem126_rdata[5])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane5_rx_mem42 (
    .clk   (clk_lrx[5]),
    .waddr (rx_mem42_waddr[5]),
    .wdata (rx_mem42_wdata[5]),
    .wen   (rx_mem42_wen[5]),
    .raddr (rx_mem42_raddr[5]),
    .ren   (rx_mem42_ren[5]),
    .rdata (rx_mem42_rdata[5])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane5_rx_mem84 (
    .clk   (clk_lrx[5]),
    .waddr (rx_mem84_waddr[5]),
    .wdata (rx_mem84_wdata[5]),
    .wen   (rx_mem84_wen[5]),
    .raddr (rx_mem84_raddr[5]),
    .ren   (rx_mem84_ren[5]),
    .rdata (rx_mem84_rdata[5])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane5_rx_mem126 (
    .clk   (clk_lrx[5]),
    .waddr (rx_mem126_waddr[5]),
    .wdata (rx_mem126_wdata[5]),
    .wen   (rx_mem126_wen[5]),
    .raddr (rx_mem126_raddr[5]),
    .ren   (rx_mem126_ren[5]),
    .rdata (rx_mem126_rdata[5])
  );

  // lane 6
  ifec_lane u_lane6 (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx[6]),
    .clk_lrx                (clk_lrx[6]),
    .clk_htx                (clk_htx[6]),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n[6]),
    .rst_lrx_n              (rst_lrx_n[6]),
    .rst_htx_n              (rst_htx_n[6]),
    .hrx_data               (hrx6_data),
    .hrx_valid              (hrx6_valid),
    .htx_data               (htx6_data),
    .htx_valid              (htx6_valid),
    .ltx_data               (ltx6_data),
    .lrx_data               (lrx6_data),
    .lrx_flag               (lrx6_flag),
    .tx_mem42_waddr         (tx_mem42_waddr[6]),
    .tx_mem42_wdata         (tx_mem42_wdata[6]),
    .tx_mem42_wen           (tx_mem42_wen[6]),
    .tx_mem42_raddr         (tx_mem42_raddr[6]),
    .tx_mem42_ren           (tx_mem42_ren[6]),
    .tx_mem42_rdata         (tx_mem42_rdata[6]),
    .tx_mem84_waddr         (tx_mem84_waddr[6]),
    .tx_mem84_wdata         (tx_mem84_wdata[6]),
    .tx_mem84_wen           (tx_mem84_wen[6]),
    .tx_mem84_raddr         (tx_mem84_raddr[6]),
    .tx_mem84_ren           (tx_mem84_ren[6]),
    .tx_mem84_rdata         (tx_mem84_rdata[6]),
    .tx_mem126_waddr        (tx_mem126_waddr[6]),
    .tx_mem126_wdata        (tx_mem126_wdata[6]),
    .tx_mem126_wen          (tx_mem126_wen[6]),
    .tx_mem126_raddr        (tx_mem126_raddr[6]),
    .tx_mem126_ren          (tx_mem126_ren[6]),
    .tx_mem126_rdata        (tx_mem126_rdata[6]),
    .rx_mem42_waddr         (rx_mem42_waddr[6]),
    .rx_mem42_wdata         (rx_mem42_wdata[6]),
    .rx_mem42_wen           (rx_mem42_wen[6]),
    .rx_mem42_raddr         (rx_mem42_raddr[6]),
    .rx_mem42_ren           (rx_mem42_ren[6]),
    .rx_mem42_rdata         (rx_mem42_rdata[6]),
    .rx_mem84_waddr         (rx_mem84_waddr[6]),
    .rx_mem84_wdata         (rx_mem84_wdata[6]),
    .rx_mem84_wen           (rx_mem84_wen[6]),
    .rx_mem84_raddr         (rx_mem84_raddr[6]),
    .rx_mem84_ren           (rx_mem84_ren[6]),
    .rx_mem84_rdata         (rx_mem84_rdata[6]),
    .rx_mem126_waddr        (rx_mem126_waddr[6]),
    .rx_mem126_wdata        (rx_mem126_wdata[6]),
    .rx_mem126_wen          (rx_mem126_wen[6]),
    .rx_mem126_raddr        (rx_mem126_raddr[6]),
    .rx_mem126_ren          (rx_mem126_ren[6]),
    .rx_mem126_rdata        (rx_mem126_rdata[6]),
    .tx_enable              (tx_enable[6]),
    .rx_enable              (rx_enable[6]),
    .tx_lock                (tx_lock[6]),
    .rx_lock                (rx_lock[6]),
    .tx_overflow_toggle     (tx_overflow_toggle[6]),
    .tx_underflow_toggle    (tx_underflow_toggle[6]),
    .rx_overflow_toggle     (rx_overflow_toggle[6]),
    .rx_underflow_toggle    (rx_underflow_toggle[6]),
    .rx_corrected0_gray     (rx_corrected0_gray[6]),
    .rx_corrected1_gray     (rx_corrected1_gray[6]),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray[6]),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray[6]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[167:144]),
    .scan_out               (lane_scan_out[6])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane6_tx_mem42 (
    .clk   (clk_core),
    .waddr (tx_mem42_waddr[6]),
    .wdata (tx_mem42_wdata[6]),
    .wen   (tx_mem42_wen[6]),
    .raddr (tx_mem42_raddr[6]),
    .ren   (tx_mem42_ren[6]),
    .rdata (tx_mem42_rdata[6])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane6_tx_mem84 (
    .clk   (clk_core),
    .waddr (tx_mem84_waddr[6]),
    .wdata (tx_mem84_wdata[6]),
    .wen   (tx_mem84_wen[6]),
    .raddr (tx_mem84_raddr[6]),
    .ren   (tx_mem84_ren[6]),
    .rdata (tx_mem84_rdata[6])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane6_tx_mem126 (
    .clk   (clk_core),
    .waddr (tx_mem126_waddr[6]),
    .wdata (tx_mem126_wdata[6]),
    .wen   (tx_mem126_wen[6]),
    .raddr (tx_mem126_raddr[6]),
    .ren   (tx_mem126_ren[6]),
    .rdata (tx_mem126_rdata[6])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane6_rx_mem42 (
    .clk   (clk_lrx[6]),
    .waddr (rx_mem42_waddr[6]),
    .wdata (rx_mem42_wdata[6]),
    .wen   (rx_mem42_wen[6]),
    .raddr (rx_mem42_raddr[6]),
    .ren   (rx_mem42_ren[6]),
    .rdata (rx_mem42_rdata[6])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane6_rx_mem84 (
    .clk   (clk_lrx[6]),
    .waddr (rx_mem84_waddr[6]),
    .wdata (rx_mem84_wdata[6]),
    .wen   (rx_mem84_wen[6]),
    .raddr (rx_mem84_raddr[6]),
    .ren   (rx_mem84_ren[6]),
    .rdata (rx_mem84_rdata[6])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane6_rx_mem126 (
    .clk   (clk_lrx[6]),
    .waddr (rx_mem126_waddr[6]),
    .wdata (rx_mem126_wdata[6]),
    .wen   (rx_mem126_wen[6]),
    .raddr (rx_mem126_raddr[6]),
    .ren   (rx_mem126_ren[6]),
    .rdata (rx_mem126_rdata[6])
  );

  // lane 7
  ifec_lane u_lane7 (
    .clk_core               (clk_core),
    .clk_hrx                (clk_hrx[7]),
    .clk_lrx                (clk_lrx[7]),
    .clk_htx                (clk_htx[7]),
    .rst_core_n             (rst_core_n),
    .rst_hrx_n              (rst_hrx_n[7]),
    .rst_lrx_n              (rst_lrx_n[7]),
    .rst_htx_n              (rst_htx_n[7]),
    .hrx_data               (hrx7_data),
    .hrx_valid              (hrx7_valid),
    .htx_data               (htx7_data),
    .htx_valid              (htx7_valid),
    .ltx_data               (ltx7_data),
    .lrx_data               (lrx7_data),
    .lrx_flag               (lrx7_flag),
    .tx_mem42_waddr         (tx_mem42_waddr[7]),
    .tx_mem42_wdata         (tx_mem42_wdata[7]),
    .tx_mem42_wen           (tx_mem42_wen[7]),
    .tx_mem42_raddr         (tx_mem42_raddr[7]),
    .tx_mem42_ren           (tx_mem42_ren[7]),
    .tx_mem42_rdata         (tx_mem42_rdata[7]),
    .tx_mem84_waddr         (tx_mem84_waddr[7]),
    .tx_mem84_wdata         (tx_mem84_wdata[7]),
    .tx_mem84_wen           (tx_mem84_wen[7]),
    .tx_mem84_raddr         (tx_mem84_raddr[7]),
    .tx_mem84_ren           (tx_mem84_ren[7]),
    .tx_mem84_rdata         (tx_mem84_rdata[7]),
    .tx_mem126_waddr        (tx_mem126_waddr[7]),
    .tx_mem126_wdata        (tx_mem126_wdata[7]),
    .tx_mem126_wen          (tx_mem126_wen[7]),
    .tx_mem126_raddr        (tx_mem126_raddr[7]),
    .tx_mem126_ren          (tx_mem126_ren[7]),
    .tx_mem126_rdata        (tx_mem126_rdata[7]),
    .rx_mem42_waddr         (rx_mem42_waddr[7]),
    .rx_mem42_wdata         (rx_mem42_wdata[7]),
    .rx_mem42_wen           (rx_mem42_wen[7]),
    .rx_mem42_raddr         (rx_mem42_raddr[7]),
    .rx_mem42_ren           (rx_mem42_ren[7]),
    .rx_mem42_rdata         (rx_mem42_rdata[7]),
    .rx_mem84_waddr         (rx_mem84_waddr[7]),
    .rx_mem84_wdata         (rx_mem84_wdata[7]),
    .rx_mem84_wen           (rx_mem84_wen[7]),
    .rx_mem84_raddr         (rx_mem84_raddr[7]),
    .rx_mem84_ren           (rx_mem84_ren[7]),
    .rx_mem84_rdata         (rx_mem84_rdata[7]),
    .rx_mem126_waddr        (rx_mem126_waddr[7]),
    .rx_mem126_wdata        (rx_mem126_wdata[7]),
    .rx_mem126_wen          (rx_mem126_wen[7]),
    .rx_mem126_raddr        (rx_mem126_raddr[7]),
    .rx_mem126_ren          (rx_mem126_ren[7]),
    .rx_mem126_rdata        (rx_mem126_rdata[7]),
    .tx_enable              (tx_enable[7]),
    .rx_enable              (rx_enable[7]),
    .tx_lock                (tx_lock[7]),
    .rx_lock                (rx_lock[7]),
    .tx_overflow_toggle     (tx_overflow_toggle[7]),
    .tx_underflow_toggle    (tx_underflow_toggle[7]),
    .rx_overflow_toggle     (rx_overflow_toggle[7]),
    .rx_underflow_toggle    (rx_underflow_toggle[7]),
    .rx_corrected0_gray     (rx_corrected0_gray[7]),
    .rx_corrected1_gray     (rx_corrected1_gray[7]),
    .rx_uncorrectable0_gray (rx_uncorrectable0_gray[7]),
    .rx_uncorrectable1_gray (rx_uncorrectable1_gray[7]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[191:168]),
    .scan_out               (lane_scan_out[7])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane7_tx_mem42 (
    .clk   (clk_core),
    .waddr (tx_mem42_waddr[7]),
    .wdata (tx_mem42_wdata[7]),
    .wen   (tx_mem42_wen[7]),
    .raddr (tx_mem42_raddr[7]),
    .ren   (tx_mem42_ren[7]),
    .rdata (tx_mem42_rdata[7])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane7_tx_mem84 (
    .clk   (clk_core),
    .waddr (tx_mem84_waddr[7]),
    .wdata (tx_mem84_wdata[7]),
    .wen   (tx_mem84_wen[7]),
    .raddr (tx_mem84_raddr[7]),
    .ren   (tx_mem84_ren[7]),
    .rdata (tx_mem84_rdata[7])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane7_tx_mem126 (
    .clk   (clk_core),
    .waddr (tx_mem126_waddr[7]),
    .wdata (tx_mem126_wdata[7]),
    .wen   (tx_mem126_wen[7]),
    .raddr (tx_mem126_raddr[7]),
    .ren   (tx_mem126_ren[7]),
    .rdata (tx_mem126_rdata[7])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (6)
  ) u_lane7_rx_mem42 (
    .clk   (clk_lrx[7]),
    .waddr (rx_mem42_waddr[7]),
    .wdata (rx_mem42_wdata[7]),
    .wen   (rx_mem42_wen[7]),
    .raddr (rx_mem42_raddr[7]),
    .ren   (rx_mem42_ren[7]),
    .rdata (rx_mem42_rdata[7])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane7_rx_mem84 (
    .clk   (clk_lrx[7]),
    .waddr (rx_mem84_waddr[7]),
    .wdata (rx_mem84_wdata[7]),
    .wen   (rx_mem84_wen[7]),
    .raddr (rx_mem84_raddr[7]),
    .ren   (rx_mem84_ren[7]),
    .rdata (rx_mem84_rdata[7])
  );

  ifec_branch_sram #(
    .ADDRESS_BITS (7)
  ) u_lane7_rx_mem126 (
    .clk   (clk_lrx[7]),
    .waddr (rx_mem126_waddr[7]),
    .wdata (rx_mem126_wdata[7]),
    .wen   (rx_mem126_wen[7]),
    .raddr (rx_mem126_raddr[7]),
    .ren   (rx_mem126_ren[7]),
    .rdata (rx_mem126_rdata[7])
  );

  // Chains 0 to 191 come from the lanes; the top's own three are stitched in the netlist.
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, lane_scan_out};

endmodule
