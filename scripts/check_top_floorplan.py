#!/usr/bin/env python3
import math
import re
import sys

from check_floorplan import (ORIENTATIONS, CannotRun, Checks, check_scan, component_box, matches, read,
                             read_def, read_lefs, read_settings, row_box, setting)

USAGE = """usage: check_top_floorplan.py SETTINGS PLACED_DEF PLACE_REPORT LEF...
exits 0 when every check passes, 1 when one fails and 2 when one cannot run"""

EDGE = 3.0        # um, how far a pin's place may lie from the edge it belongs to


# OUTLINE

def notch_of(design):
    """The die's box and the inner corner of its notch. The die must be an L whose missing
    corner is the north-east one."""
    x1, y1, x2, y2 = design["die"]
    points = design["outline"]
    inner = [(x, y) for x, y in points if x not in (x1, x2) and y not in (y1, y2)]
    if len(points) != 6 or len(inner) != 1:
        return None
    notch_x, notch_y = inner[0]
    if (x2, notch_y) not in points or (notch_x, y2) not in points or (x2, y2) in points:
        return None
    return notch_x, notch_y


def check_outline(checks, settings, design, masters):
    units = design["units"]
    x1, y1, x2, y2 = [value / units for value in design["die"]]
    notch = notch_of(design)
    checks.expect(notch is not None, f"die an L of {len(design['outline'])} corners, notched at the north-east")
    notch_x, notch_y = (notch[0] / units, notch[1] / units) if notch else (x2, y2)

    # The smallest notch of a third of each side on the site and row grid, counted from the
    # die origin, or one site or one row more.
    site_width, row_height = masters[setting(settings, "site")]["size"]
    steps_x = (notch_x - x1) / site_width
    steps_y = (notch_y - y1) / row_height
    on_grid = abs(steps_x - round(steps_x)) < 1e-6 and abs(steps_y - round(steps_y)) < 1e-6
    limit_x = math.floor((x2 - (x2 - x1) / 3 - x1) / site_width + 1e-6)
    limit_y = math.floor((y2 - (y2 - y1) / 3 - y1) / row_height + 1e-6)
    sized = limit_x - 1 <= round(steps_x) <= limit_x and limit_y - 1 <= round(steps_y) <= limit_y
    checks.expect(on_grid and sized, f"notch {x2 - notch_x:.2f} x {y2 - notch_y:.2f} um on the grid, at least"
                  f" {x2 - x1 - limit_x * site_width:.2f} x {y2 - y1 - limit_y * row_height:.2f} um (a third of each"
                  f" side) and at most one site and one row more")
    inside = [row for row in design["rows"] if row_box(row, units)[2] > notch_x + 0.01
              and row_box(row, units)[1] + row_height > notch_y + 0.01]
    checks.expect(not inside, f"no row in the notch ({len(inside)} rows)")
    return notch_x, notch_y


# PINS

def check_pins(checks, settings, design, notch):
    units = design["units"]
    x1, y1, x2, y2 = [value / units for value in design["die"]]
    notch_x, notch_y = notch
    low = setting(settings, "min_signal_layer")
    high = setting(settings, "max_signal_layer")
    layers = [f"Metal{number}" for number in range(1, 6)] + ["TopMetal1"]
    if low not in layers or high not in layers:
        raise CannotRun(f"unknown signal layers {low} to {high}")
    signal_layers = layers[layers.index(low):layers.index(high) + 1]
    sides = {"west": setting(settings, "west_ports"), "notch": setting(settings, "notch_ports"),
             "south": setting(settings, "south_ports")}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"][0] / units, pin["place"][1] / units
        if abs(x - x1) < EDGE:
            side = "west"
        elif abs(y - y1) < EDGE:
            side = "south"
        elif (abs(y - notch_y) < EDGE and x >= notch_x) or (abs(x - notch_x) < EDGE and y >= notch_y):
            side = "notch"
        else:
            side = "other"
        wanted = next((edge for edge, patterns in sides.items() if matches(name, patterns)), "none")
        if side != wanted or any(layer not in signal_layers for layer in pin["layers"]):
            wrong.append(f"{name} on the {side} edge on {','.join(pin['layers'])}")
    checks.expect(not wrong, f"every signal port on its edge (hit west, track input on the notch, the rest south),"
                  f" on {low} to {high}" + (f": {', '.join(wrong[:5])}" if wrong else ""))

    links = {}
    for name, pin in design["pins"].items():
        match = re.fullmatch(r"hit_(data|valid|ready)\[(\d+)\]", name)
        if match and pin["place"]:
            link = int(match.group(2)) // 32 if match.group(1) == "data" else int(match.group(2))
            links.setdefault(link, []).append(pin["place"][1])
    ordered = sorted(links)
    in_order = all(max(links[lower]) < min(links[upper]) for lower, upper in zip(ordered, ordered[1:]))
    checks.expect(bool(links) and in_order, f"hit links in link order from the south ({len(links)} links)")

    supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    supply_layer = setting(settings, "supply_pin_layer")
    checks.expect(bool(supply) and all(set(pin["layers"]) == {supply_layer} for pin in supply),
                  f"supply pins on {supply_layer} ({len(supply)} pins)")


# MACROS

def check_macros(checks, settings, design, masters, notch):
    units = design["units"]
    sector_master = setting(settings, "sector_master")
    sectors = sorted((component_box(component, masters, units), name, component["orient"])
                     for name, component in design["components"].items() if component["master"] == sector_master)
    srams = sorted((component_box(component, masters, units), name, component["orient"])
                   for name, component in design["components"].items()
                   if masters[component["master"]]["class"] == "BLOCK" and component["master"] != sector_master)
    by_height = sorted(sectors, key=lambda sector: sector[0][1])
    partitions = setting(settings, "scan_partitions")
    column = len({round(box[0], 2) for box, _, _ in sectors}) == 1
    checks.expect(bool(sectors) and column and [name for _, name, _ in by_height] == partitions
                  and all(orient == "N" for _, _, orient in sectors),
                  f"{len(sectors)} sectors in one column, R0, {', '.join(name for _, name, _ in by_height)} from the south")
    gaps = [upper[0][1] - lower[0][3] for lower, upper in zip(by_height, by_height[1:])]
    limit = float(setting(settings, "sector_gap"))
    checks.expect(bool(gaps) and all(0 < gap <= limit + 0.01 for gap in gaps),
                  f"channels between sectors {', '.join(f'{gap:.2f}' for gap in gaps)} um, at most {limit:.0f}")

    # Pairs from the south: the lower macro mirrored, so that both pin edges face the channel.
    srams = sorted(srams, key=lambda sram: sram[0][1])
    channel = float(setting(settings, "pin_channel"))
    row_height = masters[setting(settings, "site")]["size"][1]
    faults = []
    if not srams or len(srams) % 2 or len({round(box[0], 2) for box, _, _ in srams}) != 1:
        faults.append(f"{len(srams)} SRAMs, not one column of pairs")
    for lower, upper in zip(srams[0::2], srams[1::2]):
        gap = upper[0][1] - lower[0][3]
        if (lower[2], upper[2]) != (ORIENTATIONS["MX"], ORIENTATIONS["R0"]) or not channel <= gap < channel + row_height:
            faults.append(f"{lower[1]} {lower[2]} and {upper[1]} {upper[2]}, {gap:.2f} um apart")
    checks.expect(not faults, f"SRAM pairs facing across channels of {channel:.0f} um, the lower one mirrored"
                  f" ({len(srams) // 2} pairs)" + (f": {'; '.join(faults[:3])}" if faults else ""))

    notch_x, notch_y = notch
    x1, y1, x2, y2 = [value / units for value in design["die"]]
    boxes = [(box, name) for box, name, _ in sectors + srams]
    outside = [name for box, name in boxes if box[0] < x1 or box[1] < y1 or box[2] > x2 or box[3] > y2
               or (box[2] > notch_x + 0.01 and box[3] > notch_y + 0.01)]
    overlaps = [f"{a[1]} and {b[1]}" for index, a in enumerate(boxes) for b in boxes[index + 1:]
                if a[0][0] < b[0][2] and b[0][0] < a[0][2] and a[0][1] < b[0][3] and b[0][1] < a[0][3]]
    checks.expect(not outside and not overlaps, "macros inside the L and apart" +
                  (f": {', '.join((outside + overlaps)[:4])}" if outside or overlaps else ""))
    return by_height


# WEST STRIP AND ROUTING

def check_strip(checks, settings, design, masters, sectors):
    units = design["units"]
    row_height = masters[setting(settings, "site")]["size"][1]
    rows = [row_box(row, units) for row in design["rows"]]
    if not sectors or not rows:
        raise CannotRun("no sectors or rows to bound the west strip")
    x1 = min(row[0] for row in rows)
    x2 = min(box[0] for box, _, _ in sectors)
    y1 = min(row[1] for row in rows)
    y2 = max(row[1] for row in rows) + row_height
    area = 0.0
    for component in design["components"].values():
        if component["place"] is None or masters[component["master"]]["class"] == "BLOCK":
            continue
        box = component_box(component, masters, units)
        if box[0] < x2:
            area += (box[2] - box[0]) * (box[3] - box[1])
    width = float(setting(settings, "west_strip"))
    density = area / ((x2 - x1) * (y2 - y1))
    limit = float(setting(settings, "max_strip_density"))
    checks.expect(abs(x2 - x1 - width) < 1.0 and density <= limit,
                  f"west strip {x2 - x1:.2f} um wide, {100 * density:.1f}% full, at most {100 * limit:.0f}%")


def check_routing(checks, settings, design, report_path):
    layers = [f"Metal{number}" for number in range(1, 6)] + ["TopMetal1", "TopMetal2"]
    low = setting(settings, "min_signal_layer")
    high = setting(settings, "max_signal_layer")
    checks.expect(high == "TopMetal1" and low in ("Metal1", "Metal2"), f"signals routed on {low} to {high}")
    grid = set(setting(settings, "grid_layers"))
    used = design["special"]
    supply = {setting(settings, "strap_layer"), setting(settings, "supply_pin_layer")}
    checks.expect(bool(used) and used <= grid and supply == {"TopMetal1", "TopMetal2"} and grid <= set(layers),
                  f"grid on {', '.join(sorted(used, key=layers.index))}, straps and supply pins on"
                  f" {', '.join(sorted(supply, key=layers.index))}")
    match = re.search(r"^route overflow +(\d+) tracks on (\d+) of (\d+) gcell edges$", read(report_path), re.M)
    if not match:
        raise CannotRun(f"{report_path}: no route overflow line")
    tracks, edges, total = (int(value) for value in match.groups())
    limit = float(setting(settings, "max_overflow"))
    checks.expect(edges <= limit * total, f"global routing over capacity on {edges} of {total} gcell edges"
                  f" ({tracks} tracks), at most {100 * limit:.1f}%")


def main():
    if len(sys.argv) < 5:
        print(USAGE)
        return 2
    settings_path, placed_path, report_path, *lefs = sys.argv[1:]
    checks = Checks()
    try:
        settings = read_settings(settings_path)
        masters = read_lefs(lefs)
        placed = read_def(placed_path)
        for name, component in placed["components"].items():
            if component["master"] not in masters:
                raise CannotRun(f"no LEF for {component['master']} of {name}")
        notch = check_outline(checks, settings, placed, masters)
        check_pins(checks, settings, placed, notch)
        sectors = check_macros(checks, settings, placed, masters, notch)
        check_strip(checks, settings, placed, masters, sectors)
        check_routing(checks, settings, placed, report_path)
        check_scan(checks, settings, placed, masters)
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2
    print(f"{checks.failures} failed" if checks.failures else "floorplan and scan targets met")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
