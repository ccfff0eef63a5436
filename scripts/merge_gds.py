"""Streams a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], fromfile_prefix_chars="@")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="the kit's cell layouts")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="names of cells that may stay empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    # The LEF files are named here with their paths, because a technology
    # file's LEF paths count from the DEF's folder and a DEF streamed from
    # elsewhere then loses its vias with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(arguments.map)
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def merge_block(layout, name, path, library):
    # The block's own cells, its vias among them, get its name in front, so
    # that none merges with a cell of the same name at this level.
    block = db.Layout()
    block.read(path)
    if not block.has_cell(name):
        sys.exit(f"merge_gds: {path} has no cell {name}")
    for cell in block.each_cell():
        if cell.name != name and cell.name not in library:
            cell.name = f"{name}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, f"{name}.gds")
        block.write(renamed)
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(renamed, options)


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    if not layout.has_cell(arguments.top):
        sys.exit(f"merge_gds: {arguments.def_file} has no cell {arguments.top}")
    top = layout.cell(arguments.top)

    # Cells that the DEF placed hold only their LEF view until their layout
    # is read. The router's vias stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    library = set()
    for path in arguments.gds:
        kit = db.Layout()
        kit.read(path)
        library.update(cell.name for cell in kit.each_cell())
        layout.read(path)
    for item in arguments.block:
        name, path = item.split("=", 1)
        if layout.has_cell(name):
            merge_block(layout, name, path, library)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if (cell.is_empty() or cell.is_ghost_cell()) and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    result.write(arguments.out)
    print(f"merge_gds: {arguments.out} with {len(list(top.each_child_cell()))} cells under {arguments.top}")


if __name__ == "__main__":
    main()
