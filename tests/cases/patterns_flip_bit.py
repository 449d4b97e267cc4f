#!/usr/bin/env python3
# Flip the first known unload bit of chain 3 in pattern 1

import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
pattern = None
for number, line in enumerate(lines):
    fields = line.split(" ")
    if fields[0] == "pattern" and len(fields) == 4:
        pattern = fields[1]
    if pattern == "1" and fields[:2] == ["unload", "3"]:
        bits = fields[2]
        position = next((index for index, bit in enumerate(bits) if bit in "01"), None)
        if position is None:
            sys.exit("chain 3 unloads no known bit in pattern 1")
        flipped = "1" if bits[position] == "0" else "0"
        lines[number] = f"unload 3 {bits[:position]}{flipped}{bits[position + 1:]}"
        open(target, "w").write("\n".join(lines))
        print(f"mismatch pattern 1 unload:3:{position} expected {flipped} got {bits[position]}")
        sys.exit(0)
sys.exit("no unload of chain 3 in pattern 1")
