#!/usr/bin/env python3
# Pin table from a routed DEF

import argparse
import re
import sys

# Interfaces in table order
INTERFACES = [
    ("core clock", "``clk``", r"clk$"),
    ("register clock", "``axi_clk``", r"axi_clk$"),
    ("core reset", "``rst_n``", r"rst_n$"),
    ("register reset", "``axi_rst_n``", r"axi_rst_n$"),
    ("cell stream", "``cell_*``", r"cell_"),
    ("prior stream", "``prior_*``", r"prior_"),
    ("equalized stream", "``eq_*``", r"eq_"),
    ("AXI4-Lite slave", "``s_axi_*``", r"s_axi_"),
    ("interrupt", "``irq``", r"irq$"),
    ("scan", "``scan_*``, ``test_mode``", r"(scan_|test_mode$)"),
    ("power", "``VPWR``", r"VPWR$"),
    ("ground", "``VGND``", r"VGND$"),
]

BEGIN = ".. begin generated pin table"
END = ".. end generated pin table"


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def microns(text, units):
    return int(text) / units


def read_def(path):
    units = None
    die = None
    rows = []
    pins = []
    in_pins = False
    entry = ""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            line = line.strip()
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = re.findall(r"-?\d+", line)
                    die = [microns(value, units) for value in numbers[:4]]
                elif line.startswith("ROW "):
                    rows.append(line)
                elif re.match(r"PINS \d+ ;", line):
                    in_pins = True
                    expected = int(line.split()[1])
                continue
            if line == "END PINS":
                break
            entry += " " + line
            if line.endswith(";"):
                pins.append(parse_pin(entry, units))
                entry = ""
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not in_pins:
        fail(f"{path} has no PINS section")
    if len(pins) != expected:
        fail(f"{path} lists {expected} pins but {len(pins)} were read")
    return units, die, core_from_rows(rows, units), pins


def parse_pin(entry, units):
    name = re.match(r"\s*- (\S+)", entry)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not name or not placed:
        fail(f"cannot read the pin entry: {entry.strip()[:120]}")
    if placed.group(3) != "N":
        fail(f"pin {name.group(1)} is turned {placed.group(3)}, which this table does not handle")
    x0 = microns(placed.group(1), units)
    y0 = microns(placed.group(2), units)
    shapes = []
    for layer, left, bottom, right, top in re.findall(
            r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        shapes.append((layer, x0 + microns(left, units), y0 + microns(bottom, units),
                       x0 + microns(right, units), y0 + microns(top, units)))
    if not shapes:
        fail(f"pin {name.group(1)} has no shape")
    return name.group(1), "USE POWER" in entry or "USE GROUND" in entry, shapes


def core_from_rows(rows, units):
    boxes = []
    for row in rows:
        fields = row.split()
        x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
        boxes.append((x, y, x + count * step))
    if not boxes:
        fail("the DEF has no rows, so the core cannot be found")
    heights = sorted({int(row.split()[4]) for row in rows})
    if len(heights) < 2:
        fail("the DEF has rows at one height only, so the row height cannot be found")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    return [microns(min(box[0] for box in boxes), units), microns(min(box[1] for box in boxes), units),
            microns(max(box[2] for box in boxes), units),
            microns(max(box[1] for box in boxes) + row_height, units)]


def edge_of(shape, die):
    _, left, bottom, right, top = shape
    edges = []
    if abs(left - die[0]) < 1e-6:
        edges.append("west")
    if abs(right - die[2]) < 1e-6:
        edges.append("east")
    if abs(bottom - die[1]) < 1e-6:
        edges.append("south")
    if abs(top - die[3]) < 1e-6:
        edges.append("north")
    return edges


def number(value):
    return f"{value:,.2f}"


def interface_of(name):
    for index, (_, _, pattern) in enumerate(INTERFACES):
        if re.match(pattern, name):
            return index
    fail(f"pin {name} belongs to no interface of the table")


# Group the pins by interface, edge and layer
def group_pins(pins, die):
    groups = {}
    for name, supply, shapes in pins:
        index = interface_of(name)
        if supply:
            # Straps run the width of the die, and only they touch both side edges.
            straps = [shape for shape in shapes if {"west", "east"} <= set(edge_of(shape, die))]
            if not straps:
                fail(f"supply pin {name} has no strap across the die")
            for shape in straps:
                key = (index, "west and east", shape[0], f"{shape[4] - shape[2]:.3f} wide")
                groups.setdefault(key, []).append((shape[2] + shape[4]) / 2)
            continue
        if len(shapes) != 1:
            fail(f"signal pin {name} has {len(shapes)} shapes, one was expected")
        shape = shapes[0]
        edges = edge_of(shape, die)
        if len(edges) != 1:
            fail(f"pin {name} does not lie on exactly one edge of the die")
        along_x = edges[0] in ("north", "south")
        position = (shape[1] + shape[3]) / 2 if along_x else (shape[2] + shape[4]) / 2
        size = f"{shape[3] - shape[1]:.3f} x {shape[4] - shape[2]:.3f}"
        groups.setdefault((index, edges[0], shape[0], size), []).append(position)
    return groups


# Write the outline and pin tables
def write_tables(path, run, die, core, groups):
    source = f"{run}, " if run else ""
    lines = [
        BEGIN,
        "",
        f".. list-table:: Outline ({source}generated from ``{path}``)",
        "   :header-rows: 1",
        "",
        "   * - area",
        "     - x (um)",
        "     - y (um)",
        "     - size (um)",
        "   * - die",
        f"     - {number(die[0])} to {number(die[2])}",
        f"     - {number(die[1])} to {number(die[3])}",
        f"     - {number(die[2] - die[0])} x {number(die[3] - die[1])}",
        "   * - core (rows)",
        f"     - {number(core[0])} to {number(core[2])}",
        f"     - {number(core[1])} to {number(core[3])}",
        f"     - {number(core[2] - core[0])} x {number(core[3] - core[1])}",
        "",
        f".. list-table:: Pins ({source}generated from ``{path}``)",
        "   :header-rows: 1",
        "",
        "   * - interface",
        "     - ports",
        "     - pins",
        "     - edge",
        "     - layer",
        "     - pin size (um)",
        "     - positions (um)",
    ]
    for key in sorted(groups, key=lambda key: (key[0], key[1], key[2])):
        index, edge, layer, size = key
        positions = sorted(groups[key])
        axis = "y" if edge in ("west", "east", "west and east") else "x"
        if len(positions) == 1:
            span = f"{axis} = {number(positions[0])}"
        else:
            span = f"{axis} = {number(positions[0])} to {number(positions[-1])}"
        interface, ports, _ = INTERFACES[index]
        count = f"{len(positions)} straps" if edge == "west and east" else str(len(positions))
        lines += [
            f"   * - {interface}",
            f"     - {ports}",
            f"     - {count}",
            f"     - {edge}",
            f"     - {layer}",
            f"     - {size}",
            f"     - {span}",
        ]
    lines += ["", END]
    return "\n".join(lines) + "\n"


# Replace the block between the markers of a document
def update(document, tables):
    try:
        text = open(document).read()
    except OSError as error:
        fail(f"cannot read {document}: {error.strerror}")
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        fail(f"{document} has no block between '{BEGIN}' and '{END}'")
    stop += len(END) + 1
    with open(document, "w") as handle:
        handle.write(text[:start] + tables + text[stop:])


def main():
    parser = argparse.ArgumentParser(description="Write the outline and pin tables of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--run", default="", help="run name for the table captions, such as layout-15")
    parser.add_argument("--update", metavar="DOCUMENT", help="replace the generated block of this document")
    arguments = parser.parse_args()

    print(f"pin_table: reading {arguments.def_file}", file=sys.stderr)
    units, die, core, pins = read_def(arguments.def_file)
    groups = group_pins(pins, die)
    print(f"pin_table: {len(pins)} pins in {len(groups)} rows", file=sys.stderr)

    tables = write_tables(arguments.def_file, arguments.run, die, core, groups)
    if arguments.update:
        update(arguments.update, tables)
        print(f"pin_table: updated {arguments.update}", file=sys.stderr)
    else:
        sys.stdout.write(tables)


if __name__ == "__main__":
    main()
