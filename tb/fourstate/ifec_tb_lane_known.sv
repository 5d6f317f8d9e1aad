// Four-state check of a lane's SRAM pins and status outputs, bound into every lane of the top
module ifec_tb_lane_known
  import ifec_tb_pkg::*;
(
  input logic       clk_core,
  input logic       clk_hrx,
  input logic       clk_lrx,
  input logic       clk_htx,
  input logic       rst_core_n,
  input logic       rst_hrx_n,
  input logic       rst_lrx_n,
  input logic       rst_htx_n,
  input logic [5:0] tx_mem42_waddr,
  input logic       tx_mem42_wen,
  input logic [5:0] tx_mem42_raddr,
  input logic       tx_mem42_ren,
  input logic [6:0] tx_mem84_waddr,
  input logic       tx_mem84_wen,
  input logic [6:0] tx_mem84_raddr,
  input logic       tx_mem84_ren,
  input logic [6:0] tx_mem126_waddr,
  input logic       tx_mem126_wen,
  input logic [6:0] tx_mem126_raddr,
  input logic       tx_mem126_ren,
  input logic [5:0] rx_mem42_waddr,
  input logic       rx_mem42_wen,
  input logic [5:0] rx_mem42_raddr,
  input logic       rx_mem42_ren,
  input logic [6:0] rx_mem84_waddr,
  input logic       rx_mem84_wen,
  input logic [6:0] rx_mem84_raddr,
  input logic       rx_mem84_ren,
  input logic [6:0] rx_mem126_waddr,
  input logic       rx_mem126_wen,
  input logic [6:0] rx_mem126_raddr,
  input logic       rx_mem126_ren,
  input logic       tx_lock,
  input logic       rx_lock,
  input logic       tx_overflow_toggle,
  input logic       tx_underflow_toggle,
  input logic       rx_overflow_toggle,
  input logic       rx_underflow_toggle,
  input logic [3:0] rx_corrected0_gray,
  input logic [3:0] rx_corrected1_gray,
  input logic [3:0] rx_uncorrectable0_gray,
  input logic [3:0] rx_uncorrectable1_gray,
  input logic       htx_valid
);

  // Reset edges of each domain, counted before each edge; a domain is judged from the edge after
  // the one at which its reset acts.
  int core_reset_edges = 0;
  int hrx_reset_edges = 0;
  int lrx_reset_edges = 0;
  int htx_reset_edges = 0;
  bit core_judged = 1'b0;
  bit hrx_judged = 1'b0;
  bit lrx_judged = 1'b0;
  bit htx_judged = 1'b0;
  int unknown_count = 0;

  function automatic void unknown(input string name, input logic [35:0] value);
    unknown_count++;
    if (unknown_count <= 8) begin
      bench_fail($sformatf("%m: %s unknown (%b)", name, value));
    end
  endfunction

  always @(posedge clk_core) begin
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= RESET_ACTED_EDGES - 1) begin
      core_judged <= 1'b1;
    end
    if (core_judged) begin
      if ($isunknown({tx_mem42_waddr, tx_mem42_wen, tx_mem42_raddr, tx_mem42_ren})) begin
        unknown("tx_mem42 address or enable", {tx_mem42_waddr, tx_mem42_wen, tx_mem42_raddr, tx_mem42_ren});
      end
      if ($isunknown({tx_mem84_waddr, tx_mem84_wen, tx_mem84_raddr, tx_mem84_ren})) begin
        unknown("tx_mem84 address or enable", {tx_mem84_waddr, tx_mem84_wen, tx_mem84_raddr, tx_mem84_ren});
      end
      if ($isunknown({tx_mem126_waddr, tx_mem126_wen, tx_mem126_raddr, tx_mem126_ren})) begin
        unknown("tx_mem126 address or enable", {tx_mem126_waddr, tx_mem126_wen, tx_mem126_raddr, tx_mem126_ren});
      end
      if ($isunknown({tx_lock, tx_underflow_toggle})) begin
        unknown("tx_lock or tx_underflow_toggle", {tx_lock, tx_underflow_toggle});
      end
    end
  end

  always @(posedge clk_hrx) begin
    hrx_reset_edges <= rst_hrx_n ? 0 : hrx_reset_edges + 1;
    if (hrx_reset_edges >= RESET_ACTED_EDGES - 1) begin
      hrx_judged <= 1'b1;
    end
    if (hrx_judged && $isunknown(tx_overflow_toggle)) begin
      unknown("tx_overflow_toggle", tx_overflow_toggle);
    end
  end

  always @(posedge clk_lrx) begin
    lrx_reset_edges <= rst_lrx_n ? 0 : lrx_reset_edges + 1;
    if (lrx_reset_edges >= RESET_ACTED_EDGES - 1) begin
      lrx_judged <= 1'b1;
    end
    if (lrx_judged) begin
      if ($isunknown({rx_mem42_waddr, rx_mem42_wen, rx_mem42_raddr, rx_mem42_ren})) begin
        unknown("rx_mem42 address or enable", {rx_mem42_waddr, rx_mem42_wen, rx_mem42_raddr, rx_mem42_ren});
      end
      if ($isunknown({rx_mem84_waddr, rx_mem84_wen, rx_mem84_raddr, rx_mem84_ren})) begin
        unknown("rx_mem84 address or enable", {rx_mem84_waddr, rx_mem84_wen, rx_mem84_raddr, rx_mem84_ren});
      end
      if ($isunknown({rx_mem126_waddr, rx_mem126_wen, rx_mem126_raddr, rx_mem126_ren})) begin
        unknown("rx_mem126 address or enable", {rx_mem126_waddr, rx_mem126_wen, rx_mem126_raddr, rx_mem126_ren});
      end
      if ($isunknown({rx_lock, rx_overflow_toggle})) begin
        unknown("rx_lock or rx_overflow_toggle", {rx_lock, rx_overflow_toggle});
      end
      if ($isunknown({rx_corrected0_gray, rx_corrected1_gray, rx_uncorrectable0_gray, rx_uncorrectable1_gray})) begin
        unknown("Gray counts", {rx_corrected0_gray, rx_corrected1_gray, rx_uncorrectable0_gray, rx_uncorrectable1_gray});
      end
    end
  end

  always @(posedge clk_htx) begin
    htx_reset_edges <= rst_htx_n ? 0 : htx_reset_edges + 1;
    if (htx_reset_edges >= RESET_ACTED_EDGES - 1) begin
      htx_judged <= 1'b1;
    end
    if (htx_judged && $isunknown({htx_valid, rx_underflow_toggle})) begin
      unknown("htx_valid or rx_underflow_toggle", {htx_valid, rx_underflow_toggle});
    end
  end

  // every domain must have been judged by the end of the run
  final begin
    if (!core_judged || !hrx_judged || !lrx_judged || !htx_judged) begin
      $error("%m: a domain's reset never acted (core %0d, hrx %0d, lrx %0d, htx %0d)", core_judged, hrx_judged,
             lrx_judged, htx_judged);
    end
  end

endmodule
