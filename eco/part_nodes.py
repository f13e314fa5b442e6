#!/usr/bin/env python3
"""Find the per-SRAM read-check nets of the partition's MBIST in a netlist.

Synthesis merged the four SRAMs' read checks into the one mismatch tree that
feeds u_mbist.bist_fail. Inside that tree, each net whose data leaves all
come from one SRAM and whose fanout reaches a gate that mixes SRAMs is a
partial mismatch of that SRAM. The nets found for each SRAM must cover its
read bus exactly once, and each must read 0 with every bit equal to
check_value and 1 with any one bit flipped (checked here by evaluating the
cells' Liberty functions). The result is written as Tcl for the ECO script.

usage: part_nodes.py NETLIST LIB... > nodes.tcl
"""
import gzip
import random
import re
import sys
from collections import defaultdict

SRAMS = {
    "g_list[0].u_sram.u_ram": "list0",
    "g_list[1].u_sram.u_ram": "list1",
    "g_cov[0].u_sram.u_ram": "cov0",
    "g_cov[1].u_sram.u_ram": "cov1",
}
ROOT = "u_mbist.bist_fail$_SDFFE_PP0P_"
CHECK_VALUE = "u_mbist.check_value$_DFFE_PP_"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)", body, re.S):
            pin_name, value = pin.group(1), pin.group(2).strip()
            if value.startswith("{"):
                nets = [net.strip() for net in value[1:-1].split(",")]
                for index, net in enumerate(nets):
                    pins[f"{pin_name}[{len(nets) - 1 - index}]"] = net
            else:
                pins[pin_name] = value
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?)\bfunction\s*:\s*\"([^\"]*)\"", body, re.S):
                pins[pin.group(1)] = pin.group(3)
            functions[cell.group(1)] = pins
    return functions


def python_expression(function):
    for old, new in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or "), ("^", " != ")):
        function = function.replace(old, new)
    return compile(function.strip(), "function", "eval")


def is_output(cell, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out") or pin.startswith("rdata_out")


def main():
    instances = read_netlist(sys.argv[1])
    functions = read_functions(sys.argv[2:])
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = (name, pin)

    def is_boundary(name):
        cell = instances[name][0]
        return name in SRAMS or cell.startswith(("SDFH", "DFF", "ICG"))

    leaves = {}

    def leaf_srams(net):
        if net in leaves:
            return leaves[net]
        found = set()
        if net in driver:
            name, pin = driver[net]
            if name in SRAMS:
                found = {(SRAMS[name], pin)}
            elif not is_boundary(name):
                cell, pins = instances[name]
                for pin_name, input_net in pins.items():
                    if not is_output(cell, pin_name):
                        found |= leaf_srams(input_net)
        leaves[net] = frozenset(found)
        return leaves[net]

    sys.setrecursionlimit(100000)
    root_net = instances[ROOT][1]["D"]
    leaf_srams(root_net)

    # Nets of one SRAM that feed a gate mixing SRAMs
    nodes = defaultdict(set)
    stack, seen = [root_net], set()
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name, _ = driver[net]
        if is_boundary(name):
            continue
        cell, pins = instances[name]
        mixed = len({sram for sram, _ in leaf_srams(net)}) > 1
        for pin_name, input_net in pins.items():
            if is_output(cell, pin_name):
                continue
            kinds = {sram for sram, _ in leaf_srams(input_net)}
            if mixed and len(kinds) == 1:
                nodes[kinds.pop()].add(input_net)
            stack.append(input_net)

    # Evaluation of a net from the cells' functions
    def evaluate(net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        name, pin = driver[net]
        cell, pins = instances[name]
        inputs = {p: bool(evaluate(n, values, memo)) for p, n in pins.items() if not is_output(cell, p)}
        memo[net] = int(eval(compiled[(cell, pin)], {}, inputs))
        return memo[net]

    compiled = {}
    for name, (cell, pins) in instances.items():
        for pin in pins:
            if is_output(cell, pin) and not is_boundary(name) and cell in functions and pin in functions[cell]:
                compiled[(cell, pin)] = python_expression(functions[cell][pin])

    bus = {sram: {pin: net for pin, net in instances[name][1].items() if is_output(instances[name][0], pin)}
           for name, sram in SRAMS.items()}
    check_value_qn = instances[CHECK_VALUE][1]["QN"]
    other_flops = {n: 0 for name, (cell, pins) in instances.items() if cell.startswith("SDFH") for p, n in pins.items() if p == "QN"}
    random.seed(7)
    problems = []
    print("# Written by eco/part_nodes.py from the base netlist: per-SRAM mismatch nets of u_mbist")
    for sram in ("list0", "list1", "cov0", "cov1"):
        found = sorted(nodes.get(sram, ()))
        covered = [bit for net in found for bit in leaf_srams(net)]
        if not found or sorted(covered) != sorted((sram, pin) for pin in bus[sram]) or len(covered) != len(set(covered)):
            problems.append(f"{sram}: the nets found do not cover its read bus once")
        for value in (0, 1):
            for trial in range(12):
                values = dict(other_flops)
                values[check_value_qn] = 1 - value
                for other, pins in bus.items():
                    for pin, net in pins.items():
                        values[net] = value if other == sram else random.randint(0, 1)
                flipped = random.choice(sorted(bus[sram])) if trial else None
                if flipped:
                    values[bus[sram][flipped]] = 1 - value
                result = [evaluate(net, values, {}) for net in found]
                expected = [int(flipped is not None and (sram, flipped) in leaf_srams(net)) for net in found]
                if result != expected:
                    problems.append(f"{sram}: check_value {value}, bit {flipped}: nets read {result}, expected {expected}")
        print(f"set mismatch_nets({sram}) {{{' '.join(found)}}}")

    # Controls of the flags, shared with bist_fail's own logic
    def support(net, memo={}):
        if net in memo:
            return memo[net]
        if net not in driver or is_boundary(driver[net][0]):
            memo[net] = frozenset([net])
            return memo[net]
        name, _ = driver[net]
        cell, pins = instances[name]
        found = frozenset().union(*(support(n) for p, n in pins.items() if not is_output(cell, p)))
        memo[net] = found
        return found

    flop_qn = {name.split("$")[0]: pins["QN"] for name, (cell, pins) in instances.items() if cell.startswith("SDFH")}
    controls = {
        "keep": ({"rst_n", "bist_start"}, lambda v: v["rst_n"] and not v["bist_start"]),
        "check_valid": ({flop_qn["u_mbist.check_valid"]}, lambda v: not v[flop_qn["u_mbist.check_valid"]]),
        "check_cov": ({flop_qn["u_mbist.check_cov"]}, lambda v: not v[flop_qn["u_mbist.check_cov"]]),
    }
    for control, (inputs, function) in controls.items():
        matches = []
        for net in sorted(seen):
            if net not in driver or set(support(net)) != inputs:
                continue
            ok = True
            for bits in range(1 << len(inputs)):
                values = {name: (bits >> index) & 1 for index, name in enumerate(sorted(inputs))}
                if evaluate(net, values, {}) != int(bool(function(values))):
                    ok = False
            if ok:
                matches.append(net)
        if not matches:
            problems.append(f"no net of bist_fail's logic gives {control}")
        else:
            print(f"set control_net({control}) {matches[0]}")
    if problems:
        for problem in problems:
            print("part_nodes: " + problem, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
