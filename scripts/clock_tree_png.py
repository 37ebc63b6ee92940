#!/usr/bin/env python3
"""Draw a clock tree from flow/scripts/clock_tree_map.tcl's edges file.

Usage: clock_tree_png.py EDGES.csv DIE_WIDTH_UM DIE_HEIGHT_UM OUT.png

Each line runs from a driver to one of its loads, coloured by the clock's
arrival at the driver's output (blue early, red late, on the scale of the
file's own least and largest arrival, which are printed). Lines to
registers are drawn dim, lines to buffers and clock gates bright and on top.
"""
import csv
import struct
import sys
import zlib

WIDTH = 1200


def colour(value, low, high, dim):
    share = 0.0 if high <= low else min(1.0, max(0.0, (value - low) / (high - low)))
    red, blue = 255 * share, 255 * (1 - share)
    if dim:
        return (int(128 + red / 2), 200, int(128 + blue / 2))
    return (int(red), 30, int(blue))


def draw(pixels, width, height, x0, y0, x1, y1, rgb, thick):
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    for step in range(steps + 1):
        x = int(round(x0 + (x1 - x0) * step / steps))
        y = int(round(y0 + (y1 - y0) * step / steps))
        for dx in range(thick):
            for dy in range(thick):
                px, py = x + dx, y + dy
                if 0 <= px < width and 0 <= py < height:
                    pixels[py][px] = rgb


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, die_width, die_height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("no edges in %s" % path)
    key = [name for name in rows[0] if name.startswith("arrival_")][0]
    arrivals = [float(row[key]) for row in rows]
    low, high = min(arrivals), max(arrivals)
    scale = WIDTH / die_width
    height = int(die_height * scale) + 1
    pixels = [[(255, 255, 255)] * WIDTH for _ in range(height)]
    for row in sorted(rows, key=lambda row: row["kind"] != "register"):
        dim = row["kind"] == "register"
        x0, y0, x1, y1 = (float(row[name]) * scale for name in ("x0_um", "y0_um", "x1_um", "y1_um"))
        draw(pixels, WIDTH, height, x0, height - 1 - y0, x1, height - 1 - y1,
             colour(float(row[key]), low, high, dim), 1 if dim else 2)
    write_png(out, pixels, WIDTH, height)
    print("%s: %d wires, driver arrival %.1f ps (blue) to %.1f ps (red) at %s"
          % (out, len(rows), low, high, key[len("arrival_"):-3]))


if __name__ == "__main__":
    main()
