module ifec_branch_sram #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic [ADDRESS_BITS-1:0] waddr,
  input  logic [49:0]             wdata,
  input  logic                    wen,
  input  logic [ADDRESS_BITS-1:0] raddr,
  input  logic                    ren,
  output logic [49:0]             rdata
);

  // spare bits 50 to 63 are written as zeros and never read
  logic [63:0] write_word;
  logic [63:0] read_word;

  assign write_word = {14'd0, wdata};
  assign rdata = read_word[49:0];

  if (ADDRESS_BITS == 6) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .raddr_in  (raddr),
      .ren_in    (ren),
      .rdata_out (read_word),
      .wclk      (clk),
      .waddr_in  (waddr),
      .wen_in    (wen),
      .wdata_in  (write_word),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .raddr_in  (raddr),
      .ren_in    (ren),
      .rdata_out (read_word),
      .wclk      (clk),
      .waddr_in  (waddr),
      .wen_in    (wen),
      .wdata_in  (write_word),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
