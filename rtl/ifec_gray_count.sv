module ifec_gray_count (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       advance,
  output logic [3:0] gray
);

  logic       gated_clk;
  logic [3:0] binary;
  logic [3:0] binary_next;

  ifec_clock_gate u_clock_gate (
    .clk          (clk),
    .enable       (advance),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  // step in binary
  always_comb begin
    binary = gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
    binary_next = binary + 4'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      gray <= '0;
    end else begin
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
