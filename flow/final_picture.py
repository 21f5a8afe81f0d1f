# =============================================================================
# final_picture.py : routing density, grid and worst path of the routed layout
# =============================================================================

import os
import re
import sys

import numpy as np

import klayout.db as db

from picture_parts import fail, lettering, macro_title, new_view, placed_box, read_sizes, read_text, save, show

if len(sys.argv) != 4:
    fail("usage: final_picture.py FINAL.def SETUP.rpt OUT.png")
definition, report, picture = sys.argv[1:4]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
level_name = os.environ.get("PICTURE_LEVEL", "")
for variable in ("TECH_LEF", "CELL_LEF", "MACRO_LEFS"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")

# =============================================================================
# Settings
# =============================================================================

# Metal1 holds only the via landings of the signal routes, so the track use
# is taken over Metal2 to Metal5
BIN           = 10.0
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS   = ["TopMetal1", "Metal5"]

# Track use in steps of 10%, from a pale yellow to a dark brown
STEPS   = [0.05, 0.15, 0.25, 0.35, 0.45, 0.55, 0.65, 0.75]
PALETTE = [0xFFF7BC, 0xFEE391, 0xFEC44F, 0xFE9929, 0xEC7014, 0xCC4C02, 0x993404, 0x662506]

# Grid colours and fill patterns. The TopMetal1 stripes are dotted so that
# the track use under them shows.
GRID_COLOUR = {"TopMetal1": 0x3070D0, "Metal5": 0x109040}
GRID_DITHER = {"TopMetal1": 2,        "Metal5": 0}

# =============================================================================
# Worst path of the setup report
# =============================================================================

# Each path runs from "Startpoint:" to its slack line. Its data arrival part
# lists one pin a line, as "inst/PIN (cell)" or "port (in)" and "port (out)".
paths = []
current = None
arrival = False
for line in read_text(report).splitlines():
    if line.startswith("Startpoint:"):
        current = {"start": line.split()[1], "points": [], "slack": None, "group": "", "capture": None}
        arrival = False
        continue
    if current is None:
        continue
    if line.startswith("Endpoint:"):
        current["end"] = line.split()[1]
    elif line.startswith("Path Group:"):
        current["group"] = line.split(":", 1)[1].strip()
    elif line.startswith("-----") and not current["points"] and not arrival:
        arrival = True
    elif arrival:
        if "data arrival time" in line:
            arrival = False
            continue
        found = re.search(r"[\^v]\s+(\S+)\s+\((\S+)\)\s*$", line)
        if found:
            name, kind = found.groups()
            if kind in ("in", "out"):
                point = ("port", name)
            else:
                point = ("inst", name.rsplit("/", 1)[0])
            if not current["points"] or current["points"][-1] != point:
                current["points"].append(point)
    else:
        edge = re.search(r"([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)", line)
        if edge and current["points"]:
            current["capture"] = (edge.group(3), float(edge.group(2)))
        slack = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if slack:
            current["slack"] = float(slack.group(1))
            if current["points"]:
                paths.append(current)
            current = None

if not paths:
    fail(f"{report} holds no complete path")
worst = min(paths, key=lambda path: path["slack"])
print(f"worst of {len(paths)} paths: slack {worst['slack']:+.3f} ns, group {worst['group']}, "
      f"{len(worst['points'])} points, {worst['start']} to {worst['end']}")

# =============================================================================
# LEF layers and sizes
# =============================================================================

pitch = {}
direction = {}
layer = None
for line in read_text(os.environ["TECH_LEF"]).splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
        layer = words[1]
    elif layer and len(words) >= 2 and words[0] == "PITCH":
        pitch[layer] = float(words[1])
    elif layer and len(words) >= 2 and words[0] == "DIRECTION":
        direction[layer] = words[1]
    elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
        layer = None
for name in SIGNAL_LAYERS:
    if name not in pitch or name not in direction:
        fail(f"no pitch or direction for {name} in {os.environ['TECH_LEF']}")


cell_sizes = read_sizes(os.environ["CELL_LEF"])
macro_sizes = {}
for path in os.environ["MACRO_LEFS"].split():
    macro_sizes.update(read_sizes(path))

# =============================================================================
# DEF
# =============================================================================

lines = read_text(definition).splitlines()
units_match = None
die_match = None
for line in lines[:100]:
    units_match = units_match or re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
    die_match = die_match or re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
if not units_match or not die_match:
    fail(f"{definition} has no UNITS or DIEAREA statement")
scale = int(units_match.group(1))
die = db.Box(*(int(value) for value in die_match.groups()))
wanted = {name for kind, name in worst["points"] if kind == "inst"}
ports = {name for kind, name in worst["points"] if kind == "port"}


# Two points of a wire, where "*" repeats the coordinate before it
def wire_ends(values):
    x0, y0 = int(values[0]), int(values[1])
    x1 = x0 if values[2] == "*" else int(values[2])
    y1 = y0 if values[3] == "*" else int(values[3])
    return x0, y0, x1, y1


# Centres of the path's cells, boxes of the macros, stripes and wires
centres = {}
macros = {}
pins = {}
stripes = {name: [] for name in GRID_LAYERS}
segments = {name: [] for name in SIGNAL_LAYERS}
section = None
pin_name = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
        section = words[0]
        continue
    if words[0] == "END" and len(words) == 2 and words[1] == section:
        section = None
        continue
    if section == "COMPONENTS" and words[0] == "-":
        name, model = words[1].replace("\\", ""), words[2]
        if name not in wanted and model not in macro_sizes:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
        if not place:
            fail(f"{name} is not placed")
        size = macro_sizes.get(model) or cell_sizes.get(model)
        if not size:
            fail(f"no LEF size for {model} ({name})")
        box = placed_box(int(place.group(1)), int(place.group(2)), place.group(3), size, scale)
        if model in macro_sizes:
            macros[name] = (model, box)
        if name in wanted:
            centres[name] = box.center()
    elif section == "PINS":
        if words[0] == "-":
            pin_name = words[1].replace("\\", "")
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if place and pin_name in ports:
            pins[pin_name] = db.Point(int(place.group(1)), int(place.group(2)))
    elif section == "SPECIALNETS":
        found = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
        if found and found.group(1) in stripes:
            half = int(found.group(2)) // 2
            x0, y0, x1, y1 = wire_ends(found.groups()[2:])
            box = db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            stripes[found.group(1)].append(box.enlarged(half, 0) if x0 == x1 else box.enlarged(0, half))
    elif section == "NETS":
        found = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)*"
                          r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", line)
        if found and found.group(1) in segments:
            segments[found.group(1)].append(wire_ends(found.groups()[1:]))

missing = sorted(wanted - set(centres)) + sorted(ports - set(pins))
if missing:
    fail(f"path points not in {definition}: {', '.join(missing[:5])}")
if not macros:
    fail(f"{definition} has no SRAM macros")
if not stripes["TopMetal1"]:
    fail(f"{definition} has no TopMetal1 stripes")
route = [centres[name] if kind == "inst" else pins[name] for kind, name in worst["points"]]
print(f"{len(macros)} macros, stripes " + ", ".join(f"{name} {len(boxes)}" for name, boxes in stripes.items())
      + ", segments " + ", ".join(f"{name} {len(wires)}" for name, wires in segments.items()))

# =============================================================================
# Track use per layer
# =============================================================================

# Wires are counted along their length at 1 um steps, then averaged over each
# bin and divided by the tracks that cross the bin, so that 1.0 is a bin
# whose every track is taken over its whole length.
columns = int(np.ceil(die.width() / scale / BIN))
rows = int(np.ceil(die.height() / scale / BIN))
step = int(BIN)


def track_use(wires, layer_pitch):
    used = np.zeros((rows, columns))
    if not wires:
        return used
    array = np.array(wires, dtype=np.int64) - [die.left, die.bottom, die.left, die.bottom]
    for across_x in (False, True):
        if across_x:
            keep = (array[:, 0] == array[:, 2]) & (array[:, 1] != array[:, 3])
            fixed, start, stop = array[keep, 0], np.minimum(array[keep, 1], array[keep, 3]), np.maximum(array[keep, 1], array[keep, 3])
            length, bins = rows * step, columns
        else:
            keep = (array[:, 1] == array[:, 3]) & (array[:, 0] != array[:, 2])
            fixed, start, stop = array[keep, 1], np.minimum(array[keep, 0], array[keep, 2]), np.maximum(array[keep, 0], array[keep, 2])
            length, bins = columns * step, rows
        line_bin = np.clip(fixed // (step * scale), 0, bins - 1)
        counts = np.zeros((bins, length + 1))
        np.add.at(counts, (line_bin, np.clip(np.round(start / scale).astype(int), 0, length)), 1)
        np.add.at(counts, (line_bin, np.clip(np.round(stop / scale).astype(int), 0, length)), -1)
        counts = np.cumsum(counts, axis=1)[:, :length].reshape(bins, length // step, step).mean(axis=2)
        used += counts.T if across_x else counts
    return used / (BIN / layer_pitch)


use = {name: track_use(segments[name], pitch[name]) for name in SIGNAL_LAYERS}
dense = sum(use[name] * (BIN / pitch[name]) for name in SIGNAL_LAYERS) / sum(BIN / pitch[name] for name in SIGNAL_LAYERS)
for name in SIGNAL_LAYERS:
    print(f"{name:<7} mean track use {100 * use[name].mean():5.1f}%, largest bin {100 * use[name].max():5.1f}%")
print(f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} mean track use {100 * dense.mean():5.1f}%, largest bin {100 * dense.max():5.1f}%")

# =============================================================================
# Drawing
# =============================================================================

layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("final")
step_layers = [layout.layer(number, 0) for number in range(1, len(STEPS) + 1)]
grid_layer = {name: layout.layer(20 + number, 0) for number, name in enumerate(GRID_LAYERS)}
outline_layer = layout.layer(30, 0)
text_layer = layout.layer(31, 0)
name_layer = layout.layer(32, 0)
halo_layer = layout.layer(33, 0)
path_layer = layout.layer(34, 0)
start_layer = layout.layer(35, 0)
label_back_layer = layout.layer(36, 0)
frame_layer = layout.layer(37, 0)
micron = scale
gap = 16 * micron


# Text with its top left corner at x, y
def write(string, height, x, y, limit=None):
    words = lettering(string, height, layout.dbu, limit).moved(x, 0)
    words = words.moved(0, y - words.bbox().top)
    top.shapes(text_layer).insert(words)
    return words.bbox()


def bitmap(string, x, y):
    marker = db.Text(string, db.Trans(db.Point(x, y)))
    marker.halign = db.HAlign.HAlignLeft
    marker.valign = db.VAlign.VAlignTop
    top.shapes(name_layer).insert(marker)


# Track use as one region a step, in die coordinates
cell = round(BIN * scale)


def step_regions(values):
    regions = []
    for level, threshold in enumerate(STEPS):
        upper = STEPS[level + 1] if level + 1 < len(STEPS) else np.inf
        region = db.Region()
        rows_in, columns_in = np.nonzero((values >= threshold) & (values < upper))
        for row, column in zip(rows_in.tolist(), columns_in.tolist()):
            region.insert(db.Box(column * cell, row * cell, (column + 1) * cell, (row + 1) * cell).moved(die.left, die.bottom))
        regions.append(region.merged() & db.Region(die))
    return regions


# A panel shows a window of the die, magnified and moved to its origin
def panel(regions, window, magnify, origin, grid=True):
    transform = db.ICplxTrans(magnify, 0, False, origin.x - round(window.left * magnify), origin.y - round(window.bottom * magnify))
    clip = db.Region(window)
    for level, region in enumerate(regions):
        top.shapes(step_layers[level]).insert((region & clip).transformed(transform))
    if grid:
        for name in GRID_LAYERS:
            top.shapes(grid_layer[name]).insert((db.Region(stripes[name]) & clip).transformed(transform))
    for _, box in macros.values():
        if box.overlaps(window):
            top.shapes(outline_layer).insert((box & window).transformed(transform))
    top.shapes(outline_layer).insert(window.transformed(transform))
    return transform


# Worst path, a white halo under a black line; a circle at the start and a
# square at the end
def draw_path(points, line, marker):
    top.shapes(halo_layer).insert(db.Path(points, line + 5 * micron, line, line, True))
    top.shapes(path_layer).insert(db.Path(points, line, line // 2, line // 2, True))
    end = db.Box(points[-1], points[-1])
    top.shapes(halo_layer).insert(end.enlarged(marker + 3 * micron, marker + 3 * micron))
    top.shapes(path_layer).insert(end.enlarged(marker, marker))
    start = db.Box(points[0], points[0])
    top.shapes(halo_layer).insert(db.Polygon.ellipse(start.enlarged(marker + 3 * micron, marker + 3 * micron), 32))
    top.shapes(start_layer).insert(db.Polygon.ellipse(start.enlarged(marker, marker), 32))


# Main map with the grid, the macros and the path
dense_regions = step_regions(dense)
panel(dense_regions, die, 1, die.p1)
draw_path(route, 4 * micron, 11 * micron)
for name, (model, box) in sorted(macros.items()):
    words = write(macro_title(name, model), 24, box.left + 8 * micron, box.top - 8 * micron, box.width() / scale - 16)
    top.shapes(label_back_layer).insert(db.Box(box.left, words.bottom - 8 * micron, words.right + 8 * micron, box.top))

# Window around the path, framed on the main map
path_box = db.Box()
for point in route:
    path_box += point
window = path_box.enlarged(30 * micron, 30 * micron)
least = max(window.width() // 2, window.height() // 2, 120 * micron)
window = window.enlarged(max(0, least - window.width()) // 2, max(0, least - window.height()) // 2) & die
top.shapes(frame_layer).insert(window.enlarged(3 * micron, 3 * micron))

# Track use of each layer, small, below the main map
count = len(SIGNAL_LAYERS)
shrink = (die.width() + (count - 1) * gap) / die.width() * count
small_width = round(die.width() / shrink)
small_height = round(die.height() / shrink)
y = die.bottom - 3 * gap - small_height
for number, name in enumerate(SIGNAL_LAYERS):
    origin = db.Point(die.left + number * (small_width + gap), y)
    panel(step_regions(use[name]), die, 1 / shrink, origin, grid=False)
    course = "horizontal" if direction[name] == "HORIZONTAL" else "vertical"
    write(f"{name}, {course}, mean {100 * use[name].mean():.0f}%", 22, origin.x, origin.y + small_height + gap + 22 * micron)

# The path enlarged, below the first two layer maps
zoom_height = round(1.6 * small_height)
magnify = min(zoom_height / window.height(), (2 * small_width + gap) / window.width())
y -= 3 * gap + round(window.height() * magnify)
origin = db.Point(die.left, y)
transform = panel(dense_regions, window, magnify, origin)
zoomed = [transform * point for point in route]
for point in zoomed:
    top.shapes(path_layer).insert(db.Box(point, point).enlarged(4 * micron, 4 * micron))
draw_path(zoomed, 5 * micron, 12 * micron)
zoom_box = window.transformed(transform)

# Labels on the sides away from each other, since both ends may be in one
# register bank
label_height = 26 * micron
for point, other, label in ((zoomed[0], zoomed[-1], "start"), (zoomed[-1], zoomed[0], "end")):
    words = lettering(label, label_height / micron, layout.dbu)
    before = point.x - 20 * micron - words.bbox().width()
    after = point.x + 20 * micron
    left = before if point.x < other.x else after
    if before < zoom_box.left + 6 * micron:
        left = after
    elif after + words.bbox().width() > zoom_box.right - 6 * micron:
        left = before
    middle = point.y
    if abs(point.y - other.y) < 2 * label_height:
        middle = (point.y + other.y) // 2 + (label_height if point.y > other.y or (point.y == other.y and label == "end") else -label_height)
    words = words.moved(left, middle - words.bbox().center().y)
    top.shapes(label_back_layer).insert(words.bbox().enlarged(4 * micron, 4 * micron))
    top.shapes(text_layer).insert(words)
zoom_title = write(f"worst path, enlarged {magnify:.1f} times" if magnify > 1.05 else "worst path", 22, zoom_box.left, zoom_box.top + gap + 22 * micron)

# Legend and caption beside the enlarged path
text_size = 24
swatch = 36 * micron
x0 = max(zoom_box.right, zoom_title.right) + 3 * gap
y = zoom_box.top + gap + 22 * micron
if level_name:
    y = write(level_name + ", routed", 34, x0, y).bottom - 2 * gap
for level, threshold in enumerate(STEPS):
    square = db.Box(x0 + level * swatch, y - swatch, x0 + (level + 1) * swatch, y)
    top.shapes(step_layers[level]).insert(square)
    top.shapes(outline_layer).insert(square)
    write(f"{100 * threshold:.0f}", 18, square.left + 3 * micron, square.bottom - 6 * micron)
write(f"% of tracks used, {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, {BIN:.0f} um bins", text_size,
      x0 + len(STEPS) * swatch + gap, y - 6 * micron)
y -= swatch + 3 * gap


def entry(x, y, label, draw):
    draw(db.Box(x, y - swatch, x + 2 * swatch, y))
    return write(label, text_size, x + 2 * swatch + gap, y - 6 * micron).right + 3 * gap


def stripe_swatch(name):
    def draw(square):
        for offset in (square.width() // 4, 3 * square.width() // 4):
            top.shapes(grid_layer[name]).insert(db.Box(square.left + offset - 2 * micron, square.bottom,
                                                       square.left + offset + 2 * micron, square.top))
    return draw


def macro_swatch(square):
    top.shapes(outline_layer).insert(square)


def path_swatch(square):
    middle = square.center().y
    draw_path([db.Point(square.left + 11 * micron, middle), db.Point(square.right - 11 * micron, middle)], 4 * micron, 9 * micron)


x = entry(x0, y, "TopMetal1 stripes", stripe_swatch("TopMetal1"))
x = entry(x, y, "Metal5 stripes", stripe_swatch("Metal5"))
entry(x, y, "SRAM macro", macro_swatch)
y -= swatch + 2 * gap
entry(x0, y, "worst setup path, start and end", path_swatch)
y -= swatch + 3 * gap

# Path figures: slack, capture edge, ends
limit = (die.right - x0) / scale
y = write(f"worst setup path, func mode, slow corner: slack {worst['slack']:+.3f} ns", 26, x0, y, limit).bottom - gap
cells = sum(kind == "inst" for kind, _ in worst["points"])
capture = f"{worst['capture'][0]} capture edge at {worst['capture'][1]:.3f} ns, " if worst["capture"] else ""
y = write(f"{capture}{cells} cells, the flow's own extraction", 22, x0, y, limit).bottom - gap
bitmap("from " + worst["start"], x0, y)
bitmap("to   " + worst["end"], x0, y - 22 * micron)

# Last listed is drawn on top
view, index = new_view(layout)
for level, colour in enumerate(PALETTE):
    show(view, index, step_layers[level], colour, 0)
for name in reversed(GRID_LAYERS):
    show(view, index, grid_layer[name], GRID_COLOUR[name], GRID_DITHER[name])
show(view, index, outline_layer, 0x000000, 1, line=2)
show(view, index, frame_layer, 0x000000, 1)
show(view, index, halo_layer, 0xFFFFFF, 0)
show(view, index, path_layer, 0x000000, 0)
show(view, index, start_layer, 0xFFFFFF, 0, line=2, frame=0x000000)
show(view, index, label_back_layer, 0xFFFFFF, 0)
show(view, index, name_layer, 0x000000, 0)
show(view, index, text_layer, 0x000000, 0)

# Margin below for the bitmap names, which have no box of their own
extent = top.dbbox().enlarged(10, 10)
save(view, db.DBox(extent.left, extent.bottom - 30, extent.right, extent.top), picture, width)
