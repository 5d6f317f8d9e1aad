#!/usr/bin/env python3
"""Floorplan and scan check of a placed ifec_lane DEF against its targets."""

import argparse
import collections
import os
import re
import sys
import tomllib
from pathlib import Path

START_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
LANES = 8
CHANNEL_UM = 12.0
COLUMN_UM = 5.0
# The east end of each channel stays free for the top's synchronizers and repeaters.
SYNCHRONIZER_END_UM = 40.0
NORTH_STRIP_UM = 10.0
DIE_ASPECT = 1.4
FREE_CHANNEL_UM = 40.0
TRACK_SHARE_LIMIT = 0.40
LANE_CHAINS = 24
TOP_CHAINS = 3
FIRST_STAGE = re.compile(r"\.first_stage|_reset_sync\.stages\[0\]")
CLOCK_PORTS = ("clk_core", "clk_hrx", "clk_lrx", "clk_htx", "clk_cfg")

# SRAM run north of the lane, from its west end, each turned R90
SRAM_RUN = (
    ("tx_mem42", "fakeregfile_64x64"),
    ("tx_mem84", "fakeregfile_128x64"),
    ("tx_mem126", "fakeregfile_128x64"),
    ("rx_mem42", "fakeregfile_64x64"),
    ("rx_mem84", "fakeregfile_128x64"),
    ("rx_mem126", "fakeregfile_128x64"),
)
SRAM_GAP_UM = 1.0
SRAM_PORT_PINS = {
    "waddr": "waddr_in",
    "wdata": "wdata_in",
    "wen": "wen_in",
    "raddr": "raddr_in",
    "ren": "ren_in",
    "rdata": "rdata_out",
}

WEST = re.compile(r"^(hrx_|htx_|clk_hrx$|clk_htx$|rst_hrx_n$|rst_htx_n$)")
EAST = re.compile(r"^(ltx_|lrx_|rst_lrx_n$)")
EAST_THIRD = re.compile(
    r"^(tx_enable|rx_enable|tx_lock|rx_lock|\w+_toggle|rx_(corrected|uncorrectable)\d_gray|scan_)")
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5"}}
TOP_WEST = re.compile(r"^(hrx\d|htx\d|clk_hrx\[|clk_htx\[|rst_hrx_n\[|rst_htx_n\[)")
TOP_EAST = re.compile(r"^(ltx\d|lrx\d|clk_lrx\[|rst_lrx_n\[)")
CHANNEL_LIMIT_UM = 12.0
SRAM_LANE_GAP_UM = (1.5, 2.5)


class Lef:
    """Sizes, classes and pins of the cells and SRAMs."""

    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.direction = collections.defaultdict(dict)
        self.pin_centre = collections.defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            self.size[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                self.block.add(name)
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                self.direction[name][pin_name] = direction.group(1) if direction else "INOUT"
                rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
                if rect:
                    self.pin_centre[name][pin_name] = (float(rect.group(2)) + float(rect.group(4))) / 2


class Def:
    """Outline, rows, tracks, components, pins and nets of a DEF."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = tuple(v / self.dbu for v in die)
        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, _, step, _ = row.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, (int(x) + int(count_x) * int(step)) / self.dbu))
        self.tracks = collections.defaultdict(list)
        for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = track.groups()
            self.tracks[layer, axis].append((int(start) / self.dbu, int(count), int(step) / self.dbu))
        self.components = {}
        for component in re.finditer(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;",
                self._section(text, "COMPONENTS"), re.M):
            name, master, status, x, y, orient = component.groups()
            self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient, status)
        self.pins = {}
        self.supply_layers = set()
        for pin in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", self._section(text, "PINS"), re.S | re.M):
            name, body = pin.groups()
            if "USE POWER" in body or "USE GROUND" in body:
                self.supply_layers.update(re.findall(r"LAYER (\S+)", body))
                continue
            layer = re.search(r"LAYER (\S+)", body)
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            self.pins[unescape(name)] = (
                layer.group(1) if layer else None,
                int(place.group(1)) / self.dbu if place else None,
                int(place.group(2)) / self.dbu if place else None)
        self.net_of = {}
        self.net_members = collections.defaultdict(list)
        self.routed_layers = set()
        for net in re.finditer(r"^\s*- (\S+)(.*?);", self._section(text, "NETS"), re.S | re.M):
            name, body = net.groups()
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                key = ("PIN", unescape(pin)) if owner == "PIN" else (unescape(owner), pin)
                self.net_of[key] = name
                self.net_members[name].append(key)
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", body))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def netlist_cell_area(path, lef):
    area = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M):
        if master in lef.size:
            width, height = lef.size[master]
            area += width * height
    return area


def track_count(layout, layer, axis, low, high):
    count = 0
    for start, number, step in layout.tracks.get((layer, axis), []):
        count += sum(1 for k in range(number) if low <= start + k * step <= high)
    return count


def sram_places(layout, lef):
    """West edge of each SRAM, nudged east until its pins sit on the M5 tracks."""
    dbu = layout.dbu
    start, _, pitch = layout.tracks[("M5", "X")][0]
    offset, pitch = round(start * dbu), round(pitch * dbu)
    places = {}
    x = 0
    for group, master in SRAM_RUN:
        length = round(lef.size[master][1] * dbu)
        misalign = (x + length - round(lef.pin_centre[master]["rdata_out[0]"] * dbu) - offset) % pitch
        if misalign:
            x += pitch - misalign
        places[group] = (x / dbu, master, length / dbu)
        x += length + round(SRAM_GAP_UM * dbu)
    return places, x / dbu - SRAM_GAP_UM


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", help="the level's config.mk (default: by the DEF's design)")
    parser.add_argument("--netlist", help="the level's synthesized netlist (default: by the DEF's design)")
    parser.add_argument("--limits", help="the level's limits (default: by the DEF's design)")
    parser.add_argument("--platform", default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    args = parser.parse_args()

    lef_dir = Path(args.platform) / "lef"
    lef = Lef([path for path in sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))]
              + [lef_dir / "fakeregfile_64x64.lef", lef_dir / "fakeregfile_128x64.lef"])
    layout = Def(args.def_file)
    level = {"ifec_lane": "lane", "ifec_top": "top"}[layout.design]
    settings = read_config(args.config or root / f"flow/{level}/config.mk")
    limits = tomllib.loads(Path(args.limits or root / f"signoff/{layout.design}.limits.toml").read_text())
    check = Check()

    if level == "lane":
        check_lane(layout, lef, check, args.netlist or root / "build/lane/synth/ifec_lane.v")
        check_chains(layout, lef, check, range(0, LANE_CHAINS))
    else:
        lane_lef = Path(settings_path(settings, "LANE_VIEWS", root / "build/lane/pnr/results/asap7/ifec_lane/base"))
        lef.read(lane_lef / "ifec_lane.lef")
        check_top(layout, lef, check)
        check_chains(layout, lef, check, range(LANES * LANE_CHAINS, LANES * LANE_CHAINS + TOP_CHAINS))

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (limit {top_layer})")
    layer_number = int(top_layer[1:])
    high = sorted({layer for layer, _, _ in layout.pins.values() if layer and int(layer[1:]) > layer_number}
                  | {layer for layer in layout.routed_layers if int(layer[1:]) > layer_number})
    check.expect(not high, f"no signal pin or wire above {top_layer}" + (f" (found {high})" if high else ""))

    print(f"{check.failures} failure(s)")
    return 1 if check.failures else 0


def settings_path(settings, name, default):
    value = settings.get(name, "")
    return default if not value or "$" in value else value


def check_lane(layout, lef, check, netlist):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width, height = die_x1 - die_x0, die_y1 - die_y0

    # outline and starting utilization
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + lef.size["TAPCELL_ASAP7_75t_R"][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = netlist_cell_area(netlist, lef) / core_area
    check.expect(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.1f} % (target {100 * START_UTILIZATION:.0f} %)")
    die_width = width + 2 * COLUMN_UM
    die_height = NORTH_STRIP_UM + LANES * (height + CHANNEL_UM)
    check.expect(abs(die_height / die_width - DIE_ASPECT) < 0.01,
                 f"lane {width:.2f} x {height:.2f} um gives a die {die_width:.1f} x {die_height:.1f} um "
                 f"(aspect {die_height / die_width:.3f}, target {DIE_ASPECT})")
    places, run_end = sram_places(layout, lef)
    check.expect(width >= run_end + FREE_CHANNEL_UM,
                 f"SRAM run ends at {run_end:.1f} um, leaving {width - run_end:.1f} um of channel")

    # keep-out: no cell in the margin between core and lane edge
    outside = [name for name, (master, x, y, _, _) in layout.components.items()
               if x < core[0] - 1e-6 or y < core[1] - 1e-6
               or x + lef.size[master][0] > core[2] + 1e-6 or y + lef.size[master][1] > core[3] + 1e-6]
    check.expect(not outside, f"no cell outside the core margin ({len(outside)} found"
                 + (f", first {outside[0]})" if outside else ")"))
    macros = [name for name, component in layout.components.items() if component[0] in lef.block]
    check.expect(not macros, "the lane holds no macro (its SRAMs sit at the top)")

    # supply pins for the top
    check.expect(layout.supply_layers == {"M6"}, f"supply pins on {', '.join(sorted(layout.supply_layers))}, "
                 "for the top to join from M7")

    # pin sides, layers and tracks
    sides = collections.defaultdict(list)
    for name, (layer, x, y) in layout.pins.items():
        if x is None:
            check.expect(False, f"pin {name} is placed")
            continue
        distance = {"west": x - die_x0, "east": die_x1 - x, "north": die_y1 - y, "south": y - die_y0}
        side = min(distance, key=distance.get)
        expected = "west" if WEST.match(name) else "east" if EAST.match(name) else "north"
        sides[side].append(name)
        if side != expected or layer not in SIDE_LAYERS[expected]:
            check.expect(False, f"pin {name} on the {side} edge on {layer}, expected {expected} "
                         f"on {'/'.join(sorted(SIDE_LAYERS[expected]))}")
        if expected == "north" and EAST_THIRD.match(name) and x < die_x0 + 2 * width / 3:
            check.expect(False, f"pin {name} at x {x:.2f} is west of the east third")
    check.expect(not sides["south"], f"pins by edge: west {len(sides['west'])}, east {len(sides['east'])}, "
                 f"north {len(sides['north'])}, south {len(sides['south'])}")
    for side in ("west", "east"):
        tracks = sum(track_count(layout, layer, "Y", core[1], core[3]) for layer in SIDE_LAYERS[side])
        share = len(sides[side]) / tracks
        check.expect(share < TRACK_SHARE_LIMIT, f"{side} edge uses {100 * share:.1f} % of its M4 and M6 tracks")
    north_tracks = track_count(layout, "M5", "X", die_x0, die_x1)
    check.expect(len(sides["north"]) / north_tracks < TRACK_SHARE_LIMIT,
                 f"north edge uses {100 * len(sides['north']) / north_tracks:.1f} % of its M5 tracks")

    # SRAM ports straight under their SRAM pins, and the clocks at their groups
    misplaced = []
    for name, (layer, x, y) in layout.pins.items():
        match = re.match(r"^((?:tx|rx)_mem\d+)_(\w+?)(\[\d+\])?$", name)
        if not match or x is None:
            continue
        group, suffix, bit = match.groups()
        west, master, length = places[group]
        expected_x = west + length - lef.pin_centre[master][SRAM_PORT_PINS[suffix] + (bit or "")]
        if abs(x - expected_x) > 1.0 / layout.dbu:
            misplaced.append(name)
    check.expect(not misplaced, f"SRAM ports under their SRAM pins ({len(misplaced)} off"
                 + (f", first {misplaced[0]})" if misplaced else ")"))
    for clock, first, last in (("clk_core", "tx_mem42", "tx_mem126"), ("clk_lrx", "rx_mem42", "rx_mem126")):
        x = layout.pins[clock][1]
        low = places[first][0]
        high = places[last][0] + places[last][2]
        check.expect(low <= x <= high, f"{clock} at x {x:.2f} within its SRAM group {low:.1f} to {high:.1f}")


def check_top(layout, lef, check):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    check.expect(abs(height / width - DIE_ASPECT) < 0.01,
                 f"die {width:.1f} x {height:.1f} um (aspect {height / width:.3f}, target {DIE_ASPECT})")

    # lanes stacked north to south in R0, between the columns
    lane_width, lane_height = lef.size["ifec_lane"]
    lanes = [layout.components.get(f"u_lane{lane}") for lane in range(LANES)]
    check.expect(all(lane and lane[0] == "ifec_lane" and lane[3] == "N" and lane[4] == "FIXED" for lane in lanes),
                 "eight lanes, fixed in R0")
    if not all(lanes):
        return
    columns = [lanes[0][1] - die_x0, die_x1 - lanes[0][1] - lane_width]
    check.expect(all(lane[1] == lanes[0][1] for lane in lanes) and min(columns) >= COLUMN_UM - 0.01,
                 f"side columns of {columns[0]:.2f} and {columns[1]:.2f} um")
    ys = [lane[2] for lane in lanes]
    check.expect(ys == sorted(ys, reverse=True) and abs(ys[-1] - die_y0) < 1e-6, "lane 0 north, lane 7 on the south edge")
    tops = [die_y1 - NORTH_STRIP_UM] + ys[:-1]
    channels = [top - (y + lane_height) for top, y in zip(tops, ys)]
    check.expect(max(channels) <= CHANNEL_LIMIT_UM + 1e-6,
                 f"channels of {min(channels):.3f} to {max(channels):.3f} um (at most {CHANNEL_LIMIT_UM:.0f})")

    # SRAMs R90 in a run from the west end of each lane's channel, pins facing the lane
    problems = []
    for lane, (_, lane_x, lane_y, _, _) in enumerate(lanes):
        east = lane_x
        for group, master in SRAM_RUN:
            found = [(name, component) for name, component in layout.components.items()
                     if name.startswith(f"u_lane{lane}_{group}.") and component[0] == master]
            if len(found) != 1:
                problems.append(f"lane {lane} {group} missing")
                continue
            name, (_, x, y, orient, status) = found[0]
            gap = y - (lane_y + lane_height)
            if orient != "W" or status != "FIXED":
                problems.append(f"{name} is {orient} {status}, not R90 fixed")
            if not SRAM_LANE_GAP_UM[0] <= gap <= SRAM_LANE_GAP_UM[1]:
                problems.append(f"{name} is {gap:.2f} um from its lane")
            if x < east - 1e-6 or x - east > SRAM_GAP_UM + 0.1:
                problems.append(f"{name} breaks the run at x {x:.2f}")
            east = x + lef.size[master][1]
    check.expect(not problems, f"48 SRAMs in their runs ({len(problems)} faults"
                 + (f", first: {problems[0]})" if problems else ")"))

    # register file in the north strip, except lane i's status synchronizers, which sit
    # in the east end of the channel above lane i; port buffers in their columns
    strip = die_y1 - NORTH_STRIP_UM
    synchronizer = re.compile(r"^u_regs\.g_lane\\?\[(\d)\\?\]\.u_status_sync\.u_\w+_sync\.")
    stray = []
    far = []
    for name, (_, x, y, _, _) in layout.components.items():
        if not name.startswith("u_regs."):
            continue
        match = synchronizer.match(name)
        if not match:
            if y < strip - 1e-6:
                stray.append(name)
            continue
        lane = int(match.group(1))
        _, lane_x, lane_y, _, _ = lanes[lane]
        channel_top = tops[lane]
        if not (lane_y + lane_height - 1e-6 <= y <= channel_top + 1e-6
                and x >= lane_x + lane_width - SYNCHRONIZER_END_UM - 1e-6):
            far.append(name)
    check.expect(not stray, f"register file in the north strip ({len(stray)} cells outside)")
    check.expect(not far, f"status synchronizers in the east end of their lane's channel ({len(far)} cells elsewhere)")
    misplaced = 0
    buffers = 0
    for name, (master, x, y, _, _) in layout.components.items():
        if not re.match(r"^(input|output)\d+$", name):
            continue
        ports = [pin for net in {layout.net_of.get((name, "A")), layout.net_of.get((name, "Y"))} if net
                 for owner, pin in layout.net_members[net] if owner == "PIN"]
        side = "west" if any(TOP_WEST.match(port) for port in ports) else \
            "east" if any(TOP_EAST.match(port) for port in ports) else None
        if side:
            buffers += 1
            if (side == "west" and x + lef.size[master][0] > lanes[0][1] + 1e-6) or \
                    (side == "east" and x < lanes[0][1] + lane_width - 1e-6):
                misplaced += 1
    check.expect(misplaced == 0, f"{buffers} west and east port buffers in their columns ({misplaced} outside)")

    # pin sides
    wrong = []
    for name, (layer, x, y) in layout.pins.items():
        distance = {"west": x - die_x0, "east": die_x1 - x, "north": die_y1 - y, "south": y - die_y0}
        side = min(distance, key=distance.get)
        expected = "west" if TOP_WEST.match(name) else "east" if TOP_EAST.match(name) else "north"
        if side != expected or layer not in SIDE_LAYERS[expected]:
            wrong.append(f"{name} on the {side} edge on {layer}")
    check.expect(not wrong, f"{len(layout.pins)} pins on their edges ({len(wrong)} not"
                 + (f", first {wrong[0]})" if wrong else ")"))



def check_chains(layout, lef, check, chain_numbers):
    master = {name: component[0] for name, component in layout.components.items()}

    def loads(net):
        """Load pins reached from a net through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in layout.net_members[current]:
                if owner == "PIN":
                    found.append((owner, pin))
                    continue
                cell = master[owner]
                if lef.direction[cell].get(pin) != "INPUT":
                    continue
                if re.match(r"^(BUF|INV)", cell):
                    output = next(p for p, d in lef.direction[cell].items() if d == "OUTPUT")
                    if (owner, output) in layout.net_of:
                        pending.append(layout.net_of[owner, output])
                else:
                    found.append((owner, pin))
        return found

    def clock_root(net, depth=0):
        for owner, pin in layout.net_members[net]:
            if owner == "PIN":
                return pin
            cell = master[owner]
            if lef.direction[cell].get(pin) == "OUTPUT" and depth < 64:
                inputs = [p for p, d in lef.direction[cell].items()
                          if d == "INPUT" and (owner, p) in layout.net_of]
                follow = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
                if follow:
                    return clock_root(layout.net_of[owner, follow], depth + 1)
        return None

    scan_flops = {name for name, cell in master.items() if cell.startswith("SDFH")}
    plain_flops = [name for name, cell in master.items() if re.match(r"^(DFF|DHL|DLL)", cell)]
    check.expect(not plain_flops, f"every register is a scan flop ({len(plain_flops)} plain)")

    chained = set()
    chains = {}
    for chain in chain_numbers:
        start = layout.net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            check.expect(False, f"scan_in[{chain}] drives a chain")
            continue
        order = []
        net = start
        while True:
            following = [owner for owner, pin in loads(net) if pin == "SI" and owner in scan_flops]
            if len(following) != 1:
                ports = [pin for owner, pin in loads(net) if owner == "PIN"]
                ended = f"scan_out[{chain}]" in ports
                break
            flop = following[0]
            if flop in chained:
                ended = False
                break
            order.append(flop)
            chained.add(flop)
            net = layout.net_of.get((flop, "QN"))
            if net is None:
                ended = False
                break
        domains = {clock_root(layout.net_of[flop, "CLK"]) for flop in order}
        domain = next(iter(domains)) if len(domains) == 1 else None
        last = order[-1] if order else None
        problems = []
        if not ended or not order:
            problems.append("does not run from scan_in to scan_out")
        if domain not in CLOCK_PORTS:
            problems.append(f"mixes or lacks clock domains ({', '.join(sorted(map(str, domains)))})")
        if last and FIRST_STAGE.search(last):
            problems.append(f"ends on the synchronizer first stage {last}")
        check.expect(not problems, f"chain {chain} ({domain}): {len(order)} flops"
                     + (", " + ", ".join(problems) if problems else ""))
        chains[chain] = (order, domain)
    check.expect(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

    by_domain = collections.defaultdict(list)
    for order, domain in chains.values():
        by_domain[domain].append(len(order))
    for domain, lengths in sorted(by_domain.items(), key=lambda item: str(item[0])):
        check.expect(max(lengths) - min(lengths) <= 1,
                     f"{domain}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(2)
