import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Gathers the readings of a level's hand-off views.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--grades", default="", help="grades whose views stand in folders of their own")
    parser.add_argument("--out", required=True)
    parser.add_argument("sections", nargs="+")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    level = arguments.level
    grades = arguments.grades.split()
    views = ["%s.%s" % (level, suffix) for suffix in
             ["gds", "lef", "v"] + ["%s.spef" % corner for corner in CORNERS]] + ["sha256sums.txt"]
    for prefix in ["%s/" % grade for grade in grades] or [""]:
        views += ["%s%s.%s.lib" % (prefix, level, corner) for corner in CORNERS]
        views += ["%s%s.%s.%s.sdc" % (prefix, level, mode, corner) for mode in MODES for corner in CORNERS]
        views.append("%ssdc_slack.txt" % prefix)

    texts = []
    verdicts = {view: [] for view in views}
    seconds = 0.0
    for path in arguments.sections:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError:
            text = "no section %s\n" % path
        texts.append(text.rstrip("\n"))
        for line in text.splitlines():
            found = re.match(r"(PASS|FAIL) (\S+?):?(?: |$)", line)
            if found and found.group(2) in verdicts:
                verdicts[found.group(2)].append(found.group(1))
            took = re.match(r"took ([\d.]+) s$", line)
            if took:
                seconds += float(took.group(1))

    lines = []
    failed = 0
    for view in views:
        if not verdicts[view]:
            lines.append("FAIL %s: no result" % view)
        elif "FAIL" in verdicts[view]:
            lines.append("FAIL %s" % view)
        else:
            lines.append("PASS %s" % view)
        failed += lines[-1].startswith("FAIL")
    verdict = "FAIL" if failed else "PASS"
    lines.append("%s %s: %d of %d files read without fault, %.0f s of reading"
                 % (verdict, level, len(views) - failed, len(views), seconds))

    with open(arguments.out, "w") as handle:
        handle.write("hand-off views of %s\n\n" % level)
        handle.write("\n\n".join(texts) + "\n\nsummary\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
