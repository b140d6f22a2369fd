import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "top"))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "sram_ports"))
from design import DesignError, read_liberty  # noqa: E402
from eco_patch import FLOP, LATCH, SCAN_TWIN, Level, PatchError, netlist, register, tcl_word  # noqa: E402

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")


class Block(Level):
    """A lane netlist, in which clock gates and macros bound the cones like registers."""

    def __init__(self, path, top, masters, functions):
        super().__init__(path, top, masters)
        self.functions = functions
        self.values = {}

    def is_logic(self, instance):
        return super().is_logic(instance) and not CLOCK_GATE.match(self.cell(instance))

    def value(self, net):
        """Bits of a net under the shared random values of the registers, ports and blocks."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                bits = MASK if current == "1'b1" else 0
            elif driver[0] == "port":
                bits = random_bits(f"port {driver[1]}")
            elif FLOP.match(self.cell(driver[0])):
                bits = random_bits(f"register {register(driver[0])}")
                if driver[1] == "Q_N":
                    bits ^= MASK
            elif not self.is_logic(driver[0]):
                bits = random_bits(f"instance {driver[0]} {driver[1]}")
            else:
                inputs = self.inputs(driver[0])
                pending = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                tree = self.functions.get(self.cell(driver[0]), {}).get(driver[1])
                if tree is None:
                    raise PatchError(f"the Liberty gives no function for {self.cell(driver[0])} {driver[1]}")
                bits = evaluate(tree, {pin: self.values[pin_net] for pin, pin_net in inputs.items()})
            self.values[current] = bits
            stack.pop()
        return self.values[net]

    def pin_value(self, instance, pin):
        net = self.design.pin_net(instance, pin)
        return None if net is None else self.value(net)


# RANDOM SIMULATION
# Both netlists see the same random bits at every register, port and block
# output of the same name, so a cone whose function changed gives other bits
# at its end with near certainty. A change that the bits miss leaves the
# equivalence check of the ECO's result failing, never a silent error.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def random_bits(name):
    seed = hashlib.sha512(name.encode()).digest()
    return int.from_bytes(b"".join(hashlib.sha512(seed + bytes([index])).digest()
                                   for index in range(WIDTH // 512)), "little")


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# PROOF
# Random bits miss a change that only a rare input pattern shows, such as a
# counter at one value, so ends whose bits agree are proved equal by a SAT
# miter of both cones over the same registers, ports and blocks. An end whose
# proof does not finish within the budget counts as changed.
class Miter:
    def __init__(self, budget=200000):
        from pysat.solvers import Solver
        self.solver = Solver(name="cadical153")
        self.budget = budget
        self.count = 0
        self.starts = {}
        self.literals = {}
        self.true = self.new_variable()
        self.solver.add_clause([self.true])

    def new_variable(self):
        self.count += 1
        return self.count

    def start(self, name):
        if name not in self.starts:
            self.starts[name] = self.new_variable()
        return self.starts[name]

    def gate(self, kind, left, right):
        out = self.new_variable()
        if kind == "and":
            self.solver.append_formula([[-out, left], [-out, right], [out, -left, -right]])
        elif kind == "or":
            self.solver.append_formula([[out, -left], [out, -right], [-out, left, right]])
        else:
            self.solver.append_formula([[-out, left, right], [-out, -left, -right],
                                        [out, -left, right], [out, left, -right]])
        return out

    def tree(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.tree(tree[1], inputs)
        return self.gate(kind, self.tree(tree[1], inputs), self.tree(tree[2], inputs))

    def literal(self, block, net):
        memo = self.literals.setdefault(id(block), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = block.design.driver.get(current)
            if driver is None:
                literal = self.true if current == "1'b1" else -self.true
            elif driver[0] == "port":
                literal = self.start(f"port {driver[1]}")
            elif FLOP.match(block.cell(driver[0])):
                literal = self.start(f"register {register(driver[0])}")
                if driver[1] == "Q_N":
                    literal = -literal
            elif not block.is_logic(driver[0]):
                literal = self.start(f"instance {driver[0]} {driver[1]}")
            else:
                inputs = block.inputs(driver[0])
                pending = [pin_net for pin_net in inputs.values() if pin_net not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                tree = block.functions[block.cell(driver[0])][driver[1]]
                literal = self.tree(tree, {pin: memo[pin_net] for pin, pin_net in inputs.items()})
            memo[current] = literal
            stack.pop()
        return memo[net]

    def equal(self, old, old_net, new, new_net):
        difference = self.gate("xor", self.literal(old, old_net), self.literal(new, new_net))
        self.solver.conf_budget(self.budget)
        return self.solver.solve_limited(assumptions=[difference]) is False


def same(miter, old, old_net, new, new_net):
    if old_net is None or new_net is None:
        return old_net is None and new_net is None
    if old.value(old_net) != new.value(new_net):
        return False
    return miter.equal(old, old_net, new, new_net)


# CHAIN REPORTS
def lane_segments(path):
    """Lane segment of every lane flop, and the flops of each segment."""
    members = {}
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) ?(.*)$", line)
        if not match or match.group(2).startswith(("part ", "segments ")):
            raise PatchError(f"{path}: line not understood: {line.strip()[:60]}")
        segment = int(match.group(1))
        names = re.findall(r"\{([^}]*)\}", match.group(2))
        lengths[segment] = len(names)
        for name in names:
            members[name] = segment
    return members, lengths


def top_chains(path, lane_lengths, lanes):
    """Length of each chain of the top, and the chains that each lane segment counts in."""
    lengths = {}
    counted = {}
    for line in open(path):
        match = re.match(r"chain (\d+) part \d+ ?(.*)", line)
        if match:
            chain = int(match.group(1))
            lengths[chain] = lengths.get(chain, 0) + len(re.findall(r"\{[^}]*\}", match.group(2)))
            continue
        match = re.match(r"chain (\d+) segments (.*)", line)
        if match:
            chain = int(match.group(1))
            segments = [int(value) for value in match.group(2).split()]
            if len(segments) != lanes:
                raise PatchError(f"chain {chain} of the top has {len(segments)} lane segments")
            for segment in segments:
                if segment not in lane_lengths:
                    raise PatchError(f"the lane report has no segment {segment}")
                lengths[chain] = lengths.get(chain, 0) + lane_lengths[segment]
                counted.setdefault(segment, []).append(chain)
            continue
        raise PatchError(f"{path}: line not understood: {line.strip()[:60]}")
    missing = sorted(set(lane_lengths) - set(counted))
    if missing:
        raise PatchError(f"the top's report takes no lane segment {missing[0]}")
    return lengths, counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    masters = {}
    for path in args.models:
        masters.update(netlist.library_ports(path))
    functions = read_liberty(args.liberty)
    old = Block(args.base_synth, args.top, masters, functions)
    new = Block(args.synth, args.top, masters, functions)
    layout = Block(args.layout, args.top, masters, functions)

    # REGISTERS
    # A register changes where the logic in front of its data input differs
    # in the new netlist from the base's.
    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    changed = []
    miter = Miter()
    for name in sorted(set(old.registers) & set(new.registers)):
        old_flop, new_flop = old.registers[name], new.registers[name]
        for pin in ("CLK", "RESET_B"):
            if old.pin_value(old_flop, pin) != new.pin_value(new_flop, pin):
                raise PatchError(f"the {pin} input of register {name} changed")
        if not same(miter, old, old.design.pin_net(old_flop, "D"), new, new.design.pin_net(new_flop, "D")):
            changed.append(name)
    for name in removed + changed:
        if name not in layout.registers:
            raise PatchError(f"register {name} is not in the layout")

    # OTHER ENDS
    # Clock gates, latches and macros keep their instance names, and each of
    # their inputs and each output port is compared in the same way.
    pins = []
    for instance in sorted(new.design.module.instances):
        cell = new.cell(instance)
        if new.is_logic(instance) or FLOP.match(cell):
            continue
        if instance not in old.design.pins:
            raise PatchError(f"{cell} {instance} is new, and only registers and logic can be added")
        for pin in sorted(new.inputs(instance)):
            if not same(miter, old, old.design.pin_net(instance, pin), new, new.design.pin_net(instance, pin)):
                if LATCH.match(cell):
                    raise PatchError(f"the {pin} input of latch {instance} changed")
                if instance not in layout.design.pins:
                    raise PatchError(f"{instance} is not in the layout")
                pins.append((instance, pin))
    outputs = []
    for bit, direction in new.design.module.port_bits().items():
        if direction != "output":
            continue
        if not same(miter, old, old.design.net(bit), new, new.design.net(bit)):
            outputs.append(bit)

    # CONES
    ends = [new.design.pin_net(new.registers[name], "D") for name in added + changed]
    ends += [new.design.pin_net(instance, pin) for instance, pin in pins]
    ends += [new.design.net(bit) for bit in outputs]
    cells = set()
    starts = set()
    for net in ends:
        cone_cells, cone_starts = new.cone(net)
        cells |= cone_cells
        starts |= cone_starts
    cells = sorted(cells)

    # Nets where a cone starts are found in the layout by the register, port
    # or block pin that drives them.
    start_nets = {}
    for net in sorted(starts):
        driver = new.design.driver.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            port_net = layout.design.net(driver[1])
            loads = [load for load in layout.design.loads.get(port_net, [])
                     if load[0] != "port" and layout.cell(load[0]) != "sg13g2_antennanp"]
            if len(loads) == 1 and re.match(r"sg13g2_(buf|dlygate)", layout.cell(loads[0][0])):
                start_nets[net] = ("net", list(layout.outputs(loads[0][0]).values())[0])
            else:
                start_nets[net] = ("net", port_net)
        elif FLOP.match(new.cell(driver[0])):
            name = register(driver[0])
            if name in added:
                start_nets[net] = ("new", name)
            else:
                start_nets[net] = ("net", layout.design.pin_net(layout.registers[name], driver[1]))
        else:
            if driver[0] not in layout.design.pins:
                raise PatchError(f"block or cell {driver[0]} is not in the layout")
            start_nets[net] = ("net", layout.design.pin_net(driver[0], driver[1]))
    for net, (kind, value) in start_nets.items():
        if kind == "net" and value is None:
            raise PatchError(f"the layout has no net where the cone input {net} starts")

    # PATCH
    net_names = {}

    def patch_net(net):
        if net in start_nets:
            kind, value = start_nets[net]
            return tcl_word(f"{kind} {tcl_word(value)}")
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return tcl_word(f"cone {net_names[net]}")

    members, segment_lengths = lane_segments(args.chains)
    lengths, counted = top_chains(args.top_chains, segment_lengths, args.lanes)
    with open(args.output, "w") as out:
        out.write(f"# Written by flow/lane/eco_patch.py from {args.synth}\n")
        for name in removed:
            out.write(f"eco_remove {tcl_word(layout.registers[name])}\n")
        for index, instance in enumerate(cells):
            connections = " ".join(f"{pin} {patch_net(net)}" for pin, net in
                                   sorted({**new.inputs(instance), **new.outputs(instance)}.items()))
            out.write(f"eco_cell eco_{index} {new.cell(instance)} {tcl_word(connections)}\n")
        for name in added:
            instance = new.registers[name]
            cell = SCAN_TWIN.get(new.cell(instance))
            if cell is None:
                raise PatchError(f"no scan flop for {new.cell(instance)} ({name})")
            clock = new.design.pin_net(instance, "CLK")
            reset = new.design.pin_net(instance, "RESET_B")
            kept = sorted(set(new.registers) - set(added))
            siblings = [other for other in kept if new.design.pin_net(new.registers[other], "CLK") == clock
                        and new.pin_value(new.registers[other], "RESET_B") == new.value(reset)]
            if not siblings:
                raise PatchError(f"no register shares the clock and reset of {name}")
            prefix = name.rsplit(".", 1)[0]
            siblings.sort(key=lambda other: (not other.startswith(prefix + "."), other))
            q_net = new.design.pin_net(instance, "Q")
            out.write(f"eco_flop {tcl_word(instance)} {cell} {patch_net(new.design.pin_net(instance, 'D'))}"
                      f" {tcl_word(q_net)} {tcl_word(layout.registers[siblings[0]])}\n")
        for name in changed:
            instance = new.registers[name]
            out.write(f"eco_data {tcl_word(layout.registers[name])} {patch_net(new.design.pin_net(instance, 'D'))}\n")
        for instance, pin in pins:
            out.write(f"eco_pin {tcl_word(instance)} {pin} {patch_net(new.design.pin_net(instance, pin))}\n")
        for bit in outputs:
            out.write(f"eco_output {tcl_word(bit)} {patch_net(new.design.net(bit))}\n")
        for name, segment in sorted(members.items()):
            out.write(f"eco_member {tcl_word(name)} {segment}\n")
        for segment, chains in sorted(counted.items()):
            out.write(f"eco_segment {segment} {tcl_word(' '.join(str(chain) for chain in chains))}\n")
        for chain, length in sorted(lengths.items()):
            out.write(f"eco_length {chain} {length}\n")
    print(f"registers removed {len(removed)}, added {len(added)}, changed {len(changed)}: {' '.join(changed)}")
    print(f"block pins {len(pins)}: {' '.join(f'{instance}/{pin}' for instance, pin in pins)}")
    print(f"outputs {len(outputs)}: {' '.join(outputs)}")
    print(f"cone cells {len(cells)}, cone starts {len(starts)}")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, DesignError, netlist.NetlistError) as error:
        sys.exit(f"eco_patch: {error}")
