import argparse
import multiprocessing
import random
import subprocess
import sys
import time
from operator import itemgetter

import frame as level_frame
from frame import CAPTURE, DesignError

try:
    from capture import Setup
    from solve import Encoder, Templates
except ImportError as missing:
    print(f"ATPG-GENERATE FAIL, {missing}: the generator needs python-sat (pip install python-sat)")
    sys.exit(1)

import design as netlist_design

CHAINS = 32
RANK = {"detected": 0, "flush": 1, "aborted": 2, "unmodelled": 3, "untestable": 4}
CLASSES = ["detected", "flush", "untestable", "spare", "aborted", "unmodelled"]


class SimulatorError(Exception):
    pass


# FAULT SIMULATOR
# The C++ fault simulator runs as a server: one command a line, answers up
# to a line "done".

class FaultSimulator:
    def __init__(self, program, model, threads):
        self.process = subprocess.Popen([program, model, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.header = self.answer()

    def answer(self):
        lines = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise SimulatorError("the fault simulator stopped: " + " | ".join(lines[-3:]))
            line = line.rstrip("\n")
            if line.startswith("error "):
                raise SimulatorError(line[6:])
            if line == "done":
                return lines
            lines.append(line)

    def command(self, line, body=()):
        self.process.stdin.write(line + "\n")
        for item in body:
            self.process.stdin.write(item + "\n")
        self.process.stdin.flush()
        return self.answer()

    def targets(self, faults):
        faults = list(faults)
        self.command(f"targets {len(faults)}", [" ".join(str(fault) for fault in faults)])

    def simulate(self, mode, patterns):
        found = {}
        for line in self.command(f"simulate {mode} {len(patterns)}", [format(item, "x") for item in patterns]):
            _, fault, pattern = line.split()
            found[int(fault)] = int(pattern)
        return found

    def close(self):
        try:
            self.process.stdin.write("quit\n")
            self.process.stdin.close()
        except BrokenPipeError:
            pass
        self.process.wait(timeout=30)


# SOLVER WORKERS
# Forked processes, each with its own solver and the good machine it has
# built so far.

def solve_faults(connection, frame, sites, conflicts):
    encoder = Encoder(frame, Templates(frame), conflicts)
    while True:
        job = connection.recv()
        if job is None:
            break
        connection.send([(fault, *encoder.solve(sites[fault])) for fault in job])
    encoder.solver.delete()


def start_workers(frame, sites, arguments):
    context = multiprocessing.get_context("fork")
    workers = []
    for number in range(max(1, arguments.threads)):
        ours, theirs = context.Pipe()
        process = context.Process(target=solve_faults,
                                  args=(theirs, frame, sites, arguments.conflicts))
        process.start()
        workers.append((ours, process))
    return workers


def stop_workers(workers):
    for connection, process in workers:
        try:
            connection.send(None)
        except (BrokenPipeError, OSError):
            pass
    for connection, process in workers:
        process.join(timeout=30)
        if process.is_alive():
            process.kill()


# GENERATION

class Run:
    def __init__(self, level, arguments):
        self.level = level
        self.arguments = arguments
        self.started = time.time()
        self.status = {}
        self.detail = {}
        self.patterns = []
        self.mismatches = []

        # One simulated fault a class with a place in the frame
        self.sites = []
        self.site_class = []
        self.class_outside = []
        for number, members in enumerate(level.classes):
            placed = [member for member in members if level.fault_site[member] is not None]
            if placed:
                self.site_class.append(number)
                self.sites.append(level.fault_site[placed[0]])
            self.class_outside.append([level.fault_outside[member] for member in members
                                       if level.fault_outside[member] is not None])

        # Free inputs of the flops inside each lane, by the other lanes' flops of the same name
        design = level.design
        self.block_of = [None] * len(level.frame.free)
        by_name = {}
        for index, position in level.free_flop.items():
            instance = design.flops[index].instance
            if "/" in instance:
                block, name = instance.split("/", 1)
                self.block_of[position] = block
                by_name.setdefault((design.blocks[block], name), {})[block] = position
        self.block_maps = {}
        for (module, name), positions in by_name.items():
            for block, position in positions.items():
                for other, target in positions.items():
                    if other != block:
                        self.block_maps.setdefault(block, {}).setdefault(other, {})[position] = target

    def log(self, text):
        print(f"[{time.time() - self.started:6.1f} s] {text}", flush=True)

    def generate(self, simulator):
        arguments = self.arguments
        frame = self.level.frame
        pending = set(range(len(self.sites)))

        # Random patterns
        lines = simulator.command(f"random capture {arguments.seed} {arguments.random_blocks} 1 "
                                  f"{arguments.random_share}")
        for line in lines:
            words = line.split()
            if words[0] == "pattern":
                self.patterns.append(int(words[2], 16))
            elif words[0] == "detected":
                self.status[int(words[1])] = "detected"
                self.detail[int(words[1])] = "random"
                pending.discard(int(words[1]))
        blocks = sum(1 for line in lines if line.startswith("block"))
        self.log(f"random: {blocks} blocks of 64, {len(self.patterns)} patterns kept, {len(self.status)} classes "
                 f"detected, {len(pending)} left")

        # Faults that no values can excite or carry to a flop
        structural = 0
        for line in simulator.command("structure"):
            _, fault, reason = line.split()
            self.status[int(fault)] = "untestable"
            self.detail[int(fault)] = reason
            pending.discard(int(fault))
            structural += 1
        self.log(f"structure: {structural} untestable, {len(pending)} left for the solver")

        # One solver call a fault, its pattern simulated against the rest.
        # Each round hands a few faults to every worker, then drops what the
        # round's patterns detect, so the result does not depend on timing.
        order = sorted(pending)
        random.Random(arguments.seed).shuffle(order)
        fill = random.Random(arguments.seed)
        workers = start_workers(frame, self.sites, arguments)
        solved = {"detected": 0, "untestable": 0, "aborted": 0}
        position = 0
        try:
            while position < len(order):
                jobs = [[] for _ in workers]
                taken = 0
                while position < len(order) and taken < len(workers) * arguments.batch:
                    fault = order[position]
                    position += 1
                    if fault in pending:
                        jobs[taken % len(workers)].append(fault)
                        taken += 1
                for (connection, _), job in zip(workers, jobs):
                    connection.send(job)
                results = []
                for connection, _ in workers:
                    results.extend(connection.recv())
                cubes = []
                targeted = []
                for fault, result, cube in sorted(results, key=lambda item: item[0]):
                    solved[result] += 1
                    if result == "detected":
                        cubes.append(cube)
                        targeted.append(fault)
                    else:
                        self.status[fault] = result
                        self.detail[fault] = "solver"
                        pending.discard(fault)
                if cubes:
                    self.drop(simulator, pending, self.merge(cubes, fill), targeted)
        finally:
            stop_workers(workers)
        self.log(f"solver: {solved['detected']} detected, {solved['untestable']} untestable, "
                 f"{solved['aborted']} aborted, {len(self.patterns)} patterns in all")
        if pending:
            raise SimulatorError(f"{len(pending)} classes left unresolved")

        # Faults on the scan path, seen by the shift check
        undetected = [fault for fault, value in self.status.items() if value != "detected"]
        simulator.targets(undetected)
        flushed = 0
        for line in simulator.command(f"random shift {arguments.seed + 1} {arguments.shift_blocks} 0 0"):
            words = line.split()
            if words[0] == "detected":
                fault = int(words[1])
                self.status[fault] = "flush"
                self.detail[fault] = "shift"
                flushed += 1
        self.log(f"shift: {flushed} classes seen by the chain flush")

    # PATTERNS FROM CUBES
    # A solved fault gives the free inputs that its detection needs. Copies
    # of a cube inside one lane are made for the other lanes, whose flops
    # have the same names, and cubes that agree are merged before the open
    # inputs are filled at random.
    def replicas(self, cube):
        mask, value, positions = cube
        blocks = {self.block_of[position] for position in positions} - {None}
        if len(blocks) != 1:
            return []
        block = blocks.pop()
        copies = []
        for other, mapping in self.block_maps.get(block, {}).items():
            copy_mask, copy_value = 0, 0
            targets = []
            for position in positions:
                target = position if self.block_of[position] is None else mapping.get(position)
                if target is None:
                    break
                targets.append(target)
                copy_mask |= 1 << target
                copy_value |= ((value >> position) & 1) << target
            else:
                copies.append((copy_mask, copy_value, targets))
        return copies

    def merge(self, cubes, fill):
        slots = []
        for cube in cubes + [copy for cube in cubes for copy in self.replicas(cube)]:
            mask, value, _ = cube
            for slot in slots:
                if not (slot[0] & mask & (slot[1] ^ value)):
                    slot[0] |= mask
                    slot[1] |= value
                    break
            else:
                slots.append([mask, value])
        width = len(self.level.frame.free)
        full = (1 << width) - 1
        return [value | (fill.getrandbits(width) & (full ^ mask)) for mask, value in slots]

    def drop(self, simulator, pending, batch, targeted):
        targeted = set(targeted)
        simulator.targets(sorted(pending))
        first = len(self.patterns)
        found = simulator.simulate("capture", batch)
        self.patterns.extend(batch)
        for fault, pattern in found.items():
            self.status[fault] = "detected"
            self.detail[fault] = "solver" if fault in targeted else "simulated"
            pending.discard(fault)
        for fault in sorted(targeted):
            if fault not in found and self.status.get(fault) != "detected":
                self.mismatches.append(f"class {self.site_class[fault]}: the solver's pattern {first} does not "
                                       f"detect it in the fault simulator")
                pending.discard(fault)
                self.status[fault] = "aborted"
                self.detail[fault] = "mismatch"

    # COMPACTION
    # Reverse order grading keeps the patterns that are last to detect some
    # fault, and a final simulation gives each fault its first pattern.
    # Each pass runs the order of the last one backwards.
    def compact(self, simulator, passes=4):
        detected = sorted(fault for fault, value in self.status.items() if value == "detected")
        order = list(range(len(self.patterns)))
        before = len(self.patterns)
        for _ in range(passes):
            simulator.targets(detected)
            lines = simulator.command(f"grade {len(order)}", [format(self.patterns[index], "x") for index in order])
            if [line for line in lines if line.startswith("missed")] != ["missed 0"]:
                raise SimulatorError("grading lost detected classes")
            kept = {order[int(line.split()[1])] for line in lines if line.startswith("keep")}
            kept = [index for index in order if index in kept]
            finished = len(kept) == len(order)
            order = kept[::-1]
            if finished:
                break
        self.patterns = [self.patterns[index] for index in sorted(order)]
        simulator.targets(detected)
        self.first = simulator.simulate("capture", self.patterns)
        lost = [fault for fault in detected if fault not in self.first]
        if lost:
            raise SimulatorError(f"{len(lost)} detected classes lost in compaction")
        self.log(f"compaction: {before} patterns to {len(self.patterns)}")

    def expected(self, simulator):
        lines = simulator.command(f"expect {len(self.patterns)}", [format(item, "x") for item in self.patterns])
        values = [line.split()[1] for line in lines]
        if len(values) != len(self.patterns):
            raise SimulatorError("the fault simulator gave no values for some patterns")
        return values

    # CLASSES
    # A class takes the best outcome of its members, and the reason that
    # goes with it: the frame's for a simulated fault, else the one that the
    # clock network or an open output gives.
    def classify(self):
        level = self.level
        frame_status = {}
        for fault, number in enumerate(self.site_class):
            frame_status[number] = (self.status[fault], self.detail[fault])
        self.class_status = []
        self.class_reason = []
        for number in range(len(level.classes)):
            candidates = list(self.class_outside[number])
            if number in frame_status:
                candidates.append(frame_status[number])
            status, reason = min(candidates, key=lambda item: RANK[item[0]])
            self.class_status.append(status)
            self.class_reason.append(reason)

        # Spare cells and their ties drive nothing by construction, so their
        # faults are a class of their own rather than untestable. A class
        # that joins them with other cells keeps its outcome.
        prefix = self.arguments.spare_prefix
        if not prefix:
            return
        for number, members in enumerate(level.classes):
            spare = [level.fault_names[member][0].split("/")[-1].startswith(prefix) for member in members]
            if all(spare):
                self.class_status[number] = "spare"
                self.class_reason[number] = "spare"
            elif any(spare):
                self.mismatches.append(f"class {number}: faults on spare cells share it with other cells")


# SPOT CHECKS
# A few detections are evaluated again from the cells' truth tables, apart
# from the primes that the fault simulator and the solver share, and a few
# structural proofs are given to the solver.

def ternary(table, values):
    unknown = [position for position, value in enumerate(values) if value == 2]
    base = sum(1 << position for position, value in enumerate(values) if value == 1)
    seen = set()
    for fill in range(1 << len(unknown)):
        code = base | sum(1 << unknown[j] for j in range(len(unknown)) if (fill >> j) & 1)
        seen.add(table[code])
        if len(seen) > 1:
            return 2
    return seen.pop()


def evaluate_frame(frame, pattern):
    values = {}
    for net, kinds in frame.sources.items():
        kind = kinds[CAPTURE]
        values[net] = (pattern >> frame.free_position[net]) & 1 if kind == "f" else {"0": 0, "1": 1, "x": 2}[kind]
    for index in frame.order:
        table = frame.types[frame.gate_type[index]][1]
        values[frame.gate_output[index]] = ternary(table, [values.get(net, 2) for net in frame.gate_inputs[index]])
    return values


def detects(frame, good, site):
    faulty = {}
    if site[0] == "stem":
        faulty[site[1]] = site[2]
        start = site[1]
    else:
        index, position, stuck = site[1], site[2], site[3]
        inputs = [good.get(net, 2) for net in frame.gate_inputs[index]]
        inputs[position] = stuck
        start = frame.gate_output[index]
        faulty[start] = ternary(frame.types[frame.gate_type[index]][1], inputs)
    cone = set()
    stack = [start]
    while stack:
        for load, _ in frame.loads.get(stack.pop(), []):
            if load not in cone and not (site[0] == "branch" and load == site[1]):
                cone.add(load)
                stack.append(frame.gate_output[load])
    for index in sorted(cone, key=frame.rank.__getitem__):
        inputs = [faulty.get(net, good.get(net, 2)) for net in frame.gate_inputs[index]]
        faulty[frame.gate_output[index]] = ternary(frame.types[frame.gate_type[index]][1], inputs)
    return any(net in faulty and good.get(net, 2) != 2 and faulty[net] != 2 and faulty[net] != good[net]
               for net in frame.observed[CAPTURE])


def spot_check(run, count, seed):
    frame = run.level.frame
    chooser = random.Random(seed)
    confirmed = [0, 0]
    for pattern in sorted({0, len(run.patterns) - 1}):
        faults = sorted(fault for fault, first in run.first.items() if first == pattern)
        good = evaluate_frame(frame, run.patterns[pattern])
        for fault in chooser.sample(faults, min(count, len(faults))):
            if detects(frame, good, run.sites[fault]):
                confirmed[0] += 1
            else:
                run.mismatches.append(f"class {run.site_class[fault]}: pattern {pattern} does not detect it "
                                      f"in the truth-table evaluation")
    proofs = sorted(fault for fault, detail in run.detail.items() if detail in ("constant", "unknown", "blocked")
                    and run.status[fault] == "untestable")
    encoder = Encoder(frame, Templates(frame), 100000)
    for fault in chooser.sample(proofs, min(count, len(proofs))):
        result, _ = encoder.solve(run.sites[fault])
        if result == "detected":
            run.mismatches.append(f"class {run.site_class[fault]}: the solver detects a fault that the structure "
                                  f"proves untestable")
        elif result == "untestable":
            confirmed[1] += 1
    encoder.solver.delete()
    return confirmed


# PATTERN FILE
# Streams per chain, first bit first: a load is applied at scan_in in the
# last shift cycles of the load, an expect is seen at scan_out in the first
# cycles of the unload, x where the value is not known.

def write_patterns(path, top, level, chains, patterns, values, held, test_clock, clocks):
    observed = {net: position for position, net in enumerate(level.frame.observed[CAPTURE])}
    capture_position = {}
    for index, net in level.capture_net.items():
        if net in observed:
            capture_position[index] = observed[net]
    with open(path, "w") as output:
        output.write(f"design {top}\n")
        output.write(f"chains {len(chains)}\n")
        for chain in chains:
            output.write(f"chain {chain.number} {len(chain.cells)}\n")
        output.write(f"test-clock {test_clock}\n")
        for name in clocks:
            output.write(f"clock {name}\n")
        output.write("scan-enable scan_en\n")
        for name, value in held:
            output.write(f"input {name} {value}\n")
        width = len(level.frame.free)
        streams = []
        for chain in chains:
            order = list(reversed(range(len(chain.cells))))
            streams.append((chain.number, len(order),
                            itemgetter(*[level.free_flop[chain.cells[position]] for position in order]),
                            inversion([chain.load_inverted[position] for position in order]),
                            itemgetter(*[capture_position[chain.cells[position]] for position in order]),
                            inversion([chain.unload_inverted[position] for position in order])))
        for number, pattern in enumerate(patterns):
            output.write(f"pattern {number}\n")
            free = format(pattern, f"0{width}b")[::-1]
            for chain, length, load_bits, load_mask, _, _ in streams:
                output.write(f"load {chain} {invert(''.join(load_bits(free)), load_mask, length)}\n")
            for chain, length, _, _, captured_bits, unload_mask in streams:
                bits = invert("".join(captured_bits(values[number])), unload_mask, length)
                output.write(f"expect {chain} {bits}\n")
        output.write("end\n")


def inversion(flags):
    return int("".join("1" if flag else "0" for flag in flags), 2)


def invert(bits, mask, length):
    """A stream of 0, 1 and x with the bits under the mask inverted."""
    if not mask:
        return bits
    value = int(bits.replace("x", "0"), 2) ^ mask
    flipped = format(value, f"0{length}b")
    if "x" not in bits:
        return flipped
    return "".join("x" if bit == "x" else new for bit, new in zip(bits, flipped))


def held_inputs(design, setup_inputs, clocks):
    """Held value of every input bus in capture, scan_in aside."""
    buses = {}
    for bit, direction in design.port_directions.items():
        if direction != "input":
            continue
        name = bit.split("[")[0]
        if name in clocks or name in ("scan_in", "scan_en"):
            continue
        index = int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0
        buses.setdefault(name, {})[index] = setup_inputs.get(bit, setup_inputs.get(name, 0))
    held = []
    for name in sorted(buses):
        value = sum(bit_value << index for index, bit_value in buses[name].items())
        held.append((name, format(value, "x")))
    return held


# REPORTS

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def figures(run, level):
    counts = {"collapsed": {}, "uncollapsed": {}}
    for number, members in enumerate(level.classes):
        for key in (run.class_status[number], (run.class_status[number], run.class_reason[number])):
            counts["collapsed"][key] = counts["collapsed"].get(key, 0) + 1
            counts["uncollapsed"][key] = counts["uncollapsed"].get(key, 0) + len(members)
    for kind, count in counts.items():
        total = len(level.classes) if kind == "collapsed" else level.fault_count
        found = count.get("detected", 0) + count.get("flush", 0)
        count["all"] = total
        count["coverage"] = percent(found, total - count.get("untestable", 0) - count.get("spare", 0))
        count["fault_coverage"] = percent(found, total)
    return counts


# One line a fault: instance, pin, stuck value, class, outcome, reason, and
# for a detected fault the first pattern that detects it.
def write_faults(path, run, level):
    first = {}
    for fault, pattern in run.first.items():
        first[run.site_class[fault]] = pattern
    with open(path, "w") as output:
        for number, members in enumerate(level.classes):
            status = run.class_status[number]
            tail = f"{status} {run.class_reason[number]}"
            if status == "detected":
                tail += f" {first[number]}"
            for member in members:
                instance, pin, value = level.fault_names[member]
                output.write(f"{instance} {pin} {value} {number} {tail}\n")


REASONS = {
    "detected": [("random", "random patterns"), ("solver", "solver's target"), ("simulated", "solver's patterns")],
    "flush": [("shift", "shift cycle simulated"), ("clock", "stopped clock")],
    "untestable": [("constant", "held constant"), ("unknown", "always X"), ("blocked", "no path to a flop"),
                   ("solver", "proved by the solver"), ("clock", "clock off the chains"), ("open", "output left open")],
    "spare": [("spare", "spare cell or its tie cell")],
    "aborted": [("solver", "solver's limit"), ("mismatch", "tools disagree")],
    "unmodelled": [("clock", "lockup latch held open")],
}
NAMES = {"detected": "detected by a pattern", "flush": "detected by the flush", "untestable": "untestable",
         "spare": "on spare cells", "aborted": "aborted", "unmodelled": "not modelled"}


def summary_lines(top, result, run, level, confirmed, elapsed):
    uncollapsed = result["uncollapsed"]
    collapsed = result["collapsed"]
    lines = [f"{top}: {len(level.design.cells):,} cells, {len(level.frame.gate_type):,} gates in the capture frame, "
             f"{len(level.free_flop):,} scan flops, {len(run.patterns):,} patterns", ""]
    lines.append(f"{'faults':36} {'uncollapsed':>12} {'collapsed':>12}")
    for name in CLASSES:
        lines.append(f"{NAMES[name]:36} {uncollapsed.get(name, 0):12,} {collapsed.get(name, 0):12,}")
        for reason, text in REASONS[name]:
            if (name, reason) in uncollapsed:
                lines.append(f"  {text:34} {uncollapsed[(name, reason)]:12,} {collapsed[(name, reason)]:12,}")
    lines.append(f"{'all':36} {uncollapsed['all']:12,} {collapsed['all']:12,}")
    lines.append(f"{'coverage':36} {uncollapsed['coverage']:11.2f}% {collapsed['coverage']:11.2f}%")
    lines.append(f"{'fault coverage':36} {uncollapsed['fault_coverage']:11.2f}% {collapsed['fault_coverage']:11.2f}%")
    lines.append("")
    lines.append("Coverage is detected, by a pattern or by the flush, over all faults less the untestable ones")
    lines.append("and those on spare cells; fault coverage is detected over all faults.")
    lines.append(f"Spot checks: {confirmed[0]} detections confirmed from truth tables, {confirmed[1]} structural "
                 f"proofs confirmed by the solver.")
    lines.append(f"Generated in {elapsed:.0f} s.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-chains")
    parser.add_argument("--cells", required=True, help="kit cell models, for the pin directions")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--test-clock", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--input", action="append", default=[], help="PORT=VALUE held in capture")
    parser.add_argument("--faultsim", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-blocks", type=int, default=1024)
    parser.add_argument("--random-share", type=float, default=0.001,
                        help="random blocks stop when one drops less than this share of the faults left")
    parser.add_argument("--shift-blocks", type=int, default=16)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--batch", type=int, default=2, help="faults a worker solves in one round")
    parser.add_argument("--spot-checks", type=int, default=16)
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells and their tie cells")
    parser.add_argument("--output", required=True, help="folder for the model, patterns and reports")
    arguments = parser.parse_args()

    started = time.time()
    out = arguments.output
    inputs = {}
    for item in arguments.input:
        name, value = item.split("=")
        inputs[name] = int(value)
    clocks = set(arguments.clock)
    try:
        design = level_frame.load_design(arguments.top, arguments.netlist, arguments.cells, arguments.macro_model,
                                         arguments.liberty)
        chains = netlist_design.trace_chains(design, CHAINS)
        faults = netlist_design.check_reports(design, chains, arguments.chains, arguments.lane_chains)
        if faults:
            for fault in faults:
                print(f"chain map: {fault}")
            print("ATPG-GENERATE FAIL, the netlist's chains do not match the chain reports")
            return 1
        setup = Setup(design, clocks, {**inputs, "scan_en": 0, "test_mode": 1}, arguments.test_clock)
        level = level_frame.Level(design, chains, setup, inputs, clocks, arguments.liberty)
    except DesignError as error:
        print(f"ATPG-GENERATE FAIL, {error}")
        return 1
    for problem in level.problems:
        print(f"model: {problem}")

    run = Run(level, arguments)
    run.log(f"{len(design.cells)} cells, {level.fault_count} faults in {len(level.classes)} classes, "
            f"{len(run.sites)} of them in the capture frame")
    level.frame.write(f"{out}/model.txt", run.sites)
    try:
        simulator = FaultSimulator(arguments.faultsim, f"{out}/model.txt", arguments.threads)
        run.log(simulator.header[0])
        run.generate(simulator)
        run.compact(simulator)
        values = run.expected(simulator)
        simulator.close()
        confirmed = spot_check(run, arguments.spot_checks, arguments.seed)
        run.log(f"spot checks: {confirmed[0]} detections confirmed from truth tables, {confirmed[1]} structural "
                f"proofs confirmed by the solver")
    except (SimulatorError, OSError, EOFError, subprocess.TimeoutExpired) as error:
        print(f"ATPG-GENERATE FAIL, {error}")
        return 1
    run.classify()

    held = held_inputs(design, {**inputs, "scan_en": 0, "test_mode": 1}, clocks)
    write_patterns(f"{out}/patterns.txt", arguments.top, level, chains, run.patterns, values, held,
                   arguments.test_clock, sorted(clocks - {arguments.test_clock}))
    write_faults(f"{out}/faults.txt", run, level)
    with open(f"{out}/cells.txt", "w") as output:
        for chain in chains:
            for position, index in enumerate(chain.cells):
                output.write(f"{chain.number} {position} {design.flops[index].instance}\n")
    result = figures(run, level)
    elapsed = time.time() - started
    lines = summary_lines(arguments.top, result, run, level, confirmed, elapsed)
    with open(f"{out}/summary.txt", "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    collapsed = result["collapsed"]
    uncollapsed = result["uncollapsed"]
    with open(f"{out}/figures.txt", "w") as output:
        output.write(f"{uncollapsed['all']:,} faults ({collapsed['all']:,} collapsed): "
                     f"{uncollapsed.get('detected', 0):,} detected by {len(run.patterns):,} patterns, "
                     f"{uncollapsed.get('flush', 0):,} by the flush, {uncollapsed.get('untestable', 0):,} untestable, "
                     f"{uncollapsed.get('spare', 0):,} on spare cells, "
                     f"{uncollapsed.get('aborted', 0):,} aborted, {uncollapsed.get('unmodelled', 0):,} not modelled; "
                     f"coverage {uncollapsed['coverage']:.2f}%, fault coverage {uncollapsed['fault_coverage']:.2f}% "
                     f"({collapsed['coverage']:.2f}% and {collapsed['fault_coverage']:.2f}% collapsed), "
                     f"{elapsed:.0f} s\n")
    for mismatch in run.mismatches:
        print(f"mismatch: {mismatch}")
    if run.mismatches:
        print(f"ATPG-GENERATE FAIL, the model's own checks disagree on {len(run.mismatches)} faults")
        return 1
    print(f"ATPG-GENERATE PASS, {len(run.patterns)} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
