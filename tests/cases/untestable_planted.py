#!/usr/bin/env python3
# Plant a testable fault among untestable ones

import re
import sys

source, target = sys.argv[1:3]
statements = open(source).read().split(";")
instances = []
for statement in statements:
    found = re.match(r"\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(", statement)
    if found:
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement))
        instances.append((found.group(2), found.group(1), pins))

# Map the flip-flop outputs and data inputs
flop_outputs = {pins["Q"] for _, cell, pins in instances if "__sdfxtp" in cell and pins.get("Q")}
flop_inputs = {pins["D"] for _, cell, pins in instances if "__sdfxtp" in cell and pins.get("D")}
logic = [(name, cell, pins) for name, cell, pins in instances
         if not re.search(r"__(sdfxtp|sdlclkp|conb|diode|fill|tap|decap)", cell)]

# Take a cell input tied low by a tie cell, stuck at 0
ties = {pins["LO"] for _, cell, pins in instances if "__conb" in cell and pins.get("LO")}
outputs = ("X", "Y", "Q")
tied = next(((name, pin) for name, cell, pins in instances for pin, net in pins.items()
             if net in ties and pin not in outputs and any(pins.get(output) for output in outputs)
             and not re.search(r"__(conb|diode)|sram", cell)), None)
if not tied:
    sys.exit(f"no cell input on a tie cell's LO in {source}")

# Take a canceller gate between flip-flops, output stuck at 0
# Its inputs are distinct flip-flop outputs and its output is a flip-flop's D, so with scan_en free
# the flip-flop captures the gate and any input values that make it 1 show the fault.
def between_flops(pins):
    output = pins.get("X") or pins.get("Y")
    inputs = [net for pin, net in pins.items() if pin not in ("X", "Y")]
    return output in flop_inputs and inputs and len(set(inputs)) == len(inputs) and \
        all(net in flop_outputs for net in inputs)

planted = next(((name, "X" if "X" in pins else "Y") for name, _, pins in logic
                if name.startswith("u_canceller/") and between_flops(pins)), None)
if not planted:
    sys.exit(f"no canceller gate between flip-flops in {source}")

# Write both as class UT
with open(target, "w") as faults:
    faults.write("#id\tinstance\tpin\tstuck\tclass\tmechanism\tgroup\tpattern\twhere\tfaulty\trepresentative\n")
    faults.write(f"1\t{tied[0]}\t{tied[1]}\t0\tUT-tied\tcapture\tcanceller\t-\t-\t-\t1\n")
    faults.write(f"2\t{planted[0]}\t{planted[1]}\t0\tUT-redundant\tcapture\tcanceller\t-\t-\t-\t2\n")
print(f"tied input {tied[0]}/{tied[1]} stuck-at 0, planted testable {planted[0]}/{planted[1]} stuck-at 0")
