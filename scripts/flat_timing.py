#!/usr/bin/env python3
"""Compare the top's timing through the partition views with the flat run."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"SS": "setup", "FF": "hold"}
MODES = ("view", "flat")
SHOWN = 5

ROW = re.compile(r"^(?P<end>.*\S)\s+(?P<required>-?\d+\.\d+)\s+(?P<actual>-?\d+\.\d+)\s+"
                 r"(?P<slack>-?\d+\.\d+) \((?:MET|VIOLATED)\)$")
FRAME = re.compile(r"^((max|min)_delay/(setup|hold) group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$")


class Missing(Exception):
    pass


def read_log(path, mode, corner):
    if not path.is_file():
        raise Missing(f"{path.name} is missing")
    values = {}
    done = False
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("Error") or "[ERROR" in line:
            raise Missing(f"{path.name}: {line.strip()}")
        if not line.startswith("flat_timing "):
            continue
        words = line.split()[1:]
        if words == ["done"]:
            done = True
        elif words[0] == "mode":
            if words != ["mode", mode, "corner", corner, "check", CHECKS[corner]]:
                raise Missing(f"{path.name}: run for {' '.join(words)}")
            values["header"] = True
        elif words[0] in ("wns", "tns") and len(words) == 2:
            values[words[0]] = float(words[1])
        elif words[0] == "partitions" and len(words) == 4:
            values["partitions"] = int(words[1])
        else:
            raise Missing(f"{path.name}: unparsed line '{line}'")
    for key in ("header", "partitions", "wns", "tns"):
        if key not in values:
            raise Missing(f"{path.name}: no {key} line")
    if not done:
        raise Missing(f"{path.name}: the session did not finish")
    if values["partitions"] != 8:
        raise Missing(f"{path.name}: {values['partitions']} partitions, not 8")
    return values


def read_ends(path):
    if not path.is_file():
        raise Missing(f"{path.name} is missing")
    rows = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if not text or FRAME.match(text):
            continue
        match = ROW.match(text)
        if not match:
            raise Missing(f"{path.name}:{number}: unparsed line '{text}'")
        rows.append((float(match["slack"]), match["end"]))
    if not rows:
        raise Missing(f"{path.name}: no crossing path")
    return sorted(rows)[:SHOWN]


def compare(folder, corner):
    check = CHECKS[corner]
    logs = {mode: read_log(folder / f"{mode}_{corner}.log", mode, corner) for mode in MODES}
    ends = {mode: read_ends(folder / f"{mode}_{corner}_crossing_ends.rpt") for mode in MODES}

    print(f"{corner} {check} (ps)")
    print(f"  {'':28}{'views':>10}{'flat':>10}{'flat - views':>14}")
    for key, label in (("wns", "worst slack"), ("tns", "total negative slack")):
        view, flat = logs["view"][key], logs["flat"][key]
        print(f"  {label:28}{view:10.2f}{flat:10.2f}{flat - view:14.2f}")
    print("  worst paths across a partition boundary")
    for mode in MODES:
        for slack, end in ends[mode]:
            print(f"    {mode:6}{slack:9.2f}  {end}")

    worst = logs["flat"]["wns"]
    if worst < 0:
        return [f"{corner} flat {check} slack {worst:.2f} ps is negative"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corners", nargs="+", default=list(CHECKS), choices=list(CHECKS))
    args = parser.parse_args()

    failures = []
    for corner in args.corners:
        try:
            failures += compare(args.folder, corner)
        except (Missing, ValueError) as error:
            failures.append(f"{corner}: {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    checks = " and ".join(CHECKS[corner] for corner in args.corners)
    print(f"PASS flat worst {checks} slack is not negative")
    return 0


if __name__ == "__main__":
    sys.exit(main())
