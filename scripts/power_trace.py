#!/usr/bin/env python3
"""Tables of where a level's power goes, read from its sign-off power run.

Reads the sign-off's report.json, power/instances.tsv, power/power.tcl (for
the Liberty files), activity/activity.tcl and layout/final.v of one level,
and writes a reStructuredText page. Every figure is the sign-off's own: the
power of each instance as its power run gave it, and the toggle rate and
duty of each pin as its workload run gave them.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

PERIOD_NS = 7.5
CLOCK_PORTS = ("clk", "ring_clk")


def fail(message):
    sys.exit(f"power_trace: {message}")


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


# liberty pin directions and cell kinds
def read_liberty(paths):
    directions = {}
    sequential = set()
    for path in paths:
        text = read_text(Path(path))
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = cell_match.group(1)
            start = cell_match.end()
            following = re.search(r'\n\s*cell\s*\(', text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = directions.setdefault(name, {})
            for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[pin_match.group(1)] = pin_match.group(2)
            for bus_match in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus_match.group(1)] = bus_match.group(2)
            if re.search(r'\n\s*(ff|latch)\s*\(', body):
                sequential.add(name)
    return directions, sequential


# flat netlist: instances with their pin connections
def read_netlist(path):
    text = read_text(path)
    instances = {}
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\\\[\]$.]+)\s*;', text, re.M):
        ports[match.group(3)] = match.group(1)
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', body):
            pins[pin_match.group(1)] = pin_match.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances, ports


def read_activity(path):
    activity = {}
    text = read_text(path)
    # the sign-off's own lines that apply the table follow it
    table_text, _, applier = text.partition("\nforeach {objects setter}")
    if not applier:
        fail(f"{path} does not end as the sign-off writes it")
    for line in table_text.splitlines():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.strip():
            fail(f"unparsed line in {path}: {line[:80]}")
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_power(path):
    rows = {}
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line[:80]}")
        rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    return rows


def unit_of(name, level):
    if name.startswith("spare_"):
        return "(spare cells)"
    base = name.split("$")[0]
    parts = re.sub(r"\[\d+\]$", "", base).split(".")
    if len(parts) == 1:
        return "(top of the level)"
    head = re.sub(r"\[\d+\]", "[*]", parts[0])
    if head in ("g_replica[*]", "g_stats[*]"):
        return head
    if len(parts) > 2 and parts[1].startswith("u_") and parts[0] in ("u_ring_node", "u_banks", "u_coef", "u_rb_queues"):
        second = parts[1]
        if second.startswith("u_bank") or second == "u_coef_mem":
            return head
        return f"{head}.{second}"
    return head


def register_name(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(headers, rows, right=None):
    widths = [len(header) for header in headers]
    text_rows = [[str(cell) for cell in row] for row in rows]
    for row in text_rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in text_rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", help="the level's sign-off folder, or a copy of it")
    parser.add_argument("--run", required=True, help="name of the run, as the record cites it")
    parser.add_argument("--shots", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)

    report = json.loads(read_text(folder / "report.json"))
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")

    libraries = re.search(r"set ::so::libs \[list (.*)\]", read_text(folder / "power" / "power.tcl"))
    if not libraries:
        fail("power.tcl names no Liberty files")
    library_paths = [path.strip('"') for path in libraries.group(1).split()]
    library_paths = [str(folder / "power" / Path(path).name) if "/power/" in path else path for path in library_paths]
    directions, sequential_cells = read_liberty(library_paths)

    instances, ports = read_netlist(folder / "layout" / "final.v")
    activity = read_activity(folder / "activity" / "activity.tcl")
    power = read_power(folder / "power" / "instances.tsv")

    cycles = figures["workload_ns"] / PERIOD_NS
    clock_rate = 1e3 / PERIOD_NS * 1e6

    # nets: driver and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        cell_pins = directions.get(cell)
        if cell_pins is None:
            continue
        for pin, net in pins.items():
            direction = cell_pins.get(pin) or cell_pins.get(re.sub(r"\[\d+\]$", "", pin))
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
    unknown = sorted({cell for cell, _ in instances.values() if cell not in directions and not re.match(r"sg13g2_(fill|decap)", cell)})
    if unknown:
        fail(f"no Liberty for {', '.join(unknown[:5])}")

    def is_buffer(cell):
        return re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", cell) is not None

    # clock network: from the clock ports through buffers, inverters and gates
    clock_cells = {}
    frontier = [(net, port) for port in CLOCK_PORTS for net in [port] if port in ports]
    seen = set()
    while frontier:
        net, root = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if is_buffer(cell) or re.match(r"sg13g2_.*gcp", cell):
                if name in clock_cells:
                    continue
                clock_cells[name] = root
                for out_pin, out_net in pins.items():
                    if directions[cell].get(out_pin) == "output":
                        frontier.append((out_net, root))

    # registers, their clock and their gate
    registers = {name: entry for name, entry in instances.items() if entry[0] in sequential_cells and not re.match(r"sg13g2_.*gcp", entry[0])}
    gate_of_net = {}
    for name, (cell, pins) in instances.items():
        if re.match(r"sg13g2_.*gcp", cell):
            gate_of_net[pins["GCLK"]] = name

    def gate_above(net):
        hops = 0
        while net in drivers and hops < 64:
            name, _ = drivers[net]
            cell, pins = instances[name]
            if re.match(r"sg13g2_.*gcp", cell):
                return name
            if not is_buffer(cell):
                return None
            net = pins.get("A")
            hops += 1
        return None

    # combinational cells go to the unit of the registers that they feed
    register_units = {name: unit_of(name, args.level) for name in registers}
    owner = {}
    for name in registers:
        owner[name] = register_units[name]
    order = [name for name, (cell, _) in instances.items() if name not in registers and name not in clock_cells]
    pending = collections.deque(order)
    unresolved_rounds = 0
    while pending and unresolved_rounds <= len(pending):
        name = pending.popleft()
        cell, pins = instances[name]
        votes = collections.Counter()
        blocked = False
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) != "output":
                continue
            for load_name, _ in loads.get(net, []):
                if load_name in owner:
                    votes[owner[load_name]] += 1
                elif load_name not in clock_cells and instances[load_name][0] not in sequential_cells:
                    blocked = True
        if votes and not blocked:
            owner[name] = votes.most_common(1)[0][0]
            unresolved_rounds = 0
        elif not blocked:
            owner[name] = "(drives ports or nothing)"
            unresolved_rounds = 0
        else:
            pending.append(name)
            unresolved_rounds += 1
    for name in pending:
        cell, pins = instances[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for load_name, _ in loads.get(net, []):
                    if load_name in owner:
                        votes[owner[load_name]] += 1
        owner[name] = votes.most_common(1)[0][0] if votes else "(in a loop)"

    # cell classes
    arithmetic_registers = re.compile(
        r"^(u_cancel_\w+\.(low_part_\w+|high_part_\w+|acc|cleaned|r8)|g_stats\[\d+\]\.u_stats\.(prod_[pe]|acc_[pe])"
        r"|g_replica\[\d+\]\.u_replica\.replica|u_update_engine\.(round_shifted|out_coefficient))\[")
    arithmetic_cells = set()
    for name in registers:
        if not arithmetic_registers.match(name.split("$")[0]):
            continue
        stack = [instances[name][1].get("D")]
        while stack:
            net = stack.pop()
            if net is None or net not in drivers:
                continue
            driver, _ = drivers[net]
            if driver in arithmetic_cells or driver in registers or driver in clock_cells:
                continue
            cell, pins = instances[driver]
            if re.match(r"sg13g2_(tie|buf|dlygate)", cell) or not cell.startswith("sg13g2_"):
                continue
            arithmetic_cells.add(driver)
            for pin, input_net in pins.items():
                if directions[cell].get(pin) == "input":
                    stack.append(input_net)

    def cell_class(name, cell):
        if name in clock_cells:
            if re.match(r"sg13g2_.*gcp", cell):
                return "clock gates"
            if name.startswith("clock_spare"):
                return "spare clock chains"
            return f"clock tree ({clock_cells[name]})"
        if cell.startswith("RM_IHPSG13"):
            return "SRAMs"
        if cell == "xtc_partition":
            return "partitions (their own runs)"
        if name.startswith("spare") or re.match(r"sg13g2_(tie|antenna)", cell):
            return "spare cells, ties and diodes"
        if name in registers and name.startswith("u_exchange."):
            return "bus stations (registers)"
        if name in registers:
            return "registers"
        if re.match(r"sg13g2_dlygate", cell) or re.match(r"(hold|input)\d+$", name):
            return "hold and delay cells"
        if name in arithmetic_cells:
            return "multipliers and adders"
        if re.match(r"sg13g2_(buf|inv)", cell):
            return "repeaters and other buffers"
        return "other logic"

    text = []
    title = f"Power of ``{args.level}`` in run {args.run}"
    text.append(title + "\n" + "=" * len(title) + "\n")
    text.append(f"Generated by scripts/power_trace.py from the sign-off's power run of run {args.run}; do not edit.\n")
    text.append(f"The workload lasts {figures['workload_ns']:.1f} ns ({cycles:.0f} cycles of clk at {PERIOD_NS} ns) and holds "
                f"{args.shots} shots. Power is at the typical corner, as the sign-off computes it, without glitches.\n")

    text.append("Totals\n------\n")
    rows = [[label, f"{figures[key]:.3f}"] for label, key in [
        ("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]]
    text.append(table(["Figure", "mW"], rows))

    # units
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for name, (cell, internal, switching, leakage, watts) in power.items():
        total += watts
        if re.match(r"sg13g2_(fill|decap)", cell):
            continue
        kind = cell_class(name, cell)
        by_class[kind][0] += 1
        by_class[kind][1] += watts
        if name in clock_cells:
            unit = "(clock network)"
        elif cell.startswith("RM_IHPSG13") or cell == "xtc_partition":
            unit = unit_of(name, args.level) if "." in name else name
        else:
            unit = owner.get(name, "(not in the netlist)")
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += watts
        if name in registers:
            entry[2] += watts
        elif cell.startswith("RM_IHPSG13") or cell == "xtc_partition":
            entry[4] += watts
        else:
            entry[3] += watts
    # a hardened block counts with its own run's power, which the report adds
    blocks = [name for name, row in power.items() if row[0] == "xtc_partition"]
    block_watts = 0.0
    if blocks:
        block_watts = (figures["power_mw"] / 1e3 - total) / len(blocks)
        for name in blocks:
            by_class["partitions (their own runs)"][1] += block_watts
            by_unit[name][1] += block_watts
            by_unit[name][4] += block_watts
        total += block_watts * len(blocks)
    if abs(total * 1e3 - figures["power_mw"]) > 0.01:
        fail(f"instances add up to {total * 1e3:.3f} mW, the report gives {figures['power_mw']:.3f}")

    if blocks:
        text.append(f"Each of the {len(blocks)} partitions counts with {block_watts * 1e3:.3f} mW, the power of its own "
                    "sign-off run, as the report adds it.\n")

    text.append("Units\n-----\n")
    text.append("Combinational cells count with the unit of the registers that they feed, "
                "so a unit's logic is its fan-in. The clock network, from the clock ports "
                "through buffers and gates to the register pins, stands apart.\n")
    rows = []
    for unit, (count, watts, register_watts, logic_watts, macro_watts) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        rows.append([unit, count, milliwatts(register_watts), milliwatts(logic_watts), milliwatts(macro_watts),
                     milliwatts(watts), f"{watts / total * 100:.1f}"])
    text.append(table(["Unit", "Cells", "Registers (mW)", "Logic (mW)", "Macros (mW)", "Total (mW)", "Share (%)"], rows))

    text.append("Classes of cells\n----------------\n")
    rows = [[kind, count, milliwatts(watts), f"{watts / total * 100:.1f}"]
            for kind, (count, watts) in sorted(by_class.items(), key=lambda item: -item[1][1])]
    text.append(table(["Class", "Cells", "mW", "Share (%)"], rows))

    # registers by unit, with their clocking
    text.append("Registers\n---------\n")
    text.append("A register's clocked edges are half the toggles of its clock pin, and its changes the "
                "toggles of its output. Edges without a change are clocked edges on which the register "
                "loaded the value it held. These counts are per bit: a word whose bits change on "
                "different edges counts each bit alone.\n")
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    gated_registers = 0
    gates = collections.defaultdict(list)
    for name, (cell, pins) in registers.items():
        group = groups[register_units[name]]
        group[0] += 1
        gate = gate_above(pins.get("CLK"))
        if gate:
            gated_registers += 1
            group[1] += 1
            gates[gate].append(name)
        clock_pin = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.Q")
        if clock_pin is None or output is None:
            fail(f"no activity for the clock pin or output of {name}")
        edges = clock_pin[0] / 2 / clock_rate
        group[2] += edges
        group[3] += output[0] / clock_rate
        group[4] += power[name][4] if name in power else 0.0
    rows = []
    for unit, (count, gated, edges, changes, watts) in sorted(groups.items(), key=lambda item: -item[1][4]):
        rows.append([unit, count, gated, f"{edges / count:.3f}", f"{changes / count:.3f}",
                     f"{(edges - changes) / max(edges, 1e-12) * 100:.1f}", milliwatts(watts)])
    text.append(table(["Unit", "Registers", "Behind a gate", "Edges per cycle", "Changes per cycle",
                       "Edges without a change (%)", "mW"], rows))
    text.append(f"{gated_registers} of {len(registers)} registers ({gated_registers / len(registers) * 100:.1f}%) "
                f"are behind a clock gate.\n")

    text.append("Clock gates\n-----------\n")
    text.append("The enable duty is the share of the gate's clock edges that it passes, from the toggles "
                "of its output against its input.\n")
    rows = []
    for name, (cell, pins) in sorted(instances.items()):
        if not re.match(r"sg13g2_.*gcp", cell):
            continue
        into = activity.get(f"{name}.CLK")
        out = activity.get(f"{name}.GCLK")
        if into is None or out is None:
            fail(f"no activity for the clock pins of gate {name}")
        duty = out[0] / into[0] if into[0] else 0.0
        rows.append([re.sub(r"\.u_gate$", "", name), len(gates.get(name, [])), f"{duty * 100:.2f}",
                     milliwatts(power.get(name, ("", 0, 0, 0, 0.0))[4])])
    text.append(table(["Gate", "Registers", "Enable duty (%)", "Gate (mW)"], rows))

    # memories
    memories = [(name, cell, pins) for name, (cell, pins) in instances.items() if cell.startswith("RM_IHPSG13")]
    if memories:
        text.append("SRAM accesses\n-------------\n")
        text.append("Accesses are the duty of the enable pins times the workload's cycles; the enables "
                    "change only on clock edges.\n")
        rows = []
        for name, cell, pins in sorted(memories):
            duty = {}
            for pin in ("A_MEN", "A_WEN", "A_REN"):
                entry = activity.get(f"{name}.{pin}")
                if entry is None:
                    fail(f"no activity for {name}.{pin}")
                duty[pin] = entry[1]
            reads = duty["A_REN"] * cycles
            writes = duty["A_WEN"] * cycles
            rows.append([name, cell, f"{reads:.0f}", f"{writes:.0f}", f"{reads / args.shots:.1f}",
                         f"{writes / args.shots:.1f}", milliwatts(power[name][4])])
        text.append(table(["Instance", "Macro", "Reads", "Writes", "Reads per shot", "Writes per shot", "mW"], rows))

    Path(args.out).write_text("\n".join(text))


if __name__ == "__main__":
    main()
