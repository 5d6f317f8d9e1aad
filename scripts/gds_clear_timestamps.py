#!/usr/bin/env python3
"""Zero the dates of the BGNLIB and BGNSTR records of GDS files, in place."""

import argparse
import os
import struct
import sys
import tempfile

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
DATES_LENGTH = 4 + 12 * 2


def clear_dates(data):
    """Zero the dates in data (a bytearray) and return the number of records changed."""
    if len(data) < 4 or struct.unpack_from(">H", data, 2)[0] != HEADER:
        raise ValueError("does not start with a HEADER record")
    position = 0
    changed = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"ends at byte {len(data)} without ENDLIB")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position} does not fit the file")
        # All-zero dates are what KLayout writes with its time stamps turned off.
        if kind in DATED:
            if length != DATES_LENGTH:
                raise ValueError(f"{DATED[kind]} at byte {position} is {length} bytes long, not {DATES_LENGTH}")
            if any(data[position + 4:position + length]):
                data[position + 4:position + length] = bytes(length - 4)
                changed += 1
        position += length
        if kind == ENDLIB:
            break

    # Streams may be padded to a whole block after ENDLIB, but only with zeros.
    if any(data[position:]):
        raise ValueError(f"{len(data) - position} bytes after ENDLIB are not padding")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    for path in args.gds:
        with open(path, "rb") as stream:
            data = bytearray(stream.read())
        try:
            changed = clear_dates(data)
        except ValueError as error:
            print(f"ERROR: {path}: {error}; file left as it was", file=sys.stderr)
            return 1

        # Written beside the original and renamed, so a reader never sees half a file.
        if changed:
            folder = os.path.dirname(os.path.abspath(path))
            with tempfile.NamedTemporaryFile(dir=folder, prefix=".dates_", delete=False) as stream:
                stream.write(data)
            os.chmod(stream.name, os.stat(path).st_mode & 0o777)
            os.replace(stream.name, path)
        print(f"{path}: dates cleared in {changed} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
