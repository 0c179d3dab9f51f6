#!/usr/bin/env python3

import collections
import re
import sys

# CLASSES
# Names that the flow scripts and the repairs give their cells, first match wins.
CLASSES = [
    ("port buffers", r"^(input|output)\d+$"),
    ("repair, slew", r"^load_slew\d+$"),
    ("repair, long wires", r"^max_length\d+$"),
    ("repair, capacitance", r"^max_cap\d+$"),
    ("repair, fanout", r"^fanout\d+$"),
    ("timing-driven buffers", r"^rebuffer\d+$"),
    ("repair, hold", r"^(hold\d+|eco_hold_\d+)$"),
    ("spare cells", r"^spare_[a-z0-9]+_\d+$"),
    ("spare ties", r"^tie_spare_[a-z0-9]+_\d+$"),
    ("tie cells", r"^tie_\d+$"),
    ("antenna diodes, sector inputs", r"^sector_diode_\d+$"),
    ("antenna diodes, repair", r"^ANTENNA_"),
    ("clock tree", r"^(clkbuf_|sram_clock_|clock_delay_)"),
    ("reset trees", r"^(core|ahb)_reset_tree_"),
    ("strip feed buffers", r"^strip_feed_\d+$"),
]
FILL = re.compile(r"^sg13g2_(fill|decap)")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
GENERATED = re.compile(r"^_\d+_$")


def fail(message):
    sys.stderr.write(f"cell_table: {message}\n")
    sys.exit(2)


# LEF
def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "COVER"):
                    blocks.add(macro)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


# NETLIST
def read_netlist(path):
    """Cells as name -> (master, {pin: net}), from a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    cells = {}
    pattern = re.compile(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign",
                                                     "endmodule", "module", "reg", "supply0", "supply1"):
            continue
        match = pattern.match(statement + ";")
        if not match:
            continue
        master, name, ports = match.group(1), match.group(2).strip(), match.group(3)
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", ports, re.S):
            pins[pin] = net.lstrip("\\").strip()
        cells[name] = (master, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def unit_of_name(name, depth):
    parts = []
    for part in name.split("."):
        if part.startswith("u_") and part.endswith("gate"):
            break
        if part.startswith("u_"):
            parts.append(re.sub(r"\[.*", "", part))
        elif part.startswith("g_") or part.startswith("gen_"):
            continue
        else:
            break
        if len(parts) == depth:
            break
    return ".".join(parts) if parts else None


def attribute_units(cells, depth, top):
    """Unit of every cell. Named cells carry their unit. A generated cell takes the unit of its
    output net's name, else the most common unit among the cells it drives, else among those
    that drive it, repeated until nothing changes. What is left belongs to the top module."""
    output_pins = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "S", "L_HI", "L_LO"}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in output_pins:
                drivers[net] = name
            else:
                loads[net].append(name)
    unit = {}
    for name, (master, pins) in cells.items():
        if not GENERATED.match(name):
            unit[name] = unit_of_name(name, depth) or top
            continue
        for pin, net in pins.items():
            if pin in output_pins and unit_of_name(net, depth):
                unit[name] = unit_of_name(net, depth)
    for rounds in range(200):
        changed = 0
        for name, (master, pins) in cells.items():
            if name in unit:
                continue
            votes = collections.Counter()
            for pin, net in pins.items():
                if pin in output_pins:
                    votes.update(unit[load] for load in loads[net] if load in unit)
            if not votes:
                for pin, net in pins.items():
                    if pin not in output_pins and drivers.get(net) in unit:
                        votes[unit[drivers[net]]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    for name in cells:
        unit.setdefault(name, top)
    return unit


# DEF
def read_components(path):
    components = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    if not components:
        fail(f"no components in {path}")
    return components


def classify(name, master, synthesized, unit):
    if name in synthesized:
        return f"synthesis, {unit[name]}"
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    if TIE_MASTER.match(master):
        return "tie cells"
    fail(f"cannot classify {name} ({master})")


def main(argv):
    if "--" not in argv:
        fail("usage: cell_table.py NETLIST LEF.. -- STAGE=DEF..")
    split = argv.index("--")
    netlist, lefs, stages = argv[0], argv[1:split], argv[split + 1:]
    depth = 2
    sizes, blocks = read_sizes(lefs)
    cells = read_netlist(netlist)
    top = re.search(r"module\s+(\w+)", open(netlist).read()).group(1)
    unit = attribute_units(cells, depth, top)

    def area(master):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        return sizes[master]

    # SYNTHESIS
    synthesized = {name for name, (master, pins) in cells.items() if master not in blocks}
    rows = collections.OrderedDict()
    for name in sorted(synthesized):
        master = cells[name][0]
        if master not in sizes:
            continue
        row = rows.setdefault(f"synthesis, {unit[name]}", {})
        count, total = row.get("synth", (0, 0.0))
        row["synth"] = (count + 1, total + area(master))
    stage_names = ["synth"]

    # LAYOUT STAGES
    # A synthesized cell that changes master changes its unit's area only. Scan flops and
    # resized cells are shown apart as area without cells.
    for stage in stages:
        label, path = stage.split("=", 1)
        stage_names.append(label)
        components = read_components(path)
        for name, master in components.items():
            if master in blocks or FILL.match(master):
                continue
            cls = classify(name, master, synthesized, unit)
            row = rows.setdefault(cls, {})
            count, total = row.get(label, (0, 0.0))
            row[label] = (count + 1, total + area(master))
            if name in synthesized and master != cells[name][0]:
                kind = "scan flop swap" if master.startswith("sg13g2_sdf") else "resizing of synthesized cells"
                row = rows.setdefault(kind, {})
                count, total = row.get(label, (0, 0.0))
                row[label] = (count, total + area(master) - area(cells[name][0]))
                row = rows[cls]
                row[label] = (row[label][0], row[label][1] - area(master) + area(cells[name][0]))

    # TABLE
    order = sorted(rows, key=lambda key: (not key.startswith("synthesis"), key))
    head = f"{'class':40s}" + "".join(f"{stage:>22s}" for stage in stage_names)
    print(head)
    print(" " * 40 + "".join(f"{'cells':>10s}{'um2':>12s}" for stage in stage_names))
    totals = {stage: [0, 0.0] for stage in stage_names}
    for key in order:
        line = f"{key:40s}"
        for stage in stage_names:
            count, total = rows[key].get(stage, (0, 0.0))
            totals[stage][0] += count
            totals[stage][1] += total
            line += f"{count:10d}{total:12.0f}"
        print(line)
    print(f"{'total':40s}" + "".join(f"{totals[s][0]:10d}{totals[s][1]:12.0f}" for s in stage_names))


if __name__ == "__main__":
    main(sys.argv[1:])
