// BCH(144,136) decoder with flagged retries. The first stage forms the syndrome and picks
// the first flagged symbols, and the second decodes the syndrome and, in parallel, one retry
// for each of the first FLAG_CANDIDATES flagged bits, then flips the chosen bits.
// A syndrome that names no valid position, or names an unflagged bit while other bits are
// flagged, is retried with each candidate bit c flipped, and a retry counts only when its new
// syndrome names a flagged position; the first such retry in stream order wins. Otherwise
// the codeword passes unchanged as uncorrectable.
module bch_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [143:0] codeword,
  input  logic [71:0]  codeword_flag,
  input  logic         codeword_valid,
  output logic [135:0] message,
  output logic         message_valid,
  output logic         corrected,
  output logic         uncorrectable
);

  import ifec_pkg::*;

  // each flag covers two bits, so two candidates share a flagged symbol
  localparam int CANDIDATE_SYMBOLS = (FLAG_CANDIDATES + 1) / 2;
  localparam int MESSAGE_SYMBOLS = MESSAGE_BITS / 2;

  function automatic logic [CODEWORD_BITS*8-1:0] all_columns();
    logic [CODEWORD_BITS*8-1:0] columns;
    for (int position = 0; position < CODEWORD_BITS; position++) begin
      columns[8*position +: 8] = bch_column(position);
    end
    return columns;
  endfunction

  localparam logic [CODEWORD_BITS*8-1:0] COLUMNS = all_columns();

  // h(2a) = x h(2a+1) mod g(x)
  function automatic logic [7:0] times_x(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? BCH_GENERATOR[7:0] : 8'h00);
  endfunction

  // position match through one-hot nibbles
  function automatic logic names_position(input logic [15:0] high, input logic [15:0] low,
                                          input int position);
    return high[COLUMNS[8*position+4 +: 4]] & low[COLUMNS[8*position +: 4]];
  endfunction

  // at-least counts in thermometer code, saturating
  function automatic logic [CANDIDATE_SYMBOLS-1:0] add_counts(
      input logic [CANDIDATE_SYMBOLS-1:0] left, input logic [CANDIDATE_SYMBOLS-1:0] right);
    logic [CANDIDATE_SYMBOLS:0]   left_full;
    logic [CANDIDATE_SYMBOLS:0]   right_full;
    logic [CANDIDATE_SYMBOLS-1:0] sum;
    left_full = {left, 1'b1};
    right_full = {right, 1'b1};
    for (int total = 1; total <= CANDIDATE_SYMBOLS; total++) begin
      sum[total-1] = 1'b0;
      for (int part = 0; part <= total; part++) begin
        sum[total-1] = sum[total-1] | (left_full[part] & right_full[total-part]);
      end
    end
    return sum;
  endfunction

  // stage 1: syndrome and candidate symbols
  logic [7:0]                    syndrome_next;
  logic [CANDIDATE_SYMBOLS-1:0]  flags_through [CODEWORD_SYMBOLS];
  logic [CODEWORD_SYMBOLS-1:0]   candidate_next [CANDIDATE_SYMBOLS];

  always_comb begin
    syndrome_next = 8'h00;
    for (int position = 0; position < CODEWORD_BITS; position++) begin
      syndrome_next = syndrome_next ^ ({8{codeword[position]}} & COLUMNS[8*position +: 8]);
    end
  end

  // flagged symbols up to and including each symbol, as a prefix tree
  always_comb begin
    for (int symbol = 0; symbol < CODEWORD_SYMBOLS; symbol++) begin
      flags_through[symbol] = CANDIDATE_SYMBOLS'(codeword_flag[symbol]);
    end
    for (int span = 1; span < CODEWORD_SYMBOLS; span = span * 2) begin
      for (int symbol = 0; symbol < CODEWORD_SYMBOLS; symbol++) begin
        if ((symbol & span) != 0) begin
          flags_through[symbol] = add_counts(flags_through[(symbol & ~(span - 1)) - 1],
                                             flags_through[symbol]);
        end
      end
    end
  end

  always_comb begin
    logic [CANDIDATE_SYMBOLS:0] flags_before;
    for (int symbol = 0; symbol < CODEWORD_SYMBOLS; symbol++) begin
      if (symbol == 0) begin
        flags_before = 1;
      end else begin
        flags_before = {flags_through[symbol-1], 1'b1};
      end
      for (int rank = 0; rank < CANDIDATE_SYMBOLS; rank++) begin
        candidate_next[rank][symbol] = codeword_flag[symbol] & flags_before[rank] & !flags_before[rank+1];
      end
    end
  end

  logic                         stage1_clk;
  logic                         stage1_valid;
  logic [135:0]                 stage1_message;
  logic [71:0]                  stage1_flag;
  logic [7:0]                   stage1_syndrome;
  logic [CODEWORD_SYMBOLS-1:0]  stage1_candidate [CANDIDATE_SYMBOLS];
  logic [CANDIDATE_SYMBOLS-1:0] stage1_present;

  ifec_clock_gate u_stage1_gate (
    .clk          (clk),
    .enable       (codeword_valid),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_message <= codeword[135:0];
    stage1_flag <= codeword_flag;
    stage1_syndrome <= syndrome_next;
    stage1_candidate <= candidate_next;
    stage1_present <= flags_through[CODEWORD_SYMBOLS-1];
  end

  // stage 2: position decode, retries and correction
  logic [15:0]                  syndrome_high;
  logic [15:0]                  syndrome_low;
  logic                         syndrome_nonzero;
  logic [CODEWORD_BITS-1:0]     main_hit;
  logic                         main_named;
  logic                         main_flagged;
  logic                         main_valid;
  logic [7:0]                   candidate_odd [CANDIDATE_SYMBOLS];
  logic [7:0]                   retry_syndrome [FLAG_CANDIDATES];
  logic [7:0]                   final_syndrome;
  logic [15:0]                  final_high;
  logic [15:0]                  final_low;
  logic [FLAG_CANDIDATES-1:0]   accept;
  logic [FLAG_CANDIDATES-1:0]   winner;
  logic                         retry_needed;
  logic [MESSAGE_BITS-1:0]      flip;

  assign syndrome_high = 16'd1 << stage1_syndrome[7:4];
  assign syndrome_low = 16'd1 << stage1_syndrome[3:0];
  assign syndrome_nonzero = stage1_syndrome != 8'h00;

  always_comb begin
    for (int position = 0; position < CODEWORD_BITS; position++) begin
      main_hit[position] = names_position(syndrome_high, syndrome_low, position);
    end
  end

  // An unflagged named bit while other bits are flagged is most often a flagged
  // two-bit error, so that codeword goes to the retries instead.
  always_comb begin
    main_named = |main_hit;
    main_flagged = 1'b0;
    for (int symbol = 0; symbol < CODEWORD_SYMBOLS; symbol++) begin
      main_flagged = main_flagged | (stage1_flag[symbol] & (main_hit[2*symbol] | main_hit[2*symbol+1]));
    end
  end

  assign main_valid = main_named & (main_flagged | !(|stage1_flag));
  assign retry_needed = syndrome_nonzero & !main_valid;

  // candidate columns, odd bit of each candidate symbol
  always_comb begin
    for (int rank = 0; rank < CANDIDATE_SYMBOLS; rank++) begin
      candidate_odd[rank] = 8'h00;
      for (int symbol = 0; symbol < CODEWORD_SYMBOLS; symbol++) begin
        candidate_odd[rank] = candidate_odd[rank]
                            | ({8{stage1_candidate[rank][symbol]}} & COLUMNS[8*(2*symbol+1) +: 8]);
      end
    end
  end

  // One retry per candidate bit, in stream order. The named position can never be the
  // candidate itself, because retries run only on a nonzero syndrome, so no check is built.
  always_comb begin
    logic [15:0]              retry_high;
    logic [15:0]              retry_low;
    logic [CODEWORD_BITS-1:0] retry_hit;
    logic                     flagged;
    for (int candidate = 0; candidate < FLAG_CANDIDATES; candidate++) begin
      if (candidate % 2 == 1) begin
        retry_syndrome[candidate] = stage1_syndrome ^ candidate_odd[candidate/2];
      end else begin
        retry_syndrome[candidate] = stage1_syndrome ^ times_x(candidate_odd[candidate/2]);
      end
      retry_high = 16'd1 << retry_syndrome[candidate][7:4];
      retry_low = 16'd1 << retry_syndrome[candidate][3:0];
      for (int position = 0; position < CODEWORD_BITS; position++) begin
        retry_hit[position] = names_position(retry_high, retry_low, position);
      end
      flagged = 1'b0;
      for (int symbol = 0; symbol < CODEWORD_SYMBOLS; symbol++) begin
        flagged = flagged | (stage1_flag[symbol]
                             & (retry_hit[2*symbol] | retry_hit[2*symbol+1]));
      end
      accept[candidate] = stage1_present[candidate/2] & flagged;
    end
  end

  // first accepted retry
  always_comb begin
    logic taken;
    taken = !retry_needed;
    for (int candidate = 0; candidate < FLAG_CANDIDATES; candidate++) begin
      winner[candidate] = accept[candidate] & !taken;
      taken = taken | accept[candidate];
    end
  end

  // named position and winning candidate
  always_comb begin
    final_syndrome = main_valid ? stage1_syndrome : 8'h00;
    for (int candidate = 0; candidate < FLAG_CANDIDATES; candidate++) begin
      final_syndrome = final_syndrome | ({8{winner[candidate]}} & retry_syndrome[candidate]);
    end
  end

  assign final_high = 16'd1 << final_syndrome[7:4];
  assign final_low = 16'd1 << final_syndrome[3:0];

  always_comb begin
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      flip[position] = names_position(final_high, final_low, position);
      for (int candidate = 0; candidate < FLAG_CANDIDATES; candidate++) begin
        flip[position] = flip[position]
                       | (winner[candidate] & stage1_candidate[candidate/2][position/2]
                          & (position % 2 == candidate % 2));
      end
    end
  end

  logic stage2_clk;

  ifec_clock_gate u_stage2_gate (
    .clk          (clk),
    .enable       (stage1_valid),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    message <= stage1_message ^ flip;
  end

  // valids and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      message_valid <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      stage1_valid <= codeword_valid;
      message_valid <= stage1_valid;
      corrected <= stage1_valid & (main_valid | (retry_needed & (|accept)));
      uncorrectable <= stage1_valid & retry_needed & !(|accept);
    end
  end

endmodule
