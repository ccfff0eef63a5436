"""Writes the fast grade's design descriptions from the standard grade's.

The two differ only in the core clock's period, which the bench and the
sign-off's workload take from the description.
"""
import argparse
import json
import sys

FAST_PERIOD_NS = 6.666
PAIRS = (("design.json", "designs/sorrento_xtc_150mhz.json"),
         ("designs/xtc_partition.json", "designs/xtc_partition_150mhz.json"))


def fast_text(path):
    with open(path) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {path} has {len(clocks)} clocks on port clk")
    clocks[0]["period_ns"] = FAST_PERIOD_NS
    clocks[0]["target_ns"] = FAST_PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the files in place instead of writing them")
    options = parser.parse_args()
    stale = []
    for source, target in PAIRS:
        text = fast_text(source)
        if options.check:
            try:
                current = open(target).read()
            except FileNotFoundError:
                current = None
            if current != text:
                stale.append(target)
        else:
            with open(target, "w") as handle:
                handle.write(text)
            print(f"grade_design: wrote {target}")
    if stale:
        sys.exit("grade_design: out of date: " + ", ".join(stale))
    if options.check:
        print("grade_design: " + ", ".join(target for _, target in PAIRS) + " match")


if __name__ == "__main__":
    main()
