// Systematic BCH(144,136) encoder, one message a cycle.
// Parity bit 136+k is bit 7-k of the XOR of the parity-check columns of the set message
// bits, so each parity bit is one XOR tree over a fixed subset of the message.
module bch_encoder
  import ifec_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic [MESSAGE_BITS-1:0]  message,
  input  logic                     message_valid,

  output logic [CODEWORD_BITS-1:0] codeword,
  output logic                     codeword_valid
);

  // message positions whose column has bit parity_bit set
  function automatic logic [MESSAGE_BITS-1:0] column_mask(input logic [2:0] parity_bit);
    logic [MESSAGE_BITS-1:0] mask;
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      mask[position] = bch_column(position)[parity_bit];
    end
    return mask;
  endfunction

  logic [PARITY_BITS-1:0] remainder;
  logic                   codeword_clock;

  for (genvar parity_bit = 0; parity_bit < PARITY_BITS; parity_bit++) begin : g_parity
    localparam logic [MESSAGE_BITS-1:0] MASK = column_mask(3'(parity_bit));
    assign remainder[parity_bit] = ^(message & MASK);
  end

  ifec_clock_gate u_codeword_gate (
    .clk          (clk),
    .enable       (message_valid),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (codeword_clock)
  );

  always_ff @(posedge codeword_clock) begin
    codeword[MESSAGE_BITS-1:0] <= message;
    for (int k = 0; k < PARITY_BITS; k++) begin
      codeword[MESSAGE_BITS + k] <= remainder[PARITY_BITS - 1 - k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_valid <= 1'b0;
    end else begin
      codeword_valid <= message_valid;
    end
  end

endmodule
