#!/usr/bin/env python3

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

SLACK_SHARE = 0.05
EDGE_TOLERANCE = 1.0
SECTION_STEP = 5.0
REPEATER_PATTERN = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")


class Bus:
    def __init__(self, name, route, anchors, timed=True, station=None):
        self.name = name
        self.route = route
        self.anchors = anchors
        self.timed = timed
        self.station = station


def partition_bus(name, route, members, station=None):
    return Bus(name, route, [("pin",) + member for member in members], station=station)


EVERYWHERE = ["west strip", "south strip", "north strip", "c01", "c12", "c23", "east strip", "top region"]

BUSES = [
    partition_bus("input to u_part0", ["west strip"], [("u_part0", "smp_*", "clk")]),
    partition_bus("input to u_part1", ["west strip"], [("u_part1", "smp_*", "clk")]),
    partition_bus("input to u_part2", ["west strip", "south strip", "c12"], [("u_part2", "smp_*", "clk")]),
    partition_bus("input to u_part3", ["west strip", "south strip", "c23"], [("u_part3", "smp_*", "clk")]),
    partition_bus("exchange 0 to 1", ["top region", "c01", "west strip"],
                  [("u_part0", "nbr_out_hi*", "clk"), ("u_part1", "nbr_in_lo*", "clk")], "c01"),
    partition_bus("exchange 1 to 0", ["top region", "c01", "west strip"],
                  [("u_part1", "nbr_out_lo*", "clk"), ("u_part0", "nbr_in_hi*", "clk")], "c01"),
    partition_bus("exchange 1 to 2", ["c12"],
                  [("u_part1", "nbr_out_hi*", "clk"), ("u_part2", "nbr_in_lo*", "clk")], "c12"),
    partition_bus("exchange 2 to 1", ["c12"],
                  [("u_part2", "nbr_out_lo*", "clk"), ("u_part1", "nbr_in_hi*", "clk")], "c12"),
    partition_bus("exchange 2 to 3", ["c23"],
                  [("u_part2", "nbr_out_hi*", "clk"), ("u_part3", "nbr_in_lo*", "clk")], "c23"),
    partition_bus("exchange 3 to 2", ["c23"],
                  [("u_part3", "nbr_out_lo*", "clk"), ("u_part2", "nbr_in_hi*", "clk")], "c23"),
    partition_bus("cleaned output of u_part0", ["c01", "west strip", "south strip"], [("u_part0", "cln_*", "clk")]),
    partition_bus("cleaned output of u_part1", ["south strip"], [("u_part1", "cln_*", "clk")]),
    partition_bus("cleaned output of u_part2", ["south strip"], [("u_part2", "cln_*", "clk")]),
    partition_bus("cleaned output of u_part3", ["south strip"], [("u_part3", "cln_*", "clk")]),
    partition_bus("readback and writes, u_part0", ["top region"],
                  [("u_part0", "rb_*", "clk"), ("u_part0", "cw_*", "clk")]),
    partition_bus("readback and writes, u_part1", ["top region", "c12"],
                  [("u_part1", "rb_*", "clk"), ("u_part1", "cw_*", "clk")]),
    partition_bus("readback and writes, u_part2", ["top region", "c23"],
                  [("u_part2", "rb_*", "clk"), ("u_part2", "cw_*", "clk")]),
    partition_bus("readback and writes, u_part3", ["top region", "c23", "south strip", "east strip"],
                  [("u_part3", "rb_*", "clk"), ("u_part3", "cw_*", "clk")]),
    partition_bus("ring to u_part0", ["top region", "north strip", "west strip"],
                  [("u_part0", "ring_in_*", "ring_clk")]),
    partition_bus("ring u_part0 to u_part1", ["top region", "north strip", "west strip"],
                  [("u_part0", "ring_out_*", "ring_clk")]),
    partition_bus("ring u_part1 to u_part2", ["c12"], [("u_part1", "ring_out_*", "ring_clk")]),
    partition_bus("ring u_part2 to u_part3", ["c23"], [("u_part2", "ring_out_*", "ring_clk")]),
    partition_bus("ring u_part3 to top", ["east strip", "south strip", "c23", "top region"],
                  [("u_part3", "ring_out_*", "ring_clk")]),
    Bus("strobes", ["top region"], [("port", "strobe_*", "clk")]),
    partition_bus("scan chains of u_part0", ["north strip", "west strip", "top region"],
                  [("u_part0", "scan_in[0]", "clk"), ("u_part0", "scan_out[0]", "clk"),
                   ("u_part0", "scan_in[1]", "ring_clk"), ("u_part0", "scan_out[1]", "ring_clk")]),
    partition_bus("scan chains of u_part1", ["north strip", "west strip", "top region", "c12"],
                  [("u_part1", "scan_in[0]", "clk"), ("u_part1", "scan_out[0]", "clk"),
                   ("u_part1", "scan_in[1]", "ring_clk"), ("u_part1", "scan_out[1]", "ring_clk")]),
    partition_bus("scan chains of u_part2", ["north strip", "top region", "c12", "c23"],
                  [("u_part2", "scan_in[0]", "clk"), ("u_part2", "scan_out[0]", "clk"),
                   ("u_part2", "scan_in[1]", "ring_clk"), ("u_part2", "scan_out[1]", "ring_clk")]),
    partition_bus("scan chains of u_part3", ["north strip", "top region", "c23", "south strip", "east strip"],
                  [("u_part3", "scan_in[0]", "clk"), ("u_part3", "scan_out[0]", "clk"),
                   ("u_part3", "scan_in[1]", "ring_clk"), ("u_part3", "scan_out[1]", "ring_clk")]),
    Bus("scan enable and test mode", EVERYWHERE, [("port", "scan_en", None), ("port", "test_mode", None)],
        timed=False),
    Bus("core reset", EVERYWHERE, [("port", "rst_n", "clk")]),
    Bus("ring reset", EVERYWHERE, [("port", "ring_rst_n", "ring_clk")]),
    Bus("core clock", EVERYWHERE, [("port", "clk", None)], timed=False),
    Bus("ring clock", EVERYWHERE, [("port", "ring_clk", None)], timed=False),
]


# tcl settings

def read_tcl_settings(path):
    values = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) \{([^}]*)\}", text, re.M):
        values[match.group(1)] = match.group(2).split()
    for match in re.finditer(r"^set (\w+) ([^\s{\[]+)\s*$", text, re.M):
        values[match.group(1)] = match.group(2)
    return values


# lef

class Layer:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.pitch = None
        self.width = None
        self.spacing = None


def read_lef(paths):
    layers = {}
    layer_order = []
    macros = {}
    for path in paths:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = Layer(words[1])
                routing = False
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", layer.name]:
                    item = lines[index].replace(";", " ").split()
                    if item[:2] == ["TYPE", "ROUTING"]:
                        routing = True
                    elif item[:1] == ["DIRECTION"]:
                        layer.direction = item[1]
                    elif item[:1] == ["PITCH"]:
                        layer.pitch = float(item[1])
                    elif item[:1] == ["WIDTH"] and len(item) == 2 and layer.width is None:
                        layer.width = float(item[1])
                    elif item[:1] == ["SPACING"] and len(item) == 2 and layer.spacing is None:
                        layer.spacing = float(item[1])
                    elif item[:2] == ["WIDTH", "0.00"] and layer.spacing is None:
                        layer.spacing = float(item[2])
                    index += 1
                if routing:
                    layers[layer.name] = layer
                    layer_order.append(layer.name)
            elif words[:1] == ["MACRO"] and len(words) == 2 and lines[index].startswith("MACRO"):
                name = words[1]
                macro = {"size": None, "pins": {}}
                index += 1
                pin = None
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    item = lines[index].replace(";", " ").split()
                    if item[:1] == ["SIZE"]:
                        macro["size"] = (float(item[1]), float(item[3]))
                    elif item[:1] == ["PIN"]:
                        pin = item[1]
                        macro["pins"][pin] = {"direction": None, "box": None}
                    elif item[:1] == ["DIRECTION"] and pin:
                        macro["pins"][pin]["direction"] = item[1]
                    elif item[:1] == ["RECT"] and pin and macro["pins"][pin]["box"] is None:
                        macro["pins"][pin]["box"] = tuple(float(value) for value in item[1:5])
                    elif item[:1] == ["END"] and pin and item[1:2] == [pin]:
                        pin = None
                    index += 1
                macros[name] = macro
            index += 1
    return layers, layer_order, macros


# def

def statements(text):
    for part in text.split(";"):
        words = part.split()
        if words:
            yield words


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def clean(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        corners = re.search(r"DIEAREA([^;]*);", text).group(1)
        numbers = [float(value) / self.units for value in re.findall(r"-?\d+", corners)]
        self.die = list(zip(numbers[0::2], numbers[1::2]))
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            location = None
            if "(" in words:
                at = words.index("(")
                location = (float(words[at + 1]) / self.units, float(words[at + 2]) / self.units,
                            words[at + 4] if len(words) > at + 4 else "N")
            self.components[clean(words[1])] = (words[2], location)
        self.ports = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-":
                continue
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            location = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    location = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units)
            self.ports[clean(words[1])] = (direction, location)
        self.straps = []
        for words in statements(section(text, "SPECIALNETS")):
            self.straps.extend(self.special_wires(words))
        self.nets = {}
        for words in statements(section(text, "NETS")):
            if words[0] != "-":
                continue
            self.nets[clean(words[1])] = self.parse_net(words)

    def special_wires(self, words):
        wires = []
        layer = None
        width = 0.0
        shape = None
        points = []
        index = 0
        while index <= len(words):
            word = words[index] if index < len(words) else None
            starts = word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words) \
                and re.fullmatch(r"\d+", words[index + 2])
            if word is None or starts:
                if layer and width > 0 and shape in ("STRIPE", "RING"):
                    wires.extend((layer, width, start, end) for start, end in zip(points, points[1:]))
                if word is None:
                    break
                layer = words[index + 1]
                width = float(words[index + 2]) / self.units
                shape = words[index + 5] if words[index + 3:index + 5] == ["+", "SHAPE"] else None
                points = []
                index += 3
                continue
            if word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                previous = points[-1] if points else (0.0, 0.0)
                points.append((previous[0] if x == "*" else float(x) / self.units,
                               previous[1] if y == "*" else float(y) / self.units))
                index = words.index(")", index) + 1
                continue
            index += 1
        return wires

    def parse_net(self, words):
        net = {"pins": [], "segments": [], "routed": False}
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                net["pins"].append((clean(words[index + 1]), clean(words[index + 2])))
                index = words.index(")", index) + 1
                continue
            index += 1
        layer = None
        previous = None
        routing = False
        while index < len(words):
            word = words[index]
            if word == "+":
                routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                index += 1
                continue
            if not routing:
                index += 1
                continue
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = words[index + 1]
                previous = None
                net["routed"] = True
                index += 2
                continue
            if word == "RECT" or word == "VIRTUAL":
                index = words.index(")", index) + 1
                continue
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                point = (previous[0] if x == "*" else float(x) / self.units,
                         previous[1] if y == "*" else float(y) / self.units)
                if previous is not None and point != previous:
                    net["segments"].append((layer, previous, point))
                previous = point
                index = words.index(")", index) + 1
                continue
            index += 1
        return net


# floorplan regions

def box_contains(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def inside_polygon(points, x, y):
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def floorplan(design, macros, settings):
    names = settings.get("partition_instances", ["u_part0", "u_part1", "u_part2", "u_part3"])
    boxes = {}
    for name in names:
        master, location = design.components[name]
        width, height = macros[master]["size"]
        if location[2] != "N":
            raise SystemExit("%s is placed in %s, the floorplan has every partition in R0" % (name, location[2]))
        boxes[name] = (location[0], location[1], location[0] + width, location[1] + height)
    xs = [x for x, y in design.die]
    ys = [y for x, y in design.die]
    width, height = max(xs), max(ys)
    notch = [point for point in design.die if point[0] not in (min(xs), max(xs)) or point[1] not in (min(ys), max(ys))]
    notch_x = min(x for x, y in notch) if notch else width
    notch_y = min(y for x, y in notch) if notch else height
    north, south_west, south_middle, south_east = (boxes[name] for name in names)
    south = min(box[1] for box in boxes.values())
    lower_top = max(south_west[3], south_middle[3], south_east[3])
    regions = {
        "west strip": (0.0, south, north[0], height),
        "south strip": (0.0, 0.0, width, south),
        "north strip": (north[0], north[3], north[2], height),
        "c01": (south_west[0], south_west[3], south_west[2], north[1]),
        "c12": (south_west[2], south, south_middle[0], lower_top),
        "c23": (south_middle[2], south, south_east[0], lower_top),
        "east strip": (south_east[2], south, width, notch_y),
        "top region": (north[2], lower_top, notch_x, height),
        "notch floor": (notch_x, lower_top, south_east[2], notch_y),
    }
    upright = {"west strip": True, "c12": True, "c23": True, "east strip": True,
               "south strip": False, "north strip": False, "c01": False, "notch floor": False}

    # every free point of the die lies in exactly one region
    step = 7.0
    faults = []
    y = step / 2
    while y < height:
        x = step / 2
        while x < width:
            if inside_polygon(design.die, x, y) and not any(box_contains(box, x, y) for box in boxes.values()):
                owners = [name for name, box in regions.items() if box_contains(box, x, y)]
                if len(owners) != 1:
                    faults.append((round(x, 1), round(y, 1), owners))
            x += step
        y += step
    if faults:
        raise SystemExit("the floorplan does not split into the planned regions, e.g. %s" % (faults[:3],))
    return boxes, regions, upright


def settings_faults(regions, settings):
    faults = []
    limit = float(settings.get("channel_max", 40.0))
    for name in ("c01", "c12", "c23"):
        box = regions[name]
        across = box[2] - box[0] if name != "c01" else box[3] - box[1]
        if across > limit + 1e-6:
            faults.append("%s is %.2f um wide, over the %.1f um limit" % (name, across, limit))
    for name, key in (("west strip", "west_strip"), ("south strip", "south_strip")):
        box = regions[name]
        across = box[2] - box[0] if name == "west strip" else box[3] - box[1]
        if key in settings and across + 1e-6 < float(settings[key]):
            faults.append("%s is %.2f um wide, less than the %s um set" % (name, across, settings[key]))
    return faults


# track capacity of a channel or strip

def capacity(region, upright, layers, counted, straps, adjustments):
    x1, y1, x2, y2 = region
    across = (x1, x2) if upright else (y1, y2)
    total = 0.0
    detail = {}
    for name in counted:
        layer = layers[name]
        if (layer.direction == "VERTICAL") != upright:
            continue
        first = math.ceil(across[0] / layer.pitch)
        last = math.floor(across[1] / layer.pitch)
        tracks = set(range(first, last + 1))
        keep = (layer.spacing or 0.0) + (layer.width or 0.0) / 2
        for strap_layer, width, start, end in straps:
            if strap_layer != name:
                continue
            if upright and start[0] == end[0] and x1 <= start[0] <= x2 \
                    and min(max(start[1], end[1]), y2) - max(min(start[1], end[1]), y1) >= x2 - x1:
                centre = start[0]
            elif not upright and start[1] == end[1] and y1 <= start[1] <= y2 \
                    and min(max(start[0], end[0]), x2) - max(min(start[0], end[0]), x1) >= y2 - y1:
                centre = start[1]
            else:
                continue
            low = centre - width / 2 - keep
            high = centre + width / 2 + keep
            tracks -= set(range(math.ceil(low / layer.pitch), math.floor(high / layer.pitch) + 1))
        share = 1.0 - adjustments.get(name, 0.0)
        detail[name] = (len(tracks), share)
        total += len(tracks) * share
    return total, detail


def lengthwise(segment, upright):
    layer, start, end = segment
    return start[0] == end[0] if upright else start[1] == end[1]


def clip(segment, box):
    layer, (xa, ya), (xb, yb) = segment
    lo_x, hi_x = max(min(xa, xb), box[0]), min(max(xa, xb), box[2])
    lo_y, hi_y = max(min(ya, yb), box[1]), min(max(ya, yb), box[3])
    if lo_x > hi_x or lo_y > hi_y:
        return None
    return (lo_x, lo_y, hi_x, hi_y)


def busiest_section(wires, region, upright):
    x1, y1, x2, y2 = region
    spans = []
    for net, segment in wires:
        if not lengthwise(segment, upright):
            continue
        part = clip(segment, region)
        if part is None:
            continue
        spans.append((net,) + ((part[1], part[3]) if upright else (part[0], part[2])))

    # A net counts once at a section, and sections within one width of
    # either end are left out, since wires turn into the next region there.
    start, stop = (y1, y2) if upright else (x1, x2)
    width = x2 - x1 if upright else y2 - y1
    best = 0
    position = start + width
    while position < stop - width:
        best = max(best, len({net for net, low, high in spans if low <= position <= high}))
        position += SECTION_STEP
    return best


# bus tracing

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        for name, net in design.nets.items():
            for owner, pin in net["pins"]:
                self.pin_net[(owner, pin)] = name

    def master(self, instance):
        return self.design.components[instance][0]

    def direction(self, owner, pin):
        if owner == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design.ports[pin][0], "INOUT")
        pins = self.macros.get(self.master(owner), {}).get("pins", {})
        return pins.get(pin, {}).get("direction") or "INPUT"

    def repeater(self, owner):
        if owner == "PIN":
            return False
        master = self.master(owner)
        if not REPEATER_PATTERN.match(master):
            return False
        pins = self.macros[master]["pins"]
        signal = [pin for pin, info in pins.items() if pin not in ("VDD", "VSS")]
        return len(signal) == 2

    def other_pin(self, owner, direction):
        pins = self.macros[self.master(owner)]["pins"]
        for pin, info in pins.items():
            if pin not in ("VDD", "VSS") and info["direction"] == direction:
                return pin
        return None

    def trace(self, net_name, forward):
        nets = []
        repeaters = []
        ends = []
        queue = [net_name]
        seen = set()
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            nets.append(name)
            for owner, pin in self.design.nets[name]["pins"]:
                direction = self.direction(owner, pin)
                if forward and direction == "INPUT" or not forward and direction == "OUTPUT":
                    if self.repeater(owner):
                        repeaters.append(owner)
                        step = self.other_pin(owner, "OUTPUT" if forward else "INPUT")
                        following = self.pin_net.get((owner, step))
                        if following:
                            queue.append(following)
                    elif not (owner != "PIN" and self.master(owner).startswith("sg13g2_antenna")):
                        ends.append((owner, pin))
        return nets, repeaters, ends


def expand(names, pattern):
    return sorted(name for name in names if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")))


def find_bus(bus, netlist, macros, design):
    members = []
    for kind, *rest in bus.anchors:
        if kind == "pin":
            instance, pattern, clock = rest
            master = design.components[instance][0]
            for pin in expand(macros[master]["pins"].keys(), pattern):
                outward = macros[master]["pins"][pin]["direction"] == "OUTPUT"
                members.append(((instance, pin), outward, clock))
        else:
            pattern, clock = rest
            for port in expand(design.ports.keys(), pattern):
                members.append((("PIN", port), design.ports[port][0] == "INPUT", clock))
    found = {"signals": len(members), "open": [], "nets": {}, "repeaters": set(), "ends": [], "clocks": {}}
    for anchor, forward, clock in members:
        net = netlist.pin_net.get(anchor)
        if net is None:
            found["open"].append("%s/%s" % anchor)
            continue
        nets, repeaters, ends = netlist.trace(net, forward)
        for name in nets:
            found["nets"][name] = clock
        found["repeaters"].update(repeaters)
        found["ends"].extend(ends)
    return found


def where(point, regions, boxes):
    for name, box in boxes.items():
        if box_contains(box, *point):
            return name
    for name, box in regions.items():
        if box_contains(box, *point):
            return name
    return "outside"


# placement stand-in for wiring

def placed_segments(design, macros, name):
    points = []
    for owner, pin in design.nets[name]["pins"]:
        if owner == "PIN":
            location = design.ports[pin][1]
        else:
            master, placed = design.components[owner]
            location = placed[:2] if placed else None
            box = macros.get(master, {}).get("pins", {}).get(pin, {}).get("box")
            if location and box and macros[master]["size"][0] > 100:
                location = (location[0] + (box[0] + box[2]) / 2, location[1] + (box[1] + box[3]) / 2)
        if location:
            points.append(location)
    segments = []
    for point in points[1:]:
        corner = (point[0], points[0][1])
        segments.append(("estimate", points[0], corner))
        segments.append(("estimate", corner, point))
    return [segment for segment in segments if segment[1] != segment[2]]


# slack

def read_slack(path):
    slack = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, setup, hold = line.rstrip("\n").split("\t")
            slack[name] = None if setup == "none" else float(setup)
    return slack


def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SystemExit("bus_plan_check: unbalanced braces in the constraints")


# The core period is set in the branch of a switch on the grade, and the
# other periods at the start of a line. The settings take effect in the
# order of the text, as they would in Tcl.
def clock_periods(paths, grade):
    text = "\n".join(open(path).read() for path in paths)
    settings = [(match.start(), match.group(1), match.group(2))
                for match in re.finditer(r"^set (\w+) ([\d.]+)\s*$", text, re.M)]
    switch = re.search(r"^switch -- \$grade \{", text, re.M)
    if not switch:
        raise SystemExit("bus_plan_check: no switch on the grade in %s" % ", ".join(paths))
    branches = braced(text, switch.end() - 1)
    branch = re.search(r"^\s*%s \{" % re.escape(grade), branches, re.M)
    if not branch:
        raise SystemExit("bus_plan_check: no branch for grade %s in %s" % (grade, ", ".join(paths)))
    graded = [(switch.end(), match.group(1), match.group(2)) for match in
              re.finditer(r"^\s*set (\w+) ([\d.]+)\s*$", braced(branches, branch.end() - 1), re.M)]
    if "core_period" not in [name for _, name, _ in graded]:
        raise SystemExit("bus_plan_check: the %s grade's branch sets no core_period" % grade)
    values = {name: value for _, name, value in sorted(settings + graded)}
    periods = {}
    for name, variable in re.findall(r"create_clock -name (\w+) -period \$(\w+)", text):
        if variable in values:
            periods[name] = float(values[variable])
    return periods


class Context:
    def __init__(self, design, macros, layer_order, boxes, regions, upright, widths, slack, periods):
        self.design = design
        self.macros = macros
        self.boxes = boxes
        self.regions = regions
        self.upright = upright
        self.widths = widths
        self.slack = slack
        self.periods = periods
        self.netlist = Netlist(design, macros)
        self.routed = any(net["routed"] for net in design.nets.values())
        self.counted = [name for name in layer_order if name.startswith("Metal") and name != "Metal1"]
        self.layer_order = layer_order

    def segments(self, name):
        if self.routed:
            return self.design.nets[name]["segments"]
        return placed_segments(self.design, self.macros, name)


def check_bus(bus, context):
    design = context.design
    regions = context.regions
    found = find_bus(bus, context.netlist, context.macros, design)
    nets = found["nets"]
    faults = []
    notes = []
    if not nets:
        faults.append("no net found")
    unrouted = [name for name in nets if context.routed and not design.nets[name]["routed"]
                and len(design.nets[name]["pins"]) > 1]
    if unrouted:
        faults.append("%d nets unrouted" % len(unrouted))

    # regions passed
    # A net passes a region where it runs inside it for longer than the
    # region is wide, so that wires that cut a corner where two regions meet
    # are not counted.
    length = defaultdict(float)
    passing = defaultdict(list)
    for name in nets:
        inside = defaultdict(float)
        for segment in context.segments(name):
            for region, box in regions.items():
                part = clip(segment, box)
                if part:
                    inside[region] += (part[2] - part[0]) + (part[3] - part[1])
        for region, value in inside.items():
            length[region] += value
            if value > context.widths[region]:
                passing[region].append(name)
    passed = [region for region in regions if passing[region]]
    off_plan = [region for region in passed if region not in bus.route]
    if off_plan:
        notes.append("off plan through %s" % ", ".join(off_plan))

    # tracks at the busiest cross-section of each channel or strip
    tracks = {}
    for region in passed:
        if region not in context.upright:
            continue
        chosen = [(name, segment) for name in passing[region] for segment in context.segments(name)
                  if segment[0] in context.counted]
        count = busiest_section(chosen, regions[region], context.upright[region])
        if count:
            tracks[region] = count

    # layers
    layer_length = defaultdict(float)
    for name in nets:
        for layer, start, end in context.segments(name):
            layer_length[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
    used_layers = [name for name in context.layer_order if layer_length.get(name, 0) > 0]

    # feedthroughs
    through = set()
    if context.routed:
        for name in nets:
            for segment in context.segments(name):
                for partition, box in context.boxes.items():
                    inner = (box[0] + EDGE_TOLERANCE, box[1] + EDGE_TOLERANCE,
                             box[2] - EDGE_TOLERANCE, box[3] - EDGE_TOLERANCE)
                    if clip(segment, inner):
                        through.add("%s over %s" % (name, partition))
    if through:
        faults.append("%d feedthrough wires" % len(through))

    # slack of each clock's nets against its share of the period
    worst = {}
    worst_net = {}
    for name, clock in nets.items():
        value = context.slack.get(name)
        if value is None or clock is None:
            continue
        if clock not in worst or value < worst[clock]:
            worst[clock] = value
            worst_net[clock] = name
    margins = []
    for clock in sorted({clock for clock in nets.values() if clock}):
        if clock not in context.periods:
            faults.append("no period for %s" % clock)
            continue
        limit = SLACK_SHARE * context.periods[clock]
        if clock not in worst:
            if bus.timed:
                faults.append("untimed on %s" % clock)
            continue
        margins.append("%.3f/%.3f" % (worst[clock], limit))
        if worst[clock] < limit:
            faults.append("slack %.3f ns under %.3f ns on %s" % (worst[clock], limit, clock))
    if not context.routed:
        faults.append("not routed")

    # where the bus ends: stations, registers, partitions or ports
    ends = defaultdict(int)
    for owner, pin in found["ends"]:
        if owner == "PIN":
            ends["port"] += 1
        elif owner in context.boxes:
            ends[owner] += 1
        else:
            ends[where(design.components[owner][1][:2], regions, context.boxes)] += 1

    if bus.station:
        astray = sum(count for region, count in ends.items() if region != bus.station)
        if astray:
            notes.append("%d of %d station ends outside %s" % (astray, sum(ends.values()), bus.station))

    row = "  %-30s %4d %5d %5d  %-23s %s" % (
        bus.name, found["signals"], len(nets), len(found["repeaters"]),
        " ".join(margins) or "-", "FAIL" if faults else "pass")
    detail = [
        bus.name,
        "  planned route: %s" % ", ".join(bus.route),
        "  passes: %s" % (", ".join("%s (%d nets, %.0f um)" % (region, len(passing[region]), length[region])
                                    for region in passed) or "nothing"),
        "  lengthwise tracks at the busiest section: %s" % (", ".join("%s %d" % item for item in tracks.items())
                                                           or "none"),
        "  layers: %s" % ", ".join("%s %.0f um" % (name, layer_length[name]) for name in used_layers),
        "  ends: %s" % ", ".join("%s %d" % item for item in sorted(ends.items())),
        "  repeaters: %d, unconnected pins: %s" % (len(found["repeaters"]), ", ".join(found["open"]) or "none"),
        "  worst slack on: %s" % (", ".join("%s %s" % item for item in sorted(worst_net.items())) or "no timed net"),
        "  feedthroughs: %s" % (", ".join(sorted(through)[:5]) or ("none" if context.routed else "unchecked")),
        "",
    ]
    return {"row": row, "detail": detail, "faults": faults, "notes": notes, "tracks": tracks, "passing": passing}


def main():
    parser = argparse.ArgumentParser(description="Check the routed top against the bus plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and partition LEF")
    parser.add_argument("--settings", required=True, help="the layout's settings")
    parser.add_argument("--route-settings", help="the routing settings with the layer adjustments")
    parser.add_argument("--slack", required=True, help="net slack table of the flat timing")
    parser.add_argument("--sdc", action="append", required=True, help="the top's constraints that set the clocks")
    parser.add_argument("--grade", required=True, choices=["standard", "fast"], help="grade of the core clock")
    parser.add_argument("--timing-source", default="func mode, slow corner")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    settings = read_tcl_settings(options.settings)
    adjustments = {}
    if options.route_settings:
        settings = read_tcl_settings(options.route_settings)
        words = settings.get("top_route_adjustments", settings.get("route_adjustments", []))
        adjustments = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
    layers, layer_order, macros = read_lef(options.lef)
    design = Design(options.def_file)
    boxes, regions, upright = floorplan(design, macros, settings)
    widths = {name: box[2] - box[0] if upright.get(name) else box[3] - box[1] for name, box in regions.items()}
    widths["top region"] = float(settings.get("channel_width", 40.0))
    context = Context(design, macros, layer_order, boxes, regions, upright, widths,
                      read_slack(options.slack), clock_periods(options.sdc, options.grade))
    faults = settings_faults(regions, settings)
    notes = []

    results = []
    for bus in BUSES:
        result = check_bus(bus, context)
        results.append(result)
        faults.extend("%s: %s" % (bus.name, text) for text in result["faults"])
        notes.extend("%s: %s" % (bus.name, text) for text in result["notes"])

    lines = [
        "bus plan check of %s" % options.def_file,
        "wiring: %s" % ("routed" if context.routed else
                        "none routed, so wires are estimated from placement and layers and feedthroughs go unchecked"),
        "slack: %s (%s)" % (options.slack, options.timing_source),
        "periods: %s, %s grade; each bus keeps %.0f%% of its clock's period" % (
            ", ".join("%s %g ns" % item for item in sorted(context.periods.items())), options.grade,
            100 * SLACK_SHARE),
        "",
        "channels and strips (um; tracks run lengthwise on %s, capacity %s)"
        % (", ".join(context.counted), "after the router's adjustments" if adjustments else "with no adjustment read"),
        "  %-12s %9s %9s %9s %9s %7s %-11s %8s %6s %6s %6s" %
        ("region", "x1", "y1", "x2", "y2", "width", "runs", "capacity", "all", "buses", "margin"),
    ]
    all_segments = [(name, segment) for name in design.nets for segment in context.segments(name)
                    if segment[0] in context.counted]
    for name, box in regions.items():
        if name not in upright:
            continue
        total, detail = capacity(box, upright[name], layers, context.counted, design.straps, adjustments)
        used = busiest_section(all_segments, box, upright[name])
        bus_nets = {net for result in results for net in result["passing"].get(name, [])}
        on_buses = busiest_section([(net, segment) for net in bus_nets for segment in context.segments(net)
                                    if segment[0] in context.counted], box, upright[name])
        total = int(total)
        lines.append("  %-12s %9.2f %9.2f %9.2f %9.2f %7.2f %-11s %8d %6d %6d %6d" %
                     (name, box[0], box[1], box[2], box[3], widths[name],
                      "north-south" if upright[name] else "east-west", total, used, on_buses, total - used))
        if used > total:
            notes.append("%s: %d tracks in use at its busiest section, over its capacity of %d" % (name, used, total))
    box = regions["top region"]
    lines.append("  the top region (%.0f by %.0f um) is an area and has no lengthwise capacity"
                 % (box[2] - box[0], box[3] - box[1]))
    lines.append("")
    lines.append("buses (slack in ns, worst against the limit, for each clock)")
    lines.append("  %-30s %4s %5s %5s  %-23s %s" % ("bus", "bits", "nets", "reps", "slack", "status"))
    lines.extend(result["row"] for result in results)
    lines.append("")
    for result in results:
        lines.extend(result["detail"])
    if notes:
        lines.append("notes")
        lines.extend("  %s" % note for note in notes)
        lines.append("")
    if faults:
        lines.append("FAIL bus plan: %d faults" % len(faults))
        lines.extend("  %s" % fault for fault in faults)
    else:
        lines.append("PASS bus plan: %d buses" % len(BUSES))
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
