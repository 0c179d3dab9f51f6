import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

# MASK CLASSES
# A metal-only change may touch these layers with these purposes, and nothing else.
METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METAL_PURPOSES = {"drawing", "pin", "text", "filler", "nofill"}
LISTED = ["Activ", "GatPoly", "Cont"] + METAL_LAYERS
WIRING_PREFIX = "VIA_"
EXAMPLES = 3


class Unreadable(Exception):
    pass


def read_layer_names(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer table {path}: {error}")
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            names.setdefault((int(source[1]), int(source[2])), name)
    if not names:
        raise Unreadable(f"the layer table {path} names no layer")
    return names


def read_layout(path, top):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        raise Unreadable(f"{path} has no cell {top}")
    return layout


def is_metal(name):
    layer, _, purpose = name.partition(".")
    return layer in METAL_LAYERS and purpose in METAL_PURPOSES


def used_layers(layout):
    specs = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            specs.add((info.layer, info.datatype))
    return specs


def property_text(layout, prop_id):
    if not prop_id:
        return ""
    return repr(sorted((str(key), str(value)) for key, value in layout.properties_hash(prop_id).items()))


def instance_keys(cell, skipped=()):
    layout = cell.layout()
    keys = Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        if name in skipped:
            continue
        array = ""
        if instance.is_regular_array():
            array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
        keys[f"{name} {instance.cplx_trans}{array} {property_text(layout, instance.prop_id)}"] += 1
    return keys


def text_keys(shapes):
    return Counter(f"{shape.text_string} {shape.text_trans}" for shape in shapes.each(pya.Shapes.STexts))


def region_of(layout, cell, spec, vias=None):
    """Shapes of one layer in the cell as a raw region, with those of the vias' cell
    flattened into it when one is given."""
    region = pya.Region()
    region.merged_semantics = False
    index = layout.find_layer(*spec)
    if index is None:
        return region, Counter()
    region.insert(cell.shapes(index))
    texts = text_keys(cell.shapes(index))
    if vias is not None:
        region.insert(vias.begin_shapes_rec(index))
        texts += Counter(f"{text.string} {text.trans}" for text in pya.Texts(vias.begin_shapes_rec(index)).each())
    return region, texts


def via_cell(layout, top_cell, wiring):
    """A cell of its own that holds the top's vias, so that they can be walked flat
    without the rest of the tree."""
    vias = layout.create_cell("mask_diff_vias")
    indexes = {layout.cell(name).cell_index() for name in wiring}
    for instance in top_cell.each_inst():
        if instance.cell_index in indexes:
            vias.insert(instance.cell_inst)
    return vias


def compare_regions(old, new, old_texts, new_texts, with_area, dbu):
    removed = old.not_in(new).count() + sum((old_texts - new_texts).values())
    added = new.not_in(old).count() + sum((new_texts - old_texts).values())
    area = 0.0
    if with_area and (added or removed):
        old.merged_semantics = True
        new.merged_semantics = True
        area = (old ^ new).area() * dbu * dbu
    return added, removed, area


def wiring_cells(layout, names):
    """Cells of the top's vias from the DEF, which hold metal and via masks only."""
    wiring = {}
    for cell in layout.each_cell():
        if not cell.name.startswith(WIRING_PREFIX) or cell.child_instances():
            continue
        layers = [names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "")
                  for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if all(is_metal(name) for name in layers):
            parents = {layout.cell(parent).name for parent in cell.each_parent_cell()}
            wiring[cell.name] = parents
    return wiring


def tree_cells(layout, top_cell):
    """Every cell below the top, by name."""
    cells = {}
    stack = [top_cell.cell_index()]
    while stack:
        for child in layout.cell(stack.pop()).each_child_cell():
            name = layout.cell(child).name
            if name not in cells:
                cells[name] = layout.cell(child)
                stack.append(child)
    return cells


def cell_difference(old_layout, new_layout, old_cell, new_cell, specs):
    """Layers on which two cells of the same name differ, and whether their instances do."""
    layers = []
    for spec in specs:
        old, old_texts = region_of(old_layout, old_cell, spec)
        new, new_texts = region_of(new_layout, new_cell, spec)
        added, removed, _ = compare_regions(old, new, old_texts, new_texts, False, old_layout.dbu)
        if added or removed:
            layers.append((spec, added, removed))
    instances = instance_keys(old_cell) != instance_keys(new_cell)
    return layers, instances


def main():
    top = globals().get("top", "")
    old_path, new_path = globals().get("old", ""), globals().get("new", "")
    try:
        names = read_layer_names(globals().get("layers", ""))
        old_layout = read_layout(old_path, top)
        new_layout = read_layout(new_path, top)
    except Unreadable as error:
        print(f"mask diff: {error}")
        return 2
    if old_layout.dbu != new_layout.dbu:
        print(f"mask diff: database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
        return 2
    dbu = old_layout.dbu
    old_top, new_top = old_layout.cell(top), new_layout.cell(top)
    print(f"mask diff: {new_path} against {old_path}, top cell {top}")
    print()

    # Layers
    present = used_layers(old_layout) | used_layers(new_layout)
    unknown = sorted(spec for spec in present if spec not in names)
    if unknown:
        print("mask diff: layers outside the kit's layer table: " + " ".join(f"{a}/{b}" for a, b in unknown))
        return 2
    listed = [spec for base in LISTED for spec, name in names.items() if name == f"{base}.drawing"]
    specs = listed + sorted(present - set(listed), key=lambda spec: (names[spec], spec))

    # Top cell with its vias
    old_wiring = wiring_cells(old_layout, names)
    new_wiring = wiring_cells(new_layout, names)
    old_vias = via_cell(old_layout, old_top, old_wiring)
    new_vias = via_cell(new_layout, new_top, new_wiring)
    failures = []
    print(f"{'layer':<20} {'gds':>7}  {'mask':<6} {'added':>8} {'removed':>8} {'xor um2':>12}  result")
    for spec in specs:
        name = names[spec]
        old, old_texts = region_of(old_layout, old_top, spec, old_vias)
        new, new_texts = region_of(new_layout, new_top, spec, new_vias)
        added, removed, area = compare_regions(old, new, old_texts, new_texts, True, dbu)
        metal = is_metal(name)
        result = "same"
        if added or removed:
            result = "changed" if metal else "FAIL changed"
            if not metal:
                failures.append(f"layer {name} changed in {top}")
        print(f"{name:<20} {f'{spec[0]}/{spec[1]}':>7}  {'metal' if metal else 'base':<6} {added:>8} {removed:>8} "
              f"{area:>12.3f}  {result}")
    print()

    # Instances of the top
    old_instances = instance_keys(old_top, old_wiring)
    new_instances = instance_keys(new_top, new_wiring)
    removed = old_instances - new_instances
    added = new_instances - old_instances
    print(f"instances of {top}: {sum(old_instances.values())} in the old layout, {sum(new_instances.values())} "
          f"in the new, {sum(added.values())} added, {sum(removed.values())} removed (vias aside)")
    for label, keys in (("removed", removed), ("added", added)):
        for key in sorted(keys)[:EXAMPLES]:
            print(f"  {label}: {key}")
    if added or removed:
        failures.append(f"instances of {top} differ")

    # Child cells
    # A via cell that a child cell uses is compared as a cell, since a change in it
    # changes the child.
    old_cells = tree_cells(old_layout, old_top)
    new_cells = tree_cells(new_layout, new_top)

    def compared(cells, wiring):
        return {name for name in cells if name not in wiring or wiring[name] - {top}}

    old_names = compared(old_cells, old_wiring)
    new_names = compared(new_cells, new_wiring)
    changed = []
    for name in sorted(old_names ^ new_names):
        changed.append(f"{name} only in the {'old' if name in old_names else 'new'} layout")
    for name in sorted(old_names & new_names):
        layers, instances = cell_difference(old_layout, new_layout, old_cells[name], new_cells[name], specs)
        parts = [f"{names[spec]} +{added_count} -{removed_count}" for spec, added_count, removed_count in layers]
        if instances:
            parts.append("instances")
        if parts:
            changed.append(f"{name}: " + ", ".join(parts))
    print(f"child cells: {len(old_names | new_names)} compared, {len(changed)} differ")
    for line in changed:
        print(f"  {line}")
    if changed:
        failures.append("child cells differ")
    print()

    if failures:
        print("mask diff: FAIL " + "; ".join(failures))
        return 1
    print("mask diff: PASS base layers, instances and child cells unchanged")
    return 0


# A script error must not pass for a difference, so it stops like an unreadable input.
try:
    status = main()
except Exception as error:
    print(f"mask diff: stopped on {type(error).__name__}: {error}")
    status = 2
sys.exit(status)
