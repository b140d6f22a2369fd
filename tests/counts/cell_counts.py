import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from datetime import datetime, timezone
from pathlib import Path


class Unreadable(Exception):
    pass


# LIBRARY
# Physical-only masters are told by their LEF class, so fill, decap, tap,
# end-cap and antenna cells drop out whatever the kit calls them.

PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.outputs = set()
        self.inputs = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                if words[1] == "BLOCK":
                    master.kind = "block"
                elif words[1] == "CORE":
                    physical = len(words) > 2 and words[2] in PHYSICAL_CLASSES
                    master.kind = "physical" if physical else "cell"
                else:
                    master.kind = words[1].lower()
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "OUTPUT":
                    master.outputs.add(pin)
                else:
                    master.inputs.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise Unreadable("no MACRO in " + " ".join(paths))
    return masters


# DESIGN
# Every instance with its master and, for each pin whose direction is known,
# the net on it. Pins of blocks without a LEF (the lanes at the top) are
# left out of the connectivity.

class Design:
    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.drives = defaultdict(set)
        self.reads = defaultdict(set)
        self.drivers = defaultdict(set)
        self.loads = defaultdict(set)
        self.clock_nets = set()

    def connect(self, cell, pin, net, library):
        master = library.get(self.masters[cell])
        if master is None:
            return
        if pin in master.outputs:
            self.drives[cell].add(net)
            self.drivers[net].add(cell)
        elif pin in master.inputs:
            self.reads[cell].add(net)
            self.loads[net].add(cell)


def kind_of(master, library):
    return library[master].kind if master in library else "block"


def check_masters(design, library, blocks):
    unknown = sorted({master for master in design.masters.values()
                      if master not in library and master not in blocks})
    if unknown:
        raise Unreadable(f"{design.source}: masters in no LEF: {', '.join(unknown[:10])}")


# VERILOG
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif constant is not None:
            yield "constant", constant
        else:
            yield "mark", mark


def read_verilog(path, library, blocks):
    stream = list(tokens(Path(path).read_text()))
    design = Design(path)
    ranges = {}
    connections = []
    position = 0

    def expect(value):
        nonlocal position
        kind, text = stream[position]
        if text != value:
            raise Unreadable(f"{path}: expected {value!r} near {text!r} (token {position})")
        position += 1

    def statement_end():
        nonlocal position
        while stream[position][1] != ";":
            position += 1
        position += 1

    def bits(name):
        if name in ranges:
            low, high = ranges[name]
            return [f"{name}[{index}]" for index in range(low, high + 1)]
        return [name]

    def expression():
        nonlocal position
        nets = []
        kind, text = stream[position]
        if text == "{":
            position += 1
            while stream[position][1] != "}":
                nets += expression()
                if stream[position][1] == ",":
                    position += 1
            position += 1
        elif kind == "constant":
            position += 1
        elif kind == "name":
            position += 1
            if stream[position][1] == "[":
                first = int(stream[position + 1][1])
                if stream[position + 2][1] == ":":
                    second = int(stream[position + 3][1])
                    position += 5
                    nets += [f"{text}[{index}]" for index in range(min(first, second), max(first, second) + 1)]
                else:
                    position += 3
                    nets.append(f"{text}[{first}]")
            else:
                nets += bits(text)
        elif text == ")":
            pass
        else:
            raise Unreadable(f"{path}: cannot read the connection near {text!r} (token {position})")
        return nets

    while position < len(stream):
        kind, text = stream[position]
        if text == "module":
            statement_end()
        elif text == "endmodule":
            position += 1
        elif text in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            position += 1
            span = None
            if stream[position][1] == "[":
                high, low = int(stream[position + 1][1]), int(stream[position + 3][1])
                span = (min(high, low), max(high, low))
                position += 5
            while stream[position][1] != ";":
                if stream[position][0] == "name" and span is not None:
                    ranges[stream[position][1]] = span
                position += 1
            position += 1
        elif text == "assign":
            raise Unreadable(f"{path}: assign statements are not read (token {position})")
        elif kind == "name":
            master = text
            position += 1
            if stream[position][1] == "#":
                raise Unreadable(f"{path}: parameters on instance of {master} are not read")
            cell = stream[position][1]
            position += 1
            expect("(")
            design.masters[cell] = master
            while stream[position][1] != ")":
                expect(".")
                pin = stream[position][1]
                position += 1
                expect("(")
                nets = expression()
                expect(")")
                if len(nets) == 1:
                    connections.append((cell, pin, nets[0]))
                else:
                    # Bus pins of macros are connected bit by bit, most
                    # significant first.
                    for index, net in enumerate(reversed(nets)):
                        connections.append((cell, f"{pin}[{index}]", net))
                if stream[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
        else:
            raise Unreadable(f"{path}: cannot read near {text!r} (token {position})")

    if not design.masters:
        raise Unreadable(f"{path}: no instances")
    check_masters(design, library, blocks)
    for cell, pin, net in connections:
        design.connect(cell, pin, net, library)
    return design


# DEF

def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if start is None or end < 0:
        raise Unreadable(f"{path}: no {name} section")
    return text[start.end():end]


def plain(name):
    return name.replace("\\", "")


def read_def(path, library, blocks):
    text = Path(path).read_text()
    design = Design(path)
    unplaced = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read component {statement.strip()[:80]!r}")
        cell = plain(words[1])
        design.masters[cell] = words[2]
        if not {"PLACED", "FIXED", "COVER"} & set(words):
            unplaced.append(cell)
    if unplaced:
        raise Unreadable(f"{path}: {len(unplaced)} components are not placed, {unplaced[0]} first")
    check_masters(design, library, blocks)

    for statement in section(text, "NETS", path).split(";"):
        head, plus, rest = statement.partition("+")
        words = head.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: cannot read net {statement.strip()[:80]!r}")
        net = plain(words[1])
        pins = words[2:]
        while pins:
            if len(pins) < 4 or pins[0] != "(" or pins[3] != ")":
                raise Unreadable(f"{path}: cannot read the pins of net {net}")
            cell, pin = plain(pins[1]), plain(pins[2])
            if cell != "PIN":
                design.connect(cell, pin, net, library)
            pins = pins[4:]
        if re.search(r"\+\s*USE\s+CLOCK\b", plus + rest):
            design.clock_nets.add(net)
    return design


# UNITS
# A cell whose name carries the hierarchy belongs to the instance at its
# first level, or at its second for the units given in split. Cells that
# synthesis named itself go to the unit of the nearest named cell in their
# fan-out, the way a cone of logic serves the register it ends in. Cells
# whose fan-out reaches only ports take the unit of the nearest named cell
# in their fan-in.

def unit_of(name, split):
    parts = re.split(r"[./]", name)
    if len(parts) < 2:
        return None
    if parts[0] in split and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def spread(design, labels, candidates, forward):
    frontier = list(labels)
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            nets = design.drives[cell] if forward else design.reads[cell]
            for net in nets:
                neighbours = design.loads[net] if forward else design.drivers[net]
                for neighbour in neighbours:
                    if neighbour in candidates and neighbour not in labels:
                        votes[neighbour][labels[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            best = max(counter.values())
            labels[cell] = min(unit for unit, count in counter.items() if count == best)
            frontier.append(cell)


def attribute(design, cells, named, split):
    labels = {cell: unit_of(cell, split) for cell in named}
    candidates = set(cells) - set(labels)
    spread(design, labels, candidates, forward=False)
    spread(design, labels, candidates, forward=True)
    return labels


# GROUPS

CLOCK_GROUP = "clock tree buffers"
LOCKUP_GROUP = "scan lockup latches"
TIE_GROUP = "tie cells"
SPARE_GROUP = "spare cells"
PORTS_ONLY = "(ports only)"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def added_groups(pairs):
    groups = []
    for pair in pairs:
        group, _, patterns = pair.partition("=")
        groups.append((group, patterns.split(",")))
    return groups


class Level:
    def __init__(self, name):
        self.name = name
        self.synthesized = Counter()
        self.registers = Counter()
        self.placed = Counter()
        self.added = Counter()
        self.excluded = Counter()
        self.macros = Counter()
        self.blocks = Counter()


def classify_synthesized(level, design, library, arguments):
    cells = [cell for cell, master in design.masters.items() if kind_of(master, library) == "cell"]
    for cell, master in design.masters.items():
        kind = kind_of(master, library)
        if kind == "block":
            (level.blocks if master in arguments.block else level.macros)[master] += 1
        elif kind != "cell":
            raise Unreadable(f"{design.source}: {cell} is a {kind} cell ({master}) in the synthesized netlist")
    named = [cell for cell, master in design.masters.items()
             if unit_of(cell, arguments.split) and master not in arguments.block]
    labels = attribute(design, cells, named, arguments.split)
    for cell in cells:
        master = design.masters[cell]
        if master in arguments.tie_cell:
            group = TIE_GROUP
        else:
            group = labels.get(cell, PORTS_ONLY)
        level.synthesized[group] += 1
        if matches(master, arguments.register_cell):
            level.registers[group] += 1
    return set(design.masters)


def classify_placed(level, design, library, synthesized_names, arguments):
    groups = added_groups(arguments.added)
    cells = []
    for cell, master in design.masters.items():
        kind = kind_of(master, library)
        if kind == "block":
            continue
        elif kind == "physical":
            level.excluded[master] += 1
        elif kind == "cell":
            cells.append(cell)
        else:
            raise Unreadable(f"{design.source}: {cell} has the LEF class {kind} ({master})")
    named = [cell for cell in cells if cell in synthesized_names and unit_of(cell, arguments.split)]
    named += [cell for cell, master in design.masters.items()
              if master in library and kind_of(master, library) == "block"]
    labels = attribute(design, cells, named, arguments.split)

    unknown = []
    for cell in cells:
        master = design.masters[cell]
        if matches(cell, arguments.spare):
            group = SPARE_GROUP
        elif master in arguments.tie_cell:
            group = TIE_GROUP
        elif cell in synthesized_names:
            group = labels.get(cell, PORTS_ONLY)
        elif master in arguments.lockup_cell:
            group = LOCKUP_GROUP
        elif design.drives[cell] & design.clock_nets:
            group = CLOCK_GROUP
        else:
            group = next((name for name, patterns in groups if matches(cell, patterns)), None)
            if group is None:
                unknown.append(f"{cell} ({master})")
                continue
        level.placed[group] += 1
        if cell not in synthesized_names:
            level.added[group] += 1
    if unknown:
        raise Unreadable(f"{design.source}: {len(unknown)} cells that the layout added fit no group: "
                         + ", ".join(unknown[:8]))


# TABLES

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(value.rjust(width) if index and re.fullmatch(r"[-+]?[\d,.]+%?", value)
                               else value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def stamp(path):
    return datetime.fromtimestamp(Path(path).stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def figure(value):
    return f"{value:,}"


def share(value, total):
    return f"{100.0 * value / total:.0f}%" if total else "-"


def unit_rows(level, added):
    units = sorted({group for group in level.synthesized if group not in added and group != TIE_GROUP}
                   | {group for group in level.placed if group not in added and group != TIE_GROUP},
                   key=lambda group: (-level.synthesized[group], group))
    rows = []
    for group in units:
        rows.append([f"``{group}``" if not group.startswith("(") else group,
                     figure(level.registers[group]), figure(level.synthesized[group]),
                     figure(level.placed[group])])
    for group in added:
        if level.synthesized[group] or level.placed[group]:
            rows.append([group, figure(level.registers[group]), figure(level.synthesized[group]),
                         figure(level.placed[group])])
    rows.append(["total", figure(sum(level.registers.values())), figure(sum(level.synthesized.values())),
                 figure(sum(level.placed.values()))])
    return rows


def report(arguments):
    library = read_lefs(arguments.lef)
    estimates = dict(pair.split("=") for pair in arguments.estimate)
    added = [CLOCK_GROUP] + [group for group, patterns in added_groups(arguments.added)
                             if group != CLOCK_GROUP] + [LOCKUP_GROUP, TIE_GROUP]
    if arguments.spare:
        added.append(SPARE_GROUP)
    levels = []
    for entry in arguments.level:
        name, netlist, layout = entry.split(":")
        level = Level(name)
        synthesized = read_verilog(netlist, library, arguments.block)
        names = classify_synthesized(level, synthesized, library, arguments)
        for pair in arguments.layout_netlist:
            if pair.split("=", 1)[0] == name:
                names |= set(read_verilog(pair.split("=", 1)[1], library, arguments.block).masters)
        placed = read_def(layout, library, arguments.block)
        classify_placed(level, placed, library, names, arguments)
        level.sources = (netlist, layout)
        levels.append(level)
    lane = next(level for level in levels if level.name == arguments.lane)
    top = next(level for level in levels if level.name == arguments.top)

    lines = ["Cell counts", "===========", ""]
    lines += [f"Commit {arguments.commit}.", ""]
    rows = [[level.name, f"``{path}``", stamp(path)] for level in levels for path in level.sources]
    lines += table(["level", "file", "written"], rows)
    lines += ["", "Placed standard cells leave out every master whose LEF class is CORE SPACER, ANTENNACELL,",
              "WELLTAP or ENDCAP. Macros and the lanes at the top are counted apart. A cell that synthesis",
              "named itself counts with the unit of the nearest named cell in its fan-out, or in its fan-in",
              f"where the fan-out reaches only ports. {PORTS_ONLY} holds cells that reach no named cell.", ""]

    # Totals
    whole_synthesized = sum(top.synthesized.values()) + arguments.lanes * sum(lane.synthesized.values())
    whole_placed = sum(top.placed.values()) + arguments.lanes * sum(lane.placed.values())
    rows = []
    for level in (lane, top):
        estimate = int(estimates[level.name])
        rows.append([level.name, figure(sum(level.synthesized.values())), figure(sum(level.placed.values())),
                     figure(estimate), share(sum(level.synthesized.values()), estimate),
                     share(sum(level.placed.values()), estimate)])
    estimate = int(estimates["placed"])
    rows.append([f"{top.name} with {arguments.lanes} lanes", figure(whole_synthesized), figure(whole_placed),
                 figure(estimate), share(whole_synthesized, estimate), share(whole_placed, estimate)])
    lines += ["Totals", "------", ""]
    lines += table(["level", "synthesized", "placed", "estimate", "synthesized / estimate",
                    "placed / estimate"], rows)
    lines += [""]

    # Layout additions
    rows = []
    for group in added:
        whole = top.added[group] + arguments.lanes * lane.added[group]
        rows.append([group, figure(lane.added[group]), figure(top.added[group]), figure(whole)])
    removed = [sum(level.synthesized.values()) - sum(level.placed.values()) + sum(level.added.values())
               for level in (lane, top)]
    rows.append(["synthesized cells removed", figure(-removed[0]), figure(-removed[1]),
                 figure(-removed[1] - arguments.lanes * removed[0])])
    lines += ["Cells added and removed by the layout", "-------------------------------------", ""]
    lines += table(["group", arguments.lane, arguments.top, f"with {arguments.lanes} lanes"], rows)
    lines += [""]

    # By unit
    for level in (lane, top):
        title = f"{level.name} by unit"
        lines += [title, "-" * len(title), ""]
        lines += table(["unit or group", "registers", "synthesized", "placed"], unit_rows(level, added))
        lines += [""]
        if level.macros or level.blocks:
            parts = [f"{count} x {master}" for master, count in sorted(level.macros.items())]
            parts += [f"{count} x {master}" for master, count in sorted(level.blocks.items())]
            lines += ["Not counted: " + ", ".join(parts) + ".", ""]

    # Exclusions
    rows = []
    for master in sorted(set(lane.excluded) | set(top.excluded)):
        rows.append([master, figure(lane.excluded[master]), figure(top.excluded[master])])
    lines += ["Excluded masters", "----------------", ""]
    lines += table(["master", arguments.lane, arguments.top], rows)
    lines += [""]

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines))
    for level in (lane, top):
        print(f"{level.name}: {sum(level.synthesized.values())} synthesized, {sum(level.placed.values())} placed, "
              + ", ".join(f"{level.added[group]} {group}" for group in added))
    print(f"{top.name} with {arguments.lanes} lanes: {whole_synthesized} synthesized, {whole_placed} placed")
    print(f"written {arguments.output}")


# TRIAL SYNTHESIS
# Word jobs per 16 cycles, from the sample-rate section of the plan: the
# generator and the accumulator take one a cycle, each sampler half of one,
# and a lenslet needs 6 up to v = 4 and 12 above.

GENERATOR_JOBS = 16
ACCUMULATOR_JOBS = 16
SAMPLER_JOBS = 8
DEPTH_DEMANDS = [(4, 6), (6, 12)]


def sustained_depths(samplers):
    capacity = min(GENERATOR_JOBS, SAMPLER_JOBS * samplers, ACCUMULATOR_JOBS)
    reached = [depth for depth, demand in DEPTH_DEMANDS if demand <= capacity]
    if not reached:
        return capacity, "none"
    return capacity, f"2 to {max(reached)}"


def results(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(cells|registers|area|worst slack) (-?[\d.]+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    for key in ("cells", "registers", "area", "worst slack"):
        if key not in values:
            raise Unreadable(f"{path}: no {key}")
    return values


def estimated_slack(path):
    text = Path(path).read_text()
    slacks = [float(value) for value in re.findall(r"^Path from .*, slack (-?[\d.]+)$", text, re.M)]
    if not slacks:
        raise Unreadable(f"{path}: no path with a slack")
    return min(slacks)


def macro_area(path):
    rows = re.findall(r"^\s*\d+\s+([\d.]+)\s+RM_\S+$", Path(path).read_text(), re.M)
    return sum(float(area) for area in rows)


def samplers(arguments):
    library = read_lefs(arguments.lef)
    rows = []
    units = {}
    for entry in arguments.trial:
        count, folder = entry.split("=")
        folder = Path(folder)
        level = Level(count)
        classify_synthesized(level, read_verilog(folder / "netlist.v", library, []), library, arguments)
        figures = results(folder / "results.rpt")
        cells = sum(level.synthesized.values())
        if cells + sum(level.macros.values()) != figures["cells"]:
            raise Unreadable(f"{folder}: the netlist has {cells} cells, results.rpt {figures['cells']:.0f}")
        capacity, depths = sustained_depths(int(count))
        rows.append([count, figure(cells), figure(int(figures["registers"])),
                     f"{figures['area'] - macro_area(folder / 'cells.rpt'):,.0f}",
                     f"{estimated_slack(folder / 'estimate.rpt'):+.3f}", f"{figures['worst slack']:+.3f}",
                     str(capacity), depths])
        units[count] = level.synthesized

    lines = ["Trial synthesis of the lane", "===========================", ""]
    lines += [f"Commit {arguments.commit}. Each row is the lane synthesized with the settings of its own",
              "synthesis and the given ``SAMPLERS``. Cells leave out the three macros.", ""]
    trials = table(["SAMPLERS", "cells", "registers", "cell area (um2)", "slack estimate (ns)",
                    "unbuffered slack (ns)", "jobs per 16 cycles", "depths at full rate"], rows)
    lines += trials
    lines += ["", "The slack estimate is synthesis' own, with buffers and wires estimated for the layout. The",
              "unbuffered slack is the worst path before any repair.", ""]

    names = sorted({unit for counter in units.values() for unit in counter},
                   key=lambda unit: (-max(counter[unit] for counter in units.values()), unit))
    rows = [[unit if unit.startswith("(") or unit == TIE_GROUP else f"``{unit}``"]
            + [figure(counter[unit]) for counter in units.values()] for unit in names]
    rows.append(["total"] + [figure(sum(counter.values())) for counter in units.values()])
    lines += ["By unit", "-------", ""]
    lines += table(["unit"] + [f"SAMPLERS = {count}" for count in units], rows)
    lines += [""]

    folders = {count: Path(folder) for count, folder in (entry.split("=") for entry in arguments.trial)}
    netlists = {count: (folder / "netlist.v").read_bytes() for count, folder in folders.items()}
    counts = list(netlists)
    for index, first in enumerate(counts):
        for second in counts[index + 1:]:
            if netlists[first] == netlists[second]:
                lines += [f"The netlists at ``SAMPLERS`` = {first} and {second} are the same.", ""]
    reference = Path(arguments.reference)
    if not reference.exists():
        lines += [f"There is no netlist of the lane's own synthesis at ``{reference}`` to compare.", ""]
    else:
        same = [count for count in counts if netlists[count] == reference.read_bytes()]
        if same:
            lines += [f"The netlist at ``SAMPLERS`` = {same[0]} is the lane's own (``{reference}``).", ""]
        else:
            level = Level("reference")
            classify_synthesized(level, read_verilog(reference, library, []), library, arguments)
            lines += [f"The lane's own netlist (``{reference}``) has {figure(sum(level.synthesized.values()))}",
                      "cells and matches no trial.", ""]

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines))
    print("\n".join(trials))
    print(f"written {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("--lef", action="append", required=True)
        command.add_argument("--split", action="append", default=[])
        command.add_argument("--tie-cell", action="append", default=[])
        command.add_argument("--register-cell", action="append", default=[])
        command.add_argument("--block", action="append", default=[])
        command.add_argument("--commit", required=True)
        command.add_argument("--output", required=True)

    command = commands.add_parser("report")
    common(command)
    command.add_argument("--level", action="append", required=True, help="NAME:NETLIST:DEF")
    command.add_argument("--layout-netlist", action="append", default=[],
                         help="LEVEL=NETLIST, the synthesis that an ECO's base was laid out from")
    command.add_argument("--lane", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--lanes", type=int, required=True)
    command.add_argument("--estimate", action="append", required=True, help="LEVEL=CELLS or placed=CELLS")
    command.add_argument("--lockup-cell", action="append", required=True)
    command.add_argument("--added", action="append", required=True, help="GROUP=PATTERN,PATTERN")
    command.add_argument("--spare", action="append", default=[],
                         help="name pattern of the spare cells and their tie cells, a group of their own")
    command.set_defaults(run=report)

    command = commands.add_parser("samplers")
    common(command)
    command.add_argument("--reference", required=True)
    command.add_argument("trial", nargs="+", help="SAMPLERS=FOLDER")
    command.set_defaults(run=samplers)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"{arguments.command}: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
