#!/usr/bin/env python3
# Untestable fault proof

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time

FAULT_FIELDS = ["id", "instance", "pin", "stuck", "class", "mechanism", "group", "pattern", "where", "faulty",
                "representative"]


def fail(message):
    sys.exit(f"prove_untestable: {message}")


def read_directions(path):
    directions = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                directions[cell] = {}
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                pin = None
    if not directions:
        fail(f"no cells in {path}")
    return directions


def read_faults(path):
    if not os.path.isfile(path):
        fail(f"no fault list {path}")
    faults = []
    with open(path) as lines:
        header = lines.readline().rstrip("\n")
        if header.lstrip("#").split("\t") != FAULT_FIELDS:
            fail(f"{path}:1: header is not {' '.join(FAULT_FIELDS)}")
        for number, line in enumerate(lines, 2):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != len(FAULT_FIELDS) or fields[3] not in ("0", "1") or not fields[0].isdigit():
                fail(f"{path}:{number}: cannot read: {line}")
            faults.append(dict(zip(FAULT_FIELDS, fields)))
    return faults


def statement_end(text, start):
    position = start
    while True:
        character = text[position]
        if character == "\\":
            while not text[position].isspace():
                position += 1
        elif character == ";":
            return position + 1
        position += 1


def connections(statement):
    # Walk the pin list, stepping over escaped names, which may hold dots and brackets
    pins = {}
    position = statement.index("(", len(statement.split(None, 1)[0]))
    depth = 0
    while position < len(statement):
        character = statement[position]
        if character == "\\":
            while not statement[position].isspace():
                position += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == "." and depth == 1:
            found = re.compile(r"\.(\w+)\s*\(").match(statement, position)
            if not found:
                raise ValueError(f"cannot read the pins of {statement.split()[1]}")
            net_start = found.end()
            net_end = net_start
            level = 1
            while level:
                if statement[net_end] == "\\":
                    while not statement[net_end].isspace():
                        net_end += 1
                    continue
                level += {"(": 1, ")": -1}.get(statement[net_end], 0)
                net_end += 1
            net_end -= 1
            pins[found.group(1)] = (net_start, net_end)
            position = net_end + 1
            continue
        position += 1
    return pins


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", self.text, re.M):
            cell, name = found.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            self.instances[name.lstrip("\\")] = (cell, found.start(2))
        self.end = self.text.rindex("endmodule")

    def faulty_copy(self, instance, pin, stuck, directions):
        if instance not in self.instances:
            raise ValueError(f"no instance {instance}")
        cell, start = self.instances[instance]
        direction = directions.get(cell, {}).get(pin)
        if direction not in ("input", "output"):
            raise ValueError(f"{cell} has no signal pin {pin}")
        end = statement_end(self.text, start)
        statement = self.text[start:end]
        pins = connections(statement)
        value = f"1'b{stuck}"

        # Tie an input pin
        if direction == "input":
            if pin not in pins or not statement[slice(*pins[pin])].strip():
                raise ValueError(f"input {pin} of {instance} is not connected")
            net_start, net_end = pins[pin]
            statement = statement[:net_start] + value + statement[net_end:]
            return self.text[:start] + statement + self.text[end:], \
                f"{cell} input {pin} tied to {value}"

        # Cut an output pin and drive its net
        net = statement[slice(*pins[pin])].strip() if pin in pins else ""
        if not net:
            return self.text, f"{cell} output {pin} is open, so the copy is unchanged"
        net_start, net_end = pins[pin]
        statement = statement[:net_start] + statement[net_end:]
        driver = f" assign {net} = {value};\n"
        return self.text[:start] + statement + self.text[end:self.end] + driver + self.text[self.end:], \
            f"{cell} output {pin} cut, net {net.strip()} driven to {value}"


def main():
    parser = argparse.ArgumentParser(description="Prove sampled UT faults untestable by equivalence of the "
                                                 "netlist with a faulty copy")
    parser.add_argument("--faults", help="fault list with classes")
    parser.add_argument("--count", type=int, default=100, help="faults to draw, 0 for all")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "STUCK"),
                        help="a fault to prove besides the sample")
    parser.add_argument("--netlist", default="build/gibli_eq/final.v")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--out", default="build/verify/untestable/sample")
    parser.add_argument("--timeout", type=int, default=240, help="seconds before a proof is stopped")
    parser.add_argument("--keep", action="store_true", help="keep the netlist copies of proven faults")
    options = parser.parse_args()

    command = os.environ.get("FAULT_EQUIV")
    if not command or "{dir}" not in command:
        fail("FAULT_EQUIV is not set to a command with {dir}; run it through make")

    # Draw the sample
    chosen = []
    if options.faults:
        untestable = [fault for fault in read_faults(options.faults) if fault["class"].startswith("UT-")]
        print(f"prove_untestable: {len(untestable)} faults of class UT in {options.faults}")
        if options.count < 0 or options.count > len(untestable):
            fail(f"cannot draw {options.count} of {len(untestable)} faults")
        count = options.count or len(untestable)
        chosen = random.Random(options.seed).sample(untestable, count)
        chosen.sort(key=lambda fault: int(fault["id"]))
        print(f"prove_untestable: drew {count} with seed {options.seed}")
    for instance, pin, stuck in options.fault:
        if stuck not in ("0", "1"):
            fail(f"stuck value {stuck} is not 0 or 1")
        chosen.append({"id": "-", "instance": instance, "pin": pin, "stuck": stuck, "class": "given"})
    if not chosen:
        fail("no faults to prove")

    # Read the netlist and the pin directions
    directions = read_directions(options.liberty)
    netlist = Netlist(options.netlist)
    print(f"prove_untestable: {len(netlist.instances)} instances in {options.netlist}")

    # The checker refuses linked paths, so the run folders are real paths
    out = os.path.realpath(options.out)
    os.makedirs(out, exist_ok=True)
    good = os.path.join(out, "good.v")
    with open(good, "w") as copy:
        copy.write(netlist.text)

    results = []
    started = time.monotonic()
    for number, fault in enumerate(chosen):
        name = f"{fault['instance']}/{fault['pin']}"
        label = f"{fault['id']} {name} stuck-at {fault['stuck']} ({fault['class']})"
        folder = os.path.join(out, f"{number:03d}_" + re.sub(r"[^\w.-]", "_", f"{name}_{fault['stuck']}"))
        inputs = os.path.join(folder, "in")
        os.makedirs(inputs, exist_ok=True)
        for stale in ("result", "report.json", "run.log"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))

        # Write the faulty copy beside a hard link to the good one
        try:
            text, change = netlist.faulty_copy(fault["instance"], fault["pin"], fault["stuck"], directions)
        except ValueError as error:
            print(f"prove_untestable: {label}: cannot inject: {error}: FAIL")
            results.append((fault, "not injected", False, 0.0))
            continue
        with open(os.path.join(inputs, "faulty.v"), "w") as copy:
            copy.write(text)
        if os.path.exists(os.path.join(inputs, "good.v")):
            os.remove(os.path.join(inputs, "good.v"))
        os.link(good, os.path.join(inputs, "good.v"))
        print(f"prove_untestable: {label}: {change}")

        # Prove it, with the time limit as a second guard behind the checker's own budget
        begin = time.monotonic()
        run = subprocess.Popen(command.replace("{dir}", shlex.quote(folder)), shell=True, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
        try:
            output, _ = run.communicate(timeout=options.timeout)
            status = run.returncode
            summary = [line for line in output.splitlines() if line.strip()]
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.communicate()
            status, summary = None, []
        seconds = time.monotonic() - begin
        result_path = os.path.join(folder, "result")
        result = open(result_path).read().strip() if os.path.exists(result_path) else "no result"
        if status is None:
            result = "timed out"
        passed = status == 0 and result == "equivalent"
        for line in summary:
            print(f"  {line}")
        print(f"prove_untestable: {label}: {result} in {seconds:.1f} s: {'PASS' if passed else 'FAIL'}")
        results.append((fault, result, passed, seconds))
        if passed and not options.keep:
            for copy in ("faulty.v", "good.v"):
                os.remove(os.path.join(inputs, copy))
    os.remove(good)

    # Write the table and sum up
    with open(os.path.join(out, "results.tsv"), "w") as table:
        table.write("#id\tinstance\tpin\tstuck\tclass\tresult\tseconds\n")
        for fault, result, _, seconds in results:
            table.write(f"{fault['id']}\t{fault['instance']}\t{fault['pin']}\t{fault['stuck']}\t{fault['class']}\t"
                        f"{result}\t{seconds:.1f}\n")
    proven = sum(passed for _, _, passed, _ in results)
    different = sum(result == "different" for _, result, _, _ in results)
    print(f"prove_untestable: {len(results)} faults in {time.monotonic() - started:.0f} s, {proven} proven "
          f"untestable, {different} different, {len(results) - proven - different} without a proof; "
          f"table in {options.out}/results.tsv")
    sys.exit(0 if proven == len(results) else 1)


if __name__ == "__main__":
    main()
