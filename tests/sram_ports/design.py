import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

import chain_report  # noqa: E402
import netlist  # noqa: E402

ZERO = 0
ONE = 1
UNKNOWN = 2

CONSTANT_NETS = {"1'b0": ZERO, "1'b1": ONE}


class DesignError(Exception):
    pass


# LIBERTY FUNCTIONS
# Output functions of the combinational cells, read from the Liberty file and
# kept as expression trees: ("var", pin), ("const", value), ("not", a),
# ("and", a, b), ("or", a, b), ("xor", a, b).

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise DesignError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise DesignError(f"cannot read the function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise DesignError(f"cannot read the function {text}")
    return tree


def tree_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                tree_inputs(child, found)
    return found


def tree_value(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - tree_value(tree[1], values)
    left = tree_value(tree[1], values)
    right = tree_value(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(path):
    """Cell name to {output pin: function tree}, for cells whose outputs have a plain function."""
    cells = {}
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell is not None and pin is not None:
                cells[cell][pin] = parse_function(match.group(1))
    return cells


class CellLogic:
    """Truth table of one output of a combinational cell."""

    def __init__(self, tree):
        self.tree = tree
        self.inputs = tree_inputs(tree)
        self.table = []
        for code in range(1 << len(self.inputs)):
            values = {name: (code >> i) & 1 for i, name in enumerate(self.inputs)}
            self.table.append(tree_value(tree, values))

    def evaluate(self, values):
        code = 0
        unknown = []
        for i, value in enumerate(values):
            if value == UNKNOWN:
                unknown.append(i)
            elif value:
                code |= 1 << i
        if not unknown:
            return self.table[code]
        seen = set()
        for fill in range(1 << len(unknown)):
            trial = code
            for j, i in enumerate(unknown):
                if (fill >> j) & 1:
                    trial |= 1 << i
            seen.add(self.table[trial])
            if len(seen) > 1:
                return UNKNOWN
        return seen.pop()


# CELL ROLES
# Roles follow the kit's pin names, as the chain check does.

def role(master):
    pins = master.directions
    if "GCLK" in pins:
        return "clock_gate"
    if "CLK" in pins and "SCD" in pins and "SCE" in pins:
        return "scan_flop"
    if "CLK" in pins:
        return "flop"
    if "GATE_N" in pins or "GATE" in pins:
        return "latch"
    return "logic"


class Gate:
    __slots__ = ("instance", "logic", "inputs", "output")

    def __init__(self, instance, logic, inputs, output):
        self.instance = instance
        self.logic = logic
        self.inputs = inputs
        self.output = output


class Cell:
    __slots__ = ("instance", "cell", "pins", "scan")

    def __init__(self, instance, cell, pins, scan):
        self.instance = instance
        self.cell = cell
        self.pins = pins
        self.scan = scan


class Macro:
    def __init__(self, instance, master, pins, module):
        self.instance = instance
        self.master = master
        self.pins = pins
        self.module = module

    def bus(self, name):
        return [self.pins.get(bit) for bit in reversed(self.module.bits(name))]


# FLAT DESIGN
# Every net of the level, with the lanes expanded under their instance names,
# as integer ids. Instance names inside a lane read LANE/NAME.

class Design:
    def __init__(self, top, modules, masters, liberty):
        self.top_name = top
        self.modules = modules
        self.masters = masters
        self.liberty = liberty
        self.logic_cache = {}
        self.parent = []
        self.names = []
        self.constant = {}
        for name, value in CONSTANT_NETS.items():
            self.constant[self.new_net(name)] = value
        self.gates = []
        self.flops = []
        self.latches = []
        self.clock_gates = []
        self.macros = {}
        self.blocks = {}
        self.ports = {}
        self.port_directions = {}

        module = modules[top]
        local = self.expand(module, "", None)
        for bit, direction in module.port_bits().items():
            self.ports[bit] = local(bit)
            self.port_directions[bit] = direction
        self.finish()

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        if b < len(CONSTANT_NETS):
            a, b = b, a
        if a < len(CONSTANT_NETS) and b < len(CONSTANT_NETS):
            raise DesignError("constant 0 joined to constant 1")
        self.parent[b] = a

    def logic(self, cell, pin):
        key = (cell, pin)
        if key not in self.logic_cache:
            tree = self.liberty.get(cell, {}).get(pin)
            if tree is None:
                raise DesignError(f"the Liberty file gives no function for {cell}.{pin}")
            self.logic_cache[key] = CellLogic(tree)
        return self.logic_cache[key]

    def expand(self, module, prefix, port_nets):
        nets = {}
        constants = {name: i for i, name in enumerate(CONSTANT_NETS)}

        def local(bit):
            if bit in constants:
                return constants[bit]
            if bit not in nets:
                if port_nets is not None and bit in port_nets:
                    nets[bit] = port_nets[bit]
                else:
                    nets[bit] = self.new_net(prefix + bit)
            return nets[bit]

        for target, source in module.assigns:
            self.join(local(target), local(source))

        for name, (cell, connections) in module.instances.items():
            instance = prefix + name
            if cell in self.modules and cell not in self.masters:
                child = self.modules[cell]
                child_ports = {}
                for pin, bits in connections.items():
                    for pin_bit, bit in zip(child.bits(pin), bits):
                        child_ports[pin_bit] = local(bit)
                for pin_bit in child.port_bits():
                    child_ports.setdefault(pin_bit, self.new_net(f"{instance}/{pin_bit}"))
                self.blocks[instance] = cell
                self.expand(child, instance + "/", child_ports)
                continue
            master = self.masters.get(cell)
            if master is None:
                raise DesignError(f"no model gives the pins of {cell} (instance {instance})")
            pins = {}
            for pin, bits in connections.items():
                if pin not in master.directions:
                    raise DesignError(f"{cell} has no pin {pin} (instance {instance})")
                pin_bits = master.bits(pin)
                if bits and len(bits) != len(pin_bits):
                    raise DesignError(f"{instance}.{pin} joins {len(bits)} bits to a pin of {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    pins[pin_bit] = local(bit)
            self.place(instance, cell, master, pins)
        return local

    def place(self, instance, cell, master, pins):
        if cell.startswith("RM_IHPSG13"):
            self.macros[instance] = Macro(instance, cell, pins, master)
            return
        kind = role(master)
        if kind in ("scan_flop", "flop") and "Q" not in pins:
            # An open Q, as on a spare flop, gets a net that nothing reads.
            pins["Q"] = self.new_net(f"{instance}/Q")
        if kind == "scan_flop":
            self.flops.append(Cell(instance, cell, pins, True))
        elif kind == "flop":
            self.flops.append(Cell(instance, cell, pins, False))
        elif kind == "latch":
            self.latches.append(Cell(instance, cell, pins, False))
        elif kind == "clock_gate":
            self.clock_gates.append(Cell(instance, cell, pins, False))
        else:
            for pin, direction in master.directions.items():
                if direction == "output" and pin in pins:
                    logic = self.logic(cell, pin)
                    inputs = [pins.get(name) for name in logic.inputs]
                    if any(net is None for net in inputs):
                        raise DesignError(f"{instance} ({cell}) leaves an input of {pin} open")
                    self.gates.append(Gate(instance, logic, inputs, pins[pin]))

    # NET RESOLUTION
    def finish(self):
        for gate in self.gates:
            gate.inputs = [self.find(net) for net in gate.inputs]
            gate.output = self.find(gate.output)
        for group in (self.flops, self.latches, self.clock_gates):
            for item in group:
                item.pins = {pin: self.find(net) for pin, net in item.pins.items()}
        for macro in self.macros.values():
            macro.pins = {pin: self.find(net) for pin, net in macro.pins.items()}
        self.ports = {bit: self.find(net) for bit, net in self.ports.items()}
        self.constant = {self.find(net): value for net, value in self.constant.items()}

        self.driver = {}
        for index, gate in enumerate(self.gates):
            self.set_driver(gate.output, ("gate", index))
        for index, flop in enumerate(self.flops):
            for pin in ("Q", "Q_N"):
                if pin in flop.pins:
                    self.set_driver(flop.pins[pin], ("flop", index, pin))
        for index, latch in enumerate(self.latches):
            self.set_driver(latch.pins["Q"], ("latch", index))
        for index, gate in enumerate(self.clock_gates):
            self.set_driver(gate.pins["GCLK"], ("clock_gate", index))
        for macro in self.macros.values():
            for pin, net in macro.pins.items():
                if macro.module.directions[re.sub(r"\[\d+\]$", "", pin)] == "output":
                    self.set_driver(net, ("macro", macro.instance, pin))
        for bit, net in self.ports.items():
            if self.port_directions[bit] == "input":
                self.set_driver(net, ("port", bit))

        self.loads = {}
        for index, gate in enumerate(self.gates):
            for net in gate.inputs:
                self.loads.setdefault(net, []).append(index)

        self.order = self.levelize()

    def set_driver(self, net, driver):
        if net in self.constant:
            raise DesignError(f"{driver} drives a constant net")
        if net in self.driver and self.driver[net] != driver:
            raise DesignError(f"net {self.names[net]} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def levelize(self):
        pending = {}
        ready = []
        for index, gate in enumerate(self.gates):
            count = sum(1 for net in gate.inputs if self.driver.get(net, ("",))[0] == "gate")
            pending[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for load in self.loads.get(self.gates[index].output, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(order) != len(self.gates):
            stuck = [self.gates[i].instance for i, count in pending.items() if count > 0][:5]
            raise DesignError(f"combinational loop through {', '.join(stuck)}")
        return order

    # EVALUATION
    # values: net id to ZERO, ONE or UNKNOWN. Sources that are not given are
    # unknown.
    def evaluate(self, sources):
        values = dict(self.constant)
        values.update(sources)
        for index in self.order:
            gate = self.gates[index]
            values[gate.output] = gate.logic.evaluate([values.get(net, UNKNOWN) for net in gate.inputs])
        return values

    # CLOCKS
    # A clock pin is followed back through buffers, inverters, clock gates and
    # multiplexers whose select is constant. The result is the root port and
    # the clock gates on the way.
    def clock_path(self, net, constants):
        gates = []
        inverted = False
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                raise DesignError(f"clock net {self.names[net]} has no driver")
            if driver[0] == "port":
                return driver[1], gates, inverted
            if driver[0] == "clock_gate":
                gates.append(driver[1])
                net = self.clock_gates[driver[1]].pins["CLK"]
                continue
            if driver[0] != "gate":
                raise DesignError(f"clock net {self.names[net]} is driven by {driver}")
            gate = self.gates[driver[1]]
            logic = gate.logic
            if len(logic.inputs) == 1:
                inverted ^= logic.table[0] == 1
                net = gate.inputs[0]
                continue
            if set(logic.inputs) == {"A0", "A1", "S"}:
                select = constants.get(gate.inputs[logic.inputs.index("S")], UNKNOWN)
                if select == UNKNOWN:
                    raise DesignError(f"clock multiplexer {gate.instance} has no constant select in test mode")
                net = gate.inputs[logic.inputs.index("A1" if select else "A0")]
                continue
            raise DesignError(f"clock net {self.names[net]} passes logic cell {gate.instance}")
        raise DesignError(f"clock net {self.names[net]} does not reach a port")


def load_design(top, netlists, kit_cells, macro_models, liberty_path):
    masters = netlist.library_ports(kit_cells)
    for path in macro_models:
        masters.update(netlist.library_ports(path))
    modules = {}
    for path in netlists:
        modules.update(netlist.read_netlist(path))
    if top not in modules:
        raise DesignError(f"no module {top} in {', '.join(netlists)}")
    return Design(top, modules, masters, read_liberty(liberty_path))


# SCAN CHAINS
# Each chain is traced from its scan input to its scan output through the
# scan flops' SCD pins, lockup latches, buffers and inverters, and the trace
# must agree with the flow's chain reports.

class Chain:
    def __init__(self, number, cells, load_inverted, unload_inverted):
        self.number = number
        self.cells = cells
        self.load_inverted = load_inverted
        self.unload_inverted = unload_inverted


def trace_chains(design, count):
    latch_d = {}
    for index, latch in enumerate(design.latches):
        latch_d.setdefault(latch.pins.get("D"), []).append(index)
    flop_scd = {}
    for index, flop in enumerate(design.flops):
        if flop.scan:
            flop_scd.setdefault(flop.pins.get("SCD"), []).append(index)
    output_nets = {}
    for bit, net in design.ports.items():
        if design.port_directions[bit] == "output":
            output_nets.setdefault(net, []).append(bit)

    chains = []
    for number in range(count):
        start = f"scan_in[{number}]"
        if start not in design.ports:
            raise DesignError(f"no port {start}")
        cells = []
        load_inverted = []
        parity = False
        frontier = [(design.ports[start], False)]
        visited = set()
        end = None
        while end is None:
            found = []
            while frontier:
                net, inverted = frontier.pop()
                if net in visited:
                    continue
                visited.add(net)
                for bit in output_nets.get(net, []):
                    if bit.startswith("scan_out["):
                        found.append(("output", bit, inverted))
                for index in flop_scd.get(net, []):
                    found.append(("flop", index, inverted))
                for index in latch_d.get(net, []):
                    found.append(("latch", index, inverted))
                for gate_index in design.loads.get(net, []):
                    gate = design.gates[gate_index]
                    if len(gate.logic.inputs) == 1:
                        frontier.append((gate.output, inverted ^ (gate.logic.table[0] == 1)))
            if len(found) != 1:
                where = design.flops[cells[-1]].instance if cells else start
                raise DesignError(f"chain {number}: {len(found)} scan cells follow {where}")
            kind, item, inverted = found[0]
            parity ^= inverted
            if kind == "output":
                if item != f"scan_out[{number}]":
                    raise DesignError(f"chain {number} ends at {item}")
                end = parity
                break
            if kind == "flop":
                cells.append(item)
                load_inverted.append(parity)
                frontier = [(design.flops[item].pins["Q"], False)]
            else:
                frontier = [(design.latches[item].pins["Q"], False)]
            visited = set()
        unload_inverted = [end ^ load for load in load_inverted]
        chains.append(Chain(number, cells, load_inverted, unload_inverted))
    return chains


def check_reports(design, chains, report_path, lane_report_path=None):
    report = chain_report.read_report(report_path)
    lane_report = chain_report.read_report(lane_report_path) if lane_report_path else None
    faults = []
    if sorted(report) != [chain.number for chain in chains]:
        faults.append(f"{report_path} lists chains {sorted(report)[:4]}..., the netlist has {len(chains)}")
    planned = {}
    if lane_report and hasattr(chain_report, "read_segments"):
        planned = chain_report.read_segments(report_path)
    lane_segments = {}
    if lane_report:
        for number, parts in lane_report.items():
            cells = [cell for part in parts for cell in part]
            lane_segments[tuple(cells)] = number
    def block_of(name):
        for block in design.blocks:
            if name.startswith(block + "/"):
                return block
        return None

    for chain in chains:
        names = [design.flops[index].instance for index in chain.cells]
        own = [name for name in names if block_of(name) is None]
        expected = [cell for part in report.get(chain.number, []) for cell in part]
        if own != expected:
            faults.append(f"chain {chain.number}: the netlist order of its {len(own)} own flops differs from "
                          f"the {len(expected)} in {report_path}")
        if lane_report is None:
            continue
        taken = []
        position = 0
        while position < len(names):
            block = block_of(names[position])
            if block is None:
                position += 1
                continue
            segment = []
            while position < len(names) and names[position].startswith(block + "/"):
                segment.append(names[position][len(block) + 1:])
                position += 1
            if tuple(segment) not in lane_segments:
                faults.append(f"chain {chain.number}: the segment through {block} matches no chain of "
                              f"{lane_report_path}")
            else:
                taken.append(lane_segments[tuple(segment)])
        if chain.number in planned and planned[chain.number] != taken:
            faults.append(f"chain {chain.number}: takes lane segments {taken}, {report_path} gives "
                          f"{planned[chain.number]}")
    return faults
