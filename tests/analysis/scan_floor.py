import argparse
import math
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        direction = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False, "inputs": set(), "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction = words[1], None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE" and words[1] != "SIGNAL":
                direction = None
            elif pin and words[0] == "END" and words[1:] == [pin]:
                if direction == "INPUT":
                    masters[name]["inputs"].add(pin)
                elif direction == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                pin = None
    if not masters:
        raise Unreadable(f"no MACRO in {', '.join(paths)}")
    return masters


# DEF

def section(text, name, path):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(0)


# Offsets of a pin's shape under each orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, masters):
    text = open(path).read()
    match = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    design = match.group(1) if match else "?"
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    unit = float(match.group(1))

    places = {}
    kinds = {}
    for statement in section(text, "COMPONENTS", path).split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in masters or masters[master]["size"] is None:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF gives a size for")
        kinds[name] = master
        found = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*(\S+)", statement)
        if found:
            width, height = masters[master]["size"]
            if found.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(found.group(1)) / unit, float(found.group(2)) / unit
            places[name] = (x, y, x + width, y + height)

    ports = {}
    for statement in section(text, "PINS", path).split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shape = re.search(r"\+\s*LAYER\s+\S+\s*(?:\+\s*\S+\s+\S+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        origin = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if shape and origin:
            dx = (int(shape.group(1)) + int(shape.group(3))) / 2
            dy = (int(shape.group(2)) + int(shape.group(4))) / 2
            dx, dy = TURNS[origin.group(3)](dx, dy)
            ports[words[1]] = ((int(origin.group(1)) + dx) / unit, (int(origin.group(2)) + dy) / unit)

    nets = {}
    pins = defaultdict(dict)
    for statement in section(text, "NETS", path).split(";")[1:]:
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[words[1]] = terminals
        for instance, pin in terminals:
            pins[instance][pin] = words[1]
    return {"design": design, "places": places, "kinds": kinds, "ports": ports, "nets": nets, "pins": pins}


def centre(design, name):
    x0, y0, x1, y1 = design["places"][name]
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def length(points):
    return sum(manhattan(a, b) for a, b in zip(points, points[1:]))


# SCAN CELLS

def scan_cells(design):
    cells = {}
    for name, pins in design["pins"].items():
        if "SCD" in pins and "SCE" in pins:
            if name not in design["places"]:
                raise Unreadable(f"scan cell {name} is not placed")
            cells[name] = pins.get("CLK")
    if not cells:
        raise Unreadable("no scan cells (no instance has SCD and SCE connected)")
    return cells


def scan_pins(design):
    pairs = []
    for k in range(len(design["ports"])):
        start, end = f"scan_in[{k}]", f"scan_out[{k}]"
        if start not in design["ports"] and end not in design["ports"]:
            break
        for name in (start, end):
            if name not in design["ports"]:
                raise Unreadable(f"{name} has no placed pin")
        pairs.append((design["ports"][start], design["ports"][end]))
    if not pairs:
        raise Unreadable("no scan_in[k] and scan_out[k] pins")
    return pairs


# CHAINS
# Each chain is followed from its scan_in pin through SCD pins and lockup
# latches (D to Q) to its scan_out pin. A repair buffer may stand on any
# hop, so the search looks through cells of one input and one output.

def next_stage(design, masters, cells, net, seen, depth=6):
    nets, pins, kinds = design["nets"], design["pins"], design["kinds"]
    frontier = [(net, [])]
    for _ in range(depth):
        later = []
        for net, buffers in frontier:
            for instance, pin in nets[net]:
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        return pin, "port", buffers
                    continue
                if instance in seen:
                    continue
                if instance in cells and pin == "SCD":
                    return instance, "flop", buffers
                if pin == "D" and "GATE_N" in pins[instance]:
                    return instance, "latch", buffers
            for instance, pin in nets[net]:
                if instance == "PIN" or instance in seen:
                    continue
                master = masters[kinds[instance]]
                if pin in master["inputs"] and len(master["inputs"]) == 1 and len(master["outputs"]) == 1:
                    output = pins[instance].get(next(iter(master["outputs"])))
                    if output:
                        later.append((output, buffers + [instance]))
        frontier = later
    return None


def trace(design, masters, cells, k):
    net = next((n for n, ends in design["nets"].items() if ("PIN", f"scan_in[{k}]") in ends), None)
    if net is None:
        raise Unreadable(f"scan_in[{k}] is on no net")
    chain = []
    seen = set()
    while True:
        found = next_stage(design, masters, cells, net, seen)
        if found is None:
            raise Unreadable(f"the chain from scan_in[{k}] stops at net {net}")
        name, kind, buffers = found
        chain += [(b, "buffer") for b in buffers]
        seen.update(buffers)
        if kind == "port":
            if name != f"scan_out[{k}]":
                raise Unreadable(f"the chain from scan_in[{k}] ends at {name}")
            return chain
        seen.add(name)
        chain.append((name, kind))
        net = design["pins"][name].get("Q")
        if net is None:
            raise Unreadable(f"{name} has no Q net in the chain from scan_in[{k}]")


# SPANNING TREES
# Prim on the complete graph. Points of one group are joined at no cost, so
# a group counts as one node.

def spanning_tree(points, groups=None):
    if not points:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    marks = list(groups) if groups else [None] * len(points)
    best = [math.inf] * len(points)
    best[0] = 0.0
    total = 0.0
    while best:
        value = min(best)
        u = best.index(value)
        total += value
        xu, yu, mark = xs[u], ys[u], marks[u]
        for lists in (xs, ys, marks, best):
            lists[u] = lists[-1]
            lists.pop()
        for v in range(len(best)):
            d = 0.0 if mark is not None and marks[v] == mark else abs(xs[v] - xu) + abs(ys[v] - yu)
            if d < best[v]:
                best[v] = d
    return total


def nearest(points):
    order = sorted(range(len(points)), key=lambda i: points[i][0])
    result = [math.inf] * len(points)
    for a, i in enumerate(order):
        for step in (1, -1):
            b = a + step
            while 0 <= b < len(order) and abs(points[order[b]][0] - points[i][0]) < result[i]:
                result[i] = min(result[i], manhattan(points[i], points[order[b]]))
                b += step
    return result


# DEPTH
# A segment runs from the north edge down to its lowest cell and back. The
# segments that hold the lowest cells must be the largest, so with given
# sizes the j-th deepest segment reaches at least the cell that follows the
# j - 1 largest segments in depth order.

def lowest_reach(ys, sizes):
    order = sorted(ys)
    reach = []
    taken = 0
    for size in sorted(sizes, reverse=True):
        if taken >= len(order):
            break
        reach.append(order[taken])
        taken += size
    return reach


def segments_below(ys, sizes, level):
    below = sum(1 for y in ys if y < level)
    taken = 0
    count = 0
    for size in sorted(sizes, reverse=True):
        if taken >= below:
            break
        taken += size
        count += 1
    return count


# DUAL FLOOR
# A plan's wire is at least the sum over a family of point sets of each
# set's width times the crossings that every plan must make of it, as long as
# no hop is charged more than its own length by the sets that it separates.
# The families are a disc round each flop, which its segment crosses twice,
# the points of potential below t, which a segment crosses once for every t
# under the potential of its scan_out pin, and the points below a height
# inside a macro band, which every segment with a flop below that height
# crosses twice. The potential is the shortest path from the scan_in pins
# with the discs and the bands taken out of every hop. Discs near the pins
# are scaled down, because there they cut the potential of every segment.

def squeeze(y, bands):
    return y - sum(max(0.0, min(y, top) - bottom) for bottom, top in bands)


def discs(points, targets, sweeps=3):
    order = sorted(range(len(points)), key=lambda i: points[i][0])
    place = {i: a for a, i in enumerate(order)}
    radius = [0.0] * len(points)
    widest = 0.0
    for sweep in range(sweeps):
        for i in range(len(points)):
            limit = min(manhattan(points[i], t) for t in targets)
            a = place[i]
            for step in (1, -1):
                b = a + step
                while 0 <= b < len(order):
                    j = order[b]
                    reach = 2 * limit if sweep == 0 else limit + widest
                    if abs(points[j][0] - points[i][0]) >= reach:
                        break
                    d = manhattan(points[i], points[j])
                    limit = min(limit, d / 2 if sweep == 0 else d - radius[j])
                    b += step
            if sweep == 0 or limit > radius[i]:
                radius[i] = max(0.0, limit)
                widest = max(widest, radius[i])
    return radius


def check_discs(points, targets, radius):
    order = sorted(range(len(points)), key=lambda i: points[i][0])
    widest = max(radius)
    for a, i in enumerate(order):
        if any(radius[i] > manhattan(points[i], t) + 1e-6 for t in targets):
            raise Unreadable(f"a disc of {radius[i]:.3f} um reaches a scan pin")
        b = a + 1
        while b < len(order) and points[order[b]][0] - points[i][0] < 2 * widest:
            j = order[b]
            if radius[i] + radius[j] > manhattan(points[i], points[j]) + 1e-6:
                raise Unreadable(f"discs of {radius[i]:.3f} and {radius[j]:.3f} um overlap")
            b += 1


# Dijkstra from all scan_in pins
def potential(points, radius, starts, ends):
    xs = [p[0] for p in points + starts + ends]
    ys = [p[1] for p in points + starts + ends]
    widths = list(radius) + [0.0] * (len(starts) + len(ends))
    names = [None] * len(points) + [None] * len(starts) + list(range(len(ends)))
    distance = [math.inf] * len(points) + [0.0] * len(starts) + [math.inf] * len(ends)
    reached = {}
    while distance:
        value = min(distance)
        u = distance.index(value)
        if names[u] is not None:
            reached[names[u]] = value
        base = value - widths[u]
        xu, yu = xs[u], ys[u]
        for lists in (xs, ys, widths, names, distance):
            lists[u] = lists[-1]
            lists.pop()
        for v in range(len(distance)):
            d = base + abs(xs[v] - xu) + abs(ys[v] - yu) - widths[v]
            if d < distance[v]:
                distance[v] = d
    return sum(reached.values())


def band_value(ys, sizes, bands, step=1.0):
    total = 0.0
    for bottom, top in bands:
        level = bottom
        while level < top:
            high = min(top, level + step)
            total += 2 * segments_below(ys, sizes, level) * (high - level)
            level = high
    return total


def dual_floor(points, pairs, sizes, bands, settings):
    starts = [(p[0], squeeze(p[1], bands)) for p, _ in pairs]
    ends = [(q[0], squeeze(q[1], bands)) for _, q in pairs]
    free = [(p[0], squeeze(p[1], bands)) for p in points]
    full = discs(free, starts + ends)
    check_discs(free, starts + ends, full)
    top = max(p[1] for p, q in pairs)
    belts = band_value([p[1] for p in points], sizes, bands)
    best = None
    for depth, scale in settings:
        radius = [r * (scale if top - p[1] < depth else 1.0) for r, p in zip(full, points)]
        value = potential(free, radius, starts, ends) + 2 * sum(radius) + belts
        if best is None or value > best[0]:
            best = (value, depth, scale)
    return best


# MACRO BANDS
# Height ranges of the macros, merged where they nearly touch

def macro_bands(design, masters, gap=12.0):
    boxes = sorted(design["places"][n] for n, m in design["kinds"].items()
                   if masters[m]["block"] and n in design["places"])
    bands = []
    for x0, y0, x1, y1 in sorted(boxes, key=lambda b: b[1]):
        if bands and y0 <= bands[-1][1] + gap:
            bands[-1] = [bands[-1][0], max(bands[-1][1], y1), bands[-1][2] + [(x0, x1)]]
        else:
            bands.append([y0, y1, [(x0, x1)]])
    return [(y0, y1, spans) for y0, y1, spans in bands]


# REPORT

def report(arguments):
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.layout, masters)
    cells = scan_cells(design)
    pairs = scan_pins(design)
    names = sorted(cells)
    points = [centre(design, n) for n in names]
    ys = [p[1] for p in points]
    top = max(max(p[1], q[1]) for p, q in pairs)
    print(f"{design['design']} from {arguments.layout}: {len(cells)} scan flops, {len(pairs)} segments")

    # today's chains
    chains = [trace(design, masters, cells, k) for k in range(len(pairs))]
    flops_seen = [i for chain in chains for i, kind in chain if kind == "flop"]
    if sorted(flops_seen) != names:
        raise Unreadable(f"the chains hold {len(flops_seen)} scan flops, {len(set(flops_seen))} of them distinct, "
                         f"against {len(cells)} scan flops")
    sizes = [sum(1 for _, kind in chain if kind == "flop") for chain in chains]
    wire = 0.0
    bare = 0.0
    detour = 0.0
    latches = 0
    changes = 0
    for (start, end), chain in zip(pairs, chains):
        route = [start] + [centre(design, i) for i, _ in chain] + [end]
        wire += length(route)
        bare += length([start] + [centre(design, i) for i, kind in chain if kind == "flop"] + [end])
        for a, (instance, kind) in enumerate(chain, 1):
            if kind == "latch":
                latches += 1
                detour += manhattan(route[a - 1], route[a]) + manhattan(route[a], route[a + 1]) \
                    - manhattan(route[a - 1], route[a + 1])
        clocks = [cells[i] for i, kind in chain if kind == "flop"]
        changes += sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)
    print(f"today's chains: {wire / 1000:.2f} mm from pin to pin, {bare / 1000:.2f} mm from flop to flop, "
          f"mean hop {bare / (len(cells) + len(pairs)):.1f} um, segments of {min(sizes)} to {max(sizes)} flops")
    print(f"lockup latches: {latches} for {changes} clock changes, {detour / 1000:.2f} mm of detour, "
          f"{detour / max(1, latches):.1f} um each")

    # crossings
    crossings = sum(manhattan(p, q) for p, q in pairs)
    print(f"crossings: {crossings / 1000:.2f} mm, {crossings / len(pairs):.1f} um a segment")

    # depth
    bands = macro_bands(design, masters)
    wall = max(bands, key=lambda band: max(x1 - x0 for x0, x1 in band[2]))
    for label, caps in (("today's segment sizes", sizes),
                        (f"any plan, segments of at most {arguments.segment_limit}",
                         [arguments.segment_limit] * len(pairs))):
        reach = lowest_reach(ys, caps)
        north = sum(2 * (top - max(y, wall[1])) for y in reach)
        south = sum(2 * max(0.0, wall[1] - y) for y in reach)
        print(f"descent, {label}: {(north + south) / 1000:.2f} mm, {north / 1000:.2f} mm of fan-out and gather "
              f"above the banks, {south / 1000:.2f} mm below their north edge, {sum(1 for y in reach if y < wall[0])} "
              f"segments below the banks")
    trips = 2 * arguments.long * (top - wall[0])
    beside = 2 * arguments.long * (wall[1] - wall[0])
    print(f"column trips, {arguments.long} long segments past the banks: {trips / 1000:.2f} mm, "
          f"{beside / 1000:.2f} mm of it beside the banks ({wall[0]:.2f} to {wall[1]:.2f} um)")

    # visiting
    near = nearest(points)
    tree = spanning_tree(points)
    scan_ends = [p for p, _ in pairs] + [q for _, q in pairs]
    end_marks = [("in",)] * len(pairs) + [("out",)] * len(pairs)
    ends = spanning_tree(points + scan_ends, [None] * len(points) + end_marks)
    print(f"visiting: spanning tree of the flops {tree / 1000:.2f} mm, with the scan_in and scan_out pins "
          f"as two nodes {ends / 1000:.2f} mm, nearest neighbour {sum(near) / len(near):.1f} um on average")

    # combined
    for label, caps in (("today's segment sizes", sizes), ("any plan", [arguments.segment_limit] * len(pairs))):
        descent = sum(2 * (top - y) for y in lowest_reach(ys, caps))
        print(f"crossings and descent, {label}: {(crossings + descent) / 1000:.2f} mm")
    cut_bands = [(y0, y1) for y0, y1, _ in bands]
    settings = [(depth, scale) for depth in arguments.depths for scale in arguments.scales]
    for label, caps in (("today's segment sizes", sizes),
                        ("any plan", [arguments.segment_limit] * len(pairs))):
        value, depth, scale = dual_floor(points, pairs, caps, cut_bands, settings)
        print(f"floor, {label}: {value / 1000:.2f} mm (discs at {scale:g} of full within {depth:g} um of the pins)")
    reach = lowest_reach(ys, sizes)
    descent = sum(2 * (top - y) for y in reach)
    print(f"sum of crossings, descent and spanning tree, an estimate and no floor: "
          f"{(crossings + descent + tree) / 1000:.2f} mm")

    # lockup latches
    ungated = {net for net in set(cells.values()) if any(i == "PIN" for i, _ in design["nets"].get(net, ()))}
    branches = sorted(set(cells.values()) - ungated)
    gated = sum(1 for n in names if cells[n] in branches)
    least = len(set(cells.values())) - len(pairs)
    groups = [("branch", cells[n]) if cells[n] in branches else None for n in names]
    kept = spanning_tree(points + scan_ends, groups + end_marks) + sum(
        spanning_tree([p for p, n in zip(points, names) if cells[n] == branch]) for branch in branches)
    print(f"clock branches: {gated} flops on {len(branches)} gated branches and {len(names) - gated} ungated, "
          f"{changes} clock changes today, {max(0, least)} to {2 * len(branches)} with each branch in one run")
    print(f"floor with each branch in one run: {kept / 1000:.2f} mm, the spanning trees of the branches and of "
          f"the rest with each branch as one node")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--segment-limit", type=int, default=563)
    parser.add_argument("--long", type=int, default=8)
    parser.add_argument("--depths", type=float, nargs="+", default=[300.0, 400.0])
    parser.add_argument("--scales", type=float, nargs="+", default=[0.4, 0.5, 0.6])
    arguments = parser.parse_args()
    try:
        report(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"SCAN-FLOOR FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
