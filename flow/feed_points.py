#!/usr/bin/env python3
# =============================================================================
# feed_points.py : supply feed points of an outline for sign-off
# =============================================================================
"""Write the sign-off feed points where the chip's TopMetal2 straps cross
the block's TopMetal1 stripes, read from a floorplan DEF."""

import argparse
import re
import sys

STRAP_PITCH = 200.0
FIRST_STRAP = {"VDD": 120.0, "VSS": 20.0}
PER_LINE = 6


def stripes(def_text):
    """Centre lines of the TopMetal1 stripes of each supply net, in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    height = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", def_text).group(1)) / units
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", def_text, re.S)
    if not section:
        sys.exit("feed_points: no SPECIALNETS in the DEF")
    found = {}
    for net in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = net.split()[0]
        if name not in FIRST_STRAP:
            continue
        xs = set()
        for x0, y0, x1, y1 in re.findall(
                r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net):
            if x0 == x1 and int(y1) - int(y0) > 0.9 * height * units:
                xs.add(int(x0) / units)
        found[name] = sorted(xs)
    for name in FIRST_STRAP:
        if not found.get(name):
            sys.exit(f"feed_points: no TopMetal1 stripe of {name}")
    return found, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--level", required=True, help="level named in the header")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        found, height = stripes(handle.read())

    lines = [
        "# " + "=" * 77,
        f"# {arguments.out.split('/')[-1]} : supply feed points of the {arguments.level}",
        "# " + "=" * 77,
        "",
        f"# Written by flow/feed_points.py from the floorplan DEF; do not edit.",
        "# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1",
        "# stripes: VDD straps from 120 um and VSS straps from 20 um, each net every",
        "# 200 um up the block",
        "",
        "[power]",
    ]
    for name, first in FIRST_STRAP.items():
        points = []
        y = first
        while y < height:
            points += [f'["TopMetal1", {x:8.2f}, {y:7.1f}]' for x in found[name]]
            y += STRAP_PITCH
        rows = [", ".join(points[i:i + PER_LINE]) for i in range(0, len(points), PER_LINE)]
        lines.append(f"sources.{name} = [")
        lines.append(",\n".join("  " + row for row in rows))
        lines.append("]")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"feed_points: {sum(len(v) for v in found.values())} stripes, height {height:.2f} um")


if __name__ == "__main__":
    main()
