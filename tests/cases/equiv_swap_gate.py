#!/usr/bin/env python3
# Swap one gate of the canceller's denominator sum

import re
import sys

source, target = sys.argv[1:3]
net = r"\u_canceller/partial_den[10]"
duals = {"nand2": "nor2", "nor2": "nand2"}
statements = open(source).read().split(";")

# Find the first two-input NAND or NOR that reads the register
for index, statement in enumerate(statements):
    cell = re.match(r"\s*sky130_fd_sc_hd__(nand2|nor2)_(\d+)\s+(\S+)", statement)
    if not cell:
        continue
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement))
    if net in (pins.get("A"), pins.get("B")):
        break
else:
    sys.exit(f"no NAND or NOR reads {net} in {source}")

# Give it the dual function, with the same pins and drive
kind, drive, name = cell.groups()
statements[index] = statement.replace(f"sky130_fd_sc_hd__{kind}_{drive}", f"sky130_fd_sc_hd__{duals[kind]}_{drive}", 1)
open(target, "w").write(";".join(statements))
print(f"turned {name} from {kind}_{drive} into {duals[kind]}_{drive}, on {net}")
