#!/usr/bin/env python3
"""Turns the gated and divided clocks of a flattened miter into clock enables on one clock.

Reads the RTLIL of a miter made with `miter -equiv -flatten` and `dffunmap`,
whose clock gates are ICGx1_ASAP7_75t_R boxes, and writes it back with every
register on the base clock. A register behind a gate loads only in the
cycles in which the gate passes the edge, ENA or SE high, which is what the
cell's latch gives when both are set up before the rising edge. A gate
behind another gate passes an edge only where both do. With --tick
CLOCK=ENABLE, the registers on input CLOCK load only where input ENABLE is
high, so the harness can bound how often that clock ticks against the base
clock. A register on the falling edge of the base clock that feeds only gate
enables becomes a wire, because the gate's latch reads it in the low half of
the same cycle. With --open PATTERN, the gates whose cell name matches PATTERN
(fnmatch) pass every edge.

    clock_enable.py --base CLOCK [--tick CLOCK=ENABLE ...] [--open PATTERN ...] IN.il OUT.il
"""

import fnmatch
import re
import sys

GATE = "\\ICGx1_ASAP7_75t_R"
FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffsr"}


def parse_cells(lines, start, end):
    cells = []
    index = start
    while index < end:
        match = re.match(r"  cell (\S+) (\S+)$", lines[index])
        if match:
            cell = {"type": match.group(1), "name": match.group(2), "first": index, "params": {}, "pins": {}}
            index += 1
            while lines[index] != "  end":
                pin = re.match(r"    connect \\(\S+) (.+)$", lines[index])
                param = re.match(r"    parameter \\(\S+) (.+)$", lines[index])
                if pin:
                    cell["pins"][pin.group(1)] = (pin.group(2), index)
                elif param:
                    cell["params"][param.group(1)] = param.group(2)
                index += 1
            cell["last"] = index
            cells.append(cell)
        index += 1
    return cells


def wire_names(sig):
    return set(re.findall(r"(\\\S+|\$\S+)", sig))


def main():
    arguments = sys.argv[1:]
    base = None
    ticks = {}
    opened = []
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--base":
            base = f"\\{arguments.pop(0)}"
        elif option == "--tick":
            clock, enable = arguments.pop(0).split("=")
            ticks[f"\\{clock}"] = f"\\{enable}"
        elif option == "--open":
            opened.append(arguments.pop(0))
        else:
            sys.exit(f"clock_enable.py: unknown option {option}")
    if base is None or len(arguments) != 2:
        sys.exit("usage: clock_enable.py --base CLOCK [--tick CLOCK=ENABLE ...] IN.il OUT.il")
    source, target = arguments
    lines = open(source).read().split("\n")

    start = max(i for i, line in enumerate(lines) if line.startswith("module "))
    end = max(i for i, line in enumerate(lines) if line == "end")
    declared = {re.match(r"\s*wire (?:\S+ \S+ )*(\S+)$", line).group(1)
                for line in lines[start:end] if re.match(r"\s*wire ", line)}
    for clock, enable in ticks.items():
        if clock not in declared or enable not in declared:
            sys.exit(f"clock_enable.py: no wire {clock} or {enable}")
    cells = parse_cells(lines, start, end)

    # Aliases of whole wires, from the module's own connections
    alias = {}

    def root(name):
        while name in alias:
            name = alias[name]
        return name

    for line in lines[start:end]:
        match = re.match(r"  connect (\\\S+|\$\S+) (\\\S+|\$\S+)$", line)
        if match:
            first, second = root(match.group(1)), root(match.group(2))
            if first != second:
                alias[first] = second

    added_wires = []
    added_cells = []
    removed = set()
    number = 0

    def new_wire(width, stem):
        nonlocal number
        number += 1
        name = f"\\clock_enable.{stem}_{number}"
        added_wires.append(f"  wire width {width} {name}")
        return name

    def or_cell(first, second):
        wire = new_wire(1, "enable")
        added_cells.extend([
            f"  cell $or \\clock_enable.or_{number}",
            "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {first}", f"    connect \\B {second}", f"    connect \\Y {wire}",
            "  end"])
        return wire

    def and_cell(first, second):
        wire = new_wire(1, "enable")
        added_cells.extend([
            f"  cell $and \\clock_enable.and_{number}",
            "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {first}", f"    connect \\B {second}", f"    connect \\Y {wire}",
            "  end"])
        return wire

    # Gates, by the clock that each one drives
    gates = {}
    for cell in cells:
        if cell["type"] == GATE:
            pins = {pin: value for pin, (value, _) in cell["pins"].items()}
            gates[root(pins["GCLK"])] = cell
            removed.add(cell["name"])
        elif cell["type"].startswith("\\"):
            sys.exit(f"clock_enable.py: box {cell['type']} is not handled")

    # Falling-edge registers that only feed gate enables
    gate_enables = {root(cell["pins"]["ENA"][0]) for cell in gates.values()}
    through = []
    for cell in cells:
        if cell["type"] in FLOP_TYPES and cell["params"].get("CLK_POLARITY") == "0":
            q_sig = cell["pins"]["Q"][0]
            if cell["type"] != "$dff" or root(cell["pins"]["CLK"][0]) != base or root(q_sig) not in gate_enables:
                sys.exit(f"clock_enable.py: falling-edge register {cell['name']} is not a gate enable")
            q_names = {root(name) for name in wire_names(q_sig)}
            readers = [other["name"] for other in cells if other is not cell
                       and any({root(name) for name in wire_names(value)} & q_names
                               for pin, (value, _) in other["pins"].items()
                               if not (other["type"] == GATE and pin == "ENA"))]
            if readers:
                sys.exit(f"clock_enable.py: {q_sig} also feeds {readers[0]}")
            through.append(f"  connect {q_sig} {cell['pins']['D'][0]}")
            removed.add(cell["name"])

    # Enable of every clock
    enables = {base: None}
    for clock, enable in ticks.items():
        enables[root(clock)] = enable

    def enable_of(clock):
        clock = root(clock)
        if clock in enables:
            return enables[clock]
        if clock not in gates:
            sys.exit(f"clock_enable.py: clock {clock} is neither the base, a tick nor a gate output")
        pins = {pin: value for pin, (value, _) in gates[clock]["pins"].items()}
        if any(fnmatch.fnmatchcase(gates[clock]["name"], pattern) for pattern in opened):
            enables[clock] = enable_of(pins["CLK"])
            return enables[clock]
        own = or_cell(pins["ENA"], pins["SE"])
        parent = enable_of(pins["CLK"])
        enables[clock] = own if parent is None else and_cell(parent, own)
        return enables[clock]

    # Registers
    clocks = set(enables) | set(gates)
    moved = 0
    for cell in cells:
        if cell["name"] in removed:
            continue
        if cell["type"] in FLOP_TYPES:
            clock, clock_line = cell["pins"]["CLK"]
            if cell["params"].get("CLK_POLARITY") != "1":
                sys.exit(f"clock_enable.py: {cell['name']} has a falling clock")
            enable = enable_of(clock)
            if enable is None:
                if root(clock) != base:
                    lines[clock_line] = f"    connect \\CLK {base}"
                    moved += 1
                continue
            width = int(cell["params"]["WIDTH"])
            d_sig, d_line = cell["pins"]["D"]
            q_sig = cell["pins"]["Q"][0]
            loaded = new_wire(width, "load")
            added_cells.extend([
                f"  cell $mux \\clock_enable.mux_{number}",
                f"    parameter \\WIDTH {width}",
                f"    connect \\A {q_sig}", f"    connect \\B {d_sig}", f"    connect \\S {enable}",
                f"    connect \\Y {loaded}",
                "  end"])
            lines[d_line] = f"    connect \\D {loaded}"
            lines[clock_line] = f"    connect \\CLK {base}"
            moved += 1
        else:
            for pin, (value, _) in cell["pins"].items():
                if any(root(name) in clocks - {base} for name in wire_names(value)):
                    sys.exit(f"clock_enable.py: {cell['name']} reads clock {value} at pin {pin}")

    # Write back without the gates and the falling-edge registers
    output = []
    index = 0
    by_first = {cell["first"]: cell for cell in cells}
    while index < len(lines):
        if index in by_first and by_first[index]["name"] in removed:
            cell = by_first[index]
            index = cell["last"] + 1
            if output and output[-1].startswith("  attribute "):
                while output and output[-1].startswith("  attribute "):
                    output.pop()
            continue
        if index == end:
            output.extend(added_cells)
            output.extend(through)
        output.append(lines[index])
        if index == start:
            output.extend(added_wires)
        index += 1
    open(target, "w").write("\n".join(output))
    unused = [pattern for pattern in opened if not any(fnmatch.fnmatchcase(cell["name"], pattern)
                                                        for cell in gates.values())]
    if unused:
        sys.exit(f"clock_enable.py: no gate matches {unused[0]}")
    print(f"clock_enable.py: {len(gates)} gates and {len(ticks)} ticks turned into enables on "
          f"{moved} registers, {len(through)} falling-edge registers made wires")


if __name__ == "__main__":
    main()
