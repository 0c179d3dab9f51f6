# Streams a routed DEF to GDS with the layouts of its cells, in KLayout:
#   klayout -zz -r flow/common/gds.py -rd tech=LYT -rd top=NAME -rd def_file=DEF \
#     -rd lefs="..." -rd cells="..." [-rd blocks="..."] [-rd allow_empty=REGEX] \
#     -rd out=GDS
# cells are GDS files of library cells, copied in as they are. blocks are GDS files of
# hardened blocks, whose own cells are taken from those already read.
import os
import re
import sys

import pya


def words(name):
    return globals().get(name, "").split()


def import_cell(layout, source, index, names, prefix):
    """Copies a cell of the source layout and its children into layout, and returns
    the new cell's index. Cells that layout has already (the library's) are used as
    they are, and any other cell whose name is taken gets the block's prefix."""
    cell = source.cell(index)
    if cell.name in names:
        return names[cell.name]
    name = cell.name
    if layout.has_cell(name):
        name = f"{prefix}_{name}"
    target = layout.create_cell(name)
    names[cell.name] = target.cell_index()
    for layer in source.layer_indexes():
        info = source.get_info(layer)
        target.shapes(layout.layer(info)).insert(cell.shapes(layer))
    for instance in cell.each_inst():
        child = import_cell(layout, source, instance.cell_index, names, prefix)
        array = instance.cell_inst.dup()
        array.cell_index = child
        target.insert(array)
    return target.cell_index()


def main():
    technology = pya.Technology()
    technology.load(tech)  # noqa: F821
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = words("lefs")
    config.read_lef_with_def = False
    # The technology names its layer map relative to itself, and the reader would look
    # for it beside the DEF.
    if config.map_file and not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)  # noqa: F821

    layout = pya.Layout()
    layout.read(def_file, options)  # noqa: F821
    top_index = layout.cell(top).cell_index()  # noqa: F821

    # The DEF reader makes every cell from its LEF abstract. Those outlines go, and the
    # layouts come from the GDS files. Vias are the DEF's own and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in words("cells"):
        layout.read(path)

    # A block's cells from its own GDS, under its name.
    for path in words("blocks"):
        source = pya.Layout()
        source.read(path)
        block = source.top_cell()
        if not layout.has_cell(block.name):
            print(f"gds: {block.name} is not used in {top}")  # noqa: F821
            return 1
        target = layout.cell(block.name)
        names = {cell.name: layout.cell(cell.name).cell_index()
                 for cell in source.each_cell()
                 if cell.name != block.name and layout.has_cell(cell.name) and not layout.cell(cell.name).is_empty()}
        names[block.name] = target.cell_index()
        for layer in source.layer_indexes():
            target.shapes(layout.layer(source.get_info(layer))).insert(block.shapes(layer))
        for instance in block.each_inst():
            child = import_cell(layout, source, instance.cell_index, names, block.name)
            array = instance.cell_inst.dup()
            array.cell_index = child
            target.insert(array)

    # Only the top's tree is written.
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

    allowed = re.compile(globals().get("allow_empty", "") or "^$")
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not allowed.match(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
            print(f"gds: cell {cell.name} is not used")
            errors += 1
    if errors:
        return 1

    result.write(out)  # noqa: F821
    print(f"gds: wrote {out}, {result.cells()} cells")  # noqa: F821
    return 0


sys.exit(main())
