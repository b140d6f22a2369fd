import re
import sys

import klayout.db as kdb

gds_path, def_path, design, output_path = sys.argv[1:5]

# DEF
with open(def_path) as def_file:
    text = def_file.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
x0, y0, x1, y1 = (int(value) / units for value in re.search(
    r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))

# GDS
faults = []
layout = kdb.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    faults.append(f"top cells {', '.join(tops) or 'none'}, not {design} alone")
else:
    box = layout.top_cell().dbbox()
    die = kdb.DBox(x0, y0, x1, y1)
    if box != die:
        faults.append(f"top cell spans {box}, the die {die}")

# Every cell that the DEF places must come with its layout, so that the
# merge left no empty reference behind.
for master in sorted(masters):
    cell = layout.cell(master)
    if cell is None:
        faults.append(f"no cell {master}")
    elif cell.is_empty():
        faults.append(f"cell {master} is empty")

with open(output_path, "w") as output:
    if faults:
        print(f"FAIL {design} GDS: {'; '.join(faults)}", file=output)
    else:
        print(f"PASS {design} GDS: top cell {design}, {x1 - x0:g} x {y1 - y0:g} um as the DEF, "
              f"all {len(masters)} placed masters drawn", file=output)
