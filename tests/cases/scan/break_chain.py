#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan fault, for the scan simulation's bad cases."""

import argparse
import re
import sys

FLOP = re.compile(r"(SDFH\w+\s+(?:\\\S+|\w+)\s*\()(.*?)(\)\s*;)", re.S)


def pin(body, name):
    match = re.search(r"\.%s\(([^()]*)\)" % name, body)
    return match.group(1).strip() if match else None


def set_pin(body, name, value):
    return re.sub(r"(\.%s\()[^()]*(\))" % name, lambda m: m.group(1) + value + m.group(2), body, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["swap", "cut", "enable"],
                        help="swap: two flops exchange scan inputs; cut: a scan input tied low; "
                             "enable: a scan enable tied low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=100, help="which scan flop, in file order")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = [match for match in FLOP.finditer(text) if pin(match.group(2), "SI") and "'" not in pin(match.group(2), "SI")]
    if len(flops) < args.flop + 2:
        print(f"break_chain: {args.netlist} has only {len(flops)} stitched scan flops", file=sys.stderr)
        return 2

    first = flops[args.flop]
    second = flops[args.flop + 1]
    edits = []
    if args.fault == "swap":
        edits.append((first, set_pin(first.group(2), "SI", pin(second.group(2), "SI"))))
        edits.append((second, set_pin(second.group(2), "SI", pin(first.group(2), "SI"))))
    elif args.fault == "cut":
        edits.append((first, set_pin(first.group(2), "SI", "1'b0")))
    else:
        edits.append((first, set_pin(first.group(2), "SE", "1'b0")))

    # Later matches first, so earlier offsets stay valid
    for match, body in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start(2)] + body + text[match.end(2):]
    open(args.output, "w").write(text)
    name = first.group(1).split()[1]
    print(f"break_chain: {args.fault} at {name} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
