# Floorplan picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]

# Read the cell sizes from the LEF views
sizes = {}
for lef in lef_files:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
        elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
            master = None

# Read die, cells and pins from the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("END PINS")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
groups = ["lane 0", "lane 1", "lane 2", "lane 3", "shared", "buffer", "SRAM", "pin", "die"]
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(groups)}
colours = [0x4f81bd, 0xc0504d, 0x9bbb59, 0x8064a2, 0xf79646, 0x606060, 0x808080, 0xffff00, 0xffffff]

# Draw each placed cell in its group's colour
# Synthesized cells carry their lane's name or none, while port, repair and clock buffers are named by the
# layout steps and drawn apart. Fill and taps are left out, and a turned macro's footprint is swapped.
skipped = re.compile(r"sg13g2_(fill|decap|antenna)")
for match in re.finditer(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, master, x, y, orient = match.groups()
    if skipped.match(master) or master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = float(x) / units, float(y) / units
    lane = re.match(r"g_lane\\?\[(\d)\\?\]", name)
    if master.startswith("RM_"):
        group = "SRAM"
    elif lane:
        group = "lane %s" % lane.group(1)
    elif name.startswith("u_") or name.startswith("_"):
        group = "shared"
    else:
        group = "buffer"
    top.shapes(layers[group]).insert(db.DBox(x0, y0, x0 + w, y0 + h))

# Draw the pins a little larger than their shapes, to show where they sit
for match in re.finditer(r"^\s*- (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.M):
    x, y = float(match.group(2)) / units, float(match.group(3)) / units
    top.shapes(layers["pin"]).insert(db.DBox(x - 8.0, y - 8.0, x + 8.0, y + 8.0))

# Outline the die
outline = db.DBox(die[0], die[1], die[2], die[3])
top.shapes(layers["die"]).insert(db.DPath([outline.p1, db.DPoint(outline.p1.x, outline.p2.y), outline.p2,
                                           db.DPoint(outline.p2.x, outline.p1.y), outline.p1], 4.0))

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout_from_layout(layout, True) if hasattr(view, "load_layout_from_layout") else None
if index is None:
    view.show_layout(layout, True)
for name, colour in zip(groups, colours):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0" % (groups.index(name) + 1)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if name in ("pin", "die") else (1 if name == "SRAM" else 0)
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
height = int(width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
view.save_image(png_file, width, height)
print("wrote %s: %d x %d" % (png_file, width, height))
