#!/usr/bin/env python3
"""Estimates the power of release 2.1's change from its cells and the workload's activity.

Each added or used cell is priced at the mean power that cells of its
master drew on release 2.0's workload, taken from that sign-off run's table
of instances, and the opened spare group's clock branch at the median of
the tree's running cells of each master. The table is of the standard
grade, and the fast grade scales it with the clock.
"""
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict

STANDARD_MHZ = 133.33
FAST_MHZ = 150.0


def read_table(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                sys.exit(f"eco_power_estimate: {path} has an unknown header")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6:
                    sys.exit(f"eco_power_estimate: {path} line {number} is short")
                rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[5]))
    except OSError as error:
        sys.exit(f"eco_power_estimate: {error}")
    if not rows:
        sys.exit(f"eco_power_estimate: {path} lists no instance")
    return rows


def read_cells(path):
    try:
        with open(path) as handle:
            cells = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"eco_power_estimate: {error}")
    if not cells or set(cells[0]) < {"instance", "cell", "use"}:
        sys.exit(f"eco_power_estimate: {path} lists no cell of the change")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="release 2.0's table of instance power")
    parser.add_argument("--cells", required=True, help="the change's cells, added and used")
    parser.add_argument("--headroom-mw", type=float, nargs=2, required=True, metavar=("STANDARD", "FAST"),
                        help="the partition's power headroom at each grade")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    table = read_table(options.instances)
    cells = read_cells(options.cells)

    # typical power of each master on the workload
    logic = defaultdict(list)
    clock = defaultdict(list)
    for name, (master, internal, switching, total) in table.items():
        if name.startswith(("spare_", "FILLER", "clock_spare_")) or total <= 0.0:
            continue
        if name.startswith("clkbuf_") or master.endswith("lgcp_1"):
            clock[master].append(total)
        else:
            logic[master].append(total)
    idle_flops = [internal for name, (master, internal, switching, total) in table.items()
                  if master == "sg13g2_sdfrbpq_1" and switching == 0.0 and internal > 0.0
                  and not name.startswith("spare_")]

    lines = []
    total = 0.0
    for cell in cells:
        master = cell["cell"]
        if master == "sg13g2_sdfrbpq_1":
            samples = logic[master]
        else:
            samples = logic.get(master) or []
        if not samples:
            sys.exit(f"eco_power_estimate: no running {master} on the workload to price {cell['instance']}")
        price = statistics.fmean(samples)
        total += price
        lines.append((cell["instance"], master, cell["use"], price))

    # the opened group's clock branch
    groups = sorted({re.match(r"spare_([a-z0-9]+)_\d+$", cell["instance"]).group(1)
                     for cell in cells if cell["use"] == "spare" and cell["cell"] == "sg13g2_sdfrbpq_1"})
    for group in groups:
        for name, (master, internal, switching, power) in sorted(table.items()):
            if re.fullmatch(rf"clock_spare_{group}_(\d+_buffer|gate)", name):
                if not clock.get(master):
                    sys.exit(f"eco_power_estimate: no running {master} in the tree to price {name}")
                price = statistics.median(clock[master]) - power
                total += price
                lines.append((name, master, "opened", price))
            elif re.fullmatch(rf"spare_{group}_\d+", name) and master == "sg13g2_sdfrbpq_1" \
                    and name not in {cell["instance"] for cell in cells}:
                if not idle_flops:
                    sys.exit("eco_power_estimate: no flop clocked without data to price the group's free flops")
                price = statistics.median(idle_flops)
                total += price
                lines.append((name, master, "clocked", price))

    fast = total * FAST_MHZ / STANDARD_MHZ
    with open(options.report, "w") as handle:
        handle.write("# written by scripts/eco_power_estimate.py from release 2.0's workload power\n")
        handle.write("instance\tcell\tuse\testimate_uw\n")
        for name, master, use, price in lines:
            handle.write(f"{name}\t{master}\t{use}\t{price * 1e6:.3f}\n")
        handle.write(f"total at {STANDARD_MHZ} MHz: {total * 1e3:.4f} mW of {options.headroom_mw[0]:.4f} mW headroom\n")
        handle.write(f"total at {FAST_MHZ} MHz: {fast * 1e3:.4f} mW of {options.headroom_mw[1]:.4f} mW headroom\n")
    print(f"eco power estimate: {total * 1e3:.4f} mW at {STANDARD_MHZ} MHz, {fast * 1e3:.4f} mW at {FAST_MHZ} MHz, "
          f"{len(lines)} cells")
    if total * 1e3 > options.headroom_mw[0] or fast * 1e3 > options.headroom_mw[1]:
        print("eco power estimate: FAIL, over the headroom")
        sys.exit(1)


if __name__ == "__main__":
    main()
