#!/usr/bin/env python3
"""Writes the intended SRAM clock offsets from the top's global-route clock report.

Each SRAM clock branch is a chain of buffers that the flow sizes at SS for a
lead of 90 ps on the mean arrival at its lane's registers. The intended offset
of an SRAM's clock pins is the lead that the built branch gives at global
routing, where the flow reports it for each lane and side (the middle of the
side's range), before extraction; the offset table then holds the extracted
arrival to it.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER = ("# Intended clock arrival of each SRAM clock pin at SS, less the mean arrival at its lane's "
          "registers of the same clock, in ps (negative is early): the lead of the built branch at "
          "global routing, written by scripts/offset_intent.py from the top's SRAM clock report; do not edit.")
GROUPS = {"tx": (("mem42", "g_64x64"), ("mem84", "g_128x64"), ("mem126", "g_128x64")),
          "rx": (("mem42", "g_64x64"), ("mem84", "g_128x64"), ("mem126", "g_128x64"))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.report).read_text()
    slow = text.split("scene slow", 1)
    if len(slow) != 2:
        sys.exit(f"{args.report}: no slow scene")
    slow = slow[1].split("scene ", 1)[0]
    leads = {}
    for line in slow.splitlines():
        match = re.match(r"^\s*(\d+)\s+(tx|rx)\s+\S+\s+\S+\s+\S+\s+\S+\s+(-?\d+)\.\.(-?\d+)\s*$", line)
        if match:
            lane, side, low, high = match.groups()
            leads[int(lane), side] = (int(low) + int(high)) / 2
        elif line.strip() and not line.startswith("lane"):
            sys.exit(f"{args.report}: unparsed line: {line}")
    if len(leads) != 16:
        sys.exit(f"{args.report}: {len(leads)} lane sides, not 16")

    rows = [HEADER, "pin,clock,intended_offset_ps,reason"]
    for lane in range(8):
        for side in ("tx", "rx"):
            clock = "clk_core" if side == "tx" else f"clk_lrx{lane}"
            lead = leads[lane, side]
            for memory, view in GROUPS[side]:
                for pin in ("rclk", "wclk"):
                    reason = (f"{side.upper()} SRAM clock branch sized at SS for a 90 ps lead, "
                              "so that the write bus holds at FF and the read data keeps setup at SS")
                    rows.append(f'u_lane{lane}_{side}_{memory}.{view}.u_macro/{pin},{clock},{-lead:g},"{reason}"')
    Path(args.output).write_text("\n".join(rows) + "\n")
    print(f"wrote {args.output}: {len(rows) - 2} pins")


if __name__ == "__main__":
    main()
