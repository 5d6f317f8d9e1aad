"""Bit-exact reference model of one emei-ifec lane."""

import random
from dataclasses import dataclass, field

# word and code sizes
WORD_BITS = 200
SYMBOLS = 100
WORD_MASK = (1 << WORD_BITS) - 1
FLAG_MASK = (1 << SYMBOLS) - 1
GROUP_BITS = 50
GROUPS = 4
GROUP_MASK = (1 << GROUP_BITS) - 1
MESSAGE_BITS = 136
PARITY_BITS = 8
CODEWORD_BITS = 144
CODEWORD_SYMBOLS = 72

# framing
AM_WORD = 0x411027c4d1c386bbc4cd613e30d8f16adf91b7584a2265b1f5
AM_GROUP = AM_WORD & GROUP_MASK
TX_MARKER_PERIOD = 544
RX_MARKER_PERIOD = 576
RX_MARKER_TOLERANCE = 3
LOCK_GOOD_MARKERS = 3
LOCK_BAD_MARKERS = 4
BRANCH_DELAYS = (0, 42, 84, 126)
DEINTERLEAVER_DELAYS = tuple(BRANCH_DELAYS[-1] - delay for delay in BRANCH_DELAYS)

# BCH(144,136)
BCH_GENERATOR = 0x11D
DEFAULT_FLAG_CANDIDATES = 4

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

# Gray map, indexed by the two-bit field (w >> 2i) & 3, whose bit 0 is the
# symbol's MSB because bit 2i is sent first
FIELD_TO_LEVEL = (0, 3, 1, 2)
LEVEL_TO_FIELD = (0, 2, 3, 1)


# parity-check columns and syndrome names
def power_of_x(exponent):
    value = 1
    for _ in range(exponent):
        value <<= 1
        if value & 0x100:
            value ^= BCH_GENERATOR
    return value


H_COLUMNS = tuple(power_of_x(CODEWORD_BITS - 1 - position) for position in range(CODEWORD_BITS))

SYNDROME_EXPONENT = {}
for _exponent in range(255):
    SYNDROME_EXPONENT[power_of_x(_exponent)] = _exponent


def named_position(syndrome):
    """Codeword bit that a syndrome names, or None when it names no valid one."""
    if syndrome == 0:
        return None
    exponent = SYNDROME_EXPONENT[syndrome]
    if exponent >= CODEWORD_BITS:
        return None
    return CODEWORD_BITS - 1 - exponent


def _byte_tables():
    tables = []
    for byte_index in range(CODEWORD_BITS // 8):
        table = [0] * 256
        for value in range(256):
            syndrome = 0
            for bit in range(8):
                if value >> bit & 1:
                    syndrome ^= H_COLUMNS[8 * byte_index + bit]
            table[value] = syndrome
        tables.append(table)
    return tables


SYNDROME_TABLES = _byte_tables()


def syndrome(codeword):
    value = 0
    for table in SYNDROME_TABLES:
        value ^= table[codeword & 0xFF]
        codeword >>= 8
    return value


def reverse_byte(value):
    return int(f"{value:08b}"[::-1], 2)


def encode_message(message):
    parity = syndrome(message)
    return message | reverse_byte(parity) << MESSAGE_BITS


@dataclass
class DecodeResult:
    codeword: int
    status: str
    flipped: tuple = ()


def decode_codeword(codeword, flags, flag_candidates=DEFAULT_FLAG_CANDIDATES):
    value = syndrome(codeword)
    if value == 0:
        return DecodeResult(codeword, CLEAN)

    # A named bit is taken alone only when it is flagged or nothing is flagged; an
    # unflagged name with flags present is most often a flagged two-bit error.
    position = named_position(value)
    if position is not None and (flags == 0 or flags >> position & 1):
        return DecodeResult(codeword ^ 1 << position, CORRECTED, (position,))

    candidates = []
    remaining = flags
    while remaining and len(candidates) < flag_candidates:
        lowest = (remaining & -remaining).bit_length() - 1
        candidates.append(lowest)
        remaining &= remaining - 1

    for candidate in candidates:
        position = named_position(value ^ H_COLUMNS[candidate])
        if position is None or position == candidate:
            continue
        if flags >> position & 1:
            corrected = codeword ^ 1 << candidate ^ 1 << position
            return DecodeResult(corrected, CORRECTED, (candidate, position))

    return DecodeResult(codeword, UNCORRECTABLE)


# gearboxes and branch delays
def regroup(words, width_in, width_out):
    """Cut a stream of width_in words into width_out words, dropping the tail."""
    mask = (1 << width_out) - 1
    buffer = 0
    count = 0
    result = []
    for word in words:
        buffer |= word << count
        count += width_in
        while count >= width_out:
            result.append(buffer & mask)
            buffer >>= width_out
            count -= width_out
    return result


class BranchDelay:
    """Four 50-bit branches whose delays count pushed words; empty entries read as zero."""

    def __init__(self, delays):
        self.delays = delays
        self.history = []

    def push(self, word):
        self.history.append(word)
        newest = len(self.history) - 1
        result = 0
        for group, delay in enumerate(self.delays):
            if newest - delay >= 0:
                group_mask = GROUP_MASK << GROUP_BITS * group
                result |= self.history[newest - delay] & group_mask
        return result


def spread_flags(symbol_flags):
    """Symbol flags (one bit per symbol) to bit flags (both bits of each symbol)."""
    result = 0
    symbol = 0
    while symbol_flags:
        if symbol_flags & 1:
            result |= 3 << 2 * symbol
        symbol_flags >>= 1
        symbol += 1
    return result


# Gray map and precoder
def precode(bit_words, state=0):
    level_words = []
    for word in bit_words:
        levels = 0
        for symbol in range(SYMBOLS):
            level = FIELD_TO_LEVEL[word >> 2 * symbol & 3]
            state = (level - state) & 3
            levels |= state << 2 * symbol
        level_words.append(levels)
    return level_words, state


# line filler
FILLER_SEED = (1 << 31) - 1
IDLE_LINE_WORD = int("10" * SYMBOLS, 2)


class Filler:
    """PRBS31 filler, x^31 + x^28 + 1, from all ones; bit 0 of a word is its first bit."""

    def __init__(self):
        self.state = FILLER_SEED

    def word(self):
        state = self.state
        value = 0
        for position in range(WORD_BITS):
            feedback = (state >> 30 ^ state >> 27) & 1
            state = (state << 1 | feedback) & FILLER_SEED
            value |= feedback << position
        self.state = state
        return value


def filler_words(count):
    generator = Filler()
    return [generator.word() for _ in range(count)]


def encode_stream(words):
    """Words entering the transmit gearbox after a restart, to line bit words."""
    messages = regroup(words, WORD_BITS, MESSAGE_BITS)
    return regroup([encode_message(message) for message in messages], CODEWORD_BITS, WORD_BITS)


def filler_line_words(count):
    needed = (count * WORD_BITS * MESSAGE_BITS) // (CODEWORD_BITS * WORD_BITS) + 3
    return encode_stream(filler_words(needed))[:count]


# stream switch: a stream restarted in cycle r sends its line word j in cycle r + 6 + j, the old
# stream's line words run up to r + 3 and r + 4 and r + 5 carry idle words
SWITCH_FIRST_WORD = 6
SWITCH_OLD_LAST = 3


def line_cycles(core_reset_end, switches, cycles):
    """Line bit words per clk_core cycle from the restart after a core reset.

    switches lists (restart cycle, line bit words) in order, the first at core_reset_end.
    Returns the bit words of cycles core_reset_end + 1 on, and None for the cycle of the restart
    itself, whose levels are the precoder's reset value."""
    words = [None]
    for cycle in range(core_reset_end + 1, core_reset_end + cycles):
        word = IDLE_LINE_WORD
        for index, (restart, stream) in enumerate(switches):
            following = switches[index + 1][0] if index + 1 < len(switches) else None
            last = following + SWITCH_OLD_LAST if following is not None else None
            if cycle >= restart + SWITCH_FIRST_WORD and (last is None or cycle <= last):
                word = stream[cycle - restart - SWITCH_FIRST_WORD]
        words.append(word)
    return words


def ltx_levels(core_reset_end, switches, cycles):
    """ltx_data levels of the same cycles, precoded on from zero after the core reset."""
    words = line_cycles(core_reset_end, switches, cycles)
    levels, _ = precode(words[1:])
    return [0] + levels


def ltx_after_core_reset(cycles):
    """ltx_data from the first cycle after a core reset while the filler runs."""
    return ltx_levels(0, [(0, filler_line_words(cycles))], cycles)


def predecode(level_words, flag_words=None, state=0, flag_state=0):
    """(1+D) decode and Gray demap over the received symbol stream, with the flag rule."""
    if flag_words is None:
        flag_words = [0] * len(level_words)
    bit_words = []
    decoded_flags = []
    for levels, flags in zip(level_words, flag_words):
        word = 0
        for symbol in range(SYMBOLS):
            received = levels >> 2 * symbol & 3
            word |= LEVEL_TO_FIELD[(received + state) & 3] << 2 * symbol
            state = received
        bit_words.append(word)
        decoded_flags.append((flags | flags << 1 | flag_state) & FLAG_MASK)
        flag_state = flags >> (SYMBOLS - 1) & 1
    return bit_words, decoded_flags


def aligned_word(words, index, offset, width_bits, unit_bits):
    shift = offset * unit_bits
    if shift == 0:
        return words[index]
    mask = (1 << width_bits) - 1
    return (words[index] >> shift | words[index + 1] << (width_bits - shift)) & mask


# marker lock
@dataclass
class LockSegment:
    first: int
    stop: int
    offset: int


def run_lock(word_count, aligned, matches, period):
    """Marker search, confirm and lock over aligned words; returns the valid segments."""
    segments = []
    offset = 0
    state = "search"
    searched = 0
    distance = 0
    good = 0
    bad = 0
    segment_first = 0
    index = 0
    while index < word_count and (offset == 0 or index + 1 < word_count):
        hit = matches(aligned(index, offset))

        if state == "search":
            if hit:
                state = "confirm"
                good = 1
                distance = 0
            else:
                searched += 1
                if searched == period:
                    offset = (offset + 1) % SYMBOLS
                    searched = 0

        elif state == "confirm":
            distance += 1
            if distance == period:
                distance = 0
                if hit:
                    good += 1
                    if good == LOCK_GOOD_MARKERS:
                        state = "locked"
                        bad = 0
                        segment_first = index
                else:
                    state = "search"
                    searched = 0

        else:
            distance += 1
            if distance == period:
                distance = 0
                if hit:
                    bad = 0
                else:
                    bad += 1
                    if bad == LOCK_BAD_MARKERS:
                        segments.append(LockSegment(segment_first, index, offset))
                        state = "search"
                        searched = 0

        index += 1

    if state == "locked":
        segments.append(LockSegment(segment_first, index, offset))
    return segments


# transmit
@dataclass
class TransmitResult:
    segments: list
    line_words: list = field(default_factory=list)
    valid_words: list = field(default_factory=list)


def transmit(host_words):
    """Host words from reset to line bit words of every valid segment."""

    def aligned(index, offset):
        return aligned_word(host_words, index, offset, WORD_BITS, 2)

    segments = run_lock(len(host_words), aligned, lambda word: word == AM_WORD, TX_MARKER_PERIOD)
    interleaver = BranchDelay(BRANCH_DELAYS)
    result = TransmitResult(segments)

    for segment in segments:
        valid = [aligned(index, segment.offset) for index in range(segment.first, segment.stop)]
        interleaved = [interleaver.push(word) for word in valid]
        messages = regroup(interleaved, WORD_BITS, MESSAGE_BITS)
        codewords = [encode_message(message) for message in messages]
        result.valid_words.append(valid)
        result.line_words.append(regroup(codewords, CODEWORD_BITS, WORD_BITS))

    return result


# receive
@dataclass
class ReceiveSegment:
    lock: LockSegment
    line_words: list
    line_flags: list
    results: list
    host_words: list
    corrected: int
    uncorrectable: int
    clean: int
    counts: list


def receive(level_words, flag_words=None, flag_candidates=DEFAULT_FLAG_CANDIDATES):
    """Received line levels and flags from reset to host words of every valid segment."""
    bit_words, symbol_flags = predecode(level_words, flag_words)

    def aligned(index, offset):
        return aligned_word(bit_words, index, offset, WORD_BITS, 2)

    def matches(word):
        return bin((word ^ AM_GROUP) & GROUP_MASK).count("1") <= RX_MARKER_TOLERANCE

    segments = run_lock(len(bit_words), aligned, matches, RX_MARKER_PERIOD)
    deinterleaver = BranchDelay(DEINTERLEAVER_DELAYS)
    received = []

    for segment in segments:
        span = range(segment.first, segment.stop)
        line_words = [aligned(index, segment.offset) for index in span]
        line_flags = [aligned_word(symbol_flags, index, segment.offset, SYMBOLS, 1) for index in span]
        codewords = regroup(line_words, WORD_BITS, CODEWORD_BITS)
        codeword_flags = regroup([spread_flags(flags) for flags in line_flags], WORD_BITS, CODEWORD_BITS)
        results = [decode_codeword(codeword, flags, flag_candidates)
                   for codeword, flags in zip(codewords, codeword_flags)]

        messages = [result.codeword & ((1 << MESSAGE_BITS) - 1) for result in results]
        host_words = [deinterleaver.push(word) for word in regroup(messages, MESSAGE_BITS, WORD_BITS)]

        counts = []
        corrected = 0
        uncorrectable = 0
        next_codeword = 0
        for line_index in range(len(line_words)):
            while (next_codeword < len(results)
                   and (CODEWORD_BITS * next_codeword + CODEWORD_BITS - 1) // WORD_BITS <= line_index):
                status = results[next_codeword].status
                corrected += status == CORRECTED
                uncorrectable += status == UNCORRECTABLE
                next_codeword += 1
            counts.append((corrected, uncorrectable))

        clean = sum(result.status == CLEAN for result in results)
        received.append(ReceiveSegment(segment, line_words, line_flags, results, host_words,
                                       corrected, uncorrectable, clean, counts))

    return received


# channel
class PamChannel:
    """PAM4 symbol errors on the received levels with DFE error propagation and flags.

    The figures follow "200G/lane PAM4: Error Profile Error Propagation and Error Correction
    Considerations, Part 2: Effects of precoding and Inner FEC code". The burst continuation
    of 0.75 is its correlated case (section "Precoding: Link with DER_0 of 1e-4, with
    correlated errors including skip level errors", DFE tap 1, a = 0.75), which gives bursts
    of 4 symbols on average. Errors in a burst alternate in sign, as DFE error propagation
    does, so the (1+D) decoder turns a burst of one-level errors into two single errors at
    its ends (section "Precoding: Error patterns with and without skip level errors").

    The document's error event rate DER_0 is 1e-4. We raise it to 8e-4 for the workload, a
    symbol error rate near 2e-3, between the optical targets of its section "Summary", so
    that a few thousand words see many corrected and several uncorrectable codewords. The
    document only says that skip level errors stay few even at DFE tap 1, so the 5% skip
    share is our choice, and so are both flag probabilities.
    """

    def __init__(self, seed, event_rate=8e-4, continuation=0.75, skip_share=0.05,
                 flag_on_error=0.9, false_flag_rate=1e-3):
        self.random = random.Random(seed)
        self.event_rate = event_rate
        self.continuation = continuation
        self.skip_share = skip_share
        self.flag_on_error = flag_on_error
        self.false_flag_rate = false_flag_rate
        self.errors = 0
        self.skips = 0
        self.bursts = 0
        self.symbols = 0

    def _error(self, level, sign):
        size = 2 if self.random.random() < self.skip_share else 1
        for magnitude in (size, 1):
            signs = (sign,) if sign else self.random.sample((1, -1), 2)
            for direction in signs:
                if 0 <= level + direction * magnitude <= 3:
                    return direction * magnitude
        return 0

    def apply(self, level_words, first_symbol=0):
        """Errors and flags on every symbol from first_symbol on; returns levels and flags."""
        result = []
        flags = []
        previous = 0
        for word_index, levels in enumerate(level_words):
            word = levels
            word_flags = 0
            for symbol in range(SYMBOLS):
                if word_index * SYMBOLS + symbol < first_symbol:
                    continue
                self.symbols += 1
                level = levels >> 2 * symbol & 3
                error = 0
                if previous and self.random.random() < self.continuation:
                    error = self._error(level, -1 if previous > 0 else 1)
                elif self.random.random() < self.event_rate:
                    error = self._error(level, 0)
                    self.bursts += error != 0

                if error:
                    self.errors += 1
                    self.skips += abs(error) == 2
                    word ^= (level ^ (level + error)) << 2 * symbol
                    if self.random.random() < self.flag_on_error:
                        word_flags |= 1 << symbol
                elif self.random.random() < self.false_flag_rate:
                    word_flags |= 1 << symbol
                previous = error
            result.append(word)
            flags.append(word_flags)
        return result, flags
