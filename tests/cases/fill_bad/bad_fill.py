"""Writes the fill check's bad case, a GDS whose cell fill_bad breaks the kit's fill rules
that the check must find: on Metal5, TopMetal1 and TopMetal2, fill tiles that overlap one
another into a shape over the largest width, a tile under the least width, and two tiles
under the least space. Run as: klayout -zz -r bad_fill.py -rd out=FILE.gds"""

import pya

FILL = 22
# layer, least width, largest width, least space, in microns
LAYERS = [(67, 1.0, 5.0, 0.42), (126, 5.0, 10.0, 3.0), (134, 5.0, 10.0, 3.0)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_bad")
y = 0.0
for number, least, largest, space in LAYERS:
    shapes = top.shapes(layout.layer(number, FILL))
    side = least + 1.0
    # Two tiles of the largest width that overlap by a tenth of it, as the top's tiles
    # overlapped a sector's.
    shapes.insert(pya.DBox(0, y, largest, y + side))
    shapes.insert(pya.DBox(0.9 * largest, y, 1.9 * largest, y + side))
    # A tile under the least width.
    shapes.insert(pya.DBox(3 * largest, y, 3 * largest + least / 2, y + side))
    # Two tiles under the least space apart.
    shapes.insert(pya.DBox(5 * largest, y, 5 * largest + side, y + side))
    shapes.insert(pya.DBox(5 * largest + side + space / 2, y, 5 * largest + 2 * side + space / 2, y + side))
    y += 4 * side + 2 * space
top.shapes(layout.layer(189, 4)).insert(top.dbbox().enlarged(20, 20))
layout.write(out)  # noqa: F821
print(f"bad_fill: wrote {out}")  # noqa: F821
