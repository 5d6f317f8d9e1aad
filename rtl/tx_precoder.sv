// Gray map and 1/(1+D) mod 4 precoder over the 100 symbols of each line word, in one stage.
// With q(k) = (-1)^k p(k), the recursion p(k) = L(k) - p(k-1) becomes the prefix sum
// q(k) = q(k-1) + (-1)^k L(k). Prefix sums are formed inside blocks of ten symbols and over
// the ten block totals side by side, and the sum carried from earlier words joins the block
// bases only, so it sits off the long path. Words have an even number of symbols, so the
// sign of a symbol depends on its place in the word alone.
module tx_precoder
  import ifec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [WORD_BITS-1:0] line_word,
  output logic [WORD_BITS-1:0] ltx_data
);

  localparam int BLOCK_SYMBOLS = 10;
  localparam int BLOCKS = SYMBOLS / BLOCK_SYMBOLS;
  localparam int PREFIX_LEVELS = 4;

  logic [1:0]           partial [SYMBOLS];
  logic [1:0]           block_base [BLOCKS + 1];
  logic [1:0]           carried;
  logic [WORD_BITS-1:0] ltx_data_next;

  // Gray map with sign, then prefix inside each block
  // An odd symbol takes -L mod 4, which for Gray bits (m, l) is simply {l, m ^ l}.
  always_comb begin
    logic [1:0] sums [SYMBOLS];
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (symbol % 2 == 1) begin
        sums[symbol] = {line_word[2*symbol + 1], line_word[2*symbol] ^ line_word[2*symbol + 1]};
      end else begin
        sums[symbol] = {line_word[2*symbol], line_word[2*symbol] ^ line_word[2*symbol + 1]};
      end
    end
    for (int step = 0; step < PREFIX_LEVELS; step++) begin
      for (int symbol = SYMBOLS - 1; symbol >= 0; symbol--) begin
        if (symbol % BLOCK_SYMBOLS >= (1 << step)) begin
          sums[symbol] = sums[symbol] + sums[symbol - (1 << step)];
        end
      end
    end
    partial = sums;
  end

  // Entry b is the sum carried into block b; the last entry is carried into the next word.
  always_comb begin
    logic [1:0] sums [BLOCKS];
    for (int block = 0; block < BLOCKS; block++) begin
      sums[block] = partial[BLOCK_SYMBOLS*block + BLOCK_SYMBOLS - 1];
    end
    for (int step = 0; step < PREFIX_LEVELS; step++) begin
      for (int block = BLOCKS - 1; block >= (1 << step); block--) begin
        sums[block] = sums[block] + sums[block - (1 << step)];
      end
    end
    block_base[0] = carried;
    for (int block = 0; block < BLOCKS; block++) begin
      block_base[block + 1] = carried + sums[block];
    end
  end

  // output levels
  always_comb begin
    logic [1:0] running;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      running = block_base[symbol / BLOCK_SYMBOLS] + partial[symbol];
      ltx_data_next[2*symbol +: 2] = (symbol % 2 == 1) ? 2'(-running) : running;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      carried <= '0;
      ltx_data <= '0;
    end else begin
      carried <= block_base[BLOCKS];
      ltx_data <= ltx_data_next;
    end
  end

endmodule
