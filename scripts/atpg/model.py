# Capture model of the routed netlist

import re

from reader import evaluate, parse_function

INPUT, CONST0, CONST1, XSOURCE, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR = range(12)

EXCLUDED = {
    "fill": r"__fill_\d+$",
    "tap": r"__tapvpwrvgnd_\d+$",
    "decap": r"__decap_\d+$",
    "antenna diode": r"__diode_\d+$",
    "tie": r"__conb_\d+$",
}
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_PORTS = ("clk", "axi_clk")
TEST_PORTS = ("test_mode", "scan_en")

GROUP_NAMES = [
    ("spares", r"^spare_"),
    ("clock_tree", r"(^|/)(clkbuf|clkload|clkinv|cts)"),
    ("hold_buffers", r"(^|/)(hold|crossing_hold)\d"),
    ("repair_buffers", r"(^|/)(rebuffer|load_slew|remap|split|wire|max_length|max_cap|antbuf|antload|input|output)\d"),
]
GROUP_PREFIXES = [
    ("loader", "u_load/"),
    ("cell_store", "u_cell_store/"),
    ("chan_store", "u_chan_store/"),
    ("sequencer", "u_seq/"),
    ("prior_store", "u_prior_store/"),
    ("mapper", "u_mapper/"),
    ("canceller", "u_canceller/"),
    ("mmse", "u_mmse/"),
    ("out_fifo", "u_out/"),
    ("registers", "u_regs/"),
    ("self_test", "u_mbist/"),
    ("reset_sync", "u_core_rst/"),
    ("reset_sync", "u_axi_rst/"),
    ("top", "u_gate_"),
]
GROUPS = ["loader", "cell_store", "chan_store", "sequencer", "prior_store", "mapper", "canceller", "mmse",
          "out_fifo", "registers", "self_test", "reset_sync", "top", "clock_tree", "hold_buffers", "repair_buffers",
          "spares"]


def group_of(name):
    for group, pattern in GROUP_NAMES:
        if re.search(pattern, name):
            return group
    for group, prefix in GROUP_PREFIXES:
        if name.startswith(prefix):
            return group
    if "/" in name:
        raise ValueError(f"instance {name} has a prefix of no unit")
    return "top"


def excluded_kind(cell):
    for kind, pattern in EXCLUDED.items():
        if re.search(pattern, cell):
            return kind
    return None


class Flop:
    __slots__ = ("name", "state", "capture", "clock_pin", "q_pin", "scd_pin", "sce_pin", "d_pin", "internal", "domain")


class Model:
    def __init__(self):
        self.op = []
        self.fanin = []
        self.pulse = []
        self.label = []

    def add(self, op, fanin=(), pulse=False, label=""):
        self.op.append(op)
        self.fanin.append(list(fanin))
        self.pulse.append(pulse)
        self.label.append(label)
        return len(self.op) - 1


def build(netlist, cells):
    model = Model()
    model.excluded = {kind: 0 for kind in EXCLUDED}
    model.macros = []
    driver = {}

    # Ports
    model.inputs = {}
    for name in netlist.inputs:
        node = model.add(INPUT, pulse=name in CLOCK_PORTS, label=f"port {name}")
        model.inputs[name] = node
        driver[name] = node

    # Clock network: buffers and inverters from the clock ports, and clock gates
    loads = {}
    for instance in netlist.instances:
        if excluded_kind(instance.cell) not in (None, "tie"):
            continue
        for pin, net in instance.pins.items():
            cell = cells.get(instance.cell)
            if cell is not None and pin in cell.inputs:
                loads.setdefault(net, []).append((instance, pin))
            elif instance.cell == MACRO and not pin.startswith("dout"):
                loads.setdefault(net, []).append((instance, pin))
    clock_cells = set()
    clock_nets = set(CLOCK_PORTS)
    pending = list(CLOCK_PORTS)
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            cell = cells.get(instance.cell)
            if instance.cell == MACRO:
                if pin not in ("clk0", "clk1"):
                    raise ValueError(f"clock net {net} reaches {instance.name} pin {pin}")
                continue
            if cell.next_state is not None:
                if pin != cell.clocked_on:
                    raise ValueError(f"clock net {net} reaches {instance.name} pin {pin}")
                continue
            if cell.clock_gate:
                if pin != "CLK":
                    raise ValueError(f"clock net {net} reaches {instance.name} pin {pin}")
            elif len(cell.inputs) != 1 or len(cell.outputs) != 1:
                raise ValueError(f"clock net {net} reaches {instance.cell} {instance.name}")
            if instance.name in clock_cells:
                continue
            clock_cells.add(instance.name)
            for output in cell.outputs:
                out_net = instance.pins.get(output)
                if out_net:
                    clock_nets.add(out_net)
                    pending.append(out_net)
    model.clock_cells = clock_cells

    # Output pin nodes first, so that every net has its driver
    model.sites = []
    model.site_index = {}
    model.instance_group = {}
    output_nodes = {}
    used = []
    for instance in netlist.instances:
        kind = excluded_kind(instance.cell)
        if instance.cell == MACRO:
            model.macros.append(instance)
            for pin, net in instance.pins.items():
                if pin.startswith("dout") and net:
                    driver[net] = model.add(XSOURCE, label=f"{instance.name}/{pin}")
            continue
        if kind == "tie":
            model.excluded[kind] += 1
            for pin, net in instance.pins.items():
                if net:
                    driver[net] = model.add(CONST1 if pin == "HI" else CONST0, label=f"tie {instance.name}/{pin}")
            continue
        if kind is not None:
            model.excluded[kind] += 1
            continue
        cell = cells[instance.cell]
        pulse = instance.name in clock_cells
        model.instance_group[instance.name] = group_of(instance.name)
        for pin in cell.outputs:
            node = model.add(BUF, pulse=pulse, label=f"{instance.name}/{pin}")
            output_nodes[(instance.name, pin)] = node
            net = instance.pins.get(pin)
            if net:
                if net in driver:
                    raise ValueError(f"net {net} has two drivers")
                driver[net] = node
        used.append((instance, cell, pulse))

    # Input pins and cell functions
    model.flops = []
    model.gates = []
    model.gate_pins = []
    for instance, cell, pulse in used:
        pin_nodes = {}
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if not net:
                raise ValueError(f"{instance.name} pin {pin} is unconnected")
            if net not in driver:
                raise ValueError(f"net {net} at {instance.name}/{pin} has no driver")
            if cell.clock_gate or cell.next_state is not None:
                pin_pulse = pin in ("CLK", cell.clocked_on)
            else:
                pin_pulse = pulse
            node = model.add(BUF, [driver[net]], pulse=pin_pulse, label=f"{instance.name}/{pin}")
            pin_nodes[pin] = node
            add_site(model, instance, pin, node, False)
        for pin in cell.outputs:
            add_site(model, instance, pin, output_nodes[(instance.name, pin)], True)

        if cell.next_state is not None:
            flop = Flop()
            flop.name = instance.name
            flop.state = model.add(INPUT, label=f"state {instance.name}")
            first_internal = len(model.op)
            (q_pin,) = [pin for pin in cell.outputs]
            model.fanin[output_nodes[(instance.name, q_pin)]] = [flop.state]
            next_node = expression(model, parse_function(cell.next_state), pin_nodes, instance.name)
            clock = pin_nodes[cell.clocked_on]
            hold = model.add(AND, [model.add(NOT, [clock]), flop.state])
            take = model.add(AND, [clock, next_node])
            flop.capture = model.add(OR, [take, hold], label=f"capture {instance.name}")
            flop.internal = list(range(first_internal, flop.capture + 1))
            flop.d_pin = pin_nodes["D"]
            flop.clock_pin = clock
            flop.q_pin = output_nodes[(instance.name, q_pin)]
            flop.scd_pin = pin_nodes.get("SCD")
            flop.sce_pin = pin_nodes.get("SCE")
            if flop.scd_pin is None or flop.sce_pin is None:
                raise ValueError(f"flip-flop {instance.name} is not a scan flip-flop")
            model.flops.append(flop)
            continue
        if cell.clock_gate:
            model.gate_pins.append((pin_nodes["GATE"], pin_nodes["SCE"]))
            enable = model.add(OR, [pin_nodes["GATE"], pin_nodes["SCE"]])
            model.fanin[output_nodes[(instance.name, "GCLK")]] = [model.add(AND, [pin_nodes["CLK"], enable], pulse=True)]
            continue
        if cell.latch:
            raise ValueError(f"latch {instance.name} is not supported")
        for pin, function in cell.outputs.items():
            if function is None:
                raise ValueError(f"{instance.cell} pin {pin} has no function")
            if pulse:
                root = pin_nodes[cell.inputs[0]]
            else:
                root = expression(model, parse_function(function), pin_nodes, instance.name)
            model.fanin[output_nodes[(instance.name, pin)]] = [root]
        model.gates.append((instance, cell, pin_nodes, {pin: output_nodes[(instance.name, pin)] for pin in cell.outputs}))

    # Macro pins
    model.macro_inputs = []
    for instance in model.macros:
        pins = []
        for pin, net in instance.pins.items():
            if pin.startswith("dout") or not net:
                continue
            if net not in driver:
                raise ValueError(f"net {net} at {instance.name}/{pin} has no driver")
            pins.append((pin, driver[net]))
        outputs = [driver[net] for pin, net in instance.pins.items() if pin.startswith("dout") and net]
        model.macro_inputs.append((instance.name, pins, outputs))

    # Observed outputs
    model.outputs = []
    for name in netlist.outputs:
        if name not in driver:
            raise ValueError(f"output {name} has no driver")
        model.outputs.append((name, driver[name]))
    model.driver = driver
    return model


def add_site(model, instance, pin, node, is_output):
    model.site_index[(instance.name, pin)] = len(model.sites)
    model.sites.append((instance.name, instance.cell, pin, node, is_output))


def expression(model, tree, pins, name):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return model.add(CONST1 if tree[1] else CONST0)
    if kind == "not":
        return model.add(NOT, [expression(model, tree[1][0], pins, name)])
    terms = [expression(model, term, pins, name) for term in tree[1]]
    return model.add({"and": AND, "or": OR, "xor": XOR}[kind], terms)


def levelize(model):
    count = len(model.op)
    fanout_count = [0] * count
    pending = [len(fanin) for fanin in model.fanin]
    fanouts = [[] for _ in range(count)]
    for node, fanin in enumerate(model.fanin):
        for source in fanin:
            fanouts[source].append(node)
    order = [node for node in range(count) if pending[node] == 0]
    index = 0
    while index < len(order):
        node = order[index]
        index += 1
        for target in fanouts[node]:
            pending[target] -= 1
            if pending[target] == 0:
                order.append(target)
    if len(order) != count:
        loop = [model.label[node] for node in range(count) if pending[node] > 0][:10]
        raise ValueError(f"combinational loop through {loop}")
    return order


def renumber(model, order):
    new = [0] * len(order)
    for position, node in enumerate(order):
        new[node] = position
    model.op = [model.op[node] for node in order]
    model.fanin = [[new[source] for source in model.fanin[node]] for node in order]
    model.pulse = [model.pulse[node] for node in order]
    model.label = [model.label[node] for node in order]
    model.inputs = {name: new[node] for name, node in model.inputs.items()}
    model.sites = [(a, b, c, new[node], e) for a, b, c, node, e in model.sites]
    for flop in model.flops:
        for field in ("state", "capture", "clock_pin", "q_pin", "scd_pin", "sce_pin", "d_pin"):
            setattr(flop, field, new[getattr(flop, field)])
        flop.internal = [new[node] for node in flop.internal]
    model.macro_inputs = [(name, [(pin, new[node]) for pin, node in pins], [new[node] for node in outputs])
                          for name, pins, outputs in model.macro_inputs]
    model.outputs = [(name, new[node]) for name, node in model.outputs]
    model.gate_pins = [(new[a], new[b]) for a, b in model.gate_pins]
    model.driver = {net: new[node] for net, node in model.driver.items()}
    model.gates = [(instance, cell, {p: new[n] for p, n in pins.items()}, {p: new[n] for p, n in outs.items()})
                   for instance, cell, pins, outs in model.gates]


def single_output_constants(cell):
    """Input stuck values that force the output of a one-output cell to a constant"""
    if len(cell.outputs) != 1 or len(cell.inputs) > 6:
        return []
    (out, function), = cell.outputs.items()
    tree = parse_function(function)
    forced = []
    inputs = cell.inputs
    for pin in inputs:
        others = [other for other in inputs if other != pin]
        for stuck in (0, 1):
            results = set()
            for code in range(1 << len(others)):
                values = {other: (code >> bit) & 1 for bit, other in enumerate(others)}
                values[pin] = stuck
                results.add(evaluate(tree, values))
                if len(results) > 1:
                    break
            if len(results) == 1:
                forced.append((pin, stuck, out, results.pop()))
    return forced
