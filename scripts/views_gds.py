#!/usr/bin/env python3
"""Read-back of GDS files: top cell, size, cells, and the instances and shapes of named cells.

With --outline, --kit or --block it also checks that no shape lies outside a
cell's outline and that every cell is defined once, each shape in it once.
Problems are printed as ERROR lines and end the run with exit status 1.
"""

import argparse
import collections
import mmap
import re
import struct
import sys

import klayout.db as db

BGNSTR = 0x05
STRNAME = 0x06
ENDLIB = 0x04
SHOWN = 5


class Problems:
    def __init__(self):
        self.count = 0

    def __call__(self, text):
        self.count += 1
        print(f"ERROR: gds {text}")


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def stream_structures(path):
    """Structure names in the order the stream defines them, read record by record."""
    names = []
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        position = 0
        after_bgnstr = False
        while position + 4 <= len(data):
            length, kind = struct.unpack_from(">HB", data, position)
            if length < 4:
                raise ValueError(f"{path}: record of length {length} at byte {position}")
            if after_bgnstr and kind == STRNAME:
                names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
            after_bgnstr = kind == BGNSTR
            position += length
            if kind == ENDLIB:
                break
        else:
            raise ValueError(f"{path}: stream ends at byte {position} without ENDLIB")
    return names


def read_outline(path, cell):
    """Outline (left, bottom, right, top) in um from a LEF macro's SIZE and ORIGIN, or a DEF's DIEAREA."""
    text = open(path).read()
    if path.endswith(".def"):
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
        if not units or not area:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
        if len(points) != 2:
            raise ValueError(f"{path}: DIEAREA is not a rectangle: {points}")
        scale = int(units.group(1))
        return (points[0][0] / scale, points[0][1] / scale, points[1][0] / scale, points[1][1] / scale)
    macro = re.search(r"^MACRO\s+" + re.escape(cell) + r"\s*$(.*?)^END\s+" + re.escape(cell) + r"\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {cell}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {cell} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (-x, -y, float(size.group(1)) - x, float(size.group(2)) - y)


def check_outline(path, layout, cell, outline, problem):
    """Every shape under the cell, on any layer and at any depth, inside the outline."""
    outline = tuple(value + 0.0 for value in outline)
    left, bottom, right, top = (round(value / layout.dbu) for value in outline)
    box = cell.bbox()
    if box.empty() or box.left >= left and box.bottom >= bottom and box.right <= right and box.top <= top:
        print(f"views: gds {path} outline {cell.name} {outline[0]:.3f} {outline[1]:.3f} {outline[2]:.3f} "
              f"{outline[3]:.3f}, no shape outside")
        return
    margin = max(box.width(), box.height())
    bands = [db.Box(box.left - margin, box.bottom - margin, left - 1, box.top + margin),
             db.Box(right + 1, box.bottom - margin, box.right + margin, box.top + margin),
             db.Box(box.left - margin, box.bottom - margin, box.right + margin, bottom - 1),
             db.Box(box.left - margin, top + 1, box.right + margin, box.top + margin)]

    # Shapes outside, by layer and the cell that holds them
    found = {}
    for index in layout.layer_indexes():
        seen = set()
        for band in bands:
            shapes = db.RecursiveShapeIterator(layout, cell, index, band, False)
            while not shapes.at_end():
                shape_box = shapes.shape().bbox().transformed(shapes.trans())
                key = (shape_box.left, shape_box.bottom, shape_box.right, shape_box.top, shapes.cell().name)
                if key not in seen and (shape_box.left < left or shape_box.bottom < bottom or
                                        shape_box.right > right or shape_box.top > top):
                    seen.add(key)
                    reach = max(left - shape_box.left, bottom - shape_box.bottom,
                                shape_box.right - right, shape_box.top - top)
                    group = found.setdefault((layout.get_info(index).to_s(), shapes.cell().name), [0, 0, []])
                    group[0] += 1
                    group[1] = max(group[1], reach)
                    if len(group[2]) < SHOWN:
                        group[2].append(shape_box.to_dtype(layout.dbu))
                shapes.next()
    total = sum(group[0] for group in found.values())
    reach = max(group[1] for group in found.values()) * layout.dbu if found else 0.0
    problem(f"{path}: {total} shapes of {cell.name} reach up to {reach * 1000:.0f} nm outside its outline "
            f"{outline[0]:.3f} {outline[1]:.3f} {outline[2]:.3f} {outline[3]:.3f}")
    for (layer, holder), (count, worst, boxes) in sorted(found.items(), key=lambda item: -item[1][0]):
        print(f"views: gds {path} outside layer {layer} cell {holder} shapes {count} reach {worst * layout.dbu * 1000:.0f} nm "
              f"at {' '.join(str(shape_box) for shape_box in boxes)}")


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return ("text", text.string, text.trans.to_s())
    if shape.is_box():
        return ("box", shape.box.to_s())
    if shape.is_path():
        return ("path", shape.path.to_s())
    return ("polygon", shape.polygon.to_s())


def duplicate_shapes(layout, cell):
    """Shapes held more than once in the cell itself, by layer."""
    doubled = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size() < 2:
            continue
        keys = collections.Counter(shape_key(shape) for shape in shapes.each())
        extra = sum(number - 1 for number in keys.values())
        if extra:
            doubled[layout.get_info(index).to_s()] = extra
    return doubled


def layer_contents(layout, cell):
    """Per layer: shape count, polygons as a region and sorted texts."""
    contents = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        texts = sorted((shape.text.string, shape.text.trans.to_s()) for shape in shapes.each(db.Shapes.STexts))
        contents[layout.get_info(index).to_s()] = (shapes.size(), db.Region(shapes), texts)
    return contents


def compare_cell(layout, cell, reference):
    """Differences of a cell from its own definition in a reference layout."""
    differences = []
    scale = db.ICplxTrans(reference.layout().dbu / layout.dbu)
    mine = layer_contents(layout, cell)
    theirs = layer_contents(reference.layout(), reference)
    for layer in sorted(set(mine) | set(theirs)):
        count, region, texts = mine.get(layer, (0, db.Region(), []))
        other_count, other_region, other_texts = theirs.get(layer, (0, db.Region(), []))
        if count != other_count:
            differences.append(f"layer {layer} {count} shapes against {other_count}")
        elif not (region ^ other_region.transformed(scale)).is_empty():
            differences.append(f"layer {layer} shapes differ")
        elif scale.is_unity() and texts != other_texts:
            differences.append(f"layer {layer} labels differ")
    if cell.child_instances() != reference.child_instances():
        differences.append(f"{cell.child_instances()} instances against {reference.child_instances()}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", help="GDS files")
    parser.add_argument("--cells", nargs="*", default=[], help="cells whose instances and shapes are reported")
    parser.add_argument("--outline", nargs="*", default=[], metavar="CELL=LEF|DEF",
                        help="no shape of CELL may lie outside its LEF SIZE or DEF DIEAREA")
    parser.add_argument("--kit", nargs="*", default=[], help="kit GDS files: every kit cell as the kit draws it")
    parser.add_argument("--block", nargs="*", default=[],
                        help="block GDS files: every cell of a block as the block's own GDS draws it")
    args = parser.parse_args()
    problem = Problems()
    outlines = dict(item.split("=", 1) for item in args.outline)

    # Reference cells
    references = {}
    for kind, paths in (("kit", args.kit), ("block", args.block)):
        for path in paths:
            layout = db.Layout()
            layout.read(path)
            for cell in layout.each_cell():
                references.setdefault(cell.name, (kind, path, layout, cell))
    checked = bool(args.outline or args.kit or args.block)

    for path in args.gds:
        # Each structure once in the stream
        if checked:
            names = collections.Counter(stream_structures(path))
            twice = sorted(name for name, number in names.items() if number > 1)
            for name in twice[:SHOWN]:
                problem(f"{path}: structure {name} is defined {names[name]} times")
            if len(twice) > SHOWN:
                problem(f"{path}: {len(twice)} structures are defined more than once")
            print(f"views: gds {path} structures {sum(names.values())}, {len(twice)} defined more than once")

        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            problem(f"{path}: unreadable: {error}")
            continue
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
        if not checked:
            continue

        # Outline
        if top.name in outlines:
            check_outline(path, layout, top, read_outline(outlines[top.name], top.name), problem)

        # Black boxes are referenced and never defined
        undefined = sorted(cell.name for cell in layout.each_cell() if cell.name not in names)
        print(f"views: gds {path} cells without a structure {' '.join(undefined) if undefined else 'none'}")

        # Kit and block cells as their own GDS draws them
        compared = collections.Counter()
        differing = collections.Counter()
        for cell in layout.each_cell():
            reference = references.get(cell.name)
            if reference is None or reference[1] == path:
                continue
            kind, source, _, reference_cell = reference
            compared[kind] += 1
            differences = compare_cell(layout, cell, reference_cell)
            if differences:
                differing[kind] += 1
                if differing[kind] <= SHOWN:
                    problem(f"{path}: {kind} cell {cell.name} differs from {source}: {', '.join(differences[:3])}")
        for kind in ("kit", "block"):
            if differing[kind] > SHOWN:
                problem(f"{path}: {differing[kind]} {kind} cells differ from their own GDS")
        print(f"views: gds {path} kit cells compared {compared['kit']}, block cells compared {compared['block']}, "
              f"{sum(differing.values())} differ")

        # No shape twice in a cell of the design's own
        # The kit itself draws a few shapes twice in 70 of its cells, so kit
        # and block cells are held to their own GDS above instead.
        doubled = 0
        for cell in layout.each_cell():
            reference = references.get(cell.name)
            if reference is not None and reference[1] != path:
                continue
            extra = duplicate_shapes(layout, cell)
            if extra:
                doubled += 1
                if doubled <= SHOWN:
                    problem(f"{path}: cell {cell.name} holds {sum(extra.values())} shapes twice "
                            f"({', '.join(f'{layer} {number}' for layer, number in sorted(extra.items()))})")
        if doubled > SHOWN:
            problem(f"{path}: {doubled} cells hold shapes twice")
        print(f"views: gds {path} cells holding a shape twice {doubled}")

    print("views: done")
    return 1 if problem.count else 0


if __name__ == "__main__":
    sys.exit(main())
