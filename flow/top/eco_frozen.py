import sys

KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
REASON = ("functional ECO of review R34 on the routed top: the registers of the old frame flags and "
          "their dead cones are removed, the new flags and lead come with their cones, scan "
          "stitching and clock, reset and scan-enable taps, a clock leaf where no leaf within reach had "
          "room, and the repairs of the new nets "
          "replace some of their buffers")


def main():
    changes, output, start = sys.argv[1:4]
    names = []
    for line in open(changes):
        fields = line.split()
        kind, name = fields[0], fields[1]
        if kind in ("removed", "moved", "resized"):
            names.append(name)
        elif kind == "added" and (fields[2].startswith("sg13g2_sdf") or name.startswith("eco_clock_leaf")):
            names.append(name)
    if not names:
        sys.exit("eco_frozen: the ECO changed no cell")
    with open(output, "w") as out:
        out.write(f"# Written by flow/top/eco_frozen.py from the ECO's list of changed cells (make eco-frozen).\n")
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
