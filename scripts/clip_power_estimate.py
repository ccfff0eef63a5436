#!/usr/bin/env python3
"""Estimates the partition's power with the neighbour rule before layout.

The rule's cells are the flag registers of the neighbour detect and every
cell of the synthesised netlist that feeds only them. Each is priced at the
mean power that running cells of its master drew on the bench workload in
release 2.1's sign-off run, and the sum is set against release 2.1's
measured power, less the spare group that 2.1 opened for its two flags and
plus the two ordinary flag registers that take their place.
"""
import argparse
import re
import statistics
import sys
from collections import defaultdict

STANDARD_MHZ = 133.33
FAST_MHZ = 150.0
FLOP = "sg13g2_sdfrbpq_1"
# synthesis maps plain flops, which the layout's scan insertion swaps for
# the scan flop that the price list holds
SCAN_TWINS = {"sg13g2_dfrbpq_1": FLOP}
NEW_FLAGS = (r"g_replica\[\d\]\.u_replica\.clipped", r"u_cancel_(low|high)\.neighbour_delay[12]")
BIN_FLAG = r"u_cancel_(low|high)\.clipped"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(message):
    sys.exit(f"clip_power_estimate: {message}")


def write_prices(table_path, out_path, source):
    running = defaultdict(list)
    try:
        with open(table_path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{table_path} has an unknown header")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6:
                    fail(f"{table_path} line {number} is short")
                name, master, total = fields[0], fields[1], float(fields[5])
                if name.startswith(("spare_", "FILLER", "clock_spare_", "clkbuf_")) or total <= 0.0:
                    continue
                running[master].append(total)
    except (OSError, ValueError) as error:
        fail(str(error))
    if not running:
        fail(f"{table_path} lists no running cell")
    with open(out_path, "w") as handle:
        handle.write(f"# written by scripts/clip_power_estimate.py --write-prices from {source}\n")
        handle.write("cell\tcells\tmean_w\n")
        for master in sorted(running):
            handle.write(f"{master}\t{len(running[master])}\t{statistics.fmean(running[master]):.6e}\n")
    print(f"clip_power_estimate: {len(running)} masters written to {out_path}")


def read_prices(path):
    prices = {}
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split() != ["cell", "cells", "mean_w"]:
        fail(f"{path} has an unknown header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: unparsed line {line.strip()!r}")
        prices[fields[0]] = float(fields[2])
    return prices


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path} holds no cell of the kit")
    return cells


def is_register(master):
    return master == FLOP or master in SCAN_TWINS


def rule_cells(cells):
    drivers = {}
    loads = defaultdict(set)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].add(name)

    flags = {name for name in cells if any(re.match(pattern + r"\$", name) for pattern in NEW_FLAGS)}
    if len(flags) != 8:
        fail(f"found {len(flags)} of 8 neighbour flag registers")
    cone = set(flags)
    frontier = list(flags)
    while frontier:
        name = frontier.pop()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin != "D" and is_register(master):
                continue
            driver = drivers.get(net)
            if driver is None or driver in cone or is_register(cells[driver][0]):
                continue
            outputs = [out for pin, out in cells[driver][1].items() if pin in OUTPUT_PINS]
            if all(loads[out] <= cone for out in outputs):
                cone.add(driver)
                frontier.append(driver)
    return cone


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write-prices", nargs=3, metavar=("TABLE", "OUT", "SOURCE"),
                        help="write the price list from a sign-off run's table of instance power")
    parser.add_argument("--netlist", help="the synthesised partition")
    parser.add_argument("--prices", help="mean power of each master on the workload")
    parser.add_argument("--base-mw", type=float, nargs=2, metavar=("STANDARD", "FAST"),
                        help="release 2.1's measured partition power")
    parser.add_argument("--opened-mw", type=float, help="release 2.1's opened spare group at the standard grade")
    parser.add_argument("--target-mw", type=float, nargs=2, metavar=("STANDARD", "FAST"))
    parser.add_argument("--report")
    options = parser.parse_args()

    if options.write_prices:
        write_prices(*options.write_prices)
        return
    for key in ("netlist", "prices", "base_mw", "opened_mw", "target_mw", "report"):
        if getattr(options, key) is None:
            fail(f"--{key.replace('_', '-')} is needed")

    prices = read_prices(options.prices)
    cells = read_netlist(options.netlist)
    cone = rule_cells(cells)
    bin_flags = sorted(name for name in cells if re.match(BIN_FLAG + r"\$", name))
    if len(bin_flags) != 2:
        fail(f"found {len(bin_flags)} of 2 bin flag registers")

    lines = []
    for name in sorted(cone) + bin_flags:
        master = SCAN_TWINS.get(cells[name][0], cells[name][0])
        if master not in prices:
            fail(f"no running {master} on the workload to price {name}")
        lines.append((name, master, "flag register" if master == FLOP else "detect", prices[master]))
    added = sum(price for *_, price in lines)
    registers = sum(1 for line in lines if line[1] == FLOP)

    scale = FAST_MHZ / STANDARD_MHZ
    estimate = [options.base_mw[0] - options.opened_mw + added * 1e3,
                options.base_mw[1] + (added * 1e3 - options.opened_mw) * scale]
    with open(options.report, "w") as handle:
        handle.write("# written by scripts/clip_power_estimate.py from the synthesised partition and "
                     f"{options.prices}\n")
        handle.write("instance\tcell\tuse\testimate_uw\n")
        for name, master, use, price in lines:
            handle.write(f"{name}\t{master}\t{use}\t{price * 1e6:.3f}\n")
        handle.write(f"cells {len(lines)}, registers {registers}, added {added * 1e3:.4f} mW at {STANDARD_MHZ} MHz, "
                     f"{added * 1e3 * scale:.4f} mW at {FAST_MHZ} MHz, opened spare group "
                     f"{options.opened_mw:.4f} mW dropped\n")
        for grade, mhz, value, target in zip(("standard", "fast"), (STANDARD_MHZ, FAST_MHZ), estimate,
                                             options.target_mw):
            handle.write(f"partition at {mhz} MHz: {value:.3f} mW against {target:.3f} mW\n")
    print(f"clip power estimate: {len(lines)} cells ({registers} registers), +{added * 1e3:.4f} mW at "
          f"{STANDARD_MHZ} MHz; partition {estimate[0]:.3f} mW of {options.target_mw[0]:.3f}, "
          f"{estimate[1]:.3f} mW of {options.target_mw[1]:.3f} at {FAST_MHZ} MHz")
    if any(value > target for value, target in zip(estimate, options.target_mw)):
        print("clip power estimate: FAIL, over the target")
        sys.exit(1)


if __name__ == "__main__":
    main()
