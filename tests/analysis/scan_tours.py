import argparse
import colorsys
import fnmatch
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_floor import Unreadable, centre, length, read_def, read_lefs

BACKGROUND = (0, 0, 0)
OUTLINE = (150, 150, 150)
CELL = (38, 38, 44)
MACRO = (72, 72, 84)
MACRO_EDGE = (140, 140, 160)
LOCKUP = (255, 255, 255)
TEXT = (200, 200, 200)

# 3 by 5 digits for the legend
DIGITS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
}


# INPUTS

def die_area(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                return min(xs), min(ys), max(xs), max(ys)
            if line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"{path}: no DIEAREA")


def unit_of(path):
    with open(path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return float(match.group(1))
    raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 2)
        if not words:
            continue
        if len(words) < 2 or words[0] != "chain" or not words[1].isdigit():
            raise Unreadable(f"{path}:{number}: expected 'chain K NAME ...'")
        names = re.findall(r"\{([^}]*)\}|(\S+)", words[2] if len(words) > 2 else "")
        chains[int(words[1])] = [(braced or bare).replace("\\", "") for braced, bare in names]
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


# TOURS

def tours(design, chains):
    ports = design["ports"]
    if not any(name.startswith(("scan_in[", "scan_out[")) for name in ports):
        raise Unreadable("the DEF has no scan_in or scan_out ports")
    plain = {name.replace("\\", ""): name for name in design["kinds"]}
    result = {}
    for k, flops in sorted(chains.items()):
        start, end = f"scan_in[{k}]", f"scan_out[{k}]"
        for port in (start, end):
            if port not in ports:
                raise Unreadable(f"chain {k}: port {port} is not in the DEF")
        points = [ports[start]]
        for flop in flops:
            if flop not in plain:
                raise Unreadable(f"chain {k}: instance {flop} is not in the DEF")
            if plain[flop] not in design["places"]:
                raise Unreadable(f"chain {k}: instance {flop} is not placed")
            points.append(centre(design, plain[flop]))
        points.append(ports[end])
        result[k] = points
    return result


def lockups(design):
    return sorted(name for name in design["places"]
                  if fnmatch.fnmatchcase(name, "scan_chain*_lockup*") and not name.endswith("_tie"))


def colour(k, count):
    # Step round the wheel so that neighbouring segments, which share an
    # edge of the die, do not get neighbouring hues.
    stride = 13 if count % 13 else 11
    hue = (k * stride % count) / count
    value = 1.0 if k % 2 == 0 else 0.8
    return tuple(int(255 * c) for c in colorsys.hsv_to_rgb(hue, 0.85, value))


# PICTURE

class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, min(x0, x1)), min(self.width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height - 1, max(y0, y1))
        if x0 > x1:
            return
        row = bytes(rgb) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            at = 3 * (y * self.width + x0)
            self.pixels[at:at + len(row)] = row

    def frame(self, x0, y0, x1, y1, rgb):
        self.box(x0, y0, x1, y0, rgb)
        self.box(x0, y1, x1, y1, rgb)
        self.box(x0, y0, x0, y1, rgb)
        self.box(x1, y0, x1, y1, rgb)

    def line(self, x0, y0, x1, y1, rgb, thickness):
        dx, dy = abs(x1 - x0), -abs(y1 - y0)
        sx, sy = (1 if x0 < x1 else -1), (1 if y0 < y1 else -1)
        error = dx + dy
        while True:
            for offset in range(thickness):
                if dx >= -dy:
                    self.dot(x0, y0 + offset, rgb)
                else:
                    self.dot(x0 + offset, y0, rgb)
            if x0 == x1 and y0 == y1:
                return
            double = 2 * error
            if double >= dy:
                error += dy
                x0 += sx
            if double <= dx:
                error += dx
                y0 += sy

    def number(self, x, y, text, rgb, scale):
        for digit in text:
            for row, bits in enumerate(DIGITS[digit]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * scale, y + row * scale,
                                 x + column * scale + scale - 1, y + row * scale + scale - 1, rgb)
            x += 4 * scale

    def save(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            out.write(chunk(b"IEND", b""))


def draw(design, masters, die, routes, latches, width, thickness, path):
    margin = 16
    x0, y0, x1, y1 = die
    scale = (width - 2 * margin) / (x1 - x0)
    legend = 40
    height = int(round((y1 - y0) * scale)) + 2 * margin + legend
    picture = Picture(width, height)

    def pixel(x, y):
        return int(round(margin + (x - x0) * scale)), int(round(margin + (y1 - y) * scale))

    # Die and cells
    picture.frame(*pixel(x0, y0), *pixel(x1, y1), OUTLINE)
    macros = []
    for name, (left, bottom, right, top) in design["places"].items():
        if masters[design["kinds"][name]]["block"]:
            macros.append((left, bottom, right, top))
            continue
        a, b = pixel(left, bottom)
        c, d = pixel(right, top)
        picture.box(a, d, max(a, c - 1), max(d, b - 1), CELL)
    for left, bottom, right, top in macros:
        a, b = pixel(left, bottom)
        c, d = pixel(right, top)
        picture.box(a, d, c, b, MACRO)
        picture.frame(a, d, c, b, MACRO_EDGE)

    # Segments
    count = max(routes) + 1
    for k, points in routes.items():
        rgb = colour(k, count)
        corners = [pixel(x, y) for x, y in points]
        for (a, b), (c, d) in zip(corners, corners[1:]):
            picture.line(a, b, c, d, rgb, thickness)
        for x, y in (corners[0], corners[-1]):
            picture.box(x - 2, y - 2, x + 2, y + 2, rgb)

    # Lockup latches
    for name in latches:
        x, y = pixel(*centre(design, name))
        picture.frame(x - 2, y - 2, x + 2, y + 2, LOCKUP)

    # Legend
    swatch = (width - 2 * margin) // count
    top = height - legend + 6
    for k in range(count):
        left = margin + k * swatch
        picture.box(left + 1, top, left + swatch - 2, top + 10, colour(k, count))
        picture.number(left + 2, top + 14, str(k), TEXT, 2)

    picture.save(path)


# REPORT

def report(arguments):
    missing = [path for path in arguments.lef if not os.path.exists(path)]
    if missing:
        raise Unreadable(f"no LEF file {', '.join(missing)}")
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.layout, masters)
    unit = unit_of(arguments.layout)
    die = tuple(value / unit for value in die_area(arguments.layout))
    routes = tours(design, read_chains(arguments.chains))
    latches = lockups(design)

    total = 0.0
    for k, points in routes.items():
        wire = length(points)
        total += wire
        print(f"segment {k} flops {len(points) - 2} wire_um {wire:.1f}")
    print(f"total wire_mm {total / 1000:.3f} lockups {len(latches)}")

    draw(design, masters, die, routes, latches, arguments.width, arguments.thickness, arguments.output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--thickness", type=int, choices=(1, 2), default=1)
    arguments = parser.parse_args()
    if arguments.width < 1600:
        parser.error("--width must be at least 1600")
    try:
        report(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"SCAN-TOURS FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
