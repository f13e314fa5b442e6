#!/usr/bin/env python3
"""Ties the start states of the two copies in a flattened equivalence miter.

Reads the RTLIL of a miter made with `miter -equiv -flatten` (copies named
gold and gate), and writes it back with one assumption a register: in the
first cycle each gate register equals its gold register. The registers keep
no init value, so the proof starts from every state that the two copies can
share at power-up, and the reset is one of the free inputs. With --reset
PORT, the active-low input PORT of the miter is also held low in the first
cycle, and the proof then starts from every state that the reset leaves.
The option can be given for several ports.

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

Two more options take a pattern of register paths below the copy (fnmatch,
such as u_top.u_xform.*). An --own pair, which needs --hold, keeps both
copies, each read by its own logic, and is tied in the first cycle but not
asserted equal, for registers in which the mutant may differ. With
--own PATTERN=MASK the pair is asserted equal in the bits that the hex MASK
sets (bit 0 is bit 0 of the whole wire, which one register may hold only a
part of), and a register that MASK covers in full is held as any other.
A --free pair
is cut: the gold register gives a new free value in every cycle, which both
copies read, and nothing is asserted on it. That only adds behaviour, so a
proof that passes also holds for the logic that was cut away.

    same_start.py [--reset PORT ...] [--free PATTERN ...]
                  [--hold [--guard REG=VALID ...] [--own PATTERN[=MASK] ...]] IN.il OUT.il
"""

import fnmatch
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
    resets = []
    hold = False
    guards = {}
    owned = []
    freed = []
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--reset":
            resets.append(arguments.pop(0))
        elif option == "--hold":
            hold = True
        elif option == "--guard":
            register, valid = arguments.pop(0).split("=")
            guards[f"\\gold.{register}"] = f"\\gold.{valid}"
        elif option == "--own":
            owned.append(arguments.pop(0))
        elif option == "--free":
            freed.append(arguments.pop(0))
        else:
            sys.exit(f"same_start.py: unknown option {option}")
    if (owned or guards) and not hold:
        sys.exit("same_start.py: --guard and --own need --hold")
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
    for number, reset in enumerate(resets):
        if f"\\in_{reset}" not in widths:
            sys.exit(f"same_start.py: the miter has no input in_{reset}")
        added += [
            f"  wire \\same_start.in_reset_{number}",
            f"  cell $not \\same_start.not_reset_{number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A \\in_{reset}",
            f"    connect \\Y \\same_start.in_reset_{number}",
            "  end",
            f"  cell $assume \\same_start.assume_reset_{number}",
            f"    connect \\A \\same_start.in_reset_{number}",
            "    connect \\EN \\same_start.first",
            "  end",
        ]

    own_wires = []
    if hold:
        unused = set(guards) - {q for q, _ in pairs}
        if unused:
            sys.exit(f"same_start.py: no register pair for {sorted(unused)}")

    def path(q):
        return re.sub(r" \[[0-9:]+\]$", "", q).removeprefix("\\gold.")

    def matches(q, patterns):
        return any(fnmatch.fnmatchcase(path(q), pattern) for pattern in patterns)

    owned_masks = {}
    for entry in owned:
        pattern, _, mask = entry.partition("=")
        owned_masks[pattern] = int(mask, 16) if mask else 0
    owned = list(owned_masks)
    for patterns in owned, freed:
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(path(q), pattern) for q, _ in pairs):
                sys.exit(f"same_start.py: no register matches {pattern}")

    # Bits of the pair's own mask, within the part of the wire that the register holds
    def own_mask(q, width):
        mask = next(owned_masks[pattern] for pattern in owned if fnmatch.fnmatchcase(path(q), pattern))
        match = re.match(r"\S+ \[(\d+)(?::(\d+))?\]$", q)
        low = int(match.group(2) or match.group(1)) if match else 0
        return (mask >> low) & ((1 << width) - 1)

    masks = {}

    free_count = 0
    kinds = {}
    for number, (q_gold, q_gate) in enumerate(pairs):
        width = sig_width(q_gold, widths)
        if sig_width(q_gate, widths) != width:
            sys.exit(f"same_start.py: {q_gold} and {q_gate} differ in width")
        kind = "held"
        if q_gold in guards:
            kind = "guarded"
        elif matches(q_gold, freed):
            kind = "free"
        elif matches(q_gold, owned):
            masks[number] = own_mask(q_gold, width)
            kind = "held" if masks[number] == (1 << width) - 1 else "own"
        kinds[number] = kind

        # Cut register, a free value in its place
        if kind == "free":
            index = q_lines[q_gold]
            cut = f"\\same_start.cut_{number}"
            lines[index] = lines[index].replace(q_gold, cut)
            own_wires.append(f"  wire width {width} {cut}")
            added += [
                f"  cell $anyseq \\same_start.free_{number}",
                f"    parameter \\WIDTH {width}",
                f"    connect \\Y {q_gold}",
                "  end",
            ]
            free_count += 1

        # Unguarded gate register on a wire of its own, its readers on the gold one
        if (hold and kind == "held") or kind == "free":
            own = f"\\same_start.gate_{number}"
            index = q_lines[q_gate]
            lines[index] = lines[index].replace(q_gate, own)
            own_wires.append(f"  wire width {width} {own}")
            added.append(f"  connect {q_gate} {q_gold}")
            q_gate = own
            pairs[number] = (q_gold, q_gate)

        if kind == "free":
            continue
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
            if kinds[number] == "free":
                continue
            if kinds[number] == "own":
                if masks[number]:
                    width = sig_width(q_gold, widths)
                    constant = f"{width}'" + format(masks[number], f"0{width}b")
                    added += [
                        f"  wire width {width} \\same_start.masked_gold_{number}",
                        f"  wire width {width} \\same_start.masked_gate_{number}",
                        f"  wire \\same_start.masked_equal_{number}",
                    ]
                    for side, q in (("gold", q_gold), ("gate", q_gate)):
                        added += [
                            f"  cell $and \\same_start.mask_{side}_{number}",
                            "    parameter \\A_SIGNED 0",
                            "    parameter \\B_SIGNED 0",
                            f"    parameter \\A_WIDTH {width}",
                            f"    parameter \\B_WIDTH {width}",
                            f"    parameter \\Y_WIDTH {width}",
                            f"    connect \\A {q}",
                            f"    connect \\B {constant}",
                            f"    connect \\Y \\same_start.masked_{side}_{number}",
                            "  end",
                        ]
                    added += [
                        f"  cell $eq \\same_start.masked_eq_{number}",
                        "    parameter \\A_SIGNED 0",
                        "    parameter \\B_SIGNED 0",
                        f"    parameter \\A_WIDTH {width}",
                        f"    parameter \\B_WIDTH {width}",
                        "    parameter \\Y_WIDTH 1",
                        f"    connect \\A \\same_start.masked_gold_{number}",
                        f"    connect \\B \\same_start.masked_gate_{number}",
                        f"    connect \\Y \\same_start.masked_equal_{number}",
                        "  end",
                        f"  cell $assert \\same_start.hold_{number}",
                        f"    connect \\A \\same_start.masked_equal_{number}",
                        "    connect \\EN 1'1",
                        "  end",
                    ]
                continue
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
    counts = {kind: list(kinds.values()).count(kind) for kind in ("held", "guarded", "own", "free")}
    print(f"same_start.py: {len(pairs) - counts['free']} register pairs tied in the first cycle"
          + "".join(f", in_{reset}" for reset in resets) + (" low in it" if resets else "")
          + (f", held equal in every cycle, {counts['guarded']} of them while valid"
             f" and the others read from the gold side" if hold else "")
          + (f", {counts['own']} pairs compared only in their mask" if counts["own"] else "")
          + (f", {counts['free']} cut" if counts["free"] else ""))


if __name__ == "__main__":
    main()
