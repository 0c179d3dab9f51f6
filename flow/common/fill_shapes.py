import os
import sys

import pya

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126),
          ("TopMetal2", 134)]
FILL = 22


def main():
    if not os.path.isfile(gds):  # noqa: F821
        print(f"fill shapes: {gds} is missing")  # noqa: F821
        return 2
    layout = pya.Layout()
    layout.read(gds)  # noqa: F821
    top_cell = layout.cell(top)  # noqa: F821
    if top_cell is None:
        print(f"fill shapes: {gds} has no cell {top}")  # noqa: F821
        return 2
    dbu = layout.dbu
    total = 0
    with open(out, "w") as file:  # noqa: F821
        file.write("layer\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for name, number in METALS:
            index = layout.find_layer(number, FILL)
            if index is None:
                print(f"fill shapes: {name} 0")
                continue

            # Only the level's own top cell, since a block brings its fill in its own parasitics.
            region = pya.Region(top_cell.shapes(index))
            count = 0
            for polygon in region.each():
                boxes = [polygon.bbox()] if polygon.is_box() else [
                    part.bbox() for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
                for box in boxes:
                    file.write(f"{name}\t{box.left * dbu:.3f}\t{box.bottom * dbu:.3f}\t"
                               f"{box.right * dbu:.3f}\t{box.top * dbu:.3f}\n")
                    count += 1
            print(f"fill shapes: {name} {count}")
            total += count
    print(f"fill shapes: {total} in all")
    if not total:
        print(f"fill shapes: {gds} holds no metal fill in {top}")  # noqa: F821
        return 1
    return 0


sys.exit(main())
