#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, *args.gds]:
        if not os.path.exists(path):
            sys.exit(f"top_gds: {path} does not exist")

    # LEF paths are given whole, since relative ones would count from the
    # DEF's folder and the vias would be lost with only a warning.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    # Placement blockages and regions are no mask layers. The kit's map has
    # no number for them, so the reader would give them a free one.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"top_gds: {args.def_file} has no cell {args.top}")

    # the abstract views of the cells give way to their layouts
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"top_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"top_gds: cell {cell.name} is not placed")
            errors += 1
    if errors:
        return 1

    merged.write(args.out)
    print(f"top_gds: wrote {args.out} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
