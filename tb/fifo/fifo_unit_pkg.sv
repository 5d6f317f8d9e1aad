// Crossing delays, synchronizer registry and stream checker of the FIFO unit test
package fifo_unit_pkg;

  localparam int POINTER_STATES = 24;
  localparam int ENTRIES = 12;
  localparam int START_FILL = 3;
  localparam real MAX_CROSSING_NS = 0.7;

  // fill trim after every start
  localparam int TRIM_SLOTS = 48;
  localparam int TX_TRIM_FILL = 3;
  localparam int RX_TRIM_FILL = 8;

  // delay modes of the pointer and ready bits on their way into the first synchronizer flop
  localparam int DELAY_NONE = 0;
  localparam int DELAY_MAX = 1;
  localparam int DELAY_RANDOM = 2;
  localparam int DELAY_FIXED = 3;

  int delay_mode = DELAY_RANDOM;
  int fail_count;
  int delay_seed = 1;
  int fail_limit = 30;

  function automatic void unit_fail(input string reason);
    fail_count++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime / 1ns);
    if (fail_count >= fail_limit) begin
      $error("%s", reason);
      $finish;
    end
  endfunction

  function automatic void unit_note(input string text);
    $display("[%0.3f ns] %s", $realtime / 1ns, text);
  endfunction

  function automatic string delay_name(input int mode);
    case (mode)
      DELAY_NONE: return "no delay";
      DELAY_MAX: return "700 ps";
      DELAY_RANDOM: return "0 to 700 ps a change";
      default: return "0 to 700 ps a bit";
    endcase
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // ---------------------------------------------------------------------------
  // synchronizers of the FIFOs, registered by the bench's model of ifec_sync

  localparam int SYNCS = 16;
  string sync_path [SYNCS];
  int sync_width [SYNCS];
  int sync_count;
  longint sync_edges [SYNCS];
  logic [4:0] sync_source [SYNCS];
  logic [4:0] sync_value [SYNCS];
  longint sync_changes [SYNCS];

  function automatic int register_sync(input string path, input int width);
    if (sync_count == SYNCS) begin
      unit_fail("more synchronizers than the bench holds");
      return 0;
    end
    sync_path[sync_count] = path;
    sync_width[sync_count] = width;
    sync_count++;
    return sync_count - 1;
  endfunction

  // Delay of one change of bit b of synchronizer id, in ns. DELAY_FIXED keeps one value for each
  // bit through the trial.
  function automatic real crossing_delay(input int id, input int bit_index);
    logic [63:0] draw;
    case (delay_mode)
      DELAY_NONE: return 0.0;
      DELAY_MAX: return MAX_CROSSING_NS;
      DELAY_FIXED: draw = mix64(64'(delay_seed * 1000 + id * 8 + bit_index));
      default: begin
        sync_changes[id]++;
        draw = mix64(64'(delay_seed) * 64'h1_0000_0000 + 64'(id * 8 + bit_index) * 64'h100_0000 + 64'(sync_changes[id]));
      end
    endcase
    return MAX_CROSSING_NS * real'(draw[31:0]) / 4294967295.0;
  endfunction

  // pointer state 0 to 23 from its 5-bit Gray code of the values 4 to 27
  function automatic int pointer_state(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int b = 3; b >= 0; b--) begin
      binary[b] = binary[b + 1] ^ gray[b];
    end
    return int'(binary) - 4;
  endfunction

  // The 5-bit synchronizer under a FIFO instance that has seen as many clock edges as the given
  // clock. The counts of the two clocks of a FIFO part after a few cycles, where their edge times
  // may still meet.
  function automatic int pointer_sync(input string fifo, input longint clock_edges);
    for (int id = 0; id < sync_count; id++) begin
      if (sync_width[id] == 5 && sync_edges[id] == clock_edges && sync_path[id].len() > fifo.len()) begin
        for (int k = 0; k + fifo.len() <= sync_path[id].len(); k++) begin
          if (sync_path[id].substr(k, k + fifo.len() - 1) == fifo) begin
            return id;
          end
        end
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // words carry their number number and a check pattern made from it

  function automatic logic [199:0] make_word(input int side, input longint number);
    logic [255:0] pattern;
    for (int part = 0; part < 4; part++) begin
      pattern[64 * part +: 64] = mix64(64'(number) ^ {side[7:0], part[7:0], 48'd0});
    end
    return {pattern[199:32], 32'(number)};
  endfunction

  function automatic longint word_sequence(input int side, input logic [199:0] word, input longint near);
    longint number;
    number = (near & ~longint'(32'hffff_ffff)) | longint'(word[31:0]);
    if (make_word(side, number) != word) begin
      return -1;
    end
    return number;
  endfunction

  // ---------------------------------------------------------------------------
  // one FIFO's stream: order, integrity and write-to-read time of every word

  class fifo_stream;

    localparam int RING = 4096;

    string name;
    int side;
    real read_period;
    real write_time [RING];
    bit dropped [RING];
    longint written;
    longint last_read = -1;
    bit streaming;
    bit flushed;
    real flush_time = -1.0;
    real start_time;
    int stream_words;
    longint stream_first;
    int skipped;
    bit measuring;
    real fewest_cycles = 1.0e9;
    real most_cycles;
    real trial_fewest;
    real trial_most;
    longint words_read;
    int restarts;
    int most_seen_fill;
    int trial_seen_fill;

    // Trim window of the current start. Idle cycles cut the time into periods, and a period whose
    // lowest fill stays above the threshold ends in a trim at the next idle cycle. The first idle
    // cycle of a window only begins the first period.
    bit window_armed;
    bit window_open;
    int window_slots;
    int window_trims;
    int period_low;
    bit period_judged;
    int trims;
    int windows;
    int most_trims;
    int most_low_after_trim;
    int trial_low_after_trim;
    int most_fill_after_trim;
    int trial_fill_after_trim;

    function void window_start();
      window_armed = 1'b0;
      window_open = 1'b1;
      window_slots = 0;
      window_trims = 0;
      period_low = 99;
      period_judged = 1'b0;
      windows++;
    endfunction

    // an idle cycle, before its own fill is counted: whether a trim is due, and whether the side
    // trimmed (for the read side, which the bench sees) or will trim (the bench's own prediction)
    function bit trim_due(input int threshold);
      return window_open && window_slots > 0 && period_low > threshold;
    endfunction

    function void idle_cycle(input int threshold, input bit trimmed);
      bit due;
      due = trim_due(threshold);
      if (window_open) begin
        if (trimmed != due) begin
          unit_fail($sformatf("%s: idle cycle %0d of the trim window after a period with lowest fill %0d %s", name,
                              window_slots + 1, period_low, trimmed ? "trimmed a word" : "trimmed no word"));
        end
        window_trims += int'(trimmed);
        trims += int'(trimmed);
        window_slots++;
        if (window_slots == TRIM_SLOTS) begin
          window_open = 1'b0;
          most_trims = (window_trims > most_trims) ? window_trims : most_trims;
        end
      end else begin
        if (trimmed) begin
          unit_fail($sformatf("%s: trim outside the window", name));
        end
        // the first whole period after the window must sit at or below the threshold
        if (measuring && !flushed && streaming && !period_judged && period_low < 99) begin
          if (period_low > threshold) begin
            unit_fail($sformatf("%s: lowest fill %0d in the period after the trim window, above %0d", name,
                                period_low, threshold));
          end
          period_judged = 1'b1;
        end
        if (measuring && !flushed && streaming && period_low < 99) begin
          most_low_after_trim = (period_low > most_low_after_trim) ? period_low : most_low_after_trim;
          trial_low_after_trim = (period_low > trial_low_after_trim) ? period_low : trial_low_after_trim;
        end
      end
      period_low = 99;
    endfunction

    // the fill of every cycle, idle cycles after idle_cycle
    function void cycle_fill(input int fill);
      period_low = (fill < period_low) ? fill : period_low;
      if (!window_open && measuring && !flushed && streaming) begin
        most_fill_after_trim = (fill > most_fill_after_trim) ? fill : most_fill_after_trim;
        trial_fill_after_trim = (fill > trial_fill_after_trim) ? fill : trial_fill_after_trim;
      end
    endfunction

    function new(input string stream_name, input int stream_side, input real period);
      name = stream_name;
      side = stream_side;
      read_period = period;
    endfunction

    function void trial_begin();
      trial_fewest = 1.0e9;
      trial_most = 0.0;
      trial_seen_fill = 0;
      trial_fill_after_trim = 0;
      trial_low_after_trim = 0;
    endfunction

    function logic [199:0] next_word();
      write_time[written % RING] = -1.0;
      dropped[written % RING] = 1'b0;
      written++;
      return make_word(side, written - 1);
    endfunction

    // A reset or an error: whatever was written up to now is gone once the read side stops. Until
    // then the words already on their way still come out in order.
    function void flush(input real time_ns, input string cause);
      flush_time = time_ns;
      flushed = 1'b1;
      unit_note($sformatf("%s: flush (%s)", name, cause));
    endfunction

    function void stop(input real time_ns);
      if (streaming) begin
        unit_note($sformatf("%s: read side stopped after %0d words", name, stream_words));
      end
      streaming = 1'b0;
    endfunction

    function void read(input logic [199:0] word, input real time_ns);
      longint number;
      real cycles;
      bit explained;
      number = word_sequence(side, word, last_read < 0 ? 0 : last_read);
      if (number < 0 || number >= written) begin
        unit_fail($sformatf("%s: word %h read at %0.3f ns was never written", name, word, time_ns));
        streaming = 1'b0;
        return;
      end
      if (!streaming) begin
        if (number <= last_read) begin
          unit_fail($sformatf("%s: restart with word %0d, not after the last word read (%0d)", name, number,
                              last_read));
        end
        if (write_time[number % RING] <= flush_time) begin
          unit_fail($sformatf("%s: restart with word %0d written at %0.3f ns, before the flush at %0.3f ns", name,
                              number, write_time[number % RING], flush_time));
        end
        streaming = 1'b1;
        flushed = 1'b0;
        stream_words = 0;
        stream_first = number;
        start_time = time_ns;
        restarts++;
      end else if (number != last_read + 1) begin
        // only words that the trim dropped may be missing
        explained = number > last_read + 1;
        for (longint missing = last_read + 1; missing < number && explained; missing++) begin
          explained = dropped[missing % RING];
        end
        if (!explained) begin
          unit_fail($sformatf("%s: word %0d read after word %0d", name, number, last_read));
        end
      end
      if (dropped[number % RING]) begin
        unit_fail($sformatf("%s: word %0d came out, but the fill trim had to drop it", name, number));
      end
      cycles = (time_ns - write_time[number % RING]) / read_period;
      if (cycles <= 0.0) begin
        unit_fail($sformatf("%s: word %0d read %0.3f ns after its write", name, number,
                            time_ns - write_time[number % RING]));
      end
      if (measuring) begin
        fewest_cycles = (cycles < fewest_cycles) ? cycles : fewest_cycles;
        most_cycles = (cycles > most_cycles) ? cycles : most_cycles;
        trial_fewest = (cycles < trial_fewest) ? cycles : trial_fewest;
        trial_most = (cycles > trial_most) ? cycles : trial_most;
      end
      last_read = number;
      stream_words++;
      words_read++;
    endfunction

    // judged only while the stream runs: a flush resets the pointers one side at a time
    function void seen_fill(input int fill);
      if (flushed || !streaming) begin
        return;
      end
      if (measuring && fill > ENTRIES - 1) begin
        unit_fail($sformatf("%s: write side sees %0d of %0d entries occupied", name, fill, ENTRIES));
      end
      if (measuring) begin
        most_seen_fill = (fill > most_seen_fill) ? fill : most_seen_fill;
        trial_seen_fill = (fill > trial_seen_fill) ? fill : trial_seen_fill;
      end
    endfunction

  endclass

endpackage
