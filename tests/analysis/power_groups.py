import argparse
import hashlib
import json
import math
import sys
from collections import defaultdict
from pathlib import Path

import added_cells as added

counts = added.counts
Unreadable = counts.Unreadable
table = counts.table
matches = counts.matches

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
FIGURES = {"internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw",
           "total": "power_mw"}
# The tables print three places in mW, so the sums must agree to the last of them.
TOLERANCE = 0.001

CLOCK = "clock network"
REGISTERS = "registers"
SRAMS = "SRAMs"
LOGIC = "logic"
ADDED = "added by the layout"
PHYSICAL = "fill and antenna cells"
BLOCKS = "lane blocks"
GROUPS = [CLOCK, REGISTERS, SRAMS, LOGIC, ADDED, PHYSICAL, BLOCKS]


class Power:
    def __init__(self):
        self.cells = 0
        self.watts = dict.fromkeys(PARTS, 0.0)

    def add(self, watts, cells=1):
        self.cells += cells
        for part in PARTS:
            self.watts[part] += watts[part]

    def mw(self, part):
        return 1e3 * self.watts[part]


# INSTANCE TABLE

def read_instances(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise Unreadable(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise Unreadable(f"{path}: no column {', '.join(missing)}")
    where = {name: header.index(name) for name in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}: line {number} has {len(fields)} fields, the header {len(header)}")
        instance = fields[where["instance"]]
        if instance in rows:
            raise Unreadable(f"{path}: {instance} is listed twice")
        try:
            watts = {part: float(fields[where[part + "_w"]]) for part in PARTS}
        except ValueError:
            raise Unreadable(f"{path}: line {number} holds a power that is no number")
        if not all(math.isfinite(value) for value in watts.values()):
            raise Unreadable(f"{path}: line {number} holds a power that is not finite")
        rows[instance] = (fields[where["cell"]], watts)
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_report(path):
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES.values() if name not in figures]
    if missing:
        raise Unreadable(f"{path}: no figure {', '.join(missing)}")
    return report


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# CLASSES
# Synthesized cells go by master, except that a cell on a clock net, or one
# whose every load is a clock tree buffer, belongs to the clock network. The
# cells that the layout added keep the classes of the added-cells report.

def clock_feeders(layout, buffers, candidates):
    found = set()
    for cell in candidates:
        loads = layout.loads.get(layout.output_net.get(cell), [])
        if loads and all(load in buffers for load, pin in loads):
            found.add(cell)
    return found


def classify(layout, library, synthesized, arguments):
    added_classes = added.classify(layout, library, synthesized, arguments, counts.added_groups(arguments.added))
    buffers = {cell for cell, group in added_classes.items() if group == added.CLOCK}
    candidates = {cell for cell, master in layout.masters.items() if cell in synthesized
                  and counts.kind_of(master, library) == "cell" and not matches(master, arguments.register_cell)
                  and not matches(master, arguments.clock_gate_cell)}
    feeders = clock_feeders(layout, buffers, candidates)
    groups = {}
    parts = {}
    for cell, master in layout.masters.items():
        kind = counts.kind_of(master, library)
        if kind == "physical":
            groups[cell], parts[cell] = PHYSICAL, master
        elif kind == "block" and master in arguments.block_names:
            groups[cell], parts[cell] = BLOCKS, master
        elif kind == "block" and matches(master, arguments.sram_cell):
            groups[cell], parts[cell] = SRAMS, master
        elif kind == "block":
            raise Unreadable(f"{layout.path}: the block {cell} ({master}) is neither an SRAM nor a lane")
        elif kind != "cell":
            raise Unreadable(f"{layout.path}: {cell} has the LEF class {kind} ({master})")
        elif cell in added_classes:
            group = added_classes[cell]
            if group == added.CLOCK:
                part = next(name for name, patterns in added.CLOCK_PARTS + [("other tree buffers", ["*"])]
                            if matches(cell, patterns))
                groups[cell], parts[cell] = CLOCK, part
            elif group == added.LOCKUP:
                groups[cell], parts[cell] = REGISTERS, group
            else:
                groups[cell], parts[cell] = ADDED, group
        elif cell not in synthesized:
            raise Unreadable(f"{layout.path}: {cell} ({master}) is neither synthesized nor added")
        elif matches(master, arguments.register_cell):
            groups[cell], parts[cell] = REGISTERS, "synthesized flops and latches"
        elif matches(master, arguments.clock_gate_cell):
            groups[cell], parts[cell] = CLOCK, "clock gates"
        elif layout.output_net.get(cell) in layout.clock_nets or cell in feeders:
            groups[cell], parts[cell] = CLOCK, "synthesized clock cells"
        else:
            groups[cell], parts[cell] = LOGIC, "synthesized tie cells" if master in arguments.tie_cell else LOGIC
    return groups, parts


# SUMS

def places(value, digits):
    # Rounding adds zero so that a tiny negative power prints without a sign.
    return f"{round(value, digits) + 0.0:.{digits}f}"


def mw_row(name, power, total=None):
    row = [name, f"{power.cells:,}", places(power.mw("internal"), 3), places(power.mw("switching"), 3),
           places(power.mw("leakage"), 5), places(power.mw("total"), 3)]
    if total is not None:
        row.append(f"{100.0 * power.watts['total'] / total:.1f}%" if total else "-")
    return row


HEADER = ["cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]


def block_watts(report):
    return {part: 1e-3 * report["figures"][FIGURES[part]] for part in PARTS}


def report(arguments):
    lefs = arguments.lef
    library = counts.read_lefs(lefs)
    shapes = added.read_shapes(lefs)
    layout = added.Layout(arguments.layout, shapes, library)
    synthesized = set(counts.read_verilog(arguments.synth, library, arguments.block_names).masters)
    rows = read_instances(arguments.instances)
    run = read_report(arguments.report)
    run_name = Path(arguments.report).resolve().parent.name

    # Table against layout
    absent = [name for name in rows if name not in layout.masters]
    if absent:
        raise Unreadable(f"{arguments.instances}: {len(absent)} instances are not in {arguments.layout}: "
                         + ", ".join(absent[:8]))
    unlisted = [name for name in layout.masters if name not in rows]
    if unlisted:
        raise Unreadable(f"{arguments.instances}: {len(unlisted)} instances of {arguments.layout} are not listed: "
                         + ", ".join(unlisted[:8]))
    changed = [name for name, (master, watts) in rows.items() if layout.masters[name] != master]
    if changed:
        raise Unreadable(f"{arguments.instances}: {len(changed)} instances have another master in the layout: "
                         + ", ".join(f"{name} ({rows[name][0]}, {layout.masters[name]})" for name in changed[:8]))

    groups, parts = classify(layout, library, synthesized, arguments)

    # Lane blocks
    # The run lists every lane with no power and counts it with the total of
    # the lane's own sign-off run. That run is the one whose report the run
    # read, found among the runs by its digest.
    read_digests = set(run.get("inputs", {}).values())
    blocks = {}
    block_paths = {}
    for name, folder in arguments.blocks.items():
        found = [path for path in sorted(Path(folder).glob("*/report.json"))
                 if digest(path) in read_digests and json.loads(path.read_text()).get("name") == name]
        if len(found) != 1:
            raise Unreadable(f"{arguments.report}: {len(found)} runs of {name} in {folder} are among the inputs "
                             "of the run, not one")
        block_paths[name] = found[0]
        blocks[name] = read_report(found[0])
    for cell, group in groups.items():
        if group == BLOCKS:
            master, watts = rows[cell]
            if any(watts.values()):
                raise Unreadable(f"{arguments.instances}: the lane block {cell} has power of its own")
            if master not in blocks:
                raise Unreadable(f"{arguments.report}: no run is given for the lane block {cell} ({master})")

    sums = defaultdict(Power)
    by_part = defaultdict(lambda: defaultdict(Power))
    cells_only = Power()
    for cell, (master, watts) in rows.items():
        group = groups[cell]
        if group == BLOCKS:
            watts = block_watts(blocks[master])
        else:
            cells_only.add(watts)
        sums[group].add(watts)
        by_part[group][parts[cell]].add(watts)
    whole = Power()
    for power in sums.values():
        whole.add(power.watts, power.cells)

    # Sums against the run
    figures = run["figures"]
    checks = [(part, cells_only.mw(part), figures[FIGURES[part]]) for part in ("internal", "switching", "leakage")]
    checks.append(("total", whole.mw("total"), figures["power_mw"]))
    failed = [f"{part} {ours:.4f} mW against the run's {theirs:.4f} mW" for part, ours, theirs in checks
              if abs(ours - theirs) > TOLERANCE]

    title = f"Rendering power by group: {arguments.level}"
    lines = [title, "=" * len(title), ""]
    lines += [f"Commit {arguments.commit}. Sign-off run {run_name}, {figures['power_mw']:.2f} mW in all.", ""]
    read_files = [arguments.instances, arguments.report, arguments.layout, arguments.synth] + \
        list(block_paths.values()) + list(arguments.block_workload.values())
    lines += ["Read: " + ", ".join(f"``{path}``" for path in read_files) + ".", ""]
    notes = run.get("checks", {}).get("power", {}).get("notes", [])
    if notes:
        lines += ["The run notes: " + "; ".join(notes) + ".", ""]

    # Shares are of the level's own cells, because the lanes count with
    # another workload.
    total = cells_only.watts["total"]
    summary = [mw_row(group, sums[group], total) for group in GROUPS if group in sums and group != BLOCKS]
    if BLOCKS in sums:
        summary.append(mw_row("the level's own cells", cells_only, total))
        summary.append(mw_row(BLOCKS, sums[BLOCKS]) + ["-"])
    summary.append(mw_row("total", whole) + ["-" if BLOCKS in sums else "100.0%"])
    lines += table(["group"] + HEADER + ["share"], summary)
    lines += ["", "Synthesized cells are sorted by master: flops and latches are registers, clock gates and cells",
              "that drive a clock net or feed only clock tree buffers belong to the clock network, and the rest",
              "is logic, synthesized tie cells included. The cells that the layout added take their class from",
              "the added-cells report, so its clock tree buffers go to the clock network and its scan lockup",
              "latches to the registers. Fill and antenna cells are the masters of LEF class CORE SPACER,",
              "ANTENNACELL, WELLTAP or ENDCAP.", ""]

    for group, heading in ((CLOCK, "Clock network"), (REGISTERS, "Registers"), (ADDED, "Cells added by the layout")):
        if group not in by_part:
            continue
        lines += [heading, "-" * len(heading), ""]
        part_rows = sorted(by_part[group].items(), key=lambda item: -item[1].watts["total"])
        lines += table(["part"] + HEADER + ["share"], [mw_row(part, power, total) for part, power in part_rows]
                       + [mw_row("all", sums[group], total)])
        lines += [""]

    if BLOCKS in sums:
        lines += ["Lane blocks", "-----------", ""]
        rows_out = []
        for name, source in blocks.items():
            count = sum(1 for cell in rows if groups[cell] == BLOCKS and rows[cell][0] == name)
            each = Power()
            each.add(block_watts(source))
            rows_out.append(mw_row(f"{name}, as the run counts it", each))
            if name in arguments.block_workload:
                each = Power()
                each.add(block_watts(read_report(arguments.block_workload[name])))
                rows_out.append(mw_row(f"{name}, in its rendering run", each))
                chip = cells_only.mw("total") + count * each.mw("total")
                items = source.get("checks", {}).get("power", {}).get("items", [])
                said = next((item.get("text") for item in items if item.get("name") == "total"), None)
                lines += [f"Each of the {count} lanes counts with the total of the lane's sign-off run "
                          f"{block_paths[name].parent.name}" + (f" ({said})" if said else "") + ", which need not "
                          "be the rendering workload. With every lane at its rendering power the level would draw "
                          f"{chip:.3f} mW.", ""]
        lines += table(["block"] + HEADER, rows_out)
        lines += [""]

    lines += ["Sums", "----", ""]
    rows_out = [[part, places(ours, 4), places(theirs, 4), places(ours - theirs, 4)] for part, ours, theirs in checks]
    lines += table(["figure", "groups (mW)", "run (mW)", "difference (mW)"], rows_out)
    lines += [""]
    if BLOCKS in sums:
        lines += ["The run's internal, switching and leakage figures cover the level's own instances, and its total",
                  "adds the lane blocks."]
    lines += [f"Every figure must agree within {TOLERANCE} mW.", ""]

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines))
    if failed:
        raise Unreadable("the groups do not sum to the run: " + "; ".join(failed))
    print("\n".join(table(["group"] + HEADER + ["share"], summary)))
    print(f"power-groups {arguments.level}: PASS, {len(rows):,} instances in {len(sums)} groups, "
          f"{whole.mw('total'):.3f} mW as the run's {figures['power_mw']:.3f} mW, written {arguments.output}")


def pairs(entries, option):
    found = {}
    for entry in entries:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise Unreadable(f"{option} {entry}: not NAME=PATH")
        found[name] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--added", action="append", required=True, help="GROUP=PATTERN,PATTERN")
    parser.add_argument("--tie-cell", action="append", required=True)
    parser.add_argument("--lockup-cell", action="append", required=True)
    parser.add_argument("--register-cell", action="append", required=True)
    parser.add_argument("--clock-gate-cell", action="append", required=True)
    parser.add_argument("--sram-cell", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="LANE=FOLDER of sign-off runs")
    parser.add_argument("--block-workload", action="append", default=[], help="LANE=REPORT of its rendering run")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        arguments.blocks = pairs(arguments.block, "--block")
        arguments.block_workload = pairs(arguments.block_workload, "--block-workload")
        arguments.block_names = list(arguments.blocks)
        report(arguments)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"power-groups {arguments.level}: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
