# =============================================================================
# picture.py : layout picture of a placed or routed design
# =============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

# LEF views of the cells and macros, read with the DEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.load_layer_props(os.environ["LAYER_PROPS"])
view.max_hier()
view.zoom_fit()

# Height follows the outline
box = view.active_cellview().cell.dbbox()
view.save_image(picture, width, max(1, round(width * box.height() / box.width())))
