#!/usr/bin/env python3
"""Workload figures of a bench log against the specification's targets."""

import argparse
import csv
import os
import re
import sys
import tomllib

FIGURES = ("words_per_kcycle", "tx_latency_cycles", "rx_latency_cycles", "decoder_occupancy_pct")


class FigureError(Exception):
    pass


def read_figures(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FigureError(f"cannot read the log: {error}")
    if "BENCH PASS" not in (line.strip() for line in lines):
        raise FigureError(f"{path}: the run did not end with BENCH PASS")
    if any(line.startswith("BENCH FAIL") for line in lines):
        raise FigureError(f"{path}: the run has a BENCH FAIL line")
    figures = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("FIGURE "):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if match is None:
            raise FigureError(f"{path}:{number}: cannot read '{line.strip()}'")
        name, value = match.group(1), float(match.group(2))
        if name in figures and figures[name] != value:
            raise FigureError(f"{path}:{number}: {name} given twice ({figures[name]:g} and {value:g})")
        figures[name] = value
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise FigureError(f"{path}: no FIGURE line for {', '.join(missing)}")
    return figures


# [[goal]] entries of the limits file name the figures as sign-off does, with a bench_ prefix
def read_targets(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise FigureError(f"cannot read the limits: {error}")
    targets = {}
    for goal in limits.get("goal", []):
        name = goal.get("figure", "").removeprefix("bench_")
        if name in FIGURES:
            targets[name] = (goal.get("min"), goal.get("max"))
    for name in ("words_per_kcycle", "tx_latency_cycles", "rx_latency_cycles"):
        if name not in targets:
            raise FigureError(f"{path}: no goal for bench_{name}")
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--limits", required=True, help="limits file with the bench goals")
    parser.add_argument("--csv", required=True, help="table to write")
    args = parser.parse_args()
    try:
        figures = read_figures(args.log)
        targets = read_targets(args.limits)
    except FigureError as error:
        print(f"BENCH FIGURES FAIL: {error}")
        return 1

    rows = []
    failures = []
    for name in FIGURES:
        value = figures[name]
        low, high = targets.get(name, (None, None))
        if low is not None:
            target = f">= {low:g}"
            met = value >= low
        elif high is not None:
            target = f"<= {high:g}"
            met = value <= high
        else:
            target = ""
            met = None
        result = "recorded" if met is None else ("met" if met else "missed")
        if met is False:
            failures.append(f"{name} {value:g}, target {target}")
        rows.append({"figure": name, "value": f"{value:g}", "target": target, "result": result})
        print(f"{name:24s} {value:10g}  {target:8s} {result}")

    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["figure", "value", "target", "result"])
        writer.writeheader()
        writer.writerows(rows)
    if failures:
        print(f"BENCH FIGURES FAIL: {'; '.join(failures)}")
        return 1
    print(f"BENCH FIGURES PASS: {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
