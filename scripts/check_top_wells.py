#!/usr/bin/env python3
"""Check that every n-well island of the merged top GDS, at every level, holds a tap.

Exit 1 on an untapped island or a block with no layout, 2 if an input can't be read.
"""
import argparse
import collections
import re
import sys
import time

import klayout.db as db

NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
TAP_PREFIX = "TAPCELL_ASAP7_75t_"


class CannotRun(Exception):
    pass


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(error)
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")
    return layout, top


def layer(layout, number):
    index = layout.find_layer(*number)
    if index is None:
        raise CannotRun(f"the GDS has no layer {number[0]}/{number[1]}")
    return index


def is_kit_cell(name):
    return "_ASAP7_75t_" in name or name.startswith("VIA")


def read_blocks(path, masters):
    """Placed block instances of the DEF, as {(x, y) of the lower left in nm: name}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(error)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        raise CannotRun(f"{path} has no units or no COMPONENTS section")
    scale = 1000 / int(units.group(1))
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    names = {}
    for match in re.finditer(pattern, text[start:end], re.M):
        name, master, x, y = match.groups()
        if master in masters:
            names[(round(int(x) * scale), round(int(y) * scale))] = name
    return names


def block_instances(layout, top, def_path):
    """The top's instances of hardened blocks, each with a readable name."""
    instances = [inst for inst in top.each_inst() if not is_kit_cell(inst.cell.name)]
    names = read_blocks(def_path, {inst.cell.name for inst in instances}) if def_path else {}
    named = []
    for inst in instances:
        if inst.size() != 1:
            raise CannotRun(f"{inst.cell.name} is placed as an array")
        box = inst.dbbox()
        corner = (round(box.left * 1000), round(box.bottom * 1000))
        named.append((names.get(corner, f"{inst.cell.name} at {box.left:.3f},{box.bottom:.3f}"), inst))
    return sorted(named, key=lambda item: item[0])


def tap_diffusion(layout, cell):
    """n+ diffusion of every tap cell below cell, in its coordinates."""
    shapes = {}
    for number in (ACTIVE, NSELECT):
        iterator = cell.begin_shapes_rec(layer(layout, number))
        iterator.unselect_all_cells()
        iterator.select_cells([tap.cell_index() for tap in layout.each_cell() if tap.name.startswith(TAP_PREFIX)])
        shapes[number] = db.Region()
        shapes[number].insert(iterator)
    return (shapes[ACTIVE] & shapes[NSELECT]).merged()


def check(args):
    started = time.time()
    layout, top = read_gds(args.gds, args.top)
    nwell_layer = layer(layout, NWELL)

    # Every well of the die, flat
    wells = db.Region()
    wells.insert(top.begin_shapes_rec(nwell_layer))
    wells.merge()
    taps = tap_diffusion(layout, top) & wells
    untapped = wells.not_interacting(taps)

    # Which level each island belongs to
    failures = 0
    rows = []
    black_boxes = collections.Counter()
    top_wells = wells
    block_areas = db.Region()
    for name, inst in block_instances(layout, top, args.def_path):
        if inst.cell.bbox().empty():
            if inst.cell.name not in args.black_box:
                print(f"check_top_wells: {inst.cell.name} at {inst.dcplx_trans.disp} is empty in the GDS")
                failures += 1
            black_boxes[inst.cell.name] += 1
            continue
        block_areas.insert(inst.bbox())
        area = db.Region(inst.bbox())
        inside = wells.inside(area)
        top_wells = top_wells - inside
        own_wells = db.Region()
        own_wells.insert(inst.cell.begin_shapes_rec(nwell_layer))
        if own_wells.is_empty():
            print(f"check_top_wells: {name} ({inst.cell.name}) holds no n-well, so it is an abstract, not its layout")
            failures += 1
        rows.append((name, inside.count(), inside.not_interacting(taps).count(), taps.inside(area).count()))
    rows.insert(0, ("top", top_wells.count(), top_wells.not_interacting(taps).count(), taps.not_inside(block_areas).count()))

    print(f"check_top_wells: {wells.count()} n-well islands, {untapped.count()} without a tap")
    width = max(len(row[0]) for row in rows)
    for name, islands, bad, tap_count in rows:
        print(f"  {name:<{width}}  {islands:5d} islands  {bad:5d} without a tap  {tap_count:6d} taps")
    if black_boxes:
        print(f"  black boxes with no layout, not checked: {', '.join(f'{count} {name}' for name, count in black_boxes.items())}")
    for polygon in list(untapped.each())[:5]:
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"  untapped: {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
    print(f"check_top_wells: {time.time() - started:.0f} s")
    return 1 if untapped.count() or failures else 0


def strip(args):
    layout, top = read_gds(args.gds, args.top)
    if args.where == "top":
        holder = top
    else:
        found = [inst for name, inst in block_instances(layout, top, args.def_path) if name == args.where]
        if len(found) != 1:
            raise CannotRun(f"no block instance named {args.where}")
        inst = found[0]

        # The blocks share one cell, so this instance gets a copy of its own
        holder = layout.cell(layout.add_cell(f"{inst.cell.name}_no_{args.strip}"))
        holder.copy_shapes(inst.cell)
        holder.copy_instances(inst.cell)
        inst.cell_index = holder.cell_index()
    prefix = TAP_PREFIX if args.strip == "taps" else ""
    doomed = [inst for inst in holder.each_inst() if inst.cell.name.startswith(prefix) and "_ASAP7_75t_" in inst.cell.name]
    if not doomed:
        raise CannotRun(f"no {args.strip} to remove in {args.where}")
    for inst in doomed:
        inst.delete()
    layout.write(args.output)
    print(f"check_top_wells: {len(doomed)} {args.strip} of {args.where} removed in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="rast_top")
    parser.add_argument("--def", dest="def_path", help="the top's DEF, to name the block instances")
    parser.add_argument("--black-box", action="append", default=[], help="a block master with no layout")
    parser.add_argument("--strip", choices=("taps", "cells"), help="write a copy without these kit cells")
    parser.add_argument("--where", default="top", help="top, or a block instance's DEF name")
    parser.add_argument("-o", "--output", help="the stripped copy")
    args = parser.parse_args()
    try:
        if args.strip:
            if not args.output:
                raise CannotRun("--strip needs --output")
            return strip(args)
        return check(args)
    except CannotRun as error:
        print(f"check_top_wells: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
