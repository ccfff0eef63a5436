#!/usr/bin/env python3
"""Estimate a layout's power from the difference of two stage reports.

usage: stage_power_compare.py REFERENCE LAYOUT SIGNOFF_REPORT [--limit MW]

REFERENCE and LAYOUT are scripts/stage_power.tcl reports of the same stage,
the first of the layout that the sign-off report measured. The estimate is
the measured power plus the layout's difference by group. Exits 1 when a
report lacks a group or the estimate lies above the limit.
"""

import argparse
import json
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro"]


def groups(path):
    text = open(path).read()
    found = {}
    for name in GROUPS + ["Total"]:
        match = re.search(r"^%s\s+\S+\s+\S+\s+\S+\s+(\S+)" % name, text, re.M)
        if not match:
            sys.exit("stage_power_compare: no %s group in %s" % (name, path))
        found[name] = float(match.group(1)) * 1000.0
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("signoff_report")
    parser.add_argument("--limit", type=float, default=18.70)
    args = parser.parse_args()
    reference = groups(args.reference)
    layout = groups(args.layout)
    report = json.load(open(args.signoff_report))
    try:
        measured = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        sys.exit("stage_power_compare: %s has no power_mw" % args.signoff_report)
    print("%-14s %10s %10s %10s" % ("group (mW)", "reference", "layout", "change"))
    for name in GROUPS + ["Total"]:
        print("%-14s %10.3f %10.3f %+10.3f" % (name, reference[name], layout[name], layout[name] - reference[name]))
    estimate = measured + layout["Total"] - reference["Total"]
    verdict = "within" if estimate <= args.limit else "OVER"
    print("measured %.3f mW on the reference, estimate %.3f mW, %s the limit of %.3f mW"
          % (measured, estimate, verdict, args.limit))
    sys.exit(0 if estimate <= args.limit else 1)


if __name__ == "__main__":
    main()
