# =============================================================================
# base_layers.py : digest of a layout's placed cells
# =============================================================================

import argparse
import collections
import decimal
import hashlib
import os
import re
import sys
import tempfile

TILE_UM = 200
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}
INTEGER = re.compile(r"-?\d+$")
HASH = re.compile(r"[0-9a-f]{64}$")
TOKEN = re.compile(r'"[^"]*"|\S+')


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):

    def error(self, message):
        fail(message)


def fail(message):
    print(f"BASE LAYERS FAIL {message}")
    sys.exit(1)


def micrometres(value, units):
    return format(decimal.Decimal(value) / decimal.Decimal(units), "f")


# =============================================================================
# DEF reading
# =============================================================================

def parse_point(words, where):
    if len(words) != 4 or words[0] != "(" or words[3] != ")" \
       or not INTEGER.match(words[1]) or not INTEGER.match(words[2]):
        raise CheckError(f"{where}: expected ( x y ), found {' '.join(words)}")
    return int(words[1]), int(words[2])


def parse_component(statement, where):
    if len(statement) < 3 or statement[0] != "-" or statement[1] == "+" or statement[2] == "+":
        raise CheckError(f"{where}: cannot parse component: {' '.join(statement)}")
    name, master = statement[1], statement[2]
    placement = None

    index = 3
    while index < len(statement):
        if statement[index] != "+" or index + 1 >= len(statement):
            raise CheckError(f"{where}: cannot parse component {name}: {' '.join(statement[index:])}")
        keyword = statement[index + 1]
        index += 2
        arguments = []
        while index < len(statement) and statement[index] != "+":
            arguments.append(statement[index])
            index += 1

        # Placement
        if keyword in PLACEMENTS:
            if len(arguments) != 5 or arguments[4] not in ORIENTATIONS:
                raise CheckError(f"{where}: cannot parse placement of {name}: {keyword} {' '.join(arguments)}")
            x, y = parse_point(arguments[:4], where)
            if placement is not None:
                raise CheckError(f"{where}: component {name} is placed twice")
            placement = (keyword, x, y, arguments[4])
            continue
        if keyword == "UNPLACED" and not arguments:
            if placement is not None:
                raise CheckError(f"{where}: component {name} is placed twice")
            placement = ("UNPLACED",)
            continue

        # Attributes that leave the masks alone. MASKSHIFT is refused, since it
        # changes a cell's masks where layers are split over several masks.
        if keyword == "SOURCE" and len(arguments) == 1 and arguments[0] in SOURCES:
            continue
        if keyword in ("EEQMASTER", "REGION") and len(arguments) == 1:
            continue
        if keyword == "WEIGHT" and len(arguments) == 1 and INTEGER.match(arguments[0]):
            continue
        if keyword == "HALO" and arguments[:1] == ["SOFT"]:
            arguments = arguments[1:]
        if keyword == "HALO" and len(arguments) == 4 and all(INTEGER.match(word) for word in arguments):
            continue
        if keyword == "ROUTEHALO" and len(arguments) == 3 and INTEGER.match(arguments[0]):
            continue
        if keyword == "PROPERTY" and arguments and len(arguments) % 2 == 0:
            continue
        raise CheckError(f"{where}: cannot parse attribute of {name}: + {keyword} {' '.join(arguments)}")

    return name, master, placement


def read_header(source, layout):
    in_properties = False
    die_words = None
    for line_number, line in enumerate(source, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        # Die outline, possibly over several lines
        if die_words is not None or words[0] == "DIEAREA":
            die_words = (die_words or []) + words
            if ";" in die_words:
                layout["die_area"] = die_words[1:die_words.index(";")]
                die_words = None
            continue

        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            in_properties = False
        elif in_properties:
            continue
        elif words[0] == "DESIGN" and len(words) == 3 and words[2] == ";":
            layout["design"] = words[1]
        elif words[0] == "UNITS":
            if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() or words[4] != ";":
                raise CheckError(f"line {line_number}: cannot parse {line.strip()}")
            layout["units"] = int(words[3])
        elif words[0] == "COMPONENTS":
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise CheckError(f"line {line_number}: cannot parse {line.strip()}")
            return line_number, int(words[1])
    raise CheckError("has no COMPONENTS section")


def read_components(source, first_line, cells, unplaced):
    statement = []
    start = first_line
    components = 0
    for line_number, line in enumerate(source, first_line + 1):
        for token in TOKEN.findall(line):
            if token.startswith("#"):
                break
            if token == ";":
                name, master, placement = parse_component(statement, f"line {start}")
                components += 1
                if name in cells or name in unplaced:
                    raise CheckError(f"line {start}: component {name} is listed twice")
                if placement is None or placement[0] == "UNPLACED":
                    unplaced.append(name)
                else:
                    cells[name] = (master,) + placement
                statement = []
                continue
            if not statement:
                start = line_number
            statement.append(token)
            if statement == ["END", "COMPONENTS"]:
                return components
    raise CheckError("has no END COMPONENTS, it ends inside the components")


def read_def(path):
    layout = {"design": None, "units": None, "die_area": None}
    cells = {}
    unplaced = []
    try:
        with open(path, encoding="utf-8") as source:
            header_line, declared = read_header(source, layout)
            components = read_components(source, header_line, cells, unplaced)
    except CheckError as error:
        raise CheckError(f"{path} {error}")

    # The nets follow the components, so a cut file ends before END DESIGN
    with open(path, "rb") as source:
        source.seek(max(0, os.path.getsize(path) - 4096))
        tail = source.read().decode("utf-8", "replace").split()
    if tail[-2:] != ["END", "DESIGN"]:
        raise CheckError(f"{path} does not end with END DESIGN, it is cut short")

    if components != declared:
        raise CheckError(f"{path} declares COMPONENTS {declared} and lists {components}")
    if unplaced:
        raise CheckError(f"{path}: component {unplaced[0]} is not placed ({len(unplaced)} in all)")
    for field in ("design", "units", "die_area"):
        if layout[field] is None:
            raise CheckError(f"{path} has no {field.upper().replace('_', '')} statement before the components")
    try:
        die_origin(layout["die_area"])
    except CheckError as error:
        raise CheckError(f"{path} {error}")
    return layout, cells


# =============================================================================
# Digest
# =============================================================================

def die_origin(die_area):
    words = " ".join(die_area).replace("(", " ( ").replace(")", " ) ").split()
    if not words or len(words) % 4:
        raise CheckError(f"DIEAREA: cannot parse {' '.join(die_area)}")
    points = [parse_point(words[i:i + 4], "DIEAREA") for i in range(0, len(words), 4)]
    return min(x for x, _ in points), min(y for _, y in points), words


def build_digest(layout, cells, tile_um):
    units = layout["units"]
    tile = tile_um * units
    x0, y0, die_words = die_origin(layout["die_area"])

    # Canonical listing, sorted by name, hashed whole and by tile
    listing = hashlib.sha256()
    tiles = collections.defaultdict(lambda: [0, hashlib.sha256()])
    masters = collections.Counter()
    for name in sorted(cells):
        master, status, x, y, orientation = cells[name]
        record = f"{name} {master} {status} {x} {y} {orientation}\n".encode()
        listing.update(record)
        entry = tiles[(x - x0) // tile, (y - y0) // tile]
        entry[0] += 1
        entry[1].update(record)
        masters[master] += 1

    lines = ["# Layout",
             f"design     {layout['design']}",
             f"units      {units}",
             f"die_area   {' '.join(die_words)}",
             f"tile_size  {tile_um} um",
             f"cells      {len(cells)}",
             f"listing    {listing.hexdigest()}",
             "",
             "# Cells of each master"]
    width = max(len(master) for master in masters) if masters else 0
    for master in sorted(masters):
        lines.append(f"master  {master:<{width}}  {masters[master]:>6}")
    lines += ["", f"# Tiles of {tile_um} um: lower-left x and y in um, cells, SHA-256"]
    for column, row in sorted(tiles):
        count, digest = tiles[column, row]
        x = micrometres(x0 + column * tile, units)
        y = micrometres(y0 + row * tile, units)
        lines.append(f"tile  {x:>8}  {y:>8}  {count:>6}  {digest.hexdigest()}")
    return lines


def parse_digest(lines, where):
    scalars = {}
    masters = {}
    tiles = {}
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        unparsed = CheckError(f"{where} line {line_number} cannot be parsed: {line.strip()}")

        if kind == "master":
            if len(words) != 3 or not words[2].isdigit() or words[1] in masters:
                raise unparsed
            masters[words[1]] = int(words[2])
        elif kind == "tile":
            if len(words) != 5 or not words[3].isdigit() or not HASH.match(words[4]):
                raise unparsed
            try:
                corner = (decimal.Decimal(words[1]), decimal.Decimal(words[2]))
            except decimal.InvalidOperation:
                raise unparsed
            if corner in tiles:
                raise unparsed
            tiles[corner] = (int(words[3]), words[4])
        elif kind in ("design", "units", "die_area", "tile_size", "cells", "listing"):
            value = " ".join(words[1:])
            valid = {"design": len(words) == 2,
                     "units": len(words) == 2 and words[1].isdigit(),
                     "die_area": len(words) > 1,
                     "tile_size": len(words) == 3 and words[1].isdigit() and int(words[1]) > 0 and words[2] == "um",
                     "cells": len(words) == 2 and words[1].isdigit(),
                     "listing": len(words) == 2 and HASH.match(words[1]) is not None}[kind]
            if not valid or kind in scalars:
                raise unparsed
            scalars[kind] = value
        else:
            raise unparsed

    missing = [kind for kind in ("design", "units", "die_area", "tile_size", "cells", "listing") if kind not in scalars]
    if missing:
        raise CheckError(f"{where} has no {', '.join(missing)} line")
    return scalars, masters, tiles


# =============================================================================
# Commands
# =============================================================================

def write(arguments):
    label = " ".join(arguments.label.split()).rstrip(".")
    if not label:
        raise CheckError("the digest needs a --label that names the layout")
    layout, cells = read_def(arguments.layout)
    lines = build_digest(layout, cells, TILE_UM)
    name = os.path.basename(arguments.digest)
    rule = "# " + "=" * 77
    header = [rule,
              f"# {name} : base-layer digest of a released layout",
              rule,
              f"# Generated by checks/base_layers.py from {label}.",
              "# Do not edit by hand. Write it again with make base-layers-digest.",
              ""]

    # Written whole or not at all
    directory = os.path.dirname(os.path.abspath(arguments.digest))
    handle, temporary = tempfile.mkstemp(dir=directory, prefix=".base_layers.")
    try:
        with os.fdopen(handle, "w", encoding="utf-8", newline="\n") as target:
            target.write("\n".join(header + lines) + "\n")
        os.chmod(temporary, 0o644)
        os.replace(temporary, arguments.digest)
    except BaseException:
        os.unlink(temporary)
        raise
    _, masters, tiles = parse_digest(lines, arguments.digest)
    print(f"BASE LAYERS DIGEST {len(cells)} cells, {len(masters)} masters, {len(tiles)} tiles "
          f"of {arguments.layout} written to {arguments.digest}")


def compare(arguments):
    with open(arguments.digest, encoding="utf-8") as source:
        committed = parse_digest(source.read().splitlines(), arguments.digest)
    layout, cells = read_def(arguments.layout)
    tile_um = int(committed[0]["tile_size"].split()[0])
    rebuilt = parse_digest(build_digest(layout, cells, tile_um), arguments.layout)
    differences = []

    # Layout lines
    for kind in committed[0]:
        if committed[0][kind] != rebuilt[0][kind]:
            differences.append(f"{kind}: {committed[0][kind]} in the digest, {rebuilt[0][kind]} in the layout")

    # Masters with other counts
    for master in sorted(set(committed[1]) | set(rebuilt[1])):
        expected = committed[1].get(master, 0)
        found = rebuilt[1].get(master, 0)
        if expected != found:
            differences.append(f"master {master}: {expected} in the digest, {found} in the layout")

    # Tiles with other cells or placements
    for x, y in sorted(set(committed[2]) | set(rebuilt[2])):
        expected = committed[2].get((x, y), (0, None))
        found = rebuilt[2].get((x, y), (0, None))
        if expected != found:
            area = f"tile x {x}-{x + tile_um} um, y {y}-{y + tile_um} um"
            if expected[0] == found[0]:
                differences.append(f"{area}: {found[0]} cells in both, placements differ")
            else:
                differences.append(f"{area}: {expected[0]} cells in the digest, {found[0]} in the layout")

    if differences:
        for line in differences:
            print(line)
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        fail(f"{count} between {arguments.layout} and {arguments.digest}")
    print(f"BASE LAYERS PASS {len(cells)} cells of {arguments.layout} match {arguments.digest}")


def main():
    parser = Parser(description="Digest of the placed cells of a DEF layout")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)
    writer = commands.add_parser("write", help="write the digest of a layout")
    writer.add_argument("layout")
    writer.add_argument("digest")
    writer.add_argument("--label", required=True, help="layout that the digest is taken from")
    comparer = commands.add_parser("compare", help="compare a layout with a digest")
    comparer.add_argument("layout")
    comparer.add_argument("digest")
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
