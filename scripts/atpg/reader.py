# Netlist and Liberty reader

import re


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = ""
        self.inputs = []
        self.outputs = []
        self.instances = []


def port_bits(direction, width, name):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
    netlist.module = header[1]
    body = text[header.end():text.rindex("endmodule")]

    # Split into statements, keeping escaped names whole
    statements = []
    start = 0
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1

    for statement in statements:
        if not statement:
            continue
        found = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if found:
            width = (int(found[3]), int(found[4])) if found[2] else None
            names = [net_name(name) for name in found[5].split(",")]
            for name in names:
                bits = port_bits(found[1], width, name)
                if found[1] == "input":
                    netlist.inputs += bits
                elif found[1] == "output":
                    netlist.outputs += bits
                elif found[1] == "inout":
                    raise ValueError(f"inout port {name} is not supported")
            continue
        if statement.startswith("assign"):
            raise ValueError(f"assign statements are not supported: {statement[:80]}")
        found = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        cell, name, connections = found[1], net_name(found[2]), found[3]
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", connections):
            nets = split_concat(value)
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif len(nets) > 1:
                # Bus pins are given most significant bit first
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        netlist.instances.append(Instance(name, cell, pins))
    return netlist


# Liberty cells with the pins and functions that the model needs
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clocked_on = None
        self.clock_gate = False
        self.latch = False


def read_liberty(path, wanted):
    text = open(path).read()
    cells = {}
    for found in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = found[1]
        if name not in wanted:
            continue
        depth = 1
        index = found.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[found.end():index - 1]

        # Drop the scan flop's test view, which repeats the pins
        test_view = re.search(r'\btest_cell\s*\(\s*\)\s*\{', body)
        if test_view:
            depth = 1
            end = test_view.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            body = body[:test_view.start()] + body[end:]
        cell = Cell(name)
        if "clock_gating_integrated_cell" in body:
            cell.clock_gate = True
        flop = re.search(r'\bff\s*\([^)]*\)\s*\{([^}]*)\}', body)
        if flop:
            cell.next_state = re.search(r'next_state\s*:\s*"([^"]*)"', flop[1])[1]
            cell.clocked_on = re.search(r'clocked_on\s*:\s*"([^"]*)"', flop[1])[1]
        if re.search(r'\blatch\s*\(', body):
            cell.latch = True
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth = 1
            index = pin.end()
            while depth:
                char = body[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            pin_body = body[pin.end():index - 1]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)[1]
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction == "input":
                cell.inputs.append(pin[1])
            elif direction == "output":
                cell.outputs[pin[1]] = function[1] if function else None
        cells[name] = cell
    missing = set(wanted) - set(cells)
    if missing:
        raise ValueError(f"no Liberty cell for {sorted(missing)}")
    return cells


# Boolean expressions of Liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", [parse_unary()])
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1][0], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2
