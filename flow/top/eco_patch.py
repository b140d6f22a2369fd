import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "scan"))
import netlist  # noqa: E402

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


class PatchError(Exception):
    pass


def register(instance):
    return instance.split("$")[0]


class Level:
    def __init__(self, path, top, masters):
        modules = netlist.read_netlist(path)
        if top not in modules:
            raise PatchError(f"no module {top} in {path}")
        self.design = netlist.Design(modules[top], masters)
        self.masters = masters
        self.registers = {}
        for name, (cell, _) in self.design.module.instances.items():
            if FLOP.match(cell):
                self.registers[register(name)] = name

    def cell(self, instance):
        return self.design.cell(instance)

    def is_logic(self, instance):
        cell = self.cell(instance)
        return cell.startswith("sg13g2_") and not FLOP.match(cell) and not LATCH.match(cell)

    def inputs(self, instance):
        master = self.masters[self.cell(instance)]
        pins = self.design.pins[instance]
        return {pin: net for pin, net in pins.items()
                if master.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "input"}

    def outputs(self, instance):
        master = self.masters[self.cell(instance)]
        pins = self.design.pins[instance]
        return {pin: net for pin, net in pins.items()
                if master.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"}

    def cone(self, net):
        """Logic cells in the fan-in of a net, and the nets where the cone starts."""
        cells = set()
        starts = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "port" or not self.is_logic(driver[0]):
                starts.add(net)
                continue
            cells.add(driver[0])
            stack.extend(self.inputs(driver[0]).values())
        return cells, starts

    def start_registers(self, net):
        _, starts = self.cone(net)
        found = set()
        for start in starts:
            driver = self.design.driver.get(start)
            if driver and driver[0] != "port" and FLOP.match(self.cell(driver[0])):
                found.add(register(driver[0]))
        return found


def chain_members(path):
    members = {}
    for line in open(path):
        match = re.match(r"chain (\d+) part \d+ ?(.*)", line)
        if match:
            for name in re.findall(r"\{([^}]*)\}", match.group(2)):
                members[name] = int(match.group(1))
    return members


def chain_lengths(top_chains, lane_chains, lanes):
    lane = {}
    for line in open(lane_chains):
        match = re.match(r"chain (\d+) (.*)", line)
        if match and "part" not in line.split()[2:3]:
            lane[int(match.group(1))] = len(re.findall(r"\{[^}]*\}", match.group(2)))
    lengths = {}
    for line in open(top_chains):
        match = re.match(r"chain (\d+) part \d+ ?(.*)", line)
        if match:
            chain = int(match.group(1))
            lengths[chain] = lengths.get(chain, 0) + len(re.findall(r"\{[^}]*\}", match.group(2)))
        match = re.match(r"chain (\d+) segments (.*)", line)
        if match:
            segments = [int(value) for value in match.group(2).split()]
            if len(segments) != lanes:
                raise PatchError(f"chain {match.group(1)} has {len(segments)} lane segments")
            chain = int(match.group(1))
            lengths[chain] = lengths.get(chain, 0) + sum(lane[segment] for segment in segments)
    return lengths


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters = {}
    for path in args.models:
        masters.update(netlist.library_ports(path))
    old = Level(args.base_synth, args.top, masters)
    new = Level(args.synth, args.top, masters)
    layout = Level(args.layout, args.top, masters)

    # REGISTERS
    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    changed = []
    for name in sorted(set(old.registers) & set(new.registers)):
        old_d = old.design.pin_net(old.registers[name], "D")
        new_d = new.design.pin_net(new.registers[name], "D")
        if old.start_registers(old_d) & set(removed) or new.start_registers(new_d) & set(added):
            changed.append(name)
    for name in removed + changed:
        if name not in layout.registers:
            raise PatchError(f"register {name} is not in the layout")

    # Ports and blocks must not see the change, or the patch would need more
    # than register inputs.
    for instance in new.design.module.instances:
        if new.is_logic(instance) or FLOP.match(new.cell(instance)) or LATCH.match(new.cell(instance)):
            continue
        for net in new.inputs(instance).values():
            if new.start_registers(net) & set(added):
                raise PatchError(f"block {instance} reads a new register")
    for bit, direction in new.design.module.port_bits().items():
        if direction == "output" and new.start_registers(new.design.net(bit)) & set(added):
            raise PatchError(f"output {bit} reads a new register")

    # CONES
    targets = added + changed
    cells = set()
    starts = set()
    for name in targets:
        cone_cells, cone_starts = new.cone(new.design.pin_net(new.registers[name], "D"))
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
                instance = layout.registers[name]
                start_nets[net] = ("net", layout.design.pin_net(instance, driver[1]))
        else:
            if driver[0] not in layout.design.pins:
                raise PatchError(f"block or cell {driver[0]} is not in the layout")
            start_nets[net] = ("net", layout.design.pin_net(driver[0], driver[1]))

    # PATCH
    net_names = {}

    def patch_net(net):
        if net in start_nets:
            kind, value = start_nets[net]
            return tcl_word(f"{kind} {tcl_word(value)}")
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return tcl_word(f"cone {net_names[net]}")

    members = chain_members(args.chains)
    lengths = chain_lengths(args.chains, args.lane_chains, args.lanes)
    with open(args.output, "w") as out:
        out.write(f"# Written by flow/top/eco_patch.py from {args.synth}\n")
        for name in removed:
            out.write(f"eco_remove {tcl_word(layout.registers[name])}\n")
        for index, instance in enumerate(cells):
            pins = " ".join(f"{pin} {patch_net(net)}" for pin, net in
                            sorted({**new.inputs(instance), **new.outputs(instance)}.items()))
            out.write(f"eco_cell eco_{index} {new.cell(instance)} {tcl_word(pins)}\n")
        for name in added:
            instance = new.registers[name]
            cell = SCAN_TWIN.get(new.cell(instance))
            if cell is None:
                raise PatchError(f"no scan flop for {new.cell(instance)} ({name})")
            clock = new.design.pin_net(instance, "CLK")
            reset = new.design.pin_net(instance, "RESET_B")
            siblings = [other for other in sorted(set(new.registers) - set(added))
                        if new.design.pin_net(new.registers[other], "CLK") == clock
                        and new.design.pin_net(new.registers[other], "RESET_B") == reset]
            if not siblings:
                raise PatchError(f"no register shares the clock and reset of {name}")
            prefix = name.split(".")[0]
            siblings.sort(key=lambda other: (not other.startswith(prefix + "."), other))
            q_net = new.design.pin_net(instance, "Q")
            out.write(f"eco_flop {tcl_word(instance)} {cell} {patch_net(new.design.pin_net(instance, 'D'))}"
                      f" {tcl_word(q_net)} {tcl_word(layout.registers[siblings[0]])}\n")
        for name in changed:
            instance = new.registers[name]
            out.write(f"eco_data {tcl_word(layout.registers[name])} {patch_net(new.design.pin_net(instance, 'D'))}\n")
        for name, chain in sorted(members.items()):
            out.write(f"eco_member {tcl_word(name)} {chain}\n")
        for chain, length in sorted(lengths.items()):
            out.write(f"eco_length {chain} {length}\n")
    print(f"registers removed {len(removed)}, added {len(added)}, changed {len(changed)}: {' '.join(changed)}")
    print(f"cone cells {len(cells)}, cone starts {len(starts)}")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, netlist.NetlistError) as error:
        sys.exit(f"eco_patch: {error}")
