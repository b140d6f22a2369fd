import argparse
import random
import sys
import time

import design as netlist_design
from design import ONE, UNKNOWN, ZERO, DesignError

try:
    from capture import Encoder, Setup
except ImportError as missing:
    print(f"SRAM-PORTS FAIL, {missing}: the generator needs python-sat (pip install python-sat)")
    sys.exit(1)

CHAINS = 32
OBSERVERS_TRIED = 32


class PortError(DesignError):
    """A requirement that one memory's ports cannot meet; the other memories go on."""

    def __init__(self, instance, message):
        super().__init__(message)
        self.instance = instance


# SRAM PORTS
# One functional port of a macro, with its nets least significant bit first.

class Port:
    def __init__(self, design, setup, macro, letter, test_clock):
        self.macro = macro
        self.letter = letter
        self.name = f"{macro.instance}.{letter}"
        pin = lambda name: macro.pins.get(f"{letter}_{name}")
        bus = lambda name: macro.bus(f"{letter}_{name}")
        self.men = pin("MEN")
        self.wen = pin("WEN")
        self.ren = pin("REN")
        self.address = bus("ADDR")
        self.data_in = bus("DIN")
        self.data_out = bus("DOUT")
        self.mask = bus("BM")
        self.bist_enable = pin("BIST_EN")
        self.width = len(self.data_in)
        self.address_bits = len(self.address)

        nets = [self.men, self.wen, self.ren, self.bist_enable] + self.address + self.data_in + self.mask
        if any(net is None for net in nets) or any(net is None for net in self.data_out):
            raise DesignError(f"{self.name}: a functional pin is left open")
        constants = setup.constants
        if constants.get(self.bist_enable) != ZERO:
            raise DesignError(f"{self.name}: {letter}_BIST_EN is not held at 0 in test mode")
        if any(constants.get(net) != ONE for net in self.mask):
            raise DesignError(f"{self.name}: {letter}_BM is not tied to all ones")
        self.clock_gates = setup.clock_gates_of(pin("CLK"), test_clock, f"{self.name}_CLK")

        self.tied = {}
        for name, net in (("MEN", self.men), ("WEN", self.wen), ("REN", self.ren)):
            if constants.get(net, UNKNOWN) != UNKNOWN:
                self.tied[name] = constants[net]
        self.tied_data = {bit: constants[net] for bit, net in enumerate(self.data_in)
                          if constants.get(net, UNKNOWN) != UNKNOWN}
        if self.tied_data:
            self.tied["DIN"] = len(self.tied_data)
        self.writes = (self.tied.get("WEN", ONE) == ONE and self.tied.get("MEN", ONE) == ONE
                       and len(self.tied_data) < self.width)
        self.reads = self.tied.get("REN", ONE) == ONE and self.tied.get("MEN", ONE) == ONE


def find_ports(design, setup, test_clock):
    memories = []
    for instance in sorted(design.macros):
        macro = design.macros[instance]
        letters = ["A", "B"] if "B_CLK" in macro.pins else ["A"]
        ports = [Port(design, setup, macro, letter, test_clock) for letter in letters]
        memories.append(Memory(macro, ports))
    return memories


class Memory:
    def __init__(self, macro, ports):
        self.macro = macro
        self.ports = ports
        self.width = ports[0].width
        self.address_bits = ports[0].address_bits
        self.contents = {}
        self.outputs = {port.letter: [UNKNOWN] * self.width for port in ports}


# TEST DATA
# Addresses: all zeros, walking ones, all ones, walking zeros. Data: the
# counting words (bit b of word k is bit k of b) and their complements, all
# zeros and all ones, then distinct random words, so that every address and
# data bit is seen at 0 and 1 and every two data bits differ in some word.

def addresses(bits):
    full = (1 << bits) - 1
    return [0] + [1 << i for i in range(bits)] + [full] + [full ^ (1 << i) for i in range(bits)]


def data_words(width, count, seed, tied):
    """Words over the data bits that are not tied, with the tied bits at their value."""
    free = [bit for bit in range(width) if bit not in tied]
    size = len(free)
    full = (1 << size) - 1
    words = []
    for k in range(max(1, (size - 1).bit_length())):
        word = sum(1 << b for b in range(size) if (b >> k) & 1)
        words.extend([word, full ^ word])
    words.extend([0, full])
    generator = random.Random(seed)
    while len(words) < count:
        word = generator.getrandbits(size)
        if word not in words:
            words.append(word)
    fixed = sum(value << bit for bit, value in tied.items())
    return [fixed | sum(((word >> i) & 1) << bit for i, bit in enumerate(free)) for word in words[:count]]


def word_of(bits):
    if any(bit == UNKNOWN for bit in bits):
        return None
    return sum(bit << i for i, bit in enumerate(bits))


# SCHEDULE
# Each memory runs two rounds: write every test address through a writing
# port, then read each one back through a reading port, the second round with
# complemented data. The first write of round two is observed as well, since
# the read data must stay as they were. Every port gets an idle cycle (MEN
# low) after the first read of round two, set up so that a stuck MEN would
# change the read data or a word still to be read. The data of that read are
# captured after the idle cycle, because the row buffer's read data reach the
# scan flops only while port A writes.
#
# A spaced memory follows each observed read with a gap, a cycle in which the
# reading port is idle while its data are captured. The row buffer needs it:
# its read data reach the scan flops only while port A writes the beat before
# port B's next address, which may be a word still to be read.

class Step:
    def __init__(self, kind, port, address=None, word=None, observe=False):
        self.kind = kind
        self.port = port
        self.address = address
        self.word = word
        self.observe = observe
        self.carried = None


def schedule(memory, spaced):
    writers = [port for port in memory.ports if port.writes]
    readers = [port for port in memory.ports if port.reads]
    if not writers or not readers:
        raise PortError(memory.macro.instance,
                        f"{memory.macro.instance}: no port both writes and reads through its functional pins")
    steps = []
    test_addresses = addresses(memory.address_bits)
    for round_number in range(2):
        writer = writers[round_number % len(writers)]
        reader = readers[round_number % len(readers)]
        words = data_words(memory.width, len(test_addresses), memory.width * 1000 + memory.address_bits,
                           writer.tied_data)
        full = sum(1 << bit for bit in range(memory.width) if bit not in writer.tied_data)
        for index, address in enumerate(test_addresses):
            word = words[index] ^ (full if round_number else 0)
            observe = round_number == 1 and index == 0 and writer is reader
            steps.append([Step("write", writer, address, word, observe)])
        for index in range(len(test_addresses)):
            steps.append([Step("read", reader, observe=True)])
            if round_number == 1 and index == 0:
                read = steps[-1][0]
                read.observe = False
                idle = [Step("idle", port, observe=port is reader) for port in memory.ports]
                for step in idle:
                    step.carried = read if step.port is reader else None
                steps.append(idle)
            if spaced:
                steps.append([Step("gap", reader)])
    return steps


# CONSTRAINTS

def equal_clauses(encoder, nets, word):
    return [[encoder.literal(net) if (word >> i) & 1 else -encoder.literal(net)] for i, net in enumerate(nets)]


def differ_literals(encoder, nets, word):
    return [-encoder.literal(net) if (word >> i) & 1 else encoder.literal(net) for i, net in enumerate(nets)]


def unit(encoder, net, value):
    return [encoder.literal(net) if value else -encoder.literal(net)]


class Pattern:
    def __init__(self, number):
        self.number = number
        self.loads = {}
        self.targets = {}
        self.protected = {}
        self.inputs = {}


class Generator:
    def __init__(self, design, setup, memories, verbose, spaced=frozenset()):
        self.design = design
        self.setup = setup
        self.memories = memories
        self.verbose = verbose
        self.spaced = spaced
        self.ports = [port for memory in memories for port in memory.ports]
        self.memory_of = {port.name: memory for memory in memories for port in memory.ports}
        self.schedules = {memory.macro.instance: schedule(memory, memory.macro.instance in spaced)
                          for memory in memories}
        self.pattern_count = max(len(steps) for steps in self.schedules.values()) + 1
        self.observers = {}
        self.failures = []
        self.capture_misses = set()
        self.coverage = {port.name: {"writes": 0, "reads": 0, "observed": 0, "idle": 0, "address": set(),
                                     "data": set(), "output": {}, "enables": set()} for port in self.ports}
        self.soft_misses = {}
        self.flop_d = {}
        for index, flop in enumerate(design.flops):
            if flop.scan:
                self.flop_d.setdefault(flop.pins["D"], []).append(index)
        self.position = {index: rank for rank, index in enumerate(design.order)}

    # OBSERVING FLOPS
    # Scan flops whose D input lies in the combinational fan-out of one read
    # data bit, nearest first.
    def observers_of(self, net):
        if net in self.observers:
            return self.observers[net]
        found = []
        distance = {net: 0}
        queue = [net]
        for current in queue:
            for flop_index in self.flop_d.get(current, []):
                found.append(flop_index)
            for gate_index in self.design.loads.get(current, []):
                output = self.design.gates[gate_index].output
                if output not in distance:
                    distance[output] = distance[current] + 1
                    queue.append(output)
        self.observers[net] = found
        return found

    def known_values(self):
        values = {**self.setup.sources, **self.setup.fixed}
        for memory in self.memories:
            for port in memory.ports:
                for net, bit in zip(port.data_out, memory.outputs[port.letter]):
                    if bit != UNKNOWN:
                        values[net] = bit
        return values

    def steps_at(self, number):
        found = []
        for instance, steps in self.schedules.items():
            if number < len(steps):
                found.extend(steps[number])
        return found

    # PATTERN
    def pattern(self, number):
        design = self.design
        pattern = Pattern(number)
        known = self.known_values()
        encoder = Encoder(design, self.setup, known)
        kept = []

        def attempt(clauses):
            selector = encoder.group(clauses)
            if encoder.solve(kept + [selector]):
                kept.append(selector)
                return True
            return False

        steps = self.steps_at(number)
        previous = {step.port.name: step for step in self.steps_at(number - 1)} if number else {}

        # Scheduled accesses
        # A read takes the first word still to be read that the other ports
        # allow: on the row buffer, port A writes next to port B's read.
        for memory in self.memories:
            own = [step for step in steps if step.port in memory.ports]
            if not own:
                continue
            pending = self.pending(memory, number)
            search = [step for step in own if step.kind == "read" and step.address is None]
            candidates = [None]
            if search:
                order = [address for address in addresses(memory.address_bits) if address in pending]
                candidates = order or [None]
            done = False
            for rewrite in (False, True):
                for candidate in candidates:
                    for step in search:
                        step.address = candidate
                    if candidate is None and search:
                        break
                    clauses = []
                    for step in own:
                        clauses += self.access_clauses(encoder, step)
                    clauses += self.guard_clauses(encoder, memory, own, pending, rewrite, pattern)
                    if attempt(clauses):
                        done = True
                        break
                if done:
                    break
            if not done:
                for step in search:
                    step.address = None
                names = ", ".join(f"{step.port.name} {step.kind}" for step in own)
                raise PortError(memory.macro.instance, f"pattern {number}: no load gives {names}")

        # Read data into scan flops
        for port in self.ports:
            step = previous.get(port.name)
            if step is None or not step.observe:
                continue
            memory = self.memory_of[port.name]
            for bit, net in enumerate(port.data_out):
                label = f"{port.macro.instance} {port.letter}_DOUT[{bit}] after the {step.kind}"
                if step.carried is not None:
                    label = (f"{port.macro.instance} {port.letter}_DOUT[{bit}] after the read at "
                             f"{step.carried.address:#x} of pattern {number - 2} and the idle cycle")
                elif step.kind != "idle":
                    label += f" at {step.address:#x}"
                label += f" of pattern {number - 1}"
                if memory.outputs[port.letter][bit] == UNKNOWN:
                    self.failures.append(f"pattern {number}: {label} holds no known value")
                    continue
                chosen = None
                for flop_index in self.observers_of(net)[:OBSERVERS_TRIED]:
                    if flop_index in pattern.targets:
                        continue
                    flop = design.flops[flop_index]
                    enable = encoder.enable(self.setup.flop_gates[flop_index])
                    low = encoder.literal(flop.pins["D"], (net, 0))
                    high = encoder.literal(flop.pins["D"], (net, 1))
                    if attempt([[enable], [low, high], [-low, -high]]):
                        chosen = flop_index
                        break
                if chosen is None:
                    # A column that no writer can set reads back its tie value,
                    # and only BIST reads it, so a miss there is noted but allowed.
                    if all(bit in writer.tied_data for writer in memory.ports if writer.writes):
                        self.soft(port.name, "read data of a tied column captured")
                    else:
                        self.failures.append(f"pattern {number}: no scan flop can capture {label}")
                        self.capture_misses.add(memory.macro.instance)
                    continue
                pattern.targets[chosen] = (net, label, port.name, bit)

        # Write-enable and read-enable faults show up as changed read data
        for step in steps:
            port = step.port
            if step.kind == "read" and port.tied.get("WEN") is None:
                memory = self.memory_of[port.name]
                expected = memory.contents.get(step.address)
                if expected is not None and word_of(expected) is not None:
                    full = (1 << port.width) - 1
                    if not attempt(equal_clauses(encoder, port.data_in, word_of(expected) ^ full)):
                        if not attempt([differ_literals(encoder, port.data_in, word_of(expected))]):
                            self.soft(port.name, "read with DIN unlike the stored word")
            if step.kind == "write" and port.tied.get("REN") is None:
                if not attempt([unit(encoder, port.ren, 0)]):
                    self.soft(port.name, "write with REN low")
            if step.kind == "idle":
                self.idle_setup(encoder, attempt, port, number)

        # Load
        if not encoder.solve(kept):
            raise DesignError(f"pattern {number}: the kept requirements no longer hold together")
        model = encoder.model()
        for flop_index, literal in encoder.free.items():
            pattern.loads[flop_index] = ONE if (literal in model) == (literal > 0) else ZERO
        for net, literal in encoder.free_inputs.items():
            pattern.inputs[net] = ONE if literal in model else ZERO
        if encoder.uncontrolled and self.verbose:
            print(f"pattern {number}: {len(encoder.uncontrolled)} nets in the cones are not controlled by the chains")
        encoder.close()
        self.apply(pattern, steps, known)
        return pattern

    def access_clauses(self, encoder, step):
        port = step.port
        clock = encoder.enable(port.clock_gates)
        if step.kind == "write":
            clauses = [unit(encoder, port.men, 1), unit(encoder, port.wen, 1), [clock]]
            clauses += equal_clauses(encoder, port.address, step.address)
            clauses += equal_clauses(encoder, port.data_in, step.word)
        elif step.kind == "read":
            clauses = [unit(encoder, port.men, 1), unit(encoder, port.wen, 0), unit(encoder, port.ren, 1), [clock]]
            clauses += equal_clauses(encoder, port.address, step.address)
        else:
            clauses = [unit(encoder, port.men, 0)]
        return clauses

    def guard_clauses(self, encoder, memory, own, pending, rewrite, pattern):
        """The ports without an access of their own must not disturb the words still to be read."""
        busy = [step.port for step in own]
        accessed = {step.address for step in own if step.kind in ("write", "read")}
        written = {step.address for step in own if step.kind == "write"}
        clauses = []
        for port in memory.ports:
            if port in busy:
                continue
            clock = encoder.enable(port.clock_gates)
            pattern.protected[port.name] = (set(pending) | accessed, rewrite)
            if port.tied.get("WEN", ONE) != ZERO:
                writing = [-encoder.literal(port.men), -encoder.literal(port.wen), -clock]
                for address in sorted(set(pending) | accessed):
                    clause = writing + differ_literals(encoder, port.address, address)
                    stored = word_of(memory.contents.get(address, [UNKNOWN]))
                    if rewrite and address not in accessed and stored is not None:
                        same = encoder.new()
                        clause.append(same)
                        for bit_clause in equal_clauses(encoder, port.data_in, stored):
                            clauses.append([-same] + bit_clause)
                    clauses.append(clause)
            if port.tied.get("REN", ONE) != ZERO:
                for address in sorted(written):
                    clauses.append([-encoder.literal(port.men), -encoder.literal(port.ren), -clock]
                                   + differ_literals(encoder, port.address, address))
        return clauses

    def idle_setup(self, encoder, attempt, port, number):
        """With MEN low, set up an access that a stuck MEN would make visible."""
        memory = self.memory_of[port.name]
        current = word_of(memory.outputs[port.letter])
        clock = encoder.enable(port.clock_gates)
        full = (1 << port.width) - 1
        stored = {address: word_of(data) for address, data in memory.contents.items()}
        if port.reads and current is not None:
            if port.tied.get("WEN") is None:
                clauses = [unit(encoder, port.wen, 1), unit(encoder, port.ren, 1), [clock]]
                if attempt(clauses + equal_clauses(encoder, port.data_in, current ^ full)):
                    return
            for address in addresses(memory.address_bits):
                if stored.get(address) is not None and stored[address] != current:
                    clauses = [unit(encoder, port.wen, 0), unit(encoder, port.ren, 1), [clock]]
                    if attempt(clauses + equal_clauses(encoder, port.address, address)):
                        return
        if port.writes:
            for address in sorted(self.pending(memory, number)):
                if stored.get(address) is None:
                    continue
                clauses = [unit(encoder, port.wen, 1), [clock]] + equal_clauses(encoder, port.address, address)
                if attempt(clauses + [differ_literals(encoder, port.data_in, stored[address])]):
                    return
        self.soft(port.name, "idle cycle set up to show a stuck MEN")

    def soft(self, port, what):
        self.soft_misses.setdefault((port, what), 0)
        self.soft_misses[(port, what)] += 1

    def pending(self, memory, number):
        """Addresses written in the current round and not read yet."""
        steps = self.schedules[memory.macro.instance]
        pending = set()
        for step_list in steps[:number]:
            for step in step_list:
                if step.kind == "write":
                    pending.add(step.address)
                elif step.kind == "read":
                    pending.discard(step.address)
        return pending

    # CAPTURE CYCLE
    # The loaded state is simulated in three values, the scheduled accesses
    # are checked against it, the memories are updated as the kit's model
    # does, and the expected capture of each observing flop is recorded.
    def apply(self, pattern, steps, known):
        design = self.design
        sources = dict(known)
        for index, flop in enumerate(design.flops):
            if flop.scan:
                sources[flop.pins["Q"]] = pattern.loads.get(index, ZERO)
        for net in self.setup.driven:
            sources[net] = pattern.inputs.get(net, ZERO)
        values = design.evaluate(sources)

        scheduled = {step.port.name: step for step in steps}
        for memory in self.memories:
            writes = []
            reads = {}
            for port in memory.ports:
                clock = self.setup.clock_enabled(values, port.clock_gates)
                enable = values.get(port.men, UNKNOWN)
                write = values.get(port.wen, UNKNOWN)
                read = values.get(port.ren, UNKNOWN)
                address = word_of([values.get(net, UNKNOWN) for net in port.address])
                data = [values.get(net, UNKNOWN) for net in port.data_in]
                active = ZERO if ZERO in (clock, enable) else (ONE if clock == ONE and enable == ONE else UNKNOWN)
                step = scheduled.get(port.name)
                if active == UNKNOWN:
                    raise PortError(memory.macro.instance, f"pattern {pattern.number}: {port.name} may or may not be accessed")
                if active == ONE and write == UNKNOWN:
                    raise PortError(memory.macro.instance, f"pattern {pattern.number}: {port.name} may or may not be written")
                if active == ONE and (write == ONE or read == ONE) and address is None:
                    raise PortError(memory.macro.instance, f"pattern {pattern.number}: {port.name} is accessed at an unknown address")
                if active == ONE and write == ONE:
                    writes.append((port, address, data))
                    if read != ZERO:
                        reads[port.letter] = list(data) if read == ONE else [UNKNOWN] * memory.width
                elif active == ONE and read != ZERO:
                    stored = memory.contents.get(address, [UNKNOWN] * memory.width)
                    reads[port.letter] = list(stored) if read == ONE else [UNKNOWN] * memory.width
                if step is not None:
                    self.check_step(pattern, step, active, write, read, address, data)
                    enables = self.coverage[port.name]["enables"]
                    enables.update({("MEN", values.get(port.men, UNKNOWN)), ("WEN", write), ("REN", read)})
                elif active == ONE and write == ONE and port.name in pattern.protected:
                    protected, rewrite = pattern.protected[port.name]
                    same = rewrite and memory.contents.get(address) == data
                    if address in protected and not same:
                        raise PortError(memory.macro.instance, f"pattern {pattern.number}: {port.name} overwrites "
                                        f"{address:#x} before it is read")
            seen = set()
            for port, address, data in writes:
                if address in seen:
                    raise PortError(memory.macro.instance, f"pattern {pattern.number}: two ports write "
                                    f"{memory.macro.instance} at {address:#x}")
                seen.add(address)
                memory.contents[address] = list(data)
            for letter, data in reads.items():
                memory.outputs[letter] = data

        for flop_index, (net, label, port_name, bit) in list(pattern.targets.items()):
            flop = design.flops[flop_index]
            enable = self.setup.clock_enabled(values, self.setup.flop_gates[flop_index])
            captured = values.get(flop.pins["D"], UNKNOWN)
            flipped = self.flip(values, net, flop.pins["D"])
            if enable != ONE or captured == UNKNOWN or flipped == captured or flipped == UNKNOWN:
                raise PortError(self.memory_of[port_name].macro.instance,
                                f"pattern {pattern.number}: {flop.instance} does not capture {label}")
            pattern.targets[flop_index] = (captured, label, port_name, bit)
            coverage = self.coverage[port_name]
            coverage["observed"] += 1
            coverage["output"].setdefault(bit, set()).add(values[net])

    def flip(self, values, net, target):
        changed = {net: 1 - values[net]}
        gates = set()
        for gate_index in self.design.loads.get(net, []):
            gates.add(gate_index)
        frontier = list(gates)
        while frontier:
            gate_index = frontier.pop()
            for load in self.design.loads.get(self.design.gates[gate_index].output, []):
                if load not in gates:
                    gates.add(load)
                    frontier.append(load)
        for gate_index in sorted(gates, key=self.position.get):
            gate = self.design.gates[gate_index]
            inputs = [changed.get(item, values.get(item, UNKNOWN)) for item in gate.inputs]
            changed[gate.output] = gate.logic.evaluate(inputs)
        return changed.get(target, values.get(target, UNKNOWN))

    def check_step(self, pattern, step, active, write, read, address, data):
        port = step.port
        instance = self.memory_of[port.name].macro.instance
        coverage = self.coverage[port.name]
        if step.kind in ("idle", "gap"):
            if active != ZERO:
                raise PortError(instance, f"pattern {pattern.number}: {port.name} is accessed in its "
                                f"{step.kind} cycle")
            if step.kind == "idle":
                coverage["idle"] += 1
            return
        if active != ONE or address != step.address:
            raise PortError(instance, f"pattern {pattern.number}: {port.name} misses its {step.kind} "
                            f"at {step.address:#x}")
        coverage["address"].add(address)
        if step.kind == "write":
            if write != ONE or word_of(data) != step.word:
                raise PortError(instance, f"pattern {pattern.number}: {port.name} does not write {step.word:#x}")
            coverage["writes"] += 1
            coverage["data"].add(step.word)
        else:
            if write != ZERO or read != ONE:
                raise PortError(instance, f"pattern {pattern.number}: {port.name} does not read "
                                f"at {step.address:#x}")
            coverage["reads"] += 1

    def run(self):
        patterns = []
        for number in range(self.pattern_count):
            started = time.time()
            patterns.append(self.pattern(number))
            if self.verbose:
                print(f"pattern {number}: {len(patterns[-1].targets)} observed bits, "
                      f"{time.time() - started:.1f} s", flush=True)
        return patterns


# VECTORS
# One line a test clock cycle: shift (1) or capture (0), then the scan inputs,
# the expected scan outputs, the compare mask and the driven inputs, 32 bits
# each in hex. The scan outputs are compared before the rising edge of the
# cycle. Bit k of the driven inputs is the k-th name of the inputs file.

def write_vectors(design, chains, patterns, driven, vectors_path, labels_path):
    longest = max(len(chain.cells) for chain in chains)
    placement = {}
    for chain in chains:
        for position, flop_index in enumerate(chain.cells):
            placement[flop_index] = (chain, position)
    rows = []
    labels = []

    def shift_rows(loads, targets):
        for row in range(longest):
            scan_in = expect = mask = 0
            for chain in chains:
                length = len(chain.cells)
                position = longest - 1 - row
                if loads is not None and position < length:
                    value = loads.get(chain.cells[position], ZERO) ^ chain.load_inverted[position]
                    scan_in |= value << chain.number
                out = length - 1 - row
                if targets and out >= 0 and chain.cells[out] in targets:
                    value, label = targets[chain.cells[out]][:2]
                    expect |= (value ^ chain.unload_inverted[out]) << chain.number
                    mask |= 1 << chain.number
                    labels.append(f"{len(rows)} {chain.number} {label}, "
                                  f"flop {design.flops[chain.cells[out]].instance}")
            rows.append(f"1 {scan_in:08x} {expect:08x} {mask:08x} {0:08x}")

    previous = None
    for pattern in patterns:
        shift_rows(pattern.loads, previous)
        inputs = sum(pattern.inputs.get(net, ZERO) << bit for bit, net in enumerate(driven))
        rows.append(f"0 {0:08x} {0:08x} {0:08x} {inputs:08x}")
        previous = pattern.targets
    shift_rows(None, previous)

    with open(vectors_path, "w") as output:
        output.write("\n".join(rows) + "\n")
    with open(labels_path, "w") as output:
        output.write("\n".join(labels) + "\n")
    return len(rows), len(labels)


def both_values(values_by_bit, bits):
    return sum(1 for bit in bits if values_by_bit.get(bit, set()) >= {ZERO, ONE})


def port_coverage(generator, port):
    """Pins seen at both values, and the requirements that the port's pins are not."""
    coverage = generator.coverage[port.name]
    memory = generator.memory_of[port.name]
    address_values = {bit: {(address >> bit) & 1 for address in coverage["address"]}
                      for bit in range(port.address_bits)}
    data_values = {bit: {(word >> bit) & 1 for word in coverage["data"]} for bit in range(port.width)}
    free_columns = [bit for bit in range(port.width)
                    if not all(bit in writer.tied_data for writer in memory.ports if writer.writes)]
    row = {
        "address": both_values(address_values, range(port.address_bits)),
        "data": both_values(data_values, range(port.width)) if port.writes else None,
        "output": both_values(coverage["output"], range(port.width)) if port.reads else None,
    }
    enables = []
    for name in ("MEN", "WEN", "REN"):
        if name in port.tied:
            continue
        seen = sorted(value for pin, value in coverage["enables"] if pin == name and value != UNKNOWN)
        enables.append(f"{name} {'/'.join(str(value) for value in seen) or '-'}")
    row["enables"] = ", ".join(enables) or "-"

    missing = []
    if (port.writes or port.reads) and row["address"] < port.address_bits:
        missing.append("an address bit not seen at 0 and 1")
    if port.writes and both_values(data_values, [bit for bit in range(port.width) if bit not in port.tied_data]) \
            < port.width - len(port.tied_data):
        missing.append("a data input bit not written as 0 and 1")
    if port.reads and both_values(coverage["output"], free_columns) < len(free_columns):
        missing.append("a read data bit not captured as 0 and 1")
    return row, missing


def summary(generator, patterns, compared, driven_names, untested):
    lines = [f"{len(patterns)} patterns, {compared} read data bits compared", ""]
    lines.append(f"driven in capture: {' '.join(driven_names) or '-'}")
    lines.append(f"spaced reads: {', '.join(sorted(generator.spaced)) or '-'}")
    lines.append("")
    lines.append(f"{'port':42} {'writes':>6} {'reads':>5} {'ADDR':>5} {'DIN':>5} {'DOUT':>5}  "
                 f"{'enables seen':22}  tied")
    for port in generator.ports:
        coverage = generator.coverage[port.name]
        row, missing = port_coverage(generator, port)
        for item in missing:
            generator.failures.append(f"{port.name}: {item}")
        tied = ", ".join(f"{name}={value}" if name != "DIN" else f"{value} DIN bits"
                         for name, value in sorted(port.tied.items()))
        count = lambda value, total: "-" if value is None else f"{value}/{total}"
        lines.append(f"{port.name:42} {coverage['writes']:6} {coverage['reads']:5} "
                     f"{count(row['address'], port.address_bits):>5} {count(row['data'], port.width):>5} "
                     f"{count(row['output'], port.width):>5}  {row['enables']:22}  {tied or '-'}")
    for instance, reason in sorted(untested.items()):
        lines.append(f"{instance:42} untested: {reason}")
    lines.append("")
    lines.append("ADDR, DIN and DOUT count the bits seen at both 0 and 1, DOUT as captured in scan flops.")
    if generator.soft_misses:
        lines.append("")
        lines.append("not reached, by port and requirement:")
        for (port, what), count in sorted(generator.soft_misses.items()):
            lines.append(f"  {port}: {what}, {count} times")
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
    parser.add_argument("--drive", action="append", default=[], help="PORT set by each pattern in capture")
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--labels", required=True)
    parser.add_argument("--inputs", required=True, help="names of the driven input bits, in vector order")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    # Exit 0: every port passes. Exit 1: vectors are written for the memories
    # that can be tested, and the others are named. Exit 2: no vectors.
    started = time.time()
    try:
        level = netlist_design.load_design(arguments.top, arguments.netlist, arguments.cells,
                                           arguments.macro_model, arguments.liberty)
        chains = netlist_design.trace_chains(level, CHAINS)
        faults = netlist_design.check_reports(level, chains, arguments.chains, arguments.lane_chains)
        if faults:
            for fault in faults:
                print(f"chain map: {fault}")
            print("SRAM-PORTS FAIL, the netlist's chains do not match the chain reports")
            return 2
        inputs = {}
        for item in arguments.input:
            name, value = item.split("=")
            inputs[name] = int(value)
        inputs["scan_en"] = 0
        inputs["test_mode"] = 1
        setup = Setup(level, set(arguments.clock), inputs, arguments.test_clock, arguments.drive)
        driven = list(setup.driven)
        driven_names = [setup.driven[net] for net in driven]
        if len(driven) > 32:
            raise DesignError(f"{len(driven)} driven input bits, more than the vectors' 32")

        # A memory whose reads cannot be captured is spaced, and one whose
        # ports fail a requirement is left untested, and the rest run again.
        spaced = set()
        untested = {}
        count = len(find_ports(level, setup, arguments.test_clock))
        for _ in range(2 * count + 1):
            memories = [memory for memory in find_ports(level, setup, arguments.test_clock)
                        if memory.macro.instance not in untested]
            if not memories:
                break
            try:
                generator = Generator(level, setup, memories, arguments.verbose, frozenset(spaced))
                patterns = generator.run()
            except PortError as error:
                print(f"untested: {error}")
                untested[error.instance] = str(error)
                continue
            again = generator.capture_misses - spaced
            if not again:
                break
            print(f"spaced reads: {', '.join(sorted(again))}")
            spaced |= again
        else:
            raise DesignError("the memories' requirements do not settle")
        if not memories:
            for reason in untested.values():
                print(f"requirement: {reason}")
            print("SRAM-PORTS FAIL, no memory can be tested")
            return 2
    except DesignError as error:
        print(f"SRAM-PORTS FAIL, {error}")
        return 2

    rows, compared = write_vectors(level, chains, patterns, driven, arguments.vectors, arguments.labels)
    with open(arguments.inputs, "w") as output:
        output.write(" ".join(driven_names) + "\n")
    lines = summary(generator, patterns, compared, driven_names, untested)
    with open(arguments.summary, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for instance, reason in sorted(untested.items()):
        generator.failures.append(f"{instance} untested: {reason}")
    for failure in generator.failures:
        print(f"requirement: {failure}")
    print(f"{rows} test clock cycles, generated in {time.time() - started:.0f} s")
    tested = len(memories)
    if generator.failures:
        print(f"SRAM-PORTS FAIL, {len(generator.failures)} requirements could not be met; "
              f"patterns for {tested} of {tested + len(untested)} macros")
        return 1
    print(f"SRAM-PORTS PASS, {len(patterns)} patterns for {tested} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
