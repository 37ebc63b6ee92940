#!/usr/bin/env python3
"""Zeroes the dates in a GDS file's BGNLIB and BGNSTR records, in place.

KLayout writes the time of writing there, so without this the same layout
gives a different file, and the hand-off manifest's hash, on every build.
Only those 24-byte date fields change; every other byte stays as written.
Usage: gds_no_dates.py FILE
"""
import mmap
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400
DATES = 24  # two dates of six 2-byte fields


def main(path):
    with open(path, "r+b") as f, mmap.mmap(f.fileno(), 0) as gds:
        pos, size, zeroed = 0, len(gds), 0
        while pos + 4 <= size:
            length, kind = struct.unpack_from(">HH", gds, pos)
            if length < 4 or pos + length > size:
                sys.exit(f"FAIL: {path}: bad record of {length} bytes at {pos}")
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + DATES:
                    sys.exit(f"FAIL: {path}: date record of {length} bytes at {pos}")
                gds[pos + 4:pos + 4 + DATES] = bytes(DATES)
                zeroed += 1
            pos += length
            if kind == ENDLIB:
                break
        else:
            sys.exit(f"FAIL: {path}: no ENDLIB record")
        if zeroed < 2:
            sys.exit(f"FAIL: {path}: {zeroed} date records, expected the library's and a cell's")
    print(f"{path}: dates zeroed in {zeroed} records")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
