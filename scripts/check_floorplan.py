#!/usr/bin/env python3
import fnmatch
import re
import sys

USAGE = """usage: check_floorplan.py SETTINGS FLOORPLAN_DEF PLACED_DEF LEF...
exits 0 when every check passes, 1 when one fails and 2 when one cannot run"""

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS", "SCANCHAINS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID"}


class CannotRun(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# SETTINGS

def read_settings(path):
    settings = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(;#.*)?", line)
        if not match:
            raise CannotRun(f"{path}:{number}: unparsed line: {line}")
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def setting(settings, name):
    if name not in settings:
        raise CannotRun(f"the settings have no {name}")
    return settings[name]


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "SITE", "size": None, "pins": {}}
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None, "pins": {}}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words == ["END", name]:
                if masters[name]["size"] is None:
                    raise CannotRun(f"{path}: macro {name} has no SIZE")
                name = None
    return masters


# DEF

def statements(text):
    """Yields the statements of a DEF file as lists of words, with the section each lies in."""
    section = None
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for word in line.split():
            words.append(word)
            if words == ["END", "DESIGN"]:
                return
            if section and words == ["END", section]:
                section = None
                words = []
            elif word == ";":
                if section is None and words[0] in DEF_SECTIONS:
                    section = words[0]
                elif section is None and words[0] not in DEF_STATEMENTS:
                    raise CannotRun(f"line {number}: unparsed statement {' '.join(words[:4])}")
                elif section not in (None, "PROPERTYDEFINITIONS") and words[0] != "-":
                    raise CannotRun(f"line {number}: unparsed statement in {section}: {' '.join(words[:4])}")
                else:
                    yield section, words
                words = []
    raise CannotRun("the file ends before END DESIGN")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": set(), "die": None}
    try:
        for section, words in statements(read(path)):
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = points
                        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                    design["outline"] = points
                    design["die"] = [min(x for x, _ in points), min(y for _, y in points),
                                     max(x for x, _ in points), max(y for _, y in points)]
                elif words[0] == "ROW":
                    design["rows"].append(words)
            elif section == "COMPONENTS":
                component = {"master": words[2], "place": None, "orient": None}
                if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                    at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
                    component["place"] = (float(words[at + 2]), float(words[at + 3]))
                    component["orient"] = words[at + 5]
                design["components"][words[1]] = component
            elif section == "PINS":
                pin = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layers": [],
                       "place": None, "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
                for index, word in enumerate(words):
                    if word == "LAYER":
                        pin["layers"].append(words[index + 1])
                    if word in ("PLACED", "FIXED"):
                        pin["place"] = (float(words[index + 2]), float(words[index + 3]))
                design["pins"][words[1]] = pin
            elif section == "SPECIALNETS":
                # A wire of width 0 is a via placed on its bottom layer.
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and words[index + 2] != "0":
                        design["special"].add(words[index + 1])
            elif section == "NETS":
                pins = []
                index = 2
                while index < len(words) and words[index] == "(":
                    pins.append((words[index + 1], words[index + 2]))
                    index += 4
                design["nets"][words[1]] = pins
    except (ValueError, IndexError, StopIteration):
        raise CannotRun(f"{path}: a statement could not be read")
    except CannotRun as error:
        raise CannotRun(f"{path}: {error}")
    if design["die"] is None or "units" not in design:
        raise CannotRun(f"{path}: no DIEAREA or UNITS")
    return design


def row_box(words, units):
    """The lower left and the east end of a row: ROW name site x y orient DO count BY 1 STEP step 0 ;"""
    x, y = float(words[3]) / units, float(words[4]) / units
    return x, y, x + int(words[7]) * float(words[11]) / units


def component_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["place"][0] / units, component["place"][1] / units
    return x, y, x + width, y + height


# CHECKS

class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def check_start(checks, settings, design, masters):
    units = design["units"]
    row_height = masters[setting(settings, "site")]["size"][1]
    boxes = [row_box(words, units) for words in design["rows"]]
    if not boxes:
        raise CannotRun("the floorplan has no rows")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[1] for box in boxes) + row_height)
    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise CannotRun(f"no LEF for {component['master']} of {name}")
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(setting(settings, "utilization"))
    start = (cell_area + macro_area) / core_area
    checks.expect(abs(start - target) <= 0.02,
                  f"utilization at the start {100 * start:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2,"
                  f" core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), target {100 * target:.0f}%")
    return core


def check_macros(checks, settings, design, masters, core):
    units = design["units"]
    macros = sorted((component_box(component, masters, units), name, component["orient"])
                    for name, component in design["components"].items()
                    if masters[component["master"]]["class"] == "BLOCK")
    checks.expect(len(macros) == 2, f"{len(macros)} macros, expected the two SRAMs")
    if len(macros) != 2:
        return
    (south, south_name, south_orient), (north, north_name, north_orient) = sorted(macros, key=lambda m: m[0][1])
    checks.expect(south_orient == ORIENTATIONS[setting(settings, "sram_south_orient")]
                  and north_orient == ORIENTATIONS[setting(settings, "sram_north_orient")],
                  f"SRAM orientations {south_orient} (south) and {north_orient} (north), pin edges facing")
    channel = north[1] - south[3]
    checks.expect(abs(channel - float(setting(settings, "sram_channel"))) < 0.5,
                  f"channel between the SRAM pin edges {channel:.2f} um")
    east = max(abs(box[2] - core[2]) for box in (south, north))
    checks.expect(east < 1.0, f"SRAMs at the east edge of the core, {east:.2f} um from it")
    halo = float(setting(settings, "sram_halo"))
    row_height = masters[setting(settings, "site")]["size"][1]
    crowded = 0
    for words in design["rows"]:
        x1, y1, x2 = row_box(words, units)
        y2 = y1 + row_height
        for box, _, _ in macros:
            if x1 < box[2] + halo - 0.01 and x2 > box[0] - halo + 0.01 and y1 < box[3] + halo - 0.01 and y2 > box[1] - halo + 0.01:
                crowded += 1
    checks.expect(crowded == 0, f"no row within the {halo:.0f} um keep-out around the SRAMs ({crowded} rows)")


def check_pins(checks, settings, design):
    units = design["units"]
    die = [value / units for value in design["die"]]
    west = setting(settings, "west_ports")
    east = setting(settings, "east_ports")
    signal_layers = [f"Metal{number}" for number in range(1, 6)]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x = pin["place"][0] / units
        side = "west" if abs(x - die[0]) < 2 else "east" if abs(x - die[2]) < 2 else "other"
        wanted = "west" if matches(name, west) else "east" if matches(name, east) else "none"
        if side != wanted or any(layer not in signal_layers for layer in pin["layers"]):
            wrong.append(f"{name} on the {side} edge on {','.join(pin['layers'])}")
    checks.expect(not wrong, "every signal port on its edge, on Metal1 to Metal5" + (f": {', '.join(wrong[:5])}" if wrong else ""))

    links = {}
    for name, pin in design["pins"].items():
        match = re.fullmatch(r"hit_(data|valid|ready)\[(\d+)\]", name)
        if match and pin["place"]:
            link = int(match.group(2)) // 32 if match.group(1) == "data" else int(match.group(2))
            links.setdefault(link, []).append(pin["place"][1])
    ordered = sorted(links)
    in_order = all(max(links[low]) < min(links[high]) for low, high in zip(ordered, ordered[1:]))
    checks.expect(bool(links) and in_order, f"hit links in link order from the south ({len(links)} links)")

    supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    supply_layer = setting(settings, "supply_pin_layer")
    checks.expect(bool(supply) and all(set(pin["layers"]) == {supply_layer} for pin in supply),
                  f"supply pins on {supply_layer} ({len(supply)} pins)")


def check_layers(checks, settings, design):
    top = setting(settings, "max_signal_layer")
    checks.expect(top == "Metal5" and setting(settings, "min_signal_layer") in ("Metal1", "Metal2"),
                  f"signals routed on {setting(settings, 'min_signal_layer')} to {top}")
    grid = set(setting(settings, "grid_layers"))
    used = design["special"]
    checks.expect(bool(used) and used <= grid, f"grid on {', '.join(sorted(used))}")


def check_scan(checks, settings, design, masters):
    """Follows every chain from its scan input port, through buffers and inverters, to its
    scan output port. A chain of a partition is followed to the partition's pin and back."""
    components = design["components"]
    flops = {name for name, component in components.items() if "SCD" in masters[component["master"]]["pins"]}
    prefix = settings.get("spare_prefix")
    spares = {name for name in flops if prefix and name.startswith(prefix)}
    driver = {}
    loads = {}
    port_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_of.setdefault(net, []).append(pin)
                continue
            direction = masters[components[owner]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    net_of = {(owner, pin): net for net, pins in design["nets"].items() for owner, pin in pins}

    def clock_root(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(100):
            if net is None:
                return None
            if net in port_of and net not in driver:
                return port_of[net][0]
            owner, _ = driver.get(net, (None, None))
            if owner is None:
                return None
            pins = masters[components[owner]["master"]]["pins"]
            source = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            net = net_of.get((owner, source))
        return None

    partitions = setting(settings, "scan_partitions") if "scan_partitions" in settings else []
    per_partition = int(setting(settings, "scan_partition_chains")) if partitions else 0

    def next_stops(net, seen):
        """The scan inputs, partition scan pins and scan output ports that a net reaches
        through buffers and inverters."""
        stops = []
        for owner, pin in loads.get(net, []):
            if pin == "SCD":
                stops.append(("flop", owner))
            elif owner in partitions and pin.startswith("scan_in"):
                stops.append(("partition", f"{owner}/{pin}"))
            elif owner not in flops and len(masters[components[owner]["master"]]["pins"]) <= 4 and pin == "A" \
                    and owner not in seen:
                seen.add(owner)
                output = next((net_of.get((owner, out)) for out in ("X", "Y") if (owner, out) in net_of), None)
                if output:
                    stops.extend(next_stops(output, seen))
        for port in port_of.get(net, []):
            if port.startswith("scan_out"):
                stops.append(("port", port))
        return stops

    pairs = setting(settings, "scan_chains")
    if len(pairs) % 2:
        raise CannotRun("scan_chains is not a list of chains and clocks")
    clock_of = {int(number): clock for number, clock in zip(pairs[0::2], pairs[1::2])}
    passed_on = {}
    for index, name in enumerate(partitions):
        if name not in components:
            raise CannotRun(f"no partition {name}")
        for chain in range(per_partition):
            passed_on[index * per_partition + chain] = (name, chain)

    chains = {}
    faults = []
    for port in sorted((name for name in design["pins"] if name.startswith("scan_in")), key=lambda p: int(p[8:-1])):
        number = int(port[8:-1])
        stops = next_stops(design["pins"][port]["net"], set())
        if number in passed_on:
            name, chain = passed_on[number]
            returned = next_stops(net_of.get((name, f"scan_out[{chain}]")), set())
            if stops != [("partition", f"{name}/scan_in[{chain}]")] or returned != [("port", f"scan_out[{number}]")]:
                faults.append(f"{port} does not pass through chain {chain} of {name}")
            continue
        chain = []
        while True:
            flops_next = [stop[1] for stop in stops if stop[0] == "flop"]
            ends = [stop[1] for stop in stops if stop[0] == "port"]
            if any(stop[0] == "partition" for stop in stops):
                faults.append(f"{port} enters a partition")
                break
            if ends and not flops_next:
                if ends != [f"scan_out[{number}]"]:
                    faults.append(f"{port} ends at {', '.join(ends)}")
                chains[number] = chain
                break
            if len(flops_next) != 1 or flops_next[0] in chain:
                faults.append(f"{port} is broken after {len(chain)} flops")
                break
            chain.append(flops_next[0])
            stops = next_stops(net_of.get((flops_next[0], "Q")), set())
    missing = sorted(set(clock_of) - set(chains)) + sorted(set(passed_on) - {int(p[8:-1]) for p in design["pins"]
                                                                              if p.startswith("scan_in")})
    extra = sorted(set(chains) - set(clock_of))
    faults += [f"chain {number} has no ports" for number in missing]
    faults += [f"chain {number} is not in the settings" for number in extra]
    passed = f" and {len(passed_on)} through partitions" if passed_on else ""
    checks.expect(not faults, f"{len(chains)} scan chains of {len(clock_of)}{passed}, each from scan_in to its own"
                  f" scan_out" + (f": {'; '.join(faults[:4])}" if faults else ""))

    on_chains = sum(len(chain) for chain in chains.values())
    chained = {flop for chain in chains.values() for flop in chain}
    scan_flops = len(flops - spares)
    checks.expect(on_chains == scan_flops and len(chained) == on_chains,
                  f"{on_chains} of {scan_flops} scan flops on the chains, each once")
    if prefix:
        cells = setting(settings, "spare_cells")
        if len(cells) % 3:
            raise CannotRun("spare_cells is not a list of kinds, cells and counts")
        unknown = [cell for cell in cells[1::3] if cell not in masters]
        if unknown:
            raise CannotRun(f"no LEF for the spare cells {', '.join(unknown)}")
        planned = sum(int(count) for cell, count in zip(cells[1::3], cells[2::3]) if "SCD" in masters[cell]["pins"])
        live = sorted(name for name in spares if name in chained or clock_root(name) is not None)
        checks.expect(len(spares) == planned and not live,
                      f"{len(spares)} of {planned} spare flops, none on a chain or a clock"
                      + (f": {', '.join(live[:4])}" if live else ""))
    lengths = {}
    for number, chain in sorted(chains.items()):
        lengths.setdefault(clock_of.get(number), []).append(len(chain))
    even = all(max(values) - min(values) <= 1 for values in lengths.values())
    checks.expect(bool(lengths) and even, "chain lengths " + ", ".join(f"{values} on {clock}" for clock, values in lengths.items()))
    mixed = [number for number, chain in chains.items() if {clock_root(flop) for flop in chain} != {clock_of.get(number)}]
    checks.expect(not mixed, "every chain on its own clock" + (f", not so chains {mixed}" if mixed else ""))
    bad_ends = []
    for number, chain in chains.items():
        if not chain:
            continue
        functional = [load for load in loads.get(net_of.get((chain[-1], "Q")), []) if load[1] != "SCD"]
        if len(functional) == 1 and functional[0][1] == "D" and functional[0][0] in flops:
            bad_ends.append(f"scan_in[{number}]")
    checks.expect(not bad_ends, "no chain ends on a flop that feeds only another flop's data pin" +
                  (f": {', '.join(bad_ends)}" if bad_ends else ""))


def main():
    if len(sys.argv) < 5:
        print(USAGE)
        return 2
    settings_path, floorplan_path, placed_path, *lefs = sys.argv[1:]
    checks = Checks()
    try:
        settings = read_settings(settings_path)
        masters = read_lefs(lefs)
        floorplan = read_def(floorplan_path)
        placed = read_def(placed_path)
        for design in (floorplan, placed):
            for name, component in design["components"].items():
                if component["master"] not in masters:
                    raise CannotRun(f"no LEF for {component['master']} of {name}")
        core = check_start(checks, settings, floorplan, masters)
        check_macros(checks, settings, placed, masters, core)
        check_pins(checks, settings, placed)
        check_layers(checks, settings, placed)
        check_scan(checks, settings, placed, masters)
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2
    print(f"{checks.failures} failed" if checks.failures else "floorplan and scan targets met")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
