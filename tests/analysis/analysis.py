import argparse
import csv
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


# SRAM ACCESS ENERGY
# March C- reads and writes equally often, one access a cycle on one port,
# so an access costs the mean of a read and a write on the BIST ports.

def groups(text, keyword):
    for match in re.finditer(keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def access_energy(path):
    text = Path(path).read_text()
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not units or not volts:
        raise Unreadable(f"{path}: energy is not in pJ (capacitance in pF and voltage in V expected)")
    cell = next(groups(text, "cell"), None)
    if cell is None:
        raise Unreadable(f"{path}: no cell")
    energies = []
    for pin, body in groups(cell[1], "pin"):
        if not pin.endswith("BIST_CLK"):
            continue
        port = pin[: -len("CLK")]
        wanted = {
            "write": {f"{port}MEN", f"{port}WEN", f"!{port}REN"},
            "read": {f"{port}MEN", f"!{port}WEN", f"{port}REN"},
        }
        found = {}
        for _, power in groups(body, "internal_power"):
            when = re.search(r'when\s*:\s*"([^"]*)"', power)
            rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)', power)
            if not when or not rise:
                continue
            terms = {term.replace(" ", "") for term in when.group(1).split("&")}
            for access, condition in wanted.items():
                if terms == condition:
                    found[access] = float(rise.group(1))
        if set(found) != set(wanted):
            raise Unreadable(f"{path}: {pin} lacks the read or write energy")
        energies.append((found["read"] + found["write"]) / 2)
    if not energies:
        raise Unreadable(f"{path}: no BIST clock pin")
    return cell[0], statistics.mean(energies)


def sram_energy(arguments):
    lines = ["macro\tenergy_pj"]
    for library in arguments.libraries:
        cell, energy = access_energy(library)
        lines.append(f"{cell}\t{energy:.4f}")
        print(f"{cell}: {energy:.2f} pJ an access, from {library}")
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

def sinks(path):
    rows = list(csv.DictReader(Path(path).open(), delimiter="\t"))
    if not rows or set(rows[0]) != {"pin", "kind", "arrival_ns"}:
        raise Unreadable(f"{path}: no table of clock sinks")
    for row in rows:
        try:
            row["arrival_ns"] = float(row["arrival_ns"])
        except ValueError:
            raise Unreadable(f"{path}: unreadable arrival for {row['pin']}")
    return rows


def spread(values):
    return max(values) - min(values)


def clock_tree(arguments):
    failed = []
    summary = []
    for corner, path in (pair.split("=", 1) for pair in arguments.corners):
        rows = sinks(path)
        registers = [row for row in rows if row["kind"] in ("flop", "macro")]
        pins = {row["pin"].rsplit("/", 1)[0]: row["arrival_ns"] for row in rows if row["kind"] == "lane_pin"}
        if not registers or len(pins) != arguments.lanes:
            raise Unreadable(f"{path}: {len(registers)} sinks and {len(pins)} lane pins")
        arrivals = [row["arrival_ns"] for row in registers]
        latest = max(registers, key=lambda row: row["arrival_ns"])
        earliest = min(registers, key=lambda row: row["arrival_ns"])
        skew = latest["arrival_ns"] - earliest["arrival_ns"]
        macros = sum(row["kind"] == "macro" for row in registers)
        print(f"{corner}: {len(registers)} sinks ({macros} SRAM clock pins) from {path}")
        print(f"  insertion {earliest['arrival_ns']:.3f} to {latest['arrival_ns']:.3f} ns, "
              f"skew {skew:.3f} ns (limits {arguments.insertion} and {arguments.skew} ns)")
        print(f"  latest {latest['pin']}, earliest {earliest['pin']}")
        if latest["arrival_ns"] > arguments.insertion:
            failed.append(f"{corner}: insertion {latest['arrival_ns']:.3f} ns at {latest['pin']}, "
                          f"over {arguments.insertion} ns")
        if skew > arguments.skew:
            failed.append(f"{corner}: skew {skew:.3f} ns between {earliest['pin']} and {latest['pin']}, "
                          f"over {arguments.skew} ns")
        summary.append(f"{corner} insertion {latest['arrival_ns']:.3f} ns, skew {skew:.3f} ns")

        # Budget figures of the plan, reported only
        for lane, pin in sorted(pins.items()):
            inside = [row["arrival_ns"] - pin for row in registers if row["pin"].startswith(lane + "/")]
            if not inside:
                raise Unreadable(f"{path}: no sink inside {lane}")
            print(f"  {lane}: pin {pin:.3f} ns, inside mean {statistics.mean(inside):.3f} ns, "
                  f"spread {spread(inside):.3f} ns over {len(inside)} sinks")
        print(f"  lane pins: mean {statistics.mean(pins.values()):.3f} ns, matched within "
              f"{spread(list(pins.values())):.3f} ns")
        own = [row["arrival_ns"] for row in registers if not any(row["pin"].startswith(lane + "/") for lane in pins)]
        if own:
            print(f"  top sinks: {len(own)}, mean {statistics.mean(own):.3f} ns, "
                  f"from {min(own):.3f} to {max(own):.3f} ns, spread {spread(own):.3f} ns")
    for line in failed:
        print(f"FAIL {line}")
    print(f"CLOCK-TREE {'FAIL' if failed else 'PASS'}, {'; '.join(summary)}")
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


def ir_workloads(arguments):
    bounds = drop_limits(arguments.limits)
    results = {}
    for path in arguments.sessions:
        values = figures(path)
        level, workload = values.get("level"), values.get("workload")
        if level not in bounds:
            raise Unreadable(f"{path}: no limit for level {level}")
        if number(values, "unpowered_instances", path) > 0:
            raise Unreadable(f"{path}: {values['unpowered_instances']} instances have no power")
        supply = number(values, "supply_v", path)
        stem = path[: -len(".txt")]
        drops = {net: worst_drop(f"{stem}.{net}.csv", supply if net == arguments.power_net else 0.0)
                 for net in (arguments.power_net, arguments.ground_net)}
        results.setdefault(level, {})[workload] = (values, drops, supply, path)

    failed = []
    summary = []
    for level, workloads in results.items():
        if set(workloads) != set(arguments.workloads.split(",")):
            raise Unreadable(f"{level}: workloads {sorted(workloads)}, not {arguments.workloads}")
        heaviest = max(workloads, key=lambda name: float(workloads[name][0]["power_w"]))
        print(f"{level} (limit {bounds[level]:g}% a rail):")
        for workload, (values, drops, supply, path) in workloads.items():
            scale = float(values["scale"])
            power = 1000 * float(values["power_w"])
            parts = f"SRAMs {1000 * float(values['macro_power_w']):.1f} mW"
            if float(values["lane_power_w"]) > 0:
                parts += f", lanes {1000 * float(values['lane_power_w']):.1f} mW"
            rails = ", ".join(f"{net} {1000 * drop:.2f} mV ({100 * drop / supply:.3f}%)" for net, drop in drops.items())
            mark = " heaviest" if workload == heaviest else ""
            print(f"  {workload:9} {power:7.2f} mW ({parts}) at {values['period_ns']} ns;{mark}")
            print(f"            at {scale:g} times: {rails}; from {path}")
            for net, drop in drops.items():
                if 100 * drop / supply > bounds[level]:
                    failed.append(f"{level} {workload}: {net} drops {100 * drop / supply:.3f}% at {scale:g} times "
                                  f"the workload, over {bounds[level]:g}%")
        values, drops, supply, path = workloads[heaviest]
        worst = max(drops.values())
        summary.append(f"{level} {heaviest} {1000 * float(values['power_w']):.1f} mW, "
                       f"{100 * worst / supply:.3f}% (limit {bounds[level]:g}%)")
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
    command.add_argument("corners", nargs="+", help="CORNER=SINKS.tsv")
    command.set_defaults(run=clock_tree)

    command = commands.add_parser("hold-share")
    command.add_argument("--limit", action="append", required=True, help="LEVEL=PERCENT")
    command.add_argument("levels", nargs="+")
    command.set_defaults(run=hold_share)

    command = commands.add_parser("scan-share")
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("levels", nargs="+")
    command.set_defaults(run=scan_share)

    command = commands.add_parser("ir-workloads")
    command.add_argument("--limits", action="append", required=True, help="LEVEL=LIMITS.toml")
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
