# GDS merge of the final layout

import re
import sys
import klayout.db as db

# Take the inputs from the command line's -rd variables
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["cell_gds"].split()
technology = globals()["technology"]
layer_map = globals()["layer_map"]
allow_empty = re.compile(globals().get("allow_empty", "^$"))

# Read the DEF with the LEF files named in full
# The technology's own LEF list counts from the DEF's folder, and a miss there only warns and drops the vias.
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Empty the cell views that LEF gave, then read the kit's layouts into them
kept = {top.cell_index()}
for cell in layout.each_cell():
    if cell.cell_index() in kept or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for path in cell_gds:
    layout.read(path)
    print(f"merged {path}")

# Refuse a cell that is placed but has no layout
# The SRAMs' bit-cell kit holds a few cells that are empty by design, which the caller names.
used = set(top.called_cells())
empty = [layout.cell(index).name for index in used
         if layout.cell(index).is_empty() and not allow_empty.match(layout.cell(index).name)]
if empty:
    print(f"FAIL {len(empty)} placed cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Write the top cell and everything below it
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)
output.write(gds_file)
print(f"wrote {gds_file}")
