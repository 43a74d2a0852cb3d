#!/usr/bin/env python3
"""Merge the partitions' GDS into the top's GDS, whose partition cells are empty, as the assembled top."""

import argparse
import sys

import klayout.db as db


def copy_cell(layout, source, source_cell, target, done):
    """Copy a partition cell's shapes and instances into target. A child
    cell that the top's GDS already draws (a standard cell) is used as it
    is, and any other is copied once."""
    for layer in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(layer))).insert(source_cell.shapes(layer))
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        if child.name not in done:
            existing = layout.cell(child.name)
            if existing is not None and not existing.is_empty():
                done[child.name] = existing.cell_index()
            else:
                new = existing if existing is not None else layout.create_cell(child.name)
                done[child.name] = new.cell_index()
                copy_cell(layout, source, child, new, done)
        array = instance.cell_inst.dup()
        array.cell_index = done[child.name]
        target.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="GDS of the top with empty partition cells")
    parser.add_argument("--partition", action="append", required=True, metavar="CELL=GDS",
                        help="a partition's own GDS, whose top cell is CELL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds: {args.top} has {len(tops)} top cells")
        return 1
    top = tops[0]

    for entry in args.partition:
        name, path = entry.split("=", 1)
        target = layout.cell(name)
        if target is None:
            print(f"gds: no cell {name} in {args.top}")
            return 1
        if not target.is_empty():
            print(f"gds: cell {name} of {args.top} is not empty")
            return 1
        if not any(layout.cell(parent).name == top.name for parent in target.each_parent_cell()):
            print(f"gds: cell {name} is not placed in {top.name}")
            return 1

        source = db.Layout()
        source.read(path)
        source_cell = source.cell(name)
        if source_cell is None:
            print(f"gds: no cell {name} in {path}")
            return 1

        copy_cell(layout, source, source_cell, target, {})
        if target.is_empty():
            print(f"gds: {path} gave {name} no shapes")
            return 1
        box = target.dbbox()
        print(f"gds: {name} from {path}, {box.width():.3f} x {box.height():.3f} um")

    # Mirrored partitions back onto their DEF places. The top's GDS was
    # streamed with the partition cells empty, so a flipped instance kept the
    # DEF location as its origin, where DEF means the lower-left corner of the
    # flipped outline.
    names = [entry.split("=", 1)[0] for entry in args.partition]
    for instance in list(top.each_inst()):
        if layout.cell(instance.cell_index).name not in names:
            continue
        trans = instance.dcplx_trans
        box = instance.dbbox()
        shift = db.DVector(trans.disp.x - box.left, trans.disp.y - box.bottom)
        if shift.length() > 0:
            instance.transform(db.DCplxTrans(shift))
            print(f"gds: {layout.cell(instance.cell_index).name} {trans} moved by {shift} to its DEF place")

    # No write time in the file, so that equal inputs give equal bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
