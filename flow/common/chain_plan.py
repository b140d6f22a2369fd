import argparse
import math
import random
import sys
from collections import defaultdict

# GEOMETRY
# Distances are Manhattan, except that a path between two places on opposite
# sides of a blockage goes round its open end.


class Floor:
    def __init__(self, core, obstacles, passage):
        self.core = core
        self.obstacles = []
        for x0, y0, x1, y1 in obstacles:
            left = x0 - core[0] >= passage
            right = core[2] - x1 >= passage
            self.obstacles.append((x0, y0, x1, y1, left, right))

    def distance(self, ax, ay, bx, by):
        d = abs(ax - bx) + abs(ay - by)
        for x0, y0, x1, y1, left, right in self.obstacles:
            if not (x0 < ax < x1 and x0 < bx < x1):
                continue
            if not ((ay >= y1 and by <= y0) or (by >= y1 and ay <= y0)):
                continue
            detour = math.inf
            if left:
                detour = min(detour, ax + bx - 2 * x0)
            if right:
                detour = min(detour, 2 * x1 - ax - bx)
            d = max(d, abs(ay - by) + detour)
        return d


# SEARCH
# Each piece is a path from a fixed start to a fixed end through its cells.
# Cells move between pieces to the cheapest neighbouring slot, and each
# piece is reordered by 2-opt and or-opt. A change of clock net between
# neighbours costs a lockup latch, priced as wire.

class Search:
    def __init__(self, cells, floor, clock_price, hop_bound, seed=1):
        self.cells = cells
        self.floor = floor
        self.clock_price = clock_price
        self.hop_bound = hop_bound
        self.random = random.Random(seed)
        self.neighbours = self._neighbours(12)

    def _neighbours(self, count):
        size = 40.0
        grid = defaultdict(list)
        for i, c in enumerate(self.cells):
            grid[(int(c[1] // size), int(c[2] // size))].append(i)
        result = []
        for i, c in enumerate(self.cells):
            gx, gy = int(c[1] // size), int(c[2] // size)
            reach = 1
            while True:
                found = [j for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                         for j in grid.get((gx + dx, gy + dy), ()) if j != i]
                if len(found) >= count or reach > 30:
                    break
                reach += 1
            found.sort(key=lambda j: (self.cost_cells(i, j), j))
            result.append(found[:count])
        return result

    def cost_cells(self, a, b):
        ca, cb = self.cells[a], self.cells[b]
        cost = self.floor.distance(ca[1], ca[2], cb[1], cb[2])
        # A hop over the bound costs its excess twice, unless it goes round a
        # macro, where the detour is the way there.
        if cost > self.hop_bound and cost == abs(ca[1] - cb[1]) + abs(ca[2] - cb[2]):
            cost += cost - self.hop_bound
        return cost + (self.clock_price if ca[3] != cb[3] else 0)

    def cost(self, piece, a, b):
        if a == 'S':
            start = piece['start']
            if b == 'E':
                end = piece['end']
                return self.floor.distance(start[0], start[1], end[0], end[1])
            cb = self.cells[b]
            return self.floor.distance(start[0], start[1], cb[1], cb[2]) + \
                (self.clock_price if start[2] and start[2] != cb[3] else 0)
        if b == 'E':
            end = piece['end']
            ca = self.cells[a]
            return self.floor.distance(ca[1], ca[2], end[0], end[1]) + \
                (self.clock_price if end[2] and end[2] != ca[3] else 0)
        return self.cost_cells(a, b)

    def piece_cost(self, piece):
        path = ['S'] + piece['cells'] + ['E']
        return sum(self.cost(piece, a, b) for a, b in zip(path, path[1:]))

    def two_opt(self, piece):
        path = ['S'] + piece['cells'] + ['E']
        improved = True
        while improved:
            improved = False
            for i in range(len(path) - 3):
                a, b = path[i], path[i + 1]
                for j in range(i + 2, len(path) - 1):
                    c, e = path[j], path[j + 1]
                    delta = self.cost(piece, a, c) + self.cost(piece, b, e) \
                        - self.cost(piece, a, b) - self.cost(piece, c, e)
                    if delta < -1e-6:
                        path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                        b = path[i + 1]
                        improved = True
        piece['cells'] = path[1:-1]

    def or_opt(self, piece):
        improved = True
        while improved:
            improved = False
            for length in (1, 2, 3):
                i = 1
                while i + length <= len(piece['cells']) + 1:
                    path = ['S'] + piece['cells'] + ['E']
                    if i + length >= len(path):
                        break
                    block = path[i:i + length]
                    p, q = path[i - 1], path[i + length]
                    gain = self.cost(piece, p, block[0]) + self.cost(piece, block[-1], q) - self.cost(piece, p, q)
                    rest = path[:i] + path[i + length:]
                    best = None
                    for j in range(len(rest) - 1):
                        u, v = rest[j], rest[j + 1]
                        for flipped in (block, block[::-1]):
                            added = self.cost(piece, u, flipped[0]) + self.cost(piece, flipped[-1], v) \
                                - self.cost(piece, u, v)
                            if added - gain < -1e-6 and (best is None or added - gain < best[0]):
                                best = (added - gain, j, flipped)
                    if best:
                        _, j, flipped = best
                        path = rest[:j + 1] + flipped + rest[j + 1:]
                        piece['cells'] = path[1:-1]
                        improved = True
                    i += 1

    def improve(self, pieces, allowed, low, high, group=None, group_low=None, group_high=None, passes=40):
        where = {}
        for p, piece in enumerate(pieces):
            for i in piece['cells']:
                where[i] = p
        sizes = defaultdict(int)
        if group:
            for p, piece in enumerate(pieces):
                sizes[group[p]] += len(piece['cells'])
        for piece in pieces:
            self.two_opt(piece)
        order = sorted(where)
        for _ in range(passes):
            moved = 0
            self.random.shuffle(order)
            for i in order:
                pa = where[i]
                source = pieces[pa]['cells']
                index = source.index(i)
                before = source[index - 1] if index > 0 else 'S'
                after = source[index + 1] if index + 1 < len(source) else 'E'
                gain = self.cost(pieces[pa], before, i) + self.cost(pieces[pa], i, after) \
                    - self.cost(pieces[pa], before, after)
                best = None
                for j in self.neighbours[i]:
                    pb = where.get(j)
                    if pb is None or not allowed(i, pb):
                        continue
                    if pb != pa:
                        if len(pieces[pb]['cells']) >= high[pb] or len(source) <= low[pa]:
                            continue
                        if group and group[pa] != group[pb] and (
                                sizes[group[pb]] >= group_high[group[pb]] or sizes[group[pa]] <= group_low[group[pa]]):
                            continue
                    target = pieces[pb]['cells']
                    at = target.index(j)
                    for u, v in ((target[at - 1] if at > 0 else 'S', j), (j, target[at + 1] if at + 1 < len(target) else 'E')):
                        if i in (u, v):
                            continue
                        added = self.cost(pieces[pb], u, i) + self.cost(pieces[pb], i, v) - self.cost(pieces[pb], u, v)
                        if added - gain < -1e-6 and (best is None or added - gain < best[0]):
                            best = (added - gain, pb, u)
                if best:
                    _, pb, u = best
                    source.remove(i)
                    target = pieces[pb]['cells']
                    target.insert(0 if u == 'S' else target.index(u) + 1, i)
                    where[i] = pb
                    if group:
                        sizes[group[pa]] -= 1
                        sizes[group[pb]] += 1
                    moved += 1
            for piece in pieces:
                self.two_opt(piece)
            if moved == 0:
                break
        for piece in pieces:
            self.or_opt(piece)
            self.two_opt(piece)


# INPUT
def read_input(path):
    data = {'cells': [], 'pins': {}, 'obstacles': [], 'segments': {}}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == 'cell':
                data['cells'].append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
            elif kind == 'pin':
                data['pins'][fields[1]] = (float(fields[2]), float(fields[3]), fields[4] if len(fields) > 4 else '')
            elif kind == 'core':
                data['core'] = tuple(map(float, fields[1:5]))
            elif kind == 'obstacle':
                data['obstacles'].append(tuple(map(float, fields[1:5])))
            elif kind == 'lane':
                data.setdefault('lanes', []).append((fields[1], float(fields[2]), float(fields[3])))
            elif kind == 'segment':
                data['segments'][int(fields[1])] = int(fields[2])
            else:
                raise ValueError(f'unknown line: {line.strip()}')
    return data


def merged(obstacles, gap):
    boxes = sorted(obstacles)
    changed = True
    while changed:
        changed = False
        for a in range(len(boxes)):
            for b in range(a + 1, len(boxes)):
                ax0, ay0, ax1, ay1 = boxes[a]
                bx0, by0, bx1, by1 = boxes[b]
                if bx0 <= ax1 + gap and ax0 <= bx1 + gap and by0 <= ay1 + gap and ay0 <= by1 + gap:
                    boxes[a] = (min(ax0, bx0), min(ay0, by0), max(ax1, bx1), max(ay1, by1))
                    del boxes[b]
                    changed = True
                    break
            if changed:
                break
    return boxes


def wire(search, piece):
    floor = search.floor
    points = [piece['start'][:2]] + [search.cells[i][1:3] for i in piece['cells']] + [piece['end'][:2]]
    return sum(floor.distance(a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:]))


def longest_hop(search, piece):
    floor = search.floor
    points = [search.cells[i][1:3] for i in piece['cells']]
    return max((floor.distance(a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:])), default=0.0)


def changes(search, piece):
    clocks = [search.cells[i][3] for i in piece['cells']]
    return sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)


# LANE
# Eight long segments take every cell south of the banks, on a trip down the
# column and back. All segments cross the lane from the scan inputs at the
# west end of the north edge to the outputs at its east end, so the north
# cells are cut into depth bands: the shallow ones to the short segments and
# the deepest to the long segments, whose way to the column runs there.
def plan_lane(data, args):
    cells = data['cells']
    chains = args.chains
    floor = Floor(data['core'], merged(data['obstacles'], args.merge_gap), args.passage)
    wall = max(floor.obstacles, key=lambda box: box[2] - box[0])
    south_edge = wall[1]
    search = Search(cells, floor, args.clock_price, args.hop_bound)
    pieces = []
    for k in range(chains):
        start = data['pins'][f'scan_in[{k}]']
        end = data['pins'][f'scan_out[{k}]']
        pieces.append({'start': (start[0], start[1], ''), 'end': (end[0], end[1], ''), 'cells': []})
    south = [i for i, c in enumerate(cells) if c[2] < south_edge]
    north = [i for i, c in enumerate(cells) if c[2] >= south_edge]
    column = (wall[2] + args.passage / 2, south_edge)
    south.sort(key=lambda i: (math.atan2(cells[i][2] - column[1], cells[i][1] - column[0]), i))
    for g in range(args.long):
        pieces[g]['cells'] = south[g * len(south) // args.long:(g + 1) * len(south) // args.long]
    top = max(c[2] for c in cells)
    north.sort(key=lambda i: (top - cells[i][2], cells[i][1], i))
    shorts = chains - args.long
    for g in range(chains):
        band = sorted(north[g * len(north) // chains:(g + 1) * len(north) // chains], key=lambda i: (cells[i][1], i))
        if g < shorts:
            pieces[args.long + g]['cells'] = band
        else:
            pieces[g - shorts]['cells'] = band + pieces[g - shorts]['cells']
    if args.start:
        index = {c[0]: i for i, c in enumerate(cells)}
        with open(args.start) as file:
            for line in file:
                fields = line.split()
                pieces[int(fields[1])]['cells'] = [index[name] for name in fields[4:]]
        if sorted(i for piece in pieces for i in piece['cells']) != list(range(len(cells))):
            raise ValueError(f'{args.start} does not hold every scan cell exactly once')
    south_set = set(south)
    low = [args.long_min] * args.long + [args.short_min] * shorts
    high = [args.long_max] * args.long + [args.short_max] * shorts
    search.improve(pieces, lambda i, p: i not in south_set or p < args.long, low, high)
    with open(args.output, 'w') as out:
        for k, piece in enumerate(pieces):
            out.write(f"segment {k} {wire(search, piece):.1f} {changes(search, piece)} "
                      + ' '.join(cells[i][0] for i in piece['cells']) + '\n')
    total = sum(wire(search, piece) for piece in pieces)
    print(f'lane plan: {len(cells)} cells, {total / 1000:.2f} mm, '
          f'{sum(changes(search, piece) for piece in pieces)} clock changes, '
          f'longest hop {max(longest_hop(search, piece) for piece in pieces):.0f} um')


# TOP
# A chain runs from its scan input through the four lanes to its scan output,
# taking exactly one long lane segment. Its top cells form one cluster by the
# lane boundary nearest to them, joined between that boundary's two pins.
def plan_top(data, args):
    cells = data['cells']
    chains = args.chains
    lanes = sorted(data['lanes'], key=lambda lane: lane[1])
    segments = data['segments']
    floor = Floor(data['core'], [], args.passage)
    search = Search(cells, floor, args.clock_price, args.hop_bound)

    # Lane segments to chains: chain k takes a long segment in lane k // per_lane
    # and short ones elsewhere. Every long segment is given out first, and then
    # each lane's short ones, the shortest to the chain with the most cells so
    # far.
    order = sorted(segments, key=lambda j: (-segments[j], j))
    long_segments = sorted(order[:args.long])
    short_segments = order[args.long:]
    per_lane = chains // len(lanes)
    if per_lane != args.long:
        raise ValueError(f'{chains} chains and {len(lanes)} lanes need {per_lane} long segments a lane, not {args.long}')
    taken = [[None] * len(lanes) for _ in range(chains)]
    totals = [0] * chains
    for lane in range(len(lanes)):
        longs = [k for k in range(chains) if k // per_lane == lane]
        for k, j in zip(longs, long_segments):
            taken[k][lane] = j
            totals[k] += segments[j]
    for lane in range(len(lanes)):
        others = sorted((k for k in range(chains) if k // per_lane != lane), key=lambda k: (-totals[k], k))
        for k, j in zip(others, sorted(short_segments, key=lambda j: (segments[j], j))):
            taken[k][lane] = j
            totals[k] += segments[j]
    grand = sum(totals) + len(cells)
    wanted = [grand // chains + (1 if k < grand % chains else 0) for k in range(chains)]
    shares = [wanted[k] - totals[k] for k in range(chains)]
    if min(shares) < 0:
        raise ValueError('the lane segments alone make some chains too long')

    # Boundaries: 0 west of lane 0, b between lanes b-1 and b, last east of the
    # last lane. Each is entered from the pin of the lane before it and left
    # at the pin of the lane after it.
    def pin(name):
        x, y, clock = data['pins'][name]
        return (x, y, clock)

    def ends(k, b):
        start = pin(f'scan_in[{k}]') if b == 0 else pin(f'{lanes[b - 1][0]}/scan_out[{taken[k][b - 1]}]')
        end = pin(f'scan_out[{k}]') if b == len(lanes) else pin(f'{lanes[b][0]}/scan_in[{taken[k][b]}]')
        return start, end

    places = [lanes[0][1]] + [(lanes[b - 1][2] + lanes[b][1]) / 2 for b in range(1, len(lanes))] + [lanes[-1][2]]
    nearest = [min(range(len(places)), key=lambda b: (abs(cells[i][1] - places[b]), b)) for i in range(len(cells))]
    counts = [nearest.count(b) for b in range(len(places))]

    # Chains to boundaries in proportion to the cells there, the largest
    # shares first to the boundary with the most cells still unclaimed.
    room = list(counts)
    boundary = [None] * chains
    for k in sorted(range(chains), key=lambda k: (-shares[k], k)):
        b = max(range(len(places)), key=lambda b: (room[b], -b))
        boundary[k] = b
        room[b] -= shares[k]

    # Clusters: a boundary's cells by angle round its join point, cut in turn
    # to the sizes of its chains.
    pieces = []
    for k in range(chains):
        start, end = ends(k, boundary[k])
        pieces.append({'start': start, 'end': end, 'cells': [], 'chain': k, 'boundary': boundary[k]})
    by_x = sorted(range(len(cells)), key=lambda i: (cells[i][1], i))
    position = 0
    for b in range(len(places)):
        members = [k for k in range(chains) if boundary[k] == b]
        need = sum(shares[k] for k in members)
        chosen = by_x[position:position + need]
        position += need
        y0 = min(pieces[k]['start'][1] for k in members) if members else 0
        chosen.sort(key=lambda i: (math.atan2(cells[i][2] - y0, cells[i][1] - places[b]), i))
        offset = 0
        for k in sorted(members):
            pieces[k]['cells'] = chosen[offset:offset + shares[k]]
            offset += shares[k]
    low = [max(0, shares[k] - args.slack) for k in range(chains)]
    high = [shares[k] + args.slack for k in range(chains)]
    search.improve(pieces, lambda i, p: True, low, high)
    with open(args.output, 'w') as out:
        for k, piece in enumerate(pieces):
            out.write(f"chain {k} segments {' '.join(str(j) for j in taken[k])} boundary {piece['boundary']} "
                      f"wire {wire(search, piece):.1f} changes {changes(search, piece)} cells "
                      + ' '.join(cells[i][0] for i in piece['cells']) + '\n')
    lengths = [totals[k] + len(pieces[k]['cells']) for k in range(chains)]
    direct = 0.0
    for k in range(chains):
        for b in range(len(places)):
            if b != boundary[k]:
                start, end = ends(k, b)
                direct += floor.distance(start[0], start[1], end[0], end[1])
    total = sum(wire(search, piece) for piece in pieces) + direct
    print(f'top plan: {len(cells)} cells, {total / 1000:.2f} mm with {direct / 1000:.2f} mm of joins, '
          f'{sum(changes(search, piece) for piece in pieces)} clock changes, '
          f'longest hop {max(longest_hop(search, piece) for piece in pieces):.0f} um, chains {min(lengths)} to {max(lengths)}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level', choices=['lane', 'top'])
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--chains', type=int, default=32)
    parser.add_argument('--long', type=int, default=8)
    parser.add_argument('--clock-price', type=float, default=40.0)
    parser.add_argument('--hop-bound', type=float, default=math.inf)
    parser.add_argument('--passage', type=float, default=20.0)
    parser.add_argument('--merge-gap', type=float, default=12.0)
    parser.add_argument('--short-min', type=int, default=30)
    parser.add_argument('--short-max', type=int, default=200)
    parser.add_argument('--long-min', type=int, default=150)
    parser.add_argument('--long-max', type=int, default=420)
    parser.add_argument('--slack', type=int, default=4)
    parser.add_argument('--start', help='an earlier plan of the same cells to improve on')
    args = parser.parse_args()
    data = read_input(args.input)
    if args.level == 'lane':
        plan_lane(data, args)
    else:
        plan_top(data, args)


if __name__ == '__main__':
    sys.exit(main())
