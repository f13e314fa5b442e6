#!/usr/bin/env python3
"""Largest change of any timing arc between two Liberty views of one block."""

import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

DELAYS = ("cell_rise", "cell_fall")
CHECKS = ("rise_constraint", "fall_constraint")
SLEWS = ("rise_transition", "fall_transition")


def numbers(text):
    return [float(value) for value in text.strip('"').replace("\\", "").split(",") if value.strip()]


def read(path):
    """The tables of every timing group, keyed by pin, arc and table."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    tables = {}
    ordinal = {}
    stack = []
    for statement in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*([^;]*);|(\})", text):
        group, argument, opening, key, value, closing = statement.groups()
        if closing:
            if stack:
                data = stack.pop()
                if data["name"] == "lu_table_template":
                    templates[data["argument"]] = data
                elif data["name"] in DELAYS + CHECKS + SLEWS and "timing" in data:
                    finish(data, templates, tables, ordinal)
        elif group and opening == "{":
            data = {"name": group, "argument": argument.strip().strip('"')}
            if group == "timing":
                data["pin"] = next((item["argument"] for item in reversed(stack) if item["name"] == "pin"), "?")
            elif stack and stack[-1]["name"] == "timing":
                data["timing"] = stack[-1]
            stack.append(data)
        elif group and stack:
            if group in ("index_1", "index_2"):
                stack[-1][group] = numbers(argument)
            elif group == "values":
                stack[-1][group] = [numbers(row) for row in re.findall(r'"([^"]*)"', argument)]
        elif key and stack:
            stack[-1][key] = value.strip().strip('"')
    return tables


def finish(table, templates, tables, ordinal):
    timing = table["timing"]
    template = templates.get(table["argument"], {})
    first = table.get("index_1", template.get("index_1", []))
    second = table.get("index_2", template.get("index_2", []))
    arc = (timing["pin"], timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
           timing.get("timing_sense", ""), timing.get("when", timing.get("sdf_cond", "")), table["name"])
    count = ordinal.get(arc, 0)
    ordinal[arc] = count + 1
    tables[arc + (count,)] = (first, second, table["values"])


def value_at(table, x, y):
    first, second, values = table
    if len(values) == 1:
        return interpolate(first or second, values[0], x)
    return interpolate(first, [interpolate(second, row, y) for row in values], x)


def interpolate(axis, values, point):
    if len(axis) < 2:
        return values[0]
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def inside(axis, point):
    return not axis or axis[0] - 1e-9 <= point <= axis[-1] + 1e-9


def delta(old, new):
    """Largest difference at the points of the new table inside both tables' ranges."""
    first, second, values = new
    largest = 0.0
    points = 0
    if not first and not old[0]:
        return abs(values[0][0] - old[2][0][0]), 1
    if len(values) == 1:
        for column, x in enumerate(first or second):
            if inside(old[0] or old[1], x):
                largest = max(largest, abs(values[0][column] - value_at(old, x, x)))
                points += 1
        return largest, points
    for row, x in enumerate(first):
        for column, y in enumerate(second):
            if inside(old[0], x) and inside(old[1], y):
                largest = max(largest, abs(values[row][column] - value_at(old, x, y)))
                points += 1
    return largest, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="Liberty view that timing was signed off with")
    parser.add_argument("new", help="Liberty view that replaces it")
    args = parser.parse_args()
    old = read(args.old)
    new = read(args.new)
    if not old or not new:
        print(f"lib delta: no timing tables in {args.old if not old else args.new}")
        return 1
    missing = sorted(set(old) ^ set(new))
    for arc in missing[:10]:
        print(f"lib delta: arc in one view only: {arc}")
    worst = {}
    for arc in sorted(set(old) & set(new)):
        largest, points = delta(old[arc], new[arc])
        if not points:
            print(f"lib delta: no common points for {arc}")
            missing.append(arc)
            continue
        kind = "delay" if arc[5] in DELAYS else "slew" if arc[5] in SLEWS else \
            "pulse" if arc[2] in ("minimum_period", "min_pulse_width") else "check"
        if largest >= worst.get(kind, (-1.0, None))[0]:
            worst[kind] = (largest, arc)
    for kind in ("delay", "check", "slew", "pulse"):
        if kind in worst:
            largest, arc = worst[kind]
            print(f"lib delta: {kind} {largest:.3f} at {arc[0]} from {arc[1]} {arc[2]} {arc[5]}")
    print(f"lib delta: {len(set(old) & set(new))} tables compared, {len(missing)} unmatched")
    if missing or "delay" not in worst or "check" not in worst:
        return 1
    print("lib delta: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
