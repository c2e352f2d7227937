#!/usr/bin/env python3
# ============================================================================
# gds_dates.py : fixed dates in a GDS's library and structure headers
# ============================================================================

"""Overwrite the modification and access dates of every BGNLIB and BGNSTR
record with one fixed date, in place, so that a rebuild from the same inputs
writes the same bytes."""

import argparse
import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
INT16  = 0x02

# 2000-01-01 00:00:00, twice: last modification, then last access
FIXED_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix_dates(path):
    headers = 0
    changed = 0
    with open(path, "r+b") as handle, mmap.mmap(handle.fileno(), 0) as data:
        size = len(data)
        offset = 0
        ended = False

        while offset + 4 <= size:
            length, record, datatype = struct.unpack_from(">HBB", data, offset)
            if length < 4 or offset + length > size:
                raise ValueError(f"{path}: bad record of length {length} at byte {offset}")

            if record in (BGNLIB, BGNSTR):
                if length != 28 or datatype != INT16:
                    raise ValueError(f"{path}: header record of length {length} at byte {offset}")
                if data[offset + 4:offset + 28] != FIXED_DATE:
                    data[offset + 4:offset + 28] = FIXED_DATE
                    changed += 1
                headers += 1

            offset += length
            if record == ENDLIB:
                ended = True
                break

        if not ended:
            raise ValueError(f"{path}: no ENDLIB record")
        if changed:
            data.flush()
    return headers, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.gds:
        try:
            headers, changed = fix_dates(path)
        except (OSError, ValueError) as error:
            print(f"gds_dates: {error}", file=sys.stderr)
            return 1
        print(f"gds_dates: {path}: {headers} headers, {changed} set to 2000-01-01")
    return 0


if __name__ == "__main__":
    sys.exit(main())
