// Model and checkers of one lane, kept in a class so that the simulator compiles each method once
package ifec_tb_checker_pkg;
  import ifec_tb_pkg::*;

  class ifec_tb_lane_checker;

    localparam int RING = 32768;
    localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
    localparam int SOURCE_FILE = 1;
    localparam int SOURCE_GENERATED = 2;
    localparam int INJECT_BIT = 0;
    localparam int INJECT_LEVEL = 1;
    localparam int INJECT_FLAG = 2;
    localparam int LOCK_NONE = -1;
    localparam int LOCK_ANY = -2;
    localparam int INJECT_LIMIT = 8192;

    int lane;
    int case_slot;
    int case_base;
    bit latency_checked = 1'b1;

    // worst latencies of this lane since latency_window_clear, beyond the branch delay (group 0 on
    // transmit, group 3 on receive) and including the 126-word branch (group 3 on transmit, group 0
    // on receive)
    real tx_beyond_worst;
    real tx_including_worst;
    real rx_beyond_worst;
    real rx_including_worst;

    function void latency_window_clear();
      tx_beyond_worst = 0.0;
      tx_including_worst = 0.0;
      rx_beyond_worst = 0.0;
      rx_including_worst = 0.0;
    endfunction
    real core_period = 0.8889;
    real hrx_period = 0.8889 * 18.0 / 17.0;
    real lrx_period = 0.8889;
    real htx_period = 0.8889 * 18.0 / 17.0;
    real hrx_scale = 1.0;
    real htx_scale = 1.0;
    real last_core_edge;
    real last_htx_edge;
    longint hrx_cycles;

    function new(input int index);
      lane = index;
      aligned_cache_clear();
      codeword_cache_clear();
      for (int slot = 0; slot < RING; slot++) begin
        host_capture_index[slot] = -1;
        rx_capture_index[slot] = -1;
      end
      for (int slot = 0; slot < 4096; slot++) begin
        rx_decoded[slot] = '0;
        rx_decoded_flags[slot] = '0;
      end
      for (int slot = 0; slot < 256; slot++) begin
        tx_history[slot] = '0;
        rx_stream_words[slot] = '0;
        rx_history[slot] = '0;
        rx_old_words[slot] = '0;
      end
      for (int slot = 0; slot < 64; slot++) begin
        aligned_cache[slot] = '0;
      end
      for (int slot = 0; slot < 16; slot++) begin
        codeword_cache[slot] = '0;
      end
      for (int symbol = 0; symbol < 72; symbol++) begin
        source_level_error[symbol] = 2'd0;
        source_flag[symbol] = 1'b0;
      end
      tx_candidates = 64'd1;
      rx_candidates = 64'd1;
      tx_first_stream = 1'b1;
      rx_first_stream = 1'b1;
      for (int port = 0; port < 4; port++) begin
        window_reset(port);
      end
    endfunction

    function real now();
      return $realtime / 1ns;
    endfunction

    function string lane_text();
      return $sformatf("lane %0d", lane);
    endfunction

    // ---------------------------------------------------------------------------
    // throughput windows of 1,000 cycles of the port's own clock: 0 hrx, 1 ltx, 2 lrx, 3 htx

    logic [999:0] window_bits [4];
    int window_count [4];
    int window_cycles [4];

    function void window_reset(input int port);
      window_bits[port] = '0;
      window_count[port] = 0;
      window_cycles[port] = 0;
    endfunction

    function void window_step(input int port, input bit carried);
      window_count[port] = window_count[port] + int'(carried) - int'(window_bits[port][999]);
      window_bits[port] = {window_bits[port][998:0], carried};
      window_cycles[port]++;
      if (window_cycles[port] >= 1000) begin
        throughput_windows++;
        if (window_count[port] < fewest_words_per_kcycle) begin
          fewest_words_per_kcycle = window_count[port];
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // host stream

    int tx_file_words;
    int tx_offset;
    int tx_seed;
    int tx_segments;
    longint tx_segment_from [32];
    longint tx_segment_first [32];
    longint tx_corrupted [64];
    int tx_corrupted_count;
    logic [199:0] aligned_cache [64];
    longint aligned_cache_key [64];

    function void aligned_cache_clear();
      for (int slot = 0; slot < 64; slot++) begin
        aligned_cache_key[slot] = -1;
      end
    endfunction

    function bit tx_marker_at(input longint index);
      int segment;
      segment = -1;
      for (int k = 0; k < tx_segments; k++) begin
        if (tx_segment_from[k] <= index) begin
          segment = k;
        end
      end
      if (segment < 0 || index < tx_segment_first[segment]) begin
        return 1'b0;
      end
      return ((index - tx_segment_first[segment]) % TX_MARKER_PERIOD) == 0;
    endfunction

    function bit tx_corrupted_at(input longint index);
      for (int k = 0; k < tx_corrupted_count; k++) begin
        if (tx_corrupted[k] == index) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function logic [199:0] tx_generated_aligned(input longint index);
      logic [199:0] word;
      if (index < 0) begin
        return '0;
      end
      if (tx_marker_at(index)) begin
        word = AM_WORD;
        if (tx_corrupted_at(index)) begin
          word[100] = ~word[100];
        end
        return word;
      end
      return random_word(tx_seed, 1, index);
    endfunction

    function logic [199:0] host_word(input longint index);
      if (index < 0) begin
        return '0;
      end
      if (index < tx_file_words) begin
        return case_host_in[case_base + index];
      end
      return shift_into_host(tx_generated_aligned(index - 1), tx_generated_aligned(index), tx_offset);
    endfunction

    function logic [199:0] aligned_host(input longint index);
      int slot;
      slot = int'(index & 63);
      if (aligned_cache_key[slot] != index) begin
        aligned_cache[slot] = align_word(host_word(index), host_word(index + 1), tx_offset);
        aligned_cache_key[slot] = index;
      end
      return aligned_cache[slot];
    endfunction

    // markers from aligned word first on, none between from and first
    function void tx_reschedule(input longint from, input longint first);
      if (tx_segments == 32) begin
        bench_fail($sformatf("%s: more marker schedule changes than the bench holds", lane_text()));
        return;
      end
      tx_segment_from[tx_segments] = from;
      tx_segment_first[tx_segments] = first;
      tx_segments++;
      aligned_cache_clear();
    endfunction

    function longint tx_next_marker(input longint after);
      for (longint index = after; index < after + TX_MARKER_PERIOD + 1; index++) begin
        if (tx_marker_at(index)) begin
          return index;
        end
      end
      return -1;
    endfunction

    // ---------------------------------------------------------------------------
    // host RX driver

    longint host_next;
    bit tx_sending;
    int hrx_gap_request;
    bit hrx_driven;
    longint hrx_driven_index;
    real host_capture [RING];
    longint host_capture_index [RING];

    function real host_capture_time(input longint index);
      if (index < 0 || host_capture_index[index % RING] != index) begin
        return -1.0;
      end
      return host_capture[index % RING];
    endfunction

    // ---------------------------------------------------------------------------
    // transmit model and line TX checker

    // The line after a core reset carries zero levels, five idle words and filler. Every switch
    // between filler and the valid stream passes two idle words.
    typedef enum int {
      TX_RESET,
      TX_FILLER,
      TX_SWITCH,
      TX_VALID,
      TX_LOST
    } tx_state_t;

    tx_state_t tx_state;
    longint tx_marker;
    longint tx_line_index;
    longint tx_latency_next;
    longint tx_including_next;
    longint tx_expected_lock = LOCK_NONE;
    longint tx_end_allowed = NEVER;
    int tx_released_samples;
    int tx_filler_index;
    bit tx_filler_after_reset;
    int tx_idle_count;
    bit tx_switch_from_valid;
    logic [1:0] tx_level_before;
    logic [1:0] tx_stream_state;
    logic [1:0] tx_run_level;
    int tx_run;
    int tx_longest_run;
    bit tx_run_reported;
    longint core_cycles;
    longint tx_valid_cycle = -1;
    longint tx_filler_cycle = -1;
    longint tx_reset_filler_cycle = -1;
    int tx_filler_segments;
    longint tx_filler_checked;
    bit tx_file_stream;
    bit tx_first_stream;
    logic [1:0] tx_previous_level = 2'd0;
    int core_reset_edges;
    bit core_judged;
    bit tx_may_end_unlocked;
    bit tx_latency_reported;
    logic [199:0] tx_history [256];
    longint tx_history_count;
    bit tx_old_valid;
    longint tx_old_marker;
    longint tx_candidate_low;
    logic [63:0] tx_candidates;
    logic [143:0] codeword_cache [16];
    longint codeword_cache_index [16];
    longint codeword_cache_candidate [16];

    function void codeword_cache_clear();
      for (int slot = 0; slot < 16; slot++) begin
        codeword_cache_index[slot] = -1;
      end
    endfunction

    function logic [199:0] tx_history_word(input longint total, input longint taken);
      if (total < 0) begin
        return '0;
      end
      if (total < tx_history_count) begin
        return tx_history[total & 255];
      end
      if (tx_old_valid && total < tx_history_count + taken) begin
        return aligned_host(tx_old_marker + (total - tx_history_count));
      end
      return '0;
    endfunction

    // interleaver output word n when the stream before took "taken" valid words
    function logic [199:0] tx_interleaved(input longint word, input longint taken);
      logic [199:0] result;
      logic [199:0] source;
      longint index;
      source = aligned_host(tx_marker + word);
      result[49:0] = source[49:0];
      for (int group = 1; group < 4; group++) begin
        index = word - branch_delay(group);
        if (index >= 0) begin
          source = aligned_host(tx_marker + index);
        end else begin
          source = tx_history_word(tx_history_count + taken + index, taken);
        end
        result[50 * group +: 50] = source[50 * group +: 50];
      end
      return result;
    endfunction

    function logic [143:0] tx_codeword(input longint index, input longint taken);
      int slot;
      longint first_word;
      int offset;
      logic [399:0] pair;
      slot = int'(index & 15);
      if (codeword_cache_index[slot] != index || codeword_cache_candidate[slot] != taken) begin
        first_word = (136 * index) / 200;
        offset = int'((136 * index) % 200);
        pair = {tx_interleaved(first_word + 1, taken), tx_interleaved(first_word, taken)} >> offset;
        codeword_cache[slot] = bch_encode(pair[135:0]);
        codeword_cache_index[slot] = index;
        codeword_cache_candidate[slot] = taken;
      end
      return codeword_cache[slot];
    endfunction

    function logic [199:0] tx_line_word(input longint index, input longint taken);
      longint first_codeword;
      int offset;
      logic [431:0] bits;
      first_codeword = (200 * index) / 144;
      offset = int'(200 * index - 144 * first_codeword);
      bits = {tx_codeword(first_codeword + 2, taken), tx_codeword(first_codeword + 1, taken),
              tx_codeword(first_codeword, taken)};
      bits = bits >> offset;
      return bits[199:0];
    endfunction

    function longint tx_first_candidate();
      for (int k = 0; k < 64; k++) begin
        if (tx_candidates[k]) begin
          return tx_candidate_low + k;
        end
      end
      return -1;
    endfunction

    function void tx_merge_history(input longint taken);
      longint first;
      first = (taken > 256) ? taken - 256 : 0;
      if (tx_old_valid) begin
        for (longint index = first; index < taken; index++) begin
          tx_history[(tx_history_count + index) & 255] = aligned_host(tx_old_marker + index);
        end
        tx_history_count = tx_history_count + taken;
      end
      if (tx_old_valid && tx_history_count > 0) begin
        bench_note($sformatf("%s TX: the branches took %0d valid words of the stream before", lane_text(), taken));
      end
      tx_old_valid = 1'b0;
      tx_candidate_low = 0;
      tx_candidates = 64'd1;
      codeword_cache_clear();
    endfunction

    // host word holding the end of group 0 of valid word n
    function longint tx_group0_host(input longint word);
      return tx_marker + word + ((tx_offset + 24 >= 100) ? 1 : 0);
    endfunction

    // last host word that line word j depends on
    function longint tx_line_dependency(input longint index);
      longint last_codeword;
      longint last_word;
      last_codeword = (200 * index + 199) / 144;
      last_word = (136 * last_codeword + 135) / 200;
      return tx_marker + last_word + ((tx_offset > 0) ? 1 : 0);
    endfunction

    function void tx_end_stream();
      tx_state = TX_LOST;
      tx_idle_count = 0;
      tx_old_valid = 1'b1;
      tx_old_marker = tx_marker;
      tx_candidate_low = tx_latency_next;
      tx_candidates = '1;
      tx_file_stream = 1'b0;
      bench_note($sformatf("%s TX: valid stream ended after %0d line words", lane_text(), tx_line_index));
    endfunction

    function void tx_start_stream(input logic [199:0] bits, input logic [199:0] levels);
      longint marker;
      longint needed;
      real captured;
      marker = -1;
      for (longint index = host_next - 1; index >= 0 && index > host_next - 1400; index--) begin
        if (aligned_host(index) == AM_WORD) begin
          needed = index + ((tx_offset > 0) ? 1 : 0);
          captured = host_capture_time(needed);
          if (captured >= 0.0 && captured < last_core_edge) begin
            marker = index;
            break;
          end
        end
      end
      if (marker < 0) begin
        bench_fail($sformatf("%s TX: line word with the marker group but no marker sent before it", lane_text()));
        return;
      end
      if (tx_expected_lock == LOCK_NONE) begin
        bench_fail($sformatf("%s TX: unexpected lock at host word %0d", lane_text(), marker));
        return;
      end
      if (tx_expected_lock >= 0 && marker != tx_expected_lock) begin
        bench_fail($sformatf("%s TX: locked at host word %0d, expected the marker at %0d", lane_text(), marker,
                             tx_expected_lock));
      end
      if (!tx_old_valid) begin
        tx_candidate_low = 0;
        tx_candidates = 64'd1;
      end else begin
        for (int k = 0; k < 64; k++) begin
          if (tx_candidate_low + k > marker - tx_old_marker) begin
            tx_candidates[k] = 1'b0;
          end
        end
      end
      tx_marker = marker;
      tx_line_index = 0;
      tx_latency_next = 0;
      tx_including_next = 0;
      tx_expected_lock = LOCK_NONE;
      tx_end_allowed = NEVER;
      tx_state = TX_VALID;
      tx_stream_state = tx_level_before;
      tx_valid_cycle = core_cycles;
      if (tx_read_lock_cycle >= 0 && tx_read_word0_cycle < 0) begin
        tx_read_word0_cycle = core_cycles;
      end
      tx_file_stream = tx_first_stream && (tx_file_words > 0);
      tx_first_stream = 1'b0;
      tx_starts[lane]++;
      tx_latency_reported = 1'b0;
      codeword_cache_clear();
      window_reset(0);
      window_reset(1);
      bench_note($sformatf("%s TX: locked at host word %0d", lane_text(), marker));
      tx_valid_word(bits, levels);
    endfunction

    function void tx_valid_word(input logic [199:0] bits, input logic [199:0] levels);
      logic [63:0] fitting;
      logic [199:0] expected;
      longint taken;
      longint index;
      real captured;
      real latency;
      index = tx_line_index;
      if (tx_candidates != 64'd1 || tx_candidate_low != 0) begin
        fitting = tx_candidates;
        for (int k = 0; k < 64; k++) begin
          if (fitting[k] && tx_line_word(index, tx_candidate_low + k) != bits) begin
            fitting[k] = 1'b0;
          end
        end
        if (fitting == '0) begin
          if (bits == IDLE_LINE_WORD) begin
            tx_valid_ends(index);
            return;
          end
          bench_fail($sformatf("%s TX: line word %0d after relock fits no count of words in the branches",
                               lane_text(), index));
          tx_end_stream();
          tx_expected_lock = LOCK_ANY;
          return;
        end
        tx_candidates = fitting;
        if ($onehot(tx_candidates)) begin
          tx_merge_history(tx_first_candidate());
        end
      end
      taken = tx_first_candidate();
      expected = tx_line_word(index, taken);
      if (bits != expected) begin
        if (tx_file_stream && index < case_line_out_words[case_slot] && bits == case_line_out[case_base + index]) begin
          bench_fail($sformatf("%s TX: line word %0d agrees with line_out.hex but not with the bench model",
                               lane_text(), index));
          return;
        end
        if (bits == IDLE_LINE_WORD) begin
          tx_valid_ends(index);
          return;
        end
        bench_fail($sformatf("%s TX: line word %0d (marker %0d) expected %h got %h", lane_text(), index, tx_marker,
                             expected, bits));
        tx_end_stream();
        tx_expected_lock = LOCK_ANY;
        return;
      end
      if (tx_file_stream && index < case_line_out_words[case_slot]) begin
        if (bits != case_line_out[case_base + index]) begin
          bench_fail($sformatf("%s TX: line word %0d differs from line_out.hex", lane_text(), index));
          return;
        end
        if (levels != precoded_from(case_line_out_precoded[case_base + index], tx_stream_state)) begin
          bench_fail($sformatf("%s TX: line word %0d levels differ from line_out_precoded.hex", lane_text(), index));
          return;
        end
      end
      while (line_word_of_bit(tx_latency_next, 49) <= index) begin
        captured = host_capture_time(tx_group0_host(tx_latency_next));
        if (captured < 0.0) begin
          bench_fail($sformatf("%s TX: no capture time for host word %0d", lane_text(), tx_group0_host(tx_latency_next)));
          return;
        end
        latency = (last_core_edge - captured) / core_period;
        if (latency_checked && latency > worst_tx_latency) begin
          worst_tx_latency = latency;
        end
        if (latency_checked && latency > tx_beyond_worst) begin
          tx_beyond_worst = latency;
        end
        if (latency_checked && latency > real'(TX_LATENCY_LIMIT) && !tx_latency_reported) begin
          bench_note($sformatf("%s TX: host word %0d took %0.2f cycles to line word %0d", lane_text(),
                               tx_group0_host(tx_latency_next), latency, index));
          tx_latency_reported = 1'b1;
        end
        tx_latency_next++;
      end
      while (line_word_of_bit(tx_including_next + branch_delay(3), 199) <= index) begin
        captured = host_capture_time(tx_group0_host(tx_including_next));
        latency = (last_core_edge - captured) / core_period;
        if (captured >= 0.0 && latency_checked && latency > tx_including_worst) begin
          tx_including_worst = latency;
        end
        tx_including_next++;
      end
      tx_line_index++;
      tx_checked[lane]++;
      if (tx_line_index == 200 && (tx_candidates != 64'd1 || tx_candidate_low != 0)) begin
        tx_merge_history(tx_first_candidate());
      end
      window_step(1, 1'b1);
    endfunction

    // Levels precoded from state 0, moved to a precoder that held level s before the word: each
    // symbol's level differs by -s at even and +s at odd positions.
    function logic [199:0] precoded_from(input logic [199:0] levels, input logic [1:0] state);
      return add_levels(levels, {50{state, 2'(-state)}});
    endfunction

    // The valid stream leaves through two idle words; only a disturbance or a disabled lane ends it.
    // The gearboxes drop what they hold at the switch, so the last line word sent may depend on a
    // host word up to a pipeline's worth of words before the one that ended the stream.
    function void tx_valid_ends(input longint index);
      if (tx_line_dependency(index) + TX_LATENCY_LIMIT < tx_end_allowed && !tx_may_end_unlocked) begin
        bench_fail($sformatf("%s TX: valid stream ended at line word %0d with no cause", lane_text(), index));
        tx_expected_lock = LOCK_ANY;
      end
      tx_end_stream();
      tx_state = TX_SWITCH;
      tx_switch_from_valid = 1'b1;
      tx_idle_count = 1;
      tx_run = 0;
    endfunction

    function void tx_filler_word(input logic [199:0] bits, input logic [199:0] levels);
      if (bits == IDLE_LINE_WORD) begin
        tx_state = TX_SWITCH;
        tx_switch_from_valid = 1'b0;
        tx_idle_count = 1;
        return;
      end
      if (bits != filler_line(tx_filler_index)) begin
        bench_fail($sformatf("%s TX: filler line word %0d expected %h got %h", lane_text(), tx_filler_index,
                             filler_line(tx_filler_index), bits));
        tx_state = TX_LOST;
        return;
      end
      if (tx_filler_index < case_filler_lines) begin
        if (case_filler_line[tx_filler_index] != bits) begin
          bench_fail($sformatf("%s TX: filler line word %0d agrees with the bench but not with filler/line_out.hex",
                               lane_text(), tx_filler_index));
        end
        if (tx_filler_after_reset && tx_filler_index + FILLER_FIRST_WORD < case_filler_cycles &&
            case_filler_levels[tx_filler_index + FILLER_FIRST_WORD] != levels) begin
          bench_fail($sformatf("%s TX: levels of filler line word %0d after rst_core_n differ from ltx_after_reset.hex",
                               lane_text(), tx_filler_index));
        end
      end
      tx_filler_index++;
      tx_filler_checked++;
    endfunction

    function void tx_start_filler(input bit after_reset);
      tx_state = TX_FILLER;
      tx_filler_index = 0;
      tx_filler_after_reset = after_reset;
      tx_filler_segments++;
      if (after_reset) begin
        tx_reset_filler_cycle = core_cycles;
      end else begin
        tx_filler_cycle = core_cycles;
      end
      bench_note($sformatf("%s TX: filler from line word 0 %s", lane_text(),
                           after_reset ? "after rst_core_n" : "after the valid stream"));
    endfunction

    // the second idle word, then filler line word 0 or, from filler, the valid stream's marker word
    function void tx_switch_word(input logic [199:0] bits, input logic [199:0] levels);
      if (tx_idle_count == 1) begin
        if (bits != IDLE_LINE_WORD) begin
          bench_fail($sformatf("%s TX: one idle word alone at a stream switch, then %h", lane_text(), bits));
          tx_state = TX_LOST;
          return;
        end
        tx_idle_count = 2;
        return;
      end
      if (bits == filler_line(0) && (tx_switch_from_valid || tx_idle_count == 3)) begin
        tx_start_filler(1'b0);
        tx_filler_word(bits, levels);
        return;
      end
      if (bits[49:0] == AM_GROUP && (!tx_switch_from_valid || tx_idle_count == 3)) begin
        tx_run = 0;
        tx_start_stream(bits, levels);
        return;
      end
      if (bits == IDLE_LINE_WORD && tx_idle_count == 2) begin
        if (tx_switch_from_valid) begin
          bench_fail($sformatf("%s TX: a third idle word after the valid stream, so filler leaves a cycle late",
                               lane_text()));
        end else begin
          bench_fail($sformatf("%s TX: a third idle word after filler, so the valid stream leaves a cycle late",
                               lane_text()));
        end
        tx_state = TX_LOST;
        tx_idle_count = 3;
        return;
      end
      bench_fail($sformatf("%s TX: after the idle words of a switch from %s, line word %h", lane_text(),
                           tx_switch_from_valid ? "the valid stream" : "filler", bits));
      tx_state = TX_LOST;
    endfunction

    // After rst_core_n rises: two zero words (the reset synchronizer's second edge and the restart
    // cycle), five idle words, then filler line word 0, all as ltx_after_reset.hex gives them.
    function void tx_reset_word(input logic [199:0] bits, input logic [199:0] levels);
      int index;
      tx_released_samples++;
      index = tx_released_samples - 2;
      if (index < FILLER_FIRST_WORD && index < case_filler_cycles) begin
        if (levels != case_filler_levels[index < 0 ? 0 : index]) begin
          bench_fail($sformatf("%s TX: ltx_data %h in cycle %0d after rst_core_n rose, ltx_after_reset.hex gives %h",
                               lane_text(), levels, tx_released_samples, case_filler_levels[index < 0 ? 0 : index]));
          tx_state = TX_LOST;
        end
        return;
      end
      if (index < FILLER_FIRST_WORD) begin
        if ((index <= 0 && levels != '0) || (index > 0 && bits != IDLE_LINE_WORD)) begin
          bench_fail($sformatf("%s TX: ltx_data %h in cycle %0d after rst_core_n rose", lane_text(), levels,
                               tx_released_samples));
          tx_state = TX_LOST;
        end
        return;
      end
      tx_start_filler(1'b1);
      tx_filler_word(bits, levels);
    endfunction

    // only after a failure: wait for two idle words and take up the line again
    function void tx_lost_word(input logic [199:0] bits, input logic [199:0] levels);
      if (bits == IDLE_LINE_WORD) begin
        tx_idle_count++;
        return;
      end
      if (tx_idle_count >= 2) begin
        tx_idle_count = 3;
        tx_switch_word(bits, levels);
        return;
      end
      tx_idle_count = 0;
    endfunction

    // outside the valid stream no level may stay for long
    function void tx_line_runs(input logic [199:0] levels);
      for (int symbol = 0; symbol < 100; symbol++) begin
        if (tx_run > 0 && levels[2 * symbol +: 2] == tx_run_level) begin
          tx_run++;
        end else begin
          tx_run = 1;
          tx_run_level = levels[2 * symbol +: 2];
        end
        tx_longest_run = (tx_run > tx_longest_run) ? tx_run : tx_longest_run;
        if (tx_run > FILLER_LONGEST_RUN && !tx_run_reported) begin
          bench_fail($sformatf("%s TX: ltx holds level %0d for %0d symbols outside the valid stream", lane_text(),
                               tx_run_level, tx_run));
          tx_run_reported = 1'b1;
        end
      end
    endfunction



    // ---------------------------------------------------------------------------
    // line stream source

    int rx_mode;
    int rx_offset;
    int rx_seed;
    bit rx_zero_data;
    longint rx_origin = NEVER;
    longint rx_pending_origin = -1;
    int rx_epoch;
    longint rx_junction;
    logic [1:0] rx_source_level = 2'd0;
    longint rx_removed [32];
    int rx_removed_count;
    int inject_count;
    int inject_epoch [INJECT_LIMIT];
    longint inject_codeword [INJECT_LIMIT];
    int inject_kind [INJECT_LIMIT];
    int inject_position [INJECT_LIMIT];
    int inject_value [INJECT_LIMIT];
    longint source_codeword_index = -1;
    logic [143:0] source_codeword = '0;
    logic [1:0] source_level_error [72];
    logic source_flag [72];

    function bit rx_marker_removed(input longint number);
      for (int k = 0; k < rx_removed_count; k++) begin
        if (rx_removed[k] == (longint'(rx_epoch) << 32) + number) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void rx_load_codeword(input longint index);
      logic [135:0] message;
      logic [199:0] random;
      random = random_word(rx_seed, 2 + rx_epoch, index);
      message = rx_zero_data ? '0 : random[135:0];
      if (index % CODEWORDS_PER_MARKER == 0 && !rx_marker_removed(index / CODEWORDS_PER_MARKER)) begin
        message[49:0] = AM_GROUP;
      end
      source_codeword = bch_encode(message);
      for (int symbol = 0; symbol < 72; symbol++) begin
        source_level_error[symbol] = 2'd0;
        source_flag[symbol] = 1'b0;
      end
      for (int k = 0; k < inject_count; k++) begin
        if (inject_epoch[k] == rx_epoch && inject_codeword[k] == index) begin
          case (inject_kind[k])
            INJECT_BIT: source_codeword[inject_position[k]] = ~source_codeword[inject_position[k]];
            INJECT_LEVEL: if (inject_position[k] < 72) source_level_error[inject_position[k]] += 2'(inject_value[k]);
            default: if (inject_position[k] < 72) source_flag[inject_position[k]] = 1'b1;
          endcase
        end
        if (inject_epoch[k] == rx_epoch && inject_codeword[k] == index - 1 && inject_position[k] >= 72) begin
          if (inject_kind[k] == INJECT_LEVEL) begin
            source_level_error[inject_position[k] - 72] += 2'(inject_value[k]);
          end else if (inject_kind[k] == INJECT_FLAG) begin
            source_flag[inject_position[k] - 72] = 1'b1;
          end
        end
      end
      source_codeword_index = index;
    endfunction

    function logic [299:0] rx_source_word(input longint index);
      logic [199:0] levels;
      logic [99:0] flags;
      logic [299:0] file_word;
      logic [199:0] filler;
      longint position;
      longint codeword;
      int symbol;
      bit filler_loaded;
      bit counting;
      file_word = '0;
      if (rx_mode == SOURCE_FILE && index < case_line_in_words[case_slot]) begin
        file_word = case_line_in[case_base + index];
      end
      filler_loaded = 1'b0;
      counting = 1'b0;
      for (int i = 0; i < 100; i++) begin
        position = 100 * index + i;
        if (rx_pending_origin >= 0 && position >= rx_pending_origin) begin
          rx_origin = rx_pending_origin;
          rx_pending_origin = -1;
          rx_epoch++;
          source_codeword_index = -1;
          counting = 1'b0;
        end
        if (rx_mode == SOURCE_FILE && position < rx_junction) begin
          rx_source_level = file_word[2 * i +: 2];
          levels[2 * i +: 2] = rx_source_level;
          flags[i] = file_word[200 + i];
          counting = 1'b0;
        end else if (position < rx_origin) begin
          // a far end that has not locked yet sends filler
          if (!filler_loaded) begin
            filler = filler_line(int'(index));
            filler_loaded = 1'b1;
          end
          rx_source_level = gray_level(filler[2 * i], filler[2 * i + 1]) - rx_source_level;
          levels[2 * i +: 2] = rx_source_level;
          flags[i] = 1'b0;
          counting = 1'b0;
        end else begin
          // symbols follow each other within a codeword, so only the first one needs a division
          if (counting) begin
            symbol++;
            if (symbol == 72) begin
              symbol = 0;
              codeword++;
            end
          end else begin
            codeword = (position - rx_origin) / 72;
            symbol = int'((position - rx_origin) % 72);
            counting = 1'b1;
          end
          if (codeword != source_codeword_index) begin
            rx_load_codeword(codeword);
          end
          rx_source_level = gray_level(source_codeword[2 * symbol], source_codeword[2 * symbol + 1]) - rx_source_level;
          levels[2 * i +: 2] = rx_source_level + source_level_error[symbol];
          flags[i] = source_flag[symbol];
        end
      end
      return {flags, levels};
    endfunction

    // ---------------------------------------------------------------------------
    // line RX driver

    longint rx_next;
    bit rx_sending;
    bit rx_driven;
    longint rx_driven_index;
    logic [299:0] rx_driven_word = '0;
    real rx_capture [RING];
    longint rx_capture_index [RING];
    int lrx_reset_edges;

    function real rx_capture_time(input longint index);
      if (index < 0 || rx_capture_index[index % RING] != index) begin
        return -1.0;
      end
      return rx_capture[index % RING];
    endfunction

    // ---------------------------------------------------------------------------
    // receive model

    logic [199:0] rx_decoded [4096];
    logic [199:0] rx_decoded_flags [4096];
    longint rx_captured_count;
    logic [1:0] rx_model_level = 2'd0;
    logic rx_model_flag = 1'b0;
    bit rx_stream_active;
    longint rx_lock_word;
    longint rx_bit_origin;
    longint rx_next_codeword;
    longint rx_stop_word = NEVER;
    logic [511:0] rx_message_buffer = '0;
    int rx_message_fill;
    longint rx_words_made;
    logic [199:0] rx_stream_words [256];
    longint rx_stream_source [256];
    longint rx_stream_group0_source [256];
    logic [199:0] rx_history [256];
    longint rx_history_count;
    bit rx_old_valid;
    logic [199:0] rx_old_words [256];
    longint rx_old_made;
    longint rx_candidate_low;
    logic [63:0] rx_candidates;
    longint model_corrected;
    longint model_uncorrectable;
    longint total_corrected;
    longint total_uncorrectable;
    longint rx_stream_codewords;
    longint rx_stream_last_word;

    function void rx_model_capture(input longint index, input logic [299:0] word);
      logic [199:0] bits;
      logic [199:0] bit_flags;
      line_decode(word[199:0], word[299:200], rx_model_level, rx_model_flag, bits, bit_flags);
      rx_decoded[index & 4095] = bits;
      rx_decoded_flags[index & 4095] = bit_flags;
      rx_captured_count = index + 1;
      if (rx_stream_active) begin
        rx_process();
      end
    endfunction

    function void rx_process();
      longint first_bit;
      longint last_word;
      longint word_index;
      int offset;
      logic [399:0] pair;
      logic [143:0] received;
      logic [143:0] flags;
      logic [143:0] decoded;
      int outcome;
      longint stream_bit;
      longint line_bit;
      forever begin
        first_bit = rx_bit_origin + 144 * rx_next_codeword;
        last_word = (first_bit + 143) / 200;
        if (last_word >= rx_captured_count || last_word > rx_stop_word) begin
          break;
        end
        word_index = first_bit / 200;
        offset = int'(first_bit % 200);
        pair = {rx_decoded[(word_index + 1) & 4095], rx_decoded[word_index & 4095]} >> offset;
        received = pair[143:0];
        pair = {rx_decoded_flags[(word_index + 1) & 4095], rx_decoded_flags[word_index & 4095]} >> offset;
        flags = pair[143:0];
        outcome = bch_decode(received, flags, flag_candidates, decoded);
        case (outcome)
          OUTCOME_CLEAN: ;
          OUTCOME_CORRECTED: begin
            model_corrected++;
            total_corrected++;
          end
          default: begin
            model_uncorrectable++;
            total_uncorrectable++;
          end
        endcase
        rx_message_buffer = rx_message_buffer | ({376'd0, decoded[135:0]} << rx_message_fill);
        rx_message_fill = rx_message_fill + 136;
        while (rx_message_fill >= 200) begin
          rx_stream_words[rx_words_made & 255] = rx_message_buffer[199:0];
          stream_bit = 200 * rx_words_made + 199;
          line_bit = 144 * (stream_bit / 136) + stream_bit % 136;
          rx_stream_source[rx_words_made & 255] = (rx_bit_origin + line_bit) / 200;
          stream_bit = 200 * rx_words_made + 49;
          line_bit = 144 * (stream_bit / 136) + stream_bit % 136;
          rx_stream_group0_source[rx_words_made & 255] = (rx_bit_origin + line_bit) / 200;
          rx_message_buffer = rx_message_buffer >> 200;
          rx_message_fill = rx_message_fill - 200;
          rx_words_made++;
        end
        rx_next_codeword++;
        rx_stream_codewords++;
        rx_stream_last_word = last_word;
      end
    endfunction

    function logic [199:0] rx_history_word(input longint total, input longint taken);
      if (total < 0) begin
        return '0;
      end
      if (total < rx_history_count) begin
        return rx_history[total & 255];
      end
      if (rx_old_valid && total - rx_history_count < taken && total - rx_history_count < rx_old_made) begin
        return rx_old_words[(total - rx_history_count) & 255];
      end
      return '0;
    endfunction

    // deinterleaver output word n when the stream before put "taken" words into the branches
    function logic [199:0] rx_expected(input longint word, input longint taken);
      logic [199:0] result;
      logic [199:0] source;
      longint index;
      // Groups 0 to 3 come 126, 84, 42 and 0 words late. Once all four are from this stream the
      // word is read directly.
      if (word >= 126) begin
        return {rx_stream_words[word & 255][199:150], rx_stream_words[(word - 42) & 255][149:100],
                rx_stream_words[(word - 84) & 255][99:50], rx_stream_words[(word - 126) & 255][49:0]};
      end
      for (int group = 0; group < 4; group++) begin
        index = word - (126 - branch_delay(group));
        if (index >= 0) begin
          source = rx_stream_words[index & 255];
        end else begin
          source = rx_history_word(rx_history_count + taken + index, taken);
        end
        result[50 * group +: 50] = source[50 * group +: 50];
      end
      return result;
    endfunction

    function longint rx_first_candidate();
      for (int k = 0; k < 64; k++) begin
        if (rx_candidates[k]) begin
          return rx_candidate_low + k;
        end
      end
      return -1;
    endfunction

    function void rx_merge_history(input longint taken);
      longint first;
      first = (taken > 256) ? taken - 256 : 0;
      if (rx_old_valid) begin
        for (longint index = first; index < taken; index++) begin
          rx_history[(rx_history_count + index) & 255] = rx_old_words[index & 255];
        end
        rx_history_count = rx_history_count + taken;
        bench_note($sformatf("%s RX: the branches took %0d valid words of the stream before", lane_text(), taken));
      end
      if (rx_short_merging) begin
        rx_short_words = taken;
        rx_short_merging = 1'b0;
      end
      rx_old_valid = 1'b0;
      rx_candidate_low = 0;
      rx_candidates = 64'd1;
    endfunction

    // ---------------------------------------------------------------------------
    // host TX checker

    typedef enum int {
      RX_IDLE,
      RX_ACTIVE
    } rx_out_state_t;

    rx_out_state_t rx_out_state;
    longint rx_out_next;
    longint rx_expected_lock = LOCK_NONE;
    bit rx_resync_expected;
    real rx_drop_allowed_until;
    longint rx_drop_allowed_from_word = NEVER;
    bit rx_file_stream;
    bit rx_first_stream;
    bit rx_may_end_unlocked;
    int htx_reset_edges;
    bit htx_judged;

    function bit rx_drop_allowed();
      return now() < rx_drop_allowed_until || rx_captured_count > rx_drop_allowed_from_word;
    endfunction

    // The RX FIFO's write side may drop single words in its trim window after each start: at most
    // 47 of them, never two in a row, all within about 900 clk_lrx cycles. The bench
    // takes a word that is missing as dropped when the word after it arrives in that window.
    localparam int RX_TRIM_WORDS = 960;
    localparam int RX_TRIM_DROPS = 47;
    longint rx_trim_until = -1;
    int rx_trim_drops;
    bit rx_dropped_last;
    int rx_total_drops;

    function void rx_trim_open();
      rx_trim_until = rx_out_next + RX_TRIM_WORDS;
      rx_trim_drops = 0;
      rx_dropped_last = 1'b0;
    endfunction

    function bit rx_fits(input logic [199:0] data, input longint index);
      for (int k = 0; k < 64; k++) begin
        if (rx_candidates[k] && rx_expected(index, rx_candidate_low + k) == data) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit rx_trim_dropped(input logic [199:0] data, input longint index);
      if (index >= rx_trim_until || rx_dropped_last || rx_trim_drops >= RX_TRIM_DROPS || index + 1 >= rx_words_made) begin
        return 1'b0;
      end
      if (rx_fits(data, index) || !rx_fits(data, index + 1)) begin
        return 1'b0;
      end
      rx_trim_drops++;
      rx_total_drops++;
      return 1'b1;
    endfunction

    function void rx_compare(input logic [199:0] data);
      longint index;
      longint taken;
      logic [199:0] expected;
      real captured;
      real latency;
      index = rx_out_next;
      if (index >= rx_words_made) begin
        bench_fail($sformatf("%s RX: htx word %0d came before its line data was received", lane_text(), index));
        rx_out_state = RX_IDLE;
        rx_stream_active = 1'b0;
        rx_expected_lock = LOCK_ANY;
        return;
      end
      if (rx_trim_dropped(data, index)) begin
        rx_out_next++;
        index++;
        rx_dropped_last = 1'b1;
      end else begin
        rx_dropped_last = 1'b0;
      end
      if (rx_candidates != 64'd1 || rx_candidate_low != 0) begin
        for (int k = 0; k < 64; k++) begin
          if (rx_candidates[k] && rx_expected(index, rx_candidate_low + k) != data) begin
            rx_candidates[k] = 1'b0;
          end
        end
        if (rx_candidates == '0) begin
          bench_fail($sformatf("%s RX: htx word %0d after relock fits no count of words in the branches",
                               lane_text(), index));
          return;
        end
        if ($onehot(rx_candidates)) begin
          rx_merge_history(rx_first_candidate());
        end
      end
      taken = rx_first_candidate();
      expected = rx_expected(index, taken);
      if (data != expected) begin
        if (rx_file_stream && index < case_host_out_words[case_slot] && data == case_host_out[case_base + index]) begin
          bench_fail($sformatf("%s RX: htx word %0d agrees with host_out.hex but not with the bench model",
                               lane_text(), index));
          return;
        end
        bench_fail($sformatf("%s RX: htx word %0d (line word %0d) expected %h got %h", lane_text(), index,
                             rx_lock_word, expected, data));
        return;
      end
      if (rx_file_stream && index < case_host_out_words[case_slot] && data != case_host_out[case_base + index]) begin
        bench_fail($sformatf("%s RX: htx word %0d differs from host_out.hex", lane_text(), index));
        return;
      end
      captured = rx_capture_time(rx_stream_source[index & 255]);
      if (captured < 0.0) begin
        bench_fail($sformatf("%s RX: no capture time for line word %0d", lane_text(), rx_stream_source[index & 255]));
        return;
      end
      latency = (last_htx_edge - captured) / lrx_period;
      if (latency_checked && latency > worst_rx_latency) begin
        worst_rx_latency = latency;
      end
      if (latency_checked && latency > rx_beyond_worst) begin
        rx_beyond_worst = latency;
      end
      if (index >= branch_delay(3)) begin
        captured = rx_capture_time(rx_stream_group0_source[(index - branch_delay(3)) & 255]);
        latency = (last_htx_edge - captured) / lrx_period;
        if (captured >= 0.0 && latency_checked && latency > rx_including_worst) begin
          rx_including_worst = latency;
        end
      end
      rx_out_next++;
      rx_checked[lane]++;
      if (rx_out_next == 200 && (rx_candidates != 64'd1 || rx_candidate_low != 0)) begin
        rx_merge_history(rx_first_candidate());
      end
    endfunction

    // A receive lock cut short by a cleared RX_ENABLE. Its first valid words may have gone through
    // the deinterleaver into the RX FIFO before the lock fell, and none of them may reach the host
    // after the next lock, whose host word 0 comes first. The branches keep those words, so the
    // relock is judged with the short lock as the stream before it, and the relock's data tells how
    // many words it left there.
    localparam int RX_SHORT_LINE_WORDS = 40;
    longint rx_short_marker = -1;
    bit rx_short_seen;
    bit rx_short_ready;
    bit rx_short_merging;
    longint rx_short_words = -1;

    function void rx_lock_cut(input longint marker);
      rx_short_marker = marker;
      rx_short_seen = 1'b0;
      rx_short_ready = 1'b0;
      rx_short_merging = 1'b0;
      rx_short_words = -1;
      rx_drop_allowed_until = NEVER;
      rx_resync_expected = 1'b0;
      rx_may_end_unlocked = 1'b1;
    endfunction

    // the relock after a short lock that never reached the host: every word of the stream before
    // it did, and the short lock becomes the stream before the relock
    function void rx_short_lock_unseen();
      if (rx_stream_active && rx_words_made > 0) begin
        if (rx_candidates != 64'd1 || rx_candidate_low != 0) begin
          bench_fail($sformatf("%s RX: the stream before line word %0d left its branch count open", lane_text(),
                               rx_short_marker));
        end
        for (int k = 0; k < 256; k++) begin
          rx_old_words[k] = rx_stream_words[k];
        end
        rx_old_made = rx_words_made;
        rx_old_valid = 1'b1;
        rx_merge_history(rx_out_next);
      end
      rx_lock_word = rx_short_marker;
      rx_bit_origin = 2 * (100 * rx_short_marker + rx_offset);
      rx_next_codeword = 0;
      rx_message_buffer = '0;
      rx_message_fill = 0;
      rx_words_made = 0;
      rx_stop_word = rx_short_marker + RX_SHORT_LINE_WORDS;
      rx_stream_active = 1'b1;
      rx_stream_codewords = 0;
      rx_process();
      rx_out_next = 0;
      rx_short_ready = 1'b1;
    endfunction

    // a word of the short lock at htx after the relock
    function bit rx_short_stale(input logic [199:0] data);
      for (longint index = 0; index < 4 && index < rx_words_made; index++) begin
        if (rx_expected(index, 0) == data) begin
          bench_fail($sformatf("%s RX: htx word after the relock is host word %0d of the lock at line word %0d, which RX_ENABLE ended",
                               lane_text(), index, rx_short_marker));
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void rx_start_stream(input logic [199:0] data);
      longint marker;
      logic [199:0] aligned;
      real captured;
      marker = -1;
      for (longint index = rx_captured_count - 2; index >= 0 && index > rx_captured_count - 1300; index--) begin
        captured = rx_capture_time(index + 1);
        if (captured >= 0.0 && captured < last_htx_edge) begin
          aligned = align_word(rx_decoded[index & 4095], rx_decoded[(index + 1) & 4095], rx_offset);
          if ($countones(aligned[49:0] ^ AM_GROUP) <= 3) begin
            marker = index;
            break;
          end
        end
      end
      if (marker < 0) begin
        bench_fail($sformatf("%s RX: htx_valid rose with no marker received before", lane_text()));
        return;
      end
      if (rx_expected_lock == LOCK_NONE) begin
        bench_fail($sformatf("%s RX: unexpected lock at line word %0d", lane_text(), marker));
        return;
      end
      if (rx_expected_lock >= 0 && marker != rx_expected_lock) begin
        bench_fail($sformatf("%s RX: locked at line word %0d, expected the marker at %0d", lane_text(), marker,
                             rx_expected_lock));
      end
      if (rx_short_marker >= 0 && marker > rx_short_marker) begin
        if (!rx_short_seen && !rx_short_ready) begin
          rx_short_lock_unseen();
        end
        // the relock's stream starts with the first word that is not a stale one
        if (!rx_short_seen && rx_short_stale(data)) begin
          return;
        end
        rx_short_merging = 1'b1;
      end
      if (rx_stream_active && rx_history_count + rx_words_made > 0) begin
        for (int k = 0; k < 256; k++) begin
          rx_old_words[k] = rx_stream_words[k];
        end
        rx_old_made = rx_words_made;
        rx_old_valid = 1'b1;
        rx_candidate_low = rx_out_next;
        rx_candidates = '1;
        for (int k = 0; k < 64; k++) begin
          if (rx_candidate_low + k > rx_old_made) begin
            rx_candidates[k] = 1'b0;
          end
        end
      end else begin
        rx_old_valid = 1'b0;
        rx_candidate_low = 0;
        rx_candidates = 64'd1;
      end
      rx_lock_word = marker;
      rx_bit_origin = 2 * (100 * marker + rx_offset);
      rx_next_codeword = 0;
      rx_message_buffer = '0;
      rx_message_fill = 0;
      rx_words_made = 0;
      rx_stop_word = NEVER;
      rx_stream_active = 1'b1;
      rx_stream_codewords = 0;
      rx_process();
      rx_out_next = 0;
      rx_trim_open();
      rx_out_state = RX_ACTIVE;
      rx_expected_lock = LOCK_NONE;
      rx_resync_expected = 1'b0;
      rx_drop_allowed_until = 0.0;
      rx_drop_allowed_from_word = NEVER;
      rx_file_stream = rx_first_stream && rx_mode == SOURCE_FILE;
      rx_first_stream = 1'b0;
      rx_starts[lane]++;
      window_reset(2);
      window_reset(3);
      bench_note($sformatf("%s RX: locked at line word %0d", lane_text(), marker));
      if (marker == rx_short_marker) begin
        rx_short_seen = 1'b1;
        rx_stop_word = rx_short_marker + RX_SHORT_LINE_WORDS;
        rx_drop_allowed_until = NEVER;
      end else if (rx_short_merging) begin
        rx_short_marker = -1;
      end
      rx_compare(data);
    endfunction

    function void rx_resync(input logic [199:0] data);
      longint taken;
      taken = rx_first_candidate();
      for (longint index = rx_out_next; index < rx_words_made && index < rx_out_next + 160; index++) begin
        if (rx_expected(index, taken) == data) begin
          bench_note($sformatf("%s RX: htx resumed at word %0d, %0d words dropped", lane_text(), index,
                               index - rx_out_next));
          rx_out_next = index;
          rx_trim_open();
          rx_out_state = RX_ACTIVE;
          window_reset(2);
          window_reset(3);
          rx_compare(data);
          return;
        end
      end
      bench_fail($sformatf("%s RX: htx resumed with a word that is not in the receive stream", lane_text()));
    endfunction



    // ---------------------------------------------------------------------------
    // TX FIFO read side after a restart of the host RX side
    //
    // From the release of rst_hrx_n to the lock, the model follows what the specification gives
    // for the FIFO and the transmit lock: words written from the fifth clk_hrx edge, the write
    // pointer and ready flag seen through two clk_core flops, the start at START_FILL words, the
    // read schedule of 17 takes and one idle cycle, the fill trim in the first 48 idle cycles and
    // the marker compare one cycle after each take, which realigns the schedule at every match.
    // It gives the schedule position of the lock-giving match and the cycle r in which tx_lock
    // rises, and the restart trials hold r against the cycle in which line word 0 leaves.
    localparam int TX_READ_IDLE = 17;
    localparam int TX_READ_START_FILL = 3;
    localparam int TX_READ_TRIM_SLOTS = 48;
    localparam int TX_READ_TRIM_FILL = 3;
    localparam int TX_READ_LOCK_MARKERS = 3;

    bit tx_read_on;
    int tx_read_edges;
    real tx_read_ready_time;
    real tx_write_times [$];
    longint tx_read_first_word;
    real tx_read_previous_edge;
    int tx_read_seen;
    longint tx_read_count;
    bit tx_read_primed;
    int tx_read_position;
    int tx_read_slots;
    bit tx_read_dipped;
    bit tx_read_present;
    longint tx_read_present_word;
    bit tx_read_confirming;
    int tx_read_good;
    int tx_read_marker_position;

    // outcome of the last restart that the model followed
    longint tx_read_lock_cycle = -1;
    int tx_read_lock_position;
    bit tx_read_lock_take;
    bit tx_read_early_idle_match;
    string tx_read_lost;
    longint tx_read_word0_cycle = -1;

    function void tx_read_start();
      tx_read_on = 1'b1;
      tx_read_edges = 0;
      tx_read_ready_time = -1.0;
      tx_write_times.delete();
      tx_read_first_word = -1;
      tx_read_previous_edge = last_core_edge;
      tx_read_seen = 0;
      tx_read_count = 0;
      tx_read_primed = 1'b0;
      tx_read_position = 0;
      tx_read_slots = TX_READ_TRIM_SLOTS;
      tx_read_dipped = 1'b1;
      tx_read_present = 1'b0;
      tx_read_confirming = 1'b0;
      tx_read_good = 0;
      tx_read_marker_position = 0;
      tx_read_lock_cycle = -1;
      tx_read_lock_position = -1;
      tx_read_lock_take = 1'b0;
      tx_read_early_idle_match = 1'b0;
      tx_read_lost = "";
      tx_read_word0_cycle = -1;
    endfunction

    function void tx_read_give_up(input string reason);
      tx_read_on = 1'b0;
      tx_read_lost = reason;
    endfunction

    // write side: the ready flag rises at the third clk_hrx edge after the release and words are
    // taken from the fifth on
    function void tx_read_hrx_edge(input real time_ns);
      tx_read_edges++;
      if (tx_read_edges == 3) begin
        tx_read_ready_time = time_ns;
      end
      if (tx_read_edges >= 5) begin
        if (!hrx_driven) begin
          tx_read_give_up("a host word was missing");
          return;
        end
        if (tx_read_first_word < 0) begin
          tx_read_first_word = hrx_driven_index;
        end
        tx_write_times.push_back(time_ns);
      end
    endfunction

    // One clk_core cycle. The synchronized values of this cycle are those that the first flop
    // caught at the edge before, and an edge of clk_hrx at the same instant is caught one edge
    // later.
    function void tx_read_core_edge(input real time_ns);
      real caught;
      bit running;
      int fill;
      bit started;
      bit idle;
      bit trim;
      bit take;
      bit realign;
      bit match;
      bit at_marker;
      caught = tx_read_previous_edge;
      tx_read_previous_edge = time_ns;
      while (tx_read_seen < tx_write_times.size() && tx_write_times[tx_read_seen] < caught) begin
        tx_read_seen++;
      end
      running = tx_read_ready_time >= 0.0 && tx_read_ready_time < caught;
      fill = tx_read_seen - int'(tx_read_count);
      started = tx_read_primed && running;
      idle = started && tx_read_position == TX_READ_IDLE;
      trim = tx_read_slots != 0 && !tx_read_dipped;
      take = started && (tx_read_position != TX_READ_IDLE || trim);

      // compare of the word taken in the cycle before
      realign = 1'b0;
      if (!running) begin
        tx_read_confirming = 1'b0;
        tx_read_good = 0;
        tx_read_marker_position = 0;
      end else if (tx_read_present) begin
        match = aligned_host(tx_read_present_word) == AM_WORD;
        at_marker = tx_read_marker_position == 0;
        tx_read_marker_position = (tx_read_marker_position == TX_MARKER_PERIOD - 1) ? 0 : tx_read_marker_position + 1;
        if (!tx_read_confirming) begin
          if (match) begin
            tx_read_confirming = 1'b1;
            tx_read_good = 1;
            tx_read_marker_position = 1;
            realign = 1'b1;
          end else if (tx_read_marker_position == 0) begin
            tx_read_give_up("the search slipped");
            return;
          end
        end else if (at_marker && match) begin
          realign = 1'b1;
          tx_read_good++;
        end else if (at_marker) begin
          tx_read_give_up("a confirm marker did not match");
          return;
        end
      end
      // a lock matched in the idle cycle with no take takes effect a cycle later, with word 1
      if (realign && tx_read_good == TX_READ_LOCK_MARKERS) begin
        tx_read_lock_cycle = (idle && !take) ? core_cycles + 2 : core_cycles + 1;
        tx_read_lock_position = tx_read_position;
        tx_read_lock_take = take;
        tx_read_on = 1'b0;
        return;
      end
      if (realign && idle && !take) begin
        tx_read_early_idle_match = 1'b1;
      end
      if (take && fill <= 0) begin
        tx_read_give_up("the FIFO ran empty");
        return;
      end

      // registers
      tx_read_primed = running && (tx_read_primed || fill >= TX_READ_START_FILL);
      if (!started) begin
        tx_read_position = 0;
        tx_read_slots = TX_READ_TRIM_SLOTS;
        tx_read_dipped = 1'b1;
      end else begin
        if (idle) begin
          if (tx_read_slots != 0) begin
            tx_read_slots--;
          end
          tx_read_dipped = fill <= TX_READ_TRIM_FILL;
        end else if (fill <= TX_READ_TRIM_FILL) begin
          tx_read_dipped = 1'b1;
        end
        if (realign) begin
          tx_read_position = take ? 2 : 1;
        end else begin
          tx_read_position = (tx_read_position == TX_READ_IDLE) ? 0 : tx_read_position + 1;
        end
      end
      tx_read_present = take;
      tx_read_present_word = tx_read_first_word + tx_read_count;
      if (take) begin
        tx_read_count++;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // clock edges seen by the lane agent

    function logic [200:0] hrx_drive();
      logic [199:0] word;
      if (tx_sending && hrx_gap_request == 0) begin
        word = host_word(host_next);
        hrx_driven = 1'b1;
        hrx_driven_index = host_next;
        host_next++;
        return {1'b1, word};
      end
      if (hrx_gap_request > 0) begin
        hrx_gap_request--;
      end
      hrx_driven = 1'b0;
      return {1'b0, random_word(lane, 9, hrx_cycles)};
    endfunction

    function void hrx_edge(input real time_ns);
      hrx_cycles++;
      if (hrx_driven) begin
        host_capture[hrx_driven_index % RING] = time_ns;
        host_capture_index[hrx_driven_index % RING] = hrx_driven_index;
      end
      if (tx_read_on) begin
        tx_read_hrx_edge(time_ns);
      end
      if (tx_state == TX_VALID) begin
        window_step(0, hrx_driven);
      end
    endfunction

    // ltx_data is judged from the first core reset on. The checks after a reset take the transmit
    // pipeline as flushed, which needs the reset to act for as many clk_core edges as the transmit
    // latency limit, so a shorter reset fails the bench.
    function void core_edge(input real time_ns, input bit reset_n);
      last_core_edge = time_ns;
      core_cycles++;
      if (!reset_n) begin
        core_reset_edges++;
      end else begin
        if (core_reset_edges > 0 && core_reset_edges < TX_LATENCY_LIMIT) begin
          bench_fail($sformatf("%s: rst_core_n low for %0d clk_core edges, fewer than the %0d of the transmit pipeline",
                               lane_text(), core_reset_edges, TX_LATENCY_LIMIT));
        end
        core_reset_edges = 0;
      end
      if (core_reset_edges >= RESET_ACTED_EDGES) begin
        core_judged = 1'b1;
      end
      if (tx_read_on) begin
        tx_read_core_edge(time_ns);
      end
    endfunction

    function void ltx_sample(input logic [199:0] levels);
      logic [199:0] bits;
      logic [199:0] unused_flags;
      logic previous_flag;
      if (!core_judged) begin
        return;
      end
      if ($isunknown(levels)) begin
        bench_fail($sformatf("%s TX: ltx_data unknown (%h)", lane_text(), levels));
        return;
      end
      previous_flag = 1'b0;
      tx_level_before = tx_previous_level;
      line_decode(levels, '0, tx_previous_level, previous_flag, bits, unused_flags);
      if (core_reset_edges >= RESET_ACTED_EDGES) begin
        if (levels != '0) begin
          bench_fail($sformatf("%s TX: ltx_data not zero during rst_core_n", lane_text()));
        end
        if (tx_state == TX_VALID) begin
          tx_end_stream();
        end
        tx_state = TX_RESET;
        tx_released_samples = 0;
        tx_run = 0;
        tx_run_reported = 1'b0;
        return;
      end
      case (tx_state)
        TX_RESET: tx_reset_word(bits, levels);
        TX_FILLER: tx_filler_word(bits, levels);
        TX_SWITCH: tx_switch_word(bits, levels);
        TX_VALID: tx_valid_word(bits, levels);
        default: tx_lost_word(bits, levels);
      endcase
      if (tx_state != TX_VALID && !(tx_state == TX_RESET && tx_released_samples <= 2)) begin
        tx_line_runs(levels);
      end
    endfunction

    function logic [299:0] lrx_drive();
      if (rx_sending) begin
        rx_driven_word = rx_source_word(rx_next);
        rx_driven_index = rx_next;
        rx_driven = 1'b1;
        rx_next++;
      end else begin
        rx_driven_word = '0;
        rx_driven = 1'b0;
      end
      return rx_driven_word;
    endfunction

    // the same for the receive pipeline behind the RX FIFO, with the receive latency limit
    function void lrx_edge(input real time_ns, input bit reset_n);
      if (!reset_n) begin
        lrx_reset_edges++;
      end else begin
        if (lrx_reset_edges > 0 && lrx_reset_edges < RX_LATENCY_LIMIT) begin
          bench_fail($sformatf("%s: rst_lrx_n low for %0d clk_lrx edges, fewer than the %0d of the receive pipeline",
                               lane_text(), lrx_reset_edges, RX_LATENCY_LIMIT));
        end
        lrx_reset_edges = 0;
      end
      if (rx_driven) begin
        rx_capture[rx_driven_index % RING] = time_ns;
        rx_capture_index[rx_driven_index % RING] = rx_driven_index;
        rx_model_capture(rx_driven_index, rx_driven_word);
      end
      if (rx_out_state == RX_ACTIVE) begin
        window_step(2, 1'b1);
      end
    endfunction

    function void htx_edge(input real time_ns, input bit reset_n);
      last_htx_edge = time_ns;
      if (!reset_n) begin
        htx_reset_edges++;
      end else begin
        htx_reset_edges = 0;
      end
      // htx_data and htx_valid are judged from the first htx reset on
      if (htx_reset_edges >= RESET_ACTED_EDGES) begin
        htx_judged = 1'b1;
      end
    endfunction

    function void htx_sample(input logic valid, input logic [199:0] data);
      if (!htx_judged) begin
        return;
      end
      if ($isunknown(valid) || $isunknown(data)) begin
        bench_fail($sformatf("%s RX: htx_valid %b or htx_data unknown", lane_text(), valid));
        return;
      end
      if (htx_reset_edges >= RESET_ACTED_EDGES && valid) begin
        bench_fail($sformatf("%s RX: htx_valid high during rst_htx_n", lane_text()));
      end
      if (!valid && data != '0) begin
        bench_fail($sformatf("%s RX: htx_data not zero while htx_valid is low", lane_text()));
      end
      case (rx_out_state)
        RX_IDLE: begin
          if (valid) begin
            if (rx_resync_expected && rx_stream_active) begin
              rx_resync(data);
            end else begin
              rx_start_stream(data);
            end
          end
        end
        default: begin
          if (valid) begin
            rx_compare(data);
            window_step(3, 1'b1);
          end else if (rx_drop_allowed()) begin
            rx_out_state = RX_IDLE;
            bench_note($sformatf("%s RX: htx_valid fell after %0d words", lane_text(), rx_out_next));
          end else begin
            bench_fail($sformatf("%s RX: htx_valid fell at word %0d", lane_text(), rx_out_next));
            rx_out_state = RX_IDLE;
            rx_stream_active = 1'b0;
            rx_expected_lock = LOCK_ANY;
          end
        end
      endcase
    endfunction

    // ---------------------------------------------------------------------------
    // set-up

    function void configure_clocks(input real core, input real ppm);
      core_period = core;
      hrx_period = core * 18.0 / 17.0;
      lrx_period = core / (1.0 + ppm * 1.0e-6);
      htx_period = lrx_period * 18.0 / 17.0;
    endfunction

    function void use_case(input int slot);
      case_slot = slot;
      case_base = slot * CASE_WORDS;
    endfunction

    function void configure_tx_file();
      tx_file_words = case_host_in_words[case_slot];
      tx_offset = case_tx_offset[case_slot];
      tx_seed = 100 + lane;
      tx_segments = 0;
      tx_reschedule(0, case_tx_first_marker[case_slot]);
    endfunction

    function void configure_tx_generated(input int first_marker, input int offset);
      tx_file_words = 0;
      tx_offset = offset;
      tx_seed = 100 + lane;
      tx_segments = 0;
      tx_reschedule(0, first_marker);
    endfunction

    function void configure_rx_file();
      longint complete;
      rx_mode = SOURCE_FILE;
      rx_offset = case_rx_offset[case_slot];
      rx_seed = 200 + lane;
      rx_zero_data = 1'b1;
      rx_origin = 100 * longint'(case_rx_lock_word[case_slot]) + case_rx_offset[case_slot];
      complete = (100 * longint'(case_line_in_words[case_slot]) - 72 - rx_origin) / 72;
      rx_junction = rx_origin + 72 * (complete + 1);
    endfunction

    function void configure_rx_generated(input int first_marker, input int offset);
      rx_mode = SOURCE_GENERATED;
      rx_offset = offset;
      rx_seed = 200 + lane;
      rx_zero_data = 1'b0;
      rx_origin = 100 * longint'(first_marker) + offset;
      rx_junction = 0;
    endfunction

    function void expect_first_locks();
      if (tx_file_words > 0) begin
        tx_expected_lock = case_tx_lock_word[case_slot];
      end else begin
        tx_expected_lock = tx_segment_first[0] + TX_MARKER_PERIOD * (tx_offset + 2);
      end
      if (rx_mode == SOURCE_FILE) begin
        rx_expected_lock = case_rx_lock_word[case_slot];
      end else begin
        rx_expected_lock = (rx_origin / 100) + RX_MARKER_PERIOD * (rx_offset + 2);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // line errors

    // first codeword of the line source that is safely in the future
    function longint rx_future_codeword(input int words_ahead);
      return (100 * (rx_next + words_ahead) - rx_origin) / 72 + 1;
    endfunction

    function longint rx_word_of_codeword(input longint codeword);
      return (rx_origin + 72 * codeword) / 100;
    endfunction

    function void inject(input longint codeword, input int kind, input int position, input int value);
      if (inject_count == INJECT_LIMIT) begin
        bench_fail($sformatf("%s: more line errors than the bench holds", lane_text()));
        return;
      end
      inject_epoch[inject_count] = rx_epoch;
      inject_codeword[inject_count] = codeword;
      inject_kind[inject_count] = kind;
      inject_position[inject_count] = position;
      inject_value[inject_count] = value;
      inject_count++;
    endfunction

    // one corrected codeword every few codewords, away from markers
    function void inject_single_errors(input longint first_codeword, input int count, input int spacing);
      longint codeword;
      codeword = first_codeword;
      for (int k = 0; k < count; k++) begin
        if (codeword % CODEWORDS_PER_MARKER == 0) begin
          codeword++;
        end
        inject(codeword, INJECT_BIT, (37 * k + lane * 11 + 5) % 144, 0);
        codeword = codeword + spacing;
      end
    endfunction

    function void clear_model_counts();
      model_corrected = 0;
      model_uncorrectable = 0;
    endfunction

    // ---------------------------------------------------------------------------
    // disturbances, called at the falling edge where they start

    // Markers go at the fourth and the fifth clk_hrx edge after the release, and every period after
    // the fifth. The lock comes two periods after the fifth only when the FIFO drops the word at the
    // fourth edge and takes the one at the fifth; otherwise it comes a period later.
    function void hrx_reset_begin(input int cycles);
      longint marker;
      marker = host_next + cycles + 3;
      tx_reschedule(host_next, marker - 1);
      tx_reschedule(marker, marker);
      tx_end_allowed = host_next - 16;
      tx_expected_lock = marker + 2 * TX_MARKER_PERIOD;
      bench_note($sformatf("%s rst_hrx_n asserted, markers at host words %0d and %0d meet the fourth and fifth edge",
                           lane_text(), marker - 1, marker));
    endfunction

    function void lrx_reset_begin(input int cycles);
      longint marker;
      marker = rx_next + cycles + 3;
      rx_pending_origin = 100 * marker + rx_offset;
      rx_stop_word = rx_next - 1;
      rx_drop_allowed_until = NEVER;
      rx_resync_expected = 1'b0;
      rx_expected_lock = marker + 2 * RX_MARKER_PERIOD;
      bench_note($sformatf("%s rst_lrx_n asserted, marker at line word %0d is sent in the fifth cycle after release",
                           lane_text(), marker));
      if (rx_bad_confirm_next) begin
        rx_bad_confirm(marker);
      end
    endfunction

    // The marker after the first match has four wrong bits in its group, so the confirm goes back to
    // search at the same offset, finds the next marker and locks two marker periods later.
    bit rx_bad_confirm_next;
    int rx_bad_confirm_bits [4] = '{7, 19, 31, 43};

    function void rx_bad_confirm(input longint marker);
      for (int b = 0; b < 4; b++) begin
        if (inject_count == INJECT_LIMIT) begin
          bench_fail($sformatf("%s: more line errors than the bench holds", lane_text()));
          return;
        end
        inject_epoch[inject_count] = rx_epoch + 1;
        inject_codeword[inject_count] = CODEWORDS_PER_MARKER;
        inject_kind[inject_count] = INJECT_BIT;
        inject_position[inject_count] = rx_bad_confirm_bits[b];
        inject_value[inject_count] = 0;
        inject_count++;
      end
      rx_expected_lock = marker + 4 * RX_MARKER_PERIOD;
      rx_bad_confirm_next = 1'b0;
      bench_note($sformatf("%s RX: confirm marker at line word %0d has four wrong bits (%0d, %0d, %0d, %0d)",
                           lane_text(), marker + RX_MARKER_PERIOD, rx_bad_confirm_bits[0], rx_bad_confirm_bits[1],
                           rx_bad_confirm_bits[2], rx_bad_confirm_bits[3]));
    endfunction

    function void lrx_reset_end();
      rx_stream_active = 1'b0;
      rx_history_count = 0;
      rx_old_valid = 1'b0;
    endfunction

    function void htx_reset_begin(input int cycles);
      rx_drop_allowed_until = now() + (cycles + 200) * htx_period;
      rx_resync_expected = 1'b1;
      bench_note($sformatf("%s rst_htx_n asserted", lane_text()));
    endfunction

    // core reset seen from the lane: the stream ends, the branches empty and the search starts again
    // at offset 0
    function void core_reset_begin(input int hrx_cycles_held);
      longint marker;
      marker = host_next + hrx_cycles_held + 64;
      tx_reschedule(host_next, marker);
      tx_end_allowed = host_next - 48;
      tx_expected_lock = marker + TX_MARKER_PERIOD * (tx_offset + 2);
    endfunction

    function void core_reset_end();
      if (tx_state == TX_VALID) begin
        bench_fail($sformatf("%s TX: valid stream went on through rst_core_n", lane_text()));
      end
      tx_history_count = 0;
      tx_old_valid = 1'b0;
      tx_candidate_low = 0;
      tx_candidates = 64'd1;
    endfunction

    // a host side disturbance from the next host word on; the search finds a marker words_ahead later
    function void tx_disturbed(input int words_ahead);
      longint marker;
      marker = host_next + words_ahead;
      tx_reschedule(host_next, marker);
      tx_end_allowed = host_next - 16;
      tx_expected_lock = marker + 2 * TX_MARKER_PERIOD;
    endfunction

    function void htx_disturbed(input int cycles);
      rx_drop_allowed_until = now() + (cycles + 200) * htx_period;
      rx_resync_expected = 1'b1;
    endfunction

    // TX markers: count bad ones from the next marker on; four or more drop the lock
    function void tx_bad_markers(input int count, input int next_marker_shift);
      longint first;
      longint last;
      first = tx_next_marker(host_next + 40);
      for (int k = 0; k < count; k++) begin
        tx_corrupted[tx_corrupted_count] = first + k * TX_MARKER_PERIOD;
        tx_corrupted_count++;
      end
      aligned_cache_clear();
      if (count >= 4) begin
        last = first + 3 * TX_MARKER_PERIOD;
        tx_end_allowed = last;
        tx_reschedule(last + 1, last + next_marker_shift);
        tx_expected_lock = last + next_marker_shift + 2 * TX_MARKER_PERIOD;
      end
      bench_note($sformatf("%s TX: %0d bad markers from host word %0d", lane_text(), count, first));
    endfunction

    // After four bad markers, the relock's first match is followed by a bad confirm marker: the
    // search starts again at the same offset, finds the marker after it and locks two periods on.
    function void tx_bad_confirm(input int next_marker_shift);
      longint first;
      longint match;
      first = tx_next_marker(host_next + 40);
      tx_bad_markers(4, next_marker_shift);
      match = first + 3 * TX_MARKER_PERIOD + next_marker_shift;
      tx_corrupted[tx_corrupted_count] = match + TX_MARKER_PERIOD;
      tx_corrupted_count++;
      aligned_cache_clear();
      tx_expected_lock = match + 4 * TX_MARKER_PERIOD;
      bench_note($sformatf("%s TX: confirm marker at host word %0d is bad", lane_text(), match + TX_MARKER_PERIOD));
    endfunction

    // RX markers: the first bad one with some bits wrong (none: removed), the others removed; then
    // a good one with last_wrong_bits wrong
    function void rx_bad_markers(input int count, input int wrong_bits, input int last_wrong_bits,
                                 input int next_marker_shift);
      longint number;
      longint last_word;
      number = (rx_future_codeword(40) + CODEWORDS_PER_MARKER - 1) / CODEWORDS_PER_MARKER;
      for (int k = 0; k < count; k++) begin
        if (k > 0 || wrong_bits == 0) begin
          rx_removed[rx_removed_count] = (longint'(rx_epoch) << 32) + number + k;
          rx_removed_count++;
        end else begin
          for (int b = 0; b < wrong_bits; b++) begin
            inject((number + k) * CODEWORDS_PER_MARKER, INJECT_BIT, 3 + 11 * b, 0);
          end
        end
      end
      if (last_wrong_bits > 0) begin
        for (int b = 0; b < last_wrong_bits; b++) begin
          inject((number + count) * CODEWORDS_PER_MARKER, INJECT_BIT, 5 + 13 * b, 0);
        end
      end
      if (count >= 4) begin
        last_word = rx_word_of_codeword((number + 3) * CODEWORDS_PER_MARKER);
        rx_drop_allowed_from_word = last_word;
        rx_stop_word = last_word + next_marker_shift / 2;
        rx_resync_expected = 1'b0;
        rx_pending_origin = 100 * (last_word + next_marker_shift) + rx_offset;
        rx_expected_lock = last_word + next_marker_shift + 2 * RX_MARKER_PERIOD;
      end
      bench_note($sformatf("%s RX: %0d bad markers from line word %0d", lane_text(), count,
                           rx_word_of_codeword(number * CODEWORDS_PER_MARKER)));
    endfunction

    // lane enables
    function void tx_disabled();
      tx_end_allowed = host_next - 48;
      tx_may_end_unlocked = 1'b1;
    endfunction

    function void tx_enabled(input int words_ahead);
      longint marker;
      marker = host_next + words_ahead;
      tx_reschedule(host_next, marker);
      tx_expected_lock = marker + 2 * TX_MARKER_PERIOD;
      tx_may_end_unlocked = 1'b0;
    endfunction

    // words already on their way through the receive path still come out
    function void rx_disabled();
      rx_stop_word = rx_next + 32;
      rx_drop_allowed_until = NEVER;
      rx_resync_expected = 1'b0;
      rx_may_end_unlocked = 1'b1;
    endfunction

    function void rx_enabled(input int words_ahead);
      rx_enabled_at(rx_next + words_ahead);
    endfunction

    // the new stream starts with a marker at a given line word
    function void rx_enabled_at(input longint marker);
      rx_pending_origin = 100 * marker + rx_offset;
      rx_expected_lock = marker + 2 * RX_MARKER_PERIOD;
      rx_drop_allowed_until = 0.0;
      rx_may_end_unlocked = 1'b0;
    endfunction

    function bit tx_settled();
      return tx_state == TX_VALID && tx_expected_lock == LOCK_NONE;
    endfunction

    function bit rx_settled();
      return rx_out_state == RX_ACTIVE && rx_expected_lock == LOCK_NONE;
    endfunction

    // end of run: both directions locked and carrying checked data
    function void final_check();
      if (tx_expected_lock != LOCK_NONE && !tx_may_end_unlocked) begin
        bench_fail($sformatf("%s TX: expected lock at host word %0d never came", lane_text(), tx_expected_lock));
      end
      if (tx_state != TX_VALID && !tx_may_end_unlocked) begin
        bench_fail($sformatf("%s TX: not locked at the end of the run", lane_text()));
      end
      if (rx_expected_lock != LOCK_NONE && !rx_may_end_unlocked) begin
        bench_fail($sformatf("%s RX: expected lock at line word %0d never came", lane_text(), rx_expected_lock));
      end
      if (rx_out_state != RX_ACTIVE && !rx_may_end_unlocked) begin
        bench_fail($sformatf("%s RX: htx not carrying data at the end of the run", lane_text()));
      end
      if (rx_stream_active && rx_stream_codewords > 0) begin
        decoded_codewords = decoded_codewords + rx_stream_codewords;
        decoder_lrx_cycles = decoder_lrx_cycles + longint'((rx_capture_time(rx_stream_last_word) -
                                                             rx_capture_time(rx_lock_word)) / lrx_period) + 1;
      end
    endfunction

  endclass

endpackage
