#!/usr/bin/env python3
# Layout stream of a level

import argparse
import re
import sys

import klayout.db as db


def say(text):
    print(f"gds: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="cells that have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the technology's layer map and the LEFs named here
    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read without it loses its vias with a warning only.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    say(f"reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Empty the cells that the LEFs drew, keeping the vias, and read their layouts
    used = {layout.cell(index).name for index in top.called_cells()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        say(f"reading {path}")
        layout.read(path)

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
    say(f"wrote {arguments.out}, {len(used)} cells under {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
