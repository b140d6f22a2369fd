import argparse
import sys

CHAINS = 32


class PatternError(Exception):
    pass


# PATTERN FILE

class Patterns:
    def __init__(self):
        self.design = None
        self.test_clock = None
        self.scan_enable = None
        self.lengths = {}
        self.clocks = []
        self.inputs = []
        self.loads = []
        self.expects = []


def read_patterns(path):
    patterns = Patterns()
    current = None
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            if ended:
                raise PatternError(f"{where}: text after end")
            key = words[0]
            if key == "design" and len(words) == 2:
                patterns.design = words[1]
            elif key == "chains" and len(words) == 2:
                if int(words[1]) != CHAINS:
                    raise PatternError(f"{where}: {words[1]} chains, the bench drives {CHAINS}")
            elif key == "chain" and len(words) == 3:
                patterns.lengths[int(words[1])] = int(words[2])
            elif key == "test-clock" and len(words) == 2:
                patterns.test_clock = words[1]
            elif key == "clock" and len(words) == 2:
                patterns.clocks.append(words[1])
            elif key == "scan-enable" and len(words) == 2:
                patterns.scan_enable = words[1]
            elif key == "input" and len(words) == 3:
                patterns.inputs.append((words[1], words[2]))
            elif key == "pattern" and len(words) == 2:
                if int(words[1]) != len(patterns.loads):
                    raise PatternError(f"{where}: pattern {words[1]} out of order")
                current = ({}, {})
                patterns.loads.append(current[0])
                patterns.expects.append(current[1])
            elif key in ("load", "expect") and len(words) == 3 and current is not None:
                chain = int(words[1])
                bits = words[2]
                if chain not in patterns.lengths:
                    raise PatternError(f"{where}: no chain {chain} in the header")
                if len(bits) != patterns.lengths[chain]:
                    raise PatternError(f"{where}: {len(bits)} bits for chain {chain} of {patterns.lengths[chain]}")
                allowed = "01" if key == "load" else "01x"
                if bits.strip(allowed):
                    raise PatternError(f"{where}: {key} holds a character other than {allowed}")
                target = current[0] if key == "load" else current[1]
                if chain in target:
                    raise PatternError(f"{where}: chain {chain} given twice")
                target[chain] = bits
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise PatternError(f"{where}: line not understood: {line.strip()[:60]}")
    if not ended:
        raise PatternError(f"{path}: no end line, the file is cut short")
    if sorted(patterns.lengths) != list(range(CHAINS)):
        raise PatternError(f"{path}: the header does not give chains 0 to {CHAINS - 1}")
    if not patterns.loads:
        raise PatternError(f"{path}: no patterns")
    if patterns.test_clock is None or patterns.scan_enable is None:
        raise PatternError(f"{path}: the header names no test clock or scan enable")
    for number, (loads, expects) in enumerate(zip(patterns.loads, patterns.expects)):
        if len(loads) != CHAINS or len(expects) != CHAINS:
            raise PatternError(f"{path}: pattern {number} does not give every chain its load and expect")
    return patterns


def sample(count, size):
    """Pattern numbers spread evenly over the set, first and last included."""
    if count <= size:
        return list(range(count))
    return sorted({round(k * (count - 1) / (size - 1)) for k in range(size)})


# VECTORS
# One line a test clock cycle as the player reads it: shift (1) or capture
# (0), then the scan inputs, the expected scan outputs and the compare mask,
# 32 bits each in hex. Each sampled pattern is shifted in while the one
# before it is shifted out.

def write_vectors(patterns, numbers, cells, vectors_path, labels_path):
    longest = max(patterns.lengths.values())
    rows = []
    labels = []

    def shift(load, expect, number):
        for row in range(longest):
            scan_in = expected = mask = 0
            for chain in range(CHAINS):
                length = patterns.lengths[chain]
                if load is not None:
                    j = row - (longest - length)
                    if j >= 0:
                        scan_in |= int(load[chain][j]) << chain
                if expect is not None and row < length and expect[chain][row] != "x":
                    expected |= int(expect[chain][row]) << chain
                    mask |= 1 << chain
                    cell = cells.get((chain, length - 1 - row), "")
                    labels.append(f"{len(rows)} {chain} pattern {number} chain {chain} bit {row} {cell}".rstrip())
            rows.append(f"1 {scan_in:08x} {expected:08x} {mask:08x}")

    previous = None
    for number in numbers:
        shift(patterns.loads[number], None if previous is None else patterns.expects[previous], previous)
        rows.append(f"0 {0:08x} {0:08x} {0:08x}")
        previous = number
    shift(None, patterns.expects[previous], previous)

    with open(vectors_path, "w") as output:
        output.write("\n".join(rows) + "\n")
    with open(labels_path, "w") as output:
        output.write("\n".join(labels) + "\n")
    return len(rows), len(labels)


def read_cells(path):
    cells = {}
    if path is None:
        return cells
    with open(path) as source:
        for line in source:
            chain, position, name = line.split()
            cells[(int(chain), int(position))] = name
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns")
    parser.add_argument("--sample", type=int, default=64, help="patterns run in the simulator")
    parser.add_argument("--cells", help="chain, position and flop of every scan cell, for the labels")
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--labels", required=True)
    parser.add_argument("--numbers", required=True, help="the sampled pattern numbers, one a line")
    arguments = parser.parse_args()

    try:
        patterns = read_patterns(arguments.patterns)
    except (PatternError, ValueError) as error:
        print(f"ATPG-CHECK FAIL, {error}")
        return 1
    numbers = sample(len(patterns.loads), arguments.sample)
    rows, compared = write_vectors(patterns, numbers, read_cells(arguments.cells), arguments.vectors,
                                   arguments.labels)
    with open(arguments.numbers, "w") as output:
        output.write("\n".join(str(number) for number in numbers) + "\n")
    print(f"{len(numbers)} of {len(patterns.loads)} patterns, {rows} test clock cycles, {compared} bits compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
