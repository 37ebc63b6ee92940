#!/usr/bin/env python3
"""Writes a small GDS file for the tests of flow/scripts/gds_no_dates.py.

Usage: tiny_gds.py OUT [--no-endlib]. The library and its one cell carry
non-zero dates; with --no-endlib the file ends without its ENDLIB record.
"""
import struct
import sys


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def main(out, no_endlib):
    dates = struct.pack(">12H", 2026, 12, 25, 21, 0, 0, 2026, 12, 25, 21, 0, 1)
    gds = (record(0x0002, struct.pack(">H", 600))            # HEADER
           + record(0x0102, dates)                          # BGNLIB
           + record(0x0206, b"LIB\0")                       # LIBNAME
           + record(0x0305, bytes(16))                      # UNITS
           + record(0x0502, dates)                          # BGNSTR
           + record(0x0606, b"TOP\0")                       # STRNAME
           + record(0x0700))                                # ENDSTR
    if not no_endlib:
        gds += record(0x0400)                               # ENDLIB
    with open(out, "wb") as f:
        f.write(gds)


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3) or sys.argv[2:] not in ([], ["--no-endlib"]):
        sys.exit(__doc__)
    main(sys.argv[1], len(sys.argv) == 3)
