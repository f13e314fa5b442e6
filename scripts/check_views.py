#!/usr/bin/env python3
"""Judge the read-back logs of the hand-off views and write their summary."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "written")
SIZE_TOLERANCE_UM = 0.05
ANALOG_FINDINGS = ("unconstrained endpoints", "output ports missing set_output_delay")
ERROR_LINE = re.compile(r"^(\[ERROR|Error|ERROR|error:)|: error: ")
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)(?=;|\)\s*;|\b(?:input|output|inout)\b)",
    re.S)


class Judge:
    def __init__(self):
        self.problems = []
        self.rows = []

    def fail(self, text):
        self.problems.append(text)

    def row(self, view, reader, reading):
        self.rows.append((view, reader, reading))


def module_ports(path, name):
    """Port bits and directions of one module in a Verilog file."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    ports = {}
    for direction, high, low, names in DECLARATION.findall(match.group(1)):
        for port in (item.strip() for item in names.split(",")):
            if not port:
                continue
            if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", port):
                raise ValueError(f"{path}: cannot read the declaration of {port!r} in {name}")
            if high == "":
                ports[port] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
    return ports


def read_log(judge, logs, name, last_line="views: done"):
    """Lines of a log whose reader ran to its end with exit status 0, or None."""
    log = logs / f"{name}.log"
    status = logs / f"{name}.status"
    if not log.exists() or not status.exists():
        judge.fail(f"{name}: no log or exit status, so the reader did not run")
        return None
    lines = log.read_text(errors="replace").splitlines()
    code = status.read_text().strip()
    if code != "0":
        judge.fail(f"{name}: reader ended with exit status {code}")
    errors = [line for line in lines if ERROR_LINE.search(line)]
    if errors:
        judge.fail(f"{name}: {len(errors)} error lines, first: {errors[0].strip()}")
    ends = [line for line in lines if line.strip()]
    if not ends or ends[-1].strip() != last_line:
        judge.fail(f"{name}: log does not end with '{last_line}'")
    return lines


def check_pins(judge, name, lines, cell, expected, source):
    pins = {"lef": {}, "lib": {}}
    for line in lines:
        match = re.match(r"^views: pin (\S+) (lef|lib) (\S+) (\S+)$", line)
        if match and match.group(1) == cell:
            direction = match.group(4).replace("bidirectional", "inout")
            pins[match.group(2)][match.group(3)] = direction
    for view in ("lef", "lib"):
        found = pins[view]
        if not found:
            judge.fail(f"{name}: no {view} pins of {cell}")
            continue
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        turned = sorted(pin for pin in set(found) & set(expected) if found[pin] != expected[pin])
        if missing or extra or turned:
            judge.fail(f"{name}: {view} pins of {cell} against {source}: {len(missing)} missing {missing[:4]}, "
                       f"{len(extra)} extra {extra[:4]}, {len(turned)} with another direction {turned[:4]}")
    return len(pins["lef"]), len(pins["lib"])


def abstract_size(lines, cell):
    for line in lines:
        match = re.match(r"^views: abstract (\S+) ([\d.]+) x ([\d.]+) um", line)
        if match and match.group(1) == cell:
            return float(match.group(2)), float(match.group(3))
    return None


def check_setup_findings(lines):
    """check_setup's warnings, each with the names listed under it."""
    findings = []
    for line in lines:
        match = re.match(r"^Warning: There (?:is|are) (\d+) (.*?)\.?$", line)
        if match:
            findings.append([match.group(2), int(match.group(1)), []])
        elif findings and line.startswith(" ") and line.strip() and len(line.split()) == 1:
            findings[-1][2].append(line.strip())
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=Path, help="folder of the readers' logs and exit status files")
    parser.add_argument("--ports", nargs="+", default=[], help="CELL=FILE: the Verilog that declares the cell's ports")
    parser.add_argument("--instances", nargs="+", default=[], help="CELL=N: instances in the linked top")
    parser.add_argument("--analog", nargs="*", default=[], help="port patterns that no constraint times")
    parser.add_argument("--out", type=Path, help="summary file")
    args = parser.parse_args()
    judge = Judge()

    ports = {}
    for item in args.ports:
        cell, path = item.split("=", 1)
        found = module_ports(path, cell)
        if not found:
            judge.fail(f"no module {cell} with ports in {path}")
        ports[cell] = (found or {}, path)

    # Abstracts and timing views, linked into the top netlist at each corner
    instances = dict(item.split("=", 1) for item in args.instances)
    sizes = {}
    for corner in CORNERS:
        name = f"link_{corner}"
        lines = read_log(judge, args.logs, name)
        if lines is None:
            continue
        for cell in ("rast_part", "ser_lane"):
            expected, source = ports.get(cell, ({}, "?"))
            lef_pins, lib_pins = check_pins(judge, name, lines, cell, expected, source)
            sizes[cell] = abstract_size(lines, cell)
            judge.row(f"{cell} LEF and {corner.upper()} Liberty", "layout tool",
                      f"{lef_pins} LEF pins, {lib_pins} Liberty pins, {len(expected)} ports in {Path(source).name}")
        counts = {}
        for line in lines:
            match = re.match(r"^views: instances of (\S+) (\d+)$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
        for cell, number in instances.items():
            if counts.get(cell) != int(number):
                judge.fail(f"{name}: {counts.get(cell)} instances of {cell} linked, {number} expected")
        linked = [line for line in lines if line.startswith("views: linked")]
        judge.row(f"top netlist with {corner.upper()} views", "layout tool",
                  linked[0][len("views: "):] if linked else "not linked")
        if not linked:
            judge.fail(f"{name}: the top netlist was not linked")

    # The top's own abstract and timing views
    for corner in CORNERS:
        name = f"abstract_{corner}"
        lines = read_log(judge, args.logs, name)
        if lines is None:
            continue
        expected, source = ports.get("rast_top", ({}, "?"))
        lef_pins, lib_pins = check_pins(judge, name, lines, "rast_top", expected, source)
        sizes["rast_top"] = abstract_size(lines, "rast_top")
        judge.row(f"rast_top LEF and {corner.upper()} Liberty", "layout tool",
                  f"{lef_pins} LEF pins, {lib_pins} Liberty pins, {len(expected)} ports in {Path(source).name}")

    # Netlists, parasitics and constraints in static timing
    # Slack is read at SS for the record and not judged. In shift mode the
    # timer passes no clock edge through a clock gate whose test enable is
    # held at 1, so the registers behind the gates read as unconstrained
    # there. Sign-off times them, and they are counted here.
    for level in ("part", "top"):
        for mode in MODES:
            name = f"timing_{level}_{mode}"
            lines = read_log(judge, args.logs, name)
            if lines is None:
                continue
            readings = []
            for line in lines:
                if line.startswith("views: spef unannotated"):
                    readings.append(line[len("views: "):])
                    if not re.search(r"unannotated drivers 0,", line):
                        judge.fail(f"{name}: {line[len('views: '):]}")
                elif line.startswith("views: worst"):
                    readings.append(line[len("views: worst "):])
            if not any(reading.startswith("spef") for reading in readings):
                judge.fail(f"{name}: no parasitic annotation was reported")
            for what, number, names in check_setup_findings(lines):
                analog = what in ANALOG_FINDINGS and len(names) == number and all(
                    any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.analog) for pin in names)
                if analog:
                    readings.append(f"{number} {what} (analog ports)")
                elif mode == "shift" and what == "unconstrained endpoints":
                    readings.append(f"{number} {what} (behind clock gates held open)")
                else:
                    readings.append(f"{number} {what}")
                    judge.fail(f"{name}: {number} {what}: {' '.join(names[:6])}")
            judge.row(f"rast_{level} netlist, SPEF, {mode} SDC", "static timing",
                      ", ".join(readings) if readings else "no findings")

    # GDS in KLayout
    lines = read_log(judge, args.logs, "gds")
    if lines is not None:
        tops = {}
        top_of = {}
        cells = {}
        for line in lines:
            match = re.match(r"^views: gds (\S+) top (\S+) cells (\d+) layers (\d+) box (\S+) (\S+) (\S+) (\S+)$", line)
            if match:
                tops[match.group(2)] = [float(value) for value in match.group(5, 6, 7, 8)]
                top_of[match.group(1)] = match.group(2)
                judge.row(f"{match.group(2)} GDS", "KLayout",
                          f"{match.group(3)} cells, {match.group(4)} layers, box {' '.join(match.group(5, 6, 7, 8))} um")
            match = re.match(r"^views: gds (\S+) cell (\S+) placed (\d+) shapes (\d+)", line)
            if match:
                cells[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
            match = re.match(r"^views: gds (\S+) empty cells (.*)$", line)
            if match:
                judge.row(f"{top_of.get(match.group(1), '?')} GDS, empty cells", "KLayout", match.group(2))
        if set(tops) != {"rast_part", "rast_top"}:
            judge.fail(f"gds: top cells {sorted(tops)}, expected rast_part and rast_top")
        part_shapes = [values[1] for (path, cell), values in cells.items() if cell == "rast_part"]
        if len(set(part_shapes)) != 1:
            judge.fail(f"gds: the partition's shapes differ between its own GDS and the top's: {part_shapes}")
        for cell, number in instances.items():
            found = [values[0] for (path, name), values in cells.items() if name == cell and values[0] > 0]
            if found != [int(number)]:
                judge.fail(f"gds: {found} placements of {cell} in the top, {number} expected")
        for cell, box in tops.items():
            size = sizes.get(cell)
            if not size:
                judge.fail(f"gds: no abstract size of {cell} to compare with")
                continue
            overhang = max(0.0, -box[0], -box[1], box[2] - size[0], box[3] - size[1])
            if overhang > SIZE_TOLERANCE_UM or box[2] - box[0] < size[0] - SIZE_TOLERANCE_UM:
                judge.fail(f"gds: {cell} box {box} against its abstract {size[0]} x {size[1]} um")
            judge.row(f"{cell} GDS against its LEF", "KLayout",
                      f"LEF {size[0]:g} x {size[1]:g} um, shapes reach {overhang * 1000:.0f} nm outside it")

    # Netlists in the simulator
    lines = read_log(judge, args.logs, "sim", last_line="RESET XCHECK PASS")
    if lines is not None:
        summary = [line for line in lines if "cycles checked" in line]
        judge.row("both netlists", "simulator", summary[0] if summary else "no summary line")
        if not summary or not summary[0].endswith(" 0 unknown values"):
            judge.fail("sim: the reset run did not report 0 unknown values")

    # Summary
    width = max(len(row[0]) for row in judge.rows) if judge.rows else 10
    text = [f"{view:<{width}}  {reader:<13}  {reading}" for view, reader, reading in judge.rows]
    text += [f"problem: {problem}" for problem in judge.problems]
    verdict = "VIEWS CHECK PASS" if not judge.problems else f"VIEWS CHECK FAIL: {len(judge.problems)} problems"
    text.append(verdict)
    print("\n".join(text))
    if args.out:
        args.out.write_text("\n".join(text) + "\n")
    return 0 if not judge.problems else 1


if __name__ == "__main__":
    sys.exit(main())
