#!/usr/bin/env python3
# Layout stream of a level

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def say(text):
    print(f"gds: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells and hardened blocks into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells, macros and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--black-box", default="", help="cells that have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the technology's layer map and the LEFs named here
    # The reader takes a relative LEF path from the DEF's folder and passes over
    # a LEF that it does not find. A DEF read without its technology LEF loses
    # its vias, and a block without its LEF has no size, so that a mirrored copy
    # of it is placed outside its row. Every path is therefore made absolute and
    # must exist.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    missing = [path for path in arguments.lef if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"gds: no LEF file {', '.join(missing)}")
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    say(f"reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Empty the cells that the LEFs drew, keeping the vias, and read the standard cells' layouts
    used = {layout.cell(index).name for index in top.called_cells()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        say(f"reading {path}")
        layout.read(path)
    kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty() and cell.name != arguments.top}

    # Read each hardened block apart, then merge it by name
    # The block's own vias and cells are renamed where the level has a cell of
    # the same name, and its copies of the standard cells are emptied, so that
    # merging adds nothing to the level's cells but the block's contents.
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        if name not in used:
            raise SystemExit(f"gds: {arguments.top} places no block {name}")
        block = db.Layout()
        say(f"reading {path}")
        block.read(path)
        if block.cell(name) is None:
            raise SystemExit(f"gds: no cell {name} in {path}")
        renamed = 0
        for cell in block.each_cell():
            if cell.name == name:
                continue
            if cell.name in kit_cells:
                cell.clear()
            elif layout.cell(cell.name) is not None:
                cell.name = f"{name}_{cell.name}"
                renamed += 1
        with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(arguments.out))) as folder:
            copy = os.path.join(folder, f"{name}.gds")
            save = db.SaveLayoutOptions()
            save.format = "GDS2"
            save.clear_cells()
            save.add_cell(block.cell(name).cell_index())
            block.write(copy, save)
            layout.read(copy)
        used |= {block.cell(index).name for index in block.cell(name).called_cells()}
        say(f"merged {name}: {len(block.cell(name).called_cells())} cells below it, {renamed} renamed")

    # Every cell but the black boxes must now have a layout
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    empty = sorted(name for name in used if layout.cell(name).is_empty() and not (black_box and black_box.fullmatch(name)))
    if empty:
        raise SystemExit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    boxes = sorted(name for name in used if layout.cell(name).is_empty())
    if boxes:
        say(f"black boxes: {', '.join(boxes)}")

    # Write the top cell and what it calls
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.clear_cells()
    save.add_cell(top.cell_index())
    layout.write(arguments.out, save)
    say(f"wrote {arguments.out}, {len(top.called_cells())} cells under {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
