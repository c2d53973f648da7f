# TopMetal2 wide-line spacing check

import sys
import klayout.db as db

# Rule TM2.bR of the kit: a TopMetal2 line wider than 5 um needs 5 um of space to a line
# beside it wherever the two run in parallel for more than 50 um.
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

if len(sys.argv) != 2:
    print("usage: check_tm2_spacing.py GDS")
    sys.exit(2)
gds = sys.argv[1]

# Read the TopMetal2 shapes of the whole hierarchy
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    print(f"FAIL TopMetal2 spacing: {gds} has no TopMetal2 layer")
    sys.exit(1)
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
print(f"read {gds}: {metal.count()} TopMetal2 polygons")
if metal.is_empty():
    print("FAIL TopMetal2 spacing: no TopMetal2 shapes")
    sys.exit(1)

# Keep the parts of lines that are wider than 5 um
half = int(round(WIDE_UM / 2 / layout.dbu))
wide = metal.sized(-half).sized(half) & metal
print(f"{wide.count()} wide parts over {WIDE_UM} um")

# Find every close pair that runs in parallel over 50 um, and keep those with a wide line on either side
pairs = metal.space_check(int(round(SPACE_UM / layout.dbu)), False, db.Metrics.Projection, None,
                          int(round(RUN_UM / layout.dbu)), None)
touch = wide.sized(1)
violations = []
for pair in pairs.each():
    for edge in (pair.first, pair.second):
        if not db.Edges([edge]).inside_part(touch).is_empty():
            violations.append(pair)
            break

for pair in violations[:10]:
    box = pair.bbox()
    print(f"  space {pair.distance() * layout.dbu:.2f} um at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})"
          f" - ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
if violations:
    print(f"FAIL TopMetal2 spacing: {len(violations)} places under {SPACE_UM} um beside lines wider than {WIDE_UM} um")
    sys.exit(1)
print(f"PASS TopMetal2 spacing: no line wider than {WIDE_UM} um runs within {SPACE_UM} um of another over {RUN_UM} um")
