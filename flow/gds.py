#!/usr/bin/env python3
"""Stream a routed layout to GDS with the cells' own layouts as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, whose layer map is used")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    # Cells come in empty from the DEF and are filled from their GDS by name
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    used = {layout.cell(index).name for index in top.called_cells()}
    for gds in args.cells:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            if cell.name in used and layout.cell(cell.name).is_ghost_cell():
                target = layout.cell(cell.name)
                target.ghost_cell = False
                target.copy_tree(cell)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    # No write time in the file, so that equal inputs give equal bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    shapes = sum(1 for _ in top.begin_shapes_rec(layout.layer(20, 0)))
    print(f"gds: wrote {args.out}: top cell {top.name}, {len(used)} cells, {top.child_instances()} instances, "
          f"{shapes} M2 shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
