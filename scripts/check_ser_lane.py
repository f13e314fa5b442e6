#!/usr/bin/env python3
"""Fail unless every cov_ input of the serializer lane's SS view has a setup of 310 ps or more."""

import argparse
import re
import sys
from pathlib import Path

SETUP_FLOOR_PS = 310.0
CELL = "ser_lane"
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise LibertyError(f"unreadable text {gap.strip()[:40]!r}")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise LibertyError(f"unreadable text {text[position:].strip()[:40]!r}")
    return tokens


def parse(tokens):
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise LibertyError(f"statement cut off at {token!r}")
        following = tokens[index + 1]
        if following == ":":
            end = tokens.index(";", index + 2) if ";" in tokens[index + 2:] else -1
            if end < 0:
                raise LibertyError(f"attribute {token} has no ';'")
            stack[-1].attrs[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = index + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close >= len(tokens):
                raise LibertyError(f"{token}( has no ')'")
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            elif after == ";":
                stack[-1].attrs.setdefault(token, []).append(args)
                index = close + 2
            else:
                raise LibertyError(f"{token}(...) followed by {after!r}")
        else:
            raise LibertyError(f"unexpected {token!r} before {following!r}")
    if len(stack) != 1:
        raise LibertyError("file ends inside a group")
    return root


def numbers(table):
    rows = table.attrs.get("values")
    if not rows:
        raise LibertyError(f"{table.kind} has no values")
    found = []
    for row in rows:
        for item in row:
            for field in item.split(","):
                if field.strip():
                    found.append(float(field))
    return found


def setup_values(owner, scale):
    values = []
    for timing in owner.find("timing"):
        if timing.attrs.get("timing_type") != "setup_rising":
            continue
        if timing.attrs.get("related_pin") != "clk":
            continue
        for edge in ("rise_constraint", "fall_constraint"):
            tables = timing.find(edge)
            if not tables:
                raise LibertyError(f"setup of {owner.args[0]} has no {edge}")
            for table in tables:
                values += [value * scale for value in numbers(table)]
    return values


def check(path):
    problems = []
    library = parse(tokenize(Path(path).read_text()))
    libraries = library.find("library")
    if len(libraries) != 1:
        raise LibertyError("expected exactly one library group")
    library = libraries[0]
    unit = library.attrs.get("time_unit")
    if unit not in TIME_UNITS:
        raise LibertyError(f"time_unit {unit!r} is not one this check knows")
    scale = TIME_UNITS[unit]
    if not library.attrs.get("nom_voltage") or float(library.attrs["nom_voltage"]) != 0.63:
        raise LibertyError("nom_voltage is not 0.63 V, so this is not the SS view")
    cells = [cell for cell in library.find("cell") if cell.args == [CELL]]
    if len(cells) != 1:
        raise LibertyError(f"expected one cell {CELL}")
    cell = cells[0]

    inputs = []
    for pin in cell.find("pin"):
        if pin.args[0].startswith("cov_") and pin.attrs.get("direction") == "input":
            inputs.append((pin.args[0], setup_values(pin, scale)))
    for bus in cell.find("bus"):
        if not bus.args[0].startswith("cov_") or bus.attrs.get("direction") != "input":
            continue
        shared = setup_values(bus, scale)
        members = bus.find("pin")
        for member in members:
            own = setup_values(member, scale)
            inputs.append((member.args[0], own or shared))
        if not members:
            inputs.append((bus.args[0], shared))
    if not inputs:
        raise LibertyError("no cov_ input pins found")

    for name, values in inputs:
        if not values:
            problems.append(f"{name}: no setup check against clk")
        elif min(values) < SETUP_FLOOR_PS:
            problems.append(f"{name}: setup {min(values):.1f} ps is below {SETUP_FLOOR_PS:.0f} ps")
    return [name for name, _ in inputs], problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="*", default=["views/ser_lane_ss.lib"])
    args = parser.parse_args()
    failed = False
    for path in args.liberty:
        try:
            names, problems = check(path)
        except (OSError, ValueError, LibertyError) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        for problem in problems:
            print(f"FAIL {path}: {problem}")
        if problems:
            failed = True
        else:
            print(f"PASS {path}: setup at least {SETUP_FLOOR_PS:.0f} ps on {', '.join(names)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
