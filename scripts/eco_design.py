#!/usr/bin/env python3
"""Writes the design descriptions of release 2.1's change into build/eco2/designs.

Each description is release 2.0's, with its RTL, bench, bench data, case
folders and model taken from the patched copy in build/eco2/src.
"""
import argparse
import json
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SOURCE = "build/eco2/src"
OUT = "build/eco2/designs"
DESIGNS = {
    "design.json": "sorrento_xtc.json",
    "designs/xtc_partition.json": "xtc_partition.json",
    "designs/sorrento_xtc_150mhz.json": "sorrento_xtc_150mhz.json",
    "designs/xtc_partition_150mhz.json": "xtc_partition_150mhz.json",
}
COPIED = ("rtl/", "tb/", "model/", "tests/")


def patched(path):
    if path.startswith(COPIED):
        moved = f"{SOURCE}/{path}"
        if not (ROOT / moved).exists():
            sys.exit(f"eco_design: {moved} does not exist")
        return moved
    return path


def patched_run(run):
    words = []
    for word in shlex.split(run):
        if word.startswith("+cases="):
            word = "+cases=" + patched(word.split("=", 1)[1])
        words.append(word)
    return " ".join(words)


def listed(table, key, change):
    value = table.get(key)
    if isinstance(value, list):
        table[key] = [change(item) for item in value]
    elif isinstance(value, str):
        table[key] = change(value)


def eco_text(path):
    with open(ROOT / path) as handle:
        design = json.load(handle)
    listed(design, "files", patched)
    listed(design, "inc", patched)
    listed(design, "model", patched)
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        listed(bench, key, patched)
    listed(bench, "plusargs", patched_run)
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the files in place instead of writing them")
    options = parser.parse_args()
    if not (ROOT / SOURCE / "rtl").is_dir():
        sys.exit(f"eco_design: {SOURCE} holds no patched sources, run make eco-sources first")
    stale = []
    for source, name in DESIGNS.items():
        text = eco_text(source)
        target = ROOT / OUT / name
        if options.check:
            if not target.is_file() or target.read_text() != text:
                stale.append(f"{OUT}/{name}")
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        print(f"eco_design: wrote {OUT}/{name}")
    if stale:
        sys.exit("eco_design: out of date: " + ", ".join(stale))


if __name__ == "__main__":
    main()
