import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sram_ports"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

import design as netlist_design  # noqa: E402
import netlist  # noqa: E402
from design import ONE, UNKNOWN, ZERO, DesignError  # noqa: E402

CAPTURE = 0
SHIFT = 1
KIND = {ZERO: "0", ONE: "1", UNKNOWN: "x"}

# Cells that carry no logic. An antenna diode is a load without a function,
# so a fault on its pin is a fault on a branch that goes nowhere.
NO_LOGIC = ("sg13g2_antennanp", "sg13g2_fill_", "sg13g2_decap_")


# SEQUENTIAL CELLS
# The ff and latch groups of the Liberty file give each flop's next state
# and clear, and each latch's data and clear. The clock gate's statetable
# gives the enable that its latch holds while CLK is low.

class Sequential:
    def __init__(self, kind, next_state=None, clear=None, enable=None):
        self.kind = kind
        self.next_state = next_state
        self.clear = clear
        self.enable = enable


def groups(text, keyword):
    """Name and body of each group of the given keyword, found by matching braces."""
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return found


def attribute(body, name, default=None):
    match = re.search(r"\b%s\s*:\s*\"([^\"]*)\"" % name, body)
    return netlist_design.parse_function(match.group(1)) if match else default


def read_sequential(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    for name, body in groups(text, "cell"):
        flops = groups(body, "ff")
        latches = groups(body, "latch")
        if flops:
            # A scan flop's test_cell repeats the ff group; the first is the cell's own.
            ff = flops[0][1]
            if re.search(r"\bpreset\s*:", ff):
                continue
            cells[name] = Sequential("flop", attribute(ff, "next_state"), attribute(ff, "clear", ("const", 0)))
        elif latches:
            latch = latches[0][1]
            cells[name] = Sequential("latch", attribute(latch, "data_in"), attribute(latch, "clear", ("const", 0)),
                                     attribute(latch, "enable"))
        else:
            table = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{\s*table\s*:\s*"
                              r"\"(.*?)\"\s*;", body, re.DOTALL)
            if table:
                cells[name] = Sequential("clock_gate", enable=clock_gate_enable(table.group(1).split(),
                                                                               table.group(3)))
    return cells


def parse(group, key):
    if key not in group:
        return None
    return netlist_design.parse_function(group[key])


def clock_gate_enable(inputs, table):
    """Truth table of the latched enable over the inputs other than CLK, from the rows with CLK low."""
    if "CLK" not in inputs:
        raise DesignError("the clock gate's statetable has no CLK input")
    others = [name for name in inputs if name != "CLK"]
    values = {}
    for row in table.replace("\\", "").split(","):
        fields = row.split(":")
        if len(fields) != 3:
            continue
        levels = fields[0].split()
        if levels[inputs.index("CLK")] != "L":
            continue
        rest = [level for name, level in zip(inputs, levels) if name != "CLK"]
        codes = [0]
        for position, level in enumerate(rest):
            if level == "H":
                codes = [code | (1 << position) for code in codes]
            elif level == "-":
                codes = codes + [code | (1 << position) for code in codes]
        for code in codes:
            values[code] = 1 if fields[2].strip() == "H" else 0
    if len(values) != 1 << len(others):
        raise DesignError("the clock gate's statetable does not give the enable for every input")
    return others, [values[code] for code in range(1 << len(others))]


# PRIME IMPLICANTS
# Cubes are strings over the inputs, '0', '1' or '-'.

def primes(table, count):
    """Prime implicants of the function and of its complement."""
    def implicants(value):
        found = []
        for code in range(3 ** count):
            cube = []
            rest = code
            for _ in range(count):
                cube.append("01-"[rest % 3])
                rest //= 3
            if all(table[minterm] == value for minterm in minterms(cube)):
                found.append("".join(cube))
        return [cube for cube in found if not any(other != cube and covers(other, cube) for other in found)]

    return implicants(1), implicants(0)


def minterms(cube):
    codes = [0]
    for position, literal in enumerate(cube):
        if literal == "1":
            codes = [code | (1 << position) for code in codes]
        elif literal == "-":
            codes = codes + [code | (1 << position) for code in codes]
    return codes


def covers(big, small):
    return all(b == "-" or b == s for b, s in zip(big, small))


def table_of(tree, inputs):
    table = []
    for code in range(1 << len(inputs)):
        values = {name: (code >> i) & 1 for i, name in enumerate(inputs)}
        table.append(netlist_design.tree_value(tree, values))
    return table


# DESIGN
# The sign-off netlist reader, keeping every cell with its pins.

class CellRecord:
    __slots__ = ("instance", "cell", "pins", "directions")

    def __init__(self, instance, cell, pins, directions):
        self.instance = instance
        self.cell = cell
        self.pins = pins
        self.directions = directions


class Design(netlist_design.Design):
    def __init__(self, top, modules, masters, liberty):
        self.cells = []
        super().__init__(top, modules, masters, liberty)

    def place(self, instance, cell, master, pins):
        super().place(instance, cell, master, pins)
        directions = {pin: master.directions[re.sub(r"\[\d+\]$", "", pin)] for pin in pins}
        self.cells.append(CellRecord(instance, cell, pins, directions))

    def finish(self):
        super().finish()
        for record in self.cells:
            record.pins = {pin: self.find(net) for pin, net in record.pins.items()}


def load_design(top, netlists, kit_cells, macro_models, liberty_path):
    masters = netlist.library_ports(kit_cells)
    for path in macro_models:
        masters.update(netlist.library_ports(path))
    modules = {}
    for path in netlists:
        modules.update(netlist.read_netlist(path))
    if top not in modules:
        raise DesignError(f"no module {top} in {', '.join(netlists)}")
    return Design(top, modules, masters, netlist_design.read_liberty(liberty_path))


def held_flops(design, sources):
    """Q nets of the flops off the chains that their reset holds at 0."""
    fixed = {}
    for _ in range(len(design.flops)):
        values = design.evaluate({**sources, **fixed})
        changed = False
        for flop in design.flops:
            if flop.scan or flop.pins["Q"] in fixed:
                continue
            if values.get(flop.pins.get("RESET_B"), UNKNOWN) == ZERO:
                fixed[flop.pins["Q"]] = ZERO
                changed = True
        if not changed:
            break
    return fixed


def port_sources(design, clocks, inputs):
    sources = {}
    for bit, direction in design.port_directions.items():
        if direction != "input":
            continue
        name = bit.split("[")[0]
        sources[design.ports[bit]] = UNKNOWN if name in clocks else inputs.get(bit, inputs.get(name, ZERO))
    return sources


# FRAME
# The combinational frame of one capture cycle. Cells become gates over
# integer nets; each scan flop adds a gate whose output is the value it
# captures, each lockup latch is transparent, and each clock gate adds its
# enable. Nets beyond the design's are the frame's own.

class Frame:
    def __init__(self, net_count):
        self.net_count = net_count
        self.types = []
        self.type_keys = {}
        self.gate_type = []
        self.gate_inputs = []
        self.gate_output = []
        self.driver = {}
        self.sources = {}
        self.observed = {CAPTURE: [], SHIFT: []}
        self.free = []

    def new_net(self):
        self.net_count += 1
        return self.net_count - 1

    def type(self, table, count):
        key = (count, tuple(table))
        if key not in self.type_keys:
            on, off = primes(table, count)
            self.type_keys[key] = len(self.types)
            self.types.append((count, table, on, off))
        return self.type_keys[key]

    def gate(self, table, inputs, output):
        if output in self.driver:
            raise DesignError(f"frame net {output} has two drivers")
        index = len(self.gate_type)
        self.gate_type.append(self.type(table, len(inputs)))
        self.gate_inputs.append(list(inputs))
        self.gate_output.append(output)
        self.driver[output] = index
        return index

    def finish(self):
        self.loads = {}
        for index, inputs in enumerate(self.gate_inputs):
            for position, net in enumerate(inputs):
                self.loads.setdefault(net, []).append((index, position))
        self.order = self.levelize()
        self.free_position = {net: position for position, net in enumerate(self.free)}
        self.rank = [0] * len(self.gate_type)
        for position, index in enumerate(self.order):
            self.rank[index] = position
        self.unknown = self.unknown_nets()

    def levelize(self):
        pending = [sum(1 for net in inputs if net in self.driver) for inputs in self.gate_inputs]
        ready = [index for index, count in enumerate(pending) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for load, _ in self.loads.get(self.gate_output[index], []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(order) != len(self.gate_type):
            raise DesignError("the capture frame has a combinational loop")
        return order

    def unknown_nets(self):
        """Nets that can be X in the capture frame."""
        unknown = {net for net, kinds in self.sources.items() if kinds[CAPTURE] == "x"}
        for index in self.order:
            if any(net in unknown for net in self.gate_inputs[index]):
                unknown.add(self.gate_output[index])
        return unknown

    def write(self, path, faults):
        with open(path, "w") as output:
            output.write(f"nets {self.net_count} {len(self.free)}\n")
            for count, table, on, off in self.types:
                cubes = " ".join(cube or "-" for cube in on + off)
                output.write(f"type {count} {len(on)} {len(off)} {cubes}\n")
            for index in range(len(self.gate_type)):
                inputs = " ".join(str(net) for net in self.gate_inputs[index])
                output.write(f"gate {self.gate_type[index]} {self.gate_output[index]} {inputs}\n")
            for net, (capture, shift, free) in sorted(self.sources.items()):
                output.write(f"source {net} {capture}{shift} {free}\n")
            modes = {}
            for mode, letter in ((CAPTURE, "c"), (SHIFT, "s")):
                for net in self.observed[mode]:
                    modes[net] = modes.get(net, "") + letter
            for net, letters in modes.items():
                output.write(f"observe {net} {letters}\n")
            for site in faults:
                if site[0] == "stem":
                    output.write(f"fault s {site[1]} {site[2]}\n")
                else:
                    output.write(f"fault b {site[1]} {site[2]} {site[3]}\n")


class Level:
    """The frame, the chains, the clock network and the fault list of one level."""

    def __init__(self, design, chains, setup, inputs, clocks, liberty_path):
        self.design = design
        self.chains = chains
        self.setup = setup
        self.sequential = read_sequential(liberty_path)
        self.functions = {}
        self.problems = []
        self.frame = Frame(len(design.names))
        self.constant_net = {value: net for net, value in design.constant.items()}

        scan_flops = set()
        for chain in chains:
            scan_flops.update(chain.cells)
        for index, flop in enumerate(design.flops):
            if flop.scan and index not in scan_flops:
                raise DesignError(f"scan flop {flop.instance} is on no chain")
        for record in design.cells:
            if record.cell.startswith("sg13g2_") and record.cell not in self.sequential:
                kind = netlist_design.role(design.masters[record.cell])
                if kind != "logic":
                    raise DesignError(f"the Liberty file gives no sequential function for {record.cell}")

        self.trace_clocks()
        self.check_latches()
        self.build(inputs, clocks)
        self.frame.finish()
        self.list_faults()

    # CLOCK NETWORK
    # Every clock pin is followed back to its port through buffers,
    # inverters, clock gates and the multiplexers whose select is held. A
    # net is marked with what it reaches: a chain flop, whose clock any stuck
    # value stops, or a lockup latch's GATE_N with the inversion on the way.
    def trace_clocks(self):
        design = self.design
        constants = self.setup.constants
        self.clock_nets = {}
        self.inactive_nets = set()
        self.clock_cells = set()
        self.mux_select = {}
        sinks = []
        for flop in design.flops:
            sinks.append((flop.pins["CLK"], "flop" if flop.scan else "other"))
        for latch in design.latches:
            sinks.append((latch.pins["GATE_N"], "latch"))
        for macro in design.macros.values():
            for pin, net in macro.pins.items():
                if "CLK" in pin:
                    sinks.append((net, "other"))

        def mark(net, flag):
            marks = self.clock_nets.setdefault(net, set())
            if flag in marks:
                return False
            marks.add(flag)
            return True

        for start, kind in sinks:
            stack = [(start, kind, 0)]
            while stack:
                net, kind, parity = stack.pop()
                flag = ("latch", parity) if kind == "latch" else kind
                if not mark(net, flag):
                    continue
                driver = design.driver.get(net)
                if driver is None:
                    raise DesignError(f"clock net {design.names[net]} has no driver")
                if driver[0] == "port":
                    continue
                if driver[0] == "clock_gate":
                    cg = design.clock_gates[driver[1]]
                    self.clock_cells.add(cg.instance)
                    stack.append((cg.pins["CLK"], kind, parity))
                    continue
                if driver[0] != "gate":
                    raise DesignError(f"clock net {design.names[net]} is driven by {driver[0]} {driver[1]}")
                gate = design.gates[driver[1]]
                self.clock_cells.add(gate.instance)
                logic = gate.logic
                if len(logic.inputs) == 1:
                    stack.append((gate.inputs[0], kind, parity ^ (logic.table[0] == 1)))
                    continue
                if set(logic.inputs) == {"A0", "A1", "S"}:
                    select_net = gate.inputs[logic.inputs.index("S")]
                    select = constants.get(select_net, UNKNOWN)
                    if select == UNKNOWN:
                        raise DesignError(f"clock multiplexer {gate.instance} has no held select in test mode")
                    chosen = "A1" if select else "A0"
                    other = "A0" if select else "A1"
                    self.mux_select[gate.instance] = (select, chosen, other)
                    stack.append((gate.inputs[logic.inputs.index(chosen)], kind, parity))
                    self.inactive(gate.inputs[logic.inputs.index(other)])
                    continue
                raise DesignError(f"clock net {design.names[net]} passes logic cell {gate.instance}")

    def inactive(self, net):
        design = self.design
        while net not in self.inactive_nets:
            self.inactive_nets.add(net)
            driver = design.driver.get(net)
            if driver is None or driver[0] != "gate":
                return
            gate = design.gates[driver[1]]
            if len(gate.logic.inputs) != 1:
                return
            self.clock_cells.add(gate.instance)
            net = gate.inputs[0]

    # LOCKUP LATCHES
    # The frame takes every latch as open before the capture edge, which
    # holds only for a latch that feeds nothing but the scan path.
    def check_latches(self):
        design = self.design
        data = set()
        for flop in design.flops:
            data.update(net for pin, net in flop.pins.items() if pin not in ("CLK", "SCD", "Q"))
        for cg in design.clock_gates:
            data.update((cg.pins["GATE"], cg.pins["SCE"]))
        for macro in design.macros.values():
            for pin, net in macro.pins.items():
                if macro.module.directions[re.sub(r"\[\d+\]$", "", pin)] != "output":
                    data.add(net)
        for latch in design.latches:
            stack = [latch.pins["Q"]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in data:
                    raise DesignError(f"latch {latch.instance} feeds logic, not only the scan path")
                for index in design.loads.get(net, []):
                    gate = design.gates[index]
                    if len(gate.logic.inputs) != 1:
                        raise DesignError(f"latch {latch.instance} feeds {gate.instance}, not only the scan path")
                    stack.append(gate.output)

    def clock_status(self, net, value):
        """Class of a stuck value on a clock net: flush, untestable or unmodelled."""
        marks = self.clock_nets.get(net, set())
        if "flop" in marks:
            return "flush"
        latch = [item[1] for item in marks if isinstance(item, tuple)]
        if any(value ^ parity == 1 for parity in latch):
            return "flush"
        if latch:
            return "unmodelled"
        return "untestable"

    # GATES AND SOURCES
    def build(self, inputs, clocks):
        design = self.design
        frame = self.frame
        capture_ports = port_sources(design, clocks, {**inputs, "scan_en": 0, "test_mode": 1})
        shift_ports = port_sources(design, clocks, {**inputs, "scan_en": 1, "test_mode": 1})
        self.held = {CAPTURE: self.setup.fixed, SHIFT: held_flops(design, shift_ports)}

        # Logic cells outside the clock network
        self.frame_gate = {}
        for index, gate in enumerate(design.gates):
            if gate.instance in self.clock_cells:
                continue
            self.frame_gate[index] = frame.gate(gate.logic.table, gate.inputs, gate.output)

        # Clock gates: the enable that the latch passes to the capture edge
        self.enable_net = {}
        self.enable_gate = {}
        for index, cg in enumerate(design.clock_gates):
            names, table = self.sequential[cg.cell].enable
            net = frame.new_net()
            self.enable_net[index] = net
            self.enable_gate[index] = (frame.gate(table, [cg.pins[name] for name in names], net), names)

        # Lockup latches, transparent while the capture edge is awaited
        self.latch_gate = {}
        for index, latch in enumerate(design.latches):
            names, table = self.function(latch.cell)
            self.latch_gate[index] = (frame.gate(table, [latch.pins[name] for name in names], latch.pins["Q"]), names)

        # Flops: what each captures, from its pins, its own state and its enable
        self.flop_gate = {}
        self.capture_net = {}
        for index, flop in enumerate(design.flops):
            names, table = self.function(flop.cell)
            gates = self.setup.flop_gates.get(index, []) if flop.scan else []
            nets = [flop.pins[name] for name in names] + [flop.pins["Q"], self.flop_enable(gates)]
            output = frame.new_net()
            self.flop_gate[index] = (frame.gate(table, nets, output), names)
            self.capture_net[index] = output
            if flop.scan:
                frame.observed[CAPTURE].append(output)
                frame.observed[SHIFT].append(output)

        # Scan outputs are seen by the shift check
        for bit, net in design.ports.items():
            if design.port_directions[bit] == "output" and bit.startswith("scan_out["):
                frame.observed[SHIFT].append(net)

        # Sources
        self.free_flop = {}
        order = [index for chain in self.chains for index in chain.cells]
        for index in order:
            net = design.flops[index].pins["Q"]
            self.free_flop[index] = len(frame.free)
            frame.sources[net] = ("f", "f", len(frame.free))
            frame.free.append(net)
        for bit in sorted(design.ports):
            net = design.ports[bit]
            if design.port_directions[bit] != "input" or net in frame.driver:
                continue
            capture = KIND[capture_ports[net]]
            if bit.startswith("scan_in["):
                frame.sources[net] = (capture, "f", len(frame.free))
                frame.free.append(net)
            else:
                frame.sources[net] = (capture, KIND[shift_ports[net]], -1)
        for net, value in design.constant.items():
            frame.sources[net] = (KIND[value], KIND[value], -1)
        for index, flop in enumerate(design.flops):
            if flop.scan:
                continue
            net = flop.pins["Q"]
            frame.sources[net] = (KIND[self.held[CAPTURE].get(net, UNKNOWN)],
                                  KIND[self.held[SHIFT].get(net, UNKNOWN)], -1)
        undriven = 0
        for inputs_of_gate in frame.gate_inputs:
            for net in inputs_of_gate:
                if net in frame.driver or net in frame.sources:
                    continue
                driver = design.driver.get(net)
                if driver is None:
                    undriven += 1
                frame.sources[net] = ("x", "x", -1)
        if undriven:
            self.problems.append(f"{undriven} frame inputs have no driver and are taken as X")

    def function(self, cell):
        """Data pins and truth table of a latch while open, or of what a flop captures.

        A flop's table takes its own state and its clock enable after the pins."""
        if cell not in self.functions:
            model = self.sequential[cell]
            names = netlist_design.tree_inputs(model.next_state)
            names = names + [name for name in netlist_design.tree_inputs(model.clear) if name not in names]
            if model.kind == "latch":
                tree = ("and", ("not", model.clear), model.next_state)
                self.functions[cell] = (names, table_of(tree, names))
            else:
                tree = ("and", ("not", model.clear),
                        ("or", ("and", ("var", "@enable"), model.next_state),
                         ("and", ("not", ("var", "@enable")), ("var", "@state"))))
                self.functions[cell] = (names, table_of(tree, names + ["@state", "@enable"]))
        return self.functions[cell]

    def flop_enable(self, gates):
        frame = self.frame
        if not gates:
            return self.constant_net[ONE]
        if len(gates) == 1:
            return self.enable_net[gates[0]]
        net = frame.new_net()
        frame.gate([1 if code == (1 << len(gates)) - 1 else 0 for code in range(1 << len(gates))],
                   [self.enable_net[gate] for gate in gates], net)
        return net

    # FAULTS
    # Two faults on every pin of every cell with logic. Each pin fault is
    # placed in the frame as a stem (the net it drives) or a branch (one gate
    # input), or classed by the clock network. Equivalent faults are joined:
    # an input stuck at a value that fixes the cell's output joins that
    # output fault, and a net with one load joins its driver's fault to the
    # load's.
    def list_faults(self):
        design = self.design
        self.fault_names = []
        self.fault_site = []
        self.fault_outside = []
        pin_fault = {}
        driver_pin = {}
        load_pins = {}

        gate_index = {}
        for index, gate in enumerate(design.gates):
            gate_index.setdefault(gate.instance, index)
        flop_index = {flop.instance: index for index, flop in enumerate(design.flops)}
        latch_index = {latch.instance: index for index, latch in enumerate(design.latches)}
        cg_index = {cg.instance: index for index, cg in enumerate(design.clock_gates)}

        for record in design.cells:
            if record.cell.startswith("RM_") or record.cell in design.modules:
                for pin, net in record.pins.items():
                    if record.directions[pin] != "output":
                        load_pins.setdefault(net, []).append(None)
                continue
            if record.cell.startswith(NO_LOGIC):
                continue
            for pin, net in sorted(record.pins.items()):
                ids = []
                for value in (0, 1):
                    ids.append(len(self.fault_names))
                    self.fault_names.append((record.instance, pin, value))
                    self.fault_site.append(None)
                    self.fault_outside.append(None)
                pin_fault[(record.instance, pin)] = ids
                if record.directions[pin] == "output":
                    driver_pin[net] = ids
                else:
                    load_pins.setdefault(net, []).append(ids)
                self.place_fault(record, pin, net, ids, gate_index, flop_index, latch_index, cg_index)
        for bit, net in design.ports.items():
            if design.port_directions[bit] != "input":
                load_pins.setdefault(net, []).append(None)

        self.fault_count = len(self.fault_names)
        parent = list(range(self.fault_count))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[max(a, b)] = min(a, b)

        # Within a cell
        hubs = []
        for record in design.cells:
            table, inputs, output = self.cell_function(record, gate_index, cg_index, latch_index)
            if table is None:
                continue
            if output is None:
                base = self.fault_count + len(hubs) * 2
                hubs.append(record.instance)
                parent.extend([base, base + 1])
                output_ids = [base, base + 1]
            else:
                output_ids = pin_fault[(record.instance, output)]
            for position, pin in enumerate(inputs):
                if (record.instance, pin) not in pin_fault:
                    continue
                for value in (0, 1):
                    fixed = {table[code] for code in range(len(table)) if (code >> position) & 1 == value}
                    if len(fixed) == 1:
                        join(pin_fault[(record.instance, pin)][value], output_ids[fixed.pop()])

        # Along a net with one load
        for net, ids in driver_pin.items():
            loads = load_pins.get(net, [])
            if len(loads) == 1 and loads[0] is not None:
                for value in (0, 1):
                    join(ids[value], loads[0][value])

        self.fault_class = [find(item) for item in range(self.fault_count)]
        members = {}
        for item, root in enumerate(self.fault_class):
            members.setdefault(root, []).append(item)
        self.classes = list(members.values())

    def cell_function(self, record, gate_index, cg_index, latch_index):
        """Truth table, input pins and output pin of a cell for the equivalence rules."""
        design = self.design
        if record.instance in gate_index:
            gate = design.gates[gate_index[record.instance]]
            outputs = [pin for pin, direction in record.directions.items() if direction == "output"]
            if len(outputs) != 1:
                return None, None, None
            return gate.logic.table, gate.logic.inputs, outputs[0]
        if record.instance in cg_index:
            names, table = self.sequential[record.cell].enable
            return table, names, None
        if record.instance in latch_index:
            _, names = self.latch_gate[latch_index[record.instance]]
            index = self.latch_gate[latch_index[record.instance]][0]
            return self.frame.types[self.frame.gate_type[index]][1], names, "Q"
        return None, None, None

    def place_fault(self, record, pin, net, ids, gate_index, flop_index, latch_index, cg_index):
        design = self.design
        instance = record.instance

        def stem():
            for value in (0, 1):
                self.fault_site[ids[value]] = ("stem", net, value)

        def branch(frame_gate, position):
            for value in (0, 1):
                self.fault_site[ids[value]] = ("branch", frame_gate, position, value)

        def fixed(status_of_value, reason="clock"):
            for value in (0, 1):
                self.fault_outside[ids[value]] = (status_of_value(value), reason)

        def clock(status_net, invert=0):
            fixed(lambda value: self.clock_status(status_net, value ^ invert))

        if instance in flop_index:
            index = flop_index[instance]
            frame_gate, names = self.flop_gate[index]
            if pin == "CLK":
                # A stuck clock pin stops a chain flop, which the shift check sees
                fixed(lambda value: "flush" if design.flops[index].scan else "untestable")
            elif pin == "Q":
                stem()
            elif pin in names:
                branch(frame_gate, names.index(pin))
            else:
                raise DesignError(f"pin {pin} of {instance} has no place in the frame")
            return
        if instance in latch_index:
            frame_gate, names = self.latch_gate[latch_index[instance]]
            if pin == "GATE_N":
                fixed(lambda value: "flush" if value == 1 else "unmodelled")
            elif pin == "Q":
                stem()
            elif pin in names:
                branch(frame_gate, names.index(pin))
            else:
                raise DesignError(f"pin {pin} of {instance} has no place in the frame")
            return
        if instance in cg_index:
            index = cg_index[instance]
            frame_gate, names = self.enable_gate[index]
            if pin in ("CLK", "GCLK"):
                clock(design.clock_gates[index].pins["GCLK"])
            elif pin in names:
                branch(frame_gate, names.index(pin))
            else:
                raise DesignError(f"pin {pin} of {instance} has no place in the frame")
            return
        index = gate_index.get(instance)
        if index is None and "output" not in record.directions.values():
            fixed(lambda value: "untestable", "open")
            return
        if index is None:
            raise DesignError(f"{instance} ({record.cell}) is neither logic nor a known sequential cell")
        gate = design.gates[index]
        if instance in self.clock_cells:
            output = gate.output
            if instance in self.mux_select:
                select, chosen, other = self.mux_select[instance]
                if pin == "S":
                    # The other clock runs in the shift check, so a select stuck
                    # at it shifts at the wrong rate.
                    flush = self.clock_status(output, 0) == "flush"
                    fixed(lambda value: "flush" if value != select and flush else "untestable")
                    return
                if pin == other or output in self.inactive_nets:
                    fixed(lambda value: "untestable")
                    return
                clock(output)
                return
            if output in self.inactive_nets:
                fixed(lambda value: "untestable")
                return
            if record.directions[pin] == "output":
                clock(output)
            else:
                clock(output, int(gate.logic.table[0] == 1))
            return
        frame_gate = self.frame_gate[index]
        if record.directions[pin] == "output":
            stem()
        else:
            branch(frame_gate, gate.logic.inputs.index(pin))

