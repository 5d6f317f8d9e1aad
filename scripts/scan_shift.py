#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

PATTERN_BITS = 96
WALKING_BITS = 32
HALF_PERIOD_NS = 2.5

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [match.group(0) for match in TOKEN.finditer(text)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Reader:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.module.path}: expected {expected!r}, found {token!r} in module {self.module.name}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    # bits of an expression, most significant first
    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'", 1)
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
            else:
                text = format(int(digits, 8 if base == "o" else 10), "b")
            text = text.rjust(int(width), "0")[-int(width):]
            return [f"const{digit.lower()}" for digit in text]
        if token[0].isdigit():
            return [f"const{digit}" for digit in format(int(token), "032b")]
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return self.module.bits_of(token)


def read_netlist(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1], path)
        reader = Reader(tokens, module)
        reader.position = position + 2
        depth = 0
        while True:
            token = reader.take()
            depth += token == "("
            depth -= token == ")"
            if token == ";" and depth == 0:
                break
        while reader.peek() != "endmodule":
            statement(reader, module)
        reader.take("endmodule")
        position = reader.position
        modules[module.name] = module
    return modules


def statement(reader, module):
    keyword = reader.peek()
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
        reader.take()
        width = None
        if reader.peek() == "[":
            reader.take("[")
            high = reader.number()
            reader.take(":")
            low = reader.number()
            reader.take("]")
            width = (high, low)
        while True:
            name = reader.take()
            if width is not None:
                module.widths[name] = width
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if reader.take() == ";":
                return
    if keyword == "assign":
        reader.take()
        left = reader.expression()
        reader.take("=")
        right = reader.expression()
        reader.take(";")
        module.assigns.extend(zip(left, right))
        return
    master = reader.take()
    if reader.peek() == "#":
        raise CheckError(f"{module.path}: parameterized instance of {master} in {module.name}")
    instance = Instance(master, reader.take())
    reader.take("(")
    while reader.peek() != ")":
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        instance.pins[pin] = reader.expression() if reader.peek() != ")" else []
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(instance)


def read_cell_pins(paths):
    """Input and output pins of every cell model."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\s+([^;]*);", body):
                for pin in re.split(r"\s*,\s*", declaration.group(2).strip()):
                    directions[pin] = declaration.group(1)
            cells[name] = directions
    return cells


# ---------------------------------------------------------------------------
# chain tracing


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.loads = {}
        self.aliases = {}
        self.drivers = {}
        for module in modules.values():
            loads = {}
            outputs = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    if self.pin_direction(instance.master, pin) == "input":
                        for position, bit in enumerate(bits):
                            loads.setdefault(bit, []).append((instance, pin, position))
                    else:
                        for position, bit in enumerate(bits):
                            outputs[(instance.name, pin, position)] = bit
            aliases = {}
            for left, right in module.assigns:
                aliases.setdefault(right, []).append(left)
            self.loads[module.name] = loads
            self.aliases[module.name] = aliases
            self.drivers[module.name] = outputs

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin, "input")
        return self.cells.get(master, {}).get(pin, "input")

    def port_bits(self, module_name, port):
        return self.modules[module_name].bits_of(port)

    def output_net(self, module_name, instance, pin, position=0):
        return self.drivers[module_name].get((instance.name, pin, position))

    # next chain elements behind a net, through buffers, inverters and assigns
    def follow(self, module_name, net):
        found = []
        queue = [(net, 0)]
        seen = set()
        module = self.modules[module_name]
        while queue:
            bit, inversions = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            base = bit.split("[")[0]
            if module.ports.get(base) == "output" and base == "scan_out":
                found.append(("port", bit, inversions))
            for left in self.aliases[module_name].get(bit, []):
                queue.append((left, inversions))
            for instance, pin, position in self.loads[module_name].get(bit, []):
                master = instance.master
                if master in self.modules:
                    if pin == "scan_in":
                        found.append(("block", (instance, pin, position), inversions))
                elif SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", instance, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.output_net(module_name, instance, "Y")
                    if output is not None:
                        queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, chain):
        """Flops of the chain from scan_in[chain], with their module segments."""
        module_name = self.top
        net = f"scan_in[{chain}]"
        stack = []
        path = ""
        chain_flops = []
        segments = [[module_name, chain, []]]
        inversions = 0
        problems = []
        for _ in range(10_000_000):
            found = self.follow(module_name, net)
            if len(found) != 1:
                where = f"{path}{net}" if net else path
                if not found:
                    problems.append(f"chain {chain}: nothing takes {where} in {module_name}")
                else:
                    problems.append(f"chain {chain}: {where} in {module_name} reaches {len(found)} chain inputs")
                return chain_flops, segments, inversions, None, problems
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "flop":
                name = path + target.name.lstrip("\\")
                chain_flops.append(name)
                segments[-1][2].append(target.name.lstrip("\\"))
                inversions += 1
                net = self.output_net(module_name, target, "QN")
                if net is None:
                    problems.append(f"chain {chain}: {name} drives nothing")
                    return chain_flops, segments, inversions, None, problems
                continue
            if kind == "block":
                instance, pin, position = target
                port = self.port_bits(instance.master, pin)[position]
                stack.append((module_name, instance, path))
                path = f"{path}{instance.name.lstrip(chr(92))}/"
                module_name = instance.master
                net = port
                segments.append([module_name, int(re.search(r"\[(\d+)\]", port).group(1)), []])
                continue
            index = int(re.search(r"\[(\d+)\]", target).group(1))
            if not stack:
                return chain_flops, segments, inversions, index, problems
            parent, instance, path = stack.pop()
            position = self.port_bits(instance.master, "scan_out").index(target)
            net = self.output_net(parent, instance, "scan_out", position)
            module_name = parent
            segments.append([module_name, None, []])
            if net is None:
                problems.append(f"chain {chain}: {instance.name} scan_out bit {index} drives nothing")
                return chain_flops, segments, inversions, None, problems
        raise CheckError(f"chain {chain}: no end after ten million steps")

    def scan_flop_count(self, module_name=None):
        module = self.modules[module_name or self.top]
        count = 0
        for instance in module.instances:
            if instance.master in self.modules:
                count += self.scan_flop_count(instance.master)
            elif SCAN_FLOP.match(instance.master):
                count += 1
        return count


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit():
                chains[int(fields[0])] = (int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", ""))
    if not chains:
        raise CheckError(f"{path}: no chains in the report")
    return chains


# ---------------------------------------------------------------------------
# test bench


def patterns(chains, seed):
    """A walking one whose gap grows, then a pseudo-random stretch, different for every chain."""
    result = {}
    for chain in chains:
        bits = [0] * WALKING_BITS
        position = 0
        gap = 1
        while position < WALKING_BITS:
            bits[position] = 1
            position += gap
            gap += 1
        draw = random.Random(seed * 1000 + chain)
        bits += [draw.randint(0, 1) for _ in range(PATTERN_BITS - WALKING_BITS)]
        result[chain] = bits
    return result


def write_bench(path, top_module, clocks, expected, pattern_bits):
    chains = sorted(expected)
    width = max(chains) + 1
    cycles = max(length for length, _ in expected.values()) + PATTERN_BITS
    lines = ["module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int PATTERN_BITS = {PATTERN_BITS};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lengths = ", ".join(str(expected.get(chain, (0, 0))[0]) for chain in range(width))
    inverted = ", ".join(str(expected.get(chain, (0, 0))[1]) for chain in range(width))
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};")
    lines.append("  localparam logic [PATTERN_BITS-1:0] PATTERN [CHAINS] = '{")
    rows = []
    for chain in range(width):
        bits = pattern_bits.get(chain, [0] * PATTERN_BITS)
        rows.append(f"    {PATTERN_BITS}'b" + "".join(str(bit) for bit in reversed(bits)))
    lines.append(",\n".join(rows))
    lines.append("  };")
    lines.append("")
    lines.append("  logic test_clock = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    lines.append("  int checked [CHAINS];")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int first_mismatch [CHAINS];")
    lines.append("")
    connections = []
    for port, direction in top_module.ports.items():
        bits = len(top_module.bits_of(port))
        if port == "scan_en":
            connections.append(f"    .scan_en (1'b1)")
        elif port == "scan_in":
            connections.append(f"    .scan_in (scan_in)")
        elif port == "scan_out":
            connections.append(f"    .scan_out (scan_out)")
        elif direction == "input" and port in clocks:
            connections.append(f"    .{port} ({{{bits}{{test_clock}}}})")
        elif direction == "input":
            connections.append(f"    .{port} ({bits}'d0)")
    lines.append(f"  {top_module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("""
  // shift with scan_en held high: bit p of a chain's pattern enters at edge p and leaves the
  // last of its LENGTH flops after edge p + LENGTH - 1
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      scan_in[chain] = PATTERN[chain][0];
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD) test_clock = 1'b1;
      #(HALF_PERIOD) test_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - LENGTH[chain] + 1;
        if (LENGTH[chain] > 0 && position >= 0 && position < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (PATTERN[chain][position] ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = position;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = (cycle + 1 < PATTERN_BITS) ? PATTERN[chain][cycle + 1] : 1'b0;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > 0) begin
        $display("SCAN chain %0d length %0d inverted %0d checked %0d mismatches %0d first %0d", chain, LENGTH[chain],
                 INVERTED[chain], checked[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    $display("SCAN END");
    $finish;
  end

endmodule""".replace("HALF_PERIOD", f"{HALF_PERIOD_NS}ns"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_models(work, cell_dir, suffixes):
    """The kit's cell models, renamed for every threshold voltage that the netlist uses."""
    sources = sorted(
        os.path.join(cell_dir, name) for name in os.listdir(cell_dir) if re.match(r"asap7sc7p5t_.*_RVT_.*\.v$", name)
    )
    if not sources:
        raise CheckError(f"{cell_dir}: no cell models")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as output:
        for suffix in sorted(suffixes):
            for source in sources:
                with open(source) as handle:
                    output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", handle.read()))
                output.write("\n")
    return path


def write_empty_boxes(work, design):
    """Modules that no netlist or model defines (the SRAM macros) become empty boxes with input pins."""
    missing = {}
    for module in design.modules.values():
        for instance in module.instances:
            if instance.master not in design.modules and instance.master not in design.cells:
                widths = missing.setdefault(instance.master, {})
                for pin, bits in instance.pins.items():
                    widths[pin] = max(widths.get(pin, 1), len(bits))
    path = os.path.join(work, "empty_boxes.v")
    with open(path, "w") as handle:
        for name, pins in sorted(missing.items()):
            declarations = "".join(f"  input [{width - 1}:0] {pin};\n" for pin, width in sorted(pins.items()))
            handle.write(f"module {name} ({', '.join(sorted(pins))});\n{declarations}endmodule\n\n")
    return path, sorted(missing)


# ---------------------------------------------------------------------------
# one check


def load_design(netlists, cells, top):
    modules = {}
    for path in netlists:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such netlist")
        modules.update(read_netlist(path))
    if top not in modules:
        raise CheckError(f"no module {top} in {', '.join(netlists)}")
    return Design(modules, cells, top)


def trace_all(design, reports):
    top = design.modules[design.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise CheckError(f"{design.top} has no scan_in and scan_out ports")
    count = len(top.bits_of("scan_in"))
    chains = {}
    problems = []
    for chain in range(count):
        flops, segments, inversions, end, chain_problems = design.trace(chain)
        problems += chain_problems
        if end is not None and end != chain:
            problems.append(f"chain {chain}: scan_in[{chain}] ends at scan_out[{end}]")
        for module_name, index, names in segments:
            report = reports.get(module_name)
            if report is None or index is None or index not in report:
                continue
            length, first, last = report[index]
            if len(names) != length:
                problems.append(f"chain {chain}: {len(names)} flops of {module_name} chain {index}, its report {length}")
            elif names and (names[0] != first or names[-1] != last):
                problems.append(f"chain {chain}: {module_name} chain {index} runs {names[0]} to {names[-1]}, "
                                f"its report {first} to {last}")
        chains[chain] = (flops, inversions, segments)
    if not any(flops for flops, _, _ in chains.values()):
        raise CheckError(f"{design.top}: no chain holds a scan flop (are the chains stitched?)")
    on_chains = sum(len(flops) for flops, _, _ in chains.values())
    all_flops = design.scan_flop_count()
    if on_chains != all_flops:
        problems.append(f"{on_chains} scan flops on chains, {all_flops} in the design")
    return chains, problems


def simulate(work, design, netlists, models, clocks, expected, simulator, timeout, seed):
    boxes, box_names = write_empty_boxes(work, design)
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, design.modules[design.top], clocks, expected, patterns(expected, seed))
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([models, boxes] + [os.path.abspath(path) for path in netlists] + [bench]) + "\n")
    command = simulator.format(files=files, top="scan_shift_tb")
    log_path = os.path.join(work, "simulation.log")
    print(f"scan shift: {len(expected)} chains, empty boxes: {', '.join(box_names) or 'none'}")
    print(f"scan shift: {command}")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulator ran past {timeout} s; see {log_path}")
    except OSError as error:
        raise CheckError(f"the simulator did not start: {error}")
    print(f"scan shift: simulated in {time.time() - started:.0f} s, log {log_path}")
    with open(log_path) as handle:
        log_text = handle.read()
    if result.returncode != 0:
        tail = "\n".join(log_text.splitlines()[-15:])
        raise CheckError(f"the simulator exited with {result.returncode}; see {log_path}\n{tail}")
    if "SCAN END" not in log_text:
        raise CheckError(f"the bench did not reach its end; see {log_path}")
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+) first (-?\d+)",
                             log_text, re.M):
        results[int(match.group(1))] = (int(match.group(4)), int(match.group(5)), int(match.group(6)))
    return results


def expected_lengths(chains, reference):
    """Length from the reference where there is one, inversions as traced."""
    expected = {}
    for chain, (flops, inversions, _) in chains.items():
        length = reference.get(chain, len(flops))
        inverted = (inversions - len(flops) + length) % 2
        expected[chain] = (length, inverted)
    return expected


def report_lengths(chains, reports):
    """Chain lengths as the flow's reports give them, summed over the modules that a chain passes."""
    reference = {}
    for chain, (_, _, segments) in chains.items():
        total = 0
        for module_name, index, names in segments:
            report = reports.get(module_name)
            if report is not None and index is not None and index in report:
                total += report[index][0]
            else:
                total += len(names)
        reference[chain] = total
    return reference


def run_check(args, netlists, cells, work, reference=None):
    """Returns the list of failures; an empty list passes."""
    os.makedirs(work, exist_ok=True)
    design = load_design(netlists, cells, args.top)
    reports = {}
    for item in args.report:
        module_name, path = item.split("=", 1)
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such chain report")
        reports[module_name] = read_report(path)
    chains, problems = trace_all(design, reports)
    if reference is None:
        reference = report_lengths(chains, reports)
    expected = expected_lengths(chains, reference)
    for chain, (length, inverted) in sorted(expected.items()):
        traced = len(chains[chain][0])
        note = "" if traced == length else f" (traced {traced})"
        print(f"chain {chain:3d}: {length:4d} flops{note}, output {'inverted' if inverted else 'true'}")
    suffixes = {match.group(1) for module in design.modules.values() for instance in module.instances
                for match in [re.search(r"_ASAP7_75t_(\w+)$", instance.master)] if match}
    models = write_models(work, args.cells, suffixes or {"R"})
    results = simulate(work, design, netlists, models, args.clocks, expected, args.simulator, args.timeout, args.seed)
    failures = list(problems)
    for chain, (length, _) in sorted(expected.items()):
        if chain not in results:
            failures.append(f"chain {chain}: no result from the simulation")
            continue
        checked, mismatches, first = results[chain]
        if checked != PATTERN_BITS or mismatches != 0:
            failures.append(f"chain {chain}: {mismatches} of {checked} bits wrong at scan_out after {length} edges "
                            f"(first at pattern bit {first})")
    return failures, chains


def swap_scan_inputs(path, first, second, output):
    """Copy of a netlist with the SI connections of two flops exchanged."""
    with open(path) as handle:
        text = handle.read()
    spans = []
    for name in (first, second):
        escaped = re.escape("\\" + name) if re.search(r"[^\w]", name) else re.escape(name)
        match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
        if match is None:
            raise CheckError(f"{path}: no instance {name}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(output, "w") as handle:
        handle.write(text)


def self_test(args, netlists, cells):
    """The check must fail, in simulation, on a netlist whose two chain flops have swapped scan inputs."""
    design = load_design(netlists, cells, args.top)
    chains, problems = trace_all(design, {})
    if problems:
        raise CheckError("the netlist for the self-test has chain problems of its own: " + "; ".join(problems[:3]))
    reference = {chain: len(flops) for chain, (flops, _, _) in chains.items()}
    chosen = None
    for chain, (_, _, segments) in sorted(chains.items()):
        for module_name, _, names in segments:
            if len(names) > 21:
                chosen = (chain, module_name, names[10], names[20])
                break
        if chosen:
            break
    if chosen is None:
        raise CheckError("no chain of more than 21 flops for the self-test")
    chain, module_name, first, second = chosen
    affected = {number for number, (_, _, segments) in chains.items()
                if any(module == module_name and first in names for module, _, names in segments)}
    work = os.path.join(args.work, "self_test")
    os.makedirs(work, exist_ok=True)
    source = design.modules[module_name].path
    bad = os.path.join(work, "swapped_" + os.path.basename(source))
    swap_scan_inputs(source, first, second, bad)
    print(f"self-test: {first} and {second} of chain {chain} swap their scan inputs in {bad}")
    bad_netlists = [bad if os.path.abspath(path) == os.path.abspath(source) else path for path in netlists]
    failures, _ = run_check(args, bad_netlists, cells, work, reference)
    wrong = {int(re.match(r"chain (\d+):", text).group(1)) for text in failures if "wrong at scan_out" in text}
    for text in failures:
        print(f"self-test: the check reports {text}")
    if wrong != affected:
        raise CheckError(f"the swapped flops failed chains {sorted(wrong)} in simulation, not {sorted(affected)}")
    in_simulation = [text for text in failures if text.startswith(f"chain {chain}:") and "wrong at scan_out" in text]
    print(f"SELF-TEST PASS: the check fails on the swapped netlist ({in_simulation[0]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the top module")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE, the flow's chain report")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--clocks", required=True, help="clock ports, comma separated")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    args.clocks = [name for name in args.clocks.split(",") if name]
    netlists = [args.netlist] + args.block
    try:
        cells = {}
        kit = read_cell_pins([os.path.join(args.cells, name) for name in os.listdir(args.cells) if name.endswith(".v")])
        for name, pins in kit.items():
            for suffix in ("R", "L", "SL"):
                cells[re.sub(r"_R$", f"_{suffix}", name)] = pins
        if args.self_test:
            self_test(args, netlists, cells)
            return 0
        failures, chains = run_check(args, netlists, cells, args.work)
    except (CheckError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    for text in failures:
        print(f"fail: {text}")
    flops = sum(len(flops) for flops, _, _ in chains.values())
    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} faults over {len(chains)} chains")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flops} flops, every pattern bit at scan_out after its chain's length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
