import argparse
import hashlib
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
TOLERANCE_PS = 1.0
SETUP_KINDS = ("setup", "output_setup")
HOLD_KINDS = ("hold", "output_hold")
RESET_KINDS = ("recovery", "removal")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Holds the slack of the hand-off constraints against the sign-off's.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the sign-off's report.json of the level")
    parser.add_argument("--configuration", help="the sign-off configuration's name, if not the level's")
    parser.add_argument("--grade", default="", help="the grade whose folder holds the constraints")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--table", required=True)
    parser.add_argument("sections", nargs="+", help="MODE.CORNER=PATH of each read-back session")
    return parser.parse_args()


def corner_names(settings):
    names = {}
    with open(settings) as handle:
        for line in handle:
            found = re.match(r"set corner_suffix\((\w+)\) (\S+)$", line.strip())
            if found:
                names[found.group(1)] = found.group(2)
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# {(kind, mode, corner): ns} from the sign-off's slack items
def signoff_slacks(report, name, faults):
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        faults.append("sign-off report %s not read: %s" % (report, error))
        return {}
    if data.get("name") != name:
        faults.append("sign-off report %s is of %r, not %s" % (report, data.get("name"), name))
    for path, digest in sorted(data.get("inputs", {}).items()):
        if not os.path.isfile(path):
            faults.append("sign-off input %s is not here to compare" % path)
        elif sha256(path) != digest:
            faults.append("sign-off input %s has changed since the sign-off ran" % path)
    items = data.get("checks", {}).get("slack", {}).get("items")
    if not isinstance(items, list) or not items:
        faults.append("sign-off report %s has no slack items" % report)
        return {}
    slacks = {}
    for item in items:
        parts = str(item.get("name", "")).split("/")
        if len(parts) != 3 or parts[0] not in SETUP_KINDS + HOLD_KINDS + RESET_KINDS:
            continue
        found = re.match(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns \(", str(item.get("text", "")))
        if not found:
            faults.append("sign-off item %s not understood: %r" % (item.get("name"), item.get("text")))
            continue
        slacks[tuple(parts)] = float(found.group(1))
    return slacks


# {(kind, mode, corner): ns} and the sessions whose constraints read cleanly
def readback_slacks(level, prefix, sections, faults):
    slacks = {}
    clean = set()
    for entry in sections:
        key, _, path = entry.partition("=")
        mode, _, corner = key.partition(".")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError:
            faults.append("no read-back of %s %s (%s)" % (mode, corner, path))
            continue
        sdc = "%s%s.%s.%s.sdc" % (prefix, level, mode, corner)
        if re.search(r"^PASS %s$" % re.escape(sdc), text, re.MULTILINE):
            clean.add((mode, corner))
        for line in text.splitlines():
            if not line.startswith("  slack "):
                continue
            found = re.match(r"  slack (\w+) (-?\d+\.\d+) ", line)
            if not found:
                faults.append("read-back line of %s %s not understood: %r" % (mode, corner, line))
                continue
            slacks[(found.group(1), mode, corner)] = float(found.group(2))
    return slacks, clean


# worst of the kinds on one side, None where a kind has no figure
def worst(slacks, kinds, mode, corner):
    values = [slacks.get((kind, mode, corner)) for kind in kinds]
    if None in values:
        return None, None
    value = min(values)
    return value, kinds[values.index(value)]


def text(value):
    return "none" if value is None else "%.5f" % value


def main():
    arguments = parse_arguments()
    level = arguments.level
    faults = []
    names = corner_names(arguments.settings)
    signoff = signoff_slacks(arguments.report, arguments.configuration or level, faults)
    prefix = arguments.grade + "/" if arguments.grade else ""
    readback, clean = readback_slacks(level, prefix, arguments.sections, faults)

    rows = []
    reset_rows = []
    agreed = 0
    for mode in MODES:
        for corner in CORNERS:
            name = names.get(corner)
            if name is None:
                faults.append("no corner name for %s in %s" % (corner, arguments.settings))
                continue
            if (mode, corner) not in clean:
                faults.append("%s %s: the hand-off constraints did not read cleanly" % (mode, corner))
            row = [level, mode, corner]
            same = (mode, corner) in clean
            for kinds in (SETUP_KINDS, HOLD_KINDS):
                theirs, their_kind = worst(signoff, kinds, mode, name)
                ours, our_kind = worst(readback, kinds, mode, corner)
                if theirs is None or ours is None:
                    missing = [kind for kind in kinds if (kind, mode, name) not in signoff]
                    missing += ["read-back " + kind for kind in kinds if (kind, mode, corner) not in readback]
                    faults.append("%s %s: no figure for %s" % (mode, corner, ", ".join(missing)))
                    row += [text(theirs), text(ours), "none"]
                    same = False
                    continue
                difference = (ours - theirs) * 1000.0
                row += ["%s (%s)" % (text(theirs), their_kind), "%s (%s)" % (text(ours), our_kind), "%+.2f" % difference]
                if abs(difference) > TOLERANCE_PS:
                    faults.append("%s %s: %s %s ns against the sign-off's %s %s ns" % (
                        mode, corner, our_kind, text(ours), their_kind, text(theirs)))
                    same = False
            agreed += same
            rows.append(row)
            for kind in RESET_KINDS:
                theirs = signoff.get((kind, mode, name))
                ours = readback.get((kind, mode, corner))
                if theirs is None and ours is None:
                    reset_rows.append([level, mode, corner, kind, "none", "none", "no path"])
                    continue
                if theirs is None or ours is None:
                    faults.append("%s %s: %s has a figure on one side only (sign-off %s, read-back %s)" % (
                        mode, corner, kind, text(theirs), text(ours)))
                    reset_rows.append([level, mode, corner, kind, text(theirs), text(ours), "none"])
                    continue
                difference = (ours - theirs) * 1000.0
                if abs(difference) > TOLERANCE_PS:
                    faults.append("%s %s: %s %s ns against the sign-off's %s ns" % (
                        mode, corner, kind, text(ours), text(theirs)))
                reset_rows.append([level, mode, corner, kind, text(theirs), text(ours), "%+.2f" % difference])

    header = ["level", "mode", "corner", "sign-off setup", "read-back setup", "ps",
              "sign-off hold", "read-back hold", "ps"]
    reset_header = ["level", "mode", "corner", "check", "sign-off", "read-back", "ps"]
    total = len(MODES) * len(CORNERS)
    verdict = "PASS" if not faults and agreed == total else "FAIL"
    lines = ["slack of the hand-off constraints%s read back alone, against the sign-off (%s)"
             % (" of the %s grade" % arguments.grade if arguments.grade else "", arguments.report), "",
             "Setup is the worst of setup and output_setup, hold the worst of hold and output_hold, in ns;",
             "ps is read-back less sign-off, and must stay within %.0f ps." % TOLERANCE_PS, ""]
    lines += table(header, rows)
    lines += ["", "recovery and removal, ns", ""]
    lines += table(reset_header, reset_rows)
    lines.append("")
    lines += ["  fault: %s" % fault for fault in faults]
    lines.append("%s %ssdc_slack.txt: %d of %d mode and corner pairs agree within %.0f ps"
                 % (verdict, prefix, agreed, total, TOLERANCE_PS))
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


if __name__ == "__main__":
    sys.exit(main())
