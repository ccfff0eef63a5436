#!/usr/bin/env python3
"""Clock insertion delays of a level's timing views, for the integration notes.

Prints the earliest and latest arrival at a register of each clock pin
(min_clock_tree_path and max_clock_tree_path, rising edge) at the fourth
input transition of the tables, from each corner's Liberty view.
"""
import argparse
import re
import sys

POINT = 3


def insertion(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"clock_insertion: {error}")
    found = {}
    for pin in re.finditer(r'pin\("?([A-Za-z_0-9]+)"?\)\s*\{', text):
        start = pin.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        for kind in ("min", "max"):
            match = re.search(kind + r'_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)', body)
            if match:
                values = [float(value) for value in match.group(1).split(",")]
                if len(values) <= POINT:
                    sys.exit(f"clock_insertion: {path} pin {pin.group(1)} has {len(values)} points")
                found.setdefault(pin.group(1), {})[kind] = values[POINT]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("views", nargs="+", help="CORNER=FILE.lib")
    options = parser.parse_args()
    for view in options.views:
        corner, path = view.split("=", 1)
        pins = insertion(path)
        if not pins:
            sys.exit(f"clock_insertion: {path} has no clock tree path")
        for pin, pair in sorted(pins.items()):
            if set(pair) != {"min", "max"}:
                sys.exit(f"clock_insertion: {path} pin {pin} lacks one of the two paths")
            print(f"{options.level} {pin} {corner} {pair['min']:.2f} to {pair['max']:.2f}")


if __name__ == "__main__":
    main()
