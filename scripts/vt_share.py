#!/usr/bin/env python3
"""Share of each threshold flavour among the logic cells of a final netlist."""
import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-slvt-pct", type=float, required=True)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"vt share: {error}")

counts = {"R": 0, "L": 0, "SL": 0}
for match in CELL.finditer(text):
    if not match.group(1).startswith(PHYSICAL):
        counts[match.group(2)] += 1
cells = sum(counts.values())
if cells == 0:
    sys.exit(f"vt share: no kit cells found in {args.netlist}")

shares = {flavour: 100.0 * count / cells for flavour, count in counts.items()}
slvt_ok = shares["SL"] <= args.max_slvt_pct
print(f"{args.netlist}: {cells} logic cells, RVT {shares['R']:.1f}%, "
      f"LVT {shares['L']:.1f}%, SLVT {shares['SL']:.1f}% "
      f"(at most {args.max_slvt_pct:g}%) {'PASS' if slvt_ok else 'FAIL'}")
sys.exit(0 if slvt_ok else 1)
