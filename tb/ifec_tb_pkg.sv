// Constants and code functions of the testbench, typed in from the specification
package ifec_tb_pkg;

  localparam int LANES = 8;
  localparam int TX_MARKER_PERIOD = 544;
  localparam int RX_MARKER_PERIOD = 576;
  localparam int CODEWORDS_PER_MARKER = 800;
  localparam logic [199:0] AM_WORD = 200'h411027c4d1c386bbc4cd613e30d8f16adf91b7584a2265b1f5;
  localparam logic [49:0] AM_GROUP = 50'h3584a2265b1f5;
  localparam int TX_LATENCY_LIMIT = 16;
  localparam int RX_LATENCY_LIMIT = 18;

  // A reset pin passes two synchronizer flops and acts at the third rising edge of its clock with
  // the pin low. Before that edge a domain starts from whatever state it powered up in, so nothing
  // of it is judged.
  localparam int RESET_ACTED_EDGES = 3;

  // register map
  localparam logic [11:0] ADDR_IDENT = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_TX_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_RX_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_LOCK_STATUS = 12'h010;
  localparam logic [11:0] ADDR_FIFO_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_LOCK_LOST = 12'h018;
  localparam logic [11:0] ADDR_CORRECTED = 12'h100;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h104;
  localparam logic [31:0] IDENT_VALUE = 32'h1FEC0002;
  localparam logic [31:0] CONFIG_VALUE = 32'h00000208;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // case files of the run, two slots of CASE_WORDS words each
  localparam int CASE_SLOTS = 2;
  localparam int CASE_WORDS = 8192;
  logic [199:0] case_host_in [CASE_SLOTS * CASE_WORDS];
  logic [199:0] case_line_out [CASE_SLOTS * CASE_WORDS];
  logic [199:0] case_line_out_precoded [CASE_SLOTS * CASE_WORDS];
  logic [299:0] case_line_in [CASE_SLOTS * CASE_WORDS];
  logic [199:0] case_host_out [CASE_SLOTS * CASE_WORDS];
  int case_tx_first_marker [CASE_SLOTS];
  int case_tx_offset [CASE_SLOTS];
  int case_tx_lock_word [CASE_SLOTS];
  int case_host_in_words [CASE_SLOTS];
  int case_line_out_words [CASE_SLOTS];
  int case_rx_offset [CASE_SLOTS];
  int case_rx_lock_word [CASE_SLOTS];
  int case_line_in_words [CASE_SLOTS];
  int case_host_out_words [CASE_SLOTS];
  int case_corrected [CASE_SLOTS];
  int case_uncorrectable [CASE_SLOTS];
  int case_flag_candidates [CASE_SLOTS];
  string case_name [CASE_SLOTS];

  // run state shared by the lanes and the test
  int flag_candidates = 2;
  int fail_count;
  bit keep_going;
  real worst_tx_latency;
  real worst_rx_latency;
  int fewest_words_per_kcycle = 1000;
  int throughput_windows;
  longint decoded_codewords;
  longint decoder_lrx_cycles;
  int tx_starts [LANES];
  int rx_starts [LANES];
  int tx_checked [LANES];
  int rx_checked [LANES];

  function automatic void bench_fail(input string reason);
    fail_count++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime / 1ns);
    if (!keep_going || fail_count >= 50) begin
      $error("%s", reason);
      $finish;
    end
  endfunction

  function automatic void bench_note(input string text);
    $display("[%0.3f ns] %s", $realtime / 1ns, text);
  endfunction

  // decoder outcomes
  localparam int OUTCOME_CLEAN = 0;
  localparam int OUTCOME_CORRECTED = 1;
  localparam int OUTCOME_UNCORRECTABLE = 2;

  function automatic int branch_delay(input int group);
    /*verilator no_inline_task*/
    return 42 * group;
  endfunction

  // parity-check column of stream bit i: x^(143-i) mod x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] power_of_x(input int exponent);
    logic [8:0] value;
    value = 9'h001;
    for (int step = 0; step < exponent; step++) begin
      value = value << 1;
      if (value[8]) begin
        value = value ^ 9'h11d;
      end
    end
    return value[7:0];
  endfunction

  function automatic logic [143:0][7:0] make_columns();
    logic [143:0][7:0] columns;
    for (int position = 0; position < 144; position++) begin
      columns[position] = power_of_x(143 - position);
    end
    return columns;
  endfunction

  // exponent of each non-zero syndrome, 255 for zero
  function automatic logic [255:0][7:0] make_exponents();
    logic [255:0][7:0] exponents;
    exponents[0] = 8'd255;
    for (int exponent = 0; exponent < 255; exponent++) begin
      exponents[power_of_x(exponent)] = 8'(exponent);
    end
    return exponents;
  endfunction

  // syndrome bit b is the parity of the stream bits whose column has bit b set
  function automatic logic [7:0][143:0] make_syndrome_masks();
    logic [7:0][143:0] masks;
    logic [7:0] column;
    for (int position = 0; position < 144; position++) begin
      column = power_of_x(143 - position);
      for (int b = 0; b < 8; b++) begin
        masks[b][position] = column[b];
      end
    end
    return masks;
  endfunction

  localparam logic [143:0][7:0] COLUMNS = make_columns();
  localparam logic [255:0][7:0] EXPONENTS = make_exponents();
  localparam logic [7:0][143:0] SYNDROME_MASKS = make_syndrome_masks();

  function automatic logic [7:0] bch_column(input int position);
    /*verilator no_inline_task*/
    return COLUMNS[position];
  endfunction

  function automatic logic [7:0] syndrome_of(input logic [143:0] codeword);
    /*verilator no_inline_task*/
    logic [7:0] syndrome;
    for (int b = 0; b < 8; b++) begin
      syndrome[b] = ^(codeword & SYNDROME_MASKS[b]);
    end
    return syndrome;
  endfunction

  // stream bit i of the codeword is bit i of the vector
  function automatic logic [143:0] bch_encode(input logic [135:0] message);
    /*verilator no_inline_task*/
    logic [7:0] remainder;
    logic [7:0] parity;
    remainder = syndrome_of({8'd0, message});
    for (int k = 0; k < 8; k++) begin
      parity[k] = remainder[7 - k];
    end
    return {parity, message};
  endfunction

  // valid position named by a syndrome, -1 when none
  function automatic int named_position(input logic [7:0] syndrome);
    /*verilator no_inline_task*/
    int exponent;
    exponent = int'(EXPONENTS[syndrome]);
    if (exponent > 143) begin
      return -1;
    end
    return 143 - exponent;
  endfunction

  // syndrome decode with flagged retries
  function automatic int bch_decode(input logic [143:0] received, input logic [143:0] flags,
                                    input int candidates, output logic [143:0] decoded);
    /*verilator no_inline_task*/
    logic [7:0] syndrome;
    logic [7:0] retry;
    int position;
    int tried;
    int partner;
    decoded = received;
    syndrome = syndrome_of(received);
    if (syndrome == 8'd0) begin
      return OUTCOME_CLEAN;
    end
    position = named_position(syndrome);
    if (position >= 0 && (flags[position] || flags == '0)) begin
      decoded[position] = ~decoded[position];
      return OUTCOME_CORRECTED;
    end
    tried = 0;
    for (int candidate = 0; candidate < 144 && tried < candidates; candidate++) begin
      if (flags[candidate]) begin
        tried++;
        retry = syndrome ^ bch_column(candidate);
        partner = named_position(retry);
        if (partner >= 0 && partner != candidate && flags[partner]) begin
          decoded[candidate] = ~decoded[candidate];
          decoded[partner] = ~decoded[partner];
          return OUTCOME_CORRECTED;
        end
      end
    end
    return OUTCOME_UNCORRECTABLE;
  endfunction

  // Gray map, first bit of the pair is the most significant
  function automatic logic [1:0] gray_level(input logic first_bit, input logic second_bit);
    return {first_bit, first_bit ^ second_bit};
  endfunction

  localparam logic [199:0] LOW_BITS = {100{2'b01}};
  localparam logic [199:0] HIGH_BITS = {100{2'b10}};

  // symbol by symbol sum of two words of levels, modulo 4 within each symbol
  function automatic logic [199:0] add_levels(input logic [199:0] first, input logic [199:0] second);
    logic [199:0] carry;
    carry = (first & second & LOW_BITS) << 1;
    return (first ^ second ^ carry);
  endfunction

  // (1+D) decode of one word: bits and bit flags, with the last level and flag of the word before.
  // The whole word is decoded at once, and the Gray pair of a sum (high, low) is (high, high ^ low).
  function automatic void line_decode(input logic [199:0] levels, input logic [99:0] symbol_flags,
                                      inout logic [1:0] previous_level, inout logic previous_flag,
                                      output logic [199:0] bits, output logic [199:0] bit_flags);
    /*verilator no_inline_task*/
    logic [199:0] sum;
    logic [99:0] flagged;
    sum = add_levels(levels, {levels[197:0], previous_level});
    bits = ((sum & HIGH_BITS) >> 1) | ((sum & HIGH_BITS) ^ ((sum & LOW_BITS) << 1));
    flagged = symbol_flags | {symbol_flags[98:0], previous_flag};
    bit_flags = '0;
    if (flagged != '0) begin
      for (int symbol = 0; symbol < 100; symbol++) begin
        bit_flags[2 * symbol +: 2] = {2{flagged[symbol]}};
      end
    end
    previous_level = levels[199:198];
    previous_flag = symbol_flags[99];
  endfunction

  // symbol shift: symbols s..99 of the first word, then 0..s-1 of the next
  function automatic logic [199:0] align_word(input logic [199:0] first, input logic [199:0] next,
                                              input int offset);
    /*verilator no_inline_task*/
    logic [399:0] pair;
    pair = {next, first} >> (2 * offset);
    return pair[199:0];
  endfunction

  // word made of the last s symbols of the aligned word before and the first 100-s of this one
  function automatic logic [199:0] shift_into_host(input logic [199:0] aligned_before,
                                                   input logic [199:0] aligned_this, input int offset);
    /*verilator no_inline_task*/
    logic [399:0] pair;
    pair = {aligned_this, aligned_before} << (2 * offset);
    return pair[399:200];
  endfunction

  // ---------------------------------------------------------------------------
  // line filler: PRBS31 x^31 + x^28 + 1 from all ones, the same in every segment

  localparam logic [199:0] IDLE_LINE_WORD = {100{2'b10}};
  localparam int FILLER_FIRST_WORD = 6;
  // The model's filler holds one level for at most 16 symbols in its first 20,000 line words,
  // which no run outlasts; a zero line would hold it for the whole word.
  localparam int FILLER_LONGEST_RUN = 16;

  logic [199:0] filler_words [$];
  logic [199:0] filler_lines [$];
  logic [30:0] filler_state = '1;

  function automatic logic [199:0] filler_word(input int index);
    logic [199:0] word;
    logic feedback;
    while (filler_words.size() <= index) begin
      for (int position = 0; position < 200; position++) begin
        feedback = filler_state[30] ^ filler_state[27];
        filler_state = {filler_state[29:0], feedback};
        word[position] = feedback;
      end
      filler_words.push_back(word);
    end
    return filler_words[index];
  endfunction

  // line word j of a filler segment: its words cut into messages, encoded and cut into line words
  function automatic logic [199:0] filler_line(input int index);
    longint first_bit;
    logic [399:0] pair;
    logic [431:0] bits;
    int codeword;
    while (filler_lines.size() <= index) begin
      codeword = (200 * filler_lines.size()) / 144;
      for (int k = 0; k < 3; k++) begin
        first_bit = 136 * longint'(codeword + k);
        pair = {filler_word(int'(first_bit / 200) + 1), filler_word(int'(first_bit / 200))} >> (first_bit % 200);
        bits[144 * k +: 144] = bch_encode(pair[135:0]);
      end
      bits = bits >> (200 * filler_lines.size() - 144 * codeword);
      filler_lines.push_back(bits[199:0]);
    end
    return filler_lines[index];
  endfunction

  // filler case: the filler's line bits and ltx_data from the restart after a core reset
  localparam int FILLER_CASE_WORDS = 2048;
  logic [199:0] case_filler_line [FILLER_CASE_WORDS];
  logic [199:0] case_filler_levels [FILLER_CASE_WORDS];
  int case_filler_lines;
  int case_filler_cycles;

  task automatic load_filler_case();
    string key;
    int value;
    int handle;
    handle = $fopen("tests/cases/filler/meta.txt", "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open tests/cases/filler/meta.txt");
      $error("no filler case");
      return;
    end
    while (!$feof(handle)) begin
      if ($fscanf(handle, "%s %d\n", key, value) != 2) begin
        break;
      end
      if (key == "line_out_words") begin
        case_filler_lines = value;
      end else if (key == "ltx_after_reset_words") begin
        case_filler_cycles = value;
      end
    end
    $fclose(handle);
    if (case_filler_lines <= 0 || case_filler_lines > FILLER_CASE_WORDS || case_filler_cycles <= FILLER_FIRST_WORD ||
        case_filler_cycles > FILLER_CASE_WORDS) begin
      $display("BENCH FAIL filler case: word counts in meta.txt missing or too large");
      $error("bad filler case");
      return;
    end
    $readmemh("tests/cases/filler/line_out.hex", case_filler_line, 0, case_filler_lines - 1);
    $readmemh("tests/cases/filler/ltx_after_reset.hex", case_filler_levels, 0, case_filler_cycles - 1);
  endtask

  // stateless random words
  function automatic logic [63:0] mix64(input logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [199:0] random_word(input int seed, input int stream, input longint index);
    /*verilator no_inline_task*/
    logic [255:0] value;
    for (int part = 0; part < 4; part++) begin
      value[64 * part +: 64] = mix64({seed[15:0], stream[7:0], part[7:0], 32'd0} ^ 64'(index));
    end
    return value[199:0];
  endfunction

  // last line word holding bit b of valid word n, counted from line word 0 of the stream
  function automatic longint line_word_of_bit(input longint word, input int bit_index);
    /*verilator no_inline_task*/
    longint stream_bit;
    longint message;
    longint line_bit;
    stream_bit = 200 * word + bit_index;
    message = stream_bit / 136;
    line_bit = 144 * message + stream_bit % 136;
    return line_bit / 200;
  endfunction

endpackage
