import os
import re
import sys

import pya

# KLayout -rd variables: def_file, lefs, out_file, width. Draws the standard cells, the SRAMs, the spare
# groups and the 25 um Manhattan reach of each group's centre.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

ROW_HEIGHT = spares.ROW_HEIGHT
rows, fill, cells, wires = spares.read_def(def_file)
widths, _ = spares.read_lef(lefs.split(), set(), 1000)
die = None
macros = []
with open(def_file) as source:
    for line in source:
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
        match = re.match(r"\s*- (\S+) fakeram\S* .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
        if match:
            macros.append((int(match.group(2)), int(match.group(3)), match.group(4)))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "spare", "reach"], 1)}
top.shapes(layers["die"]).insert(pya.Box(*die))
for x, y, orient in macros:
    top.shapes(layers["macro"]).insert(pya.Box(x, y, x + 16720, y + 84000))
groups = {}
for name, master, x, y in cells:
    box = pya.Box(x, y, x + widths.get(master, 0), y + ROW_HEIGHT)
    match = re.match(r"spare_(\d+)_", name)
    if match:
        top.shapes(layers["spare"]).insert(box.enlarged(200, 200))
        groups[match.group(1)] = groups.get(match.group(1), pya.Box()) + box
    else:
        top.shapes(layers["cell"]).insert(box)
for box in groups.values():
    centre = box.center()
    radius = 25000
    diamond = pya.Polygon([pya.Point(centre.x - radius, centre.y), pya.Point(centre.x, centre.y + radius),
                           pya.Point(centre.x + radius, centre.y), pya.Point(centre.x, centre.y - radius)])
    top.shapes(layers["reach"]).insert(diamond)

# The drawing is written out and loaded again, so that the view shows its top cell as a layout file.
drawing = os.path.splitext(out_file)[0] + ".gds"
layout.write(drawing)
view = pya.LayoutView()
index = view.load_layout(drawing, True)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {"die": 0x404040, "macro": 0x9090a0, "cell": 0xb8c8e0, "spare": 0xd02020, "reach": 0x20a040}
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("die", "reach") else 0
    properties.transparent = name in ("die", "reach")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = pya.DBox(die[0] / 1000.0, die[1] / 1000.0, die[2] / 1000.0, die[3] / 1000.0)
view.zoom_box(box)
height = round(int(width) * box.height() / box.width())
view.save_image(out_file, int(width), height)
print(f"wrote {out_file}, {len(groups)} groups")
