#!/usr/bin/env python3
"""Write the testbench's input and expected files under tests/cases/."""

import argparse
import random
import re
import sys
from pathlib import Path

import ifec_model as model

REPOSITORY = Path(__file__).resolve().parent.parent


def read_flag_candidates(package):
    text = Path(package).read_text()
    found = re.search(r"localparam\s+int\s+FLAG_CANDIDATES\s*=\s*(\d+)\s*;", text)
    if not found:
        sys.exit(f"make_cases: no FLAG_CANDIDATES in {package}")
    return int(found.group(1))


# streams
def random_words(rng, count):
    words = []
    while len(words) < count:
        word = rng.getrandbits(model.WORD_BITS)
        # Drop words whose group 0 is the marker's, so that no data word can pass for
        # a marker on either side.
        if (word ^ model.AM_WORD) & model.GROUP_MASK:
            words.append(word)
    return words


def delay_symbols(words, offset, fill=0):
    """Delay a word stream by offset symbols, with fill ahead of it."""
    if offset == 0:
        return list(words)
    shift = 2 * offset
    result = []
    previous = fill
    for word in words:
        result.append((word << shift | previous >> (model.WORD_BITS - shift)) & model.WORD_MASK)
        previous = word
    return result


def host_stream(rng, count, first_marker, offset):
    aligned = random_words(rng, count)
    for index in range(first_marker, count, model.TX_MARKER_PERIOD):
        aligned[index] = model.AM_WORD
    return delay_symbols(aligned, offset, rng.getrandbits(model.WORD_BITS))


def far_end_prefix(first_marker):
    """What a far-end transmitter sends from its core reset until its valid line word 0.

    The cycle after the reset carries zero levels, then five idle words and filler, and the
    switch to the valid stream two more idle words."""
    filler = first_marker - 8
    assert filler >= 0, "the first marker comes at line word 8 at the earliest"
    restart = 1 + 5 + filler - model.SWITCH_OLD_LAST - 1
    words = model.line_cycles(0, [(0, model.filler_line_words(filler)), (restart, [])], first_marker)
    return [0] + words[1:]


def line_bit_stream(rng, count, first_marker, offset):
    """Decoded-domain line bits from reset: a far end's idle and filler words, then its valid line stream."""
    needed = count - first_marker + 1
    host_count = 2 * model.TX_MARKER_PERIOD + needed * 17 // 18 + 40
    host_words = host_stream(rng, host_count, 0, 0)
    transmitted = model.transmit(host_words)
    line_words = transmitted.line_words[0]
    assert len(line_words) >= needed
    bits = far_end_prefix(first_marker) + line_words
    return delay_symbols(bits, offset)[:count]


# the far end switches from filler to its valid stream in time for this line word
RX_FIRST_MARKER = 40
FILLER_CASE_WORDS = 1200

# directed decoder codewords
FLAG_CANDIDATES = model.DEFAULT_FLAG_CANDIDATES
DIRECTED_START = 8
DIRECTED_SPACING = 3


def decoded_flags(flag_symbols):
    """Codeword bit flags from flagged received symbols: each flags its own and the next symbol."""
    flags = 0
    for symbol in flag_symbols:
        for decoded in (symbol, symbol + 1):
            if 0 <= decoded < model.CODEWORD_SYMBOLS:
                flags |= 3 << 2 * decoded
    return flags


class Directed:
    """One directed codeword: error bits and flagged received symbols, both codeword-local.

    Flag symbol -1 is the last symbol of the codeword before, and error bits from 144 on
    fall into the codeword after. Both neighbours are left clean for that.
    """

    def __init__(self, section, label, errors, flag_symbols, intended=None):
        self.section = section
        self.label = label
        self.errors = tuple(errors)
        self.flag_symbols = tuple(flag_symbols)
        self.flags = decoded_flags(flag_symbols)
        pattern = sum(1 << bit for bit in self.errors if bit < model.CODEWORD_BITS)
        result = model.decode_codeword(pattern, self.flags, FLAG_CANDIDATES)
        if result.status == model.CORRECTED and result.codeword:
            self.outcome = "miscorrected"
        else:
            self.outcome = result.status
        self.flipped = result.flipped
        if intended:
            assert self.outcome == intended, (label, self.outcome, intended)


def pair_is_retried(first, second):
    return model.named_position(model.H_COLUMNS[first] ^ model.H_COLUMNS[second]) is None


def flagged_bits(flag_symbols):
    flags = decoded_flags(flag_symbols)
    return [bit for bit in range(model.CODEWORD_BITS) if flags >> bit & 1]


def flag_count_sweep():
    entries = []
    for count in range(FLAG_CANDIDATES + 2):
        if count == 0:
            symbols = []
        elif count == 1:
            symbols = [-1]
        else:
            symbols = list(range(2, count + 1))
        section = f"{count} flagged symbol" + ("" if count == 1 else "s")
        entries.append(Directed(section, "no error", [], symbols, "clean"))
        lone_error = "corrected" if count == 0 else "uncorrectable"
        entries.append(Directed(section, "one unflagged error", [141], symbols, lone_error))
        if count == 0:
            pair = next((20, second) for second in range(21, 144) if pair_is_retried(20, second))
            entries.append(Directed(section, "unflagged pair", pair, symbols, "uncorrectable"))
            continue

        # pair on the last flagged symbol, a candidate only while within the first N flags
        bits = flagged_bits(symbols)
        intended = "corrected" if len(bits) - 2 < FLAG_CANDIDATES else "uncorrectable"
        entries.append(Directed(section, "pair in last flagged symbol", bits[-2:], symbols, intended))

        # pairs at the end of the candidate window, found by moving the flagged run
        if len(bits) > FLAG_CANDIDATES:
            for index, intended in ((FLAG_CANDIDATES - 1, "corrected"), (FLAG_CANDIDATES, "uncorrectable")):
                if index + 1 >= len(bits):
                    continue
                for start in range(0, model.CODEWORD_SYMBOLS - count):
                    moved = [symbol + start for symbol in symbols]
                    bits = flagged_bits(moved)
                    if pair_is_retried(bits[index], bits[index + 1]):
                        label = f"pair at flagged bits {index} and {index + 1}"
                        entries.append(Directed(section, label, bits[index:index + 2], moved, intended))
                        break
    return entries


def single_bit_errors():
    return [Directed("single-bit errors", f"bit {bit}", [bit], [], "corrected")
            for bit in range(model.CODEWORD_BITS)]


def adjacent_pairs():
    entries = []
    for symbol in range(model.CODEWORD_SYMBOLS - 1):
        for first in (2 * symbol, 2 * symbol + 1):
            for second in (2 * symbol + 2, 2 * symbol + 3):
                intended = "corrected"
                label = f"bits {first} and {second}"
                entries.append(Directed("adjacent flagged pairs", label, [first, second], [symbol], intended))
    entries.append(Directed("adjacent flagged pairs", "bits 143 and next 0", [143, 144], [71], "corrected"))
    entries.append(Directed("adjacent flagged pairs", "bits 142 and next 1", [142, 145], [71], "corrected"))
    return entries


def retry_rule():
    section = "retry acceptance"
    entries = [Directed(section, "bits 95 and 97, flags 94 to 97", [95, 97], [47], "corrected")]
    for symbol in range(1, model.CODEWORD_SYMBOLS - 1):
        first = 2 * symbol + 1
        for second in (2 * symbol + 2, 2 * symbol + 3):
            wrong = model.named_position(model.H_COLUMNS[first] ^ model.H_COLUMNS[second]
                                         ^ model.H_COLUMNS[2 * symbol])
            if not pair_is_retried(first, second) or wrong is None:
                continue
            label = f"bits {first} and {second}, retry at {2 * symbol} names unflagged {wrong}"
            entries.append(Directed(section, label, [first, second], [symbol], "corrected"))
            entry = Directed(section, label + ", partner unflagged", [first, second], [symbol - 1])
            if entry.outcome == "uncorrectable":
                entries.append(entry)

    # an earlier candidate whose retry names a flagged bit wins over the true pair
    for symbol in range(1, model.CODEWORD_SYMBOLS - 2):
        entry = Directed(section, f"bits {2 * symbol} and {2 * symbol + 2}, flags 0, 1 and run at {2 * symbol}",
                         [2 * symbol, 2 * symbol + 2], [-1, symbol])
        if entry.outcome == "miscorrected":
            entries.append(entry)
            break
    return entries


def uncorrectable_patterns():
    section = "uncorrectable"
    entries = []
    rng = random.Random(77)
    while len(entries) < 6:
        errors = rng.sample(range(model.CODEWORD_BITS), 2 + len(entries) % 2)
        entry = Directed(section, f"{len(errors)} unflagged errors", sorted(errors), [])
        if entry.outcome == "uncorrectable":
            entries.append(entry)
    for symbol in range(model.CODEWORD_SYMBOLS - 1):
        entry = Directed(section, f"skip-level pair at symbols {symbol} and {symbol + 1}",
                         range(2 * symbol, 2 * symbol + 4), [symbol])
        if entry.outcome == "uncorrectable":
            entries.append(entry)
        if len(entries) == 10:
            break
    for symbol in range(0, 60, 7):
        entry = Directed(section, f"two flagged pairs at symbols {symbol} and {symbol + 9}",
                         [2 * symbol + 1, 2 * symbol + 3, 2 * symbol + 18, 2 * symbol + 20],
                         [symbol, symbol + 9])
        if entry.outcome == "uncorrectable":
            entries.append(entry)
    return entries


def directed_entries():
    return flag_count_sweep() + single_bit_errors() + adjacent_pairs() + retry_rule() + uncorrectable_patterns()


def apply_directed(entries):
    def inject(line_bits, rx_lock, rx_offset):
        line_bits = list(line_bits)
        flags = [0] * len(line_bits)
        for number, entry in enumerate(entries):
            codeword = DIRECTED_START + DIRECTED_SPACING * number
            first_bit = model.WORD_BITS * rx_lock + model.CODEWORD_BITS * codeword + 2 * rx_offset
            for bit in entry.errors:
                word, position = divmod(first_bit + bit, model.WORD_BITS)
                line_bits[word] ^= 1 << position
            for symbol in entry.flag_symbols:
                word, position = divmod(first_bit // 2 + symbol, model.SYMBOLS)
                flags[word] |= 1 << position
        return line_bits, flags
    return inject


def check_directed(entries, segment):
    for number, entry in enumerate(entries):
        codeword = DIRECTED_START + DIRECTED_SPACING * number
        result = segment.results[codeword]
        status = model.CORRECTED if entry.outcome == "miscorrected" else entry.outcome
        assert result.status == status, (codeword, entry.label, result.status)
        assert result.flipped == entry.flipped, (codeword, entry.label)
        if entry.errors and max(entry.errors) >= model.CODEWORD_BITS:
            assert segment.results[codeword + 1].status == model.CORRECTED


def write_directed(path, entries):
    with open(path, "w") as stream:
        stream.write("codeword line_word outcome flipped section: label\n")
        for number, entry in enumerate(entries):
            codeword = DIRECTED_START + DIRECTED_SPACING * number
            line_word = (model.CODEWORD_BITS * codeword + model.CODEWORD_BITS - 1) // model.WORD_BITS
            flipped = ",".join(str(bit) for bit in entry.flipped) or "-"
            stream.write(f"{codeword} {line_word} {entry.outcome} {flipped} {entry.section}: {entry.label}\n")


# file output
def write_hex(path, words, digits):
    with open(path, "w") as stream:
        for word in words:
            stream.write(f"{word:0{digits}x}\n")


def write_case(directory, files, meta):
    directory.mkdir(parents=True, exist_ok=True)
    for name, (words, digits) in files.items():
        write_hex(directory / name, words, digits)
    with open(directory / "counts.hex", "w") as stream:
        for corrected, uncorrectable in meta.pop("counts"):
            stream.write(f"{corrected:08x} {uncorrectable:08x}\n")
    with open(directory / "meta.txt", "w") as stream:
        for key, value in meta.items():
            stream.write(f"{key} {value}\n")


def build_case(directory, seed, flag_candidates, tx_first_marker, tx_offset, host_in_words,
               rx_first_marker, rx_offset, line_in_words, channel=None, directed=None):
    rng = random.Random(seed)

    # transmit
    host_in = host_stream(rng, host_in_words, tx_first_marker, tx_offset)
    transmitted = model.transmit(host_in)
    assert len(transmitted.segments) == 1, "transmit lock dropped"
    tx_segment = transmitted.segments[0]
    expected_tx_lock = tx_first_marker + model.TX_MARKER_PERIOD * (tx_offset + 2)
    assert tx_segment.first == expected_tx_lock and tx_segment.offset == tx_offset
    line_out = transmitted.line_words[0]
    line_out_precoded, _ = model.precode(line_out)

    # receive
    line_bits = line_bit_stream(rng, line_in_words, rx_first_marker, rx_offset)
    rx_lock = rx_first_marker + model.RX_MARKER_PERIOD * (rx_offset + 2)
    notes = []
    sent, _ = model.precode(line_bits)
    if directed:
        line_bits, received_flags = directed(line_bits, rx_lock, rx_offset)
    else:
        received_flags = [0] * line_in_words
    levels, _ = model.precode(line_bits)
    if channel:
        levels, received_flags = channel.apply(levels)

    segments = model.receive(levels, received_flags, flag_candidates)
    assert len(segments) == 1, "receive lock dropped"
    rx_segment = segments[0]
    assert rx_segment.lock.first == rx_lock and rx_segment.lock.offset == rx_offset

    # decoder outcome against the sent codewords
    reference = model.receive(sent)[0].results
    wrong = sum(result.status == model.CORRECTED and result.codeword != original.codeword
                for result, original in zip(rx_segment.results, reference))
    notes.append(f"{wrong} of {rx_segment.corrected} corrected codewords differ from the sent ones")

    line_in = [flags << model.WORD_BITS | word for word, flags in zip(levels, received_flags)]
    meta = {
        "tx_first_marker": tx_first_marker,
        "tx_offset": tx_offset,
        "tx_lock_word": tx_segment.first,
        "host_in_words": len(host_in),
        "line_out_words": len(line_out),
        "rx_first_marker": rx_first_marker,
        "rx_offset": rx_offset,
        "rx_lock_word": rx_segment.lock.first,
        "line_in_words": len(line_in),
        "host_out_words": len(rx_segment.host_words),
        "corrected": rx_segment.corrected,
        "uncorrectable": rx_segment.uncorrectable,
        "clean": rx_segment.clean,
        "flag_candidates": flag_candidates,
        "counts": rx_segment.counts,
    }
    files = {
        "host_in.hex": (host_in, 50),
        "line_out.hex": (line_out, 50),
        "line_out_precoded.hex": (line_out_precoded, 50),
        "line_in.hex": (line_in, 75),
        "host_out.hex": (rx_segment.host_words, 50),
    }
    write_case(directory, files, meta)
    return rx_segment, notes


def build_filler(directory, words):
    """Filler after a core reset: line bits from filler line word 0, and ltx_data from the restart cycle."""
    line = model.filler_line_words(words)
    levels = model.ltx_after_core_reset(words + model.SWITCH_FIRST_WORD)
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "filler_words.hex", model.filler_words(words), 50)
    write_hex(directory / "line_out.hex", line, 50)
    write_hex(directory / "ltx_after_reset.hex", levels, 50)
    with open(directory / "meta.txt", "w") as stream:
        stream.write(f"filler_words {words}\n")
        stream.write(f"line_out_words {len(line)}\n")
        stream.write(f"ltx_after_reset_words {len(levels)}\n")
        stream.write(f"first_filler_cycle {model.SWITCH_FIRST_WORD}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=REPOSITORY / "tests" / "cases", type=Path)
    parser.add_argument("--package", default=REPOSITORY / "rtl" / "ifec_pkg.sv", type=Path)
    parser.add_argument("cases", nargs="*", default=["clean", "workload", "offset", "decoder", "filler"])
    arguments = parser.parse_args()
    flag_candidates = read_flag_candidates(arguments.package)
    global FLAG_CANDIDATES
    FLAG_CANDIDATES = flag_candidates

    for case in arguments.cases:
        directory = arguments.out / case
        if case == "filler":
            build_filler(directory, FILLER_CASE_WORDS)
            print(f"filler: {FILLER_CASE_WORDS} line words after a core reset")
            continue
        if case == "clean":
            segment, notes = build_case(directory, 101, flag_candidates, 5, 0, 3600, RX_FIRST_MARKER, 0, 3600)
        elif case == "workload":
            channel = model.PamChannel(seed=202, event_rate=8e-4)
            segment, notes = build_case(directory, 201, flag_candidates, 5, 0, 4000, RX_FIRST_MARKER, 0, 4000, channel)
            print(f"workload: {channel.symbols} symbols, {channel.errors} symbol errors "
                  f"({channel.errors / channel.symbols:.2e}), {channel.bursts} bursts, "
                  f"{channel.skips} skip-level")
        elif case == "decoder":
            entries = directed_entries()
            segment, notes = build_case(directory, 401, flag_candidates, 5, 0, 3000, RX_FIRST_MARKER, 0, 3400,
                                        directed=apply_directed(entries))
            check_directed(entries, segment)
            write_directed(directory / "directed.txt", entries)
            sections = {}
            for number, entry in enumerate(entries):
                sections.setdefault(entry.section, []).append(DIRECTED_START + DIRECTED_SPACING * number)
            for section, codewords in sections.items():
                print(f"decoder: codewords {codewords[0]} to {codewords[-1]}: {section} ({len(codewords)})")
        elif case == "offset":
            channel = model.PamChannel(seed=302, event_rate=1.2e-4)
            segment, notes = build_case(directory, 301, flag_candidates, 5, 2, 4000, RX_FIRST_MARKER, 3, 4000, channel)
        else:
            sys.exit(f"make_cases: unknown case {case}")
        print(f"{case}: {len(segment.results)} codewords, {segment.corrected} corrected, "
              f"{segment.uncorrectable} uncorrectable, {segment.clean} clean")
        for note in notes:
            print(f"{case}: {note}")


if __name__ == "__main__":
    main()
