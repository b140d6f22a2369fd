from pysat.solvers import Solver

from frame import CAPTURE

SOLVER = "cadical153"
# The solver is started afresh past this many variables, since every fault
# leaves its cone behind and reading a model costs a pass over all of them.
VARIABLES = 3_000_000

# CLAUSES
# A net is a pair of literals (known 1, known 0). A net that can never be X
# in the capture frame has its second literal as the negation of the first.
# A gate is written from the prime implicants of its function, which is the
# same three-valued rule the fault simulator uses: the output is a known 1
# exactly when the known inputs cover a prime of the function.


def known(pair, positive):
    return pair[0] if positive else pair[1]


def cube_literals(cube):
    return [(position, literal == "1") for position, literal in enumerate(cube) if literal != "-"]


class Templates:
    def __init__(self, frame):
        self.on = []
        self.off = []
        for count, table, on, off in frame.types:
            self.on.append([cube_literals(cube) for cube in on])
            self.off.append([cube_literals(cube) for cube in off])


class Encoder:
    """Good machine of the capture frame, built on demand and kept, and one faulty cone at a time."""

    def __init__(self, frame, templates, conflicts):
        self.frame = frame
        self.templates = templates
        self.conflicts = conflicts
        self.observed = set(frame.observed[CAPTURE])
        self.fresh()

    def fresh(self):
        if getattr(self, "solver", None) is not None:
            self.solver.delete()
        self.solver = Solver(name=SOLVER)
        self.count = 1
        self.solver.add_clause([1])
        self.true = (1, -1)
        self.false = (-1, 1)
        self.unknown = (-1, -1)
        self.good = {}

    def new(self):
        self.count += 1
        return self.count

    def pair(self, net):
        if net in self.frame.unknown:
            return (self.new(), self.new())
        variable = self.new()
        return (variable, -variable)

    def source(self, net):
        kinds = self.frame.sources.get(net)
        kind = kinds[CAPTURE] if kinds else "x"
        if kind == "0":
            return self.false
        if kind == "1":
            return self.true
        if kind == "x":
            return self.unknown
        variable = self.new()
        return (variable, -variable)

    def gate_clauses(self, index, inputs, output, guard=None):
        """Clauses of one gate with the given input pairs, onto the output pair."""
        on = self.templates.on[self.frame.gate_type[index]]
        off = self.templates.off[self.frame.gate_type[index]]
        extra = [] if guard is None else [-guard]
        clauses = []
        for cube in on:
            clauses.append(extra + [-known(inputs[i], positive) for i, positive in cube] + [output[0]])
            clauses.append(extra + [-output[1]] + [known(inputs[i], not positive) for i, positive in cube])
        for cube in off:
            clauses.append(extra + [-known(inputs[i], positive) for i, positive in cube] + [output[1]])
            clauses.append(extra + [-output[0]] + [known(inputs[i], not positive) for i, positive in cube])
        if output[1] == -output[0]:
            clauses = clauses[0::2]
        for clause in clauses:
            self.solver.add_clause(clause)

    def good_pair(self, net):
        if net in self.good:
            return self.good[net]
        frame = self.frame
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.good:
                stack.pop()
                continue
            index = frame.driver.get(current)
            if index is None:
                self.good[current] = self.source(current)
                stack.pop()
                continue
            missing = [item for item in frame.gate_inputs[index] if item not in self.good]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            output = self.pair(current)
            self.gate_clauses(index, [self.good[item] for item in frame.gate_inputs[index]], output)
            self.good[current] = output
        return self.good[net]

    # ONE FAULT
    # The faulty copy covers the gates that the fault can reach, and the
    # miter asks for an observed net that is known in both machines and
    # differs. The good value at the site must be the opposite of the
    # stuck value.
    def solve(self, site):
        frame = self.frame
        if self.count > VARIABLES:
            self.fresh()
        guard = self.new()
        stuck = site[-1]
        faulty = {}
        constant = self.true if stuck else self.false
        if site[0] == "stem":
            net = site[1]
            excite = self.good_pair(net)
            faulty[net] = constant
            frontier = [net]
        else:
            index, position = site[1], site[2]
            inputs = [self.good_pair(item) for item in frame.gate_inputs[index]]
            excite = inputs[position]
            inputs[position] = constant
            output = frame.gate_output[index]
            faulty[output] = self.pair(output)
            self.gate_clauses(index, inputs, faulty[output], guard)
            frontier = [output]
        self.solver.add_clause([-guard, known(excite, not stuck)])

        cone = set()
        reached = list(frontier)
        while reached:
            net = reached.pop()
            for load, _ in frame.loads.get(net, []):
                if load not in cone and not (site[0] == "branch" and load == site[1]):
                    cone.add(load)
                    reached.append(frame.gate_output[load])
        rank = frame.rank
        for index in sorted(cone, key=rank.__getitem__):
            output = frame.gate_output[index]
            inputs = [faulty[item] if item in faulty else self.good_pair(item) for item in frame.gate_inputs[index]]
            faulty[output] = self.pair(output)
            self.gate_clauses(index, inputs, faulty[output], guard)

        differ = []
        for net, bad in faulty.items():
            if net not in self.observed:
                continue
            good = self.good_pair(net)
            for good_literal, bad_literal in ((good[0], bad[1]), (good[1], bad[0])):
                if good_literal == -1 or bad_literal == -1:
                    continue
                both = self.new()
                self.solver.add_clause([-both, good_literal])
                self.solver.add_clause([-both, bad_literal])
                differ.append(both)
        if not differ:
            self.solver.add_clause([-guard])
            return "untestable", None
        self.solver.add_clause([-guard] + differ)

        self.solver.conf_budget(self.conflicts)
        result = self.solver.solve_limited(assumptions=[guard])
        cube = None
        if result:
            model = self.solver.get_model()
            positions = []
            mask = value = 0
            for net in self.support(site, cone):
                position = frame.free_position[net]
                positions.append(position)
                mask |= 1 << position
                if model[abs(self.good[net][0]) - 1] > 0:
                    value |= 1 << position
            cube = (mask, value, positions)
        self.solver.add_clause([-guard])
        if result is None:
            return "aborted", None
        return ("detected", cube) if result else ("untestable", None)

    # The free inputs that the good and faulty values in the cone depend on.
    # The pattern holds these and leaves the others open.
    def support(self, site, cone):
        frame = self.frame
        stack = [site[1]] if site[0] == "stem" else list(frame.gate_inputs[site[1]])
        for index in cone:
            stack.extend(frame.gate_inputs[index])
        seen = set()
        found = []
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            index = frame.driver.get(net)
            if index is not None:
                stack.extend(frame.gate_inputs[index])
            elif net in frame.free_position and frame.sources[net][CAPTURE] == "f":
                found.append(net)
        return found
