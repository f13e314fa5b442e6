#!/usr/bin/env python3
"""Open the notch of rast_part's LEF abstract: obstructions over the L only, with room at the signal pins."""

import argparse
import re
import sys

PIN_CLEARANCE = 0.1
RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def outside(rect, hole):
    """Pieces of rect that lie outside hole, as rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if x2 <= hx1 or x1 >= hx2 or y2 <= hy1 or y1 >= hy2:
        return [rect]
    pieces = []
    if x1 < hx1:
        pieces.append((x1, y1, hx1, y2))
    if x2 > hx2:
        pieces.append((hx2, y1, x2, y2))
    middle_x1, middle_x2 = max(x1, hx1), min(x2, hx2)
    if y1 < hy1:
        pieces.append((middle_x1, y1, middle_x2, hy1))
    if y2 > hy2:
        pieces.append((middle_x1, hy2, middle_x2, y2))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def open_notch(lines):
    size = None
    for line in lines:
        match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        raise ValueError("the abstract has no SIZE")
    width, height = size
    notch = (width / 2, height / 2, width, height)

    # Signal pin shapes by layer. The obstructions of a layer keep
    # PIN_CLEARANCE away from its pins, so that the router at the top can
    # reach them from outside the partition.
    holes = {}
    pin = None
    use = "SIGNAL"
    pin_layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, pin_layer = words[1], "SIGNAL", None
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            pin_layer = words[1]
        elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        match = RECT.match(line)
        if pin and match and use not in ("POWER", "GROUND"):
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            holes.setdefault(pin_layer, []).append(
                (x1 - PIN_CLEARANCE, y1 - PIN_CLEARANCE, x2 + PIN_CLEARANCE, y2 + PIN_CLEARANCE))

    result = []
    section = None
    pin = None
    layer = None
    layer_name = None
    kept = 0
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["PIN"]:
            section = "PIN"
            pin = words[1]
        elif words[:1] == ["END"] and section == "OBS" and len(words) == 1:
            section = None
        elif words[:1] == ["END"] and section == "PIN" and words[1:2] == [pin]:
            section = None
        if words[:1] == ["POLYGON"]:
            raise ValueError("the abstract has a POLYGON, which this script does not clip")

        # A layer whose shapes all lie in the notch is left out.
        if section == "OBS" and words[:1] == ["LAYER"]:
            layer = line
            layer_name = words[1]
            continue
        match = RECT.match(line)
        if match and section == "OBS":
            indent = match.group(1)
            rect = tuple(float(value) for value in match.groups()[1:])
            pieces = outside(rect, notch)
            for hole in holes.get(layer_name, []):
                pieces = [part for piece in pieces for part in outside(piece, hole)]
            if pieces != [rect]:
                cut += 1
            if pieces and layer:
                result.append(layer)
                layer = None
            for piece in pieces:
                result.append(f"{indent}RECT {' '.join(fmt(value) for value in piece)} ;\n")
                kept += 1
            continue
        if match and section == "PIN":
            rect = tuple(float(value) for value in match.groups()[1:])
            if outside(rect, notch) != [rect]:
                raise ValueError(f"pin {pin} has a shape inside the notch")
        result.append(line)
    return result, notch, kept, cut


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="abstract with every layer closed over the die")
    parser.add_argument("out", help="abstract with the notch open")
    args = parser.parse_args()
    try:
        with open(args.raw) as handle:
            lines = handle.readlines()
        result, notch, kept, cut = open_notch(lines)
    except (OSError, ValueError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("# rast_part abstract, obstructions clipped to the L by flow/part/abstract_lef.py\n")
        handle.writelines(result)
    print(f"abstract_lef: notch {notch[0]:.3f},{notch[1]:.3f} to {notch[2]:.3f},{notch[3]:.3f} opened, "
          f"{cut} obstructions cut, {kept} rectangles kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
