#!/usr/bin/env python3
"""Judge the read-back logs of the hand-off views and write their summary."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
LEVELS = ("part", "top")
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


def check_sdc(judge, name, path, corner, tool_words):
    """Problems of a delivered SDC that another timer would read without the project's procedures."""
    if not path.is_file():
        judge.fail(f"sdc {name}: no file {path}")
        return "missing"
    text = path.read_text(errors="replace")
    lines = text.splitlines()
    words = re.compile(r"\b(" + "|".join(re.escape(word) for word in tool_words) + r")\b", re.I) if tool_words else None
    defined = set(re.findall(r"^\s*set\s+(\w+)\s", text, re.M))
    delays = 0
    clocks = set()
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        if re.match(r"^\s*source\b", code):
            judge.fail(f"sdc {name}: sources another file at line {number}: {line.strip()}")
        if re.search(r"at_mean_arrival|mean_clock_arrival|-reference_pin|\{\*\}\$", code):
            judge.fail(f"sdc {name}: unresolved reference at line {number}: {line.strip()}")
        for variable in re.findall(r"(?:^|[\s\[])\$\{?(\w+)", code):
            if variable not in defined:
                judge.fail(f"sdc {name}: unresolved ${variable} at line {number}")
        if words and words.search(line):
            judge.fail(f"sdc {name}: names a tool at line {number}: {line.strip()}")
        match = re.match(r"^\s*set_(?:input|output)_delay\s+(.*)$", code)
        if match:
            delays += 1
            fields = match.group(1).split()
            clock = fields[fields.index("-clock") + 1] if "-clock" in fields[:-1] else None
            values = [field for field in fields if re.fullmatch(r"-?\d+(\.\d+)?", field)]
            if not clock or len(values) != 1:
                judge.fail(f"sdc {name}: port delay without one clock and one number at line {number}")
            else:
                clocks.add(clock)
    references = {}
    for line in lines:
        match = re.match(r"^# (\S+) reference: (\S+) at (\w+), early (-?[\d.]+) ps \(-min\), late (-?[\d.]+) ps \(-max\), "
                         r"sign-off run (.+)$", line)
        if match:
            references[match.group(1)] = match.group(2, 3, 4, 5, 6)
    for clock in sorted(clocks):
        if clock not in references:
            judge.fail(f"sdc {name}: no written reference of {clock}")
        elif references[clock][1] != corner.upper():
            judge.fail(f"sdc {name}: reference of {clock} taken at {references[clock][1]}, not {corner.upper()}")
    if not delays:
        judge.fail(f"sdc {name}: no port delay")
    shown = "; ".join(f"{clock} from {values[0]} ({values[2]}/{values[3]} ps)" for clock, values in sorted(references.items()))
    return f"{delays} port delays, {shown or 'no reference'}"


def check_spef(judge, name, path, design):
    if not path.is_file() or path.stat().st_size == 0:
        judge.fail(f"spef {name}: no file {path}")
        return "missing"
    with path.open(errors="replace") as handle:
        head = [handle.readline() for _ in range(40)]
    if not head[0].startswith("*SPEF"):
        judge.fail(f"spef {name}: {path.name} does not start with *SPEF")
    found = [line.split(None, 1)[1].strip().strip('"') for line in head if line.startswith("*DESIGN ")]
    if found != [design]:
        judge.fail(f"spef {name}: design {found}, expected {design}")
    return f"{path.name}, {path.stat().st_size / 1e6:.1f} MB, design {found[0] if found else '?'}"


def check_timing(judge, name, lines, mode, analog):
    readings = []
    for line in lines:
        if line.startswith("views: spef unannotated"):
            readings.append(line[len("views: spef "):].split(",")[0])
            if not re.search(r"unannotated drivers 0,", line):
                judge.fail(f"{name}: {line[len('views: '):]}")
        elif line.startswith("views: probe "):
            match = re.match(r"^views: probe (\S+) min slack (\S+)", line)
            if match:
                readings.append(f"hold into {match.group(1)} {match.group(2)}")
        elif line.startswith("views: case analysis "):
            match = re.search(r", (\d+) differences$", line)
            readings.append(f"case analysis {match.group(1) if match else '?'} differences")
            if not match or match.group(1) != "0":
                judge.fail(f"{name}: {line[len('views: '):]}")
    if not any(reading.startswith("unannotated drivers") for reading in readings):
        judge.fail(f"{name}: no parasitic annotation was reported")
    if not any(reading.startswith("case analysis") for reading in readings):
        judge.fail(f"{name}: the case analysis was not compared with the source")
    for what, number, names in check_setup_findings(lines):
        unconstrained_analog = what in ANALOG_FINDINGS and len(names) == number and all(
            any(fnmatch.fnmatchcase(pin, pattern) for pattern in analog) for pin in names)
        if unconstrained_analog:
            readings.append(f"{number} {what} (analog ports)")
        else:
            readings.append(f"{number} {what}")
            judge.fail(f"{name}: {number} {what}: {' '.join(names[:6])}")
    return readings


def compare_slack(judge, name, lines, report, mode, corner, tolerance):
    """Worst setup and hold slack against the sign-off run's figures, in ps."""
    figures = report.get("figures", report)
    readings = []
    for check in ("setup", "hold"):
        found = [line for line in lines if line.startswith(f"views: worst {check} slack ")]
        key = f"{check}_slack_{mode}_{corner.upper()}_ns"
        if not found:
            judge.fail(f"{name}: no worst {check} slack in the log")
            continue
        ours = float(found[-1].split()[-1])
        if key not in figures:
            readings.append(f"{check} {ours:.3f}")
            judge.fail(f"{name}: sign-off report has no {key}")
            continue
        theirs = float(figures[key]) * 1000
        difference = ours - theirs
        readings.append(f"{check} {ours:.3f} ({difference:+.3f} from sign-off)")
        if abs(difference) > tolerance:
            judge.fail(f"{name}: worst {check} slack {ours:.3f} ps, {difference:+.3f} ps from sign-off's "
                       f"{theirs:.3f} ps, tolerance {tolerance:g} ps")
    return readings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=Path, help="folder of the readers' logs and exit status files")
    parser.add_argument("--ports", nargs="+", default=[], help="CELL=FILE: the Verilog that declares the cell's ports")
    parser.add_argument("--instances", nargs="+", default=[], help="CELL=N: instances in the linked top")
    parser.add_argument("--analog", nargs="*", default=[], help="port patterns that no constraint times")
    parser.add_argument("--sdc", nargs="+", action="extend", default=[], help="LEVEL_MODE_CORNER=FILE: the delivered SDCs")
    parser.add_argument("--spef", nargs="+", action="extend", default=[], help="LEVEL_CORNER=FILE: the delivered SPEF")
    parser.add_argument("--signoff", nargs="+", action="extend", default=[], help="LEVEL=FILE: the sign-off run's report.json")
    parser.add_argument("--tolerance", nargs="+", action="extend", default=[],
                        help="LEVEL=PS or LEVEL_CORNER=PS: largest slack difference from sign-off")
    parser.add_argument("--tool-words", nargs="*", default=[], help="names that a delivered SDC must not hold")
    parser.add_argument("--out", type=Path, help="summary file")
    args = parser.parse_args()
    judge = Judge()

    ports = {}
    for item in args.ports:
        cell, path = item.split("=", 1)
        try:
            found = module_ports(path, cell)
        except OSError as error:
            judge.fail(f"ports of {cell}: {error}")
            found = None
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

    # Delivered SDCs as text
    sdc_files = dict(item.split("=", 1) for item in args.sdc)
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                key = f"{level}_{mode}_{corner}"
                if key not in sdc_files:
                    judge.fail(f"sdc {key}: not given")
                    continue
                reading = check_sdc(judge, key, Path(sdc_files[key]), corner, args.tool_words)
                judge.row(f"rast_{level} {mode} SDC at {corner.upper()}", "text", reading)

    # Delivered SPEF of each level and corner
    spef_files = dict(item.split("=", 1) for item in args.spef)
    for level in LEVELS:
        for corner in CORNERS:
            key = f"{level}_{corner}"
            if key not in spef_files:
                judge.fail(f"spef {key}: not given")
                continue
            reading = check_spef(judge, key, Path(spef_files[key]), f"rast_{level}")
            judge.row(f"rast_{level} {corner.upper()} SPEF", "text", reading)

    # Netlists, parasitics and constraints in static timing
    # Every mode and corner is read with its own SPEF and SDC. Only the
    # lane's serial ports may stay unconstrained, and the worst slack must
    # agree with the sign-off run's figure of that mode and corner.
    reports = {}
    for item in args.signoff:
        level, path = item.split("=", 1)
        try:
            reports[level] = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            judge.fail(f"signoff {level}: cannot read {path}: {error}")
    tolerances = {key: float(value) for key, value in (item.split("=", 1) for item in args.tolerance)}

    # The top's tolerance must cover the change of the partition's arcs
    # between the views that its sign-off read and the hand-off views.
    for corner in CORNERS:
        lines = read_log(judge, args.logs, f"lib_delta_{corner}", last_line="lib delta: done")
        if lines is None:
            continue
        change = {}
        for line in lines:
            match = re.match(r"^lib delta: (delay|check) ([\d.]+) at (.*)$", line)
            if match:
                change[match.group(1)] = (float(match.group(2)), match.group(3))
        tolerance = tolerances.get(f"top_{corner}", tolerances.get("top"))
        if len(change) != 2 or tolerance is None:
            judge.fail(f"lib_delta_{corner}: no delay and check change, or no tolerance of the top at {corner.upper()}")
            continue
        bound = change["delay"][0] + change["check"][0]
        judge.row(f"rast_part views at {corner.upper()}, layout against hand-off", "text",
                  f"output delay {change['delay'][0]:.3f} ps ({change['delay'][1]}), "
                  f"check {change['check'][0]:.3f} ps ({change['check'][1]}), top tolerance {tolerance:g} ps")
        if tolerance < bound:
            judge.fail(f"lib_delta_{corner}: the top's tolerance {tolerance:g} ps is below the partition arcs' change "
                       f"{bound:.3f} ps")

    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"timing_{level}_{mode}_{corner}"
                lines = read_log(judge, args.logs, name)
                if lines is None:
                    continue
                readings = check_timing(judge, name, lines, mode, args.analog)
                spef = spef_files.get(f"{level}_{corner}")
                if spef and not any(line == f"views: spef {Path(spef).name}" for line in lines):
                    judge.fail(f"{name}: did not read {Path(spef).name}")
                sdc = sdc_files.get(f"{level}_{mode}_{corner}")
                if sdc and not any(line.startswith(f"views: sdc {Path(sdc).name} ") for line in lines):
                    judge.fail(f"{name}: did not read {Path(sdc).name}")
                tolerance = tolerances.get(f"{level}_{corner}", tolerances.get(level))
                if tolerance is None:
                    judge.fail(f"{name}: no slack tolerance")
                elif level in reports:
                    readings += compare_slack(judge, name, lines, reports[level], mode, corner, tolerance)
                else:
                    judge.fail(f"{name}: no sign-off report to compare with")
                judge.row(f"rast_{level} netlist, SPEF, {mode} SDC at {corner.upper()}", "static timing",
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
