#!/usr/bin/env python3
"""Show where the power of one run goes, by kind of cell and by unit, from the per-cell listings."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = (
    ("clock gate", re.compile(r"^ICG")),
    ("scan flop", re.compile(r"^SDF")),
    ("flop or latch", re.compile(r"^(DFF|DHL|DLL|ASYNC)")),
    ("buffer", re.compile(r"^(BUF|HB\d)")),
    ("inverter", re.compile(r"^INV")),
    ("tie", re.compile(r"^TIE")),
    ("SRAM", re.compile(r"^fake")),
    ("partition or lane", re.compile(r"^(rast_part|ser_lane)$")),
    ("tap, fill", re.compile(r"^(TAPCELL|FILL|DECAP)")),
)
UNNAMED = re.compile(r"^_\d+_$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv|clock_)")
REPAIR = re.compile(r"^(place|rebuffer|remap|split|wire|clone|hold|input|output|load_slew|max_length|fanout)\d")


def kind_of(cell):
    for name, pattern in KINDS:
        if pattern.match(cell):
            return name
    return "logic"


def unit_of(instance):
    # Synthesis keeps the RTL path in register and gate names (u_walker.x_q[3]$_DFF_P_).
    if "." in instance:
        return instance.split(".", 1)[0]
    if instance.startswith("clockgate"):
        return "(inferred clock gates)"
    if UNNAMED.match(instance):
        return "(unnamed logic)"
    if CLOCK_TREE.match(instance):
        return "(clock tree)"
    if REPAIR.match(instance):
        return "(buffers and resizing of the layout flow)"
    return "(registers of the level)"


def read_listing(path):
    rows = []
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total" not in header:
            raise ValueError(f"{path}: not a per-cell listing")
        total_column = header.index("total")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append((fields[0], fields[1], float(fields[total_column])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("listings", nargs="+", help="NAME.cells.tsv files of one level and run")
    parser.add_argument("--top", type=int, default=12, help="rows in each table")
    args = parser.parse_args()

    by_kind = defaultdict(lambda: [0.0, 0])
    by_unit = defaultdict(lambda: [0.0, 0])
    by_cell = defaultdict(lambda: [0.0, 0])
    total = 0.0
    try:
        for path in args.listings:
            for instance, cell, power in read_listing(path):
                # Macro power is not the power tool's figure for SRAMs, partitions or lanes
                if kind_of(cell) in ("SRAM", "partition or lane"):
                    continue
                for table, key in ((by_kind, kind_of(cell)), (by_unit, unit_of(instance)), (by_cell, cell)):
                    table[key][0] += power
                    table[key][1] += 1
                total += power
    except (OSError, ValueError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2
    if total <= 0.0:
        print("power_breakdown: no power in the listings", file=sys.stderr)
        return 2

    print(f"{len(args.listings)} listings, {1000.0 * total:.3f} mW in standard cells")
    for title, table in (("kind of cell", by_kind), ("unit", by_unit), ("cell", by_cell)):
        print(f"\n{title:44} {'mW':>9} {'share':>7} {'cells':>7}")
        for key, (power, count) in sorted(table.items(), key=lambda item: -item[1][0])[:args.top]:
            print(f"{key:44} {1000.0 * power:9.3f} {100.0 * power / total:6.1f}% {count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
