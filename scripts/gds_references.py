#!/usr/bin/env python3
"""Copy of a block's GDS for the top's merge, with the kit and via cells that the merge draws itself left empty.

The merge reads the top's DEF, then the kit's GDS, then the block's GDS into
one layout, and a cell read twice keeps the shapes of both copies. In the
copy every kit cell and every via cell that the top's DEF makes is an empty
structure, so the block's instances refer to the one definition that the
merge already holds. A kit cell whose shapes differ from the kit's own stops
the run, because emptying it would swap the block's drawing for the kit's.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views_gds import compare_cell  # noqa: E402

# The DEF reader names the cell of via NAME as VIA_NAME.
VIA_PREFIX = "VIA_"


def def_vias(def_path, lef_paths):
    """Vias of the VIAS section and of the LEF files that the DEF's pins and wires use."""
    text = Path(def_path).read_text()
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    names = set(re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M)) if section else set()
    for path in lef_paths:
        names.update(re.findall(r"^VIA\s+(\S+)", Path(path).read_text(), re.M))
    body = text[section.end():] if section else text
    return {name for name in names if re.search(r"(?:\)|\+ VIA)\s+" + re.escape(name) + r"(?=[\s;])", body)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the block's GDS")
    parser.add_argument("--out", required=True, help="the copy for the merge")
    parser.add_argument("--kit", nargs="+", required=True, help="kit GDS files that the merge reads before the block")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF that the merge streams")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose vias the DEF may use")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    kit = {}
    for path in args.kit:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            kit.setdefault(cell.name, (path, library, cell))
    vias = {VIA_PREFIX + name for name in def_vias(args.def_path, args.lef)}

    # Kit cells, checked against the kit
    emptied = {"kit": [], "via": []}
    failed = 0
    for cell in layout.each_cell():
        if cell.name in kit:
            path, _, reference = kit[cell.name]
            differences = compare_cell(layout, cell, reference)
            if differences:
                print(f"ERROR: references: kit cell {cell.name} of {args.gds} differs from {path}: {', '.join(differences[:3])}")
                failed += 1
                continue
            emptied["kit"].append(cell)
        elif cell.name in vias:
            emptied["via"].append(cell)
    for cells in emptied.values():
        for cell in cells:
            if cell.child_instances():
                print(f"ERROR: references: {cell.name} holds instances and can't be left empty")
                failed += 1
    if failed:
        return 1

    for cells in emptied.values():
        for cell in cells:
            cell.clear_shapes()
    # No date in the header, so the copy is the same file for the same inputs
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    kept = layout.cells() - len(emptied["kit"]) - len(emptied["via"])
    print(f"references: {args.out}: {layout.cells()} cells, {len(emptied['kit'])} kit cells and "
          f"{len(emptied['via'])} via cells left empty ({' '.join(sorted(cell.name for cell in emptied['via']))}), "
          f"{kept} cells as drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
