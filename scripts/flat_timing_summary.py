#!/usr/bin/env python3
"""Judges the flat timing sessions and gathers their figures in one CSV."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["mode", "corner", "check", "scope", "slack_ps", "tns_ps", "startpoint", "endpoint"]


def read_session(path):
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        sys.exit(f"{path}: no figures")
    for row in rows:
        try:
            float(row["slack_ps"])
            if row["tns_ps"]:
                float(row["tns_ps"])
        except ValueError:
            sys.exit(f"{path}: unparsed line {row}")

    # Setup is judged at the slow corner, hold at both.
    corner = rows[0]["corner"]
    expected = {"setup", "hold"} if corner == "SS" else {"hold"}
    found = {row["check"] for row in rows if row["scope"] == "design"}
    if found != expected:
        sys.exit(f"{path}: design figures for {sorted(found)}, expected {sorted(expected)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    rows = []
    for path in args.sessions:
        if not Path(path).is_file():
            sys.exit(f"no figures at {path}")
        rows += read_session(path)

    with open(args.output, "w", newline="") as target:
        writer = csv.DictWriter(target, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    failures = 0
    for row in rows:
        slack = float(row["slack_ps"])
        negative = slack < 0 or (row["tns_ps"] and float(row["tns_ps"]) < 0)
        failures += bool(negative)
        if row["scope"] == "design":
            tns = f", TNS {float(row['tns_ps']):.1f} ps"
            text = f"{row['check']} {row['mode']} {row['corner']}: worst {slack:.1f} ps{tns}"
        else:
            text = f"{row['check']} {row['mode']} {row['corner']} across {row['scope']}: worst {slack:.1f} ps"
        if negative:
            text += f" ({row['startpoint']} to {row['endpoint']})"
        print(("FAIL  " if negative else "PASS  ") + text)

    print(f"{failures} negative figure(s); table in {args.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
