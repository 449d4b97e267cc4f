#!/usr/bin/env python3
# Power split of a signed-off layout

import argparse
import bisect
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.1
REFERENCE_SLEW_NS = 0.1
REFERENCE_LOAD_PF = 0.005
PARTS = [
    "clock network", "SRAMs", "registers", "combinational logic",
    "repair cells", "hold buffers", "crossing delay cells", "fill, taps and diodes",
]
DONT_USE = re.compile(r"__(lpflow_|probe)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def cell_class(name):
    leaf = name.rsplit("/", 1)[-1]
    if leaf.startswith("crossing_hold"):
        return "crossing delay cells"
    if leaf.startswith("hold"):
        return "hold buffers"
    if re.match(r"(rebuffer|remap|load_slew|max_cap|macro_feed)", leaf):
        return "repair cells"
    return None


# Read the Liberty groups that the split needs
def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = table = None
    pending = ""
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            line = pending + line.strip()
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            pending = ""
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind = group.group(1)
                name = group.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells[name] = {"pins": {}, "sequential": False, "gate": False, "area": 0.0}
                elif kind in ("ff", "latch") and cell is not None:
                    cell["sequential"] = True
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = cell["pins"][name] = {"direction": None, "clock": False, "power": []}
                elif kind == "internal_power" and pin is not None:
                    pin["power"].append({})
                elif kind in ("rise_power", "fall_power") and pin is not None and pin["power"]:
                    table = pin["power"][-1][kind] = {}
                continue
            if line.startswith("}"):
                if not stack:
                    fail(f"cannot parse line {number} of {path}: unmatched brace")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind == "pin" and len(stack) == 2:
                    pin = None
                elif kind in ("rise_power", "fall_power"):
                    table = None
                continue
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                value = value.strip('"')
                if key == "area" and len(stack) == 2:
                    cell["area"] = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif pin is not None and key == "direction":
                    pin["direction"] = value
                elif pin is not None and key == "clock":
                    pin["clock"] = value == "true"
                continue
            values = re.match(r'(index_1|index_2|values)\s*\((.*)\)\s*;', line)
            if values and table is not None:
                numbers = [float(item) for item in re.findall(r"[-+0-9.eE]+", values.group(2))]
                table[values.group(1)] = numbers
    if stack:
        fail(f"{path} ends inside a {stack[-1]} group")
    return cells


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    weight = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, weight


# Energy of one event of a table at the reference slew and load
def table_energy(table):
    values = table.get("values")
    if not values:
        return 0.0
    first = table.get("index_1", [REFERENCE_SLEW_NS])
    second = table.get("index_2")
    if not second:
        low, high, weight = interpolate(first, REFERENCE_SLEW_NS)
        return values[low] * (1 - weight) + values[high] * weight
    columns = len(second)
    low, high, weight = interpolate(first, REFERENCE_SLEW_NS)
    left, right, across = interpolate(second, REFERENCE_LOAD_PF)

    def at(row, column):
        return values[row * columns + column]

    return ((at(low, left) * (1 - across) + at(low, right) * across) * (1 - weight)
            + (at(high, left) * (1 - across) + at(high, right) * across) * weight)


# Internal energy of a cell, each pin's groups averaged
def cell_energy(cell):
    total = 0.0
    for pin in cell["pins"].values():
        groups = [group for group in pin["power"] if group]
        if groups:
            total += sum((table_energy(group.get("rise_power", {})) + table_energy(group.get("fall_power", {}))) / 2
                         for group in groups) / len(groups)
    return total


# Read the instances and their connections from a flat netlist
def read_netlist(path):
    header = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(?:\\(\S+)|([^\s(]+))\s*\((.*)$")
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    masters, pins = {}, {}
    ports = {}
    current = None
    text = ""
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if current is None:
                declaration = re.match(r"^\s+(input|output|inout)\s+(?:\[[^]]+\]\s*)?(\S+?)\s*;", line)
                if declaration:
                    ports[declaration.group(2).lstrip("\\")] = declaration.group(1)
                    continue
                found = header.match(line)
                if not found or found.group(1) in ("wire", "assign", "reg", "supply0", "supply1"):
                    continue
                master, escaped, plain, rest = found.groups()
                current = (escaped or plain)
                masters[current] = master
                text = rest
            else:
                text += line
            if text.rstrip().endswith(");"):
                pins[current] = {name: net.strip().lstrip("\\") for name, net in connection.findall(text)}
                current = None
            elif len(text) > 100000:
                fail(f"cannot parse the instance {current} near line {number} of {path}")
    if not masters:
        fail(f"no instance in {path}")
    return masters, pins, ports


# Follow the clocks from their ports to the register pins
def clock_network(masters, pins, library, clocks):
    loads = defaultdict(list)
    for inst, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((inst, pin))
    network = set()
    nets = list(clocks)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for inst, pin in loads[net]:
            cell = library.get(masters[inst])
            if cell is None or inst in network:
                continue
            direction = cell["pins"].get(pin, {}).get("direction")
            if direction != "input":
                continue
            if cell["gate"]:
                if not cell["pins"][pin]["clock"]:
                    continue
            elif cell["sequential"]:
                continue
            network.add(inst)
            for output, next_net in pins[inst].items():
                if cell["pins"].get(output, {}).get("direction") == "output" and next_net not in seen:
                    seen.add(next_net)
                    nets.append(next_net)
    return network


def macro_estimates(config):
    estimates = {}
    path = Path(config)
    while path:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            estimates.setdefault(master, float(value))
        include = data.get("include")
        path = Path(include) if include else None
    return estimates


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power into the parts of the layout")
    parser.add_argument("--signoff", required=True, help="sign-off folder with power/instances.tsv and report.json")
    parser.add_argument("--config", default="signoff/gibli_eq.toml", help="sign-off configuration, for macro_mw")
    parser.add_argument("--liberty", required=True, help="Liberty view of the cells at tt")
    parser.add_argument("--clocks", default="clk,axi_clk", help="clock ports")
    parser.add_argument("--out", help="table of the parts to write")
    args = parser.parse_args()
    signoff = Path(args.signoff)
    for path in (signoff / "power/instances.tsv", signoff / "report.json", signoff / "layout/final.v",
                 Path(args.liberty), Path(args.config)):
        if not path.exists():
            fail(f"{path} is missing")

    print(f"power split: reading {args.liberty}")
    library = read_liberty(args.liberty)
    print(f"power split: reading {signoff / 'layout/final.v'}")
    masters, pins, ports = read_netlist(signoff / "layout/final.v")
    clocks = [name for name in args.clocks.split(",") if name]
    for clock in clocks:
        if ports.get(clock) != "input":
            fail(f"the netlist has no input port {clock}")
    network = clock_network(masters, pins, library, clocks)
    figures = json.load(open(signoff / "report.json"))["figures"]
    estimates = macro_estimates(args.config)

    # Sort every powered instance into a part
    sums = {part: [0, 0.0, 0.0, 0.0] for part in PARTS}
    sized = {part: [0, 0.0, 0.0] for part in PARTS}
    clock_kinds = defaultdict(lambda: [0, 0.0])
    energies = {}
    macros = defaultdict(int)
    smallest = {}
    for name in library:
        family = re.match(r"(.+)_(\d+)$", name)
        if family and not DONT_USE.search(name):
            key = family.group(1)
            if key not in smallest or int(family.group(2)) < int(smallest[key].rsplit("_", 1)[1]):
                smallest[key] = name
    with open(signoff / "power/instances.tsv") as table:
        if table.readline().split("\t")[:2] != ["instance", "cell"]:
            fail("power/instances.tsv has no header of instance and cell")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:6])
            except (IndexError, ValueError):
                fail(f"cannot parse line {number} of power/instances.tsv: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"line {number} of power/instances.tsv does not add up: {line.strip()}")
            if re.search(r"__(fill|tapvpwrvgnd|decap|diode)_", master):
                part = "fill, taps and diodes"
            elif name not in masters:
                fail(f"{name} of power/instances.tsv is not in the netlist")
            elif master.startswith("sky130_sram"):
                part = "SRAMs"
                macros[master] += 1
            elif name in network:
                part = "clock network"
                kind = ("tree buffers" if name.startswith("clkbuf_") else
                        "clock gates" if library[master]["gate"] else "other clock cells")
                clock_kinds[kind][0] += 1
                clock_kinds[kind][1] += total
            elif library.get(master, {}).get("sequential"):
                part = "registers"
            else:
                part = cell_class(name) or "combinational logic"
            row = sums[part]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage

            # Estimate the internal power saved at the smallest drive
            family = re.match(r"(.+)_(\d+)$", master)
            low = smallest.get(family.group(1)) if family else None
            if low and low != master and master in library:
                for cell in (master, low):
                    if cell not in energies:
                        energies[cell] = cell_energy(library[cell])
                if energies[master] > 0:
                    ratio = min(energies[low] / energies[master], 1.0)
                    sized[part][0] += 1
                    sized[part][1] += internal
                    sized[part][2] += internal * (1 - ratio)

    # Add the SRAMs' estimated power
    estimated = 0.0
    for master, count in macros.items():
        estimated += estimates.get(master, 0.0) * count
    sums["SRAMs"][1] += estimated

    total = sum(row[1] + row[2] + row[3] for row in sums.values())
    reported = figures["power_mw"]
    print(f"Power at tt on the sustained workload, sign-off's {signoff / 'power/instances.tsv'}")
    print(f"{'part':24s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for part in PARTS:
        count, internal, switching, leakage = sums[part]
        whole = internal + switching + leakage
        print(f"{part:24s} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {whole:8.3f} {100 * whole / total:5.1f}%")
    print(f"{'all':24s} {sum(row[0] for row in sums.values()):6d} {'':9s} {'':9s} {'':8s} {total:8.3f}")
    print(f"The SRAMs carry {estimated:.3f} mW of estimates, macro_mw of the sign-off configuration for "
          f"{sum(macros.values())} macros, besides their Liberty power.")
    print(f"Sign-off's own groups: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
          f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f} mW")
    print("Clock network: " + ", ".join(f"{kind} {count} cells {power:.3f} mW"
                                        for kind, (count, power) in sorted(clock_kinds.items())))
    print()

    # State what a recovery could gain in each part
    # Taking a repair cell off saves its internal and leakage power. The
    # switching power of the net it drives stays with whatever drives that
    # net then, so it is not counted.
    print(f"Cells above the smallest drive of their function, with the internal power they would save there "
          f"(Liberty energy at {REFERENCE_SLEW_NS} ns and {REFERENCE_LOAD_PF} pF)")
    print(f"{'part':24s} {'cells':>6s} {'internal':>9s} {'saved':>8s} {'removed':>8s}")
    for part in PARTS:
        count, internal, saved = sized[part]
        removed = ""
        if part in ("repair cells", "hold buffers", "crossing delay cells"):
            removed = f"{sums[part][1] + sums[part][3]:8.3f}"
        print(f"{part:24s} {count:6d} {internal:9.3f} {saved:8.3f} {removed:>8s}")
    print("removed: the internal and leakage power of the part's cells, which taking them all off would save.")

    if args.out:
        with open(args.out, "w") as out:
            out.write("part\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tabove_smallest\tsaved_mw\n")
            for part in PARTS:
                count, internal, switching, leakage = sums[part]
                out.write(f"{part}\t{count}\t{internal:.4f}\t{switching:.4f}\t{leakage:.4f}\t"
                          f"{internal + switching + leakage:.4f}\t{sized[part][0]}\t{sized[part][2]:.4f}\n")

    if abs(total - reported) > TOLERANCE_MW:
        fail(f"the parts add up to {total:.3f} mW and report.json gives {reported:.3f} mW")
    print(f"PASS the parts add up to {total:.3f} mW, report.json gives {reported:.3f} mW")


if __name__ == "__main__":
    main()
