# =============================================================================
# congestion_picture.py : global-route congestion marked on the placed layout
# =============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, report, picture = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
index = view.load_layout(definition, options, True)
view.load_layer_props(os.environ["LAYER_PROPS"])
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Each gcell over its capacity, grown so that it shows at this scale
marks = layout.layer(db.LayerInfo(1000, 0, "congestion"))
count = 0
with open(report) as handle:
    for line in handle:
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            top.shapes(marks).insert(db.DBox(x0, y0, x1, y1).enlarged(15, 15))
            count += 1

properties = lay.LayerPropertiesNode()
properties.source = "1000/0@%d" % (index + 1)
properties.fill_color = 0xFF0000
properties.frame_color = 0xFF0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(picture, width, max(1, round(width * box.height() / box.width())))
print(f"{count} congested gcells marked")
