import sys

CHAINS = 32
BALANCE = 0.02


def tcl_words(line):
    words = []
    i = 0
    while i < len(line):
        if line[i].isspace():
            i += 1
            continue
        if line[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                if j >= len(line):
                    raise ValueError(f"unbalanced braces: {line[:60]}")
                if line[j] == "\\":
                    j += 2
                    continue
                depth += {"{": 1, "}": -1}.get(line[j], 0)
                j += 1
            words.append(line[i + 1:j - 1])
        else:
            j = i
            while j < len(line) and not line[j].isspace():
                j += 2 if line[j] == "\\" else 1
            words.append(line[i:j])
        i = j
    return [word.replace("\\[", "[").replace("\\]", "]") for word in words]


def read_report(path):
    """Chain number to its list of parts, each a list of cell names in shift order."""
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            words = tcl_words(line)
            if len(words) >= 2 and words[0] == "chain" and words[1].isdigit():
                if len(words) >= 3 and words[2] == "segments":
                    continue
                if len(words) >= 4 and words[2] == "part" and words[3].isdigit():
                    chains.setdefault(int(words[1]), {})[int(words[3])] = words[4:]
                    continue
                chains.setdefault(int(words[1]), {})[0] = words[2:]
                continue
            raise ValueError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
    return {chain: [parts[index] for index in sorted(parts)] for chain, parts in chains.items()}


def read_segments(path):
    """Chain number to the lane segment that it takes in each lane, where the report gives them."""
    segments = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 3 and words[0] == "chain" and words[2] == "segments":
                segments[int(words[1])] = [int(word) for word in words[3:]]
    return segments


def chain_lengths(report, lane_report=None, lanes=0, segments=None):
    """Flops a chain shifts through, with the lanes' segments counted in at the top."""
    lengths = {}
    for chain, parts in report.items():
        length = sum(len(cells) for cells in parts)
        if lanes:
            taken = segments.get(chain) if segments else [chain] * lanes
            if taken is None or len(taken) != lanes:
                raise ValueError(f"the report gives no {lanes} lane segments for chain {chain}")
            for segment in taken:
                if segment not in lane_report:
                    raise ValueError(f"the lane report has no segment {segment}")
                length += sum(len(cells) for cells in lane_report[segment])
        lengths[chain] = length
    return lengths


def balance_faults(lengths):
    faults = []
    if sorted(lengths) != list(range(CHAINS)):
        faults.append(f"{len(lengths)} chains numbered {sorted(lengths)[:3]}..., expected 0 to {CHAINS - 1}")
    if lengths:
        low = min(lengths.values())
        high = max(lengths.values())
        if high - low > BALANCE * high:
            faults.append(f"lengths {low} to {high} differ by more than {BALANCE:.0%}")
    return faults


def main():
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--lane-report")
    parser.add_argument("--lanes", type=int, default=0)
    parser.add_argument("--hex", required=True)
    parser.add_argument("--segments", action="store_true",
                        help="the report gives a block's segments, which differ in length by plan")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    lane_report = read_report(arguments.lane_report) if arguments.lanes else None
    segments = read_segments(arguments.report) if arguments.lanes else None
    lengths = chain_lengths(report, lane_report, arguments.lanes, segments)
    with open(arguments.hex, "w") as output:
        for chain in range(CHAINS):
            output.write(f"{lengths.get(chain, 0):x}\n")
    values = [lengths[chain] for chain in sorted(lengths)]
    print(f"chain lengths: {min(values)} to {max(values)} flops")
    print(" ".join(str(value) for value in values))
    faults = balance_faults(lengths) if not arguments.segments else []
    for fault in faults:
        print(f"chain report: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
