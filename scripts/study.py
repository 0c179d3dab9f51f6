#!/usr/bin/env python3
import bisect
import collections
import heapq
import json
import math
import re
import sys
from pathlib import Path

WORST_GCELLS = 15
WORST_PATHS = 40
DENSE_BINS = 15
BIN_UM = 50.0
FULL_BIN = 0.5                    # share of a bin in rows before its density is listed


class CannotRun(Exception):
    pass


# READING
def lines(path):
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.rstrip("\n")
                if line.strip():
                    yield number, line
    except OSError as error:
        raise CannotRun(str(error)) from error


def unread(path, number, line):
    raise CannotRun(f"{path}:{number}: cannot read the line '{line[:160]}'")


def integers(fields):
    if not all(re.fullmatch(r"-?\d+", field) for field in fields):
        raise ValueError(fields)
    return [int(field) for field in fields]


def parse(path, patterns):
    for number, line in lines(path):
        for key, pattern in patterns:
            match = pattern.fullmatch(line)
            if match:
                yield key, match.groups()
                break
        else:
            unread(path, number, line)


def require(record, keys, path):
    missing = [key for key in keys if key not in record]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")


NUMBERS = r"(-?\d+(?: -?\d+)*)"
ROUTE_LINES = [
    ("database", re.compile(r"database (\S+)")),
    ("source", re.compile(r"source (guides|rerouted)")),
    ("dbu", re.compile(r"dbu (\d+)")),
    ("die", re.compile(r"die (-?\d+) (-?\d+) (-?\d+) (-?\d+)")),
    ("grid_x", re.compile(r"grid_x " + NUMBERS)),
    ("grid_y", re.compile(r"grid_y " + NUMBERS)),
    ("layer", re.compile(r"layer (\S+) (HORIZONTAL|VERTICAL) (\d+) ([\d.]+)")),
    ("rule", re.compile(r"rule (\S+) (\S+) (\d+) (\d+)")),
]


def read_route(folder):
    path = folder / "route.txt"
    route = {"layers": {}, "rules": collections.defaultdict(dict)}
    for key, fields in parse(path, ROUTE_LINES):
        if key in ("database", "source"):
            route[key] = fields[0]
        elif key == "dbu":
            route[key] = int(fields[0])
        elif key == "die":
            route[key] = integers(fields)
        elif key in ("grid_x", "grid_y"):
            route[key] = integers(fields[0].split())
        elif key == "layer":
            name, direction, pitch, adjustment = fields
            route["layers"][name] = (direction, int(pitch), float(adjustment))
        else:
            rule, layer, width, spacing = fields
            route["rules"][rule][layer] = (int(width), int(spacing))
    require(route, ["database", "source", "dbu", "die", "grid_x", "grid_y"], path)
    if not route["layers"]:
        raise CannotRun(f"{path} names no routing layer")
    return route


def read_gcells(folder, route):
    path = folder / "gcells.txt"
    columns, rows = len(route["grid_x"]), len(route["grid_y"])
    capacity = {name: [None] * (columns * rows) for name in route["layers"]}
    usage = {name: [0] * (columns * rows) for name in route["layers"]}
    for number, line in lines(path):
        fields = line.split()
        try:
            layer = fields[0]
            x, y, tracks, used = integers(fields[1:])
            if layer not in capacity or not (0 <= x < columns and 0 <= y < rows) or len(fields) != 5:
                raise ValueError(line)
        except (ValueError, IndexError):
            unread(path, number, line)
        capacity[layer][x * rows + y] = tracks
        usage[layer][x * rows + y] = used
    for layer, values in capacity.items():
        if None in values:
            raise CannotRun(f"{path} lacks gcells of {layer}")
    return capacity, usage


def read_net_rules(folder, route):
    path = folder / "net_rules.txt"
    rules = {}
    for key, fields in parse(path, [("rule", re.compile(r"(\S+) (\S+)"))]):
        net, rule = fields
        if rule not in route["rules"]:
            raise CannotRun(f"{path}: {net} takes the rule {rule}, which route.txt does not give")
        rules[net] = rule
    return rules


def track_cost(route, rule, layer):
    # A net under a spacing rule takes its own track and those its spacing covers on either
    # side, as the router counted it in the stored usage.
    if rule is None:
        return 1
    spacing = route["rules"][rule].get(layer, (0, 0))[1]
    return 1 + 2 * (spacing // route["layers"][layer][1])


# A net crosses a gcell edge where one of its guides on the layer spans both gcells.
def read_guides(folder, route, net_rules):
    path = folder / "guides.txt"
    grid_x, grid_y = route["grid_x"], route["grid_y"]
    rows = len(grid_y)
    usage = {name: [0] * (len(grid_x) * rows) for name in route["layers"]}
    done = set()
    current = None
    edges = collections.defaultdict(set)
    count = 0

    def flush():
        for layer, found in edges.items():
            cost = track_cost(route, net_rules.get(current), layer)
            values = usage[layer]
            for index in found:
                values[index] += cost
        edges.clear()

    for number, line in lines(path):
        fields = line.split()
        try:
            net, layer = fields[0], fields[1]
            x1, y1, x2, y2 = integers(fields[2:])
            if len(fields) != 6 or x2 <= x1 or y2 <= y1:
                raise ValueError(line)
        except (ValueError, IndexError):
            unread(path, number, line)
        if net != current:
            if net in done:
                raise CannotRun(f"{path}:{number}: the guides of {net} are not together")
            flush()
            done.add(net)
            current = net
        count += 1
        if layer not in usage:
            continue
        column1 = bisect.bisect_right(grid_x, x1) - 1
        column2 = bisect.bisect_right(grid_x, x2 - 1) - 1
        row1 = bisect.bisect_right(grid_y, y1) - 1
        row2 = bisect.bisect_right(grid_y, y2 - 1) - 1
        if route["layers"][layer][0] == "HORIZONTAL":
            found = ((x, y) for x in range(column1, column2) for y in range(row1, row2 + 1))
        else:
            found = ((x, y) for x in range(column1, column2 + 1) for y in range(row1, row2))
        edges[layer].update(x * rows + y for x, y in found)
    flush()
    if not count:
        raise CannotRun(f"{path} holds no guides")
    return usage, len(done)


LAYOUT_LINES = [
    ("design", re.compile(r"design (\S+)")),
    ("database", re.compile(r"database (\S+)")),
    ("dbu", re.compile(r"dbu (\d+)")),
    ("sram", re.compile(r"sram (\S+)")),
    ("spares", re.compile(r"spares (\S+)")),
    ("die", re.compile(r"die " + NUMBERS)),
    ("core", re.compile(r"core (-?\d+) (-?\d+) (-?\d+) (-?\d+)")),
    ("blockage", re.compile(r"blockage (-?\d+) (-?\d+) (-?\d+) (-?\d+)")),
    ("notch", re.compile(r"notch (-?\d+) (-?\d+) (-?\d+) (-?\d+)")),
    ("region", re.compile(r"region (-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S.*)")),
    ("width", re.compile(r"width (-|[\d.]+) ([-\d.]+) (\S.*)")),
    ("period", re.compile(r"period ([\d.]+)")),
    ("window", re.compile(r"window ([\d.]+)")),
    ("worst", re.compile(r"worst (-?[\d.]+(?:e-?\d+)?)")),
]


def read_layout(folder):
    path = folder / "layout.txt"
    layout = {"blockages": [], "regions": {}, "widths": collections.defaultdict(list)}
    for key, fields in parse(path, LAYOUT_LINES):
        if key in ("design", "database", "sram", "spares"):
            layout[key] = fields[0]
        elif key == "dbu":
            layout[key] = int(fields[0])
        elif key == "die":
            points = integers(fields[0].split())
            if len(points) < 8 or len(points) % 2:
                raise CannotRun(f"{path}: the die has no outline: {fields[0]}")
            layout[key] = list(zip(points[0::2], points[1::2]))
        elif key in ("core", "notch"):
            layout[key] = tuple(integers(fields))
        elif key == "blockage":
            layout["blockages"].append(tuple(integers(fields)))
        elif key == "region":
            layout["regions"].setdefault(fields[4], []).append(tuple(integers(fields[:4])))
        elif key == "width":
            layout["widths"][fields[2]].append((fields[0], float(fields[1])))
        else:
            layout[key] = float(fields[0])
    require(layout, ["design", "database", "dbu", "sram", "spares", "die", "core", "period", "window", "worst"], path)
    if not layout["regions"]:
        raise CannotRun(f"{path} names no region")
    return layout


def read_cells(folder):
    path = folder / "cells.txt"
    cells = []
    for number, line in lines(path):
        fields = line.split()
        try:
            if len(fields) != 8 or fields[7] not in ("0", "1"):
                raise ValueError(line)
            box = tuple(integers(fields[3:7]))
        except ValueError:
            unread(path, number, line)
        cells.append((fields[0], fields[1], fields[2], box, fields[7] == "1"))
    if not cells:
        raise CannotRun(f"{path} holds no cell")
    return cells


def read_rows(folder):
    path = folder / "rows.txt"
    rows = []
    for key, fields in parse(path, [("row", re.compile(r"(-?\d+) (-?\d+) (-?\d+) (-?\d+)"))]):
        rows.append(tuple(integers(fields)))
    if not rows:
        raise CannotRun(f"{path} holds no row")
    return rows


def read_wires(folder):
    path = folder / "wires.txt"
    wires = {}
    for key, fields in parse(path, [("wire", re.compile(r"(\S+) (\d+)"))]):
        wires[fields[0].replace("\\", "")] = int(fields[1])
    if not wires:
        raise CannotRun(f"{path} holds no routed net")
    return wires


CONGESTION_LINES = [
    ("type", re.compile(r"violation type: (Horizontal|Vertical) congestion")),
    ("sources", re.compile(r"\s+srcs:.*")),
    ("comment", re.compile(r"\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")),
    ("box", re.compile(r"\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")),
]


def read_congestion(path):
    entries = []
    entry = None
    for key, fields in parse(path, CONGESTION_LINES):
        if key == "type":
            if entry is not None:
                raise CannotRun(f"{path}: an entry without its box before {fields[0]}")
            entry = {"direction": fields[0]}
        elif entry is None:
            raise CannotRun(f"{path}: a {key} line outside an entry")
        elif key == "comment":
            entry["capacity"], entry["usage"] = int(fields[0]), int(fields[1])
        elif key == "box":
            if "capacity" not in entry:
                raise CannotRun(f"{path}: an entry without its capacity")
            entry["box"] = tuple(float(value) for value in fields[:4])
            entries.append(entry)
            entry = None
    if entry is not None:
        raise CannotRun(f"{path} ends inside an entry")
    return entries


def read_flow_overflow(path):
    pattern = re.compile(r"route overflow\s+(\d+) tracks on (\d+) of (\d+) gcell edges")
    for number, line in lines(path):
        match = pattern.fullmatch(line.strip())
        if match:
            return tuple(int(value) for value in match.groups())
    raise CannotRun(f"{path} gives no route overflow")


def read_paths(folder, window):
    path = folder / "paths.json"
    try:
        with open(path) as file:
            checks = json.load(file)["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path}: {error}") from error
    paths = []
    for check in checks:
        try:
            points = check["source_path"]
            slack = check["slack"] * 1e9
            paths.append({
                "group": check["path_group"], "start": check["startpoint"], "end": check["endpoint"],
                "slack": slack,
                "from": (points[0]["x"] * 1e6, points[0]["y"] * 1e6),
                "to": (points[-1]["x"] * 1e6, points[-1]["y"] * 1e6),
                "nets": sorted({point["net"] for point in points if point.get("net")}),
            })
        except (KeyError, TypeError, IndexError) as error:
            raise CannotRun(f"{path}: a path without {error}") from error
    return sorted((entry for entry in paths if entry["slack"] < window), key=lambda entry: entry["slack"])


# GEOMETRY
def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                total += (right - left) * (high - low)
                top = high
            elif high > top:
                total += (right - left) * (high - top)
                top = high
    return total


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


# The die's box, and the rectangle that an L-shaped die leaves out of it.
def die_notch(points):
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in points if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if not inner:
        return box, None
    x, y = inner[0]
    corners = {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])} - set(points)
    if len(inner) != 1 or len(corners) != 1:
        raise CannotRun(f"the die outline {points} is no rectangle or L")
    cx, cy = corners.pop()
    return box, (min(x, cx), min(y, cy), max(x, cx), max(y, cy))


class Regions:
    def __init__(self, layout):
        self.names = list(layout["regions"])
        self.boxes = [(box, name) for name, boxes in layout["regions"].items() for box in boxes]
        self.core = core = layout["core"]
        notch = layout.get("notch")
        self.core_area = area(core) - (overlap(core, notch) if notch else 0)
        for index, (box, name) in enumerate(self.boxes):
            for other, other_name in self.boxes[index + 1:]:
                if overlap(box, other):
                    raise CannotRun(f"the regions {name} and {other_name} overlap")
            if overlap(box, core) != area(box) or (notch and overlap(box, notch)):
                raise CannotRun(f"the region {name} reaches out of the core")
        covered = sum(area(box) for box, name in self.boxes)
        if covered != self.core_area:
            raise CannotRun(f"the regions cover {covered} of the core's {self.core_area} dbu2")
        self.die_notch = die_notch(layout["die"])[1]
        self.area = collections.Counter()
        for box, name in self.boxes:
            self.area[name] += area(box)

    def at(self, x, y):
        for box, name in self.boxes:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
        if self.die_notch and self.die_notch[0] <= x < self.die_notch[2] and self.die_notch[1] <= y < self.die_notch[3]:
            return "notch"
        if y < self.core[1]:
            return "south margin"
        if y >= self.core[3]:
            return "north margin"
        if x < self.core[0]:
            return "west margin"
        if x >= self.core[2]:
            return "east margin"
        return "notch margin"

    def split(self, box):
        return [(name, overlap(box, region)) for region, name in self.boxes if overlap(box, region)]


# TABLES
def table(title, header, rows):
    if not rows:
        raise CannotRun(f"the table '{title}' is empty")
    cells = [[str(cell) for cell in header]] + [[str(cell) if str(cell) else "-" for cell in row] for row in rows]
    if any(len(row) != len(header) for row in cells):
        raise CannotRun(f"the table '{title}' has rows of another width than its header")
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [f".. table:: {title}", "", rule]
    for number, row in enumerate(cells):
        text.append(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
        if number == 0:
            text.append(rule)
    text += [rule, ""]
    print("\n".join(text))


def heading(text, mark):
    print(text)
    print(mark * len(text))
    print()


def um2(value, dbu):
    return value / dbu / dbu


def plural(count, noun):
    return f"{count} {noun}s" if count != 1 else f"one {noun}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


# AREA
CELL_KINDS = ["logic", "buffers and inverters", "reset tree buffers", "clock tree buffers", "clock gates",
              "hold buffers", "spares and their ties", "tie cells", "antenna diodes", "fill cells"]


def cell_kind(name, master, kind, clock, spares):
    if kind == "CORE_SPACER" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill cells"
    if kind == "CORE_ANTENNACELL" or master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if name.startswith((spares, "tie_" + spares)):
        return "spares and their ties"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    # Hold repair names its buffers hold<N>, and delay cells serve hold alone.
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if clock and "gcp" in master:
        return "clock gates"
    if clock:
        return "clock tree buffers"
    if "reset_tree" in name:
        return "reset tree buffers"
    if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
        return "buffers and inverters"
    return "logic"


def area_table(layout, regions, cells, rows):
    dbu = layout["dbu"]
    notch = die_notch(layout["die"])[1]
    core_area = regions.core_area
    row_area = sum(area(row) for row in rows)
    macros = collections.defaultdict(list)
    kinds = collections.defaultdict(list)
    for name, master, kind, box, clock in cells:
        if kind.startswith("BLOCK"):
            macros["SRAMs" if master == layout["sram"] else f"{master} (hard macros)"].append(area(box))
        else:
            kinds[cell_kind(name, master, kind, clock, layout["spares"])].append(area(box))
    macro_area = sum(sum(values) for values in macros.values())
    blocked = sum(union_area([clip for blockage in layout["blockages"]
                              for clip in [(max(row[0], blockage[0]), max(row[1], blockage[1]),
                                            min(row[2], blockage[2]), min(row[3], blockage[3]))]
                              if area(clip)]) for row in rows)
    standard = sum(sum(values) for kind, values in kinds.items() if kind != "fill cells")
    fill = sum(kinds["fill cells"])

    body = [["die", "-", f"{um2(polygon_area(layout['die']), dbu):.0f}", "-", "-"]]
    if notch:
        body.append(["notch (die box less the L)", "-", f"{um2(area(notch), dbu):.0f}", "-", "-"])
    body.append(["core", "-", f"{um2(core_area, dbu):.0f}", "100.0", "-"])
    for name, values in sorted(macros.items()):
        body.append([name, len(values), f"{um2(sum(values), dbu):.0f}", percent(sum(values), core_area), "-"])
    left = core_area - row_area - macro_area
    body.append(["cut from the rows beside the macros", "-", f"{um2(left, dbu):.0f}", percent(left, core_area), "-"])
    body.append(["rows", "-", f"{um2(row_area, dbu):.0f}", percent(row_area, core_area), "100.0"])
    if layout["blockages"]:
        body.append(["rows under placement blockages", "-", f"{um2(blocked, dbu):.0f}", percent(blocked, core_area),
                     percent(blocked, row_area)])
    for kind in CELL_KINDS:
        if kind == "fill cells":
            count = sum(len(kinds[other]) for other in CELL_KINDS if other != "fill cells")
            body.append(["standard cells", count, f"{um2(standard, dbu):.0f}", percent(standard, core_area),
                         percent(standard, row_area)])
            empty = row_area - standard
            body.append(["empty rows", "-", f"{um2(empty, dbu):.0f}", percent(empty, core_area), percent(empty, row_area)])
        values = kinds.get(kind, [])
        if values:
            label = kind if kind != "fill cells" else "of which fill cells"
            body.append([label, len(values), f"{um2(sum(values), dbu):.0f}", percent(sum(values), core_area),
                         percent(sum(values), row_area)])
    open_area = row_area - standard - fill
    body.append(["of which open", "-", f"{um2(open_area, dbu):.0f}", percent(open_area, core_area),
                 percent(open_area, row_area)])
    heading("Area", "-")
    table("Where the area goes (um2)", ["item", "cells", "um2", "% core", "% rows"], body)
    unknown = set(kinds) - set(CELL_KINDS)
    if unknown:
        raise CannotRun(f"cells of no kind: {unknown}")
    return row_area


# DENSITY
def density_tables(layout, regions, cells, rows):
    dbu = layout["dbu"]
    row_area = collections.Counter()
    for row in rows:
        for name, part in regions.split(row):
            row_area[name] += part
    if sum(row_area.values()) != sum(area(row) for row in rows):
        raise CannotRun("rows reach out of the regions")
    cell_area = collections.Counter()
    cell_count = collections.Counter()
    placed = []
    for name, master, kind, box, clock in cells:
        if kind.startswith("BLOCK") or cell_kind(name, master, kind, clock, layout["spares"]) == "fill cells":
            continue
        placed.append(box)
        for region, part in regions.split(box):
            cell_area[region] += part
        cell_count[regions.at((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)] += 1

    body = []
    for name in regions.names:
        body.append([name, f"{um2(regions.area[name], dbu):.0f}", f"{um2(row_area[name], dbu):.0f}",
                     cell_count[name], f"{um2(cell_area[name], dbu):.0f}", percent(cell_area[name], row_area[name])])
    total_rows = sum(row_area.values())
    total_cells = sum(cell_area.values())
    body.append(["all", f"{um2(regions.core_area, dbu):.0f}", f"{um2(total_rows, dbu):.0f}", sum(cell_count.values()),
                 f"{um2(total_cells, dbu):.0f}", percent(total_cells, total_rows)])
    heading("Cell density", "-")
    table("Standard-cell area over row area by region, fill cells left out",
          ["region", "area um2", "rows um2", "cells", "cell um2", "density %"], body)

    # GRID
    core = layout["core"]
    size = int(round(BIN_UM * dbu))
    columns = math.ceil((core[2] - core[0]) / size)
    bins_rows = collections.Counter()
    bins_cells = collections.Counter()
    for counter, boxes in ((bins_rows, rows), (bins_cells, placed)):
        for box in boxes:
            for column in range((box[0] - core[0]) // size, (box[2] - 1 - core[0]) // size + 1):
                for line in range((box[1] - core[1]) // size, (box[3] - 1 - core[1]) // size + 1):
                    x, y = core[0] + column * size, core[1] + line * size
                    counter[column, line] += overlap(box, (x, y, x + size, y + size))
    full = [key for key in bins_rows if bins_rows[key] >= FULL_BIN * size * size]
    full.sort(key=lambda key: -bins_cells[key] / bins_rows[key])
    body = []
    for column, line in full[:DENSE_BINS]:
        x, y = core[0] + column * size, core[1] + line * size
        body.append([f"{x / dbu:.0f} {y / dbu:.0f}", f"{(x + size) / dbu:.0f} {(y + size) / dbu:.0f}",
                     regions.at(x + size // 2, y + size // 2), f"{um2(bins_rows[column, line], dbu):.0f}",
                     f"{um2(bins_cells[column, line], dbu):.0f}",
                     percent(bins_cells[column, line], bins_rows[column, line])])
    table(f"The {len(body)} densest {BIN_UM:.0f} um bins of {len(full)} at least half in rows "
          f"({columns} columns from the core's corner)",
          ["from x y um", "to x y um", "region at the centre", "rows um2", "cell um2", "density %"], body)
    return row_area, cell_area


# GLOBAL ROUTES
def route_tables(route, regions, capacity, stored, nets, guided, congestion, flow_figure):
    dbu = route["dbu"]
    grid_x, grid_y = route["grid_x"], route["grid_y"]
    rows = len(grid_y)
    ends_x = grid_x[1:] + [route["die"][2]]
    ends_y = grid_y[1:] + [route["die"][3]]
    region_of = []
    for x in range(len(grid_x)):
        for y in range(rows):
            region_of.append(regions.at((grid_x[x] + ends_x[x]) // 2, (grid_y[y] + ends_y[y]) // 2))

    # Per edge: the nets' usage, the tracks, the tracks left by the layer's adjustment, and the
    # router's capacity after the adjustment and the blockages (its stored usage holds both).
    edges = []
    by_layer = collections.defaultdict(collections.Counter)
    by_region = collections.defaultdict(lambda: collections.defaultdict(list))
    for layer, (direction, pitch, adjustment) in route["layers"].items():
        counts = by_layer[layer]
        for index, tracks in enumerate(capacity[layer]):
            used = nets[layer][index]
            adjusted = math.floor(tracks * (1 - adjustment) + 1e-9)
            routable = tracks - stored[layer][index] + used
            counts["edges"] += 1
            counts["tracks"] += tracks
            counts["adjusted"] += adjusted
            counts["routable"] += routable
            counts["used"] += used
            counts["stored below guides"] += routable > tracks
            counts["over adjusted"] += used > adjusted
            if routable <= 0 and used == 0:
                continue
            ratio = used / routable if routable > 0 else math.inf
            if routable > 0:
                counts["open"] += 1
                counts["ratio"] += ratio
            counts["peak"] = max(counts["peak"], ratio)
            counts["over"] += used > routable
            counts["tracks over"] += max(0, used - routable)
            by_region[region_of[index]][layer].append((used, routable))
            edges.append((used - routable, ratio, layer, index, used, routable, tracks, adjusted))

    heading("Global routes", "-")
    print(f"Guides of {route['database']}" if route["source"] == "guides"
          else f"Global route of {route['database']} in the study session")
    print(f"({guided} nets, {len(grid_x)} by {rows} gcells). The router's capacity of an edge is its tracks less what it stored as "
          "blocked, which is its stored usage less the nets' usage from the guides.\n")
    body = []
    for layer, counts in by_layer.items():
        body.append([layer, route["layers"][layer][2], counts["edges"], counts["tracks"], counts["adjusted"],
                     counts["routable"], counts["used"], f"{counts['ratio'] / max(counts['open'], 1):.2f}",
                     f"{counts['peak']:.2f}", counts["over adjusted"], counts["over"], counts["tracks over"],
                     counts["stored below guides"]])
    table("Use by layer: tracks, tracks after the adjustment, the router's capacity after adjustment and blockages, "
          "the nets' usage, mean and peak usage over that capacity, and edges over each",
          ["layer", "adjust", "edges", "tracks", "adjusted", "capacity", "usage", "mean", "peak", "over adjusted",
           "over capacity", "tracks over", "stored below guides"], body)

    layers = list(route["layers"])
    body = []
    for name in regions.names + sorted(set(by_region) - set(regions.names)):
        row = [name]
        for layer in layers:
            values = by_region.get(name, {}).get(layer, [])
            open_values = [used / routable for used, routable in values if routable > 0]
            if not values:
                row.append("-")
                continue
            mean = sum(open_values) / len(open_values) if open_values else 0.0
            peak = max((used / routable if routable > 0 else math.inf) for used, routable in values)
            over = sum(used > routable for used, routable in values)
            row.append(f"{mean:.2f} / {peak:.2f} / {over}")
        body.append(row)
    table("Use by region: mean and peak usage over capacity and edges over it (mean / peak / over)",
          ["region"] + layers, body)

    worst = heapq.nlargest(WORST_GCELLS, edges, key=lambda edge: (edge[0], edge[1]))
    body = []
    for rank, (over, ratio, layer, index, used, routable, tracks, adjusted) in enumerate(worst, 1):
        x, y = divmod(index, rows)
        body.append([rank, layer, f"{grid_x[x] / dbu:.1f} {grid_y[y] / dbu:.1f}", region_of[index], used, routable,
                     tracks, adjusted, f"{ratio:.2f}"])
    table(f"The {len(body)} worst gcell edges, by tracks over capacity and then by usage over capacity "
          f"({sum(edge[0] > 0 for edge in edges)} over it)",
          ["rank", "layer", "gcell x y um", "region", "usage", "capacity", "tracks", "adjusted", "ratio"], body)

    # The flow's own count, from the congestion report: edges summed over the layers of
    # one direction, each over by its usage less its capacity.
    counts = collections.defaultdict(collections.Counter)
    for entry in congestion:
        x1, y1, x2, y2 = entry["box"]
        name = regions.at(round((x1 + x2) / 2 * dbu), round((y1 + y2) / 2 * dbu))
        counts[name]["edges"] += 1
        counts[name][entry["direction"]] += 1
        counts[name]["tracks"] += entry["usage"] - entry["capacity"]
    body = []
    for name in regions.names + sorted(set(counts) - set(regions.names)):
        if name in counts:
            body.append([name, counts[name]["edges"], counts[name]["Horizontal"], counts[name]["Vertical"],
                         counts[name]["tracks"]])
    edges_total = sum(count["edges"] for count in counts.values())
    tracks_total = sum(count["tracks"] for count in counts.values())
    body.append(["all", edges_total, sum(count["Horizontal"] for count in counts.values()),
                 sum(count["Vertical"] for count in counts.values()), tracks_total])
    table("The flow's overflow count by region, from the router's congestion report",
          ["region", "edges", "horizontal", "vertical", "tracks over"], body)
    gcell_edges = 2 * len(grid_x) * rows
    if flow_figure is None:
        print(f"The study's own global route: overflow {tracks_total} tracks on {edges_total} of {gcell_edges} "
              "gcell edges.\n")
    else:
        tracks, over, total = flow_figure
        same = (tracks, over, total) == (tracks_total, edges_total, gcell_edges)
        print(f"The flow's report gives route overflow {tracks} tracks on {over} of {total} gcell edges; "
              f"its congestion report as it stands counts {tracks_total} tracks on {edges_total} of {gcell_edges}"
              + (", the same." if same else
                 ". The flow counts its figure from this file, so the file was written again after the count.")
              + "\n")
    return by_region


# PATHS
def module(pin, design):
    if "/" not in pin:
        return "ports"
    instance = pin.rsplit("/", 1)[0]
    return instance.split(".")[0] if "." in instance else design


def path_tables(layout, regions, paths, wires):
    window = layout["window"]
    heading(f"Paths within {window:g} ns", "-")
    print(f"Setup and recovery at the slow corner in functional mode, core_clk at {layout['period']:g} ns, on the "
          f"routed extraction. Worst slack {layout['worst']:.3f} ns. Wire is the routed length of the path's nets.\n")
    if layout["worst"] < window and not paths:
        raise CannotRun(f"the worst slack is {layout['worst']} ns, and no path within {window} ns was read")
    if not paths:
        print(f"No endpoint has less than {window:g} ns of slack.\n")
        return
    design = layout["design"]
    for entry in paths:
        missing = [net for net in entry["nets"] if net not in wires]
        if missing:
            raise CannotRun(f"the path to {entry['end']} takes nets without routed wire: {missing[:3]}")
        entry["wire"] = sum(wires[net] for net in entry["nets"]) / layout["dbu"]
        entry["start region"] = regions.at(round(entry["from"][0] * layout["dbu"]), round(entry["from"][1] * layout["dbu"]))
        entry["end region"] = regions.at(round(entry["to"][0] * layout["dbu"]), round(entry["to"][1] * layout["dbu"]))
        entry["key"] = (entry["group"], module(entry["start"], design), module(entry["end"], design))

    groups = collections.defaultdict(list)
    for entry in paths:
        groups[entry["key"]].append(entry)
    body = []
    for key, members in sorted(groups.items(), key=lambda item: item[1][0]["slack"]):
        starts = collections.Counter(entry["start region"] for entry in members)
        ends = collections.Counter(entry["end region"] for entry in members)
        body.append([key[1], key[2], key[0], len(members), f"{members[0]['slack']:.3f}",
                     f"{sum(entry['wire'] for entry in members) / len(members):.0f}",
                     ", ".join(name for name, count in starts.most_common(2)),
                     ", ".join(name for name, count in ends.most_common(2))])
    table(f"Endpoints within {window:g} ns by start and end module ({plural(len(paths), 'endpoint')})",
          ["from", "to", "group", "endpoints", "worst ns", "mean wire um", "start regions", "end regions"], body)

    body = []
    for rank, entry in enumerate(paths[:WORST_PATHS], 1):
        body.append([rank, f"{entry['slack']:.3f}", entry["start"], entry["end"], entry["start region"],
                     entry["end region"], len(entry["nets"]), f"{entry['wire']:.0f}"])
    table(f"The {plural(len(body), 'worst path')}", ["rank", "slack ns", "startpoint", "endpoint", "start region", "end region",
                                           "nets", "wire um"], body)


# STRIPS AND CHANNELS
def width_table(layout, regions, row_area, cell_area, by_region, route):
    widths = layout["widths"]
    body = []
    for name, values in widths.items():
        settings = sorted({setting for setting, built in values})
        built = sorted({f"{value:.2f}" for setting, value in values})
        covered = [name] if name in regions.names else name.split(" and ")
        if not all(part in regions.names for part in covered):
            covered = []
        rows_in = sum(row_area[part] for part in covered)
        density = percent(sum(cell_area[part] for part in covered), rows_in) if covered else "-"
        row = [name, ", ".join(settings), ", ".join(built), density]
        for layer in route["layers"]:
            values = [value for part in covered for value in by_region.get(part, {}).get(layer, [])]
            open_values = [used / routable for used, routable in values if routable > 0]
            row.append(f"{max(open_values):.2f} / {sum(used > routable for used, routable in values)}"
                       if open_values else "-")
        body.append(row)
    heading("Strips and channels", "-")
    table("Widths as set and as built (um), density, and peak usage over capacity with the edges over it by layer",
          ["strip or channel", "set", "built", "density %"] + list(route["layers"]), body)


def main(argv):
    if len(argv) != 3:
        raise CannotRun("usage: study.py DUMPS REPORTS")
    folder, reports = Path(argv[1]), Path(argv[2])
    route = read_route(folder)
    layout = read_layout(folder)
    if route["dbu"] != layout["dbu"]:
        raise CannotRun("the grt and routed databases differ in units")
    regions = Regions(layout)
    cells = read_cells(folder)
    rows = read_rows(folder)
    wires = read_wires(folder)
    capacity, stored = read_gcells(folder, route)
    net_rules = read_net_rules(folder, route)
    nets, guided = read_guides(folder, route, net_rules)
    # The router writes its congestion report only when some edge is over capacity.
    if route["source"] == "guides":
        flow_figure = read_flow_overflow(reports / "grt.txt")
        report = reports / "grt_congestion.txt"
        if report.exists() or flow_figure[:2] != (0, 0):
            congestion = read_congestion(report)
        else:
            congestion = []
    else:
        flow_figure = None
        report = folder / "congestion.txt"
        congestion = read_congestion(report) if report.exists() else []
    paths = read_paths(folder, layout["window"])

    heading(layout["design"], "=")
    print(f"Routed database {layout['database']}, grt database {route['database']}.\n")
    area_table(layout, regions, cells, rows)
    row_area, cell_area = density_tables(layout, regions, cells, rows)
    by_region = route_tables(route, regions, capacity, stored, nets, guided, congestion, flow_figure)
    path_tables(layout, regions, paths, wires)
    if layout["widths"]:
        width_table(layout, regions, row_area, cell_area, by_region, route)


if __name__ == "__main__":
    try:
        main(sys.argv)
    except CannotRun as error:
        print(f"study: {error}", file=sys.stderr)
        sys.exit(2)
