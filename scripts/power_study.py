#!/usr/bin/env python3
"""Power of one level on the workload, split by register group and by clock-tree level.

usage: power_study.py NETLIST INSTANCES ACTIVITY SPEF LIBERTY [LIBERTY ...] [--clock PORT] [--top N]

NETLIST is the level's final netlist, INSTANCES a sign-off run's power/instances.tsv,
ACTIVITY that run's activity/activity.tcl, SPEF its typical-corner parasitics and LIBERTY
the typical-corner libraries of its cells and macros. The clock tree is every buffer,
inverter and clock gate reached from PORT through clock pins (core_clk by default; a
comma-separated list for several clocks, the first one the reference for the shares). A
clock cell's power, with what it took from above, is split equally over the pins it
drives, so a gate takes one pin's share of its buffer and passes it with its own power to
its flops.

A register group is a flop name with every index made '*' and the synthesis suffix
dropped: one table, pipeline stage or counter bank for all its copies. For each group the
report gives its flops, the gates that drive them, the share of its clock's cycles in which
those gates pass a clock edge, the share of cycles in which an output bit toggles (a
lower bound on the loads of a new value), the flops' own power and the clock tree's part.

The script stops on a missing file, an unparsed netlist statement, an instance that is
not in INSTANCES, a clock pin without activity, or a flop whose clock does not come from
PORT.
"""
import collections
import re
import sys

VOLTS = 1.2


def fail(message):
    raise SystemExit(f"power_study: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def parse_netlist(path):
    text = read(path)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.find(";") + 1:]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for raw in body.split(";"):
        part = raw.strip()
        if not part or part.startswith(("input", "output", "inout", "wire", "assign", "endmodule", "module")):
            continue
        found = statement.match(part)
        if not found:
            fail(f"{path}: unparsed statement '{part[:80]}'")
        cell, name, pins = found.groups()
        instances[unescape(name)] = (cell, {p: unescape(n) for p, n in pin.findall(pins) if n.strip()})
    if not instances:
        fail(f"{path}: no instances")
    return instances


def parse_instances(path):
    power = {}
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{path}: not a power table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unparsed line '{line[:80]}'")
        power[fields[0]] = float(fields[5])
    return power


def parse_activity(path):
    activity = {}
    item = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read(path).splitlines():
        if line.startswith("foreach {objects setter}"):
            break  # the block that applies the table
        found = item.match(line)
        if not found:
            fail(f"{path}: unparsed line '{line[:80]}'")
        activity[found.group(1).replace("\\", "")] = float(found.group(2))
    return activity


def parse_spef(path):
    names, caps = {}, {}
    in_map = False
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line.strip():
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
                continue
            if line.strip() == "":
                continue
            in_map = False
        if line.startswith("*D_NET"):
            _, net, cap = line.split()
            caps[names.get(net, net)] = float(cap)
    if not caps:
        fail(f"{path}: no nets")
    return caps


def parse_liberty(paths):
    caps = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if found and cell and pin:
                caps[(cell, pin)] = float(found.group(1))
    if not caps:
        fail("no pin capacitance in the libraries")
    return caps


def group_of(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"_reg$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    arguments = sys.argv[1:]
    clocks, top = ["core_clk"], 30
    for option in ("--clock", "--top"):
        if option in arguments:
            at = arguments.index(option)
            if at + 1 >= len(arguments):
                fail(f"{option} needs a value")
            value = arguments[at + 1]
            del arguments[at:at + 2]
            if option == "--clock":
                clocks = value.split(",")
            else:
                top = int(value)
    if len(arguments) < 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    netlist, power_path, activity_path, spef_path, *libs = arguments
    instances = parse_instances(power_path)
    cells = parse_netlist(netlist)
    activity = parse_activity(activity_path)
    wire = parse_spef(spef_path)
    pin_caps = parse_liberty(libs)
    missing = [name for name in cells if name not in instances]
    if missing:
        fail(f"{len(missing)} netlist instances not in {power_path}, first {missing[0]}")
    for port in clocks:
        if port not in activity:
            fail(f"no activity for {port}")
    clock = clocks[0]
    clock_rate = activity[clock] / 2.0

    # loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    def is_clock_pin(cell, pin):
        return pin in ("CLK", "CLK_A", "CLK_B") or (cell.startswith("RM_IHP") and pin.startswith("A_CLK")) \
            or (cell.startswith("RM_IHP") and pin.startswith("B_CLK"))

    def output_net(cell, pins):
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                return pin, pins[pin]
        return None, None

    # walk the clock network from each port
    parent = {}            # clock cell -> driving clock cell (None at the port)
    kind = {}              # clock cell -> buffer / gate
    sinks = {}             # sink instance -> driving clock cell
    nets = {}              # clock cell -> net it drives
    root = {}              # clock cell or sink -> clock port
    for port in clocks:
        frontier = [(port, None)]
        while frontier:
            net, driver = frontier.pop()
            for name, pin in loads.get(net, []):
                cell, pins = cells[name]
                if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                    if pin != "CLK":
                        continue
                    kind[name], parent[name] = "gate", driver
                    nets[name] = pins["GCLK"]
                    frontier.append((pins["GCLK"], name))
                elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", cell) and pin == "A":
                    kind[name], parent[name] = "buffer", driver
                    _, out = output_net(cell, pins)
                    nets[name] = out
                    frontier.append((out, name))
                elif is_clock_pin(cell, pin):
                    sinks[name] = driver
                else:
                    continue
                root[name] = port
    flops = [name for name, (cell, _) in cells.items() if re.match(r"sg13g2_s?dfr", cell) or re.match(r"sg13g2_dfr", cell)]
    spares = [name for name in flops if name not in sinks and name.startswith("spare_")]
    flops = [name for name in flops if name not in spares]
    unclocked = [name for name in flops if name not in sinks]
    if unclocked:
        fail(f"{len(unclocked)} flops not clocked from {', '.join(clocks)}, first {unclocked[0]}")

    children = collections.defaultdict(list)
    for name, up in parent.items():
        children[up].append(name)
    sink_children = collections.defaultdict(list)
    for sink, up in sinks.items():
        sink_children[up].append(sink)

    # share of the tree charged to each sink: a clock cell's power and what it received from
    # above are split equally over the pins it drives, so a gate takes one pin's share of
    # the buffer above it and passes it on to its own flops
    share = collections.defaultdict(float)

    def charge(name, carried):
        direct = len(sink_children[name]) + len(children[name])
        if not direct:
            return
        each = (carried + instances[name]) / direct
        for sink in sink_children[name]:
            share[sink] += each
        for child in children[name]:
            charge(child, each)
    for name in children[None]:
        charge(name, 0.0)

    def gate_of(sink):
        up = sinks[sink]
        while up is not None and kind[up] != "gate":
            up = parent[up]
        return up

    def rate(pin, port=None):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin] / 2.0 / (activity[port] / 2.0 if port else clock_rate)

    groups = collections.OrderedDict()
    for name in sorted(flops):
        cell, pins = cells[name]
        gate = gate_of(name)
        key = group_of(name) + ("" if root[name] == clock else f" ({root[name]})")
        entry = groups.setdefault(key, {"flops": 0, "gates": set(), "open": 0.0, "toggle": 0.0, "own": 0.0, "tree": 0.0})
        entry["flops"] += 1
        if gate:
            entry["gates"].add(gate)
        entry["open"] += rate(f"{name}.CLK", root[name])
        entry["toggle"] += rate(f"{name}.Q", root[name]) if f"{name}.Q" in activity else 0.0
        entry["own"] += instances[name]
        entry["tree"] += share[name]
    total_groups = sum(entry["own"] + entry["tree"] for entry in groups.values())
    print(f"register groups on {', '.join(clocks)}; open and toggle shares of each root's cycles ({len(flops)} flops, {len(groups)} groups); power in uW at the typical corner")
    print(f"{'group':64} {'flops':>5} {'gates':>5} {'open%':>6} {'togl%':>6} {'flops_uW':>9} {'tree_uW':>8} {'sum_uW':>8}")
    ordered = sorted(groups.items(), key=lambda item: -(item[1]["own"] + item[1]["tree"]))
    for key, entry in ordered[:top]:
        n = entry["flops"]
        print(f"{key[:64]:64} {n:5d} {len(entry['gates']):5d} {100 * entry['open'] / n:6.1f} "
              f"{100 * entry['toggle'] / n:6.1f} {1e6 * entry['own']:9.1f} {1e6 * entry['tree']:8.1f} "
              f"{1e6 * (entry['own'] + entry['tree']):8.1f}")
    rest = ordered[top:]
    if rest:
        print(f"{'(%d more groups)' % len(rest):64} {sum(e['flops'] for _, e in rest):5d} {'':5} {'':6} {'':6} "
              f"{1e6 * sum(e['own'] for _, e in rest):9.1f} {1e6 * sum(e['tree'] for _, e in rest):8.1f} "
              f"{1e6 * sum(e['own'] + e['tree'] for _, e in rest):8.1f}")
    ungated = [name for name in flops if not gate_of(name)]
    print(f"flops behind a gate {len(flops) - len(ungated)}, ungated {len(ungated)}; "
          f"ungated flops' own power {1e3 * sum(instances[n] for n in ungated):.3f} mW, "
          f"with their tree {1e3 * sum(instances[n] + share[n] for n in ungated):.3f} mW; all groups {1e3 * total_groups:.3f} mW")
    print(f"spare flops, clock tied off: {len(spares)}, {1e3 * sum(instances[n] for n in spares):.3f} mW")

    # clock tree by level
    def level(name):
        if kind[name] == "gate":
            return "gates"
        up, gated = parent[name], False
        while up is not None:
            if kind[up] == "gate":
                gated = True
                break
            up = parent[up]
        if gated:
            return "below gates"
        return "trunk above gates" if children[name] else "leaves above gates"
    levels = collections.OrderedDict((label, {"cells": collections.Counter(), "power": 0.0, "wire": 0.0, "input": 0.0,
                                              "sink": 0.0, "switched": 0.0})
                                     for label in ("trunk above gates", "leaves above gates", "gates", "below gates"))
    for name in kind:
        cell, pins = cells[name]
        entry = levels[level(name)]
        entry["cells"][cell] += 1
        entry["power"] += instances[name]
        net = nets[name]
        toggles = rate(f"{name}.{'GCLK' if kind[name] == 'gate' else ('X' if 'X' in pins else 'Y')}")  # of core_clk's cycles
        wire_cap = wire.get(net, 0.0) * 1e-12
        input_cap = sink_cap = 0.0
        for load, pin in loads.get(net, []):
            lcell = cells[load][0]
            cap = pin_caps.get((lcell, pin), 0.0) * 1e-12
            if load in kind:
                input_cap += cap
            else:
                sink_cap += cap
        entry["wire"] += wire_cap
        entry["input"] += input_cap
        entry["sink"] += sink_cap
        entry["switched"] += (wire_cap + input_cap + sink_cap) * toggles
    print()
    print(f"clock trees of {', '.join(clocks)}: cells' power (internal, switching and leakage) and the capacitance their outputs drive")
    print(f"{'level':20} {'cells':>5} {'power_uW':>9} {'wire_pF':>8} {'buf_in_pF':>9} {'sink_pF':>8} {'switched_pF':>11}  sizes")
    for label, entry in levels.items():
        sizes = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in sorted(entry["cells"].items()))
        print(f"{label:20} {sum(entry['cells'].values()):5d} {1e6 * entry['power']:9.1f} {1e12 * entry['wire']:8.2f} "
              f"{1e12 * entry['input']:9.2f} {1e12 * entry['sink']:8.2f} {1e12 * entry['switched']:11.2f}  {sizes}")
    tree = sum(entry["power"] for entry in levels.values())
    print(f"{'tree':20} {len(kind):5d} {1e6 * tree:9.1f}  (switched pF is the capacitance times the share of cycles it"
          f" switches; 1 pF every cycle costs {1e6 * 1e-12 * VOLTS ** 2 * clock_rate:.0f} uW)")
    macros = [name for name in sinks if cells[name][0].startswith("RM_IHP")]
    print(f"sinks: {len(flops)} flops, {len(macros)} SRAM clock pins, {sum(1 for k in kind.values() if k == 'gate')} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
