# Pattern file, chain description, fault list and coverage report

import os

import model as structure

CLASSES = ["DT", "UT-tied", "UT-blocked", "UT-redundant", "ND-sram", "ND-test-mode", "ND-shift", "ND-aborted"]
MECHANISMS = ["clock", "chain", "shift", "capture"]
CYCLE_NS = 50


def flip(value, invert):
    if value == "X" or not invert:
        return value
    return "1" if value == "0" else "0"


def write_all(args, netlist, model, cells, chains, chain_clock, longest, input_names, shift_inputs,
              observed_names, patterns, expected, load_strings, fault_class, fault_pattern, fault_where,
              fault_value, sequence_where, rep_mechanism, representative, representatives, flop_position,
              elapsed, cause):
    out = args.out
    output_names = [name for name, _ in model.outputs]
    output_index = {name: i for i, name in enumerate(output_names)}
    outputs_count = len(output_names)
    flop_names = [flop.name for flop in model.flops]

    # Chain description
    with open(os.path.join(out, "gibli_eq.chains"), "w") as chain_file:
        chain_file.write("# Gibli-EQ scan chains of the routed netlist, written by the test generator\n")
        chain_file.write("# Flip-flops in shift order: position 0 is next to scan_out. The last field is the\n")
        chain_file.write("# inversion between the flip-flop and scan_out.\n")
        for index, chain in enumerate(chains):
            chain_file.write(f"chain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] "
                             f"length {len(chain)} clock {chain_clock[index]}\n")
            for position, (number, out_parity, in_parity) in enumerate(chain):
                chain_file.write(f"{position} {flop_names[number]} {out_parity}\n")

    # Patterns
    with open(os.path.join(out, "gibli_eq.patterns"), "w") as pattern_file:
        write = pattern_file.write
        write("# Gibli-EQ stuck-at scan patterns, written by the test generator\n")
        write("# Protocol: specification, section Test. Strings list chain bits in shift order and hold port values.\n")
        write(f"format gibli-scan-patterns 1\n")
        write(f"design {netlist.module}\n")
        write(f"cycle {CYCLE_NS} input 0 strobe 20 pulse 25 50\n")
        write("constant test_mode 1\n")
        write(f"load_cycles {longest}\n")
        for index, chain in enumerate(chains):
            write(f"chain {index} scan_in[{index}] scan_out[{index}] {len(chain)} {chain_clock[index]}\n")
        write(f"inputs {len(input_names)} {' '.join(input_names)}\n")
        write(f"outputs {len(output_names)} {' '.join(output_names)}\n")
        shift = "".join("S" if name.startswith("scan_in[") else str(shift_inputs[name]) for name in input_names)
        write(f"shift_inputs {shift}\n")
        write(f"patterns {len(patterns)}\n")
        for number, pattern in enumerate(patterns):
            write(f"pattern {number} {pattern['kind']} {','.join(pattern['clocks'])}\n")
            for index, chain in enumerate(chains):
                bits = "".join(str(int(pattern["state"][flop]) ^ in_parity) for flop, _, in_parity in chain)
                write(f"load {index} {bits}\n")
            write(f"input {''.join(str(pattern['inputs'][name]) for name in input_names)}\n")
            values = expected[number]
            write(f"output {''.join(values[output_index[name]] for name in output_names)}\n")
            for index, chain in enumerate(chains):
                bits = "".join(flip(values[outputs_count + flop], out_parity) for flop, out_parity, _ in chain)
                write(f"unload {index} {bits}\n")
            write("end\n")

    # Fault list
    groups = structure.GROUPS
    totals = {group: [0] * len(CLASSES) for group in groups}
    collapsed = {group: [0] * len(CLASSES) for group in groups}
    root_set = set(int(r) for r in representatives)
    with open(os.path.join(out, "gibli_eq.faults"), "w") as fault_file:
        fault_file.write("#id\tinstance\tpin\tstuck\tclass\tmechanism\tgroup\tpattern\twhere\tfaulty\trepresentative\n")
        for fault in range(len(fault_class)):
            name, cell_name, pin, node, is_output = model.sites[fault // 2]
            group = model.instance_group[name]
            root = int(representative[fault])
            kind = CLASSES[fault_class[fault]]
            where = "-"
            faulty = "-"
            if kind == "DT":
                if root in sequence_where:
                    spot = sequence_where[root]
                    values = expected[int(fault_pattern[fault])]
                    if spot[0] == "output":
                        good = values[output_index[spot[1]]]
                        where = f"output:{spot[1]}"
                    else:
                        flop, out_parity, _ = chains[spot[1]][spot[2]]
                        good = flip(values[outputs_count + flop], out_parity)
                        where = f"unload:{spot[1]}:{spot[2]}"
                    faulty = {"0": "1", "1": "0"}.get(good, "X")
                else:
                    index = int(fault_where[fault])
                    value = str(int(fault_value[fault]))
                    if index < outputs_count:
                        where = f"output:{output_names[index]}"
                        faulty = value
                    else:
                        chain, position, out_parity, _ = flop_position[index - outputs_count]
                        where = f"unload:{chain}:{position}"
                        faulty = flip(value, out_parity)
            pattern = str(int(fault_pattern[fault])) if kind == "DT" else "-"
            fault_file.write(f"{fault}\t{name}\t{pin}\t{fault % 2}\t{kind}\t{MECHANISMS[rep_mechanism[fault]]}\t"
                             f"{group}\t{pattern}\t{where}\t{faulty}\t{root}\n")
            totals[group][fault_class[fault]] += 1
            if fault == root:
                collapsed[group][fault_class[fault]] += 1

    # Coverage report
    def coverage(row):
        detected = row[0]
        untestable = row[1] + row[2] + row[3]
        total = sum(row)
        test = 100.0 * detected / (total - untestable) if total > untestable else 100.0
        fault = 100.0 * detected / total if total else 100.0
        return total, test, fault

    def summed(table):
        return [sum(table[group][k] for group in groups) for k in range(len(CLASSES))]

    full = summed(totals)
    short = summed(collapsed)
    if sum(full) != len(fault_class) or sum(short) != len(root_set):
        raise RuntimeError("the groups do not add up to the totals")
    cycles = len(patterns) * (longest + 2) + longest
    with open(os.path.join(out, "gibli_eq.coverage"), "w") as cover:
        write = cover.write
        write("Gibli-EQ stuck-at coverage, written by the test generator\n\n")
        write(f"netlist            {os.path.basename(args.netlist)}\n")
        write(f"seed               {args.seed}\n")
        write(f"conflict budget    {args.budget}\n")
        write(f"patterns           {len(patterns)} (1 chain test)\n")
        write(f"tester cycles      {cycles}, {cycles * CYCLE_NS / 1e6:.2f} ms at {1000 // CYCLE_NS} MHz\n")
        write(f"excluded cells     " + ", ".join(f"{kind} {n}" for kind, n in model.excluded.items()) +
              f", macros {len(model.macros)}\n\n")
        for title, row in (("full list", full), ("collapsed list", short)):
            total, test, fault = coverage(row)
            write(f"{title:<18} faults {total}, test coverage {test:.2f}%, fault coverage {fault:.2f}%\n")
        write("\nclass              full  collapsed\n")
        for k, kind in enumerate(CLASSES):
            write(f"{kind:<16} {full[k]:>7} {short[k]:>10}\n")
        write("\ngroup                faults       DT       UT       ND   test cov  fault cov  collapsed test cov\n")
        for group in groups:
            row = totals[group]
            total, test, fault = coverage(row)
            _, short_test, _ = coverage(collapsed[group])
            if total == 0:
                continue
            write(f"{group:<16} {total:>10} {row[0]:>8} {sum(row[1:4]):>8} {sum(row[4:]):>8} {test:>9.2f}% "
                  f"{fault:>9.2f}% {short_test:>9.2f}%\n")
        total, test, fault = coverage(full)
        causes = {}
        for number in range(len(fault_class)):
            kind = CLASSES[fault_class[number]]
            if kind.startswith("ND"):
                root = int(representative[number])
                key = (kind, cause.get(root, ""))
                counts = causes.setdefault(key, [0, 0])
                counts[0] += 1
                counts[1] += number == root
        write(f"{'total':<16} {total:>10} {full[0]:>8} {sum(full[1:4]):>8} {sum(full[4:]):>8} {test:>9.2f}% "
              f"{fault:>9.2f}%\n")
        write("\nundetected          cause                                         full  collapsed\n")
        for (kind, reason), (number, roots) in sorted(causes.items()):
            write(f"{kind:<16}     {reason:<42} {number:>7} {roots:>10}\n")
    # The report holds nothing that depends on the run, so that its checksum repeats
    print(open(os.path.join(out, "gibli_eq.coverage")).read())
    print(f"threads            {args.threads}")
    print(f"run time           {elapsed:.0f} s")
