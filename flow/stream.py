# =============================================================================
# stream.py : GDS of the routed design with kit cell layouts
# =============================================================================

import os
import re
import sys

import klayout.db as db

definition, stream = sys.argv[1], sys.argv[2]

# Kit layouts of the cells and macros, which replace their LEF views
cell_layouts = []
for path in os.environ["CELL_GDS"].split():
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF with the platform's layer map: pins go to the drawing and pin
# datatypes, their names to the text datatype
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

design = db.Layout()
design.read(definition, options)
top = design.top_cell()

# Every cell that the design uses must have a layout; the SRAM layouts hold
# empty cells of their bit-cell kit by design
kit_empty = re.compile(r"^RM_IHPSG13_\dP_BITKIT_")
empty = [cell.name for cell in design.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not kit_empty.match(cell.name)]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

design.write(stream)
print(f"{top.name}: {sum(1 for _ in top.each_inst())} instances, {design.cells()} cells, written to {stream}")
