#!/usr/bin/env python3
"""The top's TopMetal2 supply straps over every placement of a block, in the block's own
coordinates, merged over all placements. The block's fill keeps clear of them."""

import re
import sys


def fail(message):
    sys.stderr.write(f"strap_lanes: {message}\n")
    sys.exit(2)


def main(argv):
    if len(argv) != 5:
        fail("usage: strap_lanes.py TOP.def BLOCK.lef MASTER LAYER")
    def_path, lef_path, master, layer = argv[1:]
    try:
        lef = open(lef_path).read()
        design = open(def_path).read()
    except OSError as error:
        fail(str(error))

    found = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
    if not found:
        fail(f"{lef_path} has no SIZE for {master}")
    width, height = float(found[1]), float(found[2])
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", design)
    if not units:
        fail(f"{def_path} gives no database units")
    dbu = float(units[1])

    places = []
    for name, orient_x, orient_y, orient in re.findall(
            rf"- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", design):
        if orient != "N":
            fail(f"{name} is placed {orient}, and only N is handled")
        places.append((name, int(orient_x) / dbu, int(orient_y) / dbu))
    if not places:
        fail(f"{def_path} places no {master}")

    special = design[design.find("\nSPECIALNETS"):design.find("\nEND SPECIALNETS")]
    straps = []
    for wire_width, x1, y1, x2, y2 in re.findall(
            rf"{re.escape(layer)} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(wire_width) / 2 / dbu
        x1, y1, x2, y2 = (int(value) / dbu for value in (x1, y1, x2, y2))
        if y1 != y2:
            fail(f"a {layer} stripe at x {x1} runs upright, and only straps across are handled")
        straps.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    if not straps:
        fail(f"{def_path} has no {layer} stripes")

    lanes = set()
    for _, place_x, place_y in places:
        for x1, y1, x2, y2 in straps:
            box = (max(x1 - place_x, 0.0), max(y1 - place_y, 0.0), min(x2 - place_x, width), min(y2 - place_y, height))
            if box[0] < box[2] and box[1] < box[3]:
                lanes.add(tuple(round(value, 3) for value in box))
    print(f"# {layer} straps of {def_path} over {len(places)} placements of {master}")
    for box in sorted(lanes, key=lambda lane: (lane[1], lane[0])):
        print(layer, *(f"{value:.3f}" for value in box))


if __name__ == "__main__":
    main(sys.argv)
