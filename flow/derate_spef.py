#!/usr/bin/env python3
# SPEF copy with derated wire resistance

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--factor", type=float, required=True, help="factor on every resistance")
arguments = parser.parse_args()

# Scale the value of each resistor line
# A net's wire delay grows with its resistance times the capacitance behind
# it, so a factor on every resistor scales the wire delays by that factor
# and leaves the loads that the drivers see as they are.
section = None
resistors = 0
nets = 0
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for number, line in enumerate(source, 1):
        if line.startswith("*"):
            keyword = line.split(None, 1)[0]
            if keyword == "*D_NET":
                nets += 1
            section = keyword
        elif section == "*RES" and line.strip():
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{arguments.source}:{number}: unparsed resistor line: {line.strip()}")
            fields[3] = f"{float(fields[3]) * arguments.factor:.6g}"
            line = " ".join(fields) + "\n"
            resistors += 1
        target.write(line)
if nets == 0 or resistors == 0:
    sys.exit(f"{arguments.source}: {nets} nets and {resistors} resistors, nothing to derate")
print(f"{arguments.target}: {resistors} resistors of {nets} nets scaled by {arguments.factor}")
