import argparse
import math
import statistics
import sys

LEVEL = "hold reading"
HEADER_KEYS = ("input", "corners", "mode", "parasitics", "unannotated")


def fail(message):
    print(f"FAIL {LEVEL}: {message}")
    print(f"HOLD-READING FAIL, {LEVEL}: {message}")
    sys.exit(1)


def slack(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: slack {text!r} is no number")
    if not math.isfinite(value):
        fail(f"{where}: slack {text!r} is no number")
    return value


def count(text, where):
    if not text.isdigit():
        fail(f"{where}: count {text!r} is no whole number")
    return int(text)


# READINGS
# A reading is one session's file, or several (one per mode) of which the
# worst slack of each endpoint and of each hold cell is taken. A file must
# end with the session's closing line, so one that a crash or a full disk cut
# short is refused.
def read_file(path):
    ends, cells, header = {}, {}, {}
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "# done":
        fail(f"{path} is cut short after line {len(lines)}, with no closing line")
    for number, line in enumerate(lines[:-1], 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if line.startswith(("# end\t", "# cell\t")):
            continue
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key not in HEADER_KEYS or not value or key in header:
                fail(f"{where}: unparsed line: {line}")
            header[key] = value
        elif fields[0] == "end" and len(fields) == 8 and fields[5] in ("0", "1"):
            _, endpoint, master, pin, start, from_port, fast, worst = fields
            ends[endpoint] = dict(master=master, pin=pin, start=start, from_port=from_port == "1",
                                  slack=slack(fast, where))
            slack(worst, where)
        elif fields[0] == "cell" and len(fields) == 10:
            count(fields[6], where)
            count(fields[9], where)
            cells[fields[1]] = dict(master=fields[2], slack=slack(fields[3], where),
                                    left=slack(fields[7], where))
        else:
            fail(f"{where}: unparsed line: {line}")
    for key in HEADER_KEYS:
        if key not in header:
            fail(f"{path}: no {key} line")
    unannotated = count(header["unannotated"], f"{path}: unannotated")
    if unannotated:
        fail(f"{path}: {unannotated} drivers have no parasitics")
    if not ends:
        fail(f"{path}: no endpoint")
    return dict(path=path, header=header, ends=ends, cells=cells)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def read_reading(paths):
    files = [read_file(path) for path in paths]
    ends, cells = {}, {}
    for file in files:
        for name, end in file["ends"].items():
            if name not in ends or (end["slack"] is not None and
                                    (ends[name]["slack"] is None or end["slack"] < ends[name]["slack"])):
                ends[name] = end
        for name, cell in file["cells"].items():
            old = cells.get(name, dict(master=cell["master"], slack=None, left=None))
            cells[name] = dict(master=cell["master"], slack=worst([old["slack"], cell["slack"]]),
                               left=worst([old["left"], cell["left"]]))
    return dict(files=files, ends=ends, cells=cells)


# ENDPOINT CLASSES
def end_class(end):
    master, pin = end["master"], end["pin"]
    if master == "port":
        return "output port"
    if master.startswith("RM_"):
        if "BIST" in pin:
            return "SRAM BIST pin"
        if "DIN" in pin:
            return "SRAM data"
        if "ADDR" in pin:
            return "SRAM address"
        return "SRAM control"
    if master.startswith(("sg13g2_dll", "sg13g2_dlh")):
        return "lockup latch D"
    if pin == "SCD":
        return "scan input"
    if pin == "SCE":
        return "scan enable"
    if pin in ("RESET_B", "SET_B"):
        return "reset release"
    if pin == "D":
        return "flop D"
    if pin == "GATE":
        return "clock gate enable"
    return "block pin"


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    global LEVEL
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reading", action="append", required=True, metavar="NAME=FILE[,FILE...]")
    parser.add_argument("--step", action="append", required=True, metavar="LABEL=LATER-EARLIER")
    parser.add_argument("--base", required=True, help="reading whose endpoints and classes are compared")
    parser.add_argument("--signoff", required=True, help="reading whose hold cells are counted")
    parser.add_argument("--within", type=float, required=True, help="endpoints under this slack in the base")
    parser.add_argument("--limit", type=float, required=True, help="the sessions' SLACK_LIMIT")
    parser.add_argument("--margin", type=float, required=True, help="routed hold margin")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    LEVEL = arguments.level

    readings = {}
    by_mode = set()
    for item in arguments.reading:
        name, _, paths = item.partition("=")
        if not paths:
            fail(f"reading {item!r} names no file")
        readings[name] = read_reading(paths.split(","))
        if "," in paths:
            by_mode.add(name)
    for name in (arguments.base, arguments.signoff):
        if name not in readings:
            fail(f"no reading {name}")

    steps = []
    for item in arguments.step:
        label, _, pair = item.partition("=")
        later, _, earlier = pair.partition("-")
        for name in (later, earlier):
            if name not in readings:
                fail(f"step {label} names no reading {name!r}")
        steps.append((label, later, earlier))

    lines = [f"{arguments.level}: fast hold slack by reading", ""]
    lines.append("reading\tdatabase\tcorners\tmode\tparasitics\tendpoints\thold cells\tsession")
    for name, reading in readings.items():
        for file in reading["files"]:
            header = file["header"]
            lines.append(f"{name}\t{header['input']}\t{header['corners']}\t{header['mode']}\t{header['parasitics']}\t"
                         f"{len(file['ends'])}\t{len(file['cells'])}\t{file['path']}")

    # STEPS
    # An endpoint that a session leaves out is over its slack limit. One that
    # no mode times is left out of a step.
    base_ends = readings[arguments.base]["ends"]
    chosen = {name: end for name, end in base_ends.items()
              if end["slack"] is not None and end["slack"] < arguments.within}
    if not chosen:
        fail(f"no endpoint under {arguments.within} ns in {arguments.base}")

    def value(reading, name):
        end = readings[reading]["ends"].get(name)
        if end is None:
            return None if reading in by_mode else arguments.limit
        return arguments.limit if end["slack"] is None else end["slack"]

    lines += ["", f"Shift of fast hold slack (ns) at the {len(chosen)} endpoints under {arguments.within} ns "
              f"in {arguments.base}"]
    lines.append("step\treadings\tclass\tcount\tmedian\tp90\tleast\tover 0.05\tover 0.15\tunder -0.05")
    totals = {}
    for label, later, earlier in steps:
        groups = {}
        for name, end in chosen.items():
            before, after = value(earlier, name), value(later, name)
            if before is None or after is None:
                continue
            group = end_class(end) + (", from an input port" if end["from_port"] else "")
            groups.setdefault(group, []).append(after - before)
            groups.setdefault("all", []).append(after - before)
        if not groups:
            fail(f"step {label} compares no endpoint")
        totals[label] = groups["all"]
        for group in sorted(groups, key=lambda group: (group != "all", group)):
            shifts = groups[group]
            lines.append(f"{label}\t{later}-{earlier}\t{group}\t{len(shifts)}\t{statistics.median(shifts):+.3f}\t"
                         f"{quantile(shifts, 0.9):+.3f}\t{min(shifts):+.3f}\t{sum(shift > 0.05 for shift in shifts)}\t"
                         f"{sum(shift > 0.15 for shift in shifts)}\t{sum(shift < -0.05 for shift in shifts)}")

    # HOLD CELLS
    margin = arguments.margin
    lines += ["", f"Hold cells by the slack they would leave without their chains (ns), routed margin {margin}"]
    lines.append(f"reading\thold cells\tover {margin}\t0 to {margin}\tunder 0\tuntimed")
    for name, reading in readings.items():
        lefts = [cell["left"] for cell in reading["cells"].values()]
        timed = [left for left in lefts if left is not None]
        lines.append(f"{name}\t{len(lefts)}\t{sum(left > margin for left in timed)}\t"
                     f"{sum(0 <= left <= margin for left in timed)}\t{sum(left < 0 for left in timed)}\t"
                     f"{len(lefts) - len(timed)}")

    try:
        with open(arguments.output, "w") as file:
            file.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error.strerror}")
    print("\n".join(lines))

    signoff_cells = readings[arguments.signoff]["cells"].values()
    spare = sum(cell["left"] is not None and cell["left"] > margin for cell in signoff_cells)
    sessions = sum(len(reading["files"]) for reading in readings.values())
    label = steps[-1][0]
    total = f"{label} median {statistics.median(totals[label]):+.3f} least {min(totals[label]):+.3f}"
    print(f"HOLD-READING PASS, {arguments.level}: {sessions} sessions read, {len(chosen)} endpoints compared, {total}, "
          f"{spare} of {len(signoff_cells)} hold cells would leave over {margin} ns in {arguments.signoff} without their chains "
          f"(table in {arguments.output})")


if __name__ == "__main__":
    main()
