// Receive deinterleaver: groups 0, 1 and 2 are delayed 126, 84 and 42 valid words in
// SRAMs at the top level, group 3 passes through one register. The host word register
// of the host gearbox drives the SRAM write data and enables directly, and the read data
// goes to the RX FIFO entries without a register here, so every group leaves one cycle
// after its word. A branch reads zeros until it has been written as many words as its delay.
module rx_deinterleaver (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [199:0] host_data,
  input  logic         host_valid,
  output logic [6:0]   rx_mem126_waddr,
  output logic [49:0]  rx_mem126_wdata,
  output logic         rx_mem126_wen,
  output logic [6:0]   rx_mem126_raddr,
  output logic         rx_mem126_ren,
  input  logic [49:0]  rx_mem126_rdata,
  output logic [6:0]   rx_mem84_waddr,
  output logic [49:0]  rx_mem84_wdata,
  output logic         rx_mem84_wen,
  output logic [6:0]   rx_mem84_raddr,
  output logic         rx_mem84_ren,
  input  logic [49:0]  rx_mem84_rdata,
  output logic [5:0]   rx_mem42_waddr,
  output logic [49:0]  rx_mem42_wdata,
  output logic         rx_mem42_wen,
  output logic [5:0]   rx_mem42_raddr,
  output logic         rx_mem42_ren,
  input  logic [49:0]  rx_mem42_rdata,
  output logic [199:0] fifo_write_data,
  output logic         fifo_write_enable
);

  import ifec_pkg::*;

  logic        pointer_clk;
  logic [2:0]  branch_ready;
  logic [49:0] group3_data;

  // pointers move on valid words only
  ifec_clock_gate u_pointer_gate (
    .clk          (clk),
    .enable       (host_valid),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (pointer_clk)
  );

  // delayed branches, group g has delay 126 - 42 g
  for (genvar group = 0; group < 3; group++) begin : g_branch
    localparam int DELAY = BRANCH_DELAY_3 - group * BRANCH_DELAY_1;
    localparam int ADDRESS_BITS = $clog2(DELAY + 1);
    localparam logic [ADDRESS_BITS-1:0] LAST_ENTRY = ADDRESS_BITS'(DELAY);

    logic [ADDRESS_BITS-1:0] write_pointer;
    logic [ADDRESS_BITS-1:0] read_pointer;
    logic                    filled;
    logic                    last_entry;

    assign last_entry = write_pointer == LAST_ENTRY;

    // write at n mod (D+1), read at (n-D) mod (D+1)
    always_ff @(posedge pointer_clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= ADDRESS_BITS'(1);
        filled <= 1'b0;
      end else begin
        write_pointer <= last_entry ? '0 : write_pointer + 1'b1;
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
        filled <= filled | last_entry;
      end
    end

    // zero replacement flag, in step with the read data
    always_ff @(posedge clk) begin
      if (reset) begin
        branch_ready[group] <= 1'b0;
      end else begin
        branch_ready[group] <= filled | last_entry;
      end
    end
  end

  // SRAM ports
  assign rx_mem126_waddr = g_branch[0].write_pointer;
  assign rx_mem126_raddr = g_branch[0].read_pointer;
  assign rx_mem126_wdata = host_data[49:0];
  assign rx_mem126_wen = host_valid;
  assign rx_mem126_ren = host_valid;

  assign rx_mem84_waddr = g_branch[1].write_pointer;
  assign rx_mem84_raddr = g_branch[1].read_pointer;
  assign rx_mem84_wdata = host_data[99:50];
  assign rx_mem84_wen = host_valid;
  assign rx_mem84_ren = host_valid;

  assign rx_mem42_waddr = g_branch[2].write_pointer;
  assign rx_mem42_raddr = g_branch[2].read_pointer;
  assign rx_mem42_wdata = host_data[149:100];
  assign rx_mem42_wen = host_valid;
  assign rx_mem42_ren = host_valid;

  // undelayed group, one register like the SRAM read
  always_ff @(posedge clk) begin
    group3_data <= host_data[199:150];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_enable <= 1'b0;
    end else begin
      fifo_write_enable <= host_valid;
    end
  end

  // FIFO entry data
  assign fifo_write_data[49:0] = rx_mem126_rdata & {50{branch_ready[0]}};
  assign fifo_write_data[99:50] = rx_mem84_rdata & {50{branch_ready[1]}};
  assign fifo_write_data[149:100] = rx_mem42_rdata & {50{branch_ready[2]}};
  assign fifo_write_data[199:150] = group3_data;

endmodule
