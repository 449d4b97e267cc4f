#!/usr/bin/env python3
# Swap a gate near a top output

import re
import sys
from collections import deque

if len(sys.argv) < 4:
    sys.exit("usage: equiv_swap_gate.py LIBERTY NETLIST COPY [SKIPPED_PORT...]")
liberty, source, target, skipped = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
duals = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2"}
prefix = "sky130_fd_sc_hd__"


# Return the body of the group that opens at text[start]
def group(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    sys.exit(f"unbalanced group in {liberty}")


# Read the output pins of each library cell and tell the storage cells apart
library = open(liberty).read()
outputs, storage = {}, set()
for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", library):
    name, body = match.group(1), group(library, match.end() - 1)
    outputs[name] = set()
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        if re.search(r"\bdirection\s*:\s*\"?output\b", group(body, pin.end() - 1)):
            outputs[name].add(pin.group(1))
    if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
        storage.add(name)
if not outputs:
    sys.exit(f"no cells in {liberty}")

# Split the top module into ports and instances
text = open(source).read()
header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"no module in {source}")
statements = text.split(";")
inputs, ports = set(), []
for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
    bits = [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)] if msb else [name]
    if direction == "input":
        inputs.update(bits)
    elif name not in skipped:
        ports.extend(bits)
instances, driver = {}, {}
for index, statement in enumerate(statements):
    cell = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not cell or cell.group(1) not in outputs:
        continue
    kind, name, body = cell.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", body)}
    instances[name] = (kind, pins, index)
    for pin in outputs[kind]:
        if pins.get(pin):
            driver[pins[pin]] = name

# Walk each compared output back to registers, macros and inputs
candidates = []
for port in ports:
    levels, starts, queue = {}, set(), deque([(port, 0)])
    while queue:
        net, level = queue.popleft()
        name = driver.get(net)
        if name is None:
            starts.add(("inputs" if net in inputs else "macro pins or constants", net))
            continue
        kind, pins, index = instances[name]
        if kind in storage:
            starts.add(("registers", name))
            continue
        if name in levels:
            continue
        levels[name] = level
        queue.extend((net, level + 1) for pin, net in pins.items() if pin not in outputs[kind] and net)
    for name, level in levels.items():
        kind, pins, index = instances[name]
        cell = re.fullmatch(prefix + r"(\w+?)_(\d+)", kind)
        if cell and cell.group(1) in duals and f"{prefix}{duals[cell.group(1)]}_{cell.group(2)}" in outputs:
            candidates.append((level, ports.index(port), name, port, len(levels), starts))
if not candidates:
    sys.exit(f"no two-input AND, OR, NAND or NOR in the fan-in of an output of {source}")

# Take the gate nearest an output, the first declared output on a tie
level, order, name, port, size, starts = min(candidates)
kind, pins, index = instances[name]
function, drive = re.fullmatch(prefix + r"(\w+?)_(\d+)", kind).groups()
dual = f"{prefix}{duals[function]}_{drive}"
statements[index] = statements[index].replace(kind, dual, 1)
open(target, "w").write(";".join(statements))
kinds = sorted({what for what, net in starts})
sources = ", ".join(f"{sum(what == kind for what, net in starts)} {kind}" for kind in kinds)
print(f"changed {name} from {function}_{drive} into {duals[function]}_{drive}, at depth {level} in the fan-in of output {port}")
print(f"chosen as the two-input gate nearest a compared output, so a state where its inputs differ shows at "
      f"{port} in the same cycle; that fan-in holds {size} cells and starts at {sources}")
