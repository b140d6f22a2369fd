from pysat.solvers import Solver

from design import ONE, UNKNOWN, ZERO, DesignError

# TEST SETUP
# Values of the level's inputs in a capture cycle, the state of the flops
# that are not on a chain, and the clock gates on the way to every flop and
# SRAM clock pin. Driven inputs take a value of each pattern's own in the
# capture cycle and are held low in shift.


class Setup:
    def __init__(self, design, clocks, inputs, test_clock, driven=()):
        self.design = design
        self.sources = {}
        self.driven = {}
        known = set(design.port_directions)
        for name in driven:
            bits = [bit for bit in known if bit == name or bit.split("[")[0] == name]
            if not bits or any(design.port_directions[bit] != "input" for bit in bits):
                raise DesignError(f"{name} is not an input of {design.top_name}")
            if name in clocks or name in inputs:
                raise DesignError(f"{name} is both driven in capture and held")
            for bit in bits:
                self.driven[design.ports[bit]] = bit
        for bit, direction in design.port_directions.items():
            if direction != "input":
                continue
            name = bit.split("[")[0]
            if name in clocks or design.ports[bit] in self.driven:
                value = UNKNOWN
            else:
                value = inputs.get(bit, inputs.get(name, ZERO))
            self.sources[design.ports[bit]] = value

        # Flops off the chains hold their reset value where their reset is
        # asserted in test mode, and are unknown otherwise.
        self.fixed = {}
        for _ in range(len(design.flops)):
            values = design.evaluate({**self.sources, **self.fixed})
            changed = False
            for flop in design.flops:
                if flop.scan or flop.pins["Q"] in self.fixed:
                    continue
                if values.get(flop.pins.get("RESET_B"), UNKNOWN) == ZERO:
                    self.fixed[flop.pins["Q"]] = ZERO
                    changed = True
            if not changed:
                break
        self.constants = design.evaluate({**self.sources, **self.fixed})

        faults = []
        for flop in design.flops:
            if not flop.scan:
                continue
            if self.constants.get(flop.pins.get("RESET_B")) != ONE:
                faults.append(f"{flop.instance}: RESET_B is not held at 1 in capture")
            if self.constants.get(flop.pins.get("SCE")) != ZERO:
                faults.append(f"{flop.instance}: SCE is not 0 in capture")
        if faults:
            raise DesignError("; ".join(faults[:5]))

        self.flop_gates = {}
        for index, flop in enumerate(design.flops):
            if not flop.scan:
                continue
            self.flop_gates[index] = self.clock_gates_of(flop.pins["CLK"], test_clock, flop.instance)

    def clock_gates_of(self, net, test_clock, name):
        """Clock gates between the test clock and a rising-edge clock pin."""
        root, gates, inverted = self.design.clock_path(net, self.constants)
        if root != test_clock:
            raise DesignError(f"{name} is clocked from {root}, not {test_clock}, in test mode")
        if inverted:
            raise DesignError(f"{name} takes the inverted test clock")
        return gates

    def enable_value(self, values, gate_index):
        gate = self.design.clock_gates[gate_index]
        enable = values.get(gate.pins["GATE"], UNKNOWN)
        test = values.get(gate.pins["SCE"], UNKNOWN)
        if enable == ONE or test == ONE:
            return ONE
        if enable == ZERO and test == ZERO:
            return ZERO
        return UNKNOWN

    def clock_enabled(self, values, gates):
        result = ONE
        for gate_index in gates:
            value = self.enable_value(values, gate_index)
            if value == ZERO:
                return ZERO
            if value == UNKNOWN:
                result = UNKNOWN
        return result


# CNF
# Tseitin clauses of every cell function, built once a function and given as
# local literals: inputs 1..k, output k+1, inner nodes above.

def function_template(tree, inputs):
    clauses = []
    count = [len(inputs) + 1]

    def node(item):
        kind = item[0]
        if kind == "var":
            return inputs.index(item[1]) + 1
        if kind == "const":
            count[0] += 1
            literal = count[0]
            clauses.append([literal] if item[1] else [-literal])
            return literal
        if kind == "not":
            return -node(item[1])
        left = node(item[1])
        right = node(item[2])
        count[0] += 1
        out = count[0]
        if kind == "and":
            clauses.extend([[-out, left], [-out, right], [out, -left, -right]])
        elif kind == "or":
            clauses.extend([[out, -left], [out, -right], [-out, left, right]])
        else:
            clauses.extend([[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]])
        return out

    top = node(tree)
    output = len(inputs) + 1
    clauses.extend([[-output, top], [output, -top]])
    return clauses, count[0]


class Encoder:
    """Clauses of the cones that a capture cycle's requirements reach, built on demand."""

    def __init__(self, design, setup, values):
        self.design = design
        self.setup = setup
        self.values = values
        self.solver = Solver(name="cadical153")
        self.count = 1
        self.true = 1
        self.solver.add_clause([self.true])
        self.literals = {}
        self.templates = {}
        self.free = {}
        self.free_inputs = {}
        self.uncontrolled = set()
        self.fanouts = {}

    def new(self):
        self.count += 1
        return self.count

    def template(self, logic):
        key = id(logic)
        if key not in self.templates:
            self.templates[key] = function_template(logic.tree, logic.inputs)
        return self.templates[key]

    def fanout(self, net):
        if net not in self.fanouts:
            reached = {net}
            stack = [net]
            while stack:
                for gate_index in self.design.loads.get(stack.pop(), []):
                    output = self.design.gates[gate_index].output
                    if output not in reached:
                        reached.add(output)
                        stack.append(output)
            self.fanouts[net] = reached
        return self.fanouts[net]

    def source(self, net):
        """Literal of a net that no gate drives."""
        design = self.design
        value = design.constant.get(net, self.values.get(net, UNKNOWN))
        if value != UNKNOWN:
            return self.true if value == ONE else -self.true
        literal = self.new()
        driver = design.driver.get(net)
        if driver is not None and driver[0] == "flop" and design.flops[driver[1]].scan:
            self.free[driver[1]] = literal if driver[2] == "Q" else -literal
        elif net in self.setup.driven:
            self.free_inputs[net] = literal
        else:
            self.uncontrolled.add(net)
        return literal

    def literal(self, net, copy=None):
        """Literal of a net, in the copy where one SRAM output bit is forced to 0 or 1."""
        if copy is not None and (net == copy[0] or net not in self.fanout(copy[0])):
            if net == copy[0]:
                return self.true if copy[1] else -self.true
            copy = None
        wanted = (net, copy)
        if wanted in self.literals:
            return self.literals[wanted]
        stack = [wanted]
        while stack:
            key = stack[-1]
            if key in self.literals:
                stack.pop()
                continue
            net, copy = key
            driver = self.design.driver.get(net)
            if driver is None or driver[0] != "gate" or net in self.design.constant:
                self.literals[key] = self.source(net) if copy is None else self.literal(net)
                stack.pop()
                continue
            gate = self.design.gates[driver[1]]
            missing = []
            inputs = []
            for input_net in gate.inputs:
                input_copy = copy
                if copy is not None:
                    if input_net == copy[0]:
                        inputs.append(self.true if copy[1] else -self.true)
                        continue
                    if input_net not in self.fanout(copy[0]):
                        input_copy = None
                input_key = (input_net, input_copy)
                if input_key in self.literals:
                    inputs.append(self.literals[input_key])
                else:
                    missing.append(input_key)
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            clauses, size = self.template(gate.logic)
            local = inputs + [self.new()]
            for _ in range(size - len(local)):
                local.append(self.new())
            for clause in clauses:
                self.solver.add_clause([local[abs(item) - 1] if item > 0 else -local[abs(item) - 1]
                                        for item in clause])
            self.literals[key] = local[len(inputs)]
        return self.literals[wanted]

    def enable(self, gates):
        """Literal that is true when every clock gate on a path passes the capture edge."""
        literals = []
        for gate_index in gates:
            gate = self.design.clock_gates[gate_index]
            either = self.new()
            enable = self.literal(gate.pins["GATE"])
            test = self.literal(gate.pins["SCE"])
            self.solver.add_clause([-either, enable, test])
            self.solver.add_clause([either, -enable])
            self.solver.add_clause([either, -test])
            literals.append(either)
        if not literals:
            return self.true
        result = self.new()
        for literal in literals:
            self.solver.add_clause([-result, literal])
        self.solver.add_clause([result] + [-literal for literal in literals])
        return result

    def group(self, clauses):
        """Clauses under a fresh selector, which the caller assumes to keep them."""
        selector = self.new()
        for clause in clauses:
            self.solver.add_clause([-selector] + list(clause))
        return selector

    def solve(self, assumptions):
        return self.solver.solve(assumptions=assumptions)

    def model(self):
        return set(literal for literal in self.solver.get_model() if literal > 0)

    def close(self):
        self.solver.delete()
