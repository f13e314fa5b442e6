#!/usr/bin/env python3
"""Bad copies of a GDS for the GDS read-back check: a shape moved outside, a cell's shapes doubled, a structure defined twice."""

import argparse
import struct
import sys

import klayout.db as db

ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07


def moved_outside(layout, top, distance):
    """Move one box of the top cell so that it reaches DISTANCE um below the cell's lowest shape."""
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.SBoxes):
            drop = shape.box.bottom - top.bbox().bottom + round(distance / layout.dbu)
            before = shape.box
            shape.box = shape.box.moved(0, -drop)
            return f"box {before.to_dtype(layout.dbu)} on {layout.get_info(index)} of {top.name} moved to {shape.box.to_dtype(layout.dbu)}"
    raise SystemExit(f"faults: {top.name} holds no box to move")


def doubled_shapes(layout, name):
    """Add every shape of a cell to it once more, as a merge that reads the cell twice does."""
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        raise SystemExit(f"faults: no cell {name} with shapes")
    count = 0
    for index in layout.layer_indexes():
        copies = db.Shapes()
        copies.insert(cell.shapes(index))
        cell.shapes(index).insert(copies)
        count += copies.size()
    return f"{count} shapes of {name} added again"


def twice_defined(source, target, name):
    """Copy the stream with the structure NAME written once more before ENDLIB."""
    data = open(source, "rb").read()
    position = 0
    start = None
    found = None
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise SystemExit(f"faults: record of length {length} at byte {position} of {source}")
        if kind == BGNSTR:
            start = position
        elif kind == STRNAME and start is not None and found is None:
            if data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace") != name:
                start = None
        elif kind == ENDSTR and start is not None and found is None:
            found = data[start:position + length]
        elif kind == ENDLIB:
            break
        position += length
    else:
        raise SystemExit(f"faults: {source} has no ENDLIB")
    if found is None:
        raise SystemExit(f"faults: {source} defines no structure {name}")
    with open(target, "wb") as stream:
        stream.write(data[:position])
        stream.write(found)
        stream.write(data[position:])
    return f"structure {name} ({len(found)} bytes) written a second time"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="a good GDS")
    parser.add_argument("--fault", required=True, choices=("outside", "shapes", "structure"))
    parser.add_argument("--cell", help="the cell to double (shapes, structure)")
    parser.add_argument("--distance", type=float, default=1.0, help="um below the cell's lowest shape (outside)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.fault != "outside" and not args.cell:
        parser.error(f"--fault {args.fault} needs --cell")

    if args.fault == "structure":
        print(f"faults: {args.out}: {twice_defined(args.gds, args.out, args.cell)}")
        return 0
    layout = db.Layout()
    layout.read(args.gds)
    if args.fault == "outside":
        what = moved_outside(layout, layout.top_cell(), args.distance)
    else:
        what = doubled_shapes(layout, args.cell)
    layout.write(args.out)
    print(f"faults: {args.out}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
