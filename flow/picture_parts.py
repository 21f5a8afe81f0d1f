# =============================================================================
# picture_parts.py : LEF, DEF and drawing helpers of the layout pictures
# =============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    script = os.path.splitext(os.path.basename(sys.argv[0]))[0]
    sys.exit(f"{script}: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# =============================================================================
# LEF and DEF
# =============================================================================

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


def placed_box(x, y, orient, size, scale):
    along, across = round(size[0] * scale), round(size[1] * scale)
    if orient in ("E", "W", "FE", "FW"):
        along, across = across, along
    return db.Box(x, y, x + along, y + across)


def macro_title(name, model):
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
    return title


# =============================================================================
# Drawing
# =============================================================================

font = db.TextGenerator.default_generator()
font_height = font.height() * font.dbu()
char_pitch = font.width() * font.dbu()


# Titles as polygons, so that they scale with the picture; sizes in microns
def lettering(string, height, dbu, limit=None):
    magnify = height / font_height
    if limit:
        magnify = min(magnify, limit / (char_pitch * len(string)))
    return font.text(string, dbu, magnify)


# White view whose default hatched layer list is replaced by the caller's
def new_view(layout):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("default-font-size", "1")
    index = view.show_layout(layout, True)
    view.clear_layers()
    return view, index


def show(view, index, layer, colour, dither, line=1, frame=None):
    layout = view.cellview(index).layout()
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


def save(view, extent, picture, width):
    view.max_hier()
    view.zoom_box(extent)
    try:
        view.save_image(picture, width, max(1, round(width * extent.height() / extent.width())))
    except RuntimeError as error:
        fail(f"cannot write {picture}: {error}")
    print(f"wrote {picture}")
