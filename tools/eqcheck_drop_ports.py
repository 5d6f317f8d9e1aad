#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of its top module turned into plain wires.

The equivalence check compares the lane with its scan outputs removed on both sides: the RTL
ties them low, while the stitched netlist drives them from the chains. The assigns that drive a
removed port go too. A placed netlist can name the tie net that once fed the port after the
port's own bits, and that assign would then be a second driver.
"""
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not found on {top}: {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: match.start(2)] + kept + text[match.end(2) :]
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;)")
        text, count = declaration.subn(r"wire\1", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration for {port}")
        driver = re.compile(r"^\s*assign\s+\\?" + re.escape(port) + r"\b[^;]*;\n", re.M)
        text = driver.sub("", text)
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eqcheck_drop_ports.py IN OUT TOP PORT..")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
