module ifec_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  // Assertion also passes through the two flops: the scan flops have no asynchronous reset,
  // so the domain's logic sees a synchronous reset two edges after the pin falls.
  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n_async};
  end

  assign reset = ~stages[1];

endmodule
