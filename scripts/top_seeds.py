#!/usr/bin/env python3
"""Table of the top's placement seeds against the release bars.

usage: top_seeds.py SEED_FOLDER...

Each folder is one seed's top, as scripts/top_seeds.mk leaves it. A figure
that cannot be read fails the seed, and the script exits 1 if any seed
misses a bar or lacks a figure.
"""

import os
import re
import sys

# setup of the top alone and flat, hold, port skew on clk, by grade (ns)
BARS = {
    "fast": {"top": 1.034, "flat": 0.309, "skew": 0.133},
    "standard": {"top": 1.825, "flat": 1.118, "skew": 0.150},
}


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing("%s is missing" % path)
    return open(path).read()


def flow_slack(path):
    text = read(path)
    setup = re.search(r" slow setup_ws (-?[\d.]+)", text)
    hold = re.search(r" fast setup_ws [-\d.]+ setup_tns [-\d.]+ hold_ws (-?[\d.]+)", text)
    if not setup or not hold:
        raise Missing("%s has no slow setup or fast hold figure" % path)
    return float(setup.group(1)), float(hold.group(1))


def flat_slack(folder, grade):
    setup = re.search(r"^setup wns (-?[\d.]+)", read(os.path.join(folder, grade, "func_slow", "summary.txt")), re.M)
    hold = re.search(r"hold wns (-?[\d.]+)", read(os.path.join(folder, grade, "func_fast", "summary.txt")))
    if not setup or not hold:
        raise Missing("flat summaries of the %s grade in %s have no slack" % (grade, folder))
    return float(setup.group(1)), float(hold.group(1))


def flat_faults(folder, grade):
    faults = []
    for session in ("func_slow", "func_typ", "func_fast", "shift_slow", "shift_typ", "shift_fast"):
        text = read(os.path.join(folder, grade, session, "summary.txt"))
        faults += [line.strip() for line in text.splitlines() if line.startswith("FAIL")]
    return faults


def port_skew(folder, grade):
    path = os.path.join(folder, grade, "port_skew.txt")
    rows = re.findall(r"^\s+u_part\d\s+\S+\s+(?:in|out)\s+clk\s+([-+][\d.]+)\s", read(path), re.M)
    if not rows:
        raise Missing("%s has no skew on clk" % path)
    return max(abs(float(value)) for value in rows)


def overflow(folder):
    path = os.path.join(folder, "reports", "5_1_global_route_route.txt")
    match = re.search(r"overflow_first (\d+) overflow (\d+)", read(path))
    if not match:
        raise Missing("%s has no overflow figure" % path)
    return int(match.group(1)), int(match.group(2))


def clock_stage(folder):
    path = os.path.join(folder, "5_3_clock_eco.log")
    values = re.findall(r"^u_part\d: pin .* for ([-+][\d.]+) ns$", read(path), re.M)
    if len(values) != 4:
        raise Missing("%s does not give the skew of four copies" % path)
    return max(abs(float(value)) for value in values)


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit(__doc__)
    failed = False
    print("seed  overflow   grade     top setup  hold    flat setup  flat hold  port skew  stage skew  verdict")
    for folder in folders:
        seed = os.path.basename(folder.rstrip("/"))
        try:
            first, final = overflow(folder)
            estimate = clock_stage(folder)
            rows = []
            for grade, report in (("fast", "6_final_func_timing.txt"), ("standard", "6_final_func_standard_timing.txt")):
                setup, hold = flow_slack(os.path.join(folder, "reports", report))
                flat_setup, flat_hold = flat_slack(os.path.join(folder, "flat"), grade)
                skew = port_skew(os.path.join(folder, "flat"), grade)
                bar = BARS[grade]
                misses = []
                if final > 0:
                    misses.append("overflow")
                if setup < bar["top"]:
                    misses.append("top setup")
                if flat_setup < bar["flat"]:
                    misses.append("flat setup")
                if hold < 0 or flat_hold < 0:
                    misses.append("hold")
                if skew > bar["skew"]:
                    misses.append("port skew")
                if flat_faults(os.path.join(folder, "flat"), grade):
                    misses.append("flat: " + "; ".join(flat_faults(os.path.join(folder, "flat"), grade)))
                rows.append((grade, setup, hold, flat_setup, flat_hold, skew, misses))
        except Missing as fault:
            print("%-5s FAIL: %s" % (seed, fault))
            failed = True
            continue
        for grade, setup, hold, flat_setup, flat_hold, skew, misses in rows:
            verdict = "met" if not misses else "MISSED " + ", ".join(misses)
            failed = failed or bool(misses)
            print("%-5s %3d, %-3d   %-8s  %7.3f   %6.3f  %8.3f    %7.3f    %7.3f    %7.3f     %s"
                  % (seed, first, final, grade, setup, hold, flat_setup, flat_hold, skew, estimate, verdict))
    print("bars: top setup %.3f / %.3f ns, flat setup %.3f / %.3f ns, port skew %.3f / %.3f ns (6.666 / 7.5 ns)"
          % (BARS["fast"]["top"], BARS["standard"]["top"], BARS["fast"]["flat"], BARS["standard"]["flat"],
             BARS["fast"]["skew"], BARS["standard"]["skew"]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
