// Behavioural model of the kit's 128x64 two-port register file, with the pins of its LEF view.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // write through the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The lane drives these pins from flops whose reset acts at the third clock edge, so the first
  // three edges see an unreset start and a collision there returns X without an error.
  int read_edges;

  initial begin
    read_edges = 0;
  end

  // A read and a write of one entry in one cycle is outside the macro's use: flag it and return X.
  always @(posedge rclk) begin
    if (read_edges < 3) begin
      read_edges <= read_edges + 1;
    end
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        if (read_edges >= 3) begin
          $error("fakeregfile_128x64 %m: read and write of entry %0d in one cycle", raddr_in);
        end
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
