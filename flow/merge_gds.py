import re
import sys

import klayout.db as db

def_path, lef_list, gds_list, technology, gds_path = sys.argv[1:6]


def listed(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


# the design from its DEF, layers and pins mapped as the platform's technology file gives them
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = listed(lef_list)
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts
# Each cell that the DEF placed is emptied of its LEF view and filled from the kit's GDS. The memories
# have no layout in the kit and stay empty, as black boxes known by their LEF.
placed = {layout.cell(index).name for index in top.each_child_cell()}
library = set()
for path in listed(gds_list):
    cells = db.Layout()
    cells.read(path)
    library |= {cell.name for cell in cells.each_cell()}
macros = {name for path in listed(lef_list)
          for name, kind in re.findall(r"^MACRO (\S+)\s.*?^\s*CLASS (\w+)", open(path).read(), re.S | re.M) if kind == "BLOCK"}
for name in placed & (library | macros):
    layout.cell(name).clear()
for path in listed(gds_list):
    layout.read(path)

missing = sorted(name for name in placed - library - macros if not name.startswith("VIA") and "_VIA" not in name)
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing[:10])}")

# only the design's cells and those they use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# no time stamps, so that the same design streams to the same bytes
saving = db.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(gds_path, saving)
print(f"merge_gds: {top.name} with {len(placed)} cell kinds, {len(placed & macros)} of them memories without layout, "
      f"into {gds_path}")
