#!/usr/bin/env python3
"""Judge the idle and two-busy power targets from the power reports of both levels."""

import argparse
import sys
from pathlib import Path

# Targets of the specification (Budgets)
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.42

LEVELS = ("part", "top")
RUNS = ("full_load", "partial_load", "idle")
COLUMNS = ("sequential", "combinational", "clock", "cells", "sram", "total")
FIELDS = ("level", "run", "corner", "parasitics", "activity", "window", "estimate", "unit")


class ReportError(Exception):
    pass


def read_report(path, level, run):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    fields = {}
    header = None
    sums = None
    rows = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "instance":
            header = words
            continue
        if header is None:
            if words[0] not in FIELDS:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            fields[words[0]] = " ".join(words[1:])
            continue
        if len(words) < len(header) - 1:
            raise ReportError(f"{path}:{number}: row has {len(words)} fields, not {len(header)}")
        try:
            values = {name: float(words[header.index(name)]) for name in COLUMNS}
        except (ValueError, IndexError):
            raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
        if words[0] == "sum":
            sums = values
        else:
            rows += 1
    if header is None:
        raise ReportError(f"{path}: no table")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise ReportError(f"{path}: no column {', '.join(missing)}")
    if sums is None:
        raise ReportError(f"{path}: no sum row")
    if rows == 0:
        raise ReportError(f"{path}: no instance rows")
    if fields.get("level") != level or fields.get("run") != run:
        raise ReportError(f"{path}: holds level {fields.get('level')} run {fields.get('run')}, not {level} {run}")
    if fields.get("unit") != "mW":
        raise ReportError(f"{path}: unit is {fields.get('unit')}, not mW")
    if abs(sums["sequential"] + sums["combinational"] + sums["clock"] - sums["cells"]) > 1e-3 * max(sums["cells"], 1.0):
        raise ReportError(f"{path}: cells is not sequential + combinational + clock")
    if abs(sums["cells"] + sums["sram"] - sums["total"]) > 1e-3 * max(sums["total"], 1.0):
        raise ReportError(f"{path}: total is not cells + sram")
    if sums["cells"] <= 0.0:
        raise ReportError(f"{path}: no standard-cell power")
    sums["estimate"] = fields.get("estimate", "unknown")
    sums["parasitics"] = fields.get("parasitics", "unknown")
    return sums


def judge(name, value, limit, results):
    verdict = "PASS" if value <= limit else "FAIL"
    results.append(verdict == "PASS")
    print(f"{name:44} {100.0 * value:6.1f}%  limit {100.0 * limit:.0f}%  {verdict}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="folder with part/RUN.rpt and top/RUN.rpt")
    args = parser.parse_args()

    figures = {}
    try:
        for level in LEVELS:
            for run in RUNS:
                figures[level, run] = read_report(Path(args.reports) / level / f"{run}.rpt", level, run)
    except ReportError as error:
        # A report that is missing or cannot be read is never a pass
        print(f"power_targets: {error}", file=sys.stderr)
        return 2

    print(f"{'level':6} {'run':13}" + "".join(f" {name:>13}" for name in COLUMNS) + "  (mW, TT)")
    for level in LEVELS:
        for run in RUNS:
            values = figures[level, run]
            print(f"{level:6} {run:13}" + "".join(f" {values[name]:13.3f}" for name in COLUMNS))
    for run in RUNS:
        chip = {name: figures["part", run][name] + figures["top", run][name] for name in COLUMNS}
        figures["chip", run] = chip
        print(f"{'chip':6} {run:13}" + "".join(f" {chip[name]:13.3f}" for name in COLUMNS))
    estimates = sorted({figures[level, run]["estimate"] for level in LEVELS for run in RUNS} - {"no"})
    if estimates:
        print(f"estimates: {'; '.join(estimates)}")

    # The idle target holds at each level. The two-busy target is stated for
    # the design's full-load power, so it is judged on the whole design, and
    # each level's own ratio is printed beside it.
    results = []
    for level in LEVELS + ("chip",):
        full = figures[level, "full_load"]
        judge(f"{level} idle cells / full_load cells", figures[level, "idle"]["cells"] / full["cells"], IDLE_LIMIT, results)
    for level in LEVELS:
        ratio = figures[level, "partial_load"]["total"] / figures[level, "full_load"]["total"]
        print(f"{level + ' partial_load total / full_load total':44} {100.0 * ratio:6.1f}%  (recorded, not judged)")
    full = figures["chip", "full_load"]
    judge("chip partial_load total / full_load total", figures["chip", "partial_load"]["total"] / full["total"],
          PARTIAL_LIMIT, results)

    missed = results.count(False)
    print(f"power targets: {len(results) - missed} of {len(results)} met")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
