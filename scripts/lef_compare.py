#!/usr/bin/env python3
"""Compares a block's abstract with a reference digest of an earlier release.

Where the bytes differ, the size, pins, pin shapes, obstruction layers and
antenna figures are compared one by one, and the report names each part
that differs. Only the size, pins, pin shapes and obstructions fail the
comparison: the antenna figures follow the block's routing inside.
"""
import argparse
import hashlib
import json
import re
import sys


def fail(message):
    sys.exit(f"lef_compare: {message}")


def digest(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        fail(str(error))
    text = data.decode()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    klass = re.search(r"^\s*CLASS (\S+) ;", body, re.M)
    if not size or not klass:
        fail(f"{path}: no SIZE or CLASS in macro {name}")
    pins = {}
    antennas = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append([layer] + words[1:5])
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else None, "shapes": shapes}
        antennas[pin] = sorted(" ".join(line.split()) for line in pin_body.splitlines() if "ANTENNA" in line)
    obs = re.search(r"^  OBS$(.*?)^  END$", body, re.S | re.M)
    obstructions = {}
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(words[1:5])
    if not pins:
        fail(f"{path}: macro {name} has no pin")
    return {"sha256": hashlib.sha256(data).hexdigest(), "macro": name, "class": klass.group(1),
            "size": [size.group(1), size.group(2)], "origin": list(origin.groups()) if origin else None,
            "pin_order": list(pins), "pins": pins, "obstructions": obstructions, "antennas": antennas}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--write-digest", metavar="JSON", help="write the LEF's digest as a reference")
    parser.add_argument("--source", help="where the reference LEF comes from, for the digest's note")
    parser.add_argument("--reference", metavar="JSON", help="the reference digest to compare with")
    parser.add_argument("--report")
    options = parser.parse_args()

    new = digest(options.lef)
    if options.write_digest:
        new["note"] = f"written by scripts/lef_compare.py --write-digest from {options.source or options.lef}"
        with open(options.write_digest, "w") as handle:
            json.dump(new, handle, indent=1, sort_keys=True)
            handle.write("\n")
        print(f"lef_compare: digest of {options.lef} written to {options.write_digest}")
        return
    if not options.reference or not options.report:
        fail("--reference and --report are needed")
    try:
        old = json.load(open(options.reference))
    except (OSError, ValueError) as error:
        fail(str(error))

    lines = [f"abstract {options.lef} against {options.reference}"]
    differs = []
    if new["sha256"] == old["sha256"]:
        lines.append("bytes: equal")
    else:
        lines.append(f"bytes: differ ({old['sha256'][:12]} against {new['sha256'][:12]})")
        for key in ("macro", "class", "size", "origin"):
            same = new[key] == old[key]
            lines.append(f"{key}: {'equal' if same else 'differs'} ({new[key]})")
            if not same:
                differs.append(key)
        names_same = new["pin_order"] == old["pin_order"]
        lines.append(f"pins: {len(new['pins'])} against {len(old['pins'])}, "
                     f"names and order {'equal' if names_same else 'differ'}")
        if not names_same:
            differs.append("pins")
        kinds = [pin for pin in new["pins"] if pin in old["pins"] and
                 (new["pins"][pin]["direction"], new["pins"][pin]["use"]) !=
                 (old["pins"][pin]["direction"], old["pins"][pin]["use"])]
        shapes = [pin for pin in new["pins"] if pin in old["pins"] and
                  new["pins"][pin]["shapes"] != old["pins"][pin]["shapes"]]
        lines.append(f"pin directions and uses: {len(kinds)} differ")
        lines.append(f"pin shapes: {len(shapes)} pins differ")
        if kinds:
            differs.append("pin directions")
        if shapes:
            differs.append("pin shapes")
        obs_same = new["obstructions"] == old["obstructions"]
        lines.append(f"obstruction layers: {' '.join(sorted(new['obstructions']))}, "
                     f"{'equal' if obs_same else 'differ'}")
        if not obs_same:
            differs.append("obstructions")
        antenna = [pin for pin in new["antennas"] if new["antennas"][pin] != old["antennas"].get(pin)]
        lines.append(f"antenna figures: {len(antenna)} of {len(new['pins'])} pins differ")
    verdict = "FAIL " + ", ".join(differs) + " differ" if differs else "PASS"
    lines.append(f"lef_compare: {verdict}")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if differs else 0)


if __name__ == "__main__":
    main()
