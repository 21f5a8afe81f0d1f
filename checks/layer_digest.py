# =============================================================================
# layer_digest.py : digest of a GDS by layer and tile
# =============================================================================

import argparse
import decimal
import hashlib
import json
import os
import re
import sys
import tempfile

import klayout.db as db

TILE_UM = 200
GDS_HEADER = b"\x00\x06\x00\x02"
VIA_PREFIX = "VIA_"
HASH = re.compile(r"[0-9a-f]{64}$")
LAYER = re.compile(r"(\d+)/(\d+)$")
NAME = re.compile(r"[A-Za-z][\w.]*$|-$")
DRAWING_PURPOSES = {"NET", "SPNET", "VIA", "ALL"}
PURPOSE_SUFFIXES = {"PIN": "pin", "LEFPIN": "pin", "FILL": "fill", "LEFOBS": "blockage"}


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):

    def error(self, message):
        fail(message)


def fail(message):
    print(f"LAYER DIGEST FAIL {message}")
    sys.exit(1)


def micrometres(value, units):
    return format(decimal.Decimal(value) / decimal.Decimal(units), "f")


def layer_count(count):
    return f"{count} layer" + ("s" if count != 1 else "")


def layer_key(text):
    match = LAYER.match(text)
    return (int(match.group(1)), int(match.group(2))) if match else None


# =============================================================================
# Layer names
# =============================================================================

# Each GDS layer is named after its line in the layer map. The drawing keeps
# the bare name (Metal3); pin, fill, blockage and label layers get a suffix
# (Metal3.pin, Metal3.label), so that allowing Metal3 never allows its pins.
def read_layer_map():
    path = os.environ.get("LAYER_MAP", "")
    if not path:
        raise CheckError("LAYER_MAP is not set, it must name the platform's layer map")
    candidates = {}
    with open(path, encoding="utf-8") as source:
        for line_number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise CheckError(f"{path} line {line_number} cannot be parsed: {line.strip()}")
            layer, purposes = words[0], words[1].split(",")
            if layer == "NAME":
                name, drawing = purposes[0].split("/")[0] + ".label", False
            elif DRAWING_PURPOSES.intersection(purposes):
                name, drawing = layer, True
            else:
                name, drawing = f"{layer}.{PURPOSE_SUFFIXES.get(purposes[0], purposes[0].lower())}", False
            if not NAME.match(name):
                raise CheckError(f"{path} line {line_number} gives an unusable layer name {name}")
            candidates.setdefault((int(words[2]), int(words[3])), []).append((drawing, name))

    names = {}
    for key, entries in candidates.items():
        drawings = sorted({name for drawing, name in entries if drawing})
        if len(drawings) > 1:
            raise CheckError(f"{path} maps {' and '.join(drawings)} to the same GDS layer {key[0]}/{key[1]}")
        names[key] = drawings[0] if drawings else entries[0][1]
    if not names:
        raise CheckError(f"{path} maps no layer")
    return names


# =============================================================================
# GDS reading
# =============================================================================

def read_gds(path):
    with open(path, "rb") as source:
        if source.read(4) != GDS_HEADER:
            raise CheckError(f"{path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {str(error).splitlines()[0]}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, exactly one is expected")
    units = round(1 / layout.dbu)
    if abs(units * layout.dbu - 1) > 1e-9:
        raise CheckError(f"{path} has a database unit of {layout.dbu} um, which is not a whole fraction of 1 um")
    return layout, tops[0], units


# =============================================================================
# Hashing
# =============================================================================

# Every cell other than a via is hashed once per layer, from its own shapes
# and the content hash and transformation of each instance below it. Vias
# from the DEF reader are flattened into the wiring instead, so that a rebuild
# that names or groups its via cells otherwise still matches. Cell names,
# cell order and shape order never enter a hash.
def own_records(cell, layer_index, hashed):
    others = [index for index in hashed if index != cell.cell_index()]
    records = []

    # Polygons, with boxes and paths converted
    iterator = cell.begin_shapes_rec(layer_index)
    iterator.unselect_cells(others)
    for polygon in db.Region(iterator).each():
        records.append((polygon.bbox(), "P " + db.Polygon.to_s(polygon)))

    # Labels
    iterator = cell.begin_shapes_rec(layer_index)
    iterator.unselect_cells(others)
    for text in db.Texts(iterator).each():
        records.append((text.bbox(), f"T {json.dumps(text.string)} {text.trans} {text.size}"))
    return records


def child_placements(layout, cell_index, flattened):
    placements = {}
    for instance in layout.cell(cell_index).each_inst():
        if instance.cell_index in flattened:
            continue
        entry = placements.setdefault(instance.cell_index, [])
        for trans in instance.cell_inst.each_cplx_trans():
            entry.append((trans, str(trans)))
    return placements


def tile_lines(records, tile, units):
    tiles = {}
    for box, count, record in records:
        entry = tiles.setdefault((box.left // tile, box.bottom // tile), [0, []])
        entry[0] += count
        entry[1].append(record)

    lines = []
    for column, row in sorted(tiles):
        count, tile_records = tiles[column, row]
        tile_records.sort()
        digest = hashlib.sha256()
        for record in tile_records:
            digest.update(record.encode() + b"\n")
        lines.append((micrometres(column * tile, units), micrometres(row * tile, units), count, digest.hexdigest()))
    return lines


# A layer's hash is taken over its tile lines, which lets a parsed digest be
# checked against itself for a cut or edited file.
def layer_hash(tiles):
    digest = hashlib.sha256()
    for x, y, count, tile_digest in tiles:
        digest.update(f"{x} {y} {count} {tile_digest}\n".encode())
    return digest.hexdigest()


def build_digest(path, layout, top, units, tile_um, names):
    tile = tile_um * units
    used = set(top.called_cells()) | {top.cell_index()}
    flattened = {index for index in used
                 if layout.cell(index).name.startswith(VIA_PREFIX) and layout.cell(index).child_cells() == 0}
    hashed = [index for index in layout.each_cell_bottom_up() if index in used and index not in flattened]
    placements = {index: child_placements(layout, index, flattened) for index in hashed}

    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        if key in layers:
            raise CheckError(f"layer {key[0]}/{key[1]} is read twice")

        # Cells bottom-up
        contents = {}
        for index in hashed:
            cell = layout.cell(index)
            records = [(box, 1, record) for box, record in own_records(cell, layer_index, hashed)]
            for child, members in placements[index].items():
                if child not in contents:
                    continue
                count, digest, box = contents[child]
                for trans, trans_text in members:
                    records.append((trans * box, count, f"I {digest} {trans_text}"))
            if not records:
                continue

            if index != top.cell_index():
                records.sort(key=lambda entry: entry[2])
                digest = hashlib.sha256()
                for _, _, record in records:
                    digest.update(record.encode() + b"\n")
                contents[index] = (sum(entry[1] for entry in records), digest.hexdigest(), cell.bbox(layer_index))
            else:
                tiles = tile_lines(records, tile, units)
                layers[key] = {"name": names.get(key, "-"),
                               "shapes": sum(entry[2] for entry in tiles),
                               "hash": layer_hash(tiles),
                               "tiles": tiles}
    if not layers:
        raise CheckError(f"{path} is empty, its top cell {top.name} holds no shape on any layer")
    return layers


def format_digest(layers, units, tile_um):
    ordered = sorted(layers)
    lines = ["# Layout",
             f"units      {units}",
             f"tile_size  {tile_um} um",
             f"layers     {len(layers)}",
             f"shapes     {sum(entry['shapes'] for entry in layers.values())}",
             "",
             "# Layers: GDS layer/datatype, name in the layer map, shapes, SHA-256 of its tiles"]
    width = max(len(layers[key]["name"]) for key in ordered)
    for key in ordered:
        entry = layers[key]
        lines.append(f"layer  {key[0]:>3}/{key[1]:<3}  {entry['name']:<{width}}  {entry['shapes']:>9}  {entry['hash']}")

    lines += ["", f"# Tiles of {tile_um} um: GDS layer/datatype, lower-left x and y in um, shapes, SHA-256"]
    for key in ordered:
        for x, y, count, digest in layers[key]["tiles"]:
            lines.append(f"tile  {key[0]:>3}/{key[1]:<3}  {x:>8}  {y:>8}  {count:>8}  {digest}")
    return lines


# =============================================================================
# Digest parsing
# =============================================================================

def parse_digest(lines, where):
    scalars = {}
    layers = {}
    tiles = {}
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        unparsed = CheckError(f"{where} line {line_number} cannot be parsed: {line.strip()}")

        if kind == "layer":
            key = layer_key(words[1]) if len(words) == 5 else None
            if key is None or key in layers or not NAME.match(words[2]) \
               or not words[3].isdigit() or not HASH.match(words[4]):
                raise unparsed
            layers[key] = {"name": words[2], "shapes": int(words[3]), "hash": words[4]}
        elif kind == "tile":
            key = layer_key(words[1]) if len(words) == 6 else None
            if key is None or not words[4].isdigit() or not HASH.match(words[5]):
                raise unparsed
            try:
                corner = (decimal.Decimal(words[2]), decimal.Decimal(words[3]))
            except decimal.InvalidOperation:
                raise unparsed
            if not all(value.is_finite() for value in corner):
                raise unparsed
            entries = tiles.setdefault(key, {})
            if corner in entries:
                raise unparsed
            entries[corner] = (words[2], words[3], int(words[4]), words[5])
        elif kind in ("units", "tile_size", "layers", "shapes"):
            valid = {"units": len(words) == 2 and words[1].isdigit() and int(words[1]) > 0,
                     "tile_size": len(words) == 3 and words[1].isdigit() and int(words[1]) > 0 and words[2] == "um",
                     "layers": len(words) == 2 and words[1].isdigit(),
                     "shapes": len(words) == 2 and words[1].isdigit()}[kind]
            if not valid or kind in scalars:
                raise unparsed
            scalars[kind] = int(words[1])
        else:
            raise unparsed

    missing = [kind for kind in ("units", "tile_size", "layers", "shapes") if kind not in scalars]
    if missing:
        raise CheckError(f"{where} has no {', '.join(missing)} line")

    # Self-consistency, which catches a cut or hand-edited file
    if not layers:
        raise CheckError(f"{where} lists no layer")
    if len(layers) != scalars["layers"]:
        raise CheckError(f"{where} declares {scalars['layers']} layers and lists {len(layers)}")
    if sum(entry["shapes"] for entry in layers.values()) != scalars["shapes"]:
        raise CheckError(f"{where} declares {scalars['shapes']} shapes and its layers hold another count")
    for key in tiles:
        if key not in layers:
            raise CheckError(f"{where} has tiles of layer {key[0]}/{key[1]} but no layer line for it")
    for key, entry in layers.items():
        entry["tiles"] = [tiles.get(key, {})[corner] for corner in sorted(tiles.get(key, {}))]
        if sum(tile[2] for tile in entry["tiles"]) != entry["shapes"] or layer_hash(entry["tiles"]) != entry["hash"]:
            raise CheckError(f"{where}: the tiles of layer {key[0]}/{key[1]} do not add up to its layer line")
    return scalars, layers


# =============================================================================
# Commands
# =============================================================================

def write(arguments):
    label = " ".join(arguments.label.split()).rstrip(".")
    if not label:
        raise CheckError("the digest needs a --label that names the layout")
    names = read_layer_map()
    layout, top, units = read_gds(arguments.layout)
    layers = build_digest(arguments.layout, layout, top, units, TILE_UM, names)
    lines = format_digest(layers, units, TILE_UM)
    name = os.path.basename(arguments.digest)
    rule = "# " + "=" * 77
    header = [rule,
              f"# {name} : per-layer digest of a released GDS",
              rule,
              f"# Generated by checks/layer_digest.py from {label}.",
              "# Do not edit by hand. Write it again with make layer-digest.",
              ""]
    _, parsed = parse_digest(lines, arguments.layout)

    # Written whole or not at all
    directory = os.path.dirname(os.path.abspath(arguments.digest))
    handle, temporary = tempfile.mkstemp(dir=directory, prefix=".layer_digest.")
    try:
        with os.fdopen(handle, "w", encoding="utf-8", newline="\n") as target:
            target.write("\n".join(header + lines) + "\n")
        os.chmod(temporary, 0o644)
        os.replace(temporary, arguments.digest)
    except BaseException:
        os.unlink(temporary)
        raise
    shapes = sum(entry["shapes"] for entry in parsed.values())
    tiles = sum(len(entry["tiles"]) for entry in parsed.values())
    print(f"LAYER DIGEST {len(parsed)} layers, {shapes} shapes, {tiles} tiles "
          f"of {arguments.layout} written to {arguments.digest}")


def compare(arguments):
    names = read_layer_map()
    with open(arguments.digest, encoding="utf-8") as source:
        scalars, committed = parse_digest(source.read().splitlines(), arguments.digest)

    # Allowed layers, by name or as layer/datatype
    known = (set(names.values()) | {entry["name"] for entry in committed.values()}) - {"-"}
    allowed_keys = set()
    allowed_names = set()
    for name in arguments.allow:
        if layer_key(name) is not None:
            allowed_keys.add(layer_key(name))
        elif name in known:
            allowed_names.add(name)
        else:
            raise CheckError(f"--allow {name} names no layer of the layer map or the digest")

    layout, top, units = read_gds(arguments.layout)
    if units != scalars["units"]:
        raise CheckError(f"{arguments.layout} has {units} database units per um, the digest {scalars['units']}")
    tile_um = scalars["tile_size"]
    rebuilt = build_digest(arguments.layout, layout, top, units, tile_um, names)

    print(f"{'Layer':<8}  {'Name':<16}  {'Result':<16}  {'Digest':>9}  {'Layout':>9}  Changed tiles (lower-left, um)")
    refused = []
    allowed = []
    for key in sorted(set(committed) | set(rebuilt)):
        before = committed.get(key)
        after = rebuilt.get(key)
        name = (before or after)["name"]
        if before and after and before["name"] != after["name"]:
            raise CheckError(f"layer {key[0]}/{key[1]} is {before['name']} in the digest "
                             f"and {after['name']} in the layer map")

        # Tiles with other shapes
        old_tiles = {(tile[0], tile[1]): tile[2:] for tile in (before["tiles"] if before else [])}
        new_tiles = {(tile[0], tile[1]): tile[2:] for tile in (after["tiles"] if after else [])}
        changed = [corner for corner in set(old_tiles) | set(new_tiles) if old_tiles.get(corner) != new_tiles.get(corner)]
        changed.sort(key=lambda corner: (decimal.Decimal(corner[0]), decimal.Decimal(corner[1])))
        unchanged = before is not None and after is not None and before["hash"] == after["hash"] and not changed

        if unchanged:
            result = "equal"
        elif key in allowed_keys or name in allowed_names:
            result = "changed, allowed"
            allowed.append(name if name != "-" else f"{key[0]}/{key[1]}")
        else:
            result = "changed"
            refused.append(name if name != "-" else f"{key[0]}/{key[1]}")
        shapes_before = str(before["shapes"]) if before else "none"
        shapes_after = str(after["shapes"]) if after else "none"
        places = " ".join(f"{x},{y}" for x, y in changed)
        print(f"{key[0]:>3}/{key[1]:<3}   {name:<16}  {result:<16}  {shapes_before:>9}  {shapes_after:>9}  {places}".rstrip())

    pair = f"{arguments.layout} against {arguments.digest}"
    equal_layers = layer_count(len(set(committed) | set(rebuilt)) - len(refused) - len(allowed))
    if refused:
        fail(f"{layer_count(len(refused))} changed and not allowed ({', '.join(refused)}), "
             f"{len(allowed)} allowed, {equal_layers} equal: {pair}")
    if allowed:
        print(f"LAYER DIGEST PASS {equal_layers} equal, {len(allowed)} changed and allowed "
              f"({', '.join(allowed)}): {pair}")
    else:
        print(f"LAYER DIGEST PASS {equal_layers} equal: {pair}")


def main():
    parser = Parser(description="Digest of a GDS layout by layer and tile")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)
    writer = commands.add_parser("write", help="write the digest of a GDS")
    writer.add_argument("layout")
    writer.add_argument("digest")
    writer.add_argument("--label", required=True, help="layout that the digest is taken from")
    comparer = commands.add_parser("compare", help="compare a GDS with a digest")
    comparer.add_argument("layout")
    comparer.add_argument("digest")
    comparer.add_argument("--allow", action="extend", nargs="+", default=[], metavar="NAME",
                          help="layer that may change, by name (Metal3) or as layer/datatype (30/0)")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            write(arguments)
        else:
            compare(arguments)
    except CheckError as error:
        fail(str(error))
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))
    except Exception as error:
        fail(f"internal error: {error!r}")


if __name__ == "__main__":
    main()
