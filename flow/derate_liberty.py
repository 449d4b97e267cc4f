#!/usr/bin/env python3
# Liberty copy with derates in its tables

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--name", required=True, help="library name of the copy")
parser.add_argument("--delay", type=float, required=True, help="factor on cell_rise and cell_fall")
parser.add_argument("--setup", type=float, default=1.0, help="factor on setup and recovery constraints")
parser.add_argument("--hold", type=float, default=1.0, help="factor on hold and removal constraints")
arguments = parser.parse_args()

number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
opening = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
check_type = re.compile(r"^\s*timing_type\s*:\s*\"?(\w+)\"?\s*;")


def scale(text, factor):
    return number.sub(lambda found: f"{float(found[0]) * factor:.10g}", text)


# Walk the groups, and scale the values of the delay and setup tables
groups = []
timing_type = None
factor = None
in_values = False
renamed = False
scaled = 0
lines = []
for line in open(arguments.source):
    if not renamed and line.lstrip().startswith("library"):
        line = re.sub(r"library\s*\(\s*[^)]*\)", f"library ({arguments.name})", line, count=1)
        renamed = True

    found = opening.match(line)
    if found:
        group = found[1]
        groups.append(group)
        if group == "timing":
            timing_type = None
        factor = None
        if group in ("cell_rise", "cell_fall"):
            factor = arguments.delay
        elif group in ("rise_constraint", "fall_constraint") and (arguments.setup, arguments.hold) != (1.0, 1.0):
            if timing_type is None:
                raise SystemExit(f"{arguments.source}: a constraint table comes before its timing_type")
            if timing_type.startswith(("setup", "recovery")):
                factor = arguments.setup
            elif timing_type.startswith(("hold", "removal")):
                factor = arguments.hold

    typed = check_type.match(line)
    if typed and groups and groups[-1] == "timing":
        timing_type = typed[1]

    # The values can run over several lines, which end in a backslash
    if re.search(r"\bvalues\s*\(", line):
        in_values = True
    if in_values and factor is not None:
        head, quote, rest = line.partition('"')
        if quote:
            body, closing, tail = rest.rpartition('"')
            line = head + quote + scale(body, factor) + closing + tail
            scaled += 1
    if in_values and not line.rstrip().endswith("\\"):
        in_values = False

    for character in line[found.end():] if found else line:
        if character == "}":
            if groups:
                groups.pop()
            factor = None
    lines.append(line)

if not renamed:
    raise SystemExit(f"{arguments.source} has no library group")
if scaled == 0:
    raise SystemExit(f"{arguments.source} has no table to scale")
with open(arguments.target, "w") as target:
    target.writelines(lines)
print(f"wrote {arguments.target}: {scaled} lines of values scaled, delays by {arguments.delay}, "
      f"setup by {arguments.setup}, hold by {arguments.hold}")
