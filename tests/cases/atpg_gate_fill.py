#!/usr/bin/env python3
# Planted clock gate whose scan enable fault shows only under the next load

import argparse
import concurrent.futures
import os
import queue
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd"
BENCH = os.path.join(ROOT, "tests/scan_patterns_tb.sv")


def log(text):
    print(f"atpg_gate_fill: {text}", flush=True)


# Ports of the scan bench, so that the planted netlist runs in it
def bench_ports(name):
    text = open(BENCH).read()
    body = re.search(r"localparam string " + name + r" = \{(.*?)\};", text, re.S)[1]
    ports = "".join(re.findall(r'"([^"]*)"', body)).split()
    return [(port.split(":")[0], int(port.split(":")[1])) for port in ports]


def bits(ports):
    return [name if width == 1 else f"{name}[{bit}]" for name, width in ports for bit in range(width)]


def write_netlist(path):
    inputs = bench_ports("INPUT_PORTS")
    outputs = bench_ports("OUTPUT_PORTS")
    chains = dict(outputs)["scan_out"]
    lines = [f"module gibli_eq ({', '.join(name for name, _ in inputs + outputs)});"]
    for direction, ports in (("input", inputs), ("output", outputs)):
        for name, width in ports:
            lines.append(f" {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    cells = []

    # Gate flop_g on each chain from flop_a, three places up the chain
    # flop_a captures 0, so the gate is open for the first shift after every capture. With its scan enable
    # stuck at 0, flop_g holds whenever flop_a is 1 during a shift, which in an unload happens only once
    # the next load reaches flop_a.
    for chain in range(chains):
        data = [f"cell_data[{4 * chain + k}]" for k in range(4)]
        cells += [
            f"sky130_fd_sc_hd__conb_1 tie_a_{chain} (.LO(low_{chain}));",
            f"sky130_fd_sc_hd__sdfxtp_1 flop_a_{chain} (.CLK(clk), .D(low_{chain}), .SCD(scan_in[{chain}]), "
            f".SCE(scan_en), .Q(a_{chain}));",
            f"sky130_fd_sc_hd__sdfxtp_1 flop_e_{chain} (.CLK(clk), .D({data[0]}), .SCD(a_{chain}), .SCE(scan_en), "
            f".Q(e_{chain}));",
            f"sky130_fd_sc_hd__sdfxtp_1 flop_c_{chain} (.CLK(clk), .D({data[1]}), .SCD(e_{chain}), .SCE(scan_en), "
            f".Q(c_{chain}));",
            f"sky130_fd_sc_hd__nand2_1 enable_{chain} (.A(a_{chain}), .B(scan_en), .Y(enable_{chain}));",
            f"sky130_fd_sc_hd__sdlclkp_1 clockgate_{chain} (.GATE(enable_{chain}), .SCE(scan_en), .CLK(clk), "
            f".GCLK(gated_clk_{chain}));",
            f"sky130_fd_sc_hd__sdfxtp_1 flop_g_{chain} (.CLK(gated_clk_{chain}), .D({data[2]}), .SCD(c_{chain}), "
            f".SCE(scan_en), .Q(g_{chain}));",
            f"sky130_fd_sc_hd__sdfxtp_1 flop_b_{chain} (.CLK(clk), .D({data[3]}), .SCD(g_{chain}), .SCE(scan_en), "
            f".Q(b_{chain}));",
            f"sky130_fd_sc_hd__and2_1 scan_gate_{chain} (.A(b_{chain}), .B(test_mode), .X(scan_out[{chain}]));",
        ]

    # Tie the functional outputs, one tie pin each
    functional = [name for name in bits(outputs) if not name.startswith("scan_out[")]
    for index in range(0, len(functional), 2):
        pins = [f".LO({functional[index]})"] + ([f".HI({functional[index + 1]})"] if index + 1 < len(functional) else [])
        cells.append(f"sky130_fd_sc_hd__conb_1 tie_{index // 2} ({', '.join(pins)});")

    nets = sorted(set(re.findall(r"\.\w+\((\w+)\)", "\n".join(cells))) - set(name for name, _ in inputs + outputs))
    lines += [f" wire {net};" for net in nets]
    lines += [f" {cell}" for cell in cells]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_fault(fault, netlist, patterns, folder, lengths, processors):
    fault_id, instance, pin, stuck, mechanism, pattern, where, faulty = fault
    os.makedirs(folder, exist_ok=True)
    injected = os.path.join(folder, "netlist.v")
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts/pattern_faults.py"), "inject", netlist, injected,
                    instance, pin, stuck], check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join([f"{CELLS}/verilog/primitives.v", f"{CELLS}/verilog/sky130_fd_sc_hd.v", injected,
                                BENCH]) + "\n")
    command = os.environ["NETLIST_SIM"].replace("{files}", "files.f").replace("{top}", "scan_patterns_tb")
    first = 0 if mechanism == "shift" else int(pattern)
    arguments = shlex.split(command) + [f"+patterns={patterns}", f"+first={first}", f"+last={pattern}",
                                        "+report=100000"] + lengths.split()
    # Give each run a processor of its own, since the simulator sizes its threads from them
    processor = processors.get()
    try:
        with open(os.path.join(folder, "sim.log"), "w") as handle:
            subprocess.run(["taskset", "-c", str(processor)] + arguments, cwd=folder, stdout=handle,
                           stderr=subprocess.STDOUT)
    finally:
        processors.put(processor)
    log_text = open(os.path.join(folder, "sim.log")).read()
    if f"scan_patterns: mismatch pattern {pattern} {where} expected {1 - int(faulty)} got {faulty}\n" in log_text:
        return True, "named mismatch seen"
    if mechanism == "clock" and re.search(r"SCAN_PATTERNS FAIL .* (wrong [1-9]|unknown [1-9])", log_text):
        return True, "clock fault leaves wrong or unknown bits"
    summary = re.search(r"^SCAN_PATTERNS .*$", log_text, re.M)
    return False, summary[0] if summary else "the bench did not finish"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if "NETLIST_SIM" not in os.environ:
        sys.exit("atpg_gate_fill: NETLIST_SIM is not set, see the make include in tools/")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Write the planted netlist and run the generator on it
    netlist = os.path.join(out, "planted.v")
    write_netlist(netlist)
    log(f"planted netlist {netlist}")
    generated = os.path.join(out, "atpg")
    with open(os.path.join(out, "atpg.log"), "w") as handle:
        status = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/atpg/generate.py"), "--netlist", netlist,
                                 "--liberty", f"{CELLS}/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
                                 "--engine", args.engine, "--out", generated, "--threads", str(args.threads),
                                 "--seed", "1", "--shift-patterns", "24"], stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode:
        sys.exit(f"atpg_gate_fill: the generator failed, see {out}/atpg.log")

    # Take every detection the generator claims
    claims = []
    for line in open(os.path.join(generated, "gibli_eq.faults")):
        fields = line.rstrip("\n").split("\t")
        if fields[4] == "DT":
            claims.append((fields[0], fields[1], fields[2], fields[3], fields[5], fields[7], fields[8], fields[9]))
    planted = [claim for claim in claims if claim[1].startswith("clockgate_") and claim[2:4] == ("SCE", "0")]
    log(f"{len(claims)} detected faults claimed, clock gate SCE stuck-at 0 on {len(planted)} of 8 chains: "
        + ", ".join(f"{claim[1]} pattern {claim[5]} {claim[6]}" for claim in planted))

    # Run each claimed fault on its own patterns in the simulator
    lengths = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/pattern_faults.py"), "lengths", netlist],
                             check=True, capture_output=True, text=True).stdout.strip()
    patterns = os.path.join(generated, "gibli_eq.patterns")
    processors = queue.Queue()
    for processor in sorted(os.sched_getaffinity(0))[:args.threads]:
        processors.put(processor)
    with concurrent.futures.ThreadPoolExecutor(processors.qsize()) as pool:
        results = list(pool.map(lambda claim: run_fault(claim, netlist, patterns, os.path.join(out, "faults", claim[0]),
                                                        lengths, processors), claims))
    missed = 0
    for claim, (seen, note) in zip(claims, results):
        if not seen:
            missed += 1
            log(f"fault {claim[0]} {claim[1]}/{claim[2]} stuck-at {claim[3]} {claim[4]} pattern {claim[5]} "
                f"{claim[6]}: {note}: MISSED")
    log(f"{len(claims) - missed} of {len(claims)} claimed detections seen in the simulator")
    print(f"{len(claims) - missed} passed, {missed} failed")
    sys.exit(1 if missed or not claims else 0)


if __name__ == "__main__":
    main()
