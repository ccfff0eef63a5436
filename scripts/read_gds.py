import argparse
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Reads a hand-off layout and checks it against the abstract.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--kit-gds", action="append", default=[], help="a kit layout whose empty cells may stay empty")
    parser.add_argument("--block", action="append", default=[], help="NAME:COUNT of a block placed in the top cell")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def layer_names(path):
    names = {}
    for item in tree.parse(path).getroot().iter("properties"):
        name = item.findtext("name")
        source = re.match(r"(\d+)/(\d+)", item.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def lef_outline(path, level):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(level), re.escape(level)), text, re.M | re.S)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        return None
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return 0.0 - x, 0.0 - y, float(size.group(1)) - x, float(size.group(2)) - y


def empty_in_kit(paths):
    names = set()
    for path in paths:
        kit = db.Layout()
        kit.read(path)
        names.update(cell.name for cell in kit.each_cell() if cell.is_empty())
    return names


class Section:
    def __init__(self, path, view):
        self.handle = open(path, "w")
        self.view = view
        self.faults = []

    def note(self, text):
        self.handle.write(text + "\n")
        self.handle.flush()
        print(text)

    def fault(self, text):
        self.faults.append(text)
        self.note("  fault in %s: %s" % (self.view, text))

    def finish(self, started):
        if self.faults:
            self.note("FAIL %s: %d faults" % (self.view, len(self.faults)))
        else:
            self.note("PASS %s" % self.view)
        self.note("took %.1f s" % (time.time() - started))
        self.handle.close()


def main():
    arguments = parse_arguments()
    started = time.time()
    view = "%s.gds" % arguments.level
    section = Section(arguments.out, view)
    section.note("layout")
    for path in [arguments.gds, arguments.lef, arguments.layers] + arguments.kit_gds:
        try:
            open(path).close()
        except OSError:
            section.fault("not read, missing %s" % path)
            section.finish(started)
            return

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        section.fault("unreadable: %s" % str(error).splitlines()[0])
        section.finish(started)
        return

    # top cell
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != [arguments.level]:
        section.fault("top cells are %s, not %s alone" % (" ".join(names) or "none", arguments.level))
    if not layout.has_cell(arguments.level):
        section.finish(started)
        return
    top = layout.cell(arguments.level)
    section.note("  %s: top cell %s, database unit %g um" % (view, arguments.level, layout.dbu))

    # cells under it
    called = [layout.cell(index) for index in top.called_cells()]
    allowed = empty_in_kit(arguments.kit_gds)
    empty = sorted(cell.name for cell in called if cell.is_empty() or cell.is_ghost_cell())
    for name in empty:
        if name not in allowed:
            section.fault("cell %s has no layout" % name)
    placed = sum(1 for _ in top.begin_instances_rec())
    section.note("  cells under %s: %d, instances %d in the top cell and %d in all"
                 % (arguments.level, len(called), top.child_instances(), placed))
    kept = [name for name in empty if name in allowed]
    if kept:
        section.note("  empty cells, empty in the kit's own layout too: %s" % ", ".join(kept))

    for item in arguments.block:
        name, count = item.split(":")
        found = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
        section.note("  %s placed %d times in the top cell" % (name, found))
        if found != int(count):
            section.fault("%s is placed %d times, not %s" % (name, found, count))

    # layers
    known = layer_names(arguments.layers)
    layers = sorted((info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes()))
    section.note("  layers (%d):" % len(layers))
    for layer, datatype in layers:
        section.note("    %d/%d %s" % (layer, datatype, known.get((layer, datatype), "not in the kit's layer table")))

    # outline against the abstract
    box = top.dbbox()
    outline = lef_outline(arguments.lef, arguments.level)
    if outline is None:
        section.fault("no SIZE of %s in %s" % (arguments.level, arguments.lef))
    else:
        section.note("  bounding box (%g, %g) to (%g, %g) um, LEF outline (%g, %g) to (%g, %g) um"
                     % (box.left, box.bottom, box.right, box.top, *outline))
        if any(abs(a - b) > layout.dbu / 2 for a, b in zip((box.left, box.bottom, box.right, box.top), outline)):
            section.fault("bounding box differs from the LEF outline")
    section.finish(started)


if __name__ == "__main__":
    sys.exit(main())
