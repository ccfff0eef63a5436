#!/usr/bin/env python3
"""Draw the global route's overflow over a level's outline as a PNG.

usage: congestion_map.py DEF REPORT PNG [--width PIXELS]

REPORT is the router's congestion report, one entry for each gcell edge
over its adjusted capacity. An empty or missing report draws no overflow,
but the file named must be given, so that a wrong path is seen.
"""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (0, 0, 0)
DIE = (60, 60, 60)
BLOCK = (70, 90, 130)
OVERFLOW = [(255, 200, 0), (255, 120, 0), (255, 0, 0)]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
    if not die:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    blocks = []
    for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if match.group(2) == "xtc_partition":
            blocks.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
    return points, blocks


def read_report(path):
    text = open(path).read() if path else ""
    entries = re.findall(
        r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:(\d+) usage:(\d+) "
        r"congestion:(\d+)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
    if text.count("violation type") != len(entries):
        sys.exit(f"congestion_map: {path} has entries that could not be read")
    return [(kind, int(over), float(x0), float(y0), float(x1), float(y1))
            for kind, _, _, over, x0, y0, x1, y1 in entries]


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--block-size", nargs=2, type=float, metavar=("W", "H"))
    args = parser.parse_args()

    points, blocks = read_def(args.def_file)
    entries = read_report(args.report)
    die_w = max(x for x, _ in points)
    die_h = max(y for _, y in points)
    scale = args.width / die_w
    width, height = args.width, int(die_h * scale) + 1
    rows = [[BACKGROUND] * width for _ in range(height)]

    for row in range(height):
        y = (height - 1 - row + 0.5) / scale
        for column in range(width):
            if inside(points, (column + 0.5) / scale, y):
                rows[row][column] = DIE

    if blocks and not args.block_size:
        sys.exit("congestion_map: give --block-size for the partitions")
    for _, bx, by in blocks:
        bw, bh = args.block_size
        for row in range(max(0, int(height - (by + bh) * scale)), min(height, int(height - by * scale))):
            for column in range(max(0, int(bx * scale)), min(width, int((bx + bw) * scale))):
                rows[row][column] = BLOCK

    # each overflowing gcell is drawn at least three pixels wide, so that
    # single ones stay visible at this scale
    for _, over, x0, y0, x1, y1 in entries:
        colour = OVERFLOW[min(len(OVERFLOW) - 1, (over - 1) // 4)]
        cx, cy = (x0 + x1) / 2 * scale, height - (y0 + y1) / 2 * scale
        half = max(1.5, (x1 - x0) * scale / 2)
        for row in range(max(0, int(cy - half)), min(height, int(cy + half) + 1)):
            for column in range(max(0, int(cx - half)), min(width, int(cx + half) + 1)):
                rows[row][column] = colour

    write_png(args.png, width, height, rows)
    total = sum(over for _, over, *_ in entries)
    print(f"congestion_map: {len(entries)} gcell edges over capacity by {total} tracks, drawn to {args.png}")


if __name__ == "__main__":
    main()
