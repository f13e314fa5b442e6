#!/usr/bin/env python3
"""Trace every scan chain of a netlist and write a bench that flushes each one."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUFFER_CELL = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(L|SL|R)$")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def plain(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else "\\" + name
    return token


def const_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["const" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_past(self, closing):
        while self.take() != closing:
            pass

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.parse_module()
                modules[module.name] = module
        return modules

    def parse_module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.parse_header(module)
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.parse_declaration(module, token)
            elif token == "assign":
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("specify", "function", "task", "always", "initial", "generate", "primitive"):
                raise NetlistError(f"{self.path}: module {module.name} is not a structural netlist ({token})")
            else:
                self.parse_instance(module, plain(token))

    def skip_balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            token = self.take()
            depth += token == opening
            depth -= token == closing

    def parse_header(self, module):
        self.take("(")
        direction = None
        span = None
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token in DIRECTIONS:
                direction = token
                span = None
                continue
            if token in ("wire", "logic", "reg", "signed"):
                continue
            if token == "[":
                self.position -= 1
                span = self.parse_range()
                continue
            name = plain(token)
            module.port_order.append(name)
            if direction:
                module.directions[name] = direction
                if span:
                    module.ranges[name] = span
        self.take(")")

    def parse_declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.parse_range()
        while True:
            name = plain(self.take())
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if span:
                module.ranges[name] = span
            if self.peek() == "=":
                raise NetlistError(f"{self.path}: initialised declaration of {name} in {module.name}")
            if self.take() == ";":
                return

    def parse_expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression(module)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected '{separator}' in a concatenation in {module.name}")
        if "'" in token:
            return const_bits(token)
        name = plain(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.port_bits(name)

    def parse_instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{self.path}: instance {name} of {cell} has positional connections")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.parse_expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class CellModels:
    """Pin directions of the cell and macro models, read from their sources."""

    def __init__(self, paths):
        self.pins = {}
        self.sources = {}
        header = re.compile(r"\bmodule\s+(\\?\S+?)\s*(?:#\s*\(.*?\)\s*)?(\(.*?\))?\s*;(.*?)\bendmodule", re.S)
        declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)(?=[;)]|\b(?:input|output|inout)\b)", re.S)
        for path in paths:
            text = strip_comments(Path(path).read_text())
            for match in header.finditer(text):
                name = plain(match.group(1))
                pins = {}
                for part in (match.group(2) or "", match.group(3)):
                    for found in declaration.finditer(part):
                        direction = found.group(1)
                        width = 1
                        if found.group(2):
                            width = abs(int(found.group(3)) - int(found.group(4))) + 1
                        for port in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", found.group(5)):
                            if port in ("wire", "logic", "reg", "signed"):
                                continue
                            pins[port] = (direction, width)
                order = []
                if match.group(2):
                    order = [port for port in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", match.group(2)) if port in pins]
                self.pins[name] = (pins, order)
                self.sources[name] = path

    def has(self, cell):
        return cell in self.pins

    def outputs(self, cell):
        pins, _ = self.pins[cell]
        return {pin for pin, (direction, _) in pins.items() if direction == "output"}


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const"):
                first, second = second, first
            self.parent[first] = second


class Design:
    """The netlist flattened into leaf cells on nets."""

    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.nets = UnionFind()
        self.leaves = []
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.top = modules[top]
        self.elaborate(self.top, "", {})

    def elaborate(self, module, prefix, binding):
        def key(local):
            if local.startswith("const"):
                return local
            return binding.get(local, prefix + local)

        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for target, source in zip(left, right):
                self.nets.union(key(target), key(source))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    port_bits = child.port_bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for port_bit, bit in zip(port_bits, bits):
                        child_binding[port_bit] = key(bit)
                self.elaborate(child, path + "/", child_binding)
                continue
            leaf = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    leaf[pin] = key(bits[0])
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        leaf[f"{pin}[{width - 1 - offset}]"] = key(bit)
            self.leaves.append((path, cell, leaf))

    def index(self):
        self.loads = {}
        self.drivers = {}
        for number, (path, cell, pins) in enumerate(self.leaves):
            model = base_cell(cell)
            outputs = self.models.outputs(model) if self.models.has(model) else set()
            for pin, net in pins.items():
                root = self.nets.find(net)
                if pin.split("[")[0] in outputs:
                    self.drivers[root] = (number, pin)
                else:
                    self.loads.setdefault(root, []).append((number, pin))
        self.port_of = {}
        for port in self.top.port_order:
            for bit in self.top.port_bits(port):
                self.port_of.setdefault(self.nets.find(bit), []).append((self.top.directions.get(port), bit))

    def pin_net(self, number, pin):
        net = self.leaves[number][2].get(pin)
        return None if net is None else self.nets.find(net)


def base_cell(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) + "R" if match else cell


def scan_output(models, cell):
    pins, _ = models.pins[base_cell(cell)]
    if "SI" not in pins or "SE" not in pins:
        return None
    for pin in ("QN", "Q"):
        if pin in pins and pins[pin][0] == "output":
            return pin
    return None


def clock_root(design, net):
    inverted = 0
    for _ in range(256):
        for direction, bit in design.port_of.get(net, []):
            if direction == "input":
                return bit, inverted
        driver = design.drivers.get(net)
        if driver is None:
            return None, inverted
        number, _ = driver
        cell = design.leaves[number][1]
        if cell.startswith("ICG"):
            net = design.pin_net(number, "CLK")
        elif BUFFER_CELL.match(cell):
            net = design.pin_net(number, "A")
        elif INVERTER_CELL.match(cell):
            net = design.pin_net(number, "A")
            inverted ^= 1
        else:
            return f"{cell} {design.leaves[number][0]}", inverted
        if net is None:
            return None, inverted
    return None, inverted


def next_links(design, net, scan_cells, ends):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for direction, bit in design.port_of.get(current, []):
            if direction == "output" and bit in ends:
                found.append(("port", bit, parity))
        for number, pin in design.loads.get(current, []):
            cell = design.leaves[number][1]
            if pin == "SI" and number in scan_cells:
                found.append(("flop", number, parity))
            elif pin == "A" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                output = design.pin_net(number, "Y")
                if output is not None:
                    pending.append((output, parity ^ bool(INVERTER_CELL.match(cell))))
    return found


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def trace_chains(design, scan_in, scan_out):
    scan_cells = {}
    for number, (path, cell, pins) in enumerate(design.leaves):
        if design.models.has(base_cell(cell)):
            output = scan_output(design.models, cell)
            if output:
                scan_cells[number] = output

    if scan_in not in design.top.directions or scan_out not in design.top.directions:
        raise NetlistError(f"{design.top.name} has no {scan_in} or no {scan_out} port")
    inputs = sorted(design.top.port_bits(scan_in), key=bit_index)
    outputs = sorted(design.top.port_bits(scan_out), key=bit_index)
    if len(inputs) != len(outputs):
        raise NetlistError(f"{scan_in} has {len(inputs)} bits and {scan_out} {len(outputs)}")
    ends = set(outputs)

    chains = []
    problems = []
    on_chain = {}
    for index, (start, end) in enumerate(zip(inputs, outputs)):
        net = design.nets.find(start)
        parity = 0
        flops = []
        while True:
            links = next_links(design, net, scan_cells, ends)
            if len(links) != 1:
                after = design.leaves[flops[-1]][0] if flops else start
                if not links:
                    problems.append(f"chain {index}: {after} reaches no scan input and no {scan_out} bit")
                else:
                    names = [design.leaves[link[1]][0] if link[0] == "flop" else link[1] for link in links[:4]]
                    problems.append(f"chain {index}: {after} fans out to {len(links)} chain links ({', '.join(names)})")
                break
            kind, target, link_parity = links[0]
            parity ^= link_parity
            if kind == "port":
                if target != end:
                    problems.append(f"chain {index}: ends on {target}, not on {end}")
                break
            if target in on_chain:
                problems.append(f"chain {index}: {design.leaves[target][0]} is already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            if scan_cells[target] == "QN":
                parity ^= 1
            net = design.pin_net(target, scan_cells[target])
            if net is None:
                problems.append(f"chain {index}: {design.leaves[target][0]} has no output net")
                break

        roots = {}
        for number in flops:
            clock_net = design.pin_net(number, "CLK")
            root = clock_root(design, clock_net) if clock_net else (None, 0)
            roots.setdefault(root, []).append(number)
        if len(roots) > 1:
            summary = ", ".join(f"{root[0]}{' inverted' if root[1] else ''} ({len(members)})" for root, members in roots.items())
            problems.append(f"chain {index}: flops on more than one clock: {summary}")
        root = next(iter(roots), (None, 0))
        if flops and (root[0] is None or root[0] not in design.top.directions and root[0].split("[")[0] not in design.top.directions):
            problems.append(f"chain {index}: clock of {design.leaves[flops[0]][0]} traces to no input port ({root[0]})")
        if root[1]:
            problems.append(f"chain {index}: clocked on the falling edge of {root[0]}, which the bench does not drive")
        chains.append({"index": index, "in": start, "out": end, "flops": flops,
                       "inverted": parity, "clock": root[0]})

    unscanned = []
    for number, (path, cell, pins) in enumerate(design.leaves):
        model = base_cell(cell)
        if number not in scan_cells and "CLK" in pins and design.models.has(model) \
                and not cell.startswith("ICG") and design.models.outputs(model) & {"Q", "QN"}:
            unscanned.append(path)

    missed = [number for number in scan_cells if number not in on_chain]
    if missed:
        names = ", ".join(design.leaves[number][0] for number in missed[:5])
        problems.append(f"{len(missed)} scan flops are on no chain, such as {names}")
    return chains, problems, len(scan_cells), unscanned


def flavour_models(design, models, black_boxes):
    """Models for the cell flavours that the kit ships no model for, and empty black boxes."""
    used = {cell for _, cell, _ in design.leaves}
    lines = ["// Generated by scripts/scan_shift_sim.py: flavours mapped onto the kit's RVT models", "`timescale 1ns/10ps", ""]
    missing = []
    for cell in sorted(used):
        if models.has(cell) or cell in design.modules:
            continue
        if cell in black_boxes:
            widths = {}
            for _, other, pins in design.leaves:
                if other == cell:
                    for pin in pins:
                        name = pin.split("[")[0]
                        widths[name] = max(widths.get(name, 1), bit_index(pin) + 1)
            lines.append(f"module {cell} ({', '.join(sorted(widths))});")
            lines += [f"    input [{widths[name] - 1}:0] {name};" for name in sorted(widths)]
            lines += ["endmodule", ""]
            continue
        twin = base_cell(cell)
        if twin == cell or not models.has(twin):
            missing.append(cell)
            continue
        pins, order = models.pins[twin]
        if not order:
            lines += [f"module {cell};", "endmodule", ""]
            continue
        lines.append(f"module {cell} ({', '.join(order)});")
        for pin in order:
            lines.append(f"    {pins[pin][0]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in order)
        lines += [f"    {twin} flavour ({connections});", "endmodule", ""]
    return "\n".join(lines), missing


def write_bench(design, chains, holds, period, path):
    top = design.top
    clocks = sorted({chain["clock"] for chain in chains if chain["flops"]})
    cycles = 2 * max(len(chain["flops"]) for chain in chains) + 8
    count = len(chains)

    lines = [
        "// Generated by scripts/scan_shift_sim.py from the netlist's own chains",
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"    localparam int CHAINS = {count};",
        f"    localparam int CYCLES = {cycles};",
        f"    localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain['flops'])) for chain in chains)}}};",
        f"    localparam bit INVERT [CHAINS] = '{{{', '.join(str(chain['inverted']) for chain in chains)}}};",
        "",
        "    logic clock = 1'b0;",
        f"    logic [{count - 1}:0] scan_in_bits = '0;",
        f"    wire [{count - 1}:0] scan_out_bits;",
        "    logic [31:0] stream [CHAINS];",
        "    bit history [CHAINS][CYCLES];",
        "    int mismatches [CHAINS];",
        "    int compared [CHAINS];",
        "    int failed;",
        "",
        f"    always #{period / 2:g} clock = ~clock;",
        "",
    ]

    connections = []
    for port in top.port_order:
        direction = top.directions.get(port)
        bits = top.port_bits(port)
        width = len(bits)
        if direction == "output":
            if port == chains[0]["out"].split("[")[0]:
                connections.append(f".{port}(scan_out_bits)")
            else:
                lines.append(f"    wire [{width - 1}:0] out_{port};")
                connections.append(f".{port}(out_{port})")
            continue
        if port == chains[0]["in"].split("[")[0]:
            connections.append(f".{port}(scan_in_bits)")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in holds:
            connections.append(f".{port}({width}'d{holds[port]})")
        else:
            connections.append(f".{port}({width}'d0)")
    lines += ["", f"    {top.name} dut (", "        " + ",\n        ".join(connections), "    );", ""]

    lines += [
        "    initial begin",
        "        for (int k = 0; k < CHAINS; k++) begin",
        "            stream[k] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (k + 1));",
        "            mismatches[k] = 0;",
        "            compared[k] = 0;",
        "        end",
        "",
        "        for (int t = 0; t < CYCLES; t++) begin",
        "            for (int k = 0; k < CHAINS; k++) begin",
        "                history[k][t] = stream[k][0];",
        "                scan_in_bits[k] = stream[k][0];",
        "                stream[k] = {1'b0, stream[k][31:1]} ^ (stream[k][0] ? 32'h8020_0003 : 32'h0);",
        "            end",
        "            @(posedge clock);",
        "            @(negedge clock);",
        "",
        "            // After edge t the chain's last flop holds input bit t - LENGTH + 1",
        "            for (int k = 0; k < CHAINS; k++) begin",
        "                if (t >= LENGTH[k] - 1) begin",
        "                    compared[k]++;",
        "                    if (scan_out_bits[k] !== (history[k][t - LENGTH[k] + 1] ^ INVERT[k])) begin",
        "                        mismatches[k]++;",
        "                        if (mismatches[k] <= 3)",
        "                            $display(\"chain %0d: edge %0d gave %b, expected %b\", k, t, scan_out_bits[k],",
        "                                     history[k][t - LENGTH[k] + 1] ^ INVERT[k]);",
        "                    end",
        "                end",
        "            end",
        "        end",
        "",
        "        failed = 0;",
        "        for (int k = 0; k < CHAINS; k++) begin",
        "            $display(\"chain %0d: length %0d, inverted %0d, %0d bits compared, %0d mismatches\",",
        "                     k, LENGTH[k], INVERT[k], compared[k], mismatches[k]);",
        "            if (mismatches[k] != 0 || compared[k] < LENGTH[k]) failed++;",
        "        end",
        "        if (failed != 0) begin",
        "            $display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed, CHAINS);",
        "            $error(\"scan shift failed\");",
        "        end else begin",
        "            $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);",
        "        end",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True, help="structural netlist (repeat for blocks)")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model sources")
    parser.add_argument("--out", required=True, help="folder for the bench, its file list and the chain report")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--black-box", action="append", default=[], help="macro left empty, its outputs undriven")
    parser.add_argument("--flavours-only", action="store_true", help="write only the flavour models, for other netlist runs")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period (ns)")
    args = parser.parse_args()

    holds = {"scan_en": 1, "test_mode": 1}
    for item in args.hold:
        name, _, value = item.partition("=")
        holds[name] = int(value, 0)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.txt", "flavours.v", "scan_shift_tb.sv", "files.f"):
        (out / stale).unlink(missing_ok=True)
    try:
        models = CellModels(args.models)
        modules = {}
        for path in args.netlist:
            modules.update(Parser(Path(path).read_text(), path).parse_modules())
        design = Design(modules, models, args.top)
        for port in holds:
            if port not in design.top.directions:
                raise NetlistError(f"{args.top} has no port {port} to hold")
        flavours, missing = flavour_models(design, models, set(args.black_box))
        if args.flavours_only:
            if missing:
                raise NetlistError(f"no model for {len(missing)} cells, such as {', '.join(missing[:5])}")
            (out / "flavours.v").write_text(flavours)
            print(f"flavour models written to {out / 'flavours.v'}")
            return 0
        design.index()
        chains, problems, scan_count, unscanned = trace_chains(design, args.scan_in, args.scan_out)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_shift_sim: {error}", file=sys.stderr)
        return 2

    report = [f"{args.top}: {len(design.leaves)} cells, {scan_count} scan flops, {len(chains)} chains"]
    if unscanned:
        report.append(f"{len(unscanned)} flops or latches without scan: {', '.join(unscanned[:8])}")
    for chain in chains:
        flops = chain["flops"]
        ends = f"{design.leaves[flops[0]][0]} .. {design.leaves[flops[-1]][0]}" if flops else "empty"
        report.append(f"chain {chain['index']}: {chain['in']} -> {chain['out']}, {len(flops)} flops, "
                      f"inverted {chain['inverted']}, clock {chain['clock']}, {ends}")
    if missing:
        problems.append(f"no model for {len(missing)} cells, such as {', '.join(missing[:5])}")
    report += [f"problem: {problem}" for problem in problems]
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        print(f"SCAN TRACE FAIL: {len(problems)} problems")
        return 1

    (out / "flavours.v").write_text(flavours)
    cycles = write_bench(design, chains, holds, args.period, out / "scan_shift_tb.sv")
    files = [f"-v {Path(path).resolve()}" for path in args.models]
    files += [str((out / "flavours.v").resolve())]
    files += [str(Path(path).resolve()) for path in args.netlist]
    files += [str((out / "scan_shift_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"SCAN TRACE PASS: bench of {cycles} shift cycles in {out / 'scan_shift_tb.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
