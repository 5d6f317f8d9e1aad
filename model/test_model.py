#!/usr/bin/env python3
"""Self-test of the lane reference model."""

import random
import sys
import traceback

import ifec_model as model

GENERATOR = 0x11D
CODEWORD_BITS = 144
TESTS = []


def test(function):
    TESTS.append(function)
    return function


# independent GF(2) arithmetic
def polynomial_mod(value, divisor=GENERATOR):
    degree = divisor.bit_length() - 1
    while value.bit_length() > degree:
        value ^= divisor << (value.bit_length() - 1 - degree)
    return value


def column(position):
    return polynomial_mod(1 << (CODEWORD_BITS - 1 - position))


def polynomial_of(codeword):
    """Stream bit i is the coefficient of x^(143-i)."""
    value = 0
    for position in range(CODEWORD_BITS):
        if codeword >> position & 1:
            value |= 1 << (CODEWORD_BITS - 1 - position)
    return value


def reference_syndrome(codeword):
    return polynomial_mod(polynomial_of(codeword))


NAMED = {polynomial_mod(1 << exponent): CODEWORD_BITS - 1 - exponent for exponent in range(CODEWORD_BITS)}


def reference_position(syndrome):
    return NAMED.get(syndrome)


def reference_decode(codeword, flags, candidates):
    syndrome = reference_syndrome(codeword)
    if syndrome == 0:
        return codeword, "clean"
    position = reference_position(syndrome)
    if position is not None and (flags == 0 or flags >> position & 1):
        return codeword ^ 1 << position, "corrected"
    flagged = [bit for bit in range(CODEWORD_BITS) if flags >> bit & 1][:candidates]
    for candidate in flagged:
        position = reference_position(syndrome ^ column(candidate))
        if position is not None and position != candidate and flags >> position & 1:
            return codeword ^ 1 << candidate ^ 1 << position, "corrected"
    return codeword, "uncorrectable"


def random_codeword(rng):
    return independent_codeword(rng.getrandbits(136))


def independent_codeword(message):
    parity = polynomial_mod(polynomial_of(message))
    codeword = message
    for k in range(8):
        if parity >> (7 - k) & 1:
            codeword |= 1 << (136 + k)
    return codeword


def bits(*positions):
    value = 0
    for position in positions:
        value |= 1 << position
    return value


def check_decode(codeword, errors, flags, candidates, expected_status, expected_word):
    result = model.decode_codeword(codeword ^ errors, flags, candidates)
    assert result.status == expected_status, (result.status, expected_status)
    assert result.codeword == expected_word, "wrong bits after decode"


# BCH code
@test
def spec_columns():
    expected = {0: 0x54, 1: 0x2A, 135: 0x1D, 136: 0x80, 143: 0x01}
    for position, value in expected.items():
        assert column(position) == value
        assert model.H_COLUMNS[position] == value
    assert list(model.H_COLUMNS) == [column(position) for position in range(CODEWORD_BITS)]


@test
def encoder_multiple_of_generator():
    rng = random.Random(11)
    for _ in range(200):
        message = rng.getrandbits(136)
        codeword = model.encode_message(message)
        assert codeword & ((1 << 136) - 1) == message
        assert polynomial_mod(polynomial_of(codeword)) == 0
        assert codeword == independent_codeword(message)
    assert model.encode_message(0) == 0


@test
def every_single_bit_corrected():
    rng = random.Random(12)
    for _ in range(4):
        codeword = random_codeword(rng)
        for position in range(CODEWORD_BITS):
            check_decode(codeword, bits(position), 0, 4, "corrected", codeword)
            flags = rng.getrandbits(144) | bits(position)
            check_decode(codeword, bits(position), flags, 4, "corrected", codeword)


@test
def against_reference_decoder():
    rng = random.Random(13)
    for trial in range(3000):
        codeword = random_codeword(rng)
        candidates = 2 + trial % 5
        errors = 0
        for _ in range(rng.choice((0, 1, 2, 2, 2, 3, 4))):
            errors |= bits(rng.randrange(CODEWORD_BITS))
        flags = errors if rng.random() < 0.7 else 0
        for _ in range(rng.randrange(4)):
            start = rng.randrange(0, CODEWORD_BITS, 2)
            flags |= 0xF << start
        flags &= (1 << CODEWORD_BITS) - 1
        word, status = reference_decode(codeword ^ errors, flags, candidates)
        check_decode(codeword, errors, flags, candidates, status, word)


# flagged retries
@test
def r1_pair_corrected_exactly():
    # 95 and 97 give a syndrome that names the unflagged bit 47, so the retries
    # run and find the flagged pair.
    codeword = random_codeword(random.Random(14))
    syndrome = column(95) ^ column(97)
    assert reference_position(syndrome) == 47
    check_decode(codeword, bits(95, 97), 0xF << 94, 4, "corrected", codeword)
    check_decode(codeword, bits(47), 0, 4, "corrected", codeword)


def hazard_pairs():
    """One-level pairs whose syndrome names no bit, and whose first retry names an unflagged bit."""
    found = []
    for symbol in range(71):
        for first in (2 * symbol, 2 * symbol + 1):
            for second in (2 * symbol + 2, 2 * symbol + 3):
                syndrome = column(first) ^ column(second)
                if reference_position(syndrome) is not None:
                    continue
                wrong = reference_position(syndrome ^ column(2 * symbol))
                if first != 2 * symbol and wrong is not None:
                    found.append((2 * symbol, first, second, wrong))
    return found


@test
def retry_naming_unflagged_bit_rejected():
    pairs = hazard_pairs()
    assert pairs, "no pair exercises the retry rule"
    codeword = random_codeword(random.Random(15))
    for start, first, second, wrong in pairs:
        assert not (0xF << start) >> wrong & 1
        for candidates in range(2, 7):
            check_decode(codeword, bits(first, second), 0xF << start, candidates, "corrected", codeword)

        # With only the retry bit and the first error flagged, both retries name an
        # unflagged bit and must be refused.
        flags = bits(start, first)
        check_decode(codeword, bits(first, second), flags, 6, "uncorrectable", codeword ^ bits(first, second))


@test
def every_adjacent_flagged_pair():
    codeword = random_codeword(random.Random(16))
    exact = 0
    single_step = 0
    for symbol in range(71):
        flags = 0xF << 2 * symbol
        for first in (2 * symbol, 2 * symbol + 1):
            for second in (2 * symbol + 2, 2 * symbol + 3):
                named = reference_position(column(first) ^ column(second))
                for candidates in (2, 4, 6):
                    check_decode(codeword, bits(first, second), flags, candidates,
                                 "corrected", codeword)
                exact += named is None
                single_step += named is not None
    assert exact + single_step == 284
    print(f"  adjacent pairs: all corrected; {single_step} of them name an unflagged bit first")


@test
def flagged_bit_counts():
    codeword = random_codeword(random.Random(17))
    first, second = next((a, b) for a in range(100, 140) for b in range(a + 1, 144)
                         if reference_position(column(a) ^ column(b)) is None)
    errors = bits(first, second)
    syndrome = column(first) ^ column(second)
    for candidates in range(2, 7):
        for count in range(candidates + 3):
            # false flags ahead of the pair, chosen so that no false retry is accepted
            if count < 2:
                flags = bits(first) if count == 1 else 0
                expected = "uncorrectable"
            else:
                flags = bits(first, second)
                named = set()
                position = 0
                while bin(flags).count("1") < count:
                    target = reference_position(syndrome ^ column(position))
                    if (target is None or not flags >> target & 1) and position not in named:
                        flags |= bits(position)
                        named.add(target)
                    position += 1
                expected = "corrected" if count - 2 < candidates else "uncorrectable"
            word = codeword if expected == "corrected" else codeword ^ errors
            check_decode(codeword, errors, flags, candidates, expected, word)


# transmit and receive
@test
def gray_map_and_precoder():
    # symbol fields (MSB, LSB) 00, 01, 11, 10 must give levels 0, 1, 2, 3
    word = 0
    for symbol, (msb, lsb) in enumerate(((0, 0), (0, 1), (1, 1), (1, 0))):
        word |= msb << 2 * symbol | lsb << (2 * symbol + 1)
    levels, state = model.precode([word])
    sent = [levels[0] >> 2 * symbol & 3 for symbol in range(4)]
    expected = []
    previous = 0
    for level in (0, 1, 2, 3):
        previous = (level - previous) % 4
        expected.append(previous)
    assert sent == expected, sent


@test
def precoder_and_decoder_inverse():
    rng = random.Random(18)
    words = [rng.getrandbits(200) for _ in range(50)]
    levels, _ = model.precode(words)
    decoded, flags = model.predecode(levels)
    assert decoded == words
    assert flags == [0] * 50

    # a one-level error gives one bit error in each of two symbols
    hit = levels[:]
    level = hit[3] >> 20 & 3
    hit[3] ^= (level ^ (level + 1 if level < 3 else level - 1)) << 20
    flagged = [0] * 50
    flagged[3] = 1 << 10
    decoded, flags = model.predecode(hit, flagged)
    difference = decoded[3] ^ words[3]
    assert difference >> 20 & 0b11 and difference >> 22 & 0b11
    assert bin(difference).count("1") == 2
    assert flags[3] == 0b11 << 10

    # the flag of the last symbol of a word flags symbol 0 of the next word
    flagged = [0] * 50
    flagged[5] = 1 << 99
    _, flags = model.predecode(levels, flagged)
    assert flags[5] == 1 << 99 and flags[6] == 1


def host_stream(rng, count, first_marker, offset):
    aligned = [rng.getrandbits(200) for _ in range(count)]
    for index in range(first_marker, count, 544):
        aligned[index] = model.AM_WORD
    previous = rng.getrandbits(200)
    stream = []
    for word in aligned:
        stream.append((word << 2 * offset | previous >> (200 - 2 * offset)) & model.WORD_MASK if offset else word)
        previous = word
    return aligned, stream


def expected_host_out(valid, first, index):
    word = 0
    for group, delay in enumerate((0, 42, 84, 126)):
        source = first + index - 126
        if index >= 126 - delay and source >= 0:
            word |= valid[source] & (((1 << 50) - 1) << 50 * group)
    return word


@test
def datapath_delay_is_126_words():
    rng = random.Random(19)
    valid = [rng.getrandbits(200) for _ in range(700)]
    interleaver = model.BranchDelay(model.BRANCH_DELAYS)
    messages = model.regroup([interleaver.push(word) for word in valid], 200, 136)
    line = model.regroup([model.encode_message(message) for message in messages], 144, 200)
    levels, _ = model.precode(line)
    decoded, _ = model.predecode(levels)
    codewords = model.regroup(decoded, 200, 144)
    results = [model.decode_codeword(codeword, 0) for codeword in codewords]
    deinterleaver = model.BranchDelay(model.DEINTERLEAVER_DELAYS)
    host = [deinterleaver.push(word) for word in
            model.regroup([result.codeword & ((1 << 136) - 1) for result in results], 136, 200)]
    assert len(host) >= 690
    for index, word in enumerate(host):
        assert word == (valid[index - 126] if index >= 126 else 0), index


@test
def transmit_then_receive():
    rng = random.Random(20)
    for tx_offset, rx_offset in ((0, 0), (1, 2)):
        count = 7 + 544 * (4 + tx_offset + rx_offset) + 400
        aligned, stream = host_stream(rng, count, 7, tx_offset)
        transmitted = model.transmit(stream)
        segment = transmitted.segments[0]
        assert (segment.first, segment.offset) == (7 + 544 * (2 + tx_offset), tx_offset)
        assert transmitted.valid_words[0][0] == model.AM_WORD
        line = transmitted.line_words[0]
        assert line[0] & ((1 << 50) - 1) == model.AM_GROUP

        # receive delayed by rx_offset symbols after 9 zero words
        bit_words = [0] * 9 + line
        delayed = []
        previous = 0
        for word in bit_words:
            delayed.append((word << 2 * rx_offset | previous >> (200 - 2 * rx_offset)) & model.WORD_MASK)
            previous = word
        levels, _ = model.precode(delayed)
        received = model.receive(levels)
        assert len(received) == 1
        assert received[0].lock.first == 9 + 576 * (2 + rx_offset)
        assert received[0].lock.offset == rx_offset
        host = received[0].host_words
        assert len(host) > 200
        first = 544 * (2 + rx_offset)
        for index, word in enumerate(host):
            assert word == expected_host_out(aligned[segment.first:], first, index), index


@test
def lock_tolerance_and_loss():
    rng = random.Random(21)
    _, stream = host_stream(rng, 2200, 3, 0)
    stream[3 + 544] ^= 1
    segment = model.transmit(stream).segments[0]
    assert segment.first == 3 + 544 * 4

    # three bits off is a match, four is not
    line = [rng.getrandbits(200) for _ in range(576 * 8 + 10)]
    for index in range(0, len(line), 576):
        line[index] = line[index] & ~((1 << 50) - 1) | model.AM_GROUP
    line[576] ^= 0b111
    levels, _ = model.precode(line)
    assert model.receive(levels)[0].lock.first == 1152
    line[1152] ^= 0b1111 << 10
    levels, _ = model.precode(line)
    assert model.receive(levels)[0].lock.first == 576 * 5
    line[1152] ^= 0b1111 << 10

    # four bad markers in a row drop the lock
    for index in range(576 * 3, 576 * 7, 576):
        line[index] ^= 0xF
    levels, _ = model.precode(line)
    segment = model.receive(levels)[0].lock
    assert (segment.first, segment.stop) == (1152, 576 * 6), (segment.first, segment.stop)


@test
def fifo_gray_code():
    states = [(count + 4) ^ (count + 4) >> 1 for count in range(24)]
    assert len(set(states)) == 24 and max(states) < 32
    for index in range(24):
        step = states[index] ^ states[(index + 1) % 24]
        assert step and step & (step - 1) == 0, index


# line filler and stream switch
SPEC_FILLER_WORDS = (
    0x7003f03f00070070000fff00001c7000003f00000070000000,
    0x3f70070f8f000fe370001c4f00003f70000070ffffff01c71c,
    0x6c700fff3f001c7070003f00ffff8ffe38e371c4ec4f03f7,
)


def reference_filler_bits(count):
    """s(n) = s(n-31) XOR s(n-28), with the 31 bits before the first all ones."""
    history = [1] * 31
    for _ in range(count):
        history.append(history[-31] ^ history[-28])
    return history[31:]


@test
def filler_words_of_the_specification():
    words = model.filler_words(40)
    assert tuple(words[:3]) == SPEC_FILLER_WORDS, [hex(word) for word in words[:3]]
    stream = reference_filler_bits(200 * 40)
    for index, word in enumerate(words):
        expected = sum(bit << position for position, bit in enumerate(stream[200 * index:200 * index + 200]))
        assert word == expected, index


@test
def filler_segments_repeat():
    generator = model.Filler()
    first = [generator.word() for _ in range(5)]
    assert model.filler_words(5) == first
    assert generator.state != model.FILLER_SEED


@test
def filler_line_is_encoded_stream():
    line = model.filler_line_words(60)
    codewords = model.regroup(line, 200, 144)
    assert all(polynomial_mod(polynomial_of(codeword)) == 0 for codeword in codewords)
    messages = [codeword & ((1 << 136) - 1) for codeword in codewords]
    assert model.regroup(messages, 136, 200) == model.filler_words(len(messages) * 136 // 200)


@test
def filler_carries_no_marker():
    # no symbol offset of the first 3,000 filler line words comes within three bits of the marker
    # group, and the receive lock searching an after-reset line never locks
    line = model.filler_line_words(3000)
    mask = (1 << 50) - 1
    closest = 50
    for index in range(len(line) - 1):
        pair = line[index] | line[index + 1] << 200
        for offset in range(100):
            closest = min(closest, bin((pair >> 2 * offset ^ model.AM_GROUP) & mask).count("1"))
    assert closest > model.RX_MARKER_TOLERANCE, closest
    assert model.receive(model.ltx_after_core_reset(2400)[1:]) == []
    print(f"  closest 50-bit window of the filler to the marker group: {closest} bits")


@test
def line_after_core_reset():
    levels = model.ltx_after_core_reset(40)
    assert levels[0] == 0
    # idle words alternate between levels 1 and 0 from the precoder's reset state
    for cycle in range(1, 6):
        assert levels[cycle] == int("0001" * 50, 2), hex(levels[cycle])
    decoded, _ = model.predecode(levels[1:])
    assert decoded[:5] == [model.IDLE_LINE_WORD] * 5
    assert decoded[5:] == model.filler_line_words(34)


@test
def idle_word_keeps_transitions():
    for state in range(4):
        levels, _ = model.precode([model.IDLE_LINE_WORD], state)
        symbols = [levels[0] >> 2 * symbol & 3 for symbol in range(100)]
        assert all(symbols[k] != symbols[k + 1] for k in range(99))
        assert all(abs(symbols[k] - symbols[k + 1]) == 1 for k in range(99)), state


@test
def filler_holds_no_level_for_long():
    levels = model.ltx_after_core_reset(3000)[1:]
    longest = 0
    run = 0
    previous = None
    for word in levels:
        for symbol in range(100):
            level = word >> 2 * symbol & 3
            run = run + 1 if level == previous else 1
            previous = level
            longest = max(longest, run)
    assert longest <= 16, longest
    print(f"  longest run of one level after a core reset: {longest} symbols")


@test
def stream_switch_cycles():
    # tx_lock first low in cycle 1000: filler restarts in 1001, the valid stream's words leave up to
    # 1004, idle words in 1005 and 1006, filler line word 0 in 1007
    valid = [0x1000 + index for index in range(2000)]
    filler = model.filler_line_words(40)
    words = model.line_cycles(0, [(0, filler), (30, valid), (1001, filler)], 1010)
    assert words[0] is None
    assert words[1:6] == [model.IDLE_LINE_WORD] * 5
    assert words[6:34] == filler[:28]
    assert words[34:36] == [model.IDLE_LINE_WORD] * 2
    assert words[36] == valid[0] and words[1004] == valid[1004 - 36]
    assert words[1005:1007] == [model.IDLE_LINE_WORD] * 2
    assert words[1007:1010] == filler[:3]

    # the precoder runs on through every switch
    levels = model.ltx_levels(0, [(0, filler), (30, valid), (1001, filler)], 1010)
    continuous, _ = model.precode(words[1:])
    assert levels[1:] == continuous


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print(f"PASS {function.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
