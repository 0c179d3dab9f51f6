import json
import re
import sys

import pya

# Layer table
# name, drawn, direction, the rule names of its fill, and the layers that its fill keeps
# away from, each with the rule that gives the distance.
LAYERS = [
    ("Activ", (1, 0), "horizontal", ("AFil_size_x", "AFil_size_y", "AFil_space"), [
        ([(1, 0)], "AFil_c1"),
        ([(6, 0), (5, 0)], "AFil_c"),
        ([(31, 0), (32, 0)], "AFil_d"),
        ([(26, 0)], "AFil_e"),
        ([(46, 21), (7, 21), (28, 0)], "AFil_i"),
    ]),
    ("GatPoly", (5, 0), "horizontal", ("GFil_size_x", "GFil_size_y", "GFil_space"), [
        ([(1, 0), (1, 22), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)], "GFil_d"),
        ([(31, 0), (32, 0)], "GFil_e"),
        ([(26, 0)], "GFil_f"),
    ]),
    ("Metal1", (8, 0), "horizontal", ("MFil_size_x", "MFil_size_y", "MFil_space"), []),
    ("Metal2", (10, 0), "vertical", ("MFil_size_x", "MFil_size_y", "MFil_space"), []),
    ("Metal3", (30, 0), "horizontal", ("MFil_size_x", "MFil_size_y", "MFil_space"), []),
    ("Metal4", (50, 0), "vertical", ("MFil_size_x", "MFil_size_y", "MFil_space"), []),
    ("Metal5", (67, 0), "horizontal", ("MFil_size_x", "MFil_size_y", "MFil_space"), []),
    ("TopMetal1", (126, 0), "vertical", ("TM1Fil_size_x", "TM1Fil_size_y", "TM1Fil_space"), []),
    ("TopMetal2", (134, 0), "horizontal", ("TM2Fil_size_x", "TM2Fil_size_y", "TM2Fil_space"), []),
]
METAL_SPACE = {"Metal1": ("MFil_c", "MFil_d"), "Metal2": ("MFil_c", "MFil_d"), "Metal3": ("MFil_c", "MFil_d"),
               "Metal4": ("MFil_c", "MFil_d"), "Metal5": ("MFil_c", "MFil_d"),
               "TopMetal1": ("TM1Fil_c", "TM1Fil_d"), "TopMetal2": ("TM2Fil_c", "TM2Fil_d")}
DEVICE_LAYERS = {"Activ", "GatPoly"}
FILL, NOFILL, PIN = 22, 23, 2
NO_METAL_FILL = (160, 0)
BOUNDARY = (189, 4)
OUTLINE = (189, 0)
TRANS = (26, 0)


def stop(message):
    # KLayout ends a script with status 0 on a SystemExit that carries a message.
    print(message)
    sys.exit(1)


def words(name):
    return globals().get(name, "").split()


def read_rules(paths):
    rules = {}
    for path in paths:
        with open(path) as file:
            rules.update(json.load(file)["drc_rules"])
    return rules


def deck_rule(deck, name, kind):
    found = re.search(rf'"Min\. {name}:filler {kind} = ([\d.]+)"', deck)
    if not found:
        stop(f"fill: the extra deck gives no {kind} for {name}:filler")
    return float(found[1])


def read_above(path):
    """Rectangles of each layer that the level above draws over this one, in microns."""
    shapes = {}
    if not path:
        return shapes
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                stop(f"fill: {path}:{number}: expected a layer and four coordinates")
            box = [float(value) for value in fields[1:]]
            shapes.setdefault(fields[0], []).append(box)
    return shapes


def main():
    rules = read_rules(words("rules"))
    with open(extra_deck) as file:  # noqa: F821
        deck = file.read()
    skipped = words("skip")
    over_blocks = words("over_blocks")
    dense = words("dense")
    above = read_above(globals().get("above", ""))
    base_fill = globals().get("base_fill", "")
    layout = pya.Layout()
    layout.read(gds)  # noqa: F821
    top_cell = layout.cell(top)  # noqa: F821
    dbu = layout.dbu
    grid = round(rules["grid"] / dbu)

    def units(value):
        return round(value / dbu / grid) * grid

    for name, boxes in list(above.items()):
        region = pya.Region()
        for x1, y1, x2, y2 in boxes:
            region.insert(pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
        above[name] = region.merged()

    # Outline and blocks
    boundary = pya.Region(top_cell.shapes(layout.layer(*BOUNDARY)))
    if boundary.is_empty():
        boundary = pya.Region(top_cell.bbox())
    # The kit's density rules measure over the prBoundary drawing, and where there is
    # none over the bounding box, which would count the top's notch. A rectangular
    # block gets none, since a block's drawing would add to its parent's outline.
    outline = top_cell.shapes(layout.layer(*OUTLINE))
    if outline.is_empty() and not (boundary ^ pya.Region(top_cell.bbox())).is_empty():
        outline.insert(boundary)
    blocked = re.compile(globals().get("blocks", "") or "^$")
    blocked_cells = [cell.cell_index() for cell in layout.each_cell() if blocked.match(cell.name)]
    blocks = pya.Region()
    cells = pya.Region()
    for instance in top_cell.each_inst():
        if instance.cell_index in blocked_cells:
            blocks.insert(instance.bbox())
        elif not instance.cell.name.startswith("VIA_"):
            cells.insert(instance.bbox())
    blocks.merge()
    cells.merge()

    def drawn(specs, inside_blocks=False):
        region = pya.Region()
        for spec in specs:
            index = layout.find_layer(*spec)
            if index is None:
                continue
            shapes = top_cell.begin_shapes_rec(index)
            if not inside_blocks:
                shapes.unselect_cells(blocked_cells)
            region.insert(shapes)
        return region.merged()

    # Base layers of an earlier release
    # A metal-only change must keep the masks below Metal1, so the Activ and GatPoly fill
    # is copied from the earlier GDS's top cell instead of being placed again.
    copied = {}
    if base_fill:
        base = pya.Layout()
        base.read(base_fill)
        # KLayout ends a script quietly and with status 0 on a SystemExit with a message,
        # so these stops print and return instead.
        if not base.has_cell(top) or base.dbu != dbu:  # noqa: F821
            print(f"fill: {base_fill} has no cell {top} at a grid of {dbu} um")  # noqa: F821
            return 1
        base_top = base.cell(top)  # noqa: F821
        for name, layer, *_ in LAYERS:
            if name in DEVICE_LAYERS and name not in skipped:
                index = base.find_layer(layer[0], FILL)
                if index is None or base_top.shapes(index).is_empty():
                    print(f"fill: {base_fill} holds no {name} fill in {top}")  # noqa: F821
                    return 1
                copied[name] = base_top.shapes(index)

    total = 0
    for name, layer, direction, (size_x, size_y, space_name), keeps in LAYERS:
        if name in skipped:
            continue
        if name in copied:
            top_cell.shapes(layout.layer(layer[0], FILL)).insert(copied[name])
            placed = copied[name].size()
            print(f"fill: {name} {placed} shapes, copied from {base_fill}")
            total += placed
            continue
        width, height, space = units(rules[size_x]), units(rules[size_y]), units(rules[space_name])
        least, gap = units(deck_rule(deck, name, "width")), units(deck_rule(deck, name, "space"))
        if (direction == "vertical") == (width > height):
            width, height = height, width
        length = max(width, height)
        narrow = (length, least) if direction == "horizontal" else (least, length)
        # A dense layer takes the kit's tiles at the least space that the extra deck allows,
        # then tiles of the width halfway to the least one and the least, at full and half
        # length, so that strips between wires narrower than a kit tile still take metal.
        passes = [(width, height, gap if name in dense else space), narrow + (gap,), (least, least, gap)]
        if name in dense:
            across = min(width, height)
            widths = [across, (across + least) // 2 // grid * grid, least]
            lengths = [length, length // 2 // grid * grid]
            passes = [(tile_width, tile_length) if direction == "vertical" else (tile_length, tile_width)
                      for tile_length in lengths for tile_width in widths]
            passes = [size + (gap,) for size in passes] + [(least, least, gap)]

        # Free area
        if name in METAL_SPACE:
            to_metal, to_trans = METAL_SPACE[name]
            keeps = [([layer, (layer[0], PIN)], to_metal), ([TRANS], to_trans)]
            margin = units(rules[to_metal])
        else:
            margin = units(max(rules[rule] for _, rule in keeps))
        free = boundary.sized(-margin)
        if name not in over_blocks:
            free -= blocks.sized(margin)
        if name in DEVICE_LAYERS:
            # No device layer may lie over a cell, so the cells' outlines are kept clear.
            free -= cells.sized(gap)
        for specs, rule in keeps:
            free -= drawn(specs, name in over_blocks).sized(units(rules[rule]))
        free -= drawn([(layer[0], NOFILL)], name in over_blocks)
        # Metal of the level above, which this layout does not hold, keeps the same
        # distance as drawn metal.
        if name in METAL_SPACE and name in above:
            free -= above[name].sized(margin)
        if name not in DEVICE_LAYERS:
            free -= drawn([NO_METAL_FILL], name in over_blocks)
        # A block may hold fill of its own on a layer that is filled over it, as each sector
        # does on Metal5, TopMetal1 and TopMetal2: the fill over the block keeps the fill's
        # space from it, since tiles that overlap or near the block's merge with them into
        # shapes that break the fill's width and space rules.
        if name in over_blocks:
            free -= drawn([(layer[0], FILL)], True).sized(gap)
        # Tiles are placed per polygon and then moved onto the grid, which the shrink
        # allows for.
        free = free.sized(-grid)
        open_area = free

        # Tiles
        target = layout.layer(layer[0], FILL)
        boxes = []
        for tile_width, tile_height, tile_space in passes:
            if free.is_empty() or tile_width > width and tile_height > height:
                continue
            tile = layout.create_cell(f"fill_{name}")
            tile.shapes(target).insert(pya.Box(0, 0, tile_width, tile_height))
            remaining = pya.Region()
            top_cell.fill_region(free, tile.cell_index(), tile.bbox(), pya.Vector(tile_width + tile_space, 0),
                                 pya.Vector(0, tile_height + tile_space), None, remaining,
                                 pya.Vector(tile_space + 2 * grid, tile_space + 2 * grid), None)
            for instance in list(top_cell.each_inst()):
                if instance.cell_index != tile.cell_index():
                    continue
                for trans in instance.cell_inst.each_trans():
                    x = round(trans.disp.x / grid) * grid
                    y = round(trans.disp.y / grid) * grid
                    boxes.append(pya.Box(x, y, x + tile_width, y + tile_height))
                instance.delete()
            layout.delete_cell(tile.cell_index())
            free = remaining.sized(-grid)

        # The passes fill what each leaves over as one piece, on a raster from its corner,
        # which misses many small openings between wires. A dense layer takes one more pass
        # of the least tiles over the open area less the placed tiles and their space.
        if name in dense and boxes:
            placed = pya.Region()
            for box in boxes:
                placed.insert(box)
            rest = (open_area - placed.sized(gap)).sized(-grid)
            tile = layout.create_cell(f"fill_{name}_rest")
            tile.shapes(target).insert(pya.Box(0, 0, least, least))
            top_cell.fill_region(rest, tile.cell_index(), tile.bbox(), pya.Vector(least + gap, 0),
                                 pya.Vector(0, least + gap), None, None,
                                 pya.Vector(gap + 2 * grid, gap + 2 * grid), None)
            for instance in list(top_cell.each_inst()):
                if instance.cell_index != tile.cell_index():
                    continue
                for trans in instance.cell_inst.each_trans():
                    x = round(trans.disp.x / grid) * grid
                    y = round(trans.disp.y / grid) * grid
                    boxes.append(pya.Box(x, y, x + least, y + least))
                instance.delete()
            layout.delete_cell(tile.cell_index())

        # Tiles of different pieces of the free area can come closer than the fill's
        # space, or touch, so every tile that does is dropped.
        tiles = pya.Region()
        for box in boxes:
            tiles.insert(box)
        tiles.merged_semantics = False
        merged = tiles.merged()
        crowded = merged.space_check(gap).polygons(1) + merged.non_rectangles()
        kept = tiles.not_interacting(crowded)
        top_cell.shapes(target).insert(kept)
        placed = kept.count()
        print(f"fill: {name} {placed} shapes, {len(boxes) - placed} dropped")
        total += placed
    if total == 0:
        print("fill: nothing was placed")
        return 1

    layout.write(gds)  # noqa: F821
    print(f"fill: wrote {gds}")  # noqa: F821
    if globals().get("flat"):
        top_cell.flatten(-1, True)
        layout.write(flat)  # noqa: F821
        print(f"fill: wrote {flat}")  # noqa: F821
    return 0


sys.exit(main())
