import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology names its LEF relative to the folder of the DEF, so the full list is given here instead.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# abstracts out, kit layouts in
abstract_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        abstract_cells.add(cell.name)
        cell.clear()
for path in cells.split():
    layout.read(path)

# Cells that no layout file filled are empty. Only those that the caller allows may stay so.
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in layout.each_cell():
    if cell.name in abstract_cells and cell.is_empty():
        if allowed is None or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

# library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"gds {out}: top {top.name}, {layout.cells()} cells")
