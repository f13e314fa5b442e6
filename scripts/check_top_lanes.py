#!/usr/bin/env python3
"""Check that every serializer lane of the top sits in its partition's notch.

Each lane u_lane_N must lie inside the rectangle of partition u_part_N and
overlap none of the partition's obstructions, which cover exactly the L.
Exit 0 if all eight lanes pass, 1 on any failure, 2 if an input can't be
read.
"""
import argparse
import re
import sys


def read_macro(path, name):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\b(.*?)^END {re.escape(name)}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no MACRO {name}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError(f"{path}: MACRO {name} has no SIZE")
    obstructions = []
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
    if obs:
        for rect in re.finditer(r"RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", obs.group(1)):
            obstructions.append(tuple(float(v) for v in rect.groups()))
    return (float(size.group(1)), float(size.group(2))), obstructions


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    placed = {}
    for match in re.finditer(r"-\s+(u_(?:part|lane)_\d)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text[start:end], re.S):
        name, master, x, y, orient = match.groups()
        placed[name] = (master, int(x) / units, int(y) / units, orient)
    return placed


def transform(rect, origin, size, orient):
    """A macro-frame rectangle in die coordinates, for N and FS only."""
    x0, y0, x1, y1 = rect
    ox, oy = origin
    width, height = size
    if orient == "N":
        return (ox + x0, oy + y0, ox + x1, oy + y1)
    if orient == "FS":
        return (ox + x0, oy + height - y1, ox + x1, oy + height - y0)
    raise ValueError(f"orientation {orient} is not handled")


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(inner, outer):
    return inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and \
        inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of rast_top")
    parser.add_argument("--part-lef", required=True, help="abstract of rast_part")
    parser.add_argument("--lane-lef", required=True, help="abstract of ser_lane")
    args = parser.parse_args()

    try:
        part_size, part_obs = read_macro(args.part_lef, "rast_part")
        lane_size, _ = read_macro(args.lane_lef, "ser_lane")
        placed = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"check_top_lanes: {error}")
        return 2
    if not part_obs:
        print("check_top_lanes: the partition abstract has no obstructions, so its L is unknown")
        return 2

    failures = 0
    for index in range(8):
        part = placed.get(f"u_part_{index}")
        lane = placed.get(f"u_lane_{index}")
        if part is None or lane is None:
            print(f"FAIL u_lane_{index}: u_part_{index} or u_lane_{index} is not placed")
            failures += 1
            continue
        part_box = transform((0, 0) + part_size, part[1:3], part_size, part[3])
        lane_box = transform((0, 0) + lane_size, lane[1:3], lane_size, lane[3])
        hits = [rect for rect in part_obs if overlap(lane_box, transform(rect, part[1:3], part_size, part[3]))]
        if not inside(lane_box, part_box):
            print(f"FAIL u_lane_{index}: {lane_box} is not inside u_part_{index}'s rectangle {part_box}")
            failures += 1
        elif hits:
            print(f"FAIL u_lane_{index}: overlaps {len(hits)} obstructions of u_part_{index}'s L, first {hits[0]}")
            failures += 1
        else:
            print(f"PASS u_lane_{index}: in the notch of u_part_{index}, clear of its {len(part_obs)} obstructions")
    print(f"check_top_lanes: {8 - failures} of 8 lanes in their notches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
