#!/usr/bin/env python3
"""Hold a placed or routed rast_part DEF and the flow settings to the floorplan.

We check the utilization of the L, the notch keep-out, the lane view in the
notch, the pin sides, the SRAM places and orientations, the two scan chains
and the routing layers. Every check that can't be made counts as failed. The
exit code is 0 only when all checks pass.
"""
import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ASAP7 = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
DEFAULT_LEFS = [
    os.path.join(ASAP7, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(ASAP7, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(ASAP7, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(ASAP7, "fakeram_256x128.lef"),
    os.path.join(ASAP7, "fakeregfile_64x64.lef"),
]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SPINE_PORTS = re.compile(r"^(tri_.*|clk|clk_en|rst_n|busy|stat_.*|bist_.*|part_id.*|scan_.*|test_mode)$")
COVERAGE_PORTS = re.compile(r"^cov_.*$")
LIST_SRAM = "fakeram_256x128"
COVERAGE_SRAM = "fakeregfile_64x64"
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
TOLERANCE = 0.1
LANE_CLEARANCE = 1.0


class CheckError(Exception):
    pass


# LEF: macro sizes and the side of the box that holds the signal pins
def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"LEF file {path} is missing")
        name = None
        pin = None
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    use = None
                elif name and pin and words[0] == "USE":
                    use = words[1]
                elif name and pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                    x1, y1, x2, y2 = map(float, words[1:5])
                    macros[name]["pins"].append(((x1 + x2) / 2, (y1 + y2) / 2))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_lane_lef(path):
    """Size of the serializer lane and the centre of each of its signal pins, by name."""
    if not os.path.exists(path):
        raise CheckError(f"lane view {path} is missing")
    size = None
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                x1, y1, x2, y2 = map(float, words[1:5])
                pins.setdefault(pin, ((x1 + x2) / 2, (y1 + y2) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        raise CheckError(f"lane view {path} has no SIZE")
    return {"size": size, "pins": pins}


def pin_side(macro):
    """Edge of the unrotated macro nearest to the mean of its signal pins."""
    width, height = macro["size"]
    if not macro["pins"]:
        raise CheckError("macro has no signal pins")
    x = sum(p[0] for p in macro["pins"]) / len(macro["pins"])
    y = sum(p[1] for p in macro["pins"]) / len(macro["pins"])
    distances = {"left": x, "right": width - x, "bottom": y, "top": height - y}
    return min(distances, key=distances.get)


# DEF orientation as the turn of each edge
ORIENT_SIDES = {
    "N": {"left": "left", "right": "right", "bottom": "bottom", "top": "top"},
    "FS": {"left": "left", "right": "right", "bottom": "top", "top": "bottom"},
    "FN": {"left": "right", "right": "left", "bottom": "bottom", "top": "top"},
    "S": {"left": "right", "right": "left", "bottom": "top", "top": "bottom"},
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


# DEF: the sections that the checks need
def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"DEF file {path} is missing")
    with open(path) as handle:
        text = handle.read()

    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special": [], "routed": []}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError("DEF has no UNITS DISTANCE MICRONS line")
    unit = float(match.group(1))
    design["unit"] = unit
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise CheckError("DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(v) / unit for v in match.groups())

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else None

    components = section("COMPONENTS")
    if components is None:
        raise CheckError("DEF has no COMPONENTS section")
    for statement in components.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (int(placed.group(2)) / unit, int(placed.group(3)) / unit) if placed else None,
            "orient": placed.group(4) if placed else None,
            "status": placed.group(1) if placed else "UNPLACED",
        }

    pins = section("PINS")
    if pins is None:
        raise CheckError("DEF has no PINS section")
    for statement in pins.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        entry = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
        if layer and placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
            if placed.group(4) not in ("N", "S", "FN", "FS"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            entry["layer"] = layer.group(1)
            entry["box"] = tuple(v / unit for v in (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
        design["pins"].setdefault(words[1], entry)

    blockages = section("BLOCKAGES") or ""
    for statement in blockages.split(";"):
        kind = re.search(r"-\s+(LAYER\s+\S+|PLACEMENT)", statement)
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if kind:
                design["blockages"].append((kind.group(1).replace("LAYER ", ""), tuple(int(v) / unit for v in rect)))

    nets = section("NETS")
    if nets is None:
        raise CheckError("DEF has no NETS section")
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for routed in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)([^+]*?)(?=NEW|\+|$)", statement, re.S):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", routed.group(2))
            design["routed"].append((routed.group(1), points))

    special = section("SPECIALNETS") or ""
    for routed in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^+;]*?)(?=NEW|\+|;)", special, re.S):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", routed.group(3))
        design["special"].append((routed.group(1), points))
    return design


# flow settings from the configuration
def read_config(path):
    if not os.path.exists(path):
        raise CheckError(f"flow configuration {path} is missing")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    needed = ["PART_LIST_CHANNEL", "PART_UTILIZATION", "PART_GROWTH", "MIN_ROUTING_LAYER",
              "MAX_ROUTING_LAYER", "PART_SYNC_FIRST_STAGE"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"flow configuration lacks {', '.join(missing)}")
    return settings


def inside(box, area):
    """True when the box overlaps the area by more than the tolerance."""
    return (box[0] < area[2] - TOLERANCE and box[2] > area[0] + TOLERANCE and
            box[1] < area[3] - TOLERANCE and box[3] > area[1] + TOLERANCE)


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE and
            outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.results = []

    def add(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def check(design, macros, settings, report, stage, lane):
    unit_die = design["die"]
    width = unit_die[2] - unit_die[0]
    height = unit_die[3] - unit_die[1]
    notch_width = width / 2
    notch_height = height / 2
    notch = (unit_die[2] - notch_width, unit_die[3] - notch_height, unit_die[2], unit_die[3])
    notch_x, notch_y = notch[0], notch[1]
    l_area = width * height - notch_width * notch_height

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    if unknown:
        raise CheckError(f"no LEF size for {', '.join(unknown[:5])}")

    # utilization of the L
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    flavours = {"L": 0, "R": 0, "SL": 0}
    for component in design["components"].values():
        master = component["master"]
        size = macros[master]["size"]
        if master.startswith("TAPCELL"):
            area["taps"] += size[0] * size[1]
        elif master.startswith(("FILLER", "DECAP")):
            area["fill"] += size[0] * size[1]
        elif master in (LIST_SRAM, COVERAGE_SRAM):
            area["macros"] += size[0] * size[1]
        else:
            area["cells"] += size[0] * size[1]
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if flavour:
                flavours[flavour.group(1)] += 1
    used = area["cells"] + area["taps"] + area["macros"]
    utilization = 100.0 * used / l_area
    target = float(settings["PART_UTILIZATION"])
    if stage == "placed":
        low = target / 1.24
        high = target
    else:
        low = target - 2.0
        high = target + 2.0
    report.add("utilization", low <= utilization <= high,
               f"{utilization:.1f}% of the L ({used:.0f} of {l_area:.0f} um2: cells {area['cells']:.0f}, "
               f"taps {area['taps']:.0f}, macros {area['macros']:.0f}), allowed {low:.1f} to {high:.1f}% when {stage}")
    cells = sum(flavours.values())
    if cells:
        print(f"INFO  threshold mix: {cells} cells, LVT {100.0 * flavours['L'] / cells:.1f}%, "
              f"RVT {100.0 * flavours['R'] / cells:.1f}%, SLVT {100.0 * flavours['SL'] / cells:.1f}%")

    # notch keep-out
    in_notch = [name for name, c in design["components"].items()
                if c["place"] and inside(component_box(c, macros), notch)]
    report.add("notch cells", not in_notch,
               f"{len(in_notch)} cells in the notch" + (f", first {in_notch[0]}" if in_notch else ""))
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT" and covers(box, notch)]
    report.add("notch placement blockage", bool(placement), "a placement blockage covers the notch" if placement
               else "no placement blockage covers the notch")
    top = ROUTING_LAYERS.index(settings["MAX_ROUTING_LAYER"])
    unblocked = [layer for layer in ROUTING_LAYERS[:top + 1]
                 if not any(kind == layer and covers(box, notch) for kind, box in design["blockages"])]
    report.add("notch routing obstructions", not unblocked,
               "M1 to %s are obstructed over the notch" % settings["MAX_ROUTING_LAYER"] if not unblocked
               else f"no obstruction over the notch on {', '.join(unblocked)}")
    wires = 0
    for layer, points in design["special"] + design["routed"]:
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x) / design["unit"]
            y = last[1] if y == "*" else int(y) / design["unit"]
            if last is not None:
                segment = (min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1]))
                if inside((segment[0] - 0.01, segment[1] - 0.01, segment[2] + 0.01, segment[3] + 0.01), notch):
                    wires += 1
            elif inside((x - 0.01, y - 0.01, x + 0.01, y + 0.01), notch):
                wires += 1
            last = (x, y)
    report.add("notch wires", wires == 0, f"{wires} wire segments in the notch")

    # lane view in the notch, 1 um clear of its edges, coverage pins level with ours
    lane_width, lane_height = lane["size"]
    fits = (abs(lane_width - (notch_width - 2 * LANE_CLEARANCE)) <= 0.005 and
            abs(lane_height - (notch_height - 2 * LANE_CLEARANCE)) <= 0.005)
    report.add("lane view size", fits,
               f"lane {lane_width:.3f} x {lane_height:.3f} um in a notch of {notch_width:.3f} x {notch_height:.3f} um, "
               f"{LANE_CLEARANCE:.0f} um clearance wanted")
    offsets = []
    for name, pin in design["pins"].items():
        base = name.replace("\\", "")
        if not COVERAGE_PORTS.match(base.split("[")[0]) or pin["box"] is None:
            continue
        if base not in lane["pins"]:
            offsets.append(f"{base} missing from the lane")
            continue
        ours = (pin["box"][1] + pin["box"][3]) / 2
        theirs = notch_y + LANE_CLEARANCE + lane["pins"][base][1]
        if abs(ours - theirs) > 0.001:
            offsets.append(f"{base} {ours:.3f} against {theirs:.3f}")
    report.add("lane coverage pins", not offsets and bool(lane["pins"]),
               "every coverage pin is level with its lane pin" if not offsets
               else f"{len(offsets)} off level, first {offsets[0]}")

    # pin sides and layers
    low_layer = ROUTING_LAYERS.index(settings["MIN_ROUTING_LAYER"])
    allowed_layers = ROUTING_LAYERS[low_layer:top + 1]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0].replace("\\", "")
        if pin["box"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x1, y1, x2, y2 = pin["box"]
        if pin["layer"] not in allowed_layers:
            misplaced.append(f"{name} on {pin['layer']}")
        if COVERAGE_PORTS.match(base):
            if not (abs(x2 - notch_x) <= 0.5 and y1 >= notch_y - TOLERANCE and y2 <= unit_die[3] + TOLERANCE):
                misplaced.append(f"{name} off the notch's inner edge")
        elif SPINE_PORTS.match(base):
            if not (y1 <= unit_die[1] + TOLERANCE and x2 <= notch_x + TOLERANCE):
                misplaced.append(f"{name} off the spine edge")
        else:
            misplaced.append(f"{name} belongs to no edge")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.add("pin sides", not misplaced and signal_pins > 0,
               f"{signal_pins} signal pins, {len(misplaced)} misplaced" + (f", first {misplaced[0]}" if misplaced else ""))
    supply = [(name, pin["layer"]) for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    wrong_supply = [name for name, layer in supply if layer != settings["MAX_ROUTING_LAYER"]]
    report.add("supply pins", bool(supply) and not wrong_supply,
               f"{len(supply)} supply pin shapes on {settings['MAX_ROUTING_LAYER']}" if supply and not wrong_supply
               else f"supply pins missing or off {settings['MAX_ROUTING_LAYER']}: {wrong_supply[:3]}")

    # SRAM places and orientations
    def placed_macros(master):
        found = [(name, c) for name, c in design["components"].items() if c["master"] == master]
        return sorted(found, key=lambda item: item[1]["place"] or (0, 0))

    lists = placed_macros(LIST_SRAM)
    problems = []
    if len(lists) != 2 or any(c["place"] is None for _, c in lists):
        problems.append(f"{len(lists)} placed list SRAMs, not 2")
    else:
        boxes = [component_box(c, macros) for _, c in lists]
        sides = [ORIENT_SIDES.get(c["orient"], {}).get(pin_side(macros[LIST_SRAM])) for _, c in lists]
        for (name, component), box in zip(lists, boxes):
            if component["status"] != "FIXED":
                problems.append(f"{name} is not fixed")
            if not (box[0] >= notch_x - TOLERANCE and box[3] <= notch_y + TOLERANCE):
                problems.append(f"{name} is not in the spine half under the notch")
        if sides != ["right", "left"]:
            problems.append(f"list SRAM pins face {sides}, not each other "
                            f"({', '.join(ORIENT_NAMES.get(c['orient'], str(c['orient'])) for _, c in lists)})")
        channel = boxes[1][0] - boxes[0][2]
        if abs(channel - float(settings["PART_LIST_CHANNEL"])) > TOLERANCE:
            problems.append(f"channel between list SRAMs is {channel:.2f} um")
    report.add("list SRAMs", not problems, "; ".join(problems) if problems else
               "both fixed under the notch, pins facing each other across the channel")

    coverage = placed_macros(COVERAGE_SRAM)
    problems = []
    if len(coverage) != 2 or any(c["place"] is None for _, c in coverage):
        problems.append(f"{len(coverage)} placed coverage SRAMs, not 2")
    else:
        for name, component in coverage:
            box = component_box(component, macros)
            side = ORIENT_SIDES.get(component["orient"], {}).get(pin_side(macros[COVERAGE_SRAM]))
            if component["status"] != "FIXED":
                problems.append(f"{name} is not fixed")
            if abs(box[2] - notch_x) > TOLERANCE or box[1] < notch_y - TOLERANCE:
                problems.append(f"{name} does not stand against the notch's inner edge in the leg")
            if side != "left":
                problems.append(f"{name} pins face {side}, not the tester")
    report.add("coverage SRAMs", not problems, "; ".join(problems) if problems else
               "both fixed against the notch's inner edge, pins facing the tester")

    # scan chains
    drivers = {}
    loads = {}
    instance_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            instance_nets.setdefault(instance, {})[pin] = net
            if instance == "PIN":
                continue
            master = design["components"].get(instance, {}).get("master", "")
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin, master))

    def repeater(master):
        return BUFFERS.match(master) or INVERTERS.match(master)

    def forward(net, inverted=False, seen=None):
        """SI pins and ports reached from a net through buffers and inverters, with their polarity."""
        seen = seen if seen is not None else set()
        reached = []
        if net in seen:
            return reached
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                reached.append(("PIN", pin, inverted))
        for instance, pin, master in loads.get(net, []):
            if pin == "SI":
                reached.append((instance, pin, inverted))
            elif repeater(master) and pin == "A":
                out = instance_nets.get(instance, {}).get("Y")
                if out:
                    reached += forward(out, inverted != bool(INVERTERS.match(master)), seen)
        return reached

    def backward_to_port(net):
        """The port behind a net through buffers and inverters, if their number of inversions is even."""
        inverted = False
        for _ in range(64):
            for instance, pin in design["nets"].get(net, []):
                if instance == "PIN":
                    return None if inverted else pin
            driver = drivers.get(net)
            master = design["components"].get(driver[0], {}).get("master", "") if driver else ""
            if not repeater(master):
                return None
            inverted = inverted != bool(INVERTERS.match(master))
            net = instance_nets.get(driver[0], {}).get("A")
        return None

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in design["components"].items() if re.match(r"^(DFF|SDFL)", c["master"])]
    report.add("scan flops", not plain and bool(scan_flops),
               f"{len(scan_flops)} SDFH flops, {len(plain)} flops without scan" + (f", first {plain[0]}" if plain else ""))

    bad_enable = [f for f in scan_flops if backward_to_port(instance_nets.get(f, {}).get("SE")) != "scan_en"]
    report.add("scan enable", not bad_enable and bool(scan_flops),
               f"{len(scan_flops) - len(bad_enable)} of {len(scan_flops)} SE pins reach scan_en" +
               (f", first miss {bad_enable[0]}" if bad_enable else ""))

    tied_gates = []
    for name, component in design["components"].items():
        if not component["master"].startswith("ICG"):
            continue
        net = instance_nets.get(name, {}).get("SE")
        driver = drivers.get(net)
        if backward_to_port(net) == "scan_en":
            continue
        if driver is None or design["components"].get(driver[0], {}).get("master", "").startswith("TIE"):
            tied_gates.append(name)
    gates = sum(1 for c in design["components"].values() if c["master"].startswith("ICG"))
    report.add("clock gate test enables", not tied_gates,
               f"{gates - len(tied_gates)} of {gates} clock gates have a driven test enable" +
               (f", first tied or open {tied_gates[0]}" if tied_gates else ""))

    port_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin.replace("\\", "")] = net
    on_chain = set()
    pattern = settings["PART_SYNC_FIRST_STAGE"]
    sync_first = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\[\[\]", r"\[").replace(r"\[\]\]", r"\]") + "$")
    for index in (0, 1):
        problems = []
        start = port_nets.get(f"scan_in[{index}]")
        length = 0
        last = None
        net = start
        while net is not None and length <= len(scan_flops):
            reached = forward(net)
            flops = [instance for instance, pin, inverted in reached if instance != "PIN"]
            ports = [pin.replace("\\", "") for instance, pin, inverted in reached if instance == "PIN"]
            if any(inverted for instance, pin, inverted in reached
                   if instance != "PIN" or pin.replace("\\", "") == f"scan_out[{index}]"):
                problems.append(f"after {length} flops the chain passes an odd number of inverters")
                break
            if f"scan_out[{index}]" in ports and not flops:
                break
            if len(flops) != 1:
                problems.append(f"after {length} flops the chain reaches {len(flops)} SI pins")
                break
            flop = flops[0]
            if flop in on_chain:
                problems.append(f"{flop} is reached twice")
                break
            on_chain.add(flop)
            length += 1
            last = flop
            net = instance_nets.get(flop, {}).get("QN")
        if start is None:
            problems.append(f"scan_in[{index}] is not connected")
        if last and sync_first.match(last.replace("\\", "")):
            problems.append(f"ends on the synchronizer stage {last}")
        report.add(f"scan chain {index}", not problems and length > 0,
                   f"{length} flops from scan_in[{index}] to scan_out[{index}]" + (f"; {'; '.join(problems)}" if problems else ""))
    missing = scan_flops - on_chain
    report.add("scan coverage", not missing and bool(scan_flops),
               f"{len(on_chain)} of {len(scan_flops)} scan flops are on a chain" + (f", first missing {sorted(missing)[0]}" if missing else ""))

    # routing layers of the flow
    layers_ok = settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == "M6"
    report.add("routing layers", layers_ok,
               f"the flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, M2 to M6 wanted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of rast_part")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "part", "config.mk"))
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--lane-lef", default=os.path.join(os.path.dirname(__file__), "..", "views", "ser_lane.lef"))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        macros = read_lef(DEFAULT_LEFS + args.lef)
        design = read_def(args.def_file)
        lane = read_lane_lef(args.lane_lef)
        check(design, macros, settings, report, args.stage, lane)
    except (CheckError, KeyError, ValueError, IndexError, TypeError) as error:
        report.add("floorplan check", False, f"could not run: {error}")
    failed = sum(1 for _, passed, _ in report.results if not passed)
    print(f"{len(report.results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
