#!/usr/bin/env python3
"""Count the n-well islands of the top's own cells that hold no tap cell.

Only cells placed directly in the top cell count; the partitions' wells are
their own run's to check. Exit 0 if every island holds a tap, 1 if not, 2 if
the GDS can't be read.

usage: check_top_wells.py GDS [TOP]   (TOP defaults to rast_top)
"""
import sys

import klayout.db as db

NWELL = (1, 0)


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print(f"check_top_wells: {error}")
        return 2
    top = layout.cell(sys.argv[2] if len(sys.argv) > 2 else "rast_top")
    if top is None:
        print("check_top_wells: no top cell")
        return 2
    layer = layout.find_layer(*NWELL)
    if layer is None:
        print("check_top_wells: the GDS has no n-well layer")
        return 2

    wells = db.Region()
    taps = db.Region()
    blocks = 0
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name.startswith("rast_part") or cell.name.startswith("ser_lane"):
            blocks += 1
            continue
        shapes = db.Region(cell.begin_shapes_rec(layer)).transformed(inst.cplx_trans)
        wells += shapes
        if cell.name.startswith("TAPCELL"):
            taps += db.Region(inst.bbox())
    wells.merge()
    untapped = wells.not_interacting(taps)
    print(f"check_top_wells: {wells.count()} n-well islands of the top's own cells, "
          f"{untapped.count()} without a tap ({blocks} block instances left out)")
    for polygon in list(untapped.each())[:5]:
        box = polygon.bbox()
        print(f"  untapped at {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} um")
    return 1 if untapped.count() else 0


if __name__ == "__main__":
    sys.exit(main())
