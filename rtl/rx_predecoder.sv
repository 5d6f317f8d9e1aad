// Line RX port registers and the (1+D) mod 4 decoder. Each received level is added to
// the one before it in arrival order, across word boundaries, and the sum is Gray demapped
// to two bits. A decoded symbol is flagged when either received symbol it depends on is.
// The decoded word is left combinational so that the symbol shifter shares this stage.
module rx_predecoder (
  input  logic         clk,
  input  logic         reset,
  input  logic [199:0] lrx_data,
  input  logic [99:0]  lrx_flag,
  output logic [199:0] decoded_data,
  output logic [99:0]  decoded_flag
);

  logic [199:0] received_data;
  logic [99:0]  received_flag;
  logic [1:0]   previous_level;
  logic         previous_flag;

  // port registers
  always_ff @(posedge clk) begin
    received_data <= lrx_data;
    received_flag <= lrx_flag;
  end

  // last symbol of the word before
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_level <= 2'd0;
      previous_flag <= 1'b0;
    end else begin
      previous_level <= received_data[199:198];
      previous_flag <= received_flag[99];
    end
  end

  // decode and demap
  always_comb begin
    logic [1:0] earlier;
    logic [1:0] level;
    for (int symbol = 0; symbol < 100; symbol++) begin
      if (symbol == 0) begin
        earlier = previous_level;
        decoded_flag[symbol] = received_flag[symbol] | previous_flag;
      end else begin
        earlier = received_data[2*symbol-1 -: 2];
        decoded_flag[symbol] = received_flag[symbol] | received_flag[symbol-1];
      end
      level = received_data[2*symbol+1 -: 2] + earlier;
      decoded_data[2*symbol] = level[1];
      decoded_data[2*symbol+1] = level[1] ^ level[0];
    end
  end

endmodule
