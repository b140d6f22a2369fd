import argparse
import csv
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def figures(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: not a name and a value: {line!r}")
        values[words[0]] = words[1]
    return values


def number(values, key, path):
    if key not in values:
        raise Unreadable(f"{path}: no {key}")
    try:
        return float(values[key])
    except ValueError:
        raise Unreadable(f"{path}: {key} is not a number: {values[key]!r}")


def limits(pairs):
    found = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        found[name] = float(value)
    return found


# SOURCES

def sources(arguments):
    config = tomllib.loads(Path(arguments.config).read_text())
    points = config.get("power", {}).get("sources", {})
    if not points:
        raise Unreadable(f"{arguments.config}: no [power.sources]")
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for net, places in points.items():
        volts = 0.0 if net in arguments.ground else arguments.volts
        lines = [f"{x}, {y}, {arguments.size}, {volts}" for layer, x, y in places]
        (output / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        layers = ", ".join(sorted({layer for layer, x, y in places}))
        print(f"{net}: {len(lines)} sources at {volts} V on {layers}")


# SRAM CLOCK ENERGY
# The internal power of an SRAM clock pin depends on the state of its port's
# MEN, WEN and REN at the edge, so each clock pin gets one energy for each of
# the eight states, rise and fall together.

def groups(text, keyword):
    for match in re.finditer(keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def scalar_power(group, kind):
    match = re.search(kind + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)', group)
    return float(match.group(1)) if match else None


def clock_energies(path):
    text = Path(path).read_text()
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not units or not volts:
        raise Unreadable(f"{path}: energy is not in pJ (capacitance in pF and voltage in V expected)")
    cell = next(groups(text, "cell"), None)
    if cell is None:
        raise Unreadable(f"{path}: no cell")
    pins = {}
    for pin, body in groups(cell[1], "pin"):
        if not pin.endswith("CLK"):
            continue
        port = pin[: -len("CLK")]
        enables = [f"{port}MEN", f"{port}WEN", f"{port}REN"]
        found = {}
        for _, power in groups(body, "internal_power"):
            when = re.search(r'when\s*:\s*"([^"]*)"', power)
            rise = scalar_power(power, "rise_power")
            fall = scalar_power(power, "fall_power")
            if not when or rise is None or fall is None:
                raise Unreadable(f"{path}: {pin} has internal power without a state or a scalar energy")
            terms = {term.replace(" ", "") for term in when.group(1).split("&")}
            state = "".join("1" if enable in terms else "0" for enable in enables)
            if terms != {enable if bit == "1" else f"!{enable}" for enable, bit in zip(enables, state)}:
                raise Unreadable(f"{path}: {pin} has energy for a state other than {', '.join(enables)}: {when.group(1)}")
            found[state] = rise + fall
        if len(found) != 8:
            raise Unreadable(f"{path}: {pin} has energies for {len(found)} of the 8 states of {', '.join(enables)}")
        pins[pin] = found
    if not pins:
        raise Unreadable(f"{path}: no clock pin")
    return cell[0], pins


def sram_energy(arguments):
    lines = ["macro\tpin\tstate\tenergy_pj"]
    for library in arguments.libraries:
        cell, pins = clock_energies(library)
        for pin, states in pins.items():
            lines += [f"{cell}\t{pin}\t{state}\t{energy:.4f}" for state, energy in sorted(states.items())]
            print(f"{cell} {pin}: {states['101']:.2f} pJ a read, {states['110']:.2f} pJ a write, from {library}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")


# FLAT TIMING

def flat_timing(arguments):
    failed = []
    rows = []
    expected = {(mode, corner) for mode in arguments.modes.split(",") for corner in arguments.corners.split(",")}
    for path in arguments.sessions:
        values = figures(path)
        mode, corner = values.get("mode"), values.get("corner")
        expected.discard((mode, corner))
        setup = number(values, "setup", path)
        hold = number(values, "hold", path)
        if number(values, "lanes", path) != arguments.lanes:
            failed.append(f"{mode} {corner}: {values['lanes']} lanes linked, not {arguments.lanes} ({path})")
        if number(values, "unannotated", path) > 0:
            failed.append(f"{mode} {corner}: {values['unannotated']} drivers without parasitics ({path})")
        if number(values, "endpoints", path) == 0:
            failed.append(f"{mode} {corner}: no endpoint timed ({path})")
        if setup < 0:
            failed.append(f"{mode} {corner}: setup slack {setup:.3f} ns, total {values['setup_tns']} ns ({path})")
        if hold < 0:
            failed.append(f"{mode} {corner}: hold slack {hold:.3f} ns, total {values['hold_tns']} ns ({path})")
        rows.append((mode, corner, setup, hold, path))
    for mode, corner in sorted(expected):
        failed.append(f"{mode} {corner}: no session")
    print(f"{'mode':8} {'corner':6} {'setup':>8} {'hold':>8}  source")
    for mode, corner, setup, hold, path in rows:
        print(f"{mode:8} {corner:6} {setup:8.3f} {hold:8.3f}  {path}")
    for line in failed:
        print(f"FAIL {line}")
    if not rows:
        raise Unreadable("no session given")
    setup = min(rows, key=lambda row: row[2])
    hold = min(rows, key=lambda row: row[3])
    summary = (f"worst setup {setup[2]:.3f} ns ({setup[0]} {setup[1]}), "
               f"worst hold {hold[3]:.3f} ns ({hold[0]} {hold[1]}), {len(rows)} sessions")
    print(f"FLAT-TIMING {'FAIL' if failed else 'PASS'}, {summary}")
    return not failed


# CLOCK TREE

SINK_KINDS = {"flop", "latch", "macro", "lane_pin"}


def sinks(path):
    rows = list(csv.DictReader(Path(path).open(), delimiter="\t"))
    if not rows or set(rows[0]) != {"pin", "kind", "edge", "arrival_ns"}:
        raise Unreadable(f"{path}: no table of clock sinks")
    for row in rows:
        if row["kind"] not in SINK_KINDS or row["edge"] not in ("rise", "fall"):
            raise Unreadable(f"{path}: unknown kind or edge for {row['pin']}")
        try:
            row["arrival_ns"] = float(row["arrival_ns"])
        except ValueError:
            raise Unreadable(f"{path}: unreadable arrival for {row['pin']}")
        if not math.isfinite(row["arrival_ns"]):
            raise Unreadable(f"{path}: no arrival for {row['pin']}")
    return rows


def spread(values):
    return max(values) - min(values)


# The timer prints one block a clock, each term signed as it is added.
SKEW_REPORT = [
    ("clock", r"Clock (\S+)"),
    ("source", r"(-?\d+\.\d+) source latency (\S+) ([\^v])"),
    ("target", r"(-?\d+\.\d+) target latency (\S+) ([\^v])"),
    ("uncertainty", r"(-?\d+\.\d+) clock uncertainty"),
    ("crpr", r"(-?\d+\.\d+) CRPR"),
    ("rule", r"-+"),
    ("total", r"(-?\d+\.\d+) setup skew"),
]


def timer_skew(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if len(lines) != len(SKEW_REPORT):
        raise Unreadable(f"{path}: not the setup skew of one clock ({len(lines)} lines)")
    found = {}
    for (key, pattern), line in zip(SKEW_REPORT, lines):
        match = re.fullmatch(pattern, line)
        if not match:
            raise Unreadable(f"{path}: unparsed line {line!r}")
        found[key] = match.groups()
    source, target = float(found["source"][0]), float(found["target"][0])
    uncertainty, crpr = float(found["uncertainty"][0]), float(found["crpr"][0])
    if abs(source + target + uncertainty + crpr - float(found["total"][0])) > 0.0003:
        raise Unreadable(f"{path}: the terms do not add up to the setup skew")
    return {
        "clock": found["clock"][0],
        "skew": source + target + crpr,
        "launch": f"{found['source'][1]} {found['source'][2]}",
        "capture": f"{found['target'][1]} {found['target'][2]}",
        "late": source,
        "early": -target,
        "crpr": -crpr,
        "uncertainty": uncertainty,
    }


def clock_session(path, arguments, failed):
    values = figures(path)
    mode, corner = values.get("mode"), values.get("corner")
    stem = Path(path).with_suffix("")
    table = sinks(stem.with_suffix(".sinks"))
    skew = timer_skew(stem.with_suffix(".skew"))
    pins = {row["pin"].rsplit("/", 1)[0]: row["arrival_ns"] for row in table if row["kind"] == "lane_pin"}
    registers = [row for row in table if row["kind"] != "lane_pin"]
    if not registers or len(pins) != arguments.lanes:
        raise Unreadable(f"{stem}.sinks: {len(registers)} sinks and {len(pins)} lane pins")
    inside = {lane: [row for row in registers if row["pin"].startswith(lane + "/")] for lane in pins}
    if not all(inside.values()):
        raise Unreadable(f"{stem}.sinks: a lane without sinks")
    levels = {
        "top": [row for row in registers if not any(row["pin"].startswith(lane + "/") for lane in pins)],
        "lanes": [row for rows in inside.values() for row in rows],
        "flat": registers,
    }
    name = f"{mode} {corner}"
    counts = {kind: sum(row["kind"] == kind for row in registers) for kind in ("flop", "latch", "macro")}
    print(f"{name}: {len(registers)} sinks ({counts['flop']} flops, {counts['latch']} latches, "
          f"{counts['macro']} SRAM clock pins) on {skew['clock']}, from {stem}")

    latest = max(registers, key=lambda row: row["arrival_ns"])
    print(f"  insertion {latest['arrival_ns']:.3f} ns at {latest['pin']}")
    if latest["arrival_ns"] > arguments.insertion:
        failed.append(f"{name}: insertion {latest['arrival_ns']:.3f} ns at {latest['pin']}, over {arguments.insertion} ns")

    spreads = {}
    for level, rows in levels.items():
        if not rows:
            raise Unreadable(f"{stem}.sinks: no {level} sinks")
        early = min(rows, key=lambda row: row["arrival_ns"])
        late = max(rows, key=lambda row: row["arrival_ns"])
        spreads[level] = late["arrival_ns"] - early["arrival_ns"]
        line = (f"{level} spread {spreads[level]:.3f} ns over {len(rows)} sinks, from {early['pin']} ({early['edge']}) "
                f"at {early['arrival_ns']:.3f} to {late['pin']} ({late['edge']}) at {late['arrival_ns']:.3f} ns")
        print(f"  {line}")
        if spreads[level] > arguments.skew:
            failed.append(f"{name}: {line}, over {arguments.skew} ns")

    line = (f"timer skew {skew['skew']:.3f} ns, launch {skew['launch']} late at {skew['late']:.3f}, "
            f"capture {skew['capture']} early at {skew['early']:.3f}, CRPR {skew['crpr']:.3f} ns")
    print(f"  {line} (uncertainty of {skew['uncertainty']:.3f} ns left out)")
    if abs(skew["skew"]) > arguments.skew:
        failed.append(f"{name}: {line}, over {arguments.skew} ns")

    # Budget figures of the plan, over flops and SRAMs, reported only
    for lane, pin in sorted(pins.items()):
        times = [row["arrival_ns"] - pin for row in inside[lane] if row["kind"] != "latch"]
        print(f"  {lane}: pin {pin:.3f} ns, inside mean {statistics.mean(times):.3f} ns, "
              f"spread {spread(times):.3f} ns over {len(times)} flops and SRAMs")
    print(f"  lane pins: mean {statistics.mean(pins.values()):.3f} ns, matched within "
          f"{spread(list(pins.values())):.3f} ns")
    own = [row["arrival_ns"] for row in levels["top"] if row["kind"] != "latch"]
    print(f"  top flops and SRAMs: {len(own)}, mean {statistics.mean(own):.3f} ns, "
          f"from {min(own):.3f} to {max(own):.3f} ns")
    return {"mode": mode, "corner": corner, "insertion": latest["arrival_ns"], "spreads": spreads, "skew": skew["skew"]}


def clock_tree(arguments):
    failed = []
    rows = []
    expected = {(mode, corner) for mode in arguments.modes.split(",") for corner in arguments.corners.split(",")}
    for path in arguments.sessions:
        row = clock_session(path, arguments, failed)
        expected.discard((row["mode"], row["corner"]))
        rows.append(row)
    for mode, corner in sorted(expected):
        failed.append(f"{mode} {corner}: no session")
    print()
    print(f"{'mode':8} {'corner':6} {'insertion':>9} {'top':>6} {'lanes':>6} {'flat':>6} {'timer':>6}")
    for row in rows:
        spreads = row["spreads"]
        print(f"{row['mode']:8} {row['corner']:6} {row['insertion']:9.3f} {spreads['top']:6.3f} "
              f"{spreads['lanes']:6.3f} {spreads['flat']:6.3f} {row['skew']:6.3f}")
    for line in failed:
        print(f"FAIL {line}")
    insertion = max(rows, key=lambda row: row["insertion"])
    level, widest = max(((level, row) for row in rows for level in row["spreads"]),
                        key=lambda pair: pair[1]["spreads"][pair[0]])
    skew = max(rows, key=lambda row: abs(row["skew"]))
    summary = (f"insertion {insertion['insertion']:.3f} ns ({insertion['mode']} {insertion['corner']}), "
               f"spread {widest['spreads'][level]:.3f} ns ({level}, {widest['mode']} {widest['corner']}), "
               f"timer skew {skew['skew']:.3f} ns ({skew['mode']} {skew['corner']}), {len(rows)} sessions")
    print(f"CLOCK-TREE {'FAIL' if failed else 'PASS'}, {summary}")
    return not failed


# HOLD CELLS AND SCAN WIRING

def hold_share(arguments):
    bounds = limits(arguments.limit)
    failed = []
    summary = []
    for path in arguments.levels:
        values = figures(path)
        level = values.get("level")
        if level not in bounds:
            raise Unreadable(f"{path}: no limit for level {level}")
        cells = number(values, "cell_area_um2", path)
        hold = number(values, "hold_area_um2", path)
        if cells <= 0:
            raise Unreadable(f"{path}: no cell area")
        share = 100 * hold / cells
        print(f"{level}: {int(number(values, 'hold_cells', path))} hold cells, {hold:.0f} of {cells:.0f} um2, "
              f"{share:.2f}% (limit {bounds[level]:g}%), from {values['source']}")
        if share > bounds[level]:
            failed.append(f"{level}: hold cells {share:.2f}% of cell area, over {bounds[level]:g}%")
        summary.append(f"{level} {share:.2f}% (limit {bounds[level]:g}%)")
    for line in failed:
        print(f"FAIL {line}")
    print(f"HOLD-SHARE {'FAIL' if failed else 'PASS'}, {', '.join(summary)}")
    return not failed


def scan_share(arguments):
    failed = []
    summary = []
    for path in arguments.levels:
        values = figures(path)
        level = values.get("level")
        total = number(values, "signal_wire_um", path)
        nets = number(values, "scan_net_wire_um", path)
        branches = number(values, "scan_branch_wire_um", path)
        if total <= 0:
            raise Unreadable(f"{path}: no routed wire")
        if number(values, "loose_pins", path) > 0:
            print(f"{level}: {values['loose_pins']} pins touch no point of their net's wire and were taken at the nearest")
        share = 100 * (nets + branches) / total
        print(f"{level}: scan nets {nets / 1000:.1f} mm ({values['scan_nets']} nets), branches of mixed nets "
              f"{branches / 1000:.1f} mm ({values['mixed_nets']} nets), of {total / 1000:.1f} mm routed, "
              f"{share:.2f}% (limit {arguments.limit:g}%), from {values['source']}")
        if share > arguments.limit:
            failed.append(f"{level}: scan wiring {share:.2f}% of routed wire, over {arguments.limit:g}%")
        summary.append(f"{level} {share:.2f}% ({(nets + branches) / 1000:.1f} of {total / 1000:.0f} mm)")
    for line in failed:
        print(f"FAIL {line}")
    print(f"SCAN-SHARE {'FAIL' if failed else 'PASS'}, {', '.join(summary)} (limit {arguments.limit:g}%)")
    return not failed


# IR DROP BY WORKLOAD

def worst_drop(path, supply):
    rows = list(csv.DictReader(Path(path).open()))
    if not rows or "Voltage" not in rows[0]:
        raise Unreadable(f"{path}: no voltages")
    volts = [float(row["Voltage"]) for row in rows]
    return supply - min(volts) if supply > 0 else max(volts)


def drop_limits(pairs):
    found = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        config = tomllib.loads(Path(path).read_text())
        if "ir_drop_pct" not in config.get("limits", {}):
            raise Unreadable(f"{path}: no ir_drop_pct under [limits]")
        found[level] = float(config["limits"]["ir_drop_pct"])
    return found


# RECORDED ACTIVITY
# A bench writes the bounds of its window in ns and the SRAM clock edges it
# counted. The summary gives the IR session the window in the dump's time
# steps, and counts the bits of the dumped scope that are still unknown at its
# end, since the timer reads an unknown net as still.

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def bench_window(path, scope):
    bounds = {}
    srams = []
    prefix = scope.replace("/", ".") + "."
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("begin_ns", "end_ns"):
            bounds[words[0]] = float(words[1])
        elif len(words) == 12 and words[0] == "sram" and words[1].startswith(prefix) and all(
                word.isdigit() for word in words[3:]):
            instance = words[1][len(prefix):].rpartition(".")[0]
            srams.append(" ".join(["sram", instance] + words[2:]))
        else:
            raise Unreadable(f"{path}:{number}: unreadable line: {line!r}")
    if set(bounds) != {"begin_ns", "end_ns"} or bounds["end_ns"] <= bounds["begin_ns"]:
        raise Unreadable(f"{path}: no window")
    if not srams:
        raise Unreadable(f"{path}: no SRAM clock edges")
    return bounds, srams


def unknown_bits(value, width):
    unknown = sum(character in "xXzZ" for character in value)
    if value[0] in "xXzZ":
        unknown += width - len(value)
    return unknown


def activity(arguments):
    bounds, srams = bench_window(arguments.window, arguments.scope)
    text = Path(arguments.vcd).read_text()
    header, _, changes = text.partition("$enddefinitions")
    timescale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not changes or not timescale:
        raise Unreadable(f"{arguments.vcd}: no header with a timescale")
    step = int(timescale.group(1)) * TIME_UNITS[timescale.group(2)]
    begin = round(bounds["begin_ns"] * 1e-9 / step)
    end = round(bounds["end_ns"] * 1e-9 / step)

    # Variables of the scope itself
    wanted = arguments.scope.split("/")
    path = []
    widths = {}
    tokens = iter(header.split())
    for token in tokens:
        if token not in ("$scope", "$upscope", "$var"):
            continue
        words = []
        for word in tokens:
            if word == "$end":
                break
            words.append(word)
        if token == "$scope":
            path.append(words[1])
        elif token == "$upscope":
            path.pop()
        elif path == wanted:
            widths[words[2]] = int(words[1])
    if not widths:
        raise Unreadable(f"{arguments.vcd}: no variable under {arguments.scope}")

    values = {}
    first = None
    for line in changes.splitlines():
        if line.startswith("#"):
            time = int(line[1:])
            first = time if first is None else first
            if time > end:
                break
        elif line[:1] in ("b", "B", "r", "R"):
            value, identifier = line[1:].split()
            if identifier in widths:
                values[identifier] = value
        elif line[:1] in ("0", "1", "x", "X", "z", "Z") and line[1:] in widths:
            values[line[1:]] = line[0]
    if first is None or first > begin:
        raise Unreadable(f"{arguments.vcd}: the dump starts after the window")
    missing = [identifier for identifier in widths if identifier not in values]
    if missing:
        raise Unreadable(f"{arguments.vcd}: {len(missing)} variables of {arguments.scope} never dumped")
    nets = sum(widths.values())
    unknown = sum(unknown_bits(value, widths[identifier]) for identifier, value in values.items())

    lines = [f"vcd {arguments.vcd}", f"scope {arguments.scope}", f"begin {begin}", f"end {end}",
             f"window_ns {bounds['end_ns'] - bounds['begin_ns']:.3f}", f"nets {nets}", f"unknown_nets {unknown}"]
    Path(arguments.output).write_text("\n".join(lines + srams) + "\n")
    print(f"{arguments.scope}: {bounds['end_ns'] - bounds['begin_ns']:.1f} ns recorded from "
          f"{bounds['begin_ns']:.1f} ns, {nets} bits, {unknown} unknown at the end, {len(srams)} SRAM clock pins")


def ir_workloads(arguments):
    bounds = drop_limits(arguments.limits)
    rails = (arguments.power_net, arguments.ground_net)
    results = {}
    for path in arguments.sessions:
        values = figures(path)
        level, workload = values.get("level"), values.get("workload")
        if level not in bounds:
            raise Unreadable(f"{path}: no limit for level {level}")
        if number(values, "unpowered_instances", path) > 0:
            raise Unreadable(f"{path}: {values['unpowered_instances']} instances have no power")
        if "activity" not in values:
            raise Unreadable(f"{path}: no source of activity")
        supply = number(values, "supply_v", path)
        stem = path[: -len(".txt")]
        drops = {net: 100 * worst_drop(f"{stem}.{net}.csv", supply if net == arguments.power_net else 0.0) / supply
                 for net in rails}
        results.setdefault(level, {})[workload] = (values, drops, path)

    failed = []
    summary = []
    for level, workloads in results.items():
        if set(workloads) != set(arguments.workloads.split(",")):
            raise Unreadable(f"{level}: workloads {sorted(workloads)}, not {arguments.workloads}")
        heaviest = max(workloads, key=lambda name: float(workloads[name][0]["power_w"]))
        print(f"{level} (limit {bounds[level]:g}% a rail):")
        for workload, (values, drops, path) in workloads.items():
            scale = float(values["scale"])
            power = 1000 * float(values["power_w"])
            parts = f"SRAMs {1000 * float(values['macro_power_w']):.1f} mW"
            if float(values["lane_power_w"]) > 0:
                parts += f", lanes {1000 * float(values['lane_power_w']):.1f} mW"
            mark = " heaviest" if workload == heaviest else ""
            print(f"  {workload:9} {power:7.2f} mW ({parts}) at {values['period_ns']} ns;{mark}")
            print(f"            at {scale:g} times: "
                  + ", ".join(f"{net} {drops[net] * float(values['supply_v']) * 10:.2f} mV ({drops[net]:.3f}%)"
                              for net in rails) + f"; from {path}")
            if "window_ns" in values:
                nets = number(values, "nets", path)
                unknown = 100 * number(values, "unknown_nets", path) / nets
                print(f"            activity of {number(values, 'window_ns', path) / 1000:.2f} us from "
                      f"{values['activity']}, {values['annotated_pins']} pins, "
                      f"{unknown:.1f}% of {nets:.0f} nets unknown at its end")
                if number(values, "unannotated_pins", path) > 0:
                    failed.append(f"{level} {workload}: {values['unannotated_pins']} pins without recorded activity")
                if unknown > arguments.unknown_limit:
                    failed.append(f"{level} {workload}: {unknown:.1f}% of the recorded nets unknown, "
                                  f"over {arguments.unknown_limit:g}%")
            else:
                print(f"            power from {values['activity']}")
            for net in rails:
                if drops[net] > bounds[level]:
                    failed.append(f"{level} {workload}: {net} drops {drops[net]:.3f}% at {scale:g} times "
                                  f"the workload, over {bounds[level]:g}%")
        values, drops, path = workloads[heaviest]
        summary.append(f"{level} {heaviest} {1000 * float(values['power_w']):.1f} mW, "
                       f"{max(drops.values()):.3f}% (limit {bounds[level]:g}%)")

    # The top's drop treats each lane as one current at its supply pins, so
    # the drop inside a lane adds to it.
    print(f"levels added (limit {arguments.sum_limit:g}% a rail):")
    sums = {}
    for workload in arguments.workloads.split(","):
        for net in rails:
            sums[(workload, net)] = sum(workloads[workload][1][net] for workloads in results.values())
        print(f"  {workload:9} " + ", ".join(
            f"{net} " + " + ".join(f"{workloads[workload][1][net]:.3f}" for workloads in results.values())
            + f" = {sums[(workload, net)]:.3f}%" for net in rails))
    for (workload, net), total in sums.items():
        if total > arguments.sum_limit:
            failed.append(f"levels added, {workload}: {net} drops {total:.3f}%, over {arguments.sum_limit:g}%")
    workload, net = max(sums, key=sums.get)
    summary.append(f"added {workload} {net} {sums[(workload, net)]:.3f}% (limit {arguments.sum_limit:g}%)")

    for line in failed:
        print(f"FAIL {line}")
    print(f"IR-WORKLOADS {'FAIL' if failed else 'PASS'}, {'; '.join(summary)}")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources")
    command.add_argument("--config", required=True)
    command.add_argument("--volts", type=float, required=True)
    command.add_argument("--size", type=float, required=True)
    command.add_argument("--ground", action="append", default=[])
    command.add_argument("--output", required=True)
    command.set_defaults(run=sources)

    command = commands.add_parser("sram-energy")
    command.add_argument("--output", required=True)
    command.add_argument("libraries", nargs="+")
    command.set_defaults(run=sram_energy)

    command = commands.add_parser("flat-timing")
    command.add_argument("--modes", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("--lanes", type=int, required=True)
    command.add_argument("sessions", nargs="+")
    command.set_defaults(run=flat_timing)

    command = commands.add_parser("clock-tree")
    command.add_argument("--insertion", type=float, required=True)
    command.add_argument("--skew", type=float, required=True)
    command.add_argument("--lanes", type=int, required=True)
    command.add_argument("--modes", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("sessions", nargs="+")
    command.set_defaults(run=clock_tree)

    command = commands.add_parser("hold-share")
    command.add_argument("--limit", action="append", required=True, help="LEVEL=PERCENT")
    command.add_argument("levels", nargs="+")
    command.set_defaults(run=hold_share)

    command = commands.add_parser("scan-share")
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("levels", nargs="+")
    command.set_defaults(run=scan_share)

    command = commands.add_parser("activity")
    command.add_argument("--vcd", required=True)
    command.add_argument("--window", required=True)
    command.add_argument("--scope", required=True, help="BENCH/INSTANCE")
    command.add_argument("--output", required=True)
    command.set_defaults(run=activity)

    command = commands.add_parser("ir-workloads")
    command.add_argument("--limits", action="append", required=True, help="LEVEL=LIMITS.toml")
    command.add_argument("--sum-limit", type=float, required=True)
    command.add_argument("--unknown-limit", type=float, required=True)
    command.add_argument("--workloads", required=True)
    command.add_argument("--power-net", required=True)
    command.add_argument("--ground-net", required=True)
    command.add_argument("sessions", nargs="+")
    command.set_defaults(run=ir_workloads)

    arguments = parser.parse_args()
    try:
        passed = arguments.run(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print(f"{arguments.command.upper()} FAIL, the check could not run: {error}")
        return 1
    return 0 if passed in (True, None) else 1


if __name__ == "__main__":
    sys.exit(main())
