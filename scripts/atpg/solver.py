# Test generation and untestability proofs by SAT

import pysat
from pysat.solvers import Solver

from model import INPUT, CONST0, CONST1, XSOURCE, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR

SOLVER = "cadical195"

# Another release can return other models, and so other patterns
RELEASE = "1.9.dev27"
if pysat.__version__ != RELEASE:
    raise ImportError(f"python-sat {RELEASE} is needed, {pysat.__version__} is installed")


class Encoder:
    def __init__(self):
        self.clauses = []
        self.variables = 1
        self.true = 1
        self.clauses.append([1])

    def new(self):
        self.variables += 1
        return self.variables

    def conjunction(self, literals):
        literals = [lit for lit in literals if lit != self.true]
        if -self.true in literals:
            return -self.true
        literals = sorted(set(literals))
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        if any(-lit in literals for lit in literals):
            return -self.true
        result = self.new()
        for lit in literals:
            self.clauses.append([-result, lit])
        self.clauses.append([result] + [-lit for lit in literals])
        return result

    def disjunction(self, literals):
        return -self.conjunction([-lit for lit in literals])

    def exclusive(self, a, b):
        if a == self.true or a == -self.true:
            return b if a == -self.true else -b
        if b == self.true or b == -self.true:
            return a if b == -self.true else -a
        if a == b:
            return -self.true
        if a == -b:
            return self.true
        result = self.new()
        self.clauses += [[-result, a, b], [-result, -a, -b], [result, -a, b], [result, a, -b]]
        return result


def gate(encoder, op, rails):
    """Rails are (is one, is zero) literal pairs; a binary value has is zero = -is one"""
    binary = all(zero == -one for one, zero in rails)
    if op in (BUF, NOT):
        one, zero = rails[0]
        return (one, zero) if op == BUF else (zero, one)
    if op in (AND, NAND, OR, NOR):
        if op in (AND, NAND):
            one = encoder.conjunction([r[0] for r in rails])
            zero = -one if binary else encoder.disjunction([r[1] for r in rails])
        else:
            one = encoder.disjunction([r[0] for r in rails])
            zero = -one if binary else encoder.conjunction([r[1] for r in rails])
        return (one, zero) if op in (AND, OR) else (zero, one)
    if op in (XOR, XNOR):
        one, zero = rails[0]
        for next_one, next_zero in rails[1:]:
            if zero == -one and next_zero == -next_one:
                one = encoder.exclusive(one, next_one)
                zero = -one
            else:
                new_one = encoder.disjunction([encoder.conjunction([one, next_zero]), encoder.conjunction([zero, next_one])])
                new_zero = encoder.disjunction([encoder.conjunction([zero, next_zero]), encoder.conjunction([one, next_one])])
                one, zero = new_one, new_zero
        return (one, zero) if op == XOR else (zero, one)
    raise ValueError(f"no encoding for op {op}")


class Generator:
    """Holds the circuit graph; builds one formula for each question about a fault"""

    def __init__(self, model, observed_nodes, engine_fanouts, budget):
        self.op = model.op
        self.fanin = model.fanin
        self.fanouts = engine_fanouts
        self.observed = set(observed_nodes)
        self.budget = budget
        self.inputs = model.inputs
        self.macro_of_input = {}
        self.macro_outputs = {}
        for name, pins, outputs in model.macro_inputs:
            self.macro_outputs[name] = outputs
        # Macro input pins are the fanin of no node, so they are found through the nets that feed them
        self.macro_feeds = {}
        for name, pins, outputs in model.macro_inputs:
            for pin, node in pins:
                self.macro_feeds.setdefault(node, set()).add(name)

    def forward(self, start, through_macros):
        seen = {start}
        stack = [start]
        macros = set()
        while stack:
            node = stack.pop()
            if through_macros:
                for name in self.macro_feeds.get(node, ()):
                    if name not in macros:
                        macros.add(name)
                        for output in self.macro_outputs[name]:
                            if output not in seen:
                                seen.add(output)
                                stack.append(output)
            for target in self.fanouts[node]:
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
        return seen, macros

    def backward(self, roots):
        seen = set(roots)
        stack = list(roots)
        while stack:
            node = stack.pop()
            for source in self.fanin[node]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return seen

    def solve(self, site, stuck, mode, limit_observed=None):
        """mode: test (protocol held, SRAM outputs unknown), sram (protocol held, SRAM outputs free),
        proof (test controls and SRAM outputs free). Returns (status, cube): status True, False or None."""
        free_macros = mode in ("sram", "proof")
        cone, macros = self.forward(site, free_macros)
        observed = [node for node in cone if node in self.observed]
        if limit_observed is not None:
            observed = sorted(observed)[:limit_observed]
        if not observed:
            return False, None
        region = self.backward(set(observed) | cone)
        encoder = Encoder()
        true = encoder.true
        good = {}
        clock_choice = None
        fixed = {}
        if mode in ("test", "sram"):
            fixed[self.inputs["test_mode"]] = 1
            fixed[self.inputs["scan_en"]] = 0
            clock_choice = encoder.new()
        for node in sorted(region):
            op = self.op[node]
            if op == INPUT:
                if node in fixed:
                    literal = true if fixed[node] else -true
                elif clock_choice is not None and node == self.inputs["clk"]:
                    literal = clock_choice
                elif clock_choice is not None and node == self.inputs["axi_clk"]:
                    literal = -clock_choice
                else:
                    literal = encoder.new()
                good[node] = (literal, -literal)
            elif op == CONST0:
                good[node] = (-true, true)
            elif op == CONST1:
                good[node] = (true, -true)
            elif op == XSOURCE:
                if free_macros:
                    literal = encoder.new()
                    good[node] = (literal, -literal)
                else:
                    good[node] = (-true, -true)
            else:
                good[node] = gate(encoder, op, [good[source] for source in self.fanin[node]])

        # Faulty machine over the cone
        faulty = {}
        macro_outputs = set()
        for name in macros:
            macro_outputs.update(self.macro_outputs[name])
        for node in sorted(cone):
            if node == site:
                faulty[node] = (true, -true) if stuck else (-true, true)
            elif node in macro_outputs:
                literal = encoder.new()
                faulty[node] = (literal, -literal)
            elif self.op[node] in (INPUT, CONST0, CONST1, XSOURCE):
                faulty[node] = good[node]
            else:
                faulty[node] = gate(encoder, self.op[node],
                                    [faulty.get(source, good.get(source)) for source in self.fanin[node]])

        # Some observed point known and different
        differences = []
        for node in observed:
            good_one, good_zero = good[node]
            bad_one, bad_zero = faulty[node]
            differences.append(encoder.disjunction([encoder.conjunction([good_one, bad_zero]),
                                                    encoder.conjunction([good_zero, bad_one])]))
        encoder.clauses.append(differences)

        with Solver(name=SOLVER, bootstrap_with=encoder.clauses) as solver:
            solver.conf_budget(self.budget)
            status = solver.solve_limited()
            if status is not True:
                return status, None
            model = solver.get_model()
        value = {abs(lit): lit > 0 for lit in model}
        cube = {}
        for node in region:
            if self.op[node] == INPUT and node not in fixed:
                literal = good[node][0]
                if literal == true or literal == -true:
                    continue
                cube[node] = int(value.get(abs(literal), False) == (literal > 0))
        if clock_choice is not None:
            cube[self.inputs["clk"]] = int(value.get(clock_choice, False))
            cube[self.inputs["axi_clk"]] = 1 - cube[self.inputs["clk"]]
        return True, cube
