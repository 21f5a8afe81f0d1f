# =============================================================================
# unit_picture.py : placed cells coloured by their design unit
# =============================================================================

import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"unit_picture: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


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


def read_sizes(path):
    sizes = {}
    macro = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro and macro not in sizes:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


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
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    along, across = round(size[0] * scale), round(size[1] * scale)
    if orient in ("E", "W", "FE", "FW"):
        along, across = across, along
    table[name] = (model, db.Box(x, y, x + along, y + across))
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

font = db.TextGenerator.default_generator()
font_height = font.height() * font.dbu()
char_pitch = font.width() * font.dbu()


# Titles as polygons, so that they scale with the picture; sizes in microns
def lettering(string, height, limit=None):
    magnify = height / font_height
    if limit:
        magnify = min(magnify, limit / (char_pitch * len(string)))
    return font.text(string, layout.dbu, magnify)


# Microns a pixel, for the bitmap text below the titles
micron_pixel = (die.width() / scale + 20) / width

# SRAM outlines, titled from the instance name
for name, (model, box) in sorted(macros.items()):
    if not box:
        continue
    top.shapes(outline_layer).insert(box)
    lane = re.match(r"g_lane\[(\d+)\]\..*u_(\w+)\.u_macro$", name)
    bank = re.match(r"u_thev_store\.g_bank\[(\d+)\]", name)
    if lane:
        title = f"lane {lane.group(1)} {lane.group(2)} table"
    elif bank:
        title = f"Thevenin bank {bank.group(1)}"
    else:
        title = name
    geometry = re.search(r"(\d+x\d+)", model)
    if geometry:
        title += f" {geometry.group(1)}"
    left = box.left + 8 * scale
    words = lettering(title, 26, box.width() / scale - 16)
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
    words = lettering(group, 30)
    if x + swatch + gap + words.bbox().right > die.right:
        x, y = die.left, y - swatch - gap
    square = db.Box(x, y, x + swatch, y + swatch)
    top.shapes(outline_layer if colour is None else group_layer[group]).insert(square)
    top.shapes(text_layer).insert(words.moved(x + swatch + gap // 2, y + 4 * scale))
    x += swatch + gap // 2 + words.bbox().right + 3 * gap

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("default-font-size", "1")
index = view.show_layout(layout, True)

# Replace the default hatched layer list by one solid colour a group
view.clear_layers()


def show(layer, colour, dither, line=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


show(text_layer, 0x000000, 0)
show(name_layer, 0x000000, 0)
show(outline_layer, 0x000000, 1, line=2)
show(group_layer[SPARES], 0x000000, 0)
for group, colour in GROUPS:
    if group != SPARES:
        show(group_layer[group], colour, 0)

# Height follows the die and legend
extent = top.dbbox().enlarged(10, 10)
view.max_hier()
view.zoom_box(extent)
try:
    view.save_image(picture, width, max(1, round(width * extent.height() / extent.width())))
except RuntimeError as error:
    fail(f"cannot write {picture}: {error}")
print(f"wrote {picture}")
