#!/usr/bin/env python3
"""Turn a synthesized gate-level patch into a Tcl list for an ECO script.

Each line of the output is one cell: its name, its master and its pins with
the net of each. A net that is a port bit of the patch keeps the port's name
(paddr[3]); every other net gets the prefix eco_. The script fails on any
statement that it does not read (an assign, a constant or a bus slice on a
pin), so that nothing of the patch is left out unseen.

usage: patch_cells.py PATCH.v > cells.tcl
"""
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//.*", "", text)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    ports = set()
    cells = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            ports.add(statement.split()[-1])
            continue
        if keyword == "wire":
            continue
        match = re.fullmatch(r"(\w+) (\\\S+|\w+) \((.*)\)", statement)
        if not match:
            sys.exit(f"patch_cells: statement not read: {statement[:80]}")
        master, name, pins = match.groups()
        connections = []
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", pins):
            net = pin.group(2).strip()
            if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
                sys.exit(f"patch_cells: pin {name}/{pin.group(1)} has '{net}'")
            base = net.split("[")[0]
            connections.append((pin.group(1), net if base in ports else "eco_" + net.strip("_")))
        cells.append((name.lstrip("\\"), master, connections))
    print(f"# Written by eco/patch_cells.py from {sys.argv[1].split('/')[-1]}: {len(cells)} cells")
    print("set patch_cells {")
    for name, master, connections in cells:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections)
        print(f"    {{{{{name}}} {master} {{{pins}}}}}")
    print("}")


if __name__ == "__main__":
    main()
