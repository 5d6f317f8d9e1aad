package ifec_pkg;

  // word and code sizes
  localparam int WORD_BITS = 200;
  localparam int SYMBOLS = 100;
  localparam int GROUP_BITS = 50;
  localparam int GROUPS = 4;
  localparam int MESSAGE_BITS = 136;
  localparam int PARITY_BITS = 8;
  localparam int CODEWORD_BITS = 144;
  localparam int CODEWORD_SYMBOLS = 72;

  // flagged retries per decoder, chosen from 2 to 6 by size
  localparam int FLAG_CANDIDATES = 2;

  // alignment marker
  localparam logic [199:0] AM_WORD = 200'h411027c4d1c386bbc4cd613e30d8f16adf91b7584a2265b1f5;
  localparam logic [49:0] AM_GROUP = 50'h3584a2265b1f5;
  localparam int TX_MARKER_PERIOD = 544;
  localparam int RX_MARKER_PERIOD = 576;
  localparam int RX_MARKER_TOLERANCE = 3;
  localparam int LOCK_GOOD_MARKERS = 3;
  localparam int LOCK_BAD_MARKERS = 4;

  // gearbox period: 17 host words, 25 messages, 18 line words
  localparam int HOST_WORDS_PER_PERIOD = 17;
  localparam int LINE_WORDS_PER_PERIOD = 18;
  localparam int MESSAGES_PER_PERIOD = 25;

  // interleaver branches
  localparam int BRANCH_DELAY_1 = 42;
  localparam int BRANCH_DELAY_2 = 84;
  localparam int BRANCH_DELAY_3 = 126;

  // asynchronous FIFOs
  localparam int FIFO_ENTRIES = 12;
  localparam int FIFO_POINTER_STATES = 24;
  localparam int FIFO_START_FILL = 3;
  localparam int FIFO_FLUSH_CYCLES = 16;

  // fill trim after a FIFO start: window in idle slots, fill threshold in words
  localparam int TX_TRIM_SLOTS = 48;
  localparam int TX_TRIM_FILL = 3;
  localparam int RX_TRIM_SLOTS = 48;
  localparam int RX_TRIM_FILL = 8;

  // line filler, PRBS31 x^31 + x^28 + 1, and the word the line gearbox sends while it runs short
  localparam int FILLER_TAP_LONG = 31;
  localparam int FILLER_TAP_SHORT = 28;
  localparam logic [199:0] IDLE_LINE_WORD = {100{2'b10}};

  // scan
  localparam int LANE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 3;
  localparam int LANES = 8;

  // BCH(144,136) generator x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [8:0] BCH_GENERATOR = 9'h11d;

  // parity-check column of codeword stream bit i: x^(143-i) mod g(x)
  function automatic logic [7:0] bch_column(input int position);
    logic [8:0] value;
    value = 9'h001;
    for (int step = 0; step < CODEWORD_BITS - 1 - position; step++) begin
      value = value << 1;
      if (value[8]) begin
        value = value ^ BCH_GENERATOR;
      end
    end
    return value[7:0];
  endfunction

  // 24-state cyclic Gray code: reflected Gray code of count + 4
  function automatic logic [4:0] fifo_gray(input logic [4:0] count);
    logic [4:0] shifted;
    shifted = count + 5'd4;
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [4:0] fifo_count(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary - 5'd4;
  endfunction

endpackage
