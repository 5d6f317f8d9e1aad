#!/usr/bin/env python3
"""Targets of the final lane and top that sign-off does not measure."""

import argparse
import collections
import csv
import gzip
import re
import statistics
import sys
from pathlib import Path

SLVT_LIMIT = 0.32
HOLD_AREA_LIMIT = 0.10
START_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
CHANNEL_LIMIT_UM = 12.0
INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0

# Hold repair names each buffer that it inserts hold1, hold2 and so on (setup repair's are
# rebuffer<n>, the port buffers input<n> and output<n>), and the names stay through routing.
HOLD_BUFFER = re.compile(r"^hold\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"no file at {path}")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


class Lef:
    """Sizes and classes of cells, macros and sites."""

    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.site = {}
        for path in paths:
            with open_text(path) as source:
                text = source.read()
            for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)\n(.*?)^END \2", text, re.S | re.M):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if not size:
                    raise Failure(f"{path}: {kind} {name} has no SIZE")
                width, height = float(size.group(1)), float(size.group(2))
                if kind == "SITE":
                    self.site[name] = (width, height)
                    continue
                self.size[name] = (width, height)
                if re.search(r"^\s*CLASS BLOCK", body, re.M):
                    self.block.add(name)

    def area(self, master):
        width, height = self.size[master]
        return width * height


def netlist_instances(path, lef):
    """(master, name) of every instance, with each master known to the LEFs."""
    found = []
    with open_text(path) as source:
        for line in source:
            match = INSTANCE.match(line)
            if not match or match.group(1) in VERILOG_WORDS:
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            if master not in lef.size:
                raise Failure(f"{path}: unknown cell {master} in: {line.strip()}")
            found.append((master, name))
    if not found:
        raise Failure(f"{path}: no instance found")
    return found


class Layout:
    """Die, rows and placed components of a DEF."""

    def __init__(self, path):
        self.rows = []
        self.components = {}
        section = None
        statement = ""
        with open_text(path) as source:
            for line in source:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = [value / self.dbu for value in numbers[:4]]
                    elif line.startswith("ROW "):
                        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                        if not match:
                            raise Failure(f"{path}: unparsed line: {line.strip()}")
                        site, x, y, across, up, step, _ = match.groups()
                        self.rows.append((site, int(across) * int(up), int(step) / self.dbu))
                    elif line.startswith("COMPONENTS "):
                        section = "COMPONENTS"
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[name.replace("\\", "")] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
                elif "+ UNPLACED" not in statement:
                    raise Failure(f"{path}: unparsed component: {statement.strip()}")
                statement = ""
        if not hasattr(self, "die") or not self.rows and not self.components:
            raise Failure(f"{path}: no die, rows or components")

    def row_area(self, lef):
        total = 0.0
        for site, count, step in self.rows:
            if site not in lef.site:
                raise Failure(f"row site {site} is in no LEF")
            total += count * step * lef.site[site][1]
        return total


class Report:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def judge(self, target, scope, value, limit, unit, passed, note=""):
        self.rows.append({"target": target, "scope": scope, "value": f"{value:.2f}", "limit": limit,
                          "unit": unit, "result": "PASS" if passed else "FAIL"})
        self.failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {target} {scope}: {value:.2f} {unit} (limit {limit})"
              + (f", {note}" if note else ""))

    def inform(self, target, scope, value, unit, note=""):
        self.rows.append({"target": target, "scope": scope, "value": f"{value:.2f}", "limit": "",
                          "unit": unit, "result": "INFO"})
        print(f"INFO  {target} {scope}: {value:.2f} {unit}" + (f", {note}" if note else ""))


def cell_figures(instances, lef):
    cells = [(master, name) for master, name in instances if master not in lef.block]
    slvt = 0
    for master, _ in cells:
        threshold = THRESHOLD.search(master)
        if not threshold:
            raise Failure(f"no threshold voltage in the name of {master}")
        slvt += threshold.group(1) == "SL"
    area = sum(lef.area(master) for master, _ in cells)
    hold = [master for master, name in cells if HOLD_BUFFER.match(name)]
    return {"cells": len(cells), "slvt": slvt, "area": area,
            "hold_count": len(hold), "hold_area": sum(lef.area(master) for master in hold)}


def check_cells(report, lane, top, lanes):
    for level, figures in (("lane", lane), ("top", top)):
        share = figures["slvt"] / figures["cells"]
        report.judge("slvt_share", level, 100 * share, f"{100 * SLVT_LIMIT:.0f}", "%", share <= SLVT_LIMIT,
                     f"{figures['slvt']} of {figures['cells']} cells")
    slvt = top["slvt"] + lanes * lane["slvt"]
    cells = top["cells"] + lanes * lane["cells"]
    report.judge("slvt_share", f"chip ({lanes} lanes)", 100 * slvt / cells, f"{100 * SLVT_LIMIT:.0f}", "%",
                 slvt / cells <= SLVT_LIMIT, f"{slvt} of {cells} cells")
    for level, figures in (("lane", lane), ("top", top)):
        share = figures["hold_area"] / figures["area"]
        report.judge("hold_buffer_area", level, 100 * share, f"{100 * HOLD_AREA_LIMIT:.0f}", "%",
                     share < HOLD_AREA_LIMIT,
                     f"{figures['hold_count']} buffers, {figures['hold_area']:.1f} of {figures['area']:.1f} um2")


def check_floorplan(report, lane_layout, lane_start, lane_final, top_layout, lane_lef_size, lef):
    core = lane_layout.row_area(lef)
    start = lane_start["area"] / core
    report.judge("utilization_start", "lane", 100 * start, f"{100 * START_UTILIZATION:.0f}", "%",
                 abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"synthesized cells {lane_start['area']:.1f} um2 in {core:.1f} um2 of rows")
    report.inform("utilization_final", "lane", 100 * lane_final["area"] / core, "%",
                  f"final cells {lane_final['area']:.1f} um2")

    lanes = sorted(((y, x, orient, name) for name, (master, x, y, orient) in top_layout.components.items()
                    if master == "ifec_lane"), reverse=True)
    if len(lanes) < 2:
        raise Failure(f"the top's DEF places {len(lanes)} lanes")
    width, height = lane_lef_size
    for y, _, orient, name in lanes:
        if orient not in ("N", "S", "FN", "FS"):
            raise Failure(f"{name} is turned ({orient}); channels are measured between stacked lanes")
    for (north_y, _, _, north), (south_y, _, _, south) in zip(lanes, lanes[1:]):
        channel = north_y - (south_y + height)
        report.judge("channel_width", f"{south} to {north}", channel, f"{CHANNEL_LIMIT_UM:.0f}", "um",
                     channel <= CHANNEL_LIMIT_UM + 1e-6)
    north_y, _, _, north = lanes[0]
    report.inform("north_space", north, top_layout.die[3] - (north_y + height), "um",
                  "from the lane's north edge to the die's, channel and register strip together")


def read_arrivals(path):
    pins = collections.defaultdict(list)
    with open_text(path) as source:
        reader = csv.DictReader(source)
        expected = ["clock", "pin", "kind", "lane", "early_ps", "late_ps"]
        if reader.fieldnames != expected:
            raise Failure(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                early, late = float(row["early_ps"]), float(row["late_ps"])
            except ValueError:
                raise Failure(f"{path}: unparsed line {row}")
            pins[row["clock"]].append((row["pin"], row["kind"], row["lane"], early, late))
    if not pins:
        raise Failure(f"{path}: no arrivals")
    return pins


def check_clocks(report, slow, fast, output):
    """Insertion at the latest late arrival of every sink; skew over the registers' arrivals midway
    between early and late, as the port budgets count them. Macro clock pins are the offset pins."""
    rows = []
    for corner, arrivals in (("SS", slow), ("FF", fast)):
        for clock in sorted(arrivals):
            sinks = arrivals[clock]
            registers = [(early + late) / 2 for _, kind, _, early, late in sinks if kind == "register"]
            if not registers:
                raise Failure(f"{clock} reaches no register at {corner}")
            insertion = max(late for *_, late in sinks)
            skew = max(registers) - min(registers)
            rows.append({"clock": clock, "corner": corner, "sinks": len(sinks), "registers": len(registers),
                         "earliest_ps": f"{min(early for *_, early, _ in sinks):.1f}",
                         "insertion_ps": f"{insertion:.1f}", "mean_ps": f"{statistics.fmean(registers):.1f}",
                         "skew_ps": f"{skew:.1f}"})
            if corner == "SS":
                report.judge("insertion_delay", f"{clock} SS", insertion, f"{INSERTION_LIMIT_PS:.0f}", "ps",
                             insertion <= INSERTION_LIMIT_PS)
                report.judge("skew", f"{clock} SS", skew, f"{SKEW_LIMIT_PS:.0f}", "ps", skew <= SKEW_LIMIT_PS,
                             f"{len(registers)} registers")
            else:
                report.inform("insertion_delay", f"{clock} FF", insertion, "ps")
                report.inform("skew", f"{clock} FF", skew, "ps")
    with open(output, "w", newline="") as target:
        writer = csv.DictWriter(target, list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--lane-synth", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slow", required=True, help="clock arrivals of the flat session at SS")
    parser.add_argument("--fast", required=True, help="clock arrivals of the flat session at FF")
    args = parser.parse_args()

    lef_dir = Path(args.platform) / "lef"
    lef = Lef(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
              + [lef_dir / "fakeregfile_64x64.lef", lef_dir / "fakeregfile_128x64.lef", args.lane_lef])
    if "ifec_lane" not in lef.block:
        raise Failure(f"{args.lane_lef} holds no ifec_lane block")
    figures = Path(args.figures)
    figures.mkdir(parents=True, exist_ok=True)
    report = Report()

    # cells
    top_instances = netlist_instances(args.top_netlist, lef)
    lanes = sum(master == "ifec_lane" for master, _ in top_instances)
    lane_final = cell_figures(netlist_instances(args.lane_netlist, lef), lef)
    check_cells(report, lane_final, cell_figures(top_instances, lef), lanes)

    # floorplan
    lane_start = cell_figures(netlist_instances(args.lane_synth, lef), lef)
    check_floorplan(report, Layout(args.lane_def), lane_start, lane_final, Layout(args.top_def),
                    lef.size["ifec_lane"], lef)

    # clocks
    check_clocks(report, read_arrivals(args.slow), read_arrivals(args.fast), figures / "clock_arrivals.csv")

    with open(figures / "targets.csv", "w", newline="") as target:
        writer = csv.DictWriter(target, list(report.rows[0]))
        writer.writeheader()
        writer.writerows(report.rows)
    print(f"{report.failures} target(s) missed; tables in {figures}/targets.csv and clock_arrivals.csv")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        sys.exit(f"targets: {failure}")
