# Stuck-at test generation for the routed block

import argparse
import hashlib
import multiprocessing
import os
import sys
import time

import numpy

import model as structure
import reader
import solver
from engine import Engine, WORD
from model import INPUT, CONST0, CONST1, XSOURCE, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR

CLASSES = ["DT", "UT-tied", "UT-blocked", "UT-redundant", "ND-sram", "ND-test-mode", "ND-shift", "ND-aborted"]
MECHANISMS = ["clock", "chain", "shift", "capture"]
CHAIN_TEST = [0, 0, 1, 1]
FORMAT = "gibli-scan-patterns 1"
CYCLE_NS = 50


def log(text):
    print(f"atpg: {text}", flush=True)


class UnionFind:
    def __init__(self, count):
        self.parent = numpy.arange(count)

    def find(self, item):
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a < b:
                self.parent[b] = a
            else:
                self.parent[a] = b


def is_inverter(cell):
    (function,) = cell.outputs.values()
    tree = reader.parse_function(function)
    return tree[0] == "not"


# Chains from each scan output back to its scan input
def trace_chains(model, cells, chain_count):
    site_of_output = {}
    for index, (name, cell, pin, node, is_output) in enumerate(model.sites):
        if is_output:
            site_of_output[node] = index
    flop_of_state = {flop.state: number for number, flop in enumerate(model.flops)}
    pin_site = model.site_index
    chains = []
    path_faults = []
    test_mode = model.inputs["test_mode"]
    for chain in range(chain_count):
        node = model.driver[f"scan_out[{chain}]"]
        scan_in = model.inputs[f"scan_in[{chain}]"]
        flops = []
        parity = 0
        while node != scan_in:
            if node not in site_of_output:
                raise ValueError(f"chain {chain} reaches {model.label[node]}")
            site = site_of_output[node]
            name, cell_name, pin, _, _ = model.sites[site]
            cell = cells[cell_name]
            path_faults += [(site, 0), (site, 1)]
            if cell.next_state is not None:
                number = flop_of_state[model.fanin[node][0]]
                flops.append((number, parity))
                scd = pin_site[(name, "SCD")]
                path_faults += [(scd, 0), (scd, 1)]
                node = model.fanin[model.sites[scd][3]][0]
            elif len(cell.inputs) == 1:
                entry = pin_site[(name, cell.inputs[0])]
                path_faults += [(entry, 0), (entry, 1)]
                parity ^= is_inverter(cell)
                node = model.fanin[model.sites[entry][3]][0]
            elif len(cell.inputs) == 2 and cell_name.startswith(("sky130_fd_sc_hd__and2", "sky130_fd_sc_hd__nand2")):
                # The scan output gate: one input from test_mode, the other on the chain. A
                # setup repair may have rebuilt it as a NAND with an inverter behind it.
                sides = {}
                for input_pin in cell.inputs:
                    entry = pin_site[(name, input_pin)]
                    source, invert, walk = trace_buffers(model, cells, site_of_output, model.fanin[model.sites[entry][3]][0])
                    sides[input_pin] = (entry, source, invert, walk)
                mode_pins = [p for p, side in sides.items() if side[1] == test_mode and not side[2]]
                if len(mode_pins) != 1:
                    raise ValueError(f"scan output gate {name} has no single test_mode input")
                (chain_pin,) = [p for p in sides if p != mode_pins[0]]
                entry, _, _, walk = sides[mode_pins[0]]
                path_faults.append((entry, 0))
                path_faults += walk
                entry = sides[chain_pin][0]
                path_faults += [(entry, 0), (entry, 1)]
                parity ^= cell_name.startswith("sky130_fd_sc_hd__nand2")
                node = model.fanin[model.sites[entry][3]][0]
            else:
                raise ValueError(f"chain {chain} passes through {cell_name} {name}")
        flops.reverse()
        # Inversion from the scan input to each flip-flop, in shift order from scan_out
        total = parity
        ordered = []
        for number, out_parity in reversed(flops):
            ordered.append((number, out_parity, total ^ out_parity))
        chains.append(ordered)
    return chains, path_faults


def trace_buffers(model, cells, site_of_output, node):
    """Walk back through buffers and inverters; return the source, the inversion and the
    stuck faults on the way that make the far end 0"""
    invert = 0
    walk = []
    while node in site_of_output:
        site = site_of_output[node]
        name, cell_name, pin, _, _ = model.sites[site]
        cell = cells[cell_name]
        if len(cell.inputs) != 1 or cell.next_state is not None or cell.clock_gate:
            break
        walk.append((site, invert))
        invert ^= is_inverter(cell)
        entry = model.site_index[(name, cell.inputs[0])]
        walk.append((entry, invert))
        node = model.fanin[model.sites[entry][3]][0]
    return node, invert, walk


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--budget", type=int, default=100000)
    parser.add_argument("--random-stop", type=int, default=32)
    parser.add_argument("--random-blocks", type=int, default=400)
    parser.add_argument("--sat-batch", type=int, default=256)
    parser.add_argument("--skip-sat", action="store_true")
    parser.add_argument("--shift-patterns", type=int, default=16)
    args = parser.parse_args()
    started = time.time()
    random = numpy.random.Generator(numpy.random.PCG64(args.seed))
    os.makedirs(args.out, exist_ok=True)

    # Read and build
    netlist = reader.read_netlist(args.netlist)
    wanted = {i.cell for i in netlist.instances
              if i.cell != structure.MACRO and structure.excluded_kind(i.cell) not in ("fill", "tap", "decap")}
    cells = reader.read_liberty(args.liberty, wanted)
    model = structure.build(netlist, cells)
    structure.renumber(model, structure.levelize(model))
    count = len(model.op)
    log(f"model: {count} nodes, {len(model.sites)} pins, {len(model.flops)} flip-flops, "
        f"{len(model.clock_cells)} clock network cells, {len(model.macros)} macros")

    # Observed points: outputs at the strobe, then every flip-flop after the capture
    observed_nodes = []
    observed_names = []
    output_observed = {}
    for name, node in model.outputs:
        if node in output_observed:
            raise ValueError(f"outputs {name} and {output_observed[node]} share a driver")
        output_observed[node] = name
        observed_nodes.append(node)
        observed_names.append(("output", name))
    for number, flop in enumerate(model.flops):
        observed_nodes.append(flop.capture)
        observed_names.append(("flop", number))
    engine = Engine(args.engine, model, observed_nodes, args.threads)

    # Chains
    chain_count = sum(1 for name in netlist.outputs if name.startswith("scan_out["))
    chains, path_faults = trace_chains(model, cells, chain_count)
    chained = sorted(number for chain in chains for number, _, _ in chain)
    if chained != list(range(len(model.flops))):
        raise ValueError(f"{len(chained)} flip-flops are chained of {len(model.flops)}")
    longest = max(len(chain) for chain in chains)
    flop_position = {}
    for index, chain in enumerate(chains):
        for position, (number, out_parity, in_parity) in enumerate(chain):
            flop_position[number] = (index, position, out_parity, in_parity)
    chain_clock = []
    for chain in chains:
        domains = {clock_port(model, model.flops[number].clock_pin) for number, _, _ in chain}
        if len(domains) != 1:
            raise ValueError(f"a chain mixes clocks {domains}")
        chain_clock.append(domains.pop())
    log("chains: " + ", ".join(f"{len(c)} on {k}" for c, k in zip(chains, chain_clock)))

    # Faults: two for each pin, stuck at 0 and at 1
    sites = len(model.sites)
    fault_count = 2 * sites
    fault_node = numpy.repeat(numpy.array([site[3] for site in model.sites], dtype=numpy.int32), 2)
    fault_stuck = numpy.tile(numpy.array([0, 1], dtype=numpy.int32), sites)
    pulse = numpy.array(model.pulse, dtype=bool)
    effective = numpy.where(pulse[fault_node], 0, fault_stuck).astype(numpy.int32)

    # Equivalence collapsing
    groups = UnionFind(fault_count)
    fanout_count = numpy.diff(engine.out_first)
    # A net that also feeds an output port or a macro pin has more than one load
    driven_output = set(node for _, node in model.outputs)
    driven_output.update(node for _, pins, _ in model.macro_inputs for _, node in pins)
    site_of_node = {site[3]: index for index, site in enumerate(model.sites)}
    for index, (name, cell_name, pin, node, is_output) in enumerate(model.sites):
        if pulse[node]:
            groups.union(2 * index, 2 * index + 1)
        if is_output and fanout_count[node] == 1 and node not in driven_output:
            load = engine.fanouts[node][0]
            if load in site_of_node:
                other = site_of_node[load]
                groups.union(2 * index, 2 * other)
                groups.union(2 * index + 1, 2 * other + 1)
    forced_cache = {}
    for instance, cell, pins, outputs in model.gates:
        if instance.name in model.clock_cells:
            (entry,) = pins.values()
            (exit_node,) = outputs.values()
            groups.union(2 * site_of_node[entry], 2 * site_of_node[exit_node])
            continue
        if cell.name not in forced_cache:
            forced_cache[cell.name] = structure.single_output_constants(cell)
        for pin, stuck, out, value in forced_cache[cell.name]:
            groups.union(2 * site_of_node[pins[pin]] + stuck, 2 * site_of_node[outputs[out]] + value)
    # Clock gates: a stopped clock input stops the gated clock
    for index, (name, cell_name, pin, node, is_output) in enumerate(model.sites):
        if cells[cell_name].clock_gate and pin == "CLK":
            groups.union(2 * index, 2 * model.site_index[(name, "GCLK")])
        if cells[cell_name].next_state is not None and pin == cells[cell_name].clocked_on:
            pass
    representative = numpy.array([groups.find(f) for f in range(fault_count)])
    representatives = numpy.unique(representative)
    log(f"faults: {fault_count} on {sites} pins, {len(representatives)} after collapsing")

    # Mechanism of each fault
    mechanism = numpy.full(fault_count, 3, dtype=numpy.int8)
    shift_faults = []
    scan_en = model.inputs["scan_en"]
    site_of_output = {site[3]: index for index, site in enumerate(model.sites) if site[4]}
    for index, (name, cell_name, pin, node, is_output) in enumerate(model.sites):
        if pin == "SCE":
            source, invert, walk = trace_buffers(model, cells, site_of_output, model.fanin[node][0])
            if source != scan_en:
                raise ValueError(f"scan enable of {name} comes from {model.label[source]}")
            shift_faults.append((index, 0))
            shift_faults += [(s, v) for s, v in walk]
    for site, stuck in shift_faults:
        mechanism[2 * site + stuck] = min(mechanism[2 * site + stuck], 2)
    for site, stuck in path_faults:
        mechanism[2 * site + stuck] = min(mechanism[2 * site + stuck], 1)
    mechanism[pulse[fault_node]] = 0
    class_mechanism = {}
    for fault in range(fault_count):
        root = representative[fault]
        class_mechanism[root] = min(class_mechanism.get(root, 3), mechanism[fault])
    rep_mechanism = numpy.array([class_mechanism[representative[f]] for f in range(fault_count)], dtype=numpy.int8)

    fault_class = numpy.full(fault_count, -1, dtype=numpy.int8)
    cause = {}
    fault_pattern = numpy.full(fault_count, -1, dtype=numpy.int32)
    fault_where = numpy.full(fault_count, -1, dtype=numpy.int32)
    fault_value = numpy.full(fault_count, -1, dtype=numpy.int8)

    # Pattern 0, the chain test
    input_names = [name for name in netlist.inputs if name not in structure.CLOCK_PORTS + structure.TEST_PORTS]
    shift_inputs = {name: (1 if name in ("rst_n", "axi_rst_n") else 0) for name in input_names}
    patterns = []
    chain_test_state = numpy.zeros(len(model.flops), dtype=numpy.int8)
    load_strings = []
    for index, chain in enumerate(chains):
        bits = [CHAIN_TEST[j % 4] for j in range(len(chain))]
        load_strings.append(bits)
        for position, (number, out_parity, in_parity) in enumerate(chain):
            chain_test_state[number] = bits[position] ^ in_parity
    patterns.append({"kind": "shift", "clocks": ("clk", "axi_clk"), "state": chain_test_state,
                     "inputs": dict(shift_inputs)})

    # Clock branches that end only on macros or on open pins stop no flip-flop
    clocks_flops = numpy.zeros(count, dtype=bool)
    stack = [flop.clock_pin for flop in model.flops]
    for node in stack:
        clocks_flops[node] = True
    while stack:
        node = stack.pop()
        for source in model.fanin[node]:
            if pulse[source] and not clocks_flops[source]:
                clocks_flops[source] = True
                stack.append(source)

    # Grade the shift faults by simulating the chain test cycle by cycle
    sequence_faults = [r for r in representatives
                       if rep_mechanism[r] in (1, 2) or (rep_mechanism[r] == 0 and clocks_flops[fault_node[r]])]
    log(f"chain test: {len(sequence_faults)} collapsed faults on the clocks, the shift path and the scan enables")
    drive_names = list(netlist.inputs)
    drive_nodes = [model.inputs[name] for name in drive_names]
    column = {name: i for i, name in enumerate(drive_names)}
    strobe_nodes = [node for _, node in model.outputs]
    scan_out_index = {name: i for i, (name, _) in enumerate(model.outputs)}
    per_pattern = longest + 2

    def schedule(chosen):
        """Inputs and strobes of the protocol for patterns run back to back, the pattern whose
        response is strobed in each cycle and the length of the unload that starts in it"""
        cycles = per_pattern * len(chosen) + longest
        values = numpy.zeros((cycles, len(drive_nodes)), dtype=numpy.int8)
        strobes = numpy.zeros((cycles, len(strobe_nodes)), dtype=numpy.int8)
        owner = numpy.full(cycles, -1, dtype=numpy.int32)
        unloads = numpy.zeros(cycles, dtype=numpy.int32)
        shift_row = numpy.zeros(len(drive_nodes), dtype=numpy.int8)
        for name, value in shift_inputs.items():
            shift_row[column[name]] = value
        shift_row[column["test_mode"]] = 1
        for k, number in enumerate(list(chosen) + [None]):
            start = k * per_pattern
            pattern = patterns[number] if number is not None else None
            previous = chosen[k - 1] if k > 0 else None
            if previous is not None:
                unloads[start] = longest
            for i in range(longest):
                row = values[start + i]
                row[:] = shift_row
                row[column["scan_en"]] = 1
                row[column["clk"]] = 1
                row[column["axi_clk"]] = 1
                for index, chain in enumerate(chains):
                    j = i - (longest - len(chain))
                    if pattern is not None and j >= 0:
                        flop, _, in_parity = chain[j]
                        row[column[f"scan_in[{index}]"]] = pattern["state"][flop] ^ in_parity
                    if previous is not None and i < len(chain):
                        strobes[start + i, scan_out_index[f"scan_out[{index}]"]] = 1
                        owner[start + i] = previous
            if pattern is None:
                break
            for i in (0, 1):
                row = values[start + longest + i]
                row[:] = shift_row
                for name in input_names:
                    row[column[name]] = pattern["inputs"][name]
                row[column["scan_en"]] = int(pattern["kind"] == "shift")
                if i == 1:
                    for port in pattern["clocks"]:
                        row[column[port]] = 1
            strobes[start + longest + 1, :] = 1
            owner[start + longest + 1] = number
        return values, strobes, owner, unloads

    def spot(cycle, strobe):
        offset = cycle % per_pattern
        name = model.outputs[strobe][0]
        if offset == longest + 1:
            return ("output", name)
        return ("unload", int(name[len("scan_out["):-1]), offset)

    # Scan inputs during an unload carry the next load, or the fill after the last pattern
    fill = numpy.array([name.startswith("scan_in[") for name in drive_names], dtype=numpy.int8)
    values, strobe_cycles, owner, unloads = schedule([0])
    state_nodes = [flop.state for flop in model.flops]
    capture_nodes = [flop.capture for flop in model.flops]

    # Only the shift path, the clocks and the outputs are evaluated; the functional inputs of the
    # flip-flops and clock gates count only where a fault turns a scan enable off
    roots = list(strobe_nodes)
    barrier = numpy.zeros(count, dtype=numpy.int8)
    opened = {}
    for flop in model.flops:
        roots += [flop.clock_pin, flop.scd_pin, flop.sce_pin] + flop.internal
        barrier[flop.d_pin] = 1
        opened[flop.sce_pin] = flop.d_pin
    for gate_pin, enable_pin in model.gate_pins:
        barrier[gate_pin] = 1
        opened[enable_pin] = gate_pin

    def extra_roots(fault):
        if rep_mechanism[fault] != 2:
            return []
        found = []
        seen = {fault_node[fault]}
        stack = [fault_node[fault]]
        while stack:
            node = stack.pop()
            if node in opened:
                found.append(opened[node])
                continue
            for target in engine.fanouts[node]:
                if target not in seen and model.op[target] in (BUF, NOT):
                    seen.add(target)
                    stack.append(target)
        return found

    def run_sequence(faults, start):
        extras = [extra_roots(f) for f in faults]
        detected, where = engine.sequence_simulate(drive_nodes, values, fill, unloads, state_nodes, capture_nodes,
                                                   start, strobe_nodes, strobe_cycles, roots, barrier, extras,
                                                   fault_node[faults], effective[faults])
        return detected, where

    # Clock faults are graded from both constant starts, since a stopped flip-flop holds some constant
    clock_faults = numpy.array([r for r in sequence_faults if rep_mechanism[r] == 0], dtype=numpy.int64)
    other_faults = numpy.array(sorted((r for r in sequence_faults if rep_mechanism[r] > 0),
                                      key=lambda r: (rep_mechanism[r], fault_node[r])), dtype=numpy.int64)
    began = time.time()
    detected_x, where_x = run_sequence(other_faults, -1)
    detected_0, where_0 = run_sequence(clock_faults, 0)
    detected_1, where_1 = run_sequence(clock_faults, 1)
    log(f"chain test simulated in {time.time() - began:.0f} s")
    sequence_where = {}

    def settle(fault, cycle, strobe):
        fault_class[fault] = 0
        fault_pattern[fault] = owner[cycle]
        sequence_where[fault] = spot(cycle, strobe)

    for k, fault in enumerate(other_faults):
        if detected_x[k] >= 0:
            settle(fault, detected_x[k], where_x[k])
        else:
            fault_class[fault] = CLASSES.index("ND-shift")
            cause[fault] = "shift fault left unknown by the chain test"
    for k, fault in enumerate(clock_faults):
        if detected_0[k] >= 0 and detected_1[k] >= 0:
            settle(fault, detected_0[k], where_0[k])
        else:
            fault_class[fault] = CLASSES.index("ND-shift")
            cause[fault] = "shift fault left unknown by the chain test"
    shown = sum(1 for f in sequence_faults if fault_class[f] == 0)
    log(f"chain test: {shown} of {len(sequence_faults)} detected")

    # Constants of the tie cells, with every input unknown
    one = numpy.zeros(count, dtype=WORD)
    zero = numpy.zeros(count, dtype=WORD)
    engine.simulate(one, zero)
    constant = numpy.full(count, -1, dtype=numpy.int8)
    constant[one == numpy.uint64(0xFFFFFFFFFFFFFFFF)] = 1
    constant[zero == numpy.uint64(0xFFFFFFFFFFFFFFFF)] = 0

    # Reach of every node to an observed point and to the macros, through gates the constants leave open
    def reach(roots):
        seen = numpy.zeros(count, dtype=bool)
        stack = list(roots)
        for node in stack:
            seen[node] = True
        while stack:
            node = stack.pop()
            op = model.op[node]
            fanin = model.fanin[node]
            for source in fanin:
                if seen[source]:
                    continue
                if op in (AND, NAND) and any(constant[other] == 0 for other in fanin if other != source):
                    continue
                if op in (OR, NOR) and any(constant[other] == 1 for other in fanin if other != source):
                    continue
                seen[source] = True
                stack.append(source)
        return seen

    to_observed = reach(observed_nodes)
    macro_pins = [node for _, pins, _ in model.macro_inputs for _, node in pins]
    to_macro = reach(macro_pins)
    capture_faults = []
    for root in representatives:
        if fault_class[root] >= 0:
            continue
        node = fault_node[root]
        if constant[node] == fault_stuck[root] and not pulse[node]:
            fault_class[root] = CLASSES.index("UT-tied")
        elif rep_mechanism[root] == 0:
            # A clock branch that reaches no flip-flop
            fault_class[root] = CLASSES.index("ND-sram") if to_macro[node] else CLASSES.index("UT-blocked")
            cause[root] = "SRAM clock branch"
        elif not to_observed[node]:
            fault_class[root] = CLASSES.index("ND-sram") if to_macro[node] else CLASSES.index("UT-blocked")
            cause[root] = "observed only at SRAM inputs"
        else:
            capture_faults.append(root)
    log(f"structure: {len(capture_faults)} collapsed faults left for capture patterns")

    # Pattern blocks
    input_nodes = [model.inputs[name] for name in input_names]
    all_ones = numpy.uint64(0xFFFFFFFFFFFFFFFF)

    def block_rails(block):
        one = numpy.zeros(count, dtype=WORD)
        zero = numpy.zeros(count, dtype=WORD)
        fill = block + [block[0]] * (64 - len(block))
        state_matrix = numpy.array([p["state"] for p in fill], dtype=numpy.uint8)
        packed_state = numpy.packbits(state_matrix, axis=0, bitorder="little")
        state_words = packed_state.T.copy().view(WORD).reshape(-1)
        one[state_nodes] = state_words
        zero[state_nodes] = ~state_words
        for name, node in zip(input_names, input_nodes):
            word = 0
            for bit, pattern in enumerate(fill):
                word |= pattern["inputs"][name] << bit
            one[node] = numpy.uint64(word)
            zero[node] = ~numpy.uint64(word)
        for port, node in (("clk", model.inputs["clk"]), ("axi_clk", model.inputs["axi_clk"])):
            word = 0
            for bit, pattern in enumerate(fill):
                word |= int(port in pattern["clocks"]) << bit
            one[node] = numpy.uint64(word)
            zero[node] = ~numpy.uint64(word)
        scan_word = 0
        for bit, pattern in enumerate(fill):
            scan_word |= int(pattern["kind"] == "shift") << bit
        one[scan_en] = numpy.uint64(scan_word)
        zero[scan_en] = ~numpy.uint64(scan_word)
        one[model.inputs["test_mode"]] = all_ones
        zero[model.inputs["test_mode"]] = 0
        engine.simulate(one, zero)
        return one, zero

    remaining = numpy.array(capture_faults, dtype=numpy.int64)

    def grade(block, first_index):
        """Fault-simulate a block against the remaining faults; drop the detected ones"""
        nonlocal remaining
        one, zero = block_rails(block)
        detected, where, value = engine.fault_simulate(one, zero, fault_node[remaining], effective[remaining])
        usable = numpy.uint64((1 << len(block)) - 1) if len(block) < 64 else all_ones
        detected &= usable
        hit = detected != 0
        return hit, detected

    def random_pattern():
        state = random.integers(0, 2, size=len(model.flops), dtype=numpy.int8)
        inputs = {name: int(random.integers(0, 2)) for name in input_names}
        for name in ("rst_n", "axi_rst_n"):
            inputs[name] = int(random.integers(0, 8) != 0)
        clock = ("clk",) if random.integers(0, 4) != 0 else ("axi_clk",)
        return {"kind": "capture", "clocks": clock, "state": state, "inputs": inputs}

    # Random patterns until a block finds few new faults
    began = time.time()
    quiet = 0
    for block_number in range(args.random_blocks):
        block = [random_pattern() for _ in range(64)]
        hit, detected = grade(block, len(patterns))
        firsts = set()
        for k in numpy.nonzero(hit)[0]:
            firsts.add(int(detected[k] & (~detected[k] + numpy.uint64(1))).bit_length() - 1)
        kept = sorted(firsts)
        patterns += [block[bit] for bit in kept]
        newly = int(hit.sum())
        for fault in remaining[hit]:
            fault_class[fault] = 0
        remaining = remaining[~hit]
        if block_number % 10 == 0:
            log(f"random block {block_number}: {newly} new, {len(remaining)} left, {len(patterns)} patterns")
        quiet = quiet + 1 if newly < args.random_stop else 0
        if quiet >= 3:
            break
    log(f"random patterns: {len(patterns) - 1} kept, {len(remaining)} faults left, {time.time() - began:.0f} s")

    # Deterministic tests from the solver
    sat_status = {}
    if not args.skip_sat and len(remaining):
        began = time.time()
        global GENERATOR
        GENERATOR = solver.Generator(model, observed_nodes, engine.fanouts, args.budget)
        context = multiprocessing.get_context("fork")
        with context.Pool(args.threads) as pool:
            targets = list(remaining)
            for position in range(0, len(targets), args.sat_batch):
                batch = [f for f in targets[position:position + args.sat_batch] if fault_class[f] < 0]
                jobs = [(int(fault_node[f]), int(effective[f])) for f in batch]
                results = pool.map(target_fault, jobs, chunksize=4)
                cubes = []
                for fault, (status, cube, proof) in zip(batch, results):
                    if status is True:
                        cubes.append((fault, cube))
                    else:
                        fault_class[fault] = CLASSES.index(proof)
                        cause[fault] = {"ND-sram": "needs SRAM read data", "ND-test-mode": "held by test_mode or scan_en",
                                        "ND-aborted": "solver budget"}.get(proof, "")
                block = pack(cubes, random, model, input_names, state_nodes)
                before = len(remaining)
                for start in range(0, len(block), 64):
                    chunk = block[start:start + 64]
                    hit, detected = grade(chunk, len(patterns))
                    for fault in remaining[hit]:
                        fault_class[fault] = 0
                    remaining = remaining[~hit]
                    patterns += chunk
                missed = [fault for fault, _ in cubes if fault_class[fault] != 0]
                for fault in missed:
                    log(f"a solver test missed {model.label[fault_node[fault]]} stuck at {fault_stuck[fault]}")
                    fault_class[fault] = CLASSES.index("ND-aborted")
                    cause[fault] = "solver test not confirmed"
                remaining = numpy.array([f for f in remaining if fault_class[f] < 0], dtype=numpy.int64)
                log(f"solver batch: {len(cubes)} tests in {len(block)} patterns, "
                    f"{before - len(remaining)} dropped, {len(remaining)} left, {time.time() - began:.0f} s")
    for fault in remaining:
        if fault_class[fault] < 0:
            fault_class[fault] = CLASSES.index("ND-aborted")
            cause[fault] = "not targeted"

    # Final grading in pattern order names each fault's first pattern
    log(f"final grading of {len(patterns)} patterns")
    remaining = numpy.array([f for f in capture_faults if fault_class[f] == 0], dtype=numpy.int64)
    expected = []
    for start in range(0, len(patterns), 64):
        block = patterns[start:start + 64]
        one, zero = block_rails(block)
        for bit in range(len(block)):
            rails = []
            for node in observed_nodes:
                if (one[node] >> numpy.uint64(bit)) & numpy.uint64(1):
                    rails.append("1")
                elif (zero[node] >> numpy.uint64(bit)) & numpy.uint64(1):
                    rails.append("0")
                else:
                    rails.append("X")
            expected.append(rails)
        if len(remaining) == 0:
            continue
        detected, where, value = engine.fault_simulate(one, zero, fault_node[remaining], effective[remaining])
        usable = numpy.uint64((1 << len(block)) - 1) if len(block) < 64 else all_ones
        detected &= usable
        hit = detected != 0
        for k in numpy.nonzero(hit)[0]:
            fault = remaining[k]
            bit = int(detected[k] & (~detected[k] + numpy.uint64(1))).bit_length() - 1
            fault_pattern[fault] = start + bit
            fault_where[fault] = where[k]
            fault_value[fault] = value[k]
        remaining = remaining[~hit]
    if len(remaining):
        raise RuntimeError(f"{len(remaining)} faults detected earlier are not detected by the final pattern set")

    # Shift faults that the chain test leaves unknown, through the first patterns back to back,
    # with every node evaluated
    left = numpy.array([f for f in sequence_faults if fault_class[f] == CLASSES.index("ND-shift")
                        and rep_mechanism[f] == 2], dtype=numpy.int64)
    if len(left):
        chosen = list(range(min(args.shift_patterns, len(patterns))))
        values, strobe_cycles, owner, unloads = schedule(chosen)
        began = time.time()
        detected, where = engine.sequence_simulate(drive_nodes, values, fill, unloads, state_nodes, capture_nodes,
                                                   -1, strobe_nodes, strobe_cycles, observed_nodes,
                                                   numpy.zeros(count, dtype=numpy.int8), [[] for _ in left],
                                                   fault_node[left], effective[left])
        for k, fault in enumerate(left):
            if detected[k] >= 0:
                settle(fault, detected[k], where[k])
            else:
                cause[fault] = f"shift fault left unknown by patterns 0 to {chosen[-1]}"
        log(f"shift faults through patterns 0 to {chosen[-1]}: {int((detected >= 0).sum())} of {len(left)} "
            f"detected in {time.time() - began:.0f} s")

    # Every fault takes its representative's class
    for fault in range(fault_count):
        root = representative[fault]
        if fault != root:
            fault_class[fault] = fault_class[root]
            fault_pattern[fault] = fault_pattern[root]
            fault_where[fault] = fault_where[root]
            fault_value[fault] = fault_value[root]
    if (fault_class < 0).any():
        raise RuntimeError("a fault has no class")

    # Faults that disturb the shift are graded by the chain test alone
    for fault in range(fault_count):
        shifting = rep_mechanism[fault] in (1, 2) or (rep_mechanism[fault] == 0 and clocks_flops[fault_node[fault]])
        if shifting and CLASSES[fault_class[fault]].startswith("UT"):
            name, cell_name, pin, node, is_output = model.sites[fault // 2]
            raise RuntimeError(f"shift fault {name}/{pin} stuck at {fault % 2} is in class UT")

    elapsed = time.time() - started
    write_outputs(args, netlist, model, cells, chains, chain_clock, longest, input_names, shift_inputs,
                  observed_names, patterns, expected, load_strings, fault_class, fault_pattern, fault_where,
                  fault_value, sequence_where, rep_mechanism, representative, representatives, flop_position,
                  elapsed, cause)


def clock_port(model, node):
    while model.op[node] != INPUT:
        fanin = model.fanin[node]
        if model.op[node] == AND and len(fanin) == 2:
            node = fanin[0] if model.pulse[fanin[0]] else fanin[1]
        else:
            node = fanin[0]
    name = model.label[node]
    return name[len("port "):]


GENERATOR = None


def target_fault(job):
    node, stuck = job
    status, cube = GENERATOR.solve(node, stuck, "test")
    if status is True:
        return True, cube, None
    if status is None:
        return None, None, "ND-aborted"
    status, _ = GENERATOR.solve(node, stuck, "proof")
    if status is None:
        return None, None, "ND-aborted"
    if status is False:
        return False, None, "UT-redundant"
    status, _ = GENERATOR.solve(node, stuck, "sram")
    if status is None:
        return None, None, "ND-aborted"
    return False, None, "ND-sram" if status else "ND-test-mode"


def pack(cubes, random, model, input_names, state_nodes):
    """Merge tests whose set bits agree, then fill the rest at random"""
    slots = []
    for fault, cube in cubes:
        for slot in slots:
            if all(slot.get(node, value) == value for node, value in cube.items()):
                slot.update(cube)
                break
        else:
            slots.append(dict(cube))
    state_index = {node: i for i, node in enumerate(state_nodes)}
    patterns = []
    for slot in slots:
        state = random.integers(0, 2, size=len(state_nodes), dtype=numpy.int8)
        inputs = {name: int(random.integers(0, 2)) for name in input_names}
        for name in ("rst_n", "axi_rst_n"):
            inputs[name] = int(random.integers(0, 8) != 0)
        clocks = ("clk",)
        for node, value in slot.items():
            label = model.label[node]
            if node in state_index:
                state[state_index[node]] = value
            elif label.startswith("port "):
                port = label[len("port "):]
                if port in inputs:
                    inputs[port] = value
        if slot.get(model.inputs["axi_clk"]) == 1:
            clocks = ("axi_clk",)
        patterns.append({"kind": "capture", "clocks": clocks, "state": state, "inputs": inputs})
    return patterns


def write_outputs(args, netlist, model, cells, chains, chain_clock, longest, input_names, shift_inputs,
                  observed_names, patterns, expected, load_strings, fault_class, fault_pattern, fault_where,
                  fault_value, sequence_where, rep_mechanism, representative, representatives, flop_position,
                  elapsed, cause):
    import report
    report.write_all(args, netlist, model, cells, chains, chain_clock, longest, input_names, shift_inputs,
                     observed_names, patterns, expected, load_strings, fault_class, fault_pattern, fault_where,
                     fault_value, sequence_where, rep_mechanism, representative, representatives, flop_position,
                     elapsed, cause)


if __name__ == "__main__":
    main()
