#!/usr/bin/env python3
"""Checks the scan chains of the partition and top netlists."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")] + [
    os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v")
    for name in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")
]

PARTITION = "xtc_partition"
TOP = "sorrento_xtc"
PARTITION_INSTANCES = ["u_part%d" % index for index in range(4)]
SYNC_MODULES = ("xtc_sync", "xtc_reset_sync")
SPARE_PREFIX = "spare_"

# clock, scan input, scan output
PARTITION_CHAINS = [("clk", "scan_in[0]", "scan_out[0]"), ("ring_clk", "scan_in[1]", "scan_out[1]")]
TOP_CHAINS = [("clk", "scan_in[8]", "scan_out[8]"), ("ring_clk", "scan_in[9]", "scan_out[9]")]


# cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.primitives = []

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def kind(self):
        pins = set(self.direction)
        if len(self.inputs()) == 1 and len(self.outputs()) == 1 and len(self.primitives) == 1:
            if self.primitives[0] == "buf":
                return "buffer"
            if self.primitives[0] == "not":
                return "inverter"
        if "GCLK" in pins and "CLK" in pins:
            return "clock_gate"
        if {"CLK", "SCD", "SCE"} <= pins:
            return "scan_flop"
        if {"CLK", "D"} <= pins:
            return "flop"
        if "D" in pins and pins & {"GATE", "GATE_N"}:
            return "latch"
        return "logic"


def read_cell_models(paths):
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    primitive = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|ihp_\w+)\s*\(", re.M)
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            cell = Cell(match.group(1))
            body = match.group(2)
            for direction, msb, lsb, names in declaration.findall(body):
                for name in names.split(","):
                    name = name.strip()
                    cell.direction[name] = direction
                    cell.width[name] = (int(msb), int(lsb)) if msb else None
            function = re.split(r"\bspecify\b", body)[0]
            cell.primitives = primitive.findall(function)
            cells[cell.name] = cell
    return cells


# netlist

TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([A-Za-z_][\w$]*)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*`[^\n]*|//[^\n]*", "", text)
    for escaped, constant, number, name, symbol in TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("num", number)
        elif name:
            yield ("id", name)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        bits = "x" * (int(size) if size else 32)
    else:
        width = int(size) if size else 32
        bits = format(int(digits, base), "0%db" % width)[-width:]
    return ["const" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.range:
            msb, lsb = self.range[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expression):
        kind = expression[0]
        if kind == "const":
            return constant_bits(expression[1])
        if kind == "concat":
            bits = []
            for part in expression[1]:
                bits.extend(self.expand(part))
            return bits
        if kind == "select":
            name, msb, lsb = expression[1:]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return self.bits(expression[1])


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("eof", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SyntaxError("expected %r, found %r near token %d" % (expected, item[1], self.position))
        self.position += 1
        return item

    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take()
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "const":
            self.take()
            return ("const", text)
        if kind == "num":
            self.take()
            return ("const", "32'd" + text)
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
            self.take("]")
            return ("select", name, msb, lsb)
        return ("name", name)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        modules = {}
        while self.peek()[0] != "eof":
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            if self.peek()[1] == "(":
                self.take()
                while self.peek()[1] != ")":
                    item = self.take()
                    if item[0] == "id":
                        module.ports.append(item[1])
                self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            kind, text = self.peek()
            if text == "endmodule" or kind == "eof":
                self.take()
                return
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                span = None
                if self.peek()[1] == "[":
                    self.take()
                    msb = int(self.take()[1])
                    self.take(":")
                    lsb = int(self.take()[1])
                    self.take("]")
                    span = (msb, lsb)
                while True:
                    name = self.take()[1]
                    if span:
                        module.range[name] = span
                    if text in ("input", "output", "inout"):
                        module.direction[name] = text
                    if self.take()[1] == ";":
                        break
            elif text == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "id":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    depth = 0
                    self.take()
                    while True:
                        symbol = self.take()[1]
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = self.take()[1]
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    if self.peek()[1] != ")":
                        connections[pin] = self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))
            else:
                self.skip_statement()


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


# connectivity of one level

class Level:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.parent = {}
        self.cell_of = {}
        self.pins = {}
        self.driver = {}
        self.faults = []

        for left, right in module.assigns:
            left_bits = module.expand(left)
            right_bits = module.expand(right)
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.union(left_bit, right_bit)

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    self.drive(bit, ("port", bit))
        for constant in ("const0", "const1", "constx"):
            self.drive(constant, ("const", constant))

        for cell_name, instance, connections in module.instances:
            cell = cells.get(cell_name)
            if cell is None:
                self.faults.append("%s has unknown cell %s" % (instance, cell_name))
                continue
            self.cell_of[instance] = cell
            pins = {}
            for pin, expression in connections.items():
                bits = module.expand(expression)
                span = cell.width.get(pin)
                if span:
                    msb, lsb = span
                    step = -1 if msb >= lsb else 1
                    names = ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)]
                else:
                    names = [pin]
                for name, bit in zip(names, bits):
                    pins[name] = bit
                    if cell.direction.get(pin) == "output":
                        self.drive(bit, ("pin", instance, name))
            self.pins[instance] = pins

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second
            if first in self.driver:
                self.drive(second, self.driver.pop(first))

    def drive(self, net, source):
        root = self.find(net)
        if root in self.driver and self.driver[root] != source:
            self.faults.append("net %s has two drivers" % net)
        self.driver[root] = source

    def source(self, net, through=("buffer", "inverter")):
        """Walks back from a net through buffers, inverters and, if asked,
        clock gates. Returns the driver and whether it arrives inverted."""
        inverted = False
        for _ in range(10000):
            if net is None:
                return ("open", None, inverted)
            driver = self.driver.get(self.find(net))
            if driver is None:
                return ("undriven", net, inverted)
            if driver[0] != "pin":
                return driver[0], driver[1], inverted
            instance, pin = driver[1], driver[2]
            cell = self.cell_of[instance]
            kind = cell.kind
            if kind in through and kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.pins[instance].get(cell.inputs()[0])
            elif kind in through and kind == "clock_gate" and pin == "GCLK":
                net = self.pins[instance].get("CLK")
            else:
                return ("pin", (instance, pin), inverted)
        return ("loop", net, inverted)

    def instances_of(self, *kinds):
        return [name for name, cell in self.cell_of.items() if cell.kind in kinds]


def describe(source):
    kind, item, inverted = source
    if kind == "pin":
        text = "%s/%s" % item
    elif kind in ("port", "const"):
        text = "%s %s" % (kind, item)
    elif kind == "undriven":
        text = "undriven net %s" % item
    else:
        text = kind
    return text + (" (inverted)" if inverted else "")


def sync_instance_names(rtl_dir):
    names = set()
    pattern = re.compile(r"\b(%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(" % "|".join(SYNC_MODULES))
    for path in glob.glob(os.path.join(rtl_dir, "**", "*.v"), recursive=True):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        names.update(match.group(2) for match in pattern.finditer(text))
    return names


def first_stage(instance, sync_names):
    match = re.search(r"(?:^|\.)(\w+)\.stage1(?:\[\d+\])?(?:\$|$)", instance)
    return bool(match and match.group(1) in sync_names)


# rules

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def verdict(self, name, faults, detail):
        if faults:
            shown = "; ".join(faults[:12])
            if len(faults) > 12:
                shown += " (and %d more)" % (len(faults) - 12)
            self.lines.append("FAIL %s: %s" % (name, shown))
            self.failed += 1
        else:
            self.lines.append("PASS %s: %s" % (name, detail))
            self.passed += 1


def trace_chain(level, scan_in, scan_out):
    """Returns the flops from scan_in to scan_out and the faults found."""
    flops = []
    seen = set()
    inversions = 0
    source = level.source(scan_out)
    while True:
        kind, item, inverted = source
        inversions += inverted
        if kind == "port" and item == scan_in:
            break
        if kind != "pin":
            return list(reversed(flops)), ["%s is reached from %s" % (
                "%s/SCD" % flops[-1] if flops else scan_out, describe(source))], inversions
        instance, pin = item
        if level.cell_of[instance].kind != "scan_flop" or pin not in ("Q", "Q_N"):
            return list(reversed(flops)), ["%s is driven by %s" % (
                "%s/SCD" % flops[-1] if flops else scan_out, describe(source))], inversions
        if instance in seen:
            return list(reversed(flops)), ["chain loops at %s" % instance], inversions
        inversions += pin == "Q_N"
        seen.add(instance)
        flops.append(instance)
        source = level.source(level.pins[instance].get("SCD"))
    faults = []
    if inversions % 2:
        faults.append("the path from %s to %s inverts" % (scan_in, scan_out))
    return list(reversed(flops)), faults, inversions


def check_level(name, level, chains, sync_names, report, record, used=frozenset(), taken=None):
    sequential = level.instances_of("scan_flop", "flop", "latch")
    scan_flops = level.instances_of("scan_flop")
    report.verdict("%s parse" % name, level.faults, "%d instances" % len(level.cell_of))

    # Spare flops stay off the chains, with every input but the clock tied
    # and the output open, until a fix takes one into use. A used spare is
    # named, and is then held to every rule of a chain flop.
    spare_flops = [inst for inst in scan_flops if inst.startswith(SPARE_PREFIX)]
    spares = [inst for inst in spare_flops if inst not in used]
    used_here = sorted(inst for inst in spare_flops if inst in used)
    if taken is not None:
        taken.update(used_here)
    faults = []
    for instance in spares:
        pins = level.pins[instance]
        if pins.get("Q") is not None:
            faults.append("%s/Q is connected" % instance)
        for pin in ("D", "SCD", "SCE", "RESET_B"):
            kind, item, inverted = level.source(pins.get(pin), ())
            if kind != "pin" or "_tie" not in level.cell_of[item[0]].name:
                faults.append("%s/%s from %s" % (instance, pin, describe((kind, item, inverted))))
    report.verdict("%s spare flops" % name, faults, "%d spare flops, tied and off the chains" % len(spares))
    sequential = [inst for inst in sequential if inst not in spares]
    scan_flops = [inst for inst in scan_flops if inst not in spares]

    plain = sorted(set(sequential) - set(scan_flops))
    report.verdict("%s scan flops" % name, ["%s is a %s" % (inst, level.cell_of[inst].name) for inst in plain],
                   "all %d flops are scan flops" % len(scan_flops))

    domain = {}
    faults = []
    clock_ports = {clock for clock, _, _ in chains}
    for instance in scan_flops:
        kind, item, inverted = level.source(level.pins[instance].get("CLK"), ("buffer", "inverter", "clock_gate"))
        if kind == "port" and item in clock_ports and not inverted:
            domain[instance] = item
        else:
            faults.append("%s/CLK from %s" % (instance, describe((kind, item, inverted))))
    counts = Counter(domain.values())
    report.verdict("%s clocks" % name, faults, ", ".join("%d on %s" % (counts[clock], clock) for clock in sorted(counts)))

    faults = []
    for instance in scan_flops:
        source = level.source(level.pins[instance].get("SCE"))
        if source[0] != "port" or source[1] != "scan_en" or source[2]:
            faults.append("%s/SCE from %s" % (instance, describe(source)))
    report.verdict("%s scan enable" % name, faults, "every SCE pin follows scan_en")

    membership = defaultdict(list)
    for clock, scan_in, scan_out in chains:
        flops, faults, inversions = trace_chain(level, scan_in, scan_out)
        for instance in flops:
            membership[instance].append(scan_out)
        wrong = [inst for inst in flops if domain.get(inst) != clock]
        if wrong:
            faults.append("%d flops not on %s, such as %s" % (len(wrong), clock, ", ".join(wrong[:3])))
        if flops and first_stage(flops[0], sync_names):
            faults.append("chain enters at a synchroniser's first stage %s" % flops[0])
        if flops and first_stage(flops[-1], sync_names):
            faults.append("chain ends at a synchroniser's first stage %s" % flops[-1])
        if not faults and len(flops) != counts[clock]:
            faults.append("%d flops on the chain, %d on %s" % (len(flops), counts[clock], clock))
        detail = "%d flops on %s, first %s, last %s" % (
            len(flops), clock, flops[0] if flops else "-", flops[-1] if flops else "-")
        if inversions:
            detail += ", %d inversions" % inversions
        report.verdict("%s chain %s -> %s" % (name, scan_in, scan_out), faults, detail)
        record.append((name, scan_in, scan_out, clock, flops))

    faults = []
    for instance in scan_flops:
        if len(membership[instance]) != 1:
            faults.append("%s on %d chains" % (instance, len(membership[instance])))
    report.verdict("%s membership" % name, faults, "every scan flop is on exactly one chain")

    if used_here:
        faults = ["%s on %d chains" % (inst, len(membership[inst])) for inst in used_here if len(membership[inst]) != 1]
        report.verdict("%s used spare flops" % name, faults, ", ".join(
            "%s on %s" % (inst, membership[inst][0]) for inst in used_here))
    return counts


def check_joins(level, report):
    faults = []
    for index, instance in enumerate(PARTITION_INSTANCES):
        if instance not in level.pins:
            faults.append("%s is missing" % instance)
            continue
        pins = level.pins[instance]
        for chain, port in ((0, index), (1, 4 + index)):
            source = level.source(pins.get("scan_in[%d]" % chain))
            if source != ("port", "scan_in[%d]" % port, False):
                faults.append("%s/scan_in[%d] from %s, not scan_in[%d]" % (instance, chain, describe(source), port))
            source = level.source("scan_out[%d]" % port)
            if source != ("pin", (instance, "scan_out[%d]" % chain), False):
                faults.append("scan_out[%d] from %s, not %s/scan_out[%d]" % (port, describe(source), instance, chain))
        for pin, port in (("clk", "clk"), ("ring_clk", "ring_clk"), ("scan_en", "scan_en"), ("test_mode", "test_mode")):
            through = ("buffer", "inverter", "clock_gate") if pin.endswith("clk") else ("buffer", "inverter")
            source = level.source(pins.get(pin), through)
            if source != ("port", port, False):
                faults.append("%s/%s from %s" % (instance, pin, describe(source)))
    report.verdict("sorrento_xtc partition joins", faults,
                   "scan_in[k] and scan_in[4+k] reach u_part<k>, and scan_out[k] and scan_out[4+k] leave it")


def layout_record(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(1): int(match.group(2))
            for match in re.finditer(r"scan chain \S+ -> (\S+): (\d+) flops on", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="netlist of sorrento_xtc")
    parser.add_argument("--partition", required=True, help="netlist of xtc_partition")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for the synchronisers' instance names")
    parser.add_argument("--layout-log", nargs=2, metavar=("PARTITION_LOG", "TOP_LOG"),
                        help="placement logs whose chain record must agree")
    parser.add_argument("--lengths", help="plusargs file of the expected lengths at the top's ports")
    parser.add_argument("--record", help="chain order, one flop a line")
    parser.add_argument("--used-spare", action="append", default=[], metavar="NAME",
                        help="a spare flop that a fix has taken into use, checked as a chain flop; repeatable, "
                             "and SCAN_USED_SPARES in the environment may list more")
    args = parser.parse_args()
    used = set(args.used_spare) | set(os.environ.get("SCAN_USED_SPARES", "").split())

    cells = read_cell_models(CELL_MODELS)
    report = Report()
    record = []
    sync_names = sync_instance_names(args.rtl)
    if not sync_names:
        report.verdict("synchronisers", ["no instance of %s in %s" % (" or ".join(SYNC_MODULES), args.rtl)], "")

    partition_modules = read_netlist(args.partition)
    top_modules = read_netlist(args.top)
    if PARTITION not in partition_modules or TOP not in top_modules:
        print("FAIL netlists: %s must hold %s and %s must hold %s" % (args.partition, PARTITION, args.top, TOP))
        return 1
    partition = partition_modules[PARTITION]
    block = Cell(PARTITION)
    block.direction = dict(partition.direction)
    block.width = {port: partition.range.get(port) for port in partition.ports}
    cells[PARTITION] = block

    taken = set()
    partition_counts = check_level(PARTITION, Level(partition, cells), PARTITION_CHAINS, sync_names, report, record,
                                   used, taken)
    top_level = Level(top_modules[TOP], cells)
    top_counts = check_level(TOP, top_level, TOP_CHAINS, sync_names, report, record, used, taken)
    check_joins(top_level, report)
    if used:
        report.verdict("used spares", ["%s is no spare flop of either netlist" % inst for inst in sorted(used - taken)],
                       "%d named, all found" % len(used))

    expected = {}
    for index in range(4):
        expected[index] = partition_counts["clk"]
        expected[4 + index] = partition_counts["ring_clk"]
    expected[8] = top_counts["clk"]
    expected[9] = top_counts["ring_clk"]

    if args.layout_log:
        faults = []
        for path, level_name, chains, counts in zip(args.layout_log, (PARTITION, TOP), (PARTITION_CHAINS, TOP_CHAINS),
                                                    (partition_counts, top_counts)):
            recorded = layout_record(path)
            for clock, _, scan_out in chains:
                if recorded.get(scan_out) != counts[clock]:
                    faults.append("%s %s: layout %s, netlist %d" % (level_name, scan_out, recorded.get(scan_out), counts[clock]))
        report.verdict("layout chain record", faults, "the placement's chain lengths agree")

    for line in report.lines:
        print(line)
    print()
    print("chain  path                                     clock     flops")
    for index in range(10):
        level_name = "u_part%d" % (index % 4) if index < 8 else "top"
        clock = "clk" if index in (0, 1, 2, 3, 8) else "ring_clk"
        path = "scan_in[%d] -> %s -> scan_out[%d]" % (index, level_name, index)
        print("%5d  %-40s %-9s %5d" % (index, path, clock, expected[index]))
    print()

    if args.lengths:
        with open(args.lengths, "w") as handle:
            for index in range(10):
                handle.write("+length%d=%d\n" % (index, expected[index]))
    if args.record:
        with open(args.record, "w") as handle:
            for level_name, scan_in, scan_out, clock, flops in record:
                handle.write("# %s %s -> %s on %s: %d flops\n" % (level_name, scan_in, scan_out, clock, len(flops)))
                handle.writelines(flop + "\n" for flop in flops)

    print("scan rules: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
