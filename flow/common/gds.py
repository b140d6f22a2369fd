import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
layouts = os.environ["CELL_GDS"].split() + os.environ["MACRO_GDS"].split()

# READ
# The DEF brings the wires and vias, and every cell takes its drawn layout
# from the GDS files rather than its LEF abstract. Paths are absolute, as
# the technology file would count them from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in layouts]
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(os.environ["INPUT"], options)

# CHECK
# A cell with no drawn layout would stream as its abstract, which the
# design rules and LVS can't read. The DEF's own vias are named VIA_*.
drawn = set()
for path in layouts:
    source = db.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())
top = layout.cell(design)
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed - drawn if not name.startswith("VIA_"))
if missing:
    sys.exit("cells without a drawn layout: " + " ".join(missing))

layout.write(os.environ["OUTPUT"])
