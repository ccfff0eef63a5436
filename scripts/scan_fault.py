#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan chain link inverted, opened or bypassed."""

import argparse
import re
import sys

import scan_rules


def scan_data_pin(text, instance):
    header = re.search(r"\s\\?%s\s+\(" % re.escape(instance), text)
    if header is None:
        return None
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, header.end())
    if pin is None or ";" in text[header.end():pin.start()]:
        return None
    return pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("invert", "open", "bypass"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True, choices=(scan_rules.PARTITION, scan_rules.TOP))
    parser.add_argument("--partition", help="partition netlist, for the ports of the top's instances")
    parser.add_argument("--chain", required=True, help="scan output of the chain, such as scan_out[1]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = scan_rules.read_cell_models(scan_rules.CELL_MODELS)
    if args.partition:
        partition = scan_rules.read_netlist(args.partition)[scan_rules.PARTITION]
        block = scan_rules.Cell(scan_rules.PARTITION)
        block.direction = dict(partition.direction)
        block.width = {port: partition.range.get(port) for port in partition.ports}
        cells[scan_rules.PARTITION] = block
    chains = scan_rules.PARTITION_CHAINS if args.design == scan_rules.PARTITION else scan_rules.TOP_CHAINS
    scan_in = {scan_out: scan_in for _, scan_in, scan_out in chains}[args.chain]

    level = scan_rules.Level(scan_rules.read_netlist(args.netlist)[args.design], cells)
    flops, faults, _ = scan_rules.trace_chain(level, scan_in, args.chain)
    if faults or len(flops) < 3:
        print("scan fault: the %s chain of %s cannot be traced: %s" % (args.chain, args.netlist, "; ".join(faults)))
        return 1

    # the link into the middle flop of the chain
    index = len(flops) // 2
    target = flops[index]
    with open(args.netlist) as handle:
        text = handle.read()
    pin = scan_data_pin(text, target)
    if pin is None:
        print("scan fault: no SCD pin of %s in %s" % (target, args.netlist))
        return 1
    # an escaped name ends at white space, so each one keeps a space after it
    net = pin.group(1).strip() + " "

    if args.fault == "invert":
        replacement = ".SCD(scan_fault_net)"
        wire = re.search(r"\n\s*wire\s", text)
        addition = " wire scan_fault_net;\n sg13g2_inv_1 scan_fault_inverter (.A(%s), .Y(scan_fault_net));\n" % net
        text = text[:wire.start() + 1] + addition + text[wire.start() + 1:]
        shift = len(addition)
        start, end = pin.start() + shift, pin.end() + shift
    elif args.fault == "open":
        replacement = ".SCD()"
        start, end = pin.start(), pin.end()
    else:
        previous = flops[index - 1]
        replacement = ".SCD(%s )" % scan_data_pin(text, previous).group(1).strip()
        start, end = pin.start(), pin.end()
    text = text[:start] + replacement + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print("scan fault: %s link into %s, flop %d of %d on the %s chain of %s" % (
        args.fault, target, index + 1, len(flops), args.chain, args.design))
    return 0


if __name__ == "__main__":
    sys.exit(main())
