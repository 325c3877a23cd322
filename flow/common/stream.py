#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the platform's layer map, the cells kept as instances of their own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="", help="cells with no layout (black boxes), by name prefix")
    parser.add_argument("--pin-datatypes", nargs=2, type=int, default=(251, 0),
                        help="pin shapes of the top cell are copied from the first datatype to the second")
    args = parser.parse_args()

    # The layer map and units come from the platform's technology. Its LEF
    # paths count from another folder, so the LEFs are named here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.read_lef_with_def = False
    config.macro_layout_files = args.cells
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.dbu = config.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cells: the kit's layouts as read; black boxes stay empty
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.parent_cells() == 0 and cell.name != top.name:
            continue
        if args.empty and cell.name.startswith(args.empty):
            cell.clear()
            continue
        if cell.is_ghost_cell() or (cell.is_leaf() and cell.bbox().empty()):
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {missing[0]}")

    # pins of the design on the drawn metal too
    source, target = args.pin_datatypes
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != source:
            continue
        drawn = layout.layer(info.layer, target)
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    saving = db.SaveLayoutOptions()
    saving.format = "GDS2"
    layout.write(args.gds_file, saving)
    print(f"stream: {args.gds_file}, top {top.name}, {layout.cells()} cells, {copied} pin shapes on the drawn layers")


if __name__ == "__main__":
    main()
