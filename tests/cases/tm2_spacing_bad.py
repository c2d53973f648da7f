# TopMetal2 lines that break the wide-line spacing rule
# Writes a small GDS with two pairs of 6 um lines, 60 um long: one pair 3 um apart, which the
# check must reject, and one pair 5 um apart, which it must accept.

import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_spacing_bad")
metal = layout.layer(134, 0)

# Place a pair too close and a pair at the limit
for y in (0.0, 9.0, 40.0, 51.0):
    top.shapes(metal).insert(db.DBox(0.0, y, 60.0, y + 6.0))

layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
