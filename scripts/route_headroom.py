#!/usr/bin/env python3
"""Free routing tracks of the global route, per layer, in the top's channels
and strips and beside the spare cell groups of each level.

usage: route_headroom.py --dump LEVEL=GCELLS --spares LEVEL=CSV [..] --report RST

GCELLS is the gcell dump of a level's global route (flow/route_headroom.tcl).
The level's route line and congestion report are read from the same folder.
"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bus_plan_check import box_contains, floorplan, inside_polygon  # noqa: E402

TOP = "sorrento_xtc"
SPARE_HEADER = ["instance", "cell", "x_um", "y_um", "group"]
SPARE_USES = ["free", "used"]
REGIONS = ["west strip", "south strip", "north strip", "c01", "c12", "c23", "east strip", "top region"]


class Fault(Exception):
    pass


class Level:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.die = []
        self.blocks = {}
        self.masters = {}
        self.layers = []
        self.direction = {}
        self.share = {}
        self.grid_x = []
        self.grid_y = []
        self.capacity = {}
        self.usage = {}
        self.read()

    def read(self):
        if not os.path.isfile(self.path):
            raise Fault("%s is missing" % self.path)
        ended = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                where = "%s:%d" % (self.path, number)
                if ended:
                    raise Fault("%s: text after the end line" % where)
                if not words or words[0].startswith("#"):
                    continue
                try:
                    ended = self.read_line(words)
                except (ValueError, IndexError):
                    raise Fault("%s: unparsed line: %s" % (where, line.strip()))
        if not ended:
            raise Fault("%s has no end line, so the dump was cut short" % self.path)
        self.check()

    def read_line(self, words):
        kind = words[0]
        if kind == "gcell" and len(words) == 6:
            layer, x, y, capacity, usage = words[1], int(words[2]), int(words[3]), int(words[4]), int(words[5])
            if layer not in self.direction or capacity < 0 or usage < 0:
                raise ValueError
            self.capacity[layer, x, y] = capacity
            self.usage[layer, x, y] = usage
        elif kind == "design" and len(words) == 2:
            self.design = words[1]
        elif kind == "die" and len(words) >= 9 and len(words) % 2 == 1:
            numbers = [float(word) for word in words[1:]]
            self.die = list(zip(numbers[0::2], numbers[1::2]))
            if self.die[0] == self.die[-1]:
                self.die.pop()
        elif kind == "block" and len(words) == 8:
            self.blocks[words[1]] = (words[2], words[3], tuple(float(word) for word in words[4:8]))
        elif kind == "master" and len(words) == 4:
            self.masters[words[1]] = (float(words[2]), float(words[3]))
        elif kind == "layer" and len(words) == 5 and words[2] in ("HORIZONTAL", "VERTICAL") \
                and words[3] in ("signal", "other"):
            if words[3] == "signal":
                self.layers.append(words[1])
                self.direction[words[1]] = words[2]
                self.share[words[1]] = float(words[4])
        elif kind == "grid_x" and len(words) > 2:
            self.grid_x = [float(word) for word in words[1:]]
        elif kind == "grid_y" and len(words) > 2:
            self.grid_y = [float(word) for word in words[1:]]
        elif kind == "end" and len(words) == 1:
            return True
        else:
            raise ValueError
        return False

    def check(self):
        if self.design is None or not self.die or not self.grid_x or not self.grid_y or not self.layers:
            raise Fault("%s lacks its design, die, grid or layer lines" % self.path)
        self.width = max(x for x, _ in self.die)
        self.height = max(y for _, y in self.die)
        self.nx, self.ny = len(self.grid_x), len(self.grid_y)
        for layer in self.layers:
            missing = sum(1 for x in range(self.nx) for y in range(self.ny) if (layer, x, y) not in self.capacity)
            if missing:
                raise Fault("%s: %s has no capacity figure for %d gcells" % (self.path, layer, missing))
            if not any(self.capacity[layer, x, y] for x in range(self.nx) for y in range(self.ny)):
                raise Fault("%s: %s has no capacity in any gcell" % (self.path, layer))

    def cell_box(self, x, y):
        right = self.grid_x[x + 1] if x + 1 < self.nx else self.width
        top = self.grid_y[y + 1] if y + 1 < self.ny else self.height
        return (self.grid_x[x], self.grid_y[y], right, top)

    def free(self, layer, x, y):
        return self.capacity[layer, x, y] - self.usage[layer, x, y]

    def index(self, edges, value):
        found = 0
        for number, edge in enumerate(edges):
            if edge <= value + 1e-6:
                found = number
        return found

    def blocked(self, x, y):
        x1, y1, x2, y2 = self.cell_box(x, y)
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        if not inside_polygon(self.die, *centre):
            return True
        return any(box_contains(block, *centre) for _, _, block in self.blocks.values())


# overflow, from the congestion report or the route line

def read_overflow(level):
    folder = os.path.dirname(level.path)
    line_path = os.path.join(folder, "5_1_global_route_route.txt")
    report_path = os.path.join(folder, "5_1_global_route_congestion.rpt")
    if not os.path.isfile(line_path):
        raise Fault("%s is missing" % line_path)
    match = re.search(r" overflow (\d+) ", open(line_path).read())
    if not match:
        raise Fault("%s has no overflow figure" % line_path)
    total = int(match.group(1))
    overflow = {}
    if total == 0 and not os.path.exists(report_path):
        return overflow, 0
    if not os.path.isfile(report_path):
        raise Fault("%s gives overflow %d, but %s is missing" % (line_path, total, report_path))
    text = open(report_path).read()
    entries = re.findall(
        r"violation type: (Horizontal|Vertical) congestion\n\tsrcs: .*?\n\tcomment: capacity:(\d+) usage:(\d+) "
        r"congestion:(\d+)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
    if text.count("violation type") != len(entries):
        raise Fault("%s has entries that could not be read" % report_path)
    if sum(int(entry[3]) for entry in entries) != total:
        raise Fault("%s does not add up to the overflow of %s" % (report_path, line_path))

    # Every edge over capacity must read as full in the dump too. The
    # dump caps usage at the capacity, so it shows such an edge as zero.
    for kind, capacity, usage, over, x1, y1, _, _ in entries:
        x, y = level.index(level.grid_x, float(x1)), level.index(level.grid_y, float(y1))
        if abs(level.grid_x[x] - float(x1)) > 1e-3 or abs(level.grid_y[y] - float(y1)) > 1e-3:
            raise Fault("%s: an entry at (%s, %s) lies off the gcell grid" % (report_path, x1, y1))
        direction = kind.upper()
        free = sum(level.free(layer, x, y) for layer in level.layers if level.direction[layer] == direction)
        if free > 0:
            raise Fault("%s: %s edge at (%s, %s) is over capacity by %s, but the dump has %d free tracks"
                        % (report_path, kind.lower(), x1, y1, over, free))
        overflow[direction, x, y] = overflow.get((direction, x, y), 0) + int(over)
    return overflow, len(entries)


# channels and strips of the top

class Shim:
    def __init__(self, level):
        self.die = level.die
        self.components = {}
        self.macros = {}
        for name, (master, orient, box) in level.blocks.items():
            self.components[name] = (master, (box[0], box[1], "N" if orient == "R0" else orient))
            self.macros[master] = {"size": (box[2] - box[0], box[3] - box[1])}


def region_gcells(level, box, upright):
    # A gcell's figure is that of its edge to the east or north neighbour.
    # Positions along a region take the edges between gcells centred in it,
    # less the one at each end, where wires turn into the next region and
    # the east strip meets the closed notch floor. The gcells across it
    # count by any overlap, because a partition blocks every layer.
    x1, y1, x2, y2 = box
    columns = [x for x in range(level.nx) if overlaps(level.cell_box(x, 0)[0::2], (x1, x2))]
    rows = [y for y in range(level.ny) if overlaps(level.cell_box(0, y)[1::2], (y1, y2))]
    centred_columns = [x for x in columns if x1 <= sum(level.cell_box(x, 0)[0::2]) / 2 < x2]
    centred_rows = [y for y in rows if y1 <= sum(level.cell_box(0, y)[1::2]) / 2 < y2]
    if upright:
        centred_rows = centred_rows[1:-2]
        sections = [(y, [(x, y) for x in columns]) for y in centred_rows]
    else:
        centred_columns = centred_columns[1:-2]
        sections = [(x, [(x, y) for y in rows]) for x in centred_columns]
    return sections, [(x, y) for x in centred_columns for y in centred_rows]


def overlaps(span, limits):
    return min(span[1], limits[1]) - max(span[0], limits[0]) > 1e-6


def channel_rows(level, overflow):
    regions = floorplan(Shim(level), Shim(level).macros, {})[1]
    rows = []
    for name in REGIONS:
        box = regions[name]
        for upright in ([True] if name in ("west strip", "c12", "c23", "east strip") else
                        [False] if name != "top region" else [False, True]):
            direction = "VERTICAL" if upright else "HORIZONTAL"
            along = [layer for layer in level.layers if level.direction[layer] == direction]
            sections, inside = region_gcells(level, box, upright)
            if not sections or not inside:
                raise Fault("%s holds no gcell" % name)
            tight = min(inside, key=lambda cell: (sum(level.free(layer, *cell) for layer in along), cell))
            position, cells = min(sections, key=lambda item: (
                sum(level.free(layer, x, y) for layer in along for x, y in item[1]), item[0]))
            across = sum(level.free(layer, x, y) for layer in along for x, y in cells)
            at = level.cell_box(*cells[0])
            over = sum(value for (kind, x, y), value in overflow.items() if kind == direction and (x, y) in inside)
            rows.append({
                "region": name,
                "runs": "north-south" if upright else "east-west",
                "gcell": level.cell_box(*tight),
                "free": [level.free(layer, *tight) for layer in level.layers],
                "along": sum(level.free(layer, *tight) for layer in along),
                "across": across,
                "at": ("y %.1f" % at[1]) if upright else ("x %.1f" % at[0]),
                "overflow": over,
            })
    return rows


# spare groups

def read_spares(path, level):
    if not os.path.isfile(path):
        raise Fault("spare list %s is missing" % path)
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    if not lines:
        raise Fault("spare list %s is empty" % path)
    reader = csv.reader(lines)
    header = [field.strip() for field in next(reader)]
    if header not in (SPARE_HEADER, SPARE_HEADER + ["use"]):
        raise Fault("spare list %s: header %s, expected %s with or without use" % (path, ",".join(header),
                                                                                   ",".join(SPARE_HEADER)))
    groups = {}
    used = {}
    names = set()
    for number, fields in enumerate(reader, 2):
        where = "spare list %s, row %d" % (path, number)
        fields = [field.strip() for field in fields]
        if len(fields) != len(header):
            raise Fault("%s has %d fields" % (where, len(fields)))
        instance, cell, x, y, group = fields[:5]
        use = fields[5] if len(fields) > 5 else "free"
        if use not in SPARE_USES:
            raise Fault("%s: use '%s' is neither free nor used" % (where, use))
        if not group:
            raise Fault("%s names no group" % where)
        if not instance or instance in names:
            raise Fault("%s: instance '%s' is empty or given twice" % (where, instance))
        names.add(instance)
        if cell not in level.masters:
            raise Fault("%s: %s is no cell of the library" % (where, cell))
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise Fault("%s: the location is not a number" % where)
        width, height = level.masters[cell]
        box = (x, y, x + width, y + height)
        if not all(inside_polygon(level.die, px, py) for px, py in ((box[0], box[1]), (box[2] - 1e-3, box[3] - 1e-3))):
            raise Fault("%s: %s lies outside the die of %s" % (where, instance, level.design))
        for name, (_, _, block) in level.blocks.items():
            if overlaps(box[0::2], block[0::2]) and overlaps(box[1::2], block[1::2]):
                raise Fault("%s: %s overlaps %s" % (where, instance, name))
        groups.setdefault(group, []).append(box)
        used[group] = used.get(group, 0) + (use == "used")
    if not groups:
        raise Fault("spare list %s has a header but no cells" % path)
    return groups, used


def group_rows(level, groups, used, overflow):
    rows = []
    for group in sorted(groups):
        boxes = groups[group]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        x1 = max(0, level.index(level.grid_x, box[0]) - 1)
        x2 = min(level.nx - 1, level.index(level.grid_x, box[2] - 1e-3) + 1)
        y1 = max(0, level.index(level.grid_y, box[1]) - 1)
        y2 = min(level.ny - 1, level.index(level.grid_y, box[3] - 1e-3) + 1)
        cells = [(x, y) for x in range(x1, x2 + 1) for y in range(y1, y2 + 1)]
        open_cells = [cell for cell in cells if not level.blocked(*cell)]
        if not open_cells:
            raise Fault("spare group %s of %s lies among blocked gcells only" % (group, level.design))
        rows.append({
            "group": group,
            "cells": "%d (%d used)" % (len(boxes), used[group]) if used[group] else len(boxes),
            "box": box,
            "gcells": "%d (%d blocked)" % (len(open_cells), len(cells) - len(open_cells)),
            "free": [min(level.free(layer, *cell) for cell in open_cells) for layer in level.layers],
            "overflow": sum(value for (_, x, y), value in overflow.items() if (x, y) in cells),
        })
    return rows


# reStructuredText

def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def um_box(box):
    return "%.1f, %.1f to %.1f, %.1f" % box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", action="append", required=True, metavar="LEVEL=GCELLS")
    parser.add_argument("--spares", action="append", required=True, metavar="LEVEL=CSV")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        dumps = dict(item.split("=", 1) for item in args.dump)
        spares = dict(item.split("=", 1) for item in args.spares)
        if TOP not in dumps:
            raise Fault("no dump of %s given" % TOP)
        lines = [".. generated by scripts/route_headroom.py from %s" % ", ".join(dumps[name] for name in sorted(dumps)),
                 ".. and %s" % ", ".join(spares[name] for name in sorted(spares)), ""]
        for name in sorted(dumps, key=lambda design: design != TOP):
            level = Level(dumps[name])
            if level.design != name:
                raise Fault("%s holds %s, not %s" % (dumps[name], level.design, name))
            if name not in spares:
                raise Fault("no spare list given for %s" % name)
            overflow, entries = read_overflow(level)
            print("route_headroom: %s, %d x %d gcells, layers %s, %d overflow entries checked against the dump"
                  % (name, level.nx, level.ny, " ".join(level.layers), entries))
            shares = ", ".join("%s %g" % (layer, level.share[layer]) for layer in level.layers)
            if name == TOP:
                rows = channel_rows(level, overflow)
                lines += ["Channels and strips of ``%s`` (shares held back: %s)." % (name, shares), ""]
                lines += table(
                    ["Region", "Runs", "Tightest gcell (um)"] + level.layers + ["Along", "Across", "At", "Overflow"],
                    [[row["region"], row["runs"], um_box(row["gcell"])] + row["free"]
                     + [row["along"], row["across"], row["at"], row["overflow"]] for row in rows])
                lines.append("")
            groups, used = read_spares(spares[name], level)
            rows = group_rows(level, groups, used, overflow)
            lines += ["Spare groups of ``%s`` (shares held back: %s)." % (name, shares), ""]
            lines += table(["Group", "Cells", "Box (um)", "Gcells"] + level.layers + ["Overflow"],
                           [[row["group"], row["cells"], um_box(row["box"]), row["gcells"]] + row["free"]
                            + [row["overflow"]] for row in rows])
            lines.append("")
        for name in spares:
            if name not in dumps:
                raise Fault("a spare list is given for %s, which has no dump" % name)
    except Fault as fault:
        print("route_headroom: FAIL: %s" % fault)
        return 1

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
