"""Writes the fast grade's design descriptions from the standard grade's.

The two differ in the core clock and in the bench's cases. The timing target
is 6.666 ns, while the bench and the sign-off's workload run at 6.667 ns, the
period of the cases in tests/cases_fast, which the sign-off accepts within 1%.
A run whose case is too long for the fast grade is replaced by the runs of
its pieces (name_1, name_2 and so on), each with the run's own plusargs, and a
run with neither is dropped. The sign-off takes at most 12 runs of a bench,
so the fast descriptions keep the twelve named in FAST_RUNS.
"""
import argparse
import json
import shlex
import sys
from pathlib import Path

FAST_PERIOD_NS = 6.667
FAST_TARGET_NS = 6.666
FAST_CASES = "tests/cases_fast"
# the workload for power and the figures, then the pieces that reach the
# resets, the lag select and the staging registers, and the framing
FAST_RUNS = ("workload", "reset_core_1", "reset_core_2", "reset_ring_1", "reset_ring_3", "reset_min_1",
             "framing_1", "framing_3", "commit_sweep", "lag_edges_1", "lag_edges_2", "ring_regs")
PAIRS = (("design.json", "designs/sorrento_xtc_150mhz.json"),
         ("designs/xtc_partition.json", "designs/xtc_partition_150mhz.json"))


def fast_text(path):
    with open(path) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {path} has {len(clocks)} clocks on port clk")
    clocks[0]["period_ns"] = FAST_PERIOD_NS
    clocks[0]["target_ns"] = FAST_TARGET_NS
    bench = design.get("bench")
    if bench:
        bench["data"] = [FAST_CASES]
        bench["plusargs"] = fast_runs(bench.get("plusargs") or [])
    return json.dumps(design, indent=2) + "\n"


def pieces(name):
    found = []
    for folder in Path(FAST_CASES).glob(f"{name}_*"):
        suffix = folder.name[len(name) + 1:]
        if suffix.isdigit():
            found.append((int(suffix), folder.name))
    return [piece for _, piece in sorted(found)]


def fast_runs(runs):
    kept = []
    for run in runs:
        words = shlex.split(run)
        names = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        if len(names) != 1:
            sys.exit(f"grade_design: run {run!r} names no single +test")
        if (Path(FAST_CASES) / names[0] / "meta.hex").is_file():
            kept.append(" ".join(words + [f"+cases={FAST_CASES}"]))
        for name in pieces(names[0]):
            test = [f"+test={name}" if word.startswith("+test=") else word for word in words]
            kept.append(" ".join(test + [f"+cases={FAST_CASES}"]))
    chosen = [run for run in kept if shlex.split(run)[0].split("=", 1)[1] in FAST_RUNS]
    missing = set(FAST_RUNS) - {shlex.split(run)[0].split("=", 1)[1] for run in chosen}
    if missing:
        sys.exit(f"grade_design: no fast run for {', '.join(sorted(missing))}")
    return chosen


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
