import sys

KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
REASON = ("functional ECO of release 1.5 on the routed lane of release 1.4: the registers that the fix "
          "removes and the dead cones of the changed logic go, the new and changed cones come with "
          "the new scan flops, their stitching and their clock, reset and scan-enable taps, and a "
          "clock leaf of its own where no leaf within reach had room")


def main():
    changes, output, start = sys.argv[1:4]
    names = []
    for number, line in enumerate(open(changes), 1):
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ("removed", "moved", "resized", "added"):
            sys.exit(f"eco_frozen: {changes}:{number}: line not understood: {line.strip()[:60]}")
        kind, name = fields[0], fields[1]
        if kind in ("removed", "moved", "resized"):
            names.append(name)
        elif fields[2].startswith("sg13g2_sdf") or name.startswith("eco_clock_leaf"):
            names.append(name)
    if not names:
        sys.exit("eco_frozen: the ECO changed no cell")
    with open(output, "w") as out:
        out.write("# Written by flow/lane/eco_frozen.py from the ECO's list of changed cells (make eco-frozen-lane).\n")
        out.write("[frozen]\n")
        out.write(f'start = "{start}"\n')
        out.write("keep = [" + ", ".join(f'"{item}"' for item in KEEP) + "]\n")
        out.write("except = [\n")
        for name in sorted(names):
            out.write(f"  '{name}',\n")
        out.write("]\n")
        out.write(f'reason = "{REASON}"\n')


if __name__ == "__main__":
    main()
