#!/usr/bin/env python3
# Swap two flip-flops in a chain description

import sys

source, target = sys.argv[1:3]
chain, first = "3", 100
lines = open(source).read().split("\n")

# Find the two positions in the chain
current = None
found = {}
for number, line in enumerate(lines):
    fields = line.split()
    if fields[:1] == ["chain"]:
        current = fields[1]
    elif current == chain and len(fields) == 3 and fields[0] in (str(first), str(first + 1)):
        found[int(fields[0])] = number
if len(found) != 2:
    sys.exit(f"chains_swapped: chain {chain} has no positions {first} and {first + 1}")

# Exchange the names
# The inversion flags stay at their positions, so that only the names differ.
upper, lower = (lines[found[position]].split() for position in (first, first + 1))
if upper[1] == lower[1]:
    sys.exit(f"chains_swapped: positions {first} and {first + 1} hold the same name")
lines[found[first]] = " ".join([upper[0], lower[1], upper[2]])
lines[found[first + 1]] = " ".join([lower[0], upper[1], lower[2]])
open(target, "w").write("\n".join(lines))
print(f"chains_swapped: chain {chain} positions {first} and {first + 1}: {upper[1]} and {lower[1]} exchanged")
