#!/usr/bin/env python3
"""Join the power tool's reports of one level and run with the SRAM figures into one report."""

import argparse
import re
import sys
from pathlib import Path

# SRAM figures of the specification (Budgets), in mW
SRAM_ENABLED_MW = {"fakeram_256x128": 4.0, "fakeregfile_64x64": 2.0}
SRAM_DISABLED_MW = 0.2

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+0-9.eE]+)"
GROUP_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[-0-9.]+%\s*$")
WINDOW = re.compile(r"^POWER WINDOW ([0-9.]+) ns (\d+) cycles$")
SRAM = re.compile(r"^POWER SRAM (\S+)\.power_count (\S+) (\d+)$")

# Unannotated pins above this share mean that the activity and the database
# do not match.
UNANNOTATED_LIMIT = 0.01


class ReportError(Exception):
    pass


def read_tool_report(path):
    """Group totals in mW, and the annotation counts, from one report_power output."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(str(error))
    groups = {}
    annotated = unannotated = None
    parasitics = None
    for line in lines:
        match = GROUP_ROW.match(line)
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = 1000.0 * float(match.group(5))
        elif line.startswith("saif "):
            annotated = int(line.split()[1])
        elif line.startswith("unannotated "):
            unannotated = int(line.split()[1])
        elif line.startswith("parasitics "):
            parasitics = line.split()[1]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: no row for {', '.join(missing)}")
    if annotated is None or unannotated is None:
        raise ReportError(f"{path}: no activity annotation counts")
    if parasitics is None:
        raise ReportError(f"{path}: no parasitics line")
    if unannotated > UNANNOTATED_LIMIT * (annotated + unannotated):
        raise ReportError(f"{path}: {unannotated} of {annotated + unannotated} pins have no activity")
    total = sum(groups[group] for group in GROUPS[:-1])
    if abs(total - groups["Total"]) > 1e-3 * max(groups["Total"], 1e-6) + 1e-6:
        raise ReportError(f"{path}: groups add to {total:.6f} mW, not the total {groups['Total']:.6f} mW")
    return groups, annotated, unannotated, parasitics


def read_sram_counts(path):
    """Window and enabled cycles of every SRAM, from the activity run's log."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(str(error))
    window = None
    counts = []
    for line in lines:
        match = WINDOW.match(line)
        if match:
            window = (float(match.group(1)), int(match.group(2)))
        match = SRAM.match(line)
        if match:
            counts.append((match.group(1), match.group(2), int(match.group(3))))
    if window is None:
        raise ReportError(f"{path}: no POWER WINDOW line")
    if window[1] == 0:
        raise ReportError(f"{path}: the window holds no clock cycle")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        raise ReportError(f"{path}: the bench did not pass, so its activity is not used")
    for name, kind, enabled in counts:
        if kind not in SRAM_ENABLED_MW:
            raise ReportError(f"{path}: no figure for SRAM {kind}")
        if enabled > window[1]:
            raise ReportError(f"{path}: {name} enabled in {enabled} of {window[1]} cycles")
    return window, counts


def sram_power(counts, cycles, prefix):
    """SRAM power in mW of the macros under one instance path, and their count."""
    total = 0.0
    found = 0
    for name, kind, enabled in counts:
        if name.startswith(prefix + "."):
            share = enabled / cycles
            total += share * SRAM_ENABLED_MW[kind] + (1.0 - share) * SRAM_DISABLED_MW
            found += 1
    return total, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=("part", "top"))
    parser.add_argument("--run", required=True, help="bench run, such as full_load")
    parser.add_argument("--reports", required=True, help="folder of the power tool's reports, one NAME.rpt a scope")
    parser.add_argument("--log", required=True, help="log of the activity run, with its POWER lines")
    parser.add_argument("--saif", required=True, help="SAIF file, for its duration")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--scope-root", required=True, help="instance path of the top in the simulation, dots between names")
    parser.add_argument("--srams", type=int, required=True, help="SRAMs expected in each instance of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        window, counts = read_sram_counts(args.log)
        duration_ps = None
        with open(args.saif) as saif:
            for line in saif:
                if line.startswith("(DURATION "):
                    duration_ps = int(line.split()[1].rstrip(")"))
                    break
                if line.startswith("(INSTANCE"):
                    break
        if duration_ps is None:
            raise ReportError(f"{args.saif}: no duration")

        # The SAIF window and the counted window must be the same stretch.
        saif_cycles = duration_ps / (1000.0 * args.period_ns)
        if abs(saif_cycles - window[1]) > 2:
            raise ReportError(f"activity covers {saif_cycles:.1f} cycles but the SRAM count covers {window[1]}")

        reports = sorted(Path(args.reports).glob("*.rpt"))
        if not reports:
            raise ReportError(f"{args.reports}: no reports")
        if args.level == "part" and len(reports) != 8:
            raise ReportError(f"{args.reports}: {len(reports)} partition reports, not 8")
        if args.level == "top" and len(reports) != 1:
            raise ReportError(f"{args.reports}: {len(reports)} top reports, not 1")

        rows = []
        kinds = set()
        for report in reports:
            name = report.stem
            groups, annotated, unannotated, parasitics = read_tool_report(report)
            kinds.add(parasitics)
            prefix = args.scope_root if args.level == "top" else f"{args.scope_root}.{name}"
            if args.level == "top":
                sram, found = 0.0, 0
            else:
                sram, found = sram_power(counts, window[1], prefix)
            if found != args.srams:
                raise ReportError(f"{name}: {found} SRAMs counted, {args.srams} expected")
            cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
            rows.append((name, groups["Sequential"], groups["Combinational"], groups["Clock"], cells, sram,
                         cells + sram, groups["Macro"], unannotated))
    except (ReportError, OSError, ValueError) as error:
        print(f"power_summary: {error}", file=sys.stderr)
        return 2

    estimates = ["typical-only SRAM figures"] if args.level == "part" else []
    if "placed" in kinds:
        estimates.insert(0, "placed parasitics")

    lines = [
        f"# Power of {'rast_part, every instance' if args.level == 'part' else 'rast_top, without the partitions and lanes'},"
        f" run {args.run}, written by scripts/power_summary.py",
        f"level {args.level}",
        f"run {args.run}",
        "corner TT",
        f"parasitics {'/'.join(sorted(kinds))}",
        "activity gate-level",
        f"window {window[1]} cycles of {args.period_ns} ns from {window[0]} ns",
        f"estimate {', '.join(estimates) if estimates else 'no'}",
        "unit mW",
        "# cells = sequential + combinational + clock. The power tool's macro group (SRAM leakage in the"
        " build-time views, lanes and partitions at the top) is listed apart and is in no total.",
        f"{'instance':10} {'sequential':>11} {'combinational':>13} {'clock':>9} {'cells':>9} {'sram':>9} {'total':>9}"
        f" {'macro_tool':>10} {'unannotated':>11}",
    ]
    sums = [0.0] * 7
    for row in rows:
        lines.append(f"{row[0]:10} {row[1]:11.4f} {row[2]:13.4f} {row[3]:9.4f} {row[4]:9.4f} {row[5]:9.4f} {row[6]:9.4f}"
                     f" {row[7]:10.4f} {row[8]:11d}")
        for index in range(7):
            sums[index] += row[index + 1]
    lines.append(f"{'sum':10} {sums[0]:11.4f} {sums[1]:13.4f} {sums[2]:9.4f} {sums[3]:9.4f} {sums[4]:9.4f} {sums[5]:9.4f}"
                 f" {sums[6]:10.4f} {'':>11}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-len(rows) - 2:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
