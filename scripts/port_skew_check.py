#!/usr/bin/env python3
"""usage: port_skew_check.py [--shift COPY:NS] --grade GRADE --sdc FILE ... --report FILE SESSION=port_skew.tsv ..."""

import argparse
import sys
from collections import defaultdict

from bus_plan_check import clock_periods

# the skew that the port budgets allow between a top register and a
# partition register: 2% of the period (Partition port budgets, Figures)
SKEW_SHARE = 0.02
INTERFACES = ["smp_", "nbr_in_", "nbr_out_", "cln_", "rb_", "cw_", "ring_in_", "ring_out_"]


def clock_of(pin):
    return "ring_clk" if pin.startswith("ring_") else "clk"


def interface_of(pin):
    for prefix in INTERFACES:
        if pin.startswith(prefix):
            return prefix + "*"
    return pin.split("[")[0]


def read_pairs(path, shifts):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["copy", "pin", "way", "inside", "outside", "inside_ns", "outside_ns"]:
            sys.exit(f"port_skew_check: {path} has an unknown header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"port_skew_check: {path} line {number} has {len(fields)} fields")
            copy, pin, way, inside, outside, inside_ns, outside_ns = fields
            if way not in ("in", "out"):
                sys.exit(f"port_skew_check: {path} line {number}: way {way}")
            try:
                inside_time = float(inside_ns) + shifts.get(copy, 0.0)
                outside_time = None if outside_ns == "-" else float(outside_ns)
            except ValueError:
                sys.exit(f"port_skew_check: {path} line {number} has a time that is no number")
            rows.append((copy, pin, way, inside, outside, inside_time, outside_time))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--grade", required=True, choices=["standard", "fast"], help="grade of the core clock")
    parser.add_argument("--sdc", action="append", required=True, help="the top's constraints that set the clocks")
    parser.add_argument("--shift", action="append", default=[],
                        help="COPY:NS, added to every register arrival inside that copy")
    parser.add_argument("sessions", nargs="+", help="NAME=port_skew.tsv")
    options = parser.parse_args()
    periods = clock_periods(options.sdc, options.grade)
    for clock in ("clk", "ring_clk"):
        if clock not in periods:
            sys.exit(f"port_skew_check: no period for {clock} in {', '.join(options.sdc)}")
    shifts = {}
    for item in options.shift:
        copy, _, value = item.partition(":")
        shifts[copy] = float(value)

    lines = []
    faults = []
    for session in options.sessions:
        name, _, path = session.partition("=")
        rows = read_pairs(path, shifts)
        pairs = [row for row in rows if row[0] != "top"]
        own = [row for row in rows if row[0] == "top"]
        if not pairs or not own:
            faults.append(f"{name}: no register pair across a partition pin, or no top port register")
            continue

        # skew between the launching and the capturing register of each pair
        worst = {}
        for copy, pin, way, inside, outside, inside_time, outside_time in pairs:
            skew = inside_time - outside_time if way == "in" else outside_time - inside_time
            key = (copy, interface_of(pin), way, clock_of(pin))
            if key not in worst or abs(skew) > abs(worst[key][0]):
                worst[key] = (skew, pin, inside, outside)
        lines.append(f"{name}: skew from the launching to the capturing register across each partition pin (ns)")
        lines.append(f"  {'copy':8} {'interface':12} {'way':4} {'clock':9} {'worst':>8} {'limit':>7}  status  pin")
        for key in sorted(worst):
            copy, interface, way, clock = key
            skew, pin, inside, outside = worst[key]
            limit = SKEW_SHARE * periods[clock]
            status = "held" if abs(skew) <= limit else "MISSED"
            if status != "held":
                faults.append(f"{name}: {copy} {pin} {way} skew {skew:+.3f} ns, limit {limit:.3f} ns")
            lines.append(f"  {copy:8} {interface:12} {way:4} {clock:9} {skew:+8.3f} {limit:7.3f}  {status:6}  {pin}")

        # spread of the port registers' arrival at each level
        lines.append(f"{name}: clock arrival at the port registers of each level (ns)")
        lines.append(f"  {'level':8} {'clock':9} {'registers':>9} {'earliest':>9} {'latest':>9} {'mean':>9} {'spread':>8}")
        arrivals = defaultdict(dict)
        for copy, pin, way, inside, outside, inside_time, outside_time in rows:
            arrivals[(copy, clock_of(pin))][inside] = inside_time
        for key in sorted(arrivals):
            times = list(arrivals[key].values())
            mean = sum(times) / len(times)
            lines.append(f"  {key[0]:8} {key[1]:9} {len(times):9d} {min(times):9.3f} {max(times):9.3f} "
                         f"{mean:9.3f} {max(times) - min(times):8.3f}")
        lines.append("")

    verdict = "PASS port skew" if not faults else "FAIL port skew"
    lines += [f"  {fault}" for fault in faults]
    lines.append(f"{verdict}: {len(options.sessions)} sessions at the {options.grade} grade, limit 2% of the period "
                 f"({SKEW_SHARE * periods['clk']:.3f} ns on clk)")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not faults else 1)


main()
