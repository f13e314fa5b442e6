#!/usr/bin/env python3
"""Read-back of GDS files: top cell, size, cells, and the instances and shapes of named cells."""

import argparse
import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", help="GDS files")
    parser.add_argument("--cells", nargs="*", default=[], help="cells whose instances and shapes are reported")
    args = parser.parse_args()

    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"views: gds {path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
            return 1
        top = tops[0]
        box = top.dbbox()
        print(f"views: gds {path} top {top.name} cells {layout.cells()} layers {len(layout.layer_indexes())} "
              f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

        # Cells with nothing in them stand for views drawn elsewhere
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        print(f"views: gds {path} empty cells {' '.join(empty) if empty else 'none'}")

        counts = {}
        for instance in top.each_inst():
            name = instance.cell.name
            counts[name] = counts.get(name, 0) + instance.size()
        print(f"views: gds {path} instances in {top.name} {sum(counts.values())}")
        for name in args.cells:
            cell = layout.cell(name)
            if cell is None:
                print(f"views: gds {path} cell {name} absent")
                continue
            box = cell.dbbox()
            size = f"{box.width():.3f} x {box.height():.3f}" if not box.empty() else "empty"
            print(f"views: gds {path} cell {name} placed {counts.get(name, 0)} shapes {shape_count(layout, cell)} "
                  f"subcells {cell.child_instances()} size {size}")
    print("views: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
