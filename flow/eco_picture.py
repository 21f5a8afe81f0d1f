# =============================================================================
# eco_picture.py : moved clock pins and rerouted nets of a fix
# =============================================================================

import os
import re
import sys

import klayout.db as db

from picture_parts import fail, lettering, new_view, placed_box, read_sizes, read_text, save, show

if len(sys.argv) != 6:
    fail("usage: eco_picture.py START.def FIX.def TOUCHED MOVES.rpt OUT.png")
start_def, fix_def, touched_file, moves_report, picture = sys.argv[1:6]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
for variable in ("CELL_LEF", "MACRO_LEFS"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")

touched = set(read_text(touched_file).split())
if not touched:
    fail(f"{touched_file} names no net")

# Moved pins: instance and the net that each pin joined
moves = []
for line in read_text(moves_report).splitlines()[1:]:
    words = line.split()
    if len(words) >= 3 and "/" in words[0]:
        moves.append((words[0].rsplit("/", 1)[0], words[2]))
if not moves:
    fail(f"{moves_report} lists no move")

# =============================================================================
# DEF reading
# =============================================================================

SEGMENT = re.compile(r"(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no units or die area")
    places = {}
    section = None
    wires = {}
    net = None
    for line in text.splitlines():
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1) if match.group(1) in touched else None
                if net:
                    wires[net] = []
                continue
            if net:
                for segment in SEGMENT.finditer(line):
                    x1, y1 = int(segment.group(2)), int(segment.group(3))
                    x2 = x1 if segment.group(4) == "*" else int(segment.group(4))
                    y2 = y1 if segment.group(5) == "*" else int(segment.group(5))
                    wires[net].append((x1, y1, x2, y2))
    return int(units.group(1)), [int(value) for value in die.groups()], places, wires


units, die, places, fix_wires = read_def(fix_def)
_, _, _, start_wires = read_def(start_def)
missing = touched - set(fix_wires)
if missing:
    fail(f"{fix_def} lacks touched nets: {' '.join(sorted(missing))}")

sizes = read_sizes(os.environ["CELL_LEF"])
for lef in os.environ["MACRO_LEFS"].split():
    sizes.update(read_sizes(lef))

# =============================================================================
# Drawing
# =============================================================================

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("fix")
outline_layer = layout.layer(1, 0)
macro_layer   = layout.layer(2, 0)
before_layer  = layout.layer(3, 0)
after_layer   = layout.layer(4, 0)
pin_layer     = layout.layer(5, 0)
text_layer    = layout.layer(6, 0)

top.shapes(outline_layer).insert(db.Box(*die))
for name, (model, x, y, orient) in places.items():
    if model.startswith("RM_IHPSG13"):
        top.shapes(macro_layer).insert(placed_box(x, y, orient, sizes[model], units))

half = round(0.6 * units)
extent = db.Box()
for wires, layer in ((start_wires, before_layer), (fix_wires, after_layer)):
    for net in touched:
        for x1, y1, x2, y2 in wires.get(net, []):
            box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            top.shapes(layer).insert(box)
            extent += box

# Each moved pin as a square with the name of its new net
mark = round(6 * units)
for instance, net in moves:
    if instance not in places:
        fail(f"{fix_def} has no component {instance}")
    _, x, y, _ = places[instance]
    top.shapes(pin_layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
    label = lettering(f"{instance.replace('.u_icg.u_cell', '')} -> {net}", 9, layout.dbu)
    top.shapes(text_layer).insert(label.moved(x + 2 * mark, y + mark))
    extent += db.Box(x - mark, y - mark, x + 60 * mark, y + mark)

margin = round(40 * units)
extent = extent.enlarged(margin, margin) & db.Box(*die).enlarged(margin, margin)
title = lettering("moved clock pins (squares), touched nets before (grey) and after (blue)", 14, layout.dbu)
top.shapes(text_layer).insert(title.moved(extent.left + margin // 2, extent.top - margin // 2))

view, index = new_view(layout)
show(view, index, outline_layer, 0x000000, 1, frame=0x000000)
show(view, index, macro_layer, 0xD0D0D0, 0)
show(view, index, before_layer, 0xA0A0A0, 0)
show(view, index, after_layer, 0x1050E0, 0)
show(view, index, pin_layer, 0xE02020, 0)
show(view, index, text_layer, 0x000000, 0)
save(view, db.DBox(extent.left * layout.dbu, extent.bottom * layout.dbu, extent.right * layout.dbu, extent.top * layout.dbu),
     picture, width)
