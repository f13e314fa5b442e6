#!/usr/bin/env python3
"""Ties the start states of the two copies in a flattened equivalence miter.

Reads the RTLIL of a miter made with `miter -equiv -flatten` (copies named
gold and gate), and writes it back with one assumption a register: in the
first cycle each gate register equals its gold register. The registers keep
no init value, so the proof starts from every state that the two copies can
share at power-up, and the reset is one of the free inputs. With --reset
PORT, the active-low input PORT of the miter is also held low in the first
cycle, and the proof then starts from every state that the reset leaves.

With --hold, the pairs are asserted equal in every cycle as well, which
gives k-induction its invariant. A --guard REG=VALID asserts the pair REG
equal only while the gold copy's VALID is high (both are register paths
below the copy, such as u_tri_setup.s1_kind=u_tri_setup.s1_valid).
Every other gate register then drives a wire of its own, and the gate's
logic reads the gold register in its place. The two copies of the logic
that reads only such registers and the shared inputs become one, so the
solver no longer compares two multipliers bit by bit. This is sound: the
gate register still takes its next value from the gate's logic and is
asserted equal to the gold register in every cycle, so the step proves
that equal pairs stay equal and does not assume it.

    same_start.py [--reset PORT] [--hold [--guard REG=VALID ...]] IN.il OUT.il
"""

import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre", "$ff"}


def wire_widths(lines):
    widths = {}
    for line in lines:
        match = re.match(r"\s*wire (?:width (\d+) )?(?:\w+ \d+ )*(\S+)$", line)
        if match:
            widths[match.group(2)] = int(match.group(1) or 1)
    return widths


def sig_width(sig, widths):
    sig = sig.strip()
    if sig.startswith("{"):
        return sum(sig_width(part, widths) for part in split_concat(sig[1:-1]))
    match = re.match(r"(\S+) \[(\d+)(?::(\d+))?\]$", sig)
    if match:
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) else high
        return high - low + 1
    match = re.match(r"(\d+)'[01xz]+$", sig)
    if match:
        return int(match.group(1))
    return widths[sig]


def split_concat(text):
    parts = []
    tokens = text.split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
            parts.append(f"{token} {tokens[index + 1]}")
            index += 2
        else:
            parts.append(token)
            index += 1
    return parts


def main():
    arguments = sys.argv[1:]
    reset = None
    hold = False
    guards = {}
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--reset":
            reset = arguments.pop(0)
        elif option == "--hold":
            hold = True
        elif option == "--guard":
            register, valid = arguments.pop(0).split("=")
            guards[f"\\gold.{register}"] = f"\\gold.{valid}"
        else:
            sys.exit(f"same_start.py: unknown option {option}")
    source, target = arguments
    lines = open(source).read().split("\n")

    # The miter module is the last one
    start = max(i for i, line in enumerate(lines) if line.startswith("module "))
    end = max(i for i, line in enumerate(lines) if line == "end")
    widths = wire_widths(lines[start:end])

    # Registers, by the wires on their Q pins
    flops = []
    q_lines = {}
    cell_type = None
    for index in range(start, end):
        line = lines[index]
        match = re.match(r"\s*cell (\$\w+) ", line)
        if match:
            cell_type = match.group(1)
        elif re.match(r"\s*end$", line):
            cell_type = None
        elif cell_type in FLOP_TYPES:
            match = re.match(r"\s*connect \\Q (.+)$", line)
            if match:
                flops.append(match.group(1))
                q_lines[match.group(1)] = index
        elif cell_type and re.search(r"ff|latch|mem", cell_type):
            sys.exit(f"same_start.py: state cell {cell_type} is not handled")

    gold = [q for q in flops if "\\gold." in q]
    gate = [q for q in flops if "\\gate." in q]
    pairs = []
    for q in gold:
        partner = q.replace("\\gold.", "\\gate.")
        if partner not in gate:
            sys.exit(f"same_start.py: no gate register for {q}")
        pairs.append((q, partner))
    if len(pairs) != len(gate) or len(gold) + len(gate) != len(flops):
        sys.exit(f"same_start.py: {len(gold)} gold and {len(gate)} gate registers of {len(flops)} do not pair up")

    added = [
        "  attribute \\init 1'1",
        "  wire \\same_start.first",
        "  cell $ff \\same_start.first_ff",
        "    parameter \\WIDTH 1",
        "    connect \\D 1'0",
        "    connect \\Q \\same_start.first",
        "  end",
    ]
    if reset is not None:
        if f"\\in_{reset}" not in widths:
            sys.exit(f"same_start.py: the miter has no input in_{reset}")
        added += [
            "  wire \\same_start.in_reset",
            "  cell $not \\same_start.not_reset",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A \\in_{reset}",
            "    connect \\Y \\same_start.in_reset",
            "  end",
            "  cell $assume \\same_start.assume_reset",
            "    connect \\A \\same_start.in_reset",
            "    connect \\EN \\same_start.first",
            "  end",
        ]

    own_wires = []
    if hold:
        unused = set(guards) - {q for q, _ in pairs}
        if unused:
            sys.exit(f"same_start.py: no register pair for {sorted(unused)}")

    for number, (q_gold, q_gate) in enumerate(pairs):
        width = sig_width(q_gold, widths)
        if sig_width(q_gate, widths) != width:
            sys.exit(f"same_start.py: {q_gold} and {q_gate} differ in width")

        # Unguarded gate register on a wire of its own, its readers on the gold one
        if hold and q_gold not in guards:
            own = f"\\same_start.gate_{number}"
            index = q_lines[q_gate]
            lines[index] = lines[index].replace(q_gate, own)
            own_wires.append(f"  wire width {width} {own}")
            added.append(f"  connect {q_gate} {q_gold}")
            q_gate = own
            pairs[number] = (q_gold, q_gate)

        added += [
            f"  wire \\same_start.equal_{number}",
            f"  cell $eq \\same_start.eq_{number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {q_gold}",
            f"    connect \\B {q_gate}",
            f"    connect \\Y \\same_start.equal_{number}",
            "  end",
            f"  cell $assume \\same_start.assume_{number}",
            f"    connect \\A \\same_start.equal_{number}",
            "    connect \\EN \\same_start.first",
            "  end",
        ]

    if hold:
        for number, (q_gold, q_gate) in enumerate(pairs):
            enable = "1'1"
            if q_gold in guards:
                enable = guards[q_gold]
                if enable not in widths:
                    sys.exit(f"same_start.py: no wire {enable}")
            added += [
                f"  cell $assert \\same_start.hold_{number}",
                f"    connect \\A \\same_start.equal_{number}",
                f"    connect \\EN {enable}",
                "  end",
            ]

    # The gate's own register wires are declared ahead of the cells
    lines[end:end] = added
    lines[start + 1:start + 1] = own_wires
    open(target, "w").write("\n".join(lines))
    print(f"same_start.py: {len(pairs)} register pairs tied in the first cycle"
          + (f", in_{reset} low in it" if reset else "")
          + (f", held equal in every cycle, {len(guards)} of them while valid"
             f" and the others read from the gold side" if hold else ""))


if __name__ == "__main__":
    main()
