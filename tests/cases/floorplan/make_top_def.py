#!/usr/bin/env python3
"""Writes a small placed ifec_top DEF that keeps every floorplan rule, for the floorplan check's self-test."""

import argparse
import math
import re
from pathlib import Path

DBU = 1000
LANES = 8
TOP_CHAINS = range(192, 195)
GROUPS = {
    "west": (("tx_mem42", "fakeregfile_64x64"), ("tx_mem84", "fakeregfile_128x64"),
             ("tx_mem126", "fakeregfile_128x64")),
    "east": (("rx_mem42", "fakeregfile_64x64"), ("rx_mem84", "fakeregfile_128x64"),
             ("rx_mem126", "fakeregfile_128x64")),
}
GAP = 2500
FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
SHAPES = {"M4": "( -42 -12 ) ( 42 12 )", "M6": "( -35 -16 ) ( 35 16 )", "M5": "( -12 -42 ) ( 12 42 )"}


def size(path, macro):
    text = Path(path).read_text()
    width, height = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S).groups()
    return round(float(width) * DBU), round(float(height) * DBU)


def pin_x(path, macro, pin):
    text = Path(path).read_text()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}", text, re.S).group(1)
    rect = re.search(rf"PIN {re.escape(pin)}\b.*?RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", body, re.S).groups()
    return round((float(rect[0]) + float(rect[1])) / 2 * DBU)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lef_dir = Path(args.platform) / "lef"
    sram = {master: size(lef_dir / f"{master}.lef", master) for master in ("fakeregfile_64x64", "fakeregfile_128x64")}
    lane_width, lane_height = size(args.lane_lef, "ifec_lane")

    # outline: lane on the M5 pitch beside a 5 um column and its group, bands on the M4 and M6 pitch
    group = sum(sram[master][0] + GAP for _, master in GROUPS["west"])
    lane_x = math.ceil((5000 + group) / 48) * 48
    lane_pitch = math.ceil((lane_height + 4000) / 192) * 192
    die_width = lane_width + 2 * lane_x
    die_height = (LANES - 1) * lane_pitch + lane_height + 10000
    column = lane_x - group

    components = []
    pins = []
    nets = []

    # lanes and their SRAM groups
    for lane in range(LANES):
        lane_y = (LANES - 1 - lane) * lane_pitch
        components.append(f"- u_lane{lane} ifec_lane + FIXED ( {lane_x} {lane_y} ) N ;")
        edge = lane_x
        for group_name, master in GROUPS["west"]:
            x = edge - GAP - sram[master][0]
            components.append(f"- u_lane{lane}_{group_name}.g_{master[12:]}.u_macro {master} "
                              f"+ FIXED ( {x} {lane_y} ) FN ;")
            edge = x
        edge = lane_x + lane_width
        for group_name, master in GROUPS["east"]:
            x = edge + GAP
            components.append(f"- u_lane{lane}_{group_name}.g_{master[12:]}.u_macro {master} "
                              f"+ FIXED ( {x} {lane_y} ) N ;")
            edge = x + sram[master][0]

        # side pins level with the lane pins they meet, each through a port buffer in its column
        top = lane_y + lane_height
        for name, lane_pin, layer, x, y, buffer_x in (
                (f"hrx{lane}_data[0]", "hrx_data[0]", "M4", 42, lane_y + 49116, 1000),
                (f"ltx{lane}_data[0]", "ltx_data[0]", "M6", die_width - 35, lane_y + 48912, die_width - 4000)):
            incoming = name.startswith("hrx")
            pins.append(f"- {name} + NET {name} + DIRECTION {'INPUT' if incoming else 'OUTPUT'} + USE SIGNAL\n"
                        f"  + PORT + LAYER {layer} {SHAPES[layer]} + FIXED ( {x} {y} ) N ;")
            buffer = f"input{lane}" if incoming else f"output{lane}"
            components.append(f"- {buffer} {BUFFER} + PLACED ( {buffer_x} {top - 2160} ) N ;")
            nets.append(f"- {escape(name)} ( PIN {name} ) ( {buffer} {'A' if incoming else 'Y'} ) ;")
            nets.append(f"- {buffer}_lane ( {buffer} {'Y' if incoming else 'A'} ) ( u_lane{lane} {lane_pin} ) ;")
        for name, layer, x in ((f"clk_hrx[{lane}]", "M6", 35), (f"rst_htx_n[{lane}]", "M4", 42),
                               (f"clk_lrx[{lane}]", "M6", die_width - 35), (f"rst_lrx_n[{lane}]", "M4", die_width - 42)):
            pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                        f"  + PORT + LAYER {layer} {SHAPES[layer]} + FIXED ( {x} {lane_y + 36000} ) N ;")

    # north edge: clocks over the columns, the rest over the middle
    north = die_height - 42
    for name, x in (("clk_core", column // 2 // 48 * 48 + 12), ("clk_cfg", die_width - column // 2 // 48 * 48 - 36),
                    ("rst_core_n", die_width // 2 // 48 * 48 + 12), ("rst_cfg_n", die_width // 2 // 48 * 48 + 204),
                    ("s_axi_awaddr[0]", 60012), ("scan_en", 200012)):
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                    f"  + PORT + LAYER M5 {SHAPES['M5']} + FIXED ( {x} {north} ) N ;")

    # register file in the strip, status synchronizers in the channel above each lane over its
    # status pins, one chain each
    clock_loads = []
    for index, chain in enumerate(TOP_CHAINS):
        lane = index
        lane_top = (LANES - 1 - lane) * lane_pitch + lane_height
        synchronizer = f"u_regs.g_lane[{lane}].u_status_sync.u_lock_sync.first_stage[0]$_DFF_P_"
        register = f"u_regs.control_q[{index}]$_DFF_P_"
        components.append(f"- {escape(synchronizer)} {FLOP} + PLACED ( {lane_x + pin_x(args.lane_lef, 'ifec_lane', 'tx_lock')} {lane_top + 1080} ) N ;")
        components.append(f"- {escape(register)} {FLOP} + PLACED ( {150000 + 2000 * index} {die_height - 5130} ) N ;")
        for name, x in ((f"scan_in[{chain}]", 220012 + 384 * index), (f"scan_out[{chain}]", 220204 + 384 * index)):
            pins.append(f"- {name} + NET {name} + DIRECTION {'INPUT' if 'in' in name else 'OUTPUT'} + USE SIGNAL\n"
                        f"  + PORT + LAYER M5 {SHAPES['M5']} + FIXED ( {x} {north} ) N ;")
        nets.append(f"- {escape(f'scan_in[{chain}]')} ( PIN scan_in[{chain}] ) ( {escape(synchronizer)} SI ) ;")
        nets.append(f"- scan_link{index} ( {escape(synchronizer)} QN ) ( {escape(register)} SI ) ;")
        nets.append(f"- {escape(f'scan_out[{chain}]')} ( {escape(register)} QN ) ( PIN scan_out[{chain}] ) ;")
        clock_loads += [f"( {escape(synchronizer)} CLK )", f"( {escape(register)} CLK )"]
    nets.append(f"- clk_cfg ( PIN clk_cfg ) {' '.join(clock_loads)} ;")

    tracks = [f"TRACKS X 12 DO {die_width // 48} STEP 48 LAYER M5 ;",
              f"TRACKS Y 12 DO {die_height // 48} STEP 48 LAYER M4 ;",
              f"TRACKS Y 16 DO {die_height // 64} STEP 64 LAYER M6 ;"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ifec_top ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;", *tracks,
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
