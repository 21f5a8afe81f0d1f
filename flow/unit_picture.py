# =============================================================================
# unit_picture.py : placed cells coloured by their design unit
# =============================================================================

import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from picture_parts import fail, lettering, macro_title, new_view, placed_box, read_sizes, read_text, save, show

if len(sys.argv) != 3:
    fail("usage: unit_picture.py PLACED.def OUT.png")
definition, picture = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

# =============================================================================
# Groups and units
# =============================================================================

GROUPS = [
    ("lane 0",                    0x1F5FD0),
    ("lane 1",                    0xF08000),
    ("lane 2",                    0x20A040),
    ("lane 3",                    0x806020),
    ("sequencer, Thevenin store", 0xD02020),
    ("link in, link out",         0x8040C0),
    ("register port, resets",     0xF060C0),
    ("pass-through",              0x00B8C8),
    ("other",                     0xB4B4B4),
    ("spare cells",               0x000000),
]
SPARES = "spare cells"
OTHER = "other"

UNITS = [
    ("g_lane[0].",     "lane 0"),
    ("g_lane[1].",     "lane 1"),
    ("g_lane[2].",     "lane 2"),
    ("g_lane[3].",     "lane 3"),
    ("u_seq.",         "sequencer, Thevenin store"),
    ("u_thev_store.",  "sequencer, Thevenin store"),
    ("u_link_rx.",     "link in, link out"),
    ("u_link_tx.",     "link in, link out"),
    ("u_cfg_front.",   "register port, resets"),
    ("u_cfg_back.",    "register port, resets"),
    ("u_core_reset.",  "register port, resets"),
    ("u_cfg_reset.",   "register port, resets"),
    ("u_passthru.",    "pass-through"),
    ("spare_g",        "spare cells"),
]
unit_group = {prefix: group for prefix, group in UNITS}
unit_order = {prefix: rank for rank, (prefix, _) in enumerate(UNITS)}

# Clock, reset and scan-enable nets are left out of the graph, as is every net
# over MAX_NET_PINS, to keep buffer trees from joining the units. Scan data
# pins are dropped as well because the chain order crosses units.
NO_GRAPH_PINS  = {"CLK", "GCLK", "A_CLK", "A_BIST_CLK", "RESET_B", "SET_B", "SCE"}
NO_GRAPH_PORTS = {"clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n", "scan_en", "test_mode"}
MAX_NET_PINS   = 32

# =============================================================================
# LEF sizes
# =============================================================================

for variable in ("CELL_LEF", "MACRO_LEFS"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")


cell_sizes = read_sizes(os.environ["CELL_LEF"])
macro_sizes = {}
for path in os.environ["MACRO_LEFS"].split():
    macro_sizes.update(read_sizes(path))

# =============================================================================
# DEF components and nets
# =============================================================================

text = read_text(definition)


def section(name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not found:
        fail(f"{definition} has no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]


units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
die_match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if not units_match or not die_match:
    fail(f"{definition} has no UNITS or DIEAREA statement")
scale = int(units_match.group(1))
die = db.Box(*(int(value) for value in die_match.groups()))

cells = {}
macros = {}
unplaced = 0
for statement in section("COMPONENTS"):
    found = re.match(r"-\s+(\S+)\s+(\S+)", statement)
    if not found:
        continue
    name, model = found.group(1).replace("\\", ""), found.group(2)
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    if model in macro_sizes:
        size, table = macro_sizes[model], macros
    elif model in cell_sizes:
        size, table = cell_sizes[model], cells
    else:
        fail(f"no LEF size for {model} ({name})")
    if not place:
        unplaced += 1
        table[name] = (model, None)
        continue
    table[name] = (model, placed_box(int(place.group(1)), int(place.group(2)), place.group(3), size, scale))
if not cells:
    fail(f"{definition} has no standard cells in COMPONENTS")

neighbours = defaultdict(set)
nets_used = 0
for statement in section("NETS"):
    head = statement.split(" + ")[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if any(instance == "PIN" and pin in NO_GRAPH_PORTS for instance, pin in pins):
        continue
    if any(pin in NO_GRAPH_PINS for instance, pin in pins if instance != "PIN"):
        continue
    members = {instance.replace("\\", "") for instance, pin in pins if instance not in ("PIN", "*") and pin != "SCD"}
    if len(pins) > MAX_NET_PINS or len(members) < 2:
        continue
    nets_used += 1
    for member in members:
        neighbours[member].update(members - {member})

# =============================================================================
# Unit assignment
# =============================================================================

unit = {}
for name in list(cells) + list(macros):
    prefix = next((prefix for prefix in unit_group if name.startswith(prefix)), None)
    if prefix:
        unit[name] = prefix
    elif "." in name:
        fail(f"{name} matches no unit prefix")
named = set(unit)

# Breadth-first from every named cell at once. A cell met at the same distance
# by several units takes the one with most neighbours there, then the first listed.
frontier = list(unit)
depth = 0
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in unit:
                votes[other][unit[name]] += 1
    for name, tally in votes.items():
        unit[name] = max(tally, key=lambda prefix: (tally[prefix], -unit_order[prefix]))
    frontier = list(votes)
    depth += 1 if frontier else 0


def group_of(name):
    return unit_group[unit[name]] if name in unit else OTHER


# Cells and area per group
count = Counter()
named_count = Counter()
area = Counter()
for name, (model, box) in cells.items():
    group = group_of(name)
    count[group] += 1
    named_count[group] += name in named
    area[group] += cell_sizes[model][0] * cell_sizes[model][1]

total_area = sum(area.values())
print(f"{'group':<27} {'named':>7} {'cells':>7} {'area um2':>11} {'area %':>7}")
for group, _ in GROUPS:
    print(f"{group:<27} {named_count[group]:>7} {count[group]:>7} {area[group]:>11.0f} {100 * area[group] / total_area:>7.1f}")
print(f"{'total':<27} {sum(named_count.values()):>7} {len(cells):>7} {total_area:>11.0f} {100.0:>7.1f}")
print(f"nets in graph {nets_used}, deepest cell {depth} nets from a named cell, unplaced cells {unplaced}")

# =============================================================================
# Drawing
# =============================================================================

layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("units")
group_layer = {group: layout.layer(number, 0) for number, (group, _) in enumerate(GROUPS, 1)}
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
name_layer = layout.layer(102, 0)

for name, (model, box) in cells.items():
    if box:
        top.shapes(group_layer[group_of(name)]).insert(box)
top.shapes(outline_layer).insert(die)

# Microns a pixel, for the bitmap text below the titles
micron_pixel = (die.width() / scale + 20) / width

# SRAM outlines, titled from the instance name
for name, (model, box) in sorted(macros.items()):
    if not box:
        continue
    top.shapes(outline_layer).insert(box)
    left = box.left + 8 * scale
    words = lettering(macro_title(name, model), 26, layout.dbu, box.width() / scale - 16)
    top.shapes(text_layer).insert(words.moved(left, box.top - 8 * scale - words.bbox().top))

    # Name in two lines of bitmap text, which keeps its lower case. The font
    # is about 9 px a character, so narrow pictures leave the name out.
    split = name.rfind(".", 0, len(name) // 2 + 6) + 1
    parts = (name[:split], name[split:])
    if 9 * max(len(part) for part in parts) * micron_pixel > box.width() / scale - 16:
        print(f"{name}: name left out at {width} px")
        continue
    line = box.top - 8 * scale - words.bbox().height() - round(8 * micron_pixel * scale)
    for part in parts:
        marker = db.Text(part, db.Trans(db.Point(left, line)))
        marker.halign = db.HAlign.HAlignLeft
        marker.valign = db.VAlign.VAlignTop
        top.shapes(name_layer).insert(marker)
        line -= round(18 * micron_pixel * scale)

# Legend under the die
swatch = 34 * scale
gap = 16 * scale
x, y = die.left, die.bottom - gap - swatch
for group, colour in GROUPS + [("SRAM macro", None)]:
    words = lettering(group, 30, layout.dbu)
    if x + swatch + gap + words.bbox().right > die.right:
        x, y = die.left, y - swatch - gap
    square = db.Box(x, y, x + swatch, y + swatch)
    top.shapes(outline_layer if colour is None else group_layer[group]).insert(square)
    top.shapes(text_layer).insert(words.moved(x + swatch + gap // 2, y + 4 * scale))
    x += swatch + gap // 2 + words.bbox().right + 3 * gap

# One solid colour a group
view, index = new_view(layout)
show(view, index, text_layer, 0x000000, 0)
show(view, index, name_layer, 0x000000, 0)
show(view, index, outline_layer, 0x000000, 1, line=2)
show(view, index, group_layer[SPARES], 0x000000, 0)
for group, colour in GROUPS:
    if group != SPARES:
        show(view, index, group_layer[group], colour, 0)

# Height follows the die and legend
save(view, top.dbbox().enlarged(10, 10), picture, width)
