import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "counts"))
import cell_counts as counts  # noqa: E402

Unreadable = counts.Unreadable
table = counts.table
matches = counts.matches


def figure(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole else "-"


# LEF SIZES AND MACRO PINS
# Sizes give the centres of cells. A macro's pins are kept with their
# centres, and the side that holds them is the one nearer their mean.

class Shape:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.block = False
        self.pins = {}


def read_shapes(paths):
    shapes = {}
    for path in paths:
        shape = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                shape = shapes.setdefault(words[1], Shape(words[1]))
            elif shape is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                shape.block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                shape.width, shape.height = float(words[1]), float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in shape.pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shape.pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == shape.name:
                    shape = None
    for shape in shapes.values():
        if shape.width is None:
            raise Unreadable(f"no SIZE for {shape.name} in the LEFs")
    return shapes


# LIBERTY
# Pin capacitances and limits, and the transition tables of each output, are
# all that the estimate of an unbuffered net needs.

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s{}();:,"\[\]]+(?:\[[\d:]+\])?|[{}();:,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            # A simple attribute is one token. Some kit views leave out its
            # semicolon, so the semicolon is optional.
            parent.attributes[name] = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
            return
        if tokens[position] != "(":
            raise Unreadable(f"{path}: cannot read near {name!r} (token {position})")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if tokens[position] == ";":
                position += 1
            parent.attributes[name] = arguments

    top = Group("file", [])
    while position < len(tokens):
        statement(top)
    libraries = [group for group in top.groups if group.kind == "library"]
    if not libraries:
        raise Unreadable(f"{path}: no library group")
    return libraries[0]


class Port:
    def __init__(self):
        self.direction = None
        self.capacitance = 0.0
        self.max_capacitance = None
        self.max_capacitance_text = None
        self.max_transition = None
        self.tables = []


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_table(group, templates):
    template = templates.get(group.arguments[0] if group.arguments else "", {})
    first = group.attributes.get("index_1", template.get("index_1"))
    second = group.attributes.get("index_2", template.get("index_2"))
    values = group.attributes.get("values")
    if first is None or values is None:
        return None
    rows = [numbers(row) for row in values]
    first = numbers(" ".join(first))
    second = numbers(" ".join(second)) if second else [0.0]
    if len(rows) == 1 and len(first) > 1 and len(rows[0]) == len(first) * len(second):
        rows = [rows[0][index * len(second):(index + 1) * len(second)] for index in range(len(first))]
    return first, second, rows


def read_liberties(paths):
    cells = {}
    defaults = {}
    for path in paths:
        library = parse_liberty(path)
        for key in ("default_max_fanout", "default_max_transition", "default_max_capacitance"):
            if key in library.attributes and key not in defaults:
                defaults[key] = float(library.attributes[key])
        templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template" and group.arguments:
                templates[group.arguments[0]] = group.attributes
        for cell in library.groups:
            if cell.kind != "cell":
                continue
            pins = cells.setdefault(cell.arguments[0], {})
            for group in cell.groups:
                members = [group]
                inherited = {}
                if group.kind == "bus":
                    inherited = group.attributes
                    members = [member for member in group.groups if member.kind == "pin"]
                    name = group.arguments[0]
                elif group.kind == "pin":
                    name = group.arguments[0]
                else:
                    continue
                port = pins.setdefault(name, Port())
                for member in members:
                    attributes = dict(inherited)
                    attributes.update(member.attributes)
                    port.direction = attributes.get("direction", port.direction)
                    if "capacitance" in attributes:
                        port.capacitance = max(port.capacitance, float(attributes["capacitance"]))
                    if "max_capacitance" in attributes:
                        port.max_capacitance = float(attributes["max_capacitance"])
                        port.max_capacitance_text = attributes["max_capacitance"]
                    if "max_transition" in attributes:
                        port.max_transition = float(attributes["max_transition"])
                    for timing in member.groups:
                        if timing.kind != "timing":
                            continue
                        for kind in ("rise_transition", "fall_transition"):
                            for arc in timing.groups:
                                if arc.kind == kind:
                                    found = read_table(arc, templates)
                                    if found:
                                        port.tables.append(found)
    if "default_max_fanout" not in defaults:
        raise Unreadable("no default_max_fanout in the Liberty files")
    return cells, defaults


def liberty_port(cells, master, pin):
    pins = cells.get(master)
    if pins is None:
        return None
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (value - low) / (high - low) if high != low else 0.0


def lookup(found, slew, load):
    first, second, rows = found
    i0, i1, fraction = interpolate(first, slew)
    j0, j1, part = interpolate(second, load)

    def row_value(row):
        return row[j0] + (row[j1] - row[j0]) * part

    return row_value(rows[i0]) + (row_value(rows[i1]) - row_value(rows[i0])) * fraction


# LAYOUT
# A DEF's instances with their masters and places, its ports, and for each
# net the instance pins and ports on it. Pin directions come from the LEF.

class Layout:
    def __init__(self, path, shapes, library, read_nets=True):
        self.path = path
        text = Path(path).read_text()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if match is None or die is None:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")
        self.units = int(match.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        rows = [int(value) for value in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
        self.row_top = max(rows) / self.units if rows else None
        self.masters = {}
        self.places = {}
        for statement in self.section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"{path}: cannot read component {statement.strip()[:80]!r}")
            name = words[1].replace("\\", "")
            self.masters[name] = words[2]
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    self.places[name] = (int(words[at + 2]) / self.units, int(words[at + 3]) / self.units,
                                         words[at + 5])
        self.shapes = shapes
        self.library = library
        self.ports = {}
        self.nets = {}
        self.clock_nets = set()
        if not read_nets:
            return
        for statement in self.section(text, "PINS").split(";"):
            words = statement.split()
            if not words:
                continue
            name = words[1].replace("\\", "")
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.ports[name] = (direction.group(1) if direction else "INPUT",
                                (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
                                if place else None)
        pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for chunk in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            head = chunk.split("+", 1)[0].split(";", 1)[0]
            name, _, rest = head.strip().partition(" ")
            name = name.replace("\\", "")
            self.nets[name] = [(cell.replace("\\", ""), pin.replace("\\", "")) for cell, pin in pair.findall(rest)]
            if re.search(r"\+\s*USE\s+CLOCK\b", chunk):
                self.clock_nets.add(name)
        self.connect()

    def section(self, text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        end = text.find(f"\nEND {name}", start.end() if start else 0)
        if start is None or end < 0:
            raise Unreadable(f"{self.path}: no {name} section")
        return text[start.end():end]

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_net = {}
        self.input_nets = defaultdict(dict)
        for net, pins in self.nets.items():
            for cell, pin in pins:
                if cell == "PIN":
                    if self.ports.get(pin, ("INPUT",))[0] == "INPUT":
                        self.driver[net] = ("", pin)
                    else:
                        self.loads[net].append(("", pin))
                    continue
                master = self.library.get(self.masters.get(cell))
                if master is None:
                    raise Unreadable(f"{self.path}: {cell} ({self.masters.get(cell)}) is in no LEF")
                if re.sub(r"\[\d+\]$", "", pin) in master.outputs or pin in master.outputs:
                    self.driver[net] = (cell, pin)
                    self.output_net.setdefault(cell, net)
                else:
                    self.loads[net].append((cell, pin))
                    self.input_nets[cell][pin] = net

    def centre(self, cell):
        x, y, orient = self.places[cell]
        shape = self.shapes[self.masters[cell]]
        wide, high = (shape.height, shape.width) if orient in ("E", "W", "FE", "FW") else (shape.width, shape.height)
        return x + wide / 2, y + high / 2

    def box(self, cell):
        x, y, orient = self.places[cell]
        shape = self.shapes[self.masters[cell]]
        return x, y, x + shape.width, y + shape.height

    def pin_place(self, cell, pin):
        if cell == "":
            place = self.ports[pin][1]
            if place is None:
                raise Unreadable(f"{self.path}: port {pin} is not placed")
            return place
        shape = self.shapes[self.masters[cell]]
        if shape.block and pin in shape.pins:
            x, y, orient = self.places[cell]
            px, py = shape.pins[pin]
            if orient == "N":
                return x + px, y + py
            if orient == "FS":
                return x + px, y + shape.height - py
            if orient == "S":
                return x + shape.width - px, y + shape.height - py
            if orient == "FN":
                return x + shape.width - px, y + py
            raise Unreadable(f"{self.path}: {cell} has the orientation {orient}")
        return self.centre(cell)


# CLASSES
# The same rules as the cell counts: a tie master first, then a name that
# synthesis gave, the lockup master, a driver of a clock net, and the groups
# of names. A name of no group fails the report.

TIE = counts.TIE_GROUP
LOCKUP = counts.LOCKUP_GROUP
CLOCK = counts.CLOCK_GROUP


def classify(layout, library, synthesized, arguments, groups):
    found = {}
    unknown = []
    for cell, master in layout.masters.items():
        kind = counts.kind_of(master, library)
        if kind != "cell":
            continue
        if master in arguments.tie_cell:
            if cell not in synthesized:
                found[cell] = TIE
        elif cell in synthesized:
            continue
        elif master in arguments.lockup_cell:
            found[cell] = LOCKUP
        elif layout.nets and layout.output_net.get(cell) in layout.clock_nets:
            found[cell] = CLOCK
        else:
            group = next((name for name, patterns in groups if matches(cell, patterns)), None)
            if group is None:
                unknown.append(f"{cell} ({master})")
            else:
                found[cell] = group
    if unknown:
        raise Unreadable(f"{layout.path}: {len(unknown)} cells that the layout added fit no group: "
                         + ", ".join(unknown[:8]))
    return found


# LOGS
# Every message of the repair, of the timing-driven placement's repair and of
# the tree builder's buffer counts is read by its pattern, and so is each
# final row of a repair table. A message of the repair that no pattern reads
# fails the report.

MESSAGES = {
    "RSZ-0026": (r"Removed (\d+) buffers\.", "trim removed"),
    "RSZ-0027": (r"Inserted (\d+) \S+ input buffers\.", "input buffers"),
    "RSZ-0028": (r"Inserted (\d+) \S+ output buffers\.", "output buffers"),
    "RSZ-0032": (r"Inserted (\d+) hold buffers\.", "hold buffers"),
    "RSZ-0033": (r"No hold violations found\.", None),
    "RSZ-0034": (r"Found (\d+) slew violations\.", "slew violations"),
    "RSZ-0035": (r"Found (\d+) fanout violations\.", "fanout violations"),
    "RSZ-0036": (r"Found (\d+) capacitance violations\.", "capacitance violations"),
    "RSZ-0037": (r"Found (\d+) long wires\.", "long wires"),
    "RSZ-0038": (r"Inserted (\d+) buffers in (\d+) nets\.", "buffers, nets"),
    "RSZ-0039": (r"Resized (\d+) instances\.", "resized"),
    "RSZ-0040": (r"Inserted (\d+) buffers\.", "setup buffers"),
    "RSZ-0043": (r"Swapped pins on (\d+) instances\.", "pin swaps"),
    "RSZ-0046": (r"Found (\d+) endpoints with hold violations\.", "hold endpoints"),
    "RSZ-0051": (r"Resized (\d+) instances: .*", "setup resized"),
    "RSZ-0059": (r"Removed (\d+) buffers\.", "setup removed buffers"),
    "RSZ-0062": (r"Unable to repair all setup violations\.", None),
    "RSZ-0094": (r"Found (\d+) endpoints with setup violations\.", "setup endpoints"),
    "RSZ-0098": (r"No setup violations found", None),
    "RSZ-0099": (r"Repairing (\d+) out of (\d+) .*", None),
    "RSZ-0132": (r"Resized (\d+) instances\.", "hold resized"),
    "RSZ-9496": (r"Moved (\d+) cells off the supply rails that sag most\.", None),
    "RSZ-9601": (r"The capacitance limit, less the margin, is still not met at (\d+) driver\(s\), such as (\S+)\.",
                 "capacitance unmet"),
    "RSZ-9903": (r"Rebuilt (\d+) cones of logic;.*", "cones rebuilt"),
    "RSZ-9910": (r"Removed (\d+) tie cells whose loads a neighbour serves\.", "tie cells removed"),
    "RSZ-9912": (r"Tie cells held too many pins or too much wire: added (\d+), moved (\d+), removed (\d+) "
                 r"buffers behind them\.", "tie cells added, moved, buffers removed"),
    "RSZ-9918": (r"(\d+) constant output\(s\), such as \S+, hold too many pins or too much wire and were left so\..*",
                 None),
    "RSZ-9930": (r"The repair is taken back \(.*\): .*", None),
    "RSZ-9933": (r"Room was not short .*", None),
    "RSZ-9940": (r"A near miss is worth more: .*", None),
    "RSZ-9945": (r"The repair goes by the worst end, .*", None),
    "RSZ-9962": (r"The miss is over \d+ % of the period, .*", None),
    "RSZ-9942": (r"The clock tree stays: .*", None),
    "RSZ-9969": (r"Before detailed routing all cells are sized together, .*", None),
    "RSZ-9970": (r"Found (\d+) net\(s\) ahead of set or reset pins or into blocks that switching neighbours "
                 r"could flip\.", "crosstalk nets"),
    "RSZ-9972": (r"Found (\d+) net\(s\) into or over blocks that need sharper edges\.", "sharper-edge nets"),
    "RSZ-9973": (r"Switching neighbours could put (\d+) input\(s\) of blocks over their limit of slew: .*", None),
    "RSZ-9984": (r"Moved tie cells, buffers behind them or kept buffers of inputs nearer to ports or pins of "
                 r"blocks: (\d+) moves\.", None),
    "GPL-0107": (r"Timing-driven: repair_design delta area: (-?[\d.]+) um\^2 \(([-+][\d.]+)%\)", "placement repair area"),
    "GPL-1013": (r"Total timing-driven delta area: (-?[\d.]+) \(([-+][\d.]+)%\)", "placement repair total"),
    "GPL-9047": (r"The area went into buffers and sizes .*", None),
    "CTS-0010": (r'Clock net "(\S+)" has (\d+) sinks\.', "clock net"),
    "CTS-0018": (r"Created (\d+) clock buffers\.", "clock buffers"),
    "RCX-0910": (r"Routed: setup slack (-?[\d.]+), total (-?[\d.]+), hold slack (-?[\d.]+), pins at or over "
                 r"limits (\d+)\.", "routed"),
    "RCX-0911": (r"Round (\d+) kept: .*", "round kept"),
    "RCX-0912": (r"Round (\d+) undone: .*", "round undone"),
    "RCX-0916": (r"The session holds the repair's working parasitics\. .*", None),
}
READ_PREFIXES = ("RSZ-", "GPL-0107", "GPL-1013", "GPL-9047", "CTS-0010", "CTS-0018", "RCX-091")
STAGE_MESSAGES = ("GPL-", "CTS-", "RCX-", "RSZ-0026", "RSZ-0027", "RSZ-0028")
TABLES = {
    "design": (r"Iteration \|\s+Area\s+\| Resized \| Buffers \| Nets repaired \| Remaining",
               r"\s*final \|\s*([-+][\d.]+)% \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*(\d+)$",
               ("area", "resized", "buffers", "nets", "remaining")),
    "setup": (r"\s*Iter\s+\| Removed \| Resized \| Inserted \| Cloned \|\s+Pin\s+\|",
              r"\s*final \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*([-+][\d.]+)% \|"
              r"\s*(-?[\d.]+) \|\s*(-?[\d.]+) \|\s*(\d+) \| (\S+)$",
              ("removed", "resized", "inserted", "cloned", "pins", "area", "wns", "tns", "violations", "worst")),
    "hold": (r"Iteration \| Resized \| Buffers \| Cloned Gates \|\s+Area\s+\|",
             r"\s*final \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*([-+][\d.]+)% \|\s*(-?[\d.]+) \|\s*(-?[\d.]+) \| (\S+)$",
             ("resized", "buffers", "cloned", "area", "wns", "tns", "worst")),
}


class Call:
    def __init__(self, kind, round_number):
        self.kind = kind
        self.round = round_number
        self.figures = {}
        self.kept = True


def read_log(path):
    whole = Call("stage", 0)
    calls = [whole]
    notes = Counter()
    round_number = 0
    current = None

    def start(kind):
        nonlocal current
        current = Call(kind, round_number)
        calls.append(current)

    # A hold repair can run inside a setup repair, between the rows of its
    # table, so the open tables are kept on a stack.
    open_tables = []
    for line in Path(path).read_text().splitlines():
        for kind, (header, _, _) in TABLES.items():
            if re.match(header, line):
                if not (current is not None and current.kind == kind and "table" not in current.figures
                        and all(call is not current for _, call in open_tables)):
                    start(kind)
                open_tables.append((kind, current))
        if re.match(r"\s*final \|", line):
            for index in range(len(open_tables) - 1, -1, -1):
                kind, call = open_tables[index]
                found = re.match(TABLES[kind][1], line)
                if found:
                    call.figures["table"] = dict(zip(TABLES[kind][2], found.groups()))
                    del open_tables[index:]
                    current = call
                    break
            else:
                raise Unreadable(f"{path}: cannot read the final row {line.strip()!r}")
            continue
        message = re.match(r"\[(INFO|WARNING|ERROR) ([A-Z]+-\d+)\]\s*(.*)$", line)
        if message is None:
            continue
        code, text = message.group(2), message.group(3)
        if not code.startswith(READ_PREFIXES):
            continue
        if code not in MESSAGES:
            raise Unreadable(f"{path}: no pattern reads {code}: {text}")
        pattern, name = MESSAGES[code]
        found = re.match(pattern, text)
        if found is None:
            raise Unreadable(f"{path}: cannot read {code}: {text}")
        if code in ("RSZ-0094", "RSZ-0098"):
            start("setup")
        elif code in ("RSZ-0046", "RSZ-0033"):
            start("hold")
        elif code == "RCX-0912":
            for call in calls:
                if call.round == round_number and call is not whole:
                    call.kept = False
        if code.startswith(("RCX-0910", "RCX-0911", "RCX-0912")):
            round_number += 1
        if name is None:
            notes[code] += 1
            continue
        target = whole if code.startswith(STAGE_MESSAGES) or current is None else current
        target.figures.setdefault(name, []).append(found.groups())
    return calls, notes


# REPAIR TREES
# A repair buffer belongs to the tree of the first driver behind it that no
# repair made. The tree's sinks are the loads past its last repair buffers.
# The source of a tree is found further back, past hold and port buffers
# too, so that a port's tree counts with its port.

REPAIR = "repair buffers"
HOLD = "hold buffers"
PORT = "port buffers"
REMAP = "logic restructured by repair"


class Tree:
    def __init__(self, net, driver):
        self.net = net
        self.driver = driver
        self.buffers = []
        self.sinks = []


def input_net(layout, cell):
    nets = layout.input_nets.get(cell, {})
    if len(nets) != 1:
        raise Unreadable(f"{layout.path}: {cell} has {len(nets)} connected inputs, a buffer has one")
    return next(iter(nets.values()))


def repair_trees(layout, repairs):
    roots = {}
    for cell in repairs:
        seen = set()
        here = cell
        while True:
            net = input_net(layout, here)
            driver = layout.driver.get(net)
            if driver is None:
                raise Unreadable(f"{layout.path}: net {net} before {here} has no driver")
            if driver[0] in repairs and driver[0] not in seen:
                seen.add(here)
                here = driver[0]
                continue
            break
        roots.setdefault(net, Tree(net, driver))
    for tree in roots.values():
        stack = [tree.net]
        while stack:
            net = stack.pop()
            for cell, pin in layout.loads[net]:
                if cell in repairs:
                    tree.buffers.append(cell)
                    stack.append(layout.output_net[cell])
                else:
                    tree.sinks.append((cell, pin))
    return roots


def source_of(layout, tree, through):
    driver = tree.driver
    seen = set()
    while driver[0] in through and driver[0] not in seen:
        seen.add(driver[0])
        driver = layout.driver.get(input_net(layout, driver[0]), driver)
    return driver


def spanning_length(points):
    # Prim's tree over Manhattan distances, as a stand-in for the route
    if len(points) < 2:
        return 0.0
    best = [abs(points[0][0] - x) + abs(points[0][1] - y) for x, y in points]
    left = set(range(1, len(points)))
    total = 0.0
    while left:
        index = min(left, key=best.__getitem__)
        total += best[index]
        left.remove(index)
        x0, y0 = points[index]
        for other in left:
            distance = abs(x0 - points[other][0]) + abs(y0 - points[other][1])
            if distance < best[other]:
                best[other] = distance
    return total


# LIMITS OF AN UNBUFFERED NET
# For the trees that timing-driven placement built, the net is rebuilt as if
# the tree were gone: the driver with every sink. Its wire is the spanning
# tree of their pins, its load the pins' capacitance and that wire, and its
# slew the driver's Liberty transition at that load, widened by the wire to
# the farthest sink.

class Limits:
    def __init__(self, arguments, cells, defaults):
        self.cells = cells
        self.max_fanout = defaults["default_max_fanout"]
        self.default_transition = defaults.get("default_max_transition")
        self.default_capacitance = defaults.get("default_max_capacitance")
        self.port_driver = arguments.port_driver
        self.input_slew = arguments.input_slew
        self.resistance, self.capacitance = read_wire_rc(arguments.wire_rc)

    def check(self, layout, driver, sinks, margin):
        master, pin = (layout.masters[driver[0]], driver[1]) if driver[0] else self.port_driver.split("/")
        output = liberty_port(self.cells, master, pin)
        if output is None:
            raise Unreadable(f"no Liberty view of {master}/{pin}")
        origin = layout.pin_place(*driver)
        places = [layout.pin_place(cell, name) for cell, name in sinks]
        length = spanning_length([origin] + places)
        far = max((abs(x - origin[0]) + abs(y - origin[1]) for x, y in places), default=0.0)
        pins = 0.0
        transition = self.default_transition
        for cell, name in sinks:
            if cell == "":
                continue
            port = liberty_port(self.cells, layout.masters[cell], name)
            if port is None:
                raise Unreadable(f"no Liberty view of {layout.masters[cell]}/{name}")
            pins += port.capacitance
            if port.max_transition is not None:
                transition = min(transition, port.max_transition)
        load = pins + self.capacitance * length
        limit = output.max_capacitance if output.max_capacitance is not None else self.default_capacitance
        keep = 1.0 - margin / 100.0
        slew = None
        if output.tables:
            driven = max(lookup(found, self.input_slew, load) for found in output.tables)
            wire = math.log(9) * self.resistance * far * self.capacitance * far / 2
            slew = math.hypot(driven, wire)
        broken = []
        if len(sinks) > self.max_fanout:
            broken.append("fanout")
        if limit is not None and load > limit * keep:
            broken.append("capacitance")
        if slew is not None and transition is not None and slew > transition * keep:
            broken.append("slew")
        return broken, {"fanout": len(sinks), "load": load, "wire": length, "far": far, "slew": slew}


def read_wire_rc(path):
    text = Path(path).read_text()
    found = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if found is None:
        raise Unreadable(f"{path}: no set_wire_rc -signal line")
    return float(found.group(1)), float(found.group(2))


# PLACES
# Each cell is put in the first region that holds it: in the top's clock
# area, beside a port, on an SRAM's pin side, beside an SRAM, and then by
# where it lies against the lanes (at the top) or the SRAMs (in the lane).

PORT_REACH = 20.0
PIN_SIDE_REACH = 45.0
SIDE_REACH = 30.0


class Floor:
    def __init__(self, layout, shapes, arguments):
        self.layout = layout
        self.ports = [place for direction, place in layout.ports.values() if place is not None]
        self.macros = []
        self.blocks = []
        for cell, master in layout.masters.items():
            shape = shapes.get(master)
            if shape is None or not shape.block or cell not in layout.places:
                continue
            if master in arguments.block:
                self.blocks.append(layout.box(cell))
                continue
            x0, y0, x1, y1 = layout.box(cell)
            mean = statistics.mean(y for x, y in shape.pins.values()) if shape.pins else 0.0
            low = mean < shape.height / 2
            if layout.places[cell][2] in ("FS", "S"):
                low = not low
            self.macros.append((x0, y0, x1, y1, "south" if low else "north"))
        self.clock_area = None
        if arguments.clock_area and layout.row_top is not None:
            width, rows = (float(value) for value in arguments.clock_area.split(","))
            middle = (layout.die[0] + layout.die[2]) / 2
            self.clock_area = (middle - width / 2, layout.row_top + arguments.row_height - rows * arguments.row_height,
                               middle + width / 2, layout.row_top + arguments.row_height)

    def regions(self):
        found = ["beside a port", "SRAM pin side", "beside an SRAM"]
        if self.clock_area:
            found.append("clock area")
        if self.blocks:
            return found + ["strip above the lanes", "channel between lanes", "under the lanes", "over a lane"]
        return found + ["rows beside an SRAM", "north of the SRAMs", "between the SRAMs", "south of the SRAMs"]

    def region(self, x, y):
        if self.clock_area:
            x0, y0, x1, y1 = self.clock_area
            if x0 <= x <= x1 and y0 <= y <= y1:
                return "clock area"
        if any(max(abs(x - px), abs(y - py)) <= PORT_REACH for px, py in self.ports):
            return "beside a port"
        for x0, y0, x1, y1, side in self.macros:
            if x0 - SIDE_REACH <= x <= x1 + SIDE_REACH:
                if side == "south" and y0 - PIN_SIDE_REACH <= y < y0:
                    return "SRAM pin side"
                if side == "north" and y1 < y <= y1 + PIN_SIDE_REACH:
                    return "SRAM pin side"
        for x0, y0, x1, y1, side in self.macros:
            if x0 - SIDE_REACH <= x <= x1 + SIDE_REACH and y0 - SIDE_REACH <= y <= y1 + SIDE_REACH:
                return "beside an SRAM"
        if self.blocks:
            bottom = min(box[1] for box in self.blocks)
            top = max(box[3] for box in self.blocks)
            if y < bottom:
                return "under the lanes"
            if y > top:
                return "strip above the lanes"
            if not any(box[0] <= x <= box[2] for box in self.blocks):
                return "channel between lanes"
            return "over a lane"
        if any(y0 <= y <= y1 and x > x1 for x0, y0, x1, y1, side in self.macros):
            return "rows beside an SRAM"
        if self.macros and y > max(macro[3] for macro in self.macros):
            return "north of the SRAMs"
        if self.macros and y < min(macro[1] for macro in self.macros):
            return "south of the SRAMs"
        return "between the SRAMs"


REGIONS = ["clock area", "beside a port", "SRAM pin side", "beside an SRAM", "rows beside an SRAM",
           "north of the SRAMs", "between the SRAMs", "south of the SRAMs", "strip above the lanes",
           "channel between lanes", "under the lanes", "over a lane"]


# TIMING OF THE SESSIONS

def read_session(path, kind, level):
    rows = {}
    header = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("# level"):
            header = dict(zip(line[2:].split()[::2], line[2:].split()[1::2]))
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if kind == "max" and len(fields) != 3 or kind == "min" and len(fields) != 7:
            raise Unreadable(f"{path}: cannot read {line[:80]!r}")
        rows[fields[0]] = fields[1:]
    if header is None or header.get("kind") != kind or header.get("level") != level:
        raise Unreadable(f"{path}: no header of a {kind} session of {level}")
    if header.get("unannotated") != "0":
        raise Unreadable(f"{path}: {header.get('unannotated')} drivers without parasitics")
    if int(header.get("cells", -1)) != len(rows):
        raise Unreadable(f"{path}: the header counts {header.get('cells')} cells, the rows {len(rows)}")
    return header, rows


def slack_value(text):
    return None if text == "-" else float(text)


# KINDS OF ENDPOINTS

SRAM_PINS = [("address", r"[AB]_ADDR$"), ("data", r"[AB]_DIN$"), ("bit mask", r"[AB]_BM$"),
             ("enable", r"[AB]_(MEN|WEN|REN)$"), ("BIST collar", r"[AB]_BIST_"), ("delay", r"[AB]_DLY$")]


def end_kind(master, pin, arguments):
    if master == "port":
        return "output port"
    if master.startswith("RM_"):
        for name, pattern in SRAM_PINS:
            if re.search(pattern, pin):
                return f"SRAM {name}"
        return "SRAM other"
    if master in arguments.block:
        return "lane scan input" if pin.startswith("scan_in") else "lane input"
    if master in arguments.lockup_cell:
        return "lockup latch D" if pin == "D" else f"lockup latch {pin}"
    if pin == "SCD":
        return "scan input (SCD)"
    if pin == "SCE":
        return "scan enable (SCE)"
    if pin in ("RESET_B", "SET_B"):
        return "reset"
    if pin == "GATE":
        return "clock gate enable"
    if pin == "D":
        return "functional D"
    return f"other ({pin})"


def pin_class(master, pin, arguments):
    if master == "port":
        return "port"
    if master.startswith("RM_"):
        for name, pattern in SRAM_PINS:
            if re.search(pattern, re.sub(r"\[\d+\]$", "", pin)):
                return f"SRAM {name}"
        return "SRAM other"
    if master in arguments.block:
        return "lane " + re.sub(r"\[\d+\]$", "", pin)
    if master in arguments.lockup_cell:
        return f"lockup latch {pin}"
    if matches(master, arguments.register_cell):
        return f"flop {pin}"
    return "logic"


# CHAINS
# The chain map lists each chain's cells in order, at the top in parts
# between the lanes' segments.

def read_chains(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        found = re.match(r"chain (\d+)(?: part (\d+))? ?(.*)$", line)
        if found is None:
            raise Unreadable(f"{path}: cannot read {line[:80]!r}")
        if found.group(3).startswith("segments"):
            continue
        names = [name.replace("\\", "") for name in re.findall(r"\{([^}]*)\}", found.group(3))]
        chains[(int(found.group(1)), int(found.group(2) or 0))] = names
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


def read_stitch_report(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and all(word.isdigit() for word in words) and len(words) in (4, 5):
            rows.append([int(word) for word in words])
    if not rows:
        raise Unreadable(f"{path}: no chain rows")
    return rows


# REPORT

STAGE_REPAIRS = {"rebuffer": "rebuffer*", "fanout": "fanout*", "load_slew": "load_slew*", "max_cap": "max_cap*",
                 "split": "split*"}
NAMED_LIMITS = {"fanout": "fanout", "load_slew": "slew", "max_cap": "capacitance", "split": "setup"}
LIMIT_ORDER = ["fanout", "capacitance", "slew", "setup", "no limit (placement's timing)"]


def prefix_of(cell):
    return next((name for name, pattern in STAGE_REPAIRS.items() if matches(cell, [pattern])), None)


def grid_count(points, size):
    return len({(math.floor(x / size), math.floor(y / size)) for x, y in points})


def settings(arguments):
    found = defaultdict(dict)
    for entry in arguments.setting:
        stage, _, pair = entry.partition(":")
        name, _, value = pair.partition("=")
        found[stage][name] = value
    return found


def report(arguments):
    library = counts.read_lefs(arguments.lef)
    shapes = read_shapes(arguments.lef)
    groups = counts.added_groups(arguments.added)
    synthesized_design = counts.read_verilog(arguments.synth, library, arguments.block)
    synthesized = set(synthesized_design.masters)
    synthesized_cells = sum(1 for master in synthesized_design.masters.values()
                            if counts.kind_of(master, library) == "cell")
    stage_names = []
    layouts = {}
    for entry in arguments.stage:
        name, _, path = entry.partition("=")
        stage_names.append(name)
        layouts[name] = Layout(path, shapes, library)
    final = layouts[stage_names[-1]]
    classes = {name: classify(layout, library, synthesized, arguments, groups) for name, layout in layouts.items()}
    found = classes[stage_names[-1]]
    placed = sum(1 for master in final.masters.values() if counts.kind_of(master, library) == "cell")
    class_names = [CLOCK] + [name for name, _ in groups if name != CLOCK] + [LOCKUP, TIE]

    first_stage = {}
    for name in stage_names:
        for cell in classes[name]:
            first_stage.setdefault(cell, name)
    logs = {}
    for entry in arguments.log:
        name, _, path = entry.partition("=")
        logs[name] = read_log(path)
    margins = settings(arguments)
    floor = Floor(final, shapes, arguments)

    lines = [f"Cells added by the layout: {arguments.level}", "=" * (27 + len(arguments.level)), ""]
    lines += [f"Commit {arguments.commit}. Sign-off run {arguments.run} for the parasitics.", ""]
    read_files = [arguments.synth] + [layout.path for layout in layouts.values()] + \
        [path.partition("=")[2] for path in arguments.log] + [arguments.setup] + \
        [path.partition("=")[2] for path in arguments.hold] + [arguments.stitch_report, arguments.chains]
    lines += ["Read: " + ", ".join(f"``{path}``" for path in read_files) + ".", ""]

    # COUNTS
    lines += ["Counts", "------", ""]
    lines += [f"{figure(synthesized_cells)} cells synthesized and {figure(placed)} placed, counted as the cell "
              "counts count them.", ""]
    rows = []
    for name in class_names:
        stages = Counter(first_stage[cell] for cell, group in found.items() if group == name)
        rows.append([name, figure(sum(stages.values()))]
                    + [figure(stages[stage]) if stages[stage] else "" for stage in stage_names])
    lines += table(["class", "final"] + [f"from {stage}" for stage in stage_names], rows)
    lines += ["", "Cells of each class that a stage added and that a later stage took out again:", ""]
    rows = []
    for name in class_names:
        row = [name]
        for index, stage in enumerate(stage_names):
            here = {cell for cell, group in classes[stage].items() if group == name}
            before = {cell for cell, group in classes[stage_names[index - 1]].items()
                      if group == name} if index else set()
            made, gone = len(here - before), len(before - here)
            row.append(f"+{made} -{gone}" if made or gone else "")
        rows.append(row)
    lines += table(["class"] + stage_names, rows)
    lines += [""]

    # MARGINS
    lines += ["Margins in force", "----------------", ""]
    rows = []
    for stage in stage_names:
        if stage in margins:
            rows.append([stage] + [margins[stage].get(key, "") for key in ("DESIGN_MARGIN", "SETUP_MARGIN",
                                                                            "HOLD_MARGIN")])
    lines += table(["stage", "slew and capacitance margin (%)", "setup margin (ns)", "hold margin (ns)"], rows)
    limits = Limits(arguments, *read_liberties(arguments.liberty))
    lines += ["", f"Fanout limit {limits.max_fanout:g} (the Liberty default), slew limit "
              f"{limits.default_transition:g} ns by default, capacitance limit {limits.default_capacitance:g} pF "
              "by default, each less the margin.", ""]

    # REPAIR BY THE LOGS
    lines += ["What the stage logs say", "-----------------------", ""]
    rows = []
    for stage in stage_names:
        if stage not in logs:
            continue
        calls, notes = logs[stage]
        for call in calls:
            text = []
            for key, values in call.figures.items():
                if key == "table":
                    text.append(", ".join(f"{name} {value}" for name, value in values.items()))
                elif key == "clock net":
                    text.append("clock nets " + ", ".join(f"{net} ({sinks} sinks)" for net, sinks in values))
                else:
                    text.append(f"{key} " + "; ".join(" ".join(value) for value in values))
            if text:
                rows.append([stage, call.kind + ("" if call.kept else " (undone)"), " | ".join(text)])
    lines += table(["stage", "call", "figures"], rows)
    lines += [""]

    # REPAIR BUFFERS
    repairs_final = {cell for cell, group in found.items() if group == REPAIR}
    lines += ["Repair buffers by prefix, stage and limit", "-----------------------------------------", ""]
    estimate_stage = arguments.placement_stage
    made_rows = []
    limit_nets = defaultdict(set)
    limit_made = Counter()
    limit_final = Counter()
    estimates = []
    for index, stage in enumerate(stage_names):
        layout = layouts[stage]
        repairs = {cell for cell, group in classes[stage].items() if group == REPAIR}
        new = {cell for cell in repairs if first_stage.get(cell) == stage}
        if not new:
            continue
        trees = repair_trees(layout, repairs)
        margin = float(margins.get(stage, {}).get("DESIGN_MARGIN", 0))
        per_prefix = defaultdict(lambda: [0, 0, set()])
        for tree in trees.values():
            made = [cell for cell in tree.buffers if cell in new]
            if not made:
                continue
            if stage == estimate_stage:
                broken, figures = limits.check(layout, tree.driver, tree.sinks, margin)
                estimates.append((tree, broken, figures, made))
            for cell in made:
                prefix = prefix_of(cell)
                if prefix == "rebuffer":
                    limit = (broken[0] if broken else LIMIT_ORDER[-1]) if stage == estimate_stage else "setup"
                else:
                    limit = NAMED_LIMITS[prefix]
                per_prefix[(prefix, limit)][0] += 1
                per_prefix[(prefix, limit)][1] += cell in repairs_final
                per_prefix[(prefix, limit)][2].add(tree.net)
                limit_nets[limit].add((stage, tree.net))
                limit_made[limit] += 1
                limit_final[limit] += cell in repairs_final
        for (prefix, limit), (made, kept, nets) in sorted(per_prefix.items()):
            made_rows.append([prefix, stage, limit, figure(len(nets)), figure(made), figure(kept)])
    lines += table(["prefix", "stage", "limit", "nets", "made", "in final"], made_rows)
    lines += ["", "The limit of a buffer named for it is the one its name gives. The rebuffer cells of",
              f"{estimate_stage} come from its timing-driven repair, whose log gives no counts, so their limit",
              "is estimated on the unbuffered net (below). Rebuffer cells of later stages come with the setup",
              "repair.", ""]
    rows = [[limit, figure(len(limit_nets[limit])), figure(limit_made[limit]), figure(limit_final[limit])]
            for limit in LIMIT_ORDER if limit_made[limit]]
    lines += table(["limit", "nets", "buffers made", "in final"], rows)
    lines += [""]

    # Named buffers against the net they were put on, as the stage before left it
    rows = []
    for index, stage in enumerate(stage_names[1:], 1):
        previous = layouts[stage_names[index - 1]]
        layout = layouts[stage]
        margin = float(margins.get(stage, {}).get("DESIGN_MARGIN", 0))
        checked = defaultdict(lambda: [0, Counter(), [], [], set(), 0])
        verdicts = {}
        for cell, group in classes[stage].items():
            prefix = prefix_of(cell) if group == REPAIR else None
            if first_stage.get(cell) != stage or prefix not in NAMED_LIMITS:
                continue
            net = input_net(layout, cell)
            entry = checked[prefix]
            entry[0] += 1
            if net not in previous.nets or net not in previous.driver:
                entry[1]["on a net new at this stage"] += 1
                continue
            if net not in verdicts:
                broken, figures_ = limits.check(previous, previous.driver[net], previous.loads[net], margin)
                verdicts[net] = " and ".join(broken) if broken else "none"
                entry[2].append(figures_["fanout"])
                entry[3].append(figures_["wire"])
            entry[1][verdicts[net]] += 1
            entry[4].add(net)
            if any(load and layout.masters[load].startswith("RM_") for load, pin in layout.loads[layout.output_net[cell]]):
                entry[5] += 1
        for prefix, (made, broken, loads, wires, nets, sram) in sorted(checked.items()):
            rows.append([prefix, stage, figure(made), figure(len(nets)), figure(sram),
                         ", ".join(f"{count} {name}" for name, count in broken.most_common()),
                         f"{min(loads)} to {max(loads)}, median {statistics.median(loads):.0f}" if loads else "-",
                         f"{statistics.median(wires):.0f}" if wires else "-"])
    if rows:
        lines += ["Each buffer named for a limit is checked on the net it was put on, as the stage before left it,",
                  "with the stage's margin, by the estimate described below. The buffers are counted by what",
                  "their net broke.", ""]
        lines += table(["prefix", "stage", "buffers", "nets", "driving an SRAM pin", "limits that the net broke before",
                        "loads", "median wire (um)"], rows)
        lines += [""]

    if estimates:
        title = f"Unbuffered nets of {estimate_stage}"
        lines += [title, "-" * len(title), ""]
        lines += [f"Each tree that {estimate_stage} built is taken as one net from its driver to all its sinks,",
                  "at that stage's places: wire by the spanning tree of the pins at "
                  f"{limits.capacitance * 1000:.3f} fF/um, slew by the driver's Liberty table at an input slew "
                  f"of {limits.input_slew} ns, widened by the wire to the farthest sink. A port is driven by "
                  f"{limits.port_driver}. The first limit broken, in the order fanout, capacitance, slew, is the "
                  "tree's.", ""]
        rows = []
        combinations = Counter()
        buffers = Counter()
        for tree, broken, figures_, made in estimates:
            key = " and ".join(broken) if broken else "none"
            combinations[key] += 1
            buffers[key] += len(made)
        for key, count in combinations.most_common():
            rows.append([key, figure(count), figure(buffers[key])])
        lines += table(["limits broken", "nets", "buffers"], rows)
        lines += [""]
        rows = []
        bins = [(0, 8), (9, 16), (17, 64), (65, 10 ** 9)]
        for low, high in bins:
            chosen = [item for item in estimates if low <= item[2]["fanout"] <= high]
            if chosen:
                rows.append([f"{low} to {high}" if high < 10 ** 9 else f"{low} and more", figure(len(chosen)),
                             figure(sum(len(item[3]) for item in chosen)),
                             f"{statistics.median(item[2]['wire'] for item in chosen):.0f}",
                             f"{statistics.median(item[2]['load'] * 1000 for item in chosen):.1f}"])
        lines += table(["sinks", "nets", "buffers", "median wire (um)", "median load (fF)"], rows)
        lines += [""]
        grouped = defaultdict(lambda: [0, 0, []])
        for tree, broken, figures_, made in estimates:
            key = (broken[0] if broken else "none", driver_kind(layouts[estimate_stage], tree.driver, arguments))
            grouped[key][0] += 1
            grouped[key][1] += len(made)
            grouped[key][2].append(figures_["fanout"])
        rows = [[limit, kind, figure(nets), figure(count), f"{statistics.median(sinks):.0f}"]
                for (limit, kind), (nets, count, sinks) in sorted(grouped.items(), key=lambda item: (item[0][0], -item[1][1]))]
        lines += table(["first limit", "driver", "nets", "buffers", "median sinks"], rows)
        lines += [""]
        macro_outputs = [item for item in estimates if "capacitance" in item[1] and item[0].driver[0]
                         and layouts[estimate_stage].masters[item[0].driver[0]].startswith("RM_")]
        lines += [f"{figure(len(macro_outputs))} of the nets that break the capacitance limit are SRAM outputs, "
                  f"with {figure(sum(len(item[3]) for item in macro_outputs))} buffers.", ""]
        quiet = [item for item in estimates if not item[1]]
        if quiet:
            lines += [f"{figure(len(quiet))} nets with {figure(sum(len(item[3]) for item in quiet))} buffers break "
                      "no limit by the estimate. Their sinks number "
                      f"{min(item[2]['fanout'] for item in quiet)} to {max(item[2]['fanout'] for item in quiet)} "
                      f"({sum(1 for item in quiet if item[2]['fanout'] == 1)} nets with one), "
                      f"their wire {statistics.median(item[2]['wire'] for item in quiet):.0f} um at the median "
                      f"(largest {max(item[2]['wire'] for item in quiet):.0f} um), and their slew at the farthest "
                      f"sink {max((item[2]['slew'] or 0) for item in quiet):.2f} ns at most.", ""]

    # STITCHED LOADS
    if arguments.stitch_stage in layouts and arguments.stitch_stage != stage_names[0]:
        before = layouts[stage_names[stage_names.index(arguments.stitch_stage) - 1]]
        after = layouts[arguments.stitch_stage]
        next_stage = stage_names[stage_names.index(arguments.stitch_stage) + 1]
        layout = layouts[next_stage]
        repairs = {cell for cell, group in classes[next_stage].items() if group == REPAIR}
        trees = repair_trees(layout, repairs)
        new = [tree for tree in trees.values()
               if any(first_stage.get(cell) == next_stage and prefix_of(cell) == "fanout" for cell in tree.buffers)]
        grown = 0
        grown_buffers = 0
        for tree in new:
            old = set(before.loads.get(tree.net, []))
            now = set(after.loads.get(tree.net, []))
            added = [pin for cell, pin in now - old if pin == "SCD"]
            if added and len(old) <= limits.max_fanout < len(now):
                grown += 1
                grown_buffers += sum(1 for cell in tree.buffers if first_stage.get(cell) == next_stage)
        lines += [f"Of the {figure(len(new))} nets that {next_stage} gave fanout buffers, {figure(grown)} (with "
                  f"{figure(grown_buffers)} buffers) had at most {limits.max_fanout:g} loads after "
                  f"{before_name(stage_names, arguments.stitch_stage)} and more once {arguments.stitch_stage} "
                  "added a scan input (SCD) to them.", ""]

    # SOURCES IN FINAL
    holds = {cell for cell, group in found.items() if group == HOLD}
    ports = {cell for cell, group in found.items() if group == PORT}
    trees = repair_trees(final, repairs_final)
    through = repairs_final | holds | ports
    by_source = defaultdict(lambda: {"buffers": 0, "sinks": Counter(), "trees": 0, "stages": Counter(),
                                     "span": 0.0, "depth": 0})
    for tree in trees.values():
        source = source_of(final, tree, through)
        entry = by_source[source]
        entry["buffers"] += len(tree.buffers)
        entry["trees"] += 1
        for cell, pin in tree.sinks:
            if cell in through:
                continue
            entry["sinks"][pin_class(final.masters[cell] if cell else "port", pin, arguments)] += 1
        for cell in tree.buffers:
            entry["stages"][first_stage[cell]] += 1
        points = [final.pin_place(*tree.driver)] + [final.pin_place(cell, pin) for cell, pin in tree.sinks]
        xs, ys = [x for x, y in points], [y for x, y in points]
        entry["span"] = max(entry["span"], max(xs) - min(xs) + max(ys) - min(ys))
        entry["depth"] = max(entry["depth"], tree_depth(final, tree, repairs_final))
    kinds = defaultdict(lambda: [0, 0])
    for source, entry in by_source.items():
        kind = driver_kind(final, source, arguments)
        kinds[kind][0] += 1
        kinds[kind][1] += entry["buffers"]
    lines += ["Sources of the repair trees in final", "------------------------------------", ""]
    lines += ["A source is the first driver behind a tree that is no repair, hold or port buffer.", ""]
    rows = [[kind, figure(nets), figure(count), share(count, len(repairs_final))]
            for kind, (nets, count) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    lines += table(["source", "nets", "buffers", "share"], rows)
    lines += [""]
    rows = []
    for source, entry in sorted(by_source.items(), key=lambda item: -item[1]["buffers"])[:arguments.top]:
        name = f"port {source[1]}" if source[0] == "" else f"{source[0]}/{source[1]}"
        master = "port" if source[0] == "" else final.masters[source[0]]
        sinks = ", ".join(f"{count} {kind}" for kind, count in entry["sinks"].most_common(2))
        stages = ", ".join(f"{count} {stage}" for stage, count in entry["stages"].most_common())
        rows.append([name, master, sinks, figure(entry["buffers"]), stages, f"{entry['span']:.0f}",
                     str(entry["depth"])])
    lines += table(["source", "master", "sinks", "buffers", "made by", "span (um)", "depth"], rows)
    lines += ["", "The span is the half perimeter of the source's tree, and the depth the most repair buffers",
              "on one way from the source to a sink.", ""]
    rows = []
    for low, high in [(0, 100), (100, 300), (300, 1000), (1000, 10 ** 9)]:
        chosen = [entry for entry in by_source.values() if low <= entry["span"] < high]
        rows.append([f"{low} to {high}" if high < 10 ** 9 else f"{low} and more", figure(len(chosen)),
                     figure(sum(entry["buffers"] for entry in chosen)),
                     figure(sum(entry["buffers"] for entry in chosen if entry["depth"] >= 3))])
    lines += table(["span (um)", "sources", "buffers", "buffers in trees 3 or more deep"], rows)
    lines += [""]

    # SRAM OUTPUTS
    rows = []
    for master in sorted({master for master in final.masters.values() if master.startswith("RM_")}):
        for pin, port in sorted(limits.cells.get(master, {}).items()):
            if port.direction == "output" and port.max_capacitance_text is not None:
                rows.append([master, pin, port.max_capacitance_text])
    dout = [tree for tree in trees.values() if tree.driver[0] and final.masters[tree.driver[0]].startswith("RM_")]
    lines += ["SRAM outputs", "------------", ""]
    lines += table(["SRAM", "output", "max_capacitance as written (pF)"], rows)
    lines += ["", f"{figure(len(dout))} SRAM output nets carry {figure(sum(len(tree.buffers) for tree in dout))} "
              "repair buffers in final.", ""]

    # SETUP
    header, setup = read_session(arguments.setup, "max", arguments.level)
    lines += ["Setup slack through repair buffers", "----------------------------------", ""]
    lines += [f"Worst setup slack through each cell's output at the {header['corner']} corner in "
              f"{header['mode']}, on sign-off's parasitics. Untimed cells lie on no timed path in that mode.", ""]
    rows = []
    keyed = defaultdict(list)
    for cell, (master, slack) in setup.items():
        group = found.get(cell)
        if group is None:
            raise Unreadable(f"{arguments.setup}: {cell} is no cell that the layout added")
        prefix = prefix_of(cell) if group == REPAIR else group
        keyed[(group, prefix, first_stage[cell])].append(slack_value(slack))
    totals = Counter()
    for (group, prefix, stage), values in sorted(keyed.items()):
        untimed = sum(1 for value in values if value is None)
        timed = [value for value in values if value is not None]
        over_two = sum(1 for value in timed if value > 2)
        over_one = sum(1 for value in timed if value > 1)
        under = sum(1 for value in timed if value < 0)
        rows.append([prefix, stage, figure(len(values)), figure(untimed), figure(over_two),
                     figure(over_one - over_two), figure(len(timed) - over_one),
                     f"{min(timed):.3f}" if timed else "-", figure(untimed + over_one)])
        if group == REPAIR:
            totals["cells"] += len(values)
            totals["untimed"] += untimed
            totals["two"] += over_two
            totals["one"] += over_one
    lines += table(["cells", "made by", "count", "untimed", "over 2 ns", "1 to 2 ns", "under 1 ns", "worst (ns)",
                    "untimed or over 1 ns"], rows)
    lines += ["", f"Of {figure(totals['cells'])} repair buffers, {figure(totals['untimed'])} are untimed, "
              f"{figure(totals['two'])} have over 2 ns and {figure(totals['one'])} over 1 ns of setup slack.", ""]

    # HOLD
    lines += hold_section(arguments, final, found, first_stage, holds)

    # TIE CELLS
    lines += tie_section(arguments, final, found, first_stage, by_source)

    # CLOCK TREE
    lines += clock_section(arguments, final, found, logs)

    # LOCKUP LATCHES
    lines += lockup_section(arguments, layouts, found)

    # PLACES
    lines += ["Places", "------", ""]
    lines += [f"Regions, in this order: the clock area, within {PORT_REACH:g} um of a port pin, within "
              f"{PIN_SIDE_REACH:g} um of an SRAM's pin side, within {SIDE_REACH:g} um of an SRAM, then by where "
              "the cell lies against the lanes or the SRAMs.", ""]
    counted = defaultdict(Counter)
    for cell, master in final.masters.items():
        if counts.kind_of(master, library) == "cell":
            counted["all placed cells"][floor.region(*final.centre(cell))] += 1
    for cell, group in found.items():
        key = group
        if group == REPAIR:
            key = f"{prefix_of(cell)} ({first_stage[cell]})"
        counted[key][floor.region(*final.centre(cell))] += 1
    present = [region for region in REGIONS if any(counter[region] for counter in counted.values())
               or region in floor.regions()]
    rows = []
    for key in sorted(counted, key=lambda name: (name != "all placed cells", name not in class_names, name)):
        rows.append([key] + [figure(counted[key][region]) if counted[key][region] else "" for region in present])
    lines += table(["cells"] + present, rows)
    lines += [""]
    if floor.macros:
        rows = [[f"{x0:.1f}", f"{y0:.1f}", f"{x1:.1f}", f"{y1:.1f}", side] for x0, y0, x1, y1, side in floor.macros]
        lines += table(["SRAM x0", "y0", "x1", "y1", "pin side"], rows)
        lines += [""]

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{sum(1 for group in found.values() if group == name)} {name}" for name in class_names)
    print(f"{arguments.level}: {summary}")
    print(f"written {arguments.output}")


def arguments_order(arguments, stage):
    names = [entry.partition("=")[0] for entry in arguments.stage]
    return names.index(stage) if stage in names else len(names)


def before_name(stage_names, stage):
    return stage_names[stage_names.index(stage) - 1]


def tree_depth(layout, tree, repairs):
    def depth(net):
        deepest = 0
        for cell, pin in layout.loads[net]:
            if cell in repairs:
                deepest = max(deepest, 1 + depth(layout.output_net[cell]))
        return deepest
    return depth(tree.net)


def driver_kind(layout, source, arguments):
    cell, pin = source
    if cell == "":
        return f"port {pin}" if pin in arguments.named_port else "other ports"
    master = layout.masters[cell]
    if master in arguments.tie_cell:
        return "tie cell (constant)"
    if master.startswith("RM_"):
        return "SRAM output"
    if master in arguments.block:
        return "lane output"
    if matches(master, arguments.register_cell):
        return "register output"
    return "logic"


# HOLD BUFFERS
# A cell is needed in a mode when its worst hold slack there, less the delay
# that the hold cells on that path add, falls below zero. Its kind is that
# of the endpoint of its worst path, taken in the mode that needs it most,
# or of the most common endpoint that it reaches when no mode times it.

def endpoint_kind(layout, endpoint, arguments):
    endpoint = endpoint.replace("\\", "")
    if "/" not in endpoint:
        return "output port"
    cell, _, pin = endpoint.rpartition("/")
    if cell not in layout.masters:
        raise Unreadable(f"the endpoint {endpoint} is no pin of the layout")
    return end_kind(layout.masters[cell], re.sub(r"\[\d+\]$", "", pin), arguments)


def hold_section(arguments, layout, found, first_stage, holds):
    sessions = {}
    others = {}
    for entry in arguments.hold:
        key, _, path = entry.partition("=")
        corner, _, mode = key.partition(":")
        header, rows = read_session(path, "min", arguments.level)
        if header["mode"] != mode or header["corner"] != corner:
            raise Unreadable(f"{path}: mode {header['mode']} at {header['corner']}, expected {mode} at {corner}")
        if set(rows) != holds:
            raise Unreadable(f"{path}: its {len(rows)} cells are not the {len(holds)} hold buffers of the layout")
        if corner == arguments.hold_corner:
            sessions[mode] = rows
        else:
            others[(corner, mode)] = rows
    if not sessions:
        raise Unreadable(f"no hold session at the {arguments.hold_corner} corner")
    modes = list(sessions)
    lines = ["Hold buffers", "------------", ""]
    rows = []
    for stage, count in sorted(Counter(first_stage[cell] for cell in holds).items()):
        masters = Counter(layout.masters[cell] for cell in holds if first_stage[cell] == stage)
        rows.append([stage, figure(count), ", ".join(f"{number} {master}" for master, number in masters.most_common(3))])
    lines += table(["made by", "cells", "masters"], rows)
    lines += [""]

    # Chains of hold cells, joined where one drives another
    parent = {cell: cell for cell in holds}

    def root(cell):
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    for cell in holds:
        driver = layout.driver.get(input_net(layout, cell))
        if driver and driver[0] in holds:
            parent[root(cell)] = root(driver[0])
    chains = Counter(root(cell) for cell in holds)

    need = {}
    kinds = {}
    margins = {}
    for cell in holds:
        needed = set()
        worst = None
        for mode in modes:
            master, slack, endpoint, delay, count, ends = sessions[mode][cell]
            slack = slack_value(slack)
            if slack is None:
                continue
            left = slack - float(delay)
            if left < 0:
                needed.add(mode)
            if worst is None or left < worst[0]:
                worst = (left, endpoint)
        need[cell] = frozenset(needed)
        margins[cell] = worst[0] if worst else None
        if worst:
            kinds[cell] = endpoint_kind(layout, worst[1], arguments)
        else:
            ends = Counter()
            for item in sessions[modes[0]][cell][5].split(","):
                if item:
                    name, _, times = item.rpartition("=")
                    master, _, pin = name.partition("/")
                    ends[end_kind(master, pin, arguments)] += int(times)
            kinds[cell] = ends.most_common(1)[0][0] if ends else "no endpoint"
    lines += [f"{figure(len(holds))} hold buffers in {figure(len(chains))} chains, "
              f"{max(chains.values()) if chains else 0} cells in the longest.", ""]

    rows = []
    for kind, count in Counter(kinds.values()).most_common():
        cells = [cell for cell in holds if kinds[cell] == kind]
        row = [kind, figure(count)]
        for mode in modes:
            values = [slack_value(sessions[mode][cell][1]) for cell in cells]
            timed = [value for value in values if value is not None]
            needed = sum(1 for cell in cells if mode in need[cell])
            row.append(f"{figure(len(timed))}, {min(timed):.3f}, {statistics.median(timed):.3f}, {figure(needed)}"
                       if timed else "untimed")
        delays = [float(sessions[modes[0]][cell][3]) for cell in cells if sessions[modes[0]][cell][1] != "-"]
        row.append(f"{statistics.median(delays):.3f}" if delays else "-")
        rows.append(row)
    lines += table(["endpoint", "cells"] + [f"{mode}: timed, worst, median, needed" for mode in modes]
                   + [f"median chain delay, {modes[0]}"], rows)
    lines += ["", f"Slack and delay in ns at the {arguments.hold_corner} corner, on sign-off's parasitics. The chain delay is that of",
              "the hold cells on the cell's worst path.", ""]

    rows = []
    combinations = Counter(need.values())
    for modes_needed, count in sorted(combinations.items(), key=lambda item: (-len(item[0]) if item[0] else 1, -item[1])):
        name = " and ".join(mode for mode in modes if mode in modes_needed) if modes_needed else "none"
        cells = [cell for cell in holds if need[cell] == modes_needed]
        by_kind = Counter(kinds[cell] for cell in cells).most_common(3)
        rows.append([name, figure(count), ", ".join(f"{number} {kind}" for kind, number in by_kind)])
    lines += table(["needed in", "cells", "most common endpoints"], rows)
    lines += [""]
    rows = []
    for stage in sorted({first_stage[cell] for cell in holds}, key=lambda name: arguments_order(arguments, name)):
        cells = [cell for cell in holds if first_stage[cell] == stage]
        needed = [cell for cell in cells if need[cell]]
        shift_only = [cell for cell in cells if need[cell] == {"shift"}]
        close = [cell for cell in cells if not need[cell] and margins[cell] is not None and margins[cell] < 0.15]
        wide = [cell for cell in cells if not need[cell] and margins[cell] is not None and margins[cell] >= 0.15]
        rows.append([stage, figure(len(cells)), figure(len(needed)), figure(len(shift_only)), figure(len(close)),
                     figure(len(wide)), figure(len(cells) - len(needed) - len(close) - len(wide))])
    lines += table(["made by", "cells", "needed in a mode", "in shift alone", "not needed, under 0.15 ns left",
                    "not needed, 0.15 ns or more left", "untimed"], rows)
    lines += [""]
    spare = [margins[cell] for cell in holds if not need[cell] and margins[cell] is not None]
    untimed = sum(1 for cell in holds if margins[cell] is None)
    for corner in sorted({corner for corner, mode in others}):
        elsewhere = set()
        for (other, mode), rows_ in others.items():
            if other != corner:
                continue
            for cell, (master, slack, endpoint, delay, count, ends) in rows_.items():
                if slack != "-" and float(slack) - float(delay) < 0:
                    elsewhere.add(cell)
        lines += [f"At the {corner} corner, in the modes {', '.join(mode for other, mode in others if other == corner)}, "
                  f"{figure(len(elsewhere))} cells are needed, {figure(len(elsewhere - {cell for cell in holds if need[cell]}))} "
                  f"of them in no mode at the {arguments.hold_corner} corner.", ""]
    if spare:
        lines += [f"Of the cells needed in no mode, {figure(sum(1 for value in spare if value < 0.15))} would keep "
                  f"under 0.15 ns and {figure(sum(1 for value in spare if value >= 0.15))} 0.15 ns or more without "
                  f"their chain, and {figure(untimed)} lie on no path that any mode times.", ""]
    return lines


# TIE CELLS

def tie_section(arguments, layout, found, first_stage, by_source):
    ties = [cell for cell, group in found.items() if group == TIE]
    lines = ["Tie cells", "---------", ""]
    pins = defaultdict(list)
    held = Counter()
    per_cell = Counter()
    stages = Counter()
    for cell in ties:
        net = layout.output_net.get(cell)
        loads = layout.loads.get(net, []) if net else []
        per_cell[len(loads)] += 1
        stages[first_stage[cell]] += 1
        kinds = set()
        for load, pin in loads:
            master = layout.masters[load] if load else "port"
            kind = pin_class(master, pin, arguments)
            if master.startswith("RM_"):
                kind = "SRAM " + re.sub(r"\[\d+\]$", "", pin)
            kinds.add(kind)
            held[kind] += 1
            pins[layout.masters[cell]].append(layout.pin_place(load, pin))
        if not kinds:
            held["nothing"] += 1
    rows = [[kind, figure(count)] for kind, count in held.most_common()]
    lines += table(["pin held", "pins"], rows)
    lines += ["", "Cells by the stage that made them: " + ", ".join(f"{count} {stage}" for stage, count in
                                                              stages.most_common()) + ". Pins a cell: "
              + ", ".join(f"{count} cells hold {number}" for number, count in sorted(per_cell.items())) + ".", ""]
    rows = []
    for master, places in sorted(pins.items()):
        rows.append([master, figure(sum(1 for cell in ties if layout.masters[cell] == master)), figure(len(places))]
                    + [figure(grid_count(places, size)) for size in arguments.tie_reach])
    lines += table(["master", "cells", "pins"] + [f"cells if one serves a {size:g} um square" for size in
                                                  arguments.tie_reach], rows)
    lines += ["", "A cell in the middle of a square serves every pin of its square, so no pin is farther from it",
              "than the square's side, measured along the axes.", ""]
    for source, entry in by_source.items():
        if source[0] and layout.masters[source[0]] in arguments.tie_cell:
            sinks = sum(entry["sinks"].values())
            lines += [f"The synthesized tie cell {source[0]} holds {figure(sinks)} pins "
                      f"({', '.join(f'{count} {kind}' for kind, count in entry['sinks'].most_common(2))}) behind "
                      f"{figure(entry['buffers'])} repair buffers.", ""]
    return lines


# CLOCK TREE BUFFERS

CLOCK_PARTS = [("top's delay chain", ["clock_top_delay*"]), ("clock gates' delay chain", ["clock_gates_delay*"]),
               ("root delay chain", ["clock_root*"]), ("trunk", ["clock_trunk*", "clock_lane*"]),
               ("branch buffers", ["clock_top", "clock_gates"]), ("gate clock pins", ["gate_clock*"]),
               ("macro clock pins", ["macro_clock*"]), ("tree builder", ["clkbuf_*"])]


def clock_section(arguments, layout, found, logs):
    lines = ["Clock tree buffers", "------------------", ""]
    cells = [cell for cell, group in found.items() if group == CLOCK]
    rows = []
    for part, patterns in CLOCK_PARTS + [("other", ["*"])]:
        chosen = [cell for cell in cells if matches(cell, patterns)]
        cells = [cell for cell in cells if cell not in chosen]
        if not chosen:
            continue
        fanouts = [len(layout.loads.get(layout.output_net.get(cell), [])) for cell in chosen]
        leaves = 0
        for cell in chosen:
            for load, pin in layout.loads.get(layout.output_net.get(cell), []):
                if load and found.get(load) != CLOCK:
                    leaves += 1
                    break
        masters = Counter(layout.masters[cell] for cell in chosen)
        rows.append([part, figure(len(chosen)), ", ".join(f"{count} {master}" for master, count in masters.most_common(3)),
                     f"{statistics.mean(fanouts):.1f}", str(max(fanouts)), figure(fanouts.count(1)), figure(leaves)])
    lines += table(["part", "cells", "masters", "mean loads", "most loads", "one load", "drive sinks"], rows)
    lines += ["", "A cell drives sinks when a load of its net is no clock tree buffer.", ""]
    for stage, (calls, notes) in logs.items():
        nets = calls[0].figures.get("clock net", [])
        made = calls[0].figures.get("clock buffers", [])
        if nets:
            lines += [f"The tree builder at {stage}: " + ", ".join(
                f"{net} {int(sinks):,} sinks, {int(count[0]):,} buffers" for (net, sinks), count in zip(nets, made))
                + ".", ""]
    return lines


# LOCKUP LATCHES
# A chain changes clock branch where two neighbours' clock pins sit on
# different clock nets at the stitched placement.

def lockup_section(arguments, layouts, found):
    lines = ["Scan lockup latches", "-------------------", ""]
    stitched = layouts[arguments.stitch_stage]
    chains = read_chains(arguments.chains)
    rows = read_stitch_report(arguments.stitch_report)
    latches = sum(1 for group in found.values() if group == LOCKUP)
    changes = Counter()
    chains_changing = set()
    gated = set()
    for net, driver in stitched.driver.items():
        if driver[0] and matches(stitched.masters[driver[0]], arguments.clock_gate_cell):
            gated.add(net)
    for (chain, part), names in sorted(chains.items()):
        previous = None
        for name in names:
            clock = stitched.input_nets.get(name, {}).get("CLK")
            if clock is None:
                raise Unreadable(f"{arguments.chains}: {name} has no clock pin in {stitched.path}")
            if previous is not None and clock != previous:
                kind = "gated to gated" if clock in gated and previous in gated else "gated and ungated"
                changes[kind] += 1
                chains_changing.add(chain)
            previous = clock
    planned = sum(row[-2] for row in rows)
    with_latches = len({row[0] for row in rows if row[-2] > 0})
    between = sum(row[-2] for row in rows if len(row) == 5 and row[2] == 0)
    lines += [f"{figure(latches)} lockup latches in final, {figure(planned)} in the stitch report, in "
              f"{figure(with_latches)} of {figure(len({row[0] for row in rows}))} chains.", ""]
    lines += [f"Along the chain map at the stitched placement the chains change clock net "
              f"{figure(sum(changes.values()))} times in {figure(len(chains_changing))} chains: "
              + ", ".join(f"{count} {kind}" for kind, count in changes.most_common()) + ".", ""]
    if any(len(row) == 5 for row in rows):
        ends = planned - between - sum(changes.values())
        lines += [f"{figure(between)} latches sit in parts with no top cell, on the hop from one lane's segment "
                  "to the next lane's, which are fed by different leaves of the trunk. The other "
                  f"{figure(ends)} outside the chain map's changes stand where a part of the top's cells begins "
                  "or ends against a lane's segment or a port.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stage", action="append", required=True, help="STAGE=DEF, in the order of the flow")
    parser.add_argument("--log", action="append", default=[], help="STAGE=LOG")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", action="append", required=True, help="CORNER:MODE=TSV")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--added", action="append", required=True, help="GROUP=PATTERN,PATTERN")
    parser.add_argument("--tie-cell", action="append", required=True)
    parser.add_argument("--lockup-cell", action="append", required=True)
    parser.add_argument("--register-cell", action="append", default=[])
    parser.add_argument("--clock-gate-cell", action="append", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--setting", action="append", default=[], help="STAGE:NAME=VALUE")
    parser.add_argument("--placement-stage", required=True)
    parser.add_argument("--stitch-stage", required=True)
    parser.add_argument("--port-driver", required=True, help="CELL/PIN")
    parser.add_argument("--input-slew", type=float, default=0.1)
    parser.add_argument("--named-port", action="append", default=[])
    parser.add_argument("--clock-area", default="", help="WIDTH,ROWS")
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--tie-reach", type=float, action="append", required=True)
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        report(arguments)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"added-cells {arguments.level}: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
