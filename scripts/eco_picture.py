#!/usr/bin/env python3
"""Picture of a metal-only change: the cells around it and the wires of
the nets that it rerouted, before (grey, dashed) and after (by layer), as
PNG."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_gcells import def_nets, segments  # noqa: E402

LAYER_COLOURS = {"Metal1": (64, 96, 255), "Metal2": (224, 48, 48), "Metal3": (32, 160, 32),
                 "Metal4": (208, 160, 0), "Metal5": (160, 64, 192), "TopMetal1": (0, 160, 160)}
OUTLINE = (200, 200, 200)
MARKED = (255, 176, 96)
BEFORE = (144, 144, 144)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO = re.compile(r"^MACRO (\S+)$.*?^\s+SIZE ([\d.]+) BY ([\d.]+)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--changed", required=True, help="routed DEF after it")
    parser.add_argument("--lef", required=True, help="cell LEF, for the cells' sizes")
    parser.add_argument("--mark", action="append", default=[], help="instances drawn filled")
    parser.add_argument("--margin", type=float, default=15.0, help="um around the rerouted wires")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    units, start = def_nets(args.start)
    _, changed = def_nets(args.changed)
    names = sorted(name for name in set(start) | set(changed) if start.get(name) != changed.get(name))
    if not names:
        sys.exit("eco_picture: the two DEFs route every net alike")
    before = [s for name in names if name in start for s in segments(start[name], units)]
    after = [s for name in names if name in changed for s in segments(changed[name], units)]
    xs = [x for s in before + after for x in (s[1], s[3])]
    ys = [y for s in before + after for y in (s[2], s[4])]
    x0, x1 = min(xs) - args.margin, max(xs) + args.margin
    y0, y1 = min(ys) - args.margin, max(ys) + args.margin
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale)

    sizes = {name: (float(w), float(h)) for name, w, h in MACRO.findall(Path(args.lef).read_text())}
    cells = []
    for line in Path(args.changed).read_text().splitlines():
        match = COMPONENT.match(line)
        if match and match.group(2) in sizes:
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            w, h = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                w, h = h, w
            if x + w >= x0 and x <= x1 and y + h >= y0 and y <= y1:
                cells.append((name, x, y, w, h))
    missing = [name for name in args.mark if name not in {cell[0] for cell in cells}]
    if missing:
        sys.exit("eco_picture: no cell %s in the window" % ", ".join(missing))

    pixels = bytearray(b"\xff" * (args.width * height * 3))

    def fill(left, top, right, bottom, colour):
        left, right = max(0, int(left)), min(args.width, int(right) + 1)
        top, bottom = max(0, int(top)), min(height, int(bottom) + 1)
        for row in range(top, bottom):
            start = (row * args.width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    def px(x, y):
        return (x - x0) * scale, (y1 - y) * scale

    for name, x, y, w, h in cells:
        left, top = px(x, y + h)
        right, bottom = px(x + w, y)
        if name in args.mark:
            fill(left, top, right, bottom, MARKED)
        for edge in ((left, top, right, top), (left, bottom, right, bottom), (left, top, left, bottom),
                     (right, top, right, bottom)):
            fill(*edge, OUTLINE)
    for colour, half, dash, wires in ((BEFORE, 1, 6, before), (None, 1.5, 0, after)):
        for layer, ax, ay, bx, by in wires:
            (pa, qa), (pb, qb) = px(ax, ay), px(bx, by)
            length = max(abs(pb - pa), abs(qb - qa))
            step = dash if dash else max(length, 1)
            at = 0.0
            while at <= length:
                end = min(at + step, length)
                ua = pa + (pb - pa) * at / max(length, 1)
                va = qa + (qb - qa) * at / max(length, 1)
                ub = pa + (pb - pa) * end / max(length, 1)
                vb = qa + (qb - qa) * end / max(length, 1)
                fill(min(ua, ub) - half, min(va, vb) - half, max(ua, ub) + half, max(va, vb) + half,
                     colour or LAYER_COLOURS.get(layer, (0, 0, 0)))
                at += 2 * step if dash else step + 1

    rows = b"".join(b"\x00" + bytes(pixels[row * args.width * 3:(row + 1) * args.width * 3])
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    args.out.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0))
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
    print("eco_picture: %d nets, %d cells, %.0f x %.0f um from %.1f, %.1f"
          % (len(names), len(cells), x1 - x0, y1 - y0, x0, y0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
