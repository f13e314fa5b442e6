#!/usr/bin/env python3
"""Check a SAIF file from the simulator and write the copy that the power tool reads.

The simulator escapes '$' and '.' inside instance names (clockgate\\$_1,
u_apb_regs\\.state), and read_saif then finds no such instance, so it leaves
every pin of those cells unannotated. Both characters are plain name
characters for the power tool, so the escapes are removed. Escaped brackets
of bus bits stay as they are.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER_KEYS = ("SAIFVERSION", "DIVIDER", "TIMESCALE", "DURATION")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="SAIF file written by the simulator")
    parser.add_argument("output", help="copy for read_saif")
    parser.add_argument("--scope", required=True, help="instance path that the file must start with, such as power_wrapper/bench/dut")
    args = parser.parse_args()

    seen = {}
    instances = 0
    nets = 0
    scope = args.scope.split("/")
    outer = []
    try:
        with open(args.source) as source, open(args.output, "w") as output:
            for line in source:
                line = line.replace("\\$", "$").replace("\\.", ".")
                stripped = line.strip()
                for key in HEADER_KEYS:
                    if stripped.startswith(f"({key} "):
                        seen[key] = stripped[len(key) + 2:].rstrip(")").strip()
                if stripped.startswith("(INSTANCE "):
                    instances += 1
                    if len(outer) < len(scope):
                        outer.append(stripped.split(None, 1)[1])
                elif stripped.startswith("(T0 ") or re.match(r"\(\S+ \(T0 ", stripped):
                    nets += 1
                output.write(line)
    except OSError as error:
        print(f"power_saif: {error}", file=sys.stderr)
        return 2

    missing = [key for key in HEADER_KEYS if key not in seen]
    if missing:
        print(f"power_saif: {args.source} has no {', '.join(missing)}", file=sys.stderr)
        return 2
    duration = int(seen["DURATION"])
    if duration <= 0:
        print(f"power_saif: {args.source} has a duration of {duration}", file=sys.stderr)
        return 2
    if outer != scope:
        print(f"power_saif: {args.source} starts with {'/'.join(outer)}, not {args.scope}", file=sys.stderr)
        return 2
    if nets == 0:
        print(f"power_saif: {args.source} has no net activity", file=sys.stderr)
        return 2

    print(f"{args.output}: {instances} instances, {nets} nets, duration {duration} x {seen['TIMESCALE']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
