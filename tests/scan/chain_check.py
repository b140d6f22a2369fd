import argparse
import re
import sys

import chain_report
import netlist

# CELL ROLES
# Roles follow the kit's pin names, so that the clock tree's buffers and the
# stitcher's cells need no list of their own.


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
    if "L_HI" in pins:
        return "tie_high"
    if re.match(r"sg13g2_(buf|dlygate)", master.name):
        return "buffer"
    if re.match(r"sg13g2_inv_", master.name):
        return "inverter"
    return "logic"


class Level:
    def __init__(self, design, options, blocks):
        self.design = design
        self.options = options
        self.blocks = blocks
        self.faults = []
        self.notes = []
        self.roles = {}
        for name, (cell, connections) in design.module.instances.items():
            master = design.masters[cell]
            self.roles[name] = "block" if cell in blocks else role(master)
        self.sources = {}

    def fault(self, text):
        self.faults.append(text)

    def output_net(self, instance):
        pins = self.design.pins[instance]
        return pins.get("X", pins.get("Y"))

    # CLOCK SOURCES
    # A clock net is followed back through buffers and inverters. The first
    # clock gate on the way names the branch, and the cell or port where the
    # walk stops is the root.
    def clock_source(self, net):
        if net in self.sources:
            return self.sources[net]
        start = net
        inverted = False
        branch = None
        while True:
            driver = self.design.driver.get(net)
            if driver is None:
                root = f"constant {net}" if net.startswith("1'b") else f"undriven net {net}"
                break
            instance, pin = driver
            if instance == "port":
                root = f"port {pin}"
                break
            kind = self.roles[instance]
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.design.pin_net(instance, "A")
                continue
            if kind == "clock_gate":
                if branch is None:
                    branch = (f"gate {instance}", inverted)
                net = self.design.pin_net(instance, "CLK")
                continue
            root = f"cell {instance}"
            break
        source = (branch or (root, inverted), root, inverted)
        self.sources[start] = source
        return source

    def element_clock(self, element):
        kind, name = element[0], element[1]
        if kind == "block":
            return ((f"block {name}", False), *self.clock_source(self.block_clock_net(name))[1:])
        pin = "CLK" if kind == "flop" else "GATE_N"
        net = self.design.pin_net(name, pin)
        if net is None:
            return ((f"no clock on {name}", False), "none", False)
        return self.clock_source(net)

    def block_clock_net(self, name):
        return self.design.pin_net(name, self.options.block_clock)

    def launch_branch(self, element):
        """Branch on which an element launches its data into the chain."""
        if element[0] == "block":
            return self.clock_source(self.block_clock_net(element[1]))[0]
        return self.element_clock(element)[0]

    # FORWARD SEARCH
    def continuations(self, net, inverted):
        found = []
        stack = [(net, inverted)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in self.design.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("output", pin, inverted))
                    continue
                kind = self.roles[instance]
                if kind in ("buffer", "inverter") and pin == "A":
                    stack.append((self.output_net(instance), inverted ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance, inverted))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", instance, inverted, pin))
        return found

    def outputs_of(self, element):
        kind, name = element[0], element[1]
        pins = self.design.pins[name]
        if kind == "block":
            return [(pins.get(self.blocks[self.design.cell(name)].segments[element[3]]["output"]), False)]
        outputs = []
        if pins.get("Q") is not None:
            outputs.append((pins["Q"], False))
        if pins.get("Q_N") is not None:
            outputs.append((pins["Q_N"], True))
        return outputs

    # CHAINS
    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if start not in self.design.module.port_bits():
            self.fault(f"chain {chain}: no port {start}")
            return None
        elements = []
        inversions = 0
        seen = set()
        previous = f"port {start}"
        nets = [(self.design.net(start), False)]
        while True:
            found = []
            for net, inverted in nets:
                found.extend(self.continuations(net, inverted))
            if not found:
                self.fault(f"chain {chain}: nothing continues the chain after {previous}")
                return None
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                self.fault(f"chain {chain}: the chain forks after {previous} into {names}")
                return None
            element = found[0]
            inversions += element[2]
            if element[0] == "output":
                if element[1] != f"scan_out[{chain}]":
                    self.fault(f"chain {chain}: {start} reaches {element[1]}")
                return {"elements": elements, "output": element[1], "inverted": inversions % 2 == 1}
            key = (element[1], element[3] if element[0] == "block" else "")
            if key in seen:
                self.fault(f"chain {chain}: the chain loops back to {element[1]}")
                return None
            seen.add(key)
            elements.append(element)
            previous = f"{element[0]} {element[1]}"
            if element[0] == "block":
                segment = self.blocks[self.design.cell(element[1])].segments.get(element[3])
                if segment is None:
                    self.fault(f"chain {chain}: {element[1]}.{element[3]} leads to no chain of its own")
                    return None
                inversions += segment["inverted"]
            nets = self.outputs_of(element)

    def flops_in(self, elements):
        count = 0
        for element in elements:
            if element[0] == "flop":
                count += 1
            elif element[0] == "block":
                count += self.blocks[self.design.cell(element[1])].segments[element[3]]["flops"]
        return count

    def source_through_buffers(self, net):
        """Driver reached back through buffers and inverters, with the parity of the inverters."""
        inverted = False
        while net is not None:
            if net.startswith("1'b"):
                return ("constant", net), inverted
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, inverted
            kind = self.roles[driver[0]]
            if kind not in ("buffer", "inverter"):
                return driver, inverted
            inverted ^= kind == "inverter"
            net = self.design.pin_net(driver[0], "A")
        return None, inverted

    def tied_high(self, net):
        driver, inverted = self.source_through_buffers(net)
        if driver is None:
            return False
        if driver[0] == "constant":
            return (driver[1] == "1'b1") != inverted
        if driver[0] == "port":
            return False
        if self.roles[driver[0]] == "tie_high":
            return not inverted
        return "L_LO" in self.design.masters[self.design.cell(driver[0])].directions and inverted

    def from_port(self, net, port):
        driver, inverted = self.source_through_buffers(net)
        return driver == ("port", port) and not inverted

    def check_chain(self, chain, result, core_root):
        elements = result["elements"]
        storage = [element for element in elements if element[0] != "latch"]
        if not storage:
            self.fault(f"chain {chain}: holds no flop")
            return

        # LOCKUP LATCHES
        previous = None
        latches = []
        for element in elements:
            if element[0] == "latch":
                latches.append(element)
                continue
            if previous is not None:
                self.check_crossing(chain, previous, latches, element)
            elif latches:
                self.notes.append(f"chain {chain}: lockup latch {latches[0][1]} before the first flop")
            previous = element
            latches = []
        if latches:
            self.fault(f"chain {chain}: lockup latch {latches[-1][1]} drives {result['output']}, "
                       f"the last cell before a scan output must be a flop")

        # CHAIN END
        # A chain may end on a block's segment, whose own last cell is a flop
        # that the block's check holds, but only with no latch after it.
        last = elements[-1]
        if last[0] == "block":
            segment = self.blocks[self.design.cell(last[1])].results.get(int(last[3][len("scan_in["):-1]))
            if segment is None or not segment["elements"] or segment["elements"][-1][0] != "flop":
                self.fault(f"chain {chain}: ends on the segment of {last[1]}, whose last cell is not a flop")
        if last[0] == "flop" and re.search(rf"(^|\.){re.escape(self.options.sync_first_stage)}(\$|$)", last[1]):
            self.fault(f"chain {chain}: ends on the synchronizer first stage {last[1]}")

        # CLOCK DOMAINS
        for element in elements:
            if element[0] == "latch":
                continue
            branch, root, inverted = self.element_clock(element)
            if root == f"port {self.options.tap_clock}":
                self.fault(f"chain {chain}: TAP flop {element[1]} ({self.options.tap_clock} domain) is in the chain")
            elif root != core_root:
                self.fault(f"chain {chain}: {element[1]} is clocked from {root}, not from {core_root}")
            elif inverted and element[0] == "flop":
                self.fault(f"chain {chain}: {element[1]} takes the inverted clock")

    def check_crossing(self, chain, launch, latches, capture):
        launch_branch = self.launch_branch(launch)
        if capture[0] == "block":
            capture_branch = (f"block {capture[1]}", False)
        else:
            capture_branch = self.element_clock(capture)[0]
        if launch[0] == "block":
            launch_key = (f"block {launch[1]}", False)
        else:
            launch_key = launch_branch
        needed = launch_key != capture_branch
        if needed and not latches:
            self.fault(f"chain {chain}: no lockup latch between {launch[1]} ({describe(launch_key)}) "
                       f"and {capture[1]} ({describe(capture_branch)})")
            return
        if latches and not needed:
            self.notes.append(f"chain {chain}: lockup latch {latches[0][1]} between cells of one branch "
                              f"({describe(launch_key)})")
        if len(latches) > 1:
            self.notes.append(f"chain {chain}: {len(latches)} latches in a row after {launch[1]}")
        for latch in latches:
            name = latch[1]
            cell = self.design.cell(name)
            if cell != self.options.lockup_cell:
                self.fault(f"chain {chain}: latch {name} is {cell}, not {self.options.lockup_cell}")
            gate_branch = self.element_clock(latch)[0]
            if gate_branch != launch_branch:
                self.fault(f"chain {chain}: lockup latch {name} opens on {describe(gate_branch)}, "
                           f"but {launch[1]} launches on {describe(launch_branch)}")
            if not self.tied_high(self.design.pin_net(name, "RESET_B")):
                self.fault(f"chain {chain}: lockup latch {name} has RESET_B not tied high")

    # LEVEL
    def run(self, chains):
        results = {}
        for chain in range(chains):
            result = self.trace(chain)
            if result is not None:
                results[chain] = result
        roots = {}
        for result in results.values():
            for element in result["elements"]:
                if element[0] == "flop":
                    root = self.element_clock(element)[1]
                    roots[root] = roots.get(root, 0) + 1
        core_root = max(roots, key=roots.get) if roots else "none"
        self.core_root = core_root
        for chain, result in sorted(results.items()):
            self.check_chain(chain, result, core_root)
            if result["inverted"]:
                self.notes.append(f"chain {chain}: the chain inverts its data")
        self.results = results

        # COVERAGE
        # Every flop outside the TAP's clock domain must be in exactly one
        # chain. Spare flops are plain flops off the chains.
        chained = {}
        for chain, result in results.items():
            for element in result["elements"]:
                if element[0] == "flop":
                    chained.setdefault(element[1], []).append(chain)
        self.tap_flops = 0
        self.plain_flops = 0
        self.spare_flops = 0
        for name, kind in sorted(self.roles.items()):
            if kind not in ("flop", "scan_flop"):
                continue
            if self.options.spare_prefix and name.startswith(self.options.spare_prefix):
                self.spare_flops += 1
                if kind != "flop":
                    self.fault(f"spare flop {name} is a scan flop")
                if name in chained:
                    self.fault(f"spare flop {name} is in chains {chained[name]}")
                continue
            root = self.element_clock(("flop", name))[1]
            in_tap = root == f"port {self.options.tap_clock}"
            self.tap_flops += in_tap
            self.plain_flops += kind == "flop"
            if len(chained.get(name, [])) > 1:
                self.fault(f"{name} is in chains {chained[name]}")
            if in_tap:
                continue
            if name not in chained:
                what = "scan flop" if kind == "scan_flop" else "flop without scan"
                self.fault(f"{what} {name} ({root}) is in no chain")
            elif kind == "scan_flop" and not self.from_port(self.design.pin_net(name, "SCE"), self.options.scan_enable):
                self.fault(f"scan flop {name} takes SCE from another net than {self.options.scan_enable}")
        for name, kind in sorted(self.roles.items()):
            if kind == "clock_gate" and not self.from_port(self.design.pin_net(name, "SCE"), self.options.scan_enable):
                self.fault(f"clock gate {name} takes SCE from another net than {self.options.scan_enable}")

        # SEGMENTS
        # A level's chains, as a block seen from the level above
        self.segments = {}
        for chain, result in results.items():
            self.segments[f"scan_in[{chain}]"] = {
                "output": result["output"],
                "flops": self.flops_in(result["elements"]),
                "inverted": result["inverted"],
            }
        return results


def describe(branch):
    name, inverted = branch
    return f"{name}, inverted" if inverted else name


def compare_with_report(level, report, lane_report, label):
    for chain, result in sorted(level.results.items()):
        traced = [element[1] for element in result["elements"] if element[0] == "flop"]
        listed = [name for part in report.get(chain, []) for name in part]
        if traced != listed:
            index = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            level.fault(f"chain {chain}: the netlist and {label} differ from flop {index} on "
                        f"({len(traced)} flops traced, {len(listed)} listed)")
        for element in result["elements"]:
            if element[0] == "block" and lane_report is not None:
                segment = level.blocks[level.design.cell(element[1])].segments[element[3]]
                index = int(element[3][len("scan_in["):-1])
                listed = sum(len(part) for part in lane_report.get(index, []))
                if segment["flops"] != listed:
                    level.fault(f"chain {chain}: {element[1]} segment {index} holds {segment['flops']} flops, "
                                f"the lane report lists {listed}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--block-report")
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", type=int, default=chain_report.CHAINS)
    parser.add_argument("--lockup-cell", default="sg13g2_dllrq_1")
    parser.add_argument("--sync-first-stage", default="stage1")
    parser.add_argument("--tap-clock", default="tck")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--block-clock", default="clk")
    parser.add_argument("--spare-prefix", default="",
                        help="name prefix of the spare flops, which stay off the chains")
    parser.add_argument("--output", required=True)
    parser.add_argument("--segments", action="store_true",
                        help="the level is a block whose segments differ in length by plan")
    options = parser.parse_args()

    modules = {}
    for path in options.netlist:
        modules.update(netlist.read_netlist(path))
    masters = {}
    for path in options.models:
        masters.update(netlist.library_ports(path))
    masters.update(modules)
    if options.top not in modules:
        raise netlist.NetlistError(f"no module {options.top} in {options.netlist}")

    blocks = {}
    for name in options.block:
        if name not in modules:
            raise netlist.NetlistError(f"no module {name} in {options.netlist}")
        block = Level(netlist.Design(modules[name], masters), options, {})
        block.run(options.chains)
        blocks[name] = block
    level = Level(netlist.Design(modules[options.top], masters), options, blocks)
    level.run(options.chains)

    report = chain_report.read_report(options.report)
    block_report = chain_report.read_report(options.block_report) if options.block_report else None
    compare_with_report(level, report, block_report, "the chain report")

    faults = []
    for name, block in blocks.items():
        faults.extend(f"{name}: {fault}" for fault in block.faults)
    faults.extend(level.faults)

    lengths = {chain: level.flops_in(result["elements"]) for chain, result in level.results.items()}
    if not options.segments:
        for fault in chain_report.balance_faults(lengths):
            faults.append(f"chain lengths: {fault}")

    lockups = sum(1 for result in level.results.values() for element in result["elements"] if element[0] == "latch")
    with open(options.output, "w") as output:
        output.write(f"level {options.top}, clock root {level.core_root}\n")
        output.write(f"flops in the {options.tap_clock} domain {level.tap_flops}, "
                     f"flops without scan {level.plain_flops}, spare flops {level.spare_flops}\n\n")
        output.write("chain  flops  lockups  last cell\n")
        for chain, result in sorted(level.results.items()):
            elements = result["elements"]
            latches = sum(1 for element in elements if element[0] == "latch")
            last = elements[-1][1] if elements else "-"
            output.write(f"{chain:5d} {lengths[chain]:6d} {latches:8d}  {last}\n")
        output.write(f"\nfaults {len(faults)}\n")
        for fault in faults:
            output.write(f"  {fault}\n")
        notes = [f"{name}: {note}" for name, block in blocks.items() for note in block.notes] + level.notes
        output.write(f"notes {len(notes)}\n")
        for note in notes:
            output.write(f"  {note}\n")

    values = list(lengths.values())
    span = f"{min(values)} to {max(values)} flops" if values else "no chain traced"
    verdict = "PASS" if not faults else "FAIL"
    count = {0: "no faults", 1: "1 fault"}.get(len(faults), f"{len(faults)} faults")
    spares = "".join(f" ({block.spare_flops} in each {name})" for name, block in blocks.items())
    print(f"CHAIN-CHECK {verdict}, {len(level.results)} chains of {span}, {lockups} lockup latches, "
          f"{level.spare_flops} spare flops off the chains{spares}, {count}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more in {options.output}")
    return 0 if not faults else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, ValueError, OSError, KeyError) as error:
        print(f"CHAIN-CHECK FAIL, the check could not run: {error}")
        sys.exit(2)
