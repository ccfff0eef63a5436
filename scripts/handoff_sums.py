#!/usr/bin/env python3
"""Sums of hand-off views with their dates left out, and their comparison.

A GDS carries the time of its writing in every library and structure
header, and a SPEF in its *DATE line, so two builds of one layout differ
there and nowhere else. The dateless sum reads a GDS with those fields set
to zero and a SPEF without its *DATE line.
"""
import argparse
import hashlib
import sys
from pathlib import Path

GDS_DATED = {0x01, 0x05}


def gds_dateless(data):
    out = bytearray(data)
    at = 0
    while at + 4 <= len(out):
        length = int.from_bytes(out[at:at + 2], "big")
        if length < 4:
            raise ValueError(f"GDS record of length {length} at byte {at}")
        if out[at + 2] in GDS_DATED:
            if length != 28:
                raise ValueError(f"GDS date record of length {length} at byte {at}")
            out[at + 4:at + 28] = bytes(24)
        at += length
    if at != len(out) and any(out[at:]):
        raise ValueError("GDS ends inside a record")
    return bytes(out)


def spef_dateless(data):
    lines = data.split(b"\n")
    dated = [i for i, line in enumerate(lines[:20]) if line.startswith(b"*DATE ")]
    if len(dated) != 1:
        raise ValueError("SPEF header has no single *DATE line")
    del lines[dated[0]]
    return b"\n".join(lines)


def sums(path):
    data = path.read_bytes()
    raw = hashlib.sha256(data).hexdigest()
    if path.suffix == ".gds":
        data = gds_dateless(data)
    elif path.suffix == ".spef":
        data = spef_dateless(data)
    return raw, hashlib.sha256(data).hexdigest()


def folder_sums(folder):
    listed = folder / "sha256sums.txt"
    if not listed.is_file():
        raise ValueError(f"{listed} is missing")
    names = [line.split()[1] for line in listed.read_text().splitlines() if line.strip()]
    if not names:
        raise ValueError(f"{listed} lists no file")
    return {name: sums(folder / name) for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", type=Path, help="hand-off folders of the levels")
    parser.add_argument("--write", type=Path, help="writes the sums of the folders to this record")
    parser.add_argument("--check", type=Path, help="compares the folders with this record")
    parser.add_argument("--source", default="", help="what built the folders, for the record's first line")
    args = parser.parse_args()
    if bool(args.write) == bool(args.check):
        parser.error("give exactly one of --write and --check")

    found = {}
    try:
        for folder in args.folders:
            for name, pair in folder_sums(folder).items():
                found[name] = pair
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if args.write:
        with args.write.open("w") as handle:
            handle.write(f"# written by scripts/handoff_sums.py from {args.source}\n")
            handle.write("# file, SHA-256, SHA-256 without dates\n")
            for name in sorted(found):
                raw, dateless = found[name]
                handle.write(f"{name} {raw} {dateless}\n")
        print(f"wrote {len(found)} sums to {args.write}")
        return 0

    recorded = {}
    for line in args.check.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            print(f"FAIL unparsed line in {args.check}: {line}")
            return 1
        recorded[fields[0]] = (fields[1], fields[2])
    failed = 0
    matched = 0
    for name in sorted(set(recorded) | set(found)):
        if name not in found:
            print(f"FAIL {name}: in the record, not in the folders")
            failed += 1
        elif name not in recorded:
            print(f"FAIL {name}: in the folders, not in the record")
            failed += 1
        elif found[name][1] != recorded[name][1]:
            print(f"FAIL {name}: differs from the record")
            failed += 1
        else:
            same = "equal" if found[name][0] == recorded[name][0] else "equal without dates"
            print(f"PASS {name}: {same}")
            matched += 1
    print(f"{'FAIL' if failed else 'PASS'} {matched} of {len(recorded)} recorded files match, {failed} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
