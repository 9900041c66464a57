import os
import re
import sys

import pya


# KLayout takes sys.exit for a normal end, so a failure ends the process
# itself to give make a nonzero status.
def fail(message):
    print(f"stream: {message}", file=sys.stderr, flush=True)
    os._exit(1)


design = globals()["design"]
def_file = globals()["def_file"]
output = globals()["output"]
technology_file = globals()["technology"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = globals().get("allow_empty", "")

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
# Cells are left empty here and filled from GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")

# Only empty cells take a layout from a file; a cell already drawn keeps it.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds_file in gds_files:
    layout.read(gds_file, merge)

used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty() or cell.is_ghost_cell())
missing = [name for name in empty if not (allow_empty and re.fullmatch(allow_empty, name))]
if missing:
    fail(f"no layout for {len(missing)} cells, such as {missing[0]}")

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"stream: {output} with {len(used)} cells; left empty: {', '.join(empty) or 'none'}")
