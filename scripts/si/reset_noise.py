#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys
import time
import traceback
from collections import Counter, defaultdict
from pathlib import Path

from layout import Design, Netlist, lengths_by_layer, parallel_runs, read_layers, read_macros
from liberty import CannotRun, Libraries
from neighbours import Wires, beyond_minimum, crowding
from rules import LateralRules
from spef import Parasitics, resistance_from

USAGE = """exits 0 when every set and reset pin of the layout stays within its limit (a share of its
bar) and every spaced net keeps its spacing, 1 when one does not, and 2 when the check cannot run: an
input missing, unreadable, truncated or empty, a SPEF line it does not understand, a required or
spaced net or a spacing rule it does not find, or a tool session that fails"""

REPOSITORY = Path(__file__).resolve().parents[2]
SCRIPTS = Path(__file__).resolve().parent
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_")
TOP_NEIGHBOURS = 3
PIN_TAPER = 1.0


# INPUTS
def arguments(argv):
    parser = argparse.ArgumentParser(description="Coupling noise on the nets into set and reset pins.", epilog=USAGE)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="fast corner, partition views included")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode-ports", default="scan_en test_mode")
    parser.add_argument("--cuts", required=True, help="layer and ohm pairs")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--coupling-threshold", default="0.01")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--port-driver", required=True, help="cell that drives the level's input ports")
    parser.add_argument("--bars", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="largest peak allowed, as a share of each pin's bar")
    parser.add_argument("--holding", required=True)
    parser.add_argument("--require", nargs="*", default=[])
    parser.add_argument("--spaced-nets", nargs="*", default=[], help="nets routed under a wider spacing rule")
    parser.add_argument("--spacing", nargs="*", default=[], metavar="LAYER:UM",
                        help="the least spacing allowed beside the spaced nets, by layer")
    parser.add_argument("--spaced-rules", nargs="*", default=[], metavar="RULE",
                        help="non-default rules of the DEF whose nets are spaced nets, each held to its own spacing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", help="a coupled extraction to read instead of extracting")
    parser.add_argument("--slews", help="a slew table to read instead of timing")
    return parser.parse_args(argv)


def readable(*paths):
    for path in paths:
        if not Path(path).is_file() or not os.access(path, os.R_OK):
            raise CannotRun(f"cannot read {path}")
        if Path(path).stat().st_size == 0:
            raise CannotRun(f"{path} is empty")


def read_table(path, columns):
    readable(path)
    rows = []
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != columns:
        raise CannotRun(f"{path}: the header is not {' '.join(columns)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CannotRun(f"{path}:{number}: {len(fields)} fields where {len(columns)} were expected")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CannotRun(f"{where}: '{text}' is not finite")
    return value


def read_bars(path):
    """Each pin's bars, widest glitch first: a pin may have one row for each width up to which its
    bar holds."""
    bars = defaultdict(list)
    for row in read_table(path, ["cell", "pin", "bar", "width_ns", "source"]):
        where = f"{path} {row['cell']}/{row['pin']}"
        bars[(row["cell"], row["pin"])].append((number(row["width_ns"], where), number(row["bar"], where)))
    return {pin: sorted(rows, reverse=True) for pin, rows in bars.items()}


def bar_for(rows, width):
    """The bar that holds for a glitch of WIDTH ns, and the width up to which it holds. A glitch
    wider than every row gets the widest row, which the caller reports as beyond it."""
    chosen = rows[0]
    for limit, bar in rows:
        if width <= limit:
            chosen = (limit, bar)
    return chosen[1], chosen[0]


def partition_bars(rows):
    """The lowest bar of the cells inside, at each width that one of them gives."""
    widths = sorted({limit for cell_rows in rows for limit, _ in cell_rows}, reverse=True)
    widest = min(cell_rows[0][0] for cell_rows in rows)
    return [(limit, min(bar_for(cell_rows, limit)[0] for cell_rows in rows)) for limit in widths if limit <= widest]


def read_holding(path):
    return {(row["cell"], row["pin"]): number(row["ohm"], f"{path} {row['cell']}")
            for row in read_table(path, ["cell", "pin", "ohm", "source"])}


def read_spacing(pairs):
    spacing = {}
    for pair in pairs:
        layer, _, value = pair.partition(":")
        spacing[layer] = number(value, f"--spacing {pair}")
    return spacing


def read_slews(path):
    slews = {}
    for row in read_table(path, ["net", "driver", "rise_ns", "fall_ns"]):
        where = f"{path} {row['net']}"
        rise, fall = number(row["rise_ns"], where), number(row["fall_ns"], where)
        name = row["net"].replace("\\", "")
        old = slews.get(name)
        slews[name] = (rise, fall) if old is None else (min(old[0], rise), min(old[1], fall))
    if not slews:
        raise CannotRun(f"{path}: no slews")
    return slews


# TOOL SESSIONS
def session(script, log, environment, threads):
    command = ["openroad", "-exit", "-no_splash", "-threads", str(threads), str(script)]
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=REPOSITORY, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CannotRun(f"{script.name} exited {status}, see {log}: " + " | ".join(tail))
    return time.time() - started


# RESET CONES
class Receiver:
    def __init__(self, instance, cell, pin, kind):
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.kind = kind


class Victim:
    def __init__(self, net):
        self.net = net
        self.rest = None
        self.receivers = []
        self.driver = None
        self.held = False


def driver_of(net, netlist, libraries, blocks):
    drivers = []
    for instance, pin in netlist.pins_of_net.get(net, []):
        cell = netlist.instances[instance][0]
        master = libraries.cells.get(cell)
        if master is None or pin not in master.pins:
            continue
        if master.pins[pin].direction == "output":
            drivers.append((instance, cell, pin))
    if netlist.ports.get(net) == "input":
        drivers.append(("", "port", net))
    if len(drivers) != 1:
        raise CannotRun(f"{netlist.path}: net {net} has {len(drivers)} drivers")
    return drivers[0]


def block_reset_pins(netlist, libraries):
    """The partition's input pins that reach a set or reset pin through buffers and inverters,
    with the level at which each rests and the cells that first receive it inside."""
    reset_pins = {}
    for port, direction in netlist.ports.items():
        if direction != "input":
            continue
        first = set()
        rests = set()
        frontier = [(port, 0, False)]
        seen = set()
        while frontier:
            net, depth, inverted = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.pins_of_net.get(net, []):
                cell = netlist.instances[instance][0]
                master = libraries.cells.get(cell)
                if master is None:
                    continue
                repeater = master.repeater()
                if pin in master.asynchronous:
                    rests.add(int(master.asynchronous[pin]) ^ int(inverted))
                elif not repeater or repeater[0] != pin:
                    continue
                else:
                    output = netlist.instances[instance][1].get(master.outputs()[0].name)
                    frontier.append((output, depth + 1, inverted ^ repeater[1]))
                if depth == 0:
                    first.add((cell, pin))
        if len(rests) > 1:
            raise CannotRun(f"{netlist.path}: the pin {port} rests high for one set or reset pin and low for another")
        if rests:
            reset_pins[port] = (sorted(first), rests.pop())
    return reset_pins


def find_victims(netlist, libraries, blocks):
    victims = {}

    def add(net, receiver, rest):
        victim = victims.setdefault(net, Victim(net))
        if victim.rest is not None and victim.rest != rest:
            raise CannotRun(f"net {net} rests high for one set or reset pin and low for another")
        victim.rest = rest
        victim.receivers.append(receiver)

    for instance, (cell, connections) in netlist.instances.items():
        master = libraries.cells.get(cell)
        if master is None:
            if connections and not cell.startswith(PHYSICAL):
                raise CannotRun(f"{netlist.path}: {instance} is a {cell}, which no Liberty file describes")
            continue
        for pin, net in connections.items():
            if pin in master.asynchronous:
                add(net, Receiver(instance, cell, pin, "set/reset"), 1 if master.asynchronous[pin] else 0)
            elif cell in blocks and pin in blocks[cell]:
                add(net, Receiver(instance, cell, pin, "partition"), blocks[cell][pin][1])

    pending = list(victims)
    while pending:
        net = pending.pop()
        victim = victims[net]
        victim.driver = driver_of(net, netlist, libraries, blocks)
        instance, cell, pin = victim.driver
        master = libraries.cells.get(cell)
        if master is None:
            continue
        level = master.tie_level()
        if level is not None:
            victim.held = level != victim.rest
            continue
        repeater = master.repeater()
        if repeater is None:
            continue
        upstream = netlist.instances[instance][1].get(repeater[0])
        if upstream is None:
            raise CannotRun(f"{netlist.path}: {instance} has its input unconnected")
        known = upstream in victims
        add(upstream, Receiver(instance, cell, repeater[0], "repeater"), 1 - victim.rest if repeater[1] else victim.rest)
        if not known:
            pending.append(upstream)
    return victims


# NOISE
def glitch(parts, tau, width=True):
    """Peak and width at half height of the sum of ramp responses of a resistively held node,
    with the aggressors' peaks aligned. PARTS holds (share of total capacitance, ramp in ns)."""
    def response(share, ramp, time_from_peak):
        if time_from_peak < -ramp:
            return 0.0
        if ramp <= 1e-9 or tau <= 1e-9:
            return share if time_from_peak <= 0 else share * math.exp(-time_from_peak / max(tau, 1e-12))
        top = share * tau / ramp * (1 - math.exp(-ramp / tau))
        if time_from_peak > 0:
            return top * math.exp(-time_from_peak / tau)
        return share * tau / ramp * (1 - math.exp(-(time_from_peak + ramp) / tau))

    peak = sum(response(share, ramp, 0.0) for share, ramp in parts)
    if peak <= 0 or not width:
        return max(peak, 0.0), 0.0
    low = -max(ramp for _, ramp in parts)
    high = 0.0
    for _ in range(40):
        middle = (low + high) / 2
        if sum(response(share, ramp, middle) for share, ramp in parts) < peak / 2:
            low = middle
        else:
            high = middle
    return peak, tau * math.log(2) - high


def evaluate(victim, net, beyond, context):
    libraries, netlist, slews, bars, holding, block_bars, port_driver, victims, owner = context
    instance, cell, pin = victim.driver
    harmful = "fall" if victim.rest == 1 else "rise"
    holding_edge = "rise" if victim.rest == 1 else "fall"

    if cell == "port":
        master = libraries.cells[port_driver]
        drive = master.library.holding_resistance(master, master.outputs()[0].name, holding_edge)
        driver_ohm = drive * 1000.0 if drive is not None else None
        source = pin
        driver_text = f"port {pin}"
        driver_cell = f"port ({port_driver})"
    else:
        master = libraries.cells[cell]
        if (cell, pin) in holding:
            driver_ohm = holding[(cell, pin)]
        else:
            drive = master.library.holding_resistance(master, pin, holding_edge)
            driver_ohm = drive * 1000.0 if drive is not None else None
        source = f"{instance}:{pin}"
        driver_text = f"{instance} ({cell})"
        driver_cell = cell
    if driver_ohm is None:
        raise CannotRun(f"no holding resistance for {cell}/{pin}, which drives {victim.net}")

    pin_caps = 0.0
    for load_instance, load_pin in netlist.pins_of_net.get(victim.net, []):
        load_cell = netlist.instances[load_instance][0]
        load_master = libraries.cells.get(load_cell)
        if load_master and load_pin in load_master.pins and load_master.pins[load_pin].direction == "input":
            pin_caps += load_master.pins[load_pin].capacitance * 1000.0

    neighbours = defaultdict(float)
    for node, other, value in net.coupling:
        theirs = other if owner(node) == victim.net else node
        neighbour = owner(theirs)
        if neighbour == victim.net:
            raise CannotRun(f"{victim.net}: a coupling capacitor with both ends on the net")
        neighbours[neighbour] += value
    coupling = sum(neighbours.values())
    total = net.ground + coupling + pin_caps
    if total <= 0:
        raise CannotRun(f"{victim.net}: no capacitance")

    def switching(other, where):
        if other in victims:
            return 0.0
        if other not in slews:
            raise CannotRun(f"{victim.net}: the neighbour {other}{where} has no slew in the timing session")
        rise, fall = slews[other]
        return fall if harmful == "fall" else rise

    aggressors = []
    for other, value in neighbours.items():
        slew = switching(other, "")
        if slew > 0:
            aggressors.append((other, value, slew))

    # The coupling beyond the minimum spacing is taken out of the extraction's ground, so
    # the total stays as extracted unless the ground runs out.
    coupling_beyond, runs = beyond
    added = {}
    for other, value in coupling_beyond.items():
        slew = switching(other, " beyond the minimum spacing")
        if slew > 0:
            added[other] = (value, slew)
    moved = sum(value for value, _ in added.values())
    ground = max(net.ground - moved, 0.0)
    total_wide = ground + pin_caps + coupling + moved
    combined = {other: [value, slew] for other, value, slew in aggressors}
    for other, (value, slew) in added.items():
        combined.setdefault(other, [0.0, slew])[0] += value
    wide = [(other, value, slew) for other, (value, slew) in combined.items()]

    share = libraries.first.slew_share[harmful]
    parts_extracted = [(value / total, slew / share) for _, value, slew in aggressors]
    parts = [(value / total_wide, slew / share) for _, value, slew in wide]
    distances = resistance_from(net, source) if net.resistors else {}
    results = []
    extracted = (0.0, 0.0)
    for receiver in victim.receivers:
        node = f"{receiver.instance}:{receiver.pin}"
        if net.resistors and node not in distances:
            raise CannotRun(f"{victim.net}: the receiving pin {node} is not reached by the net's resistors")
        wire_ohm = distances.get(node, 0.0)
        tau = (driver_ohm + wire_ohm) * total_wide * 1e-6
        if receiver.kind == "partition":
            rows = block_bars[(receiver.cell, receiver.pin)]
        else:
            if (receiver.cell, receiver.pin) not in bars:
                raise CannotRun(f"no bar for {receiver.cell}/{receiver.pin}, which {victim.net} reaches")
            rows = bars[(receiver.cell, receiver.pin)]
        peak, width = glitch(parts, tau) if parts else (0.0, 0.0)
        bar, width_limit = bar_for(rows, width)
        alone = glitch(parts_extracted, (driver_ohm + wire_ohm) * total * 1e-6, False)[0] if parts_extracted else 0.0
        extracted = max(extracted, (alone / bar if bar > 0 else math.inf, alone))
        results.append((peak / bar if bar > 0 else math.inf, peak, bar, width_limit, receiver, wire_ohm, tau, width))
    results.sort(key=lambda item: -item[0])
    ratio, peak, bar, width_limit, receiver, wire_ohm, tau, width = results[0]
    ranked = sorted(wide, key=lambda item: -item[1])

    # Two cures, each estimated at the worst pin: the three worst neighbours' coupling
    # halved (wider spacing) with the total kept, and a driver twice as strong.
    closest = {other for other, _, _ in ranked[:TOP_NEIGHBOURS]}
    spaced = [(value / total_wide / (2 if other in closest else 1), slew / share) for other, value, slew in wide]
    stronger_tau = (driver_ohm / 2 + wire_ohm) * total_wide * 1e-6
    spaced_peak = glitch(spaced, tau)[0] if parts else 0.0
    stronger_peak = glitch(parts, stronger_tau)[0] if parts else 0.0
    return {
        "net": victim.net, "driver": driver_text, "driver_cell": driver_cell,
        "spaced_peak": spaced_peak, "stronger_peak": stronger_peak, "rest": "high" if victim.rest == 1 else "low",
        "held": victim.held, "ground_ff": net.ground + pin_caps, "coupling_ff": coupling, "beyond_ff": moved,
        "total_ff": total_wide, "driver_ohm": driver_ohm, "wire_ohm": wire_ohm, "tau_ns": tau, "peak": peak,
        "width_ns": width, "bar": bar, "ratio": ratio, "extracted_ratio": extracted[0], "extracted_peak": extracted[1],
        "width_limit_ns": width_limit, "receiver": receiver, "receivers": len(victim.receivers),
        "aggressors": ranked, "switching_ff": sum(value for _, value, _ in wide),
        "extracted_ff": {other: value for other, value, _ in aggressors},
        "runs": {key: run for key, run in runs.items() if key[0] in added},
    }


# REPORT
def layer_text(lengths):
    return " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(lengths.items(), key=lambda item: -item[1])
                    if length >= 0.5) or "-"


def cause(result, design, layers):
    mine = design.segments.get(result["net"], [])
    lines = []
    for other, value, slew in result["aggressors"][:TOP_NEIGHBOURS]:
        extracted = result["extracted_ff"].get(other, 0.0)
        places = []
        if extracted > 0:
            runs = parallel_runs(mine, design.segments.get(other, []), layers)
            if runs:
                layer, (run, spacing) = max(runs.items(), key=lambda item: item[1][0])
                places.append(f"{extracted:.2f} fF extracted, {run:.0f} um side by side on {layer} at {spacing:.2f} um")
            else:
                places.append(f"{extracted:.2f} fF extracted, no parallel run within two tracks")
        for (neighbour, layer), (run, spacing, added) in sorted(result["runs"].items()):
            if neighbour == other and run >= 0.5:
                places.append(f"{added:.2f} fF beyond the minimum spacing, {run:.0f} um on {layer} at {spacing:.2f} um")
        lines.append(f"    {other}: {value:.2f} fF ({100 * value / result['total_ff']:.1f}%), "
                     f"slew {slew * 1000:.0f} ps: " + "; ".join(places))
    return lines


def main(argv):
    options = arguments(argv)
    started = time.time()
    out = Path(options.out)
    (out / "logs").mkdir(parents=True, exist_ok=True)
    readable(options.def_file, options.netlist, options.sdc, options.rules, *options.lefs, *options.libs)
    bars = read_bars(options.bars)
    holding = read_holding(options.holding)
    spacing = read_spacing(options.spacing)
    if options.spaced_nets and not spacing:
        raise CannotRun("spaced nets are given without the spacing that they must keep")
    if not 0 < options.limit <= 1:
        raise CannotRun(f"--limit {options.limit} is not a share of the bar")

    libraries = Libraries(options.libs)
    if options.port_driver not in libraries.cells:
        raise CannotRun(f"the port driver {options.port_driver} is in no Liberty file")
    netlist = Netlist(options.netlist)
    blocks = {}
    block_bars = {}
    for entry in options.block:
        master, _, path = entry.partition("=")
        readable(path)
        block_netlist = Netlist(path)
        if master not in libraries.cells:
            raise CannotRun(f"the partition {master} has no timing view among the libraries")
        blocks[master] = block_reset_pins(block_netlist, libraries)
        if not blocks[master]:
            raise CannotRun(f"{path}: no input pin of {master} reaches a set or reset pin")
        for port, (inner, _) in blocks[master].items():
            missing = [f"{cell}/{pin}" for cell, pin in inner if (cell, pin) not in bars]
            if missing or not inner:
                raise CannotRun(f"{master}/{port}: no bar for the cells that receive it inside ({', '.join(missing)})")
            block_bars[(master, port)] = partition_bars([bars[item] for item in inner])

    victims = find_victims(netlist, libraries, blocks)
    if not victims:
        raise CannotRun(f"{options.netlist}: no net reaches a set or reset pin")
    missing = [net for net in options.require if net not in victims]
    if missing:
        raise CannotRun(f"required nets not found among the nets into set and reset pins: {' '.join(missing)}")

    level = options.level
    timings = {}
    environment = {"NOISE_LEFS": " ".join(options.lefs), "NOISE_DEF": options.def_file}
    spef_path = options.spef
    if spef_path is None:
        spef_path = str(out / f"{level}.spef")
        Path(spef_path).unlink(missing_ok=True)
        timings["extraction session"] = session(SCRIPTS / "extract.tcl", out / "logs" / f"{level}_extract.log", {
            **environment, "NOISE_CUTS": options.cuts, "NOISE_RULES": options.rules,
            "NOISE_COUPLING_THRESHOLD": options.coupling_threshold, "NOISE_SPEF": spef_path}, options.threads)
    readable(spef_path)
    slews_path = options.slews
    if slews_path is None:
        slews_path = str(out / f"{level}_slews.tsv")
        timings["timing session"] = session(SCRIPTS / "slews.tcl", out / "logs" / f"{level}_slews.log", {
            **environment, "NOISE_LIBS": " ".join(options.libs), "NOISE_SDC": options.sdc,
            "NOISE_MODE_PORTS": options.mode_ports, "NOISE_SPEF": spef_path, "NOISE_SLEWS": slews_path},
            options.threads)
    slews = read_slews(slews_path)

    parasitics = Parasitics(spef_path, set(victims))
    unextracted = sorted(net for net in victims if net not in parasitics.nets)
    if unextracted:
        raise CannotRun(f"{spef_path}: {len(unextracted)} nets into set or reset pins are not extracted, such as "
                        + " ".join(unextracted[:5]))

    layers = read_layers(options.lefs)
    rules = LateralRules(options.rules, list(layers))
    design = Design(options.def_file, layers)
    unknown = [layer for layer in spacing if layer not in layers]
    if unknown:
        raise CannotRun(f"--spacing names layers that the LEF has not: {' '.join(unknown)}")
    spaced_nets = {}
    for net in options.spaced_nets:
        if net not in design.segments:
            raise CannotRun(f"{options.def_file}: no spaced net {net}")
        spaced_nets[net] = ("--spacing", spacing)
    # A rule may go unused where no reset net spans far enough for it, as the long rule in
    # the narrower sector of release 1.6, but a layout with none of them routed is not read.
    options.unused_rules = []
    for rule in options.spaced_rules:
        rule_spacing = design.rule_spacing.get(rule)
        if not rule_spacing:
            raise CannotRun(f"{options.def_file}: no non-default rule {rule} with a spacing")
        ruled = [net for net, name in design.net_rules.items() if name == rule]
        if not ruled:
            options.unused_rules.append(rule)
        for net in ruled:
            spaced_nets.setdefault(net, (rule, rule_spacing))
    if options.spaced_rules and len(options.unused_rules) == len(options.spaced_rules):
        raise CannotRun(f"{options.def_file}: no net is routed under any of the rules "
                        + " ".join(options.spaced_rules))
    for net, victim in victims.items():
        pins = set(design.connections.get(net, []))
        if net not in design.connections:
            raise CannotRun(f"{options.def_file}: no net {net}, which the netlist has")
        absent = [f"{item.instance}/{item.pin}" for item in victim.receivers if (item.instance, item.pin) not in pins]
        if absent:
            raise CannotRun(f"{options.def_file}: net {net} does not reach {' '.join(absent)} as in the netlist")

    # Out to the widest spacing of the rules' tables, where their ground term stops falling. A
    # net under a wider spacing rule has its nearest neighbour out there, unshielded.
    counting = time.time()
    reach = {}
    for name in layers:
        distance = rules.widest(name)
        if rules.coupled_up_to(name) < distance:
            reach[name] = distance
    spaced_layers = {layer for _, rule_spacing in spaced_nets.values() for layer in rule_spacing}
    unknown = sorted(spaced_layers - set(layers))
    if unknown:
        raise CannotRun(f"the spacing rules name layers that the LEF has not: {' '.join(unknown)}")
    wires = Wires(design, set(reach) | spaced_layers)
    beyond = {net: beyond_minimum(net, design.segments.get(net, []), wires, rules, reach) for net in victims}
    timings["neighbours beyond the minimum spacing"] = time.time() - counting

    context = (libraries, netlist, slews, bars, holding, block_bars, options.port_driver, victims, parasitics.owner)
    results = [evaluate(victim, parasitics.nets[net], beyond[net], context) for net, victim in victims.items()]
    for result in results:
        result["lengths"] = lengths_by_layer(design.segments.get(result["net"], []))
    results.sort(key=lambda result: -result["ratio"])

    spaced = {}
    if spaced_nets:
        macros = read_macros(options.lefs)
        search = max(value for _, rule_spacing in spaced_nets.values() for value in rule_spacing.values()) + 2.0
        # Wire that the router wrote as taper keeps only the default spacing, so it is
        # reported apart and left to the noise figure.
        for net, (rule, rule_spacing) in spaced_nets.items():
            pins = design.pin_boxes(net, macros)
            segments = design.segments.get(net, [])
            kept = crowding(net, [item for item in segments if not item.taper], wires, rule_spacing, pins, PIN_TAPER,
                            search)
            relaxed = crowding(net, [item for item in segments if item.taper], wires, rule_spacing, [], 0.0, search)
            spaced[net] = (rule, rule_spacing, kept, relaxed)

    # Reset nets left out of every rule, beside those behind a tie cell
    unruled = []
    if options.spaced_rules:
        for net, victim in victims.items():
            master = libraries.cells.get(victim.driver[1])
            if net not in spaced_nets and not (master and master.tie_level() is not None):
                unruled.append(net)
    return report(options, results, victims, blocks, spef_path, slews_path, timings, time.time() - started, design,
                  layers, rules, reach, spaced, sorted(unruled))


def report(options, results, victims, blocks, spef_path, slews_path, timings, elapsed, design, layers, rules, reach,
           spaced, unruled):
    level = options.level
    out = Path(options.out)
    judged = [result for result in results if not result["held"]]
    held = [result for result in results if result["held"]]
    over = [result for result in judged if result["ratio"] > 1.0]
    half = [result for result in judged if result["ratio"] > 0.5]
    over_extracted = [result for result in judged if result["extracted_ratio"] > 1.0]
    half_extracted = [result for result in judged if result["extracted_ratio"] > 0.5]
    limit = options.limit
    beyond_limit = [result for result in judged if result["ratio"] > limit]
    drivers = Counter(result["driver_cell"] for result in results)
    receivers = Counter()
    for victim in victims.values():
        for receiver in victim.receivers:
            receivers[f"{receiver.cell}/{receiver.pin}"] += 1

    with open(out / f"{level}.tsv", "w") as table:
        table.write("net\tdriver\trest\theld\tlength_um\tlayers_um\tground_ff\tcoupling_ff\tbeyond_ff\t"
                    "switching_ff\ttotal_ff\tdriver_ohm\twire_ohm\ttau_ps\tworst_pin\tworst_cell\textracted_peak_vdd\t"
                    "extracted_over_bar\tpeak_vdd\twidth_ps\tbar_vdd\tpeak_over_bar\tneighbours\n")
        for result in results:
            receiver = result["receiver"]
            neighbours = "; ".join(f"{other} {value:.2f} fF {slew * 1000:.0f} ps"
                                   for other, value, slew in result["aggressors"][:TOP_NEIGHBOURS])
            table.write(f"{result['net']}\t{result['driver']}\t{result['rest']}\t{int(result['held'])}\t"
                        f"{sum(result['lengths'].values()):.1f}\t{layer_text(result['lengths'])}\t"
                        f"{result['ground_ff']:.2f}\t{result['coupling_ff']:.2f}\t{result['beyond_ff']:.2f}\t"
                        f"{result['switching_ff']:.2f}\t"
                        f"{result['total_ff']:.2f}\t{result['driver_ohm']:.0f}\t{result['wire_ohm']:.0f}\t"
                        f"{result['tau_ns'] * 1000:.1f}\t{receiver.instance}/{receiver.pin}\t{receiver.cell}\t"
                        f"{result['extracted_peak']:.4f}\t{result['extracted_ratio']:.3f}\t"
                        f"{result['peak']:.4f}\t{result['width_ns'] * 1000:.0f}\t{result['bar']:.3f}\t"
                        f"{result['ratio']:.3f}\t{neighbours}\n")

    # Couplings beyond the minimum spacing
    with open(out / f"{level}_beyond.tsv", "w") as table:
        table.write("net\tneighbour\tlayer\tlength_um\tspacing_um\tcoupling_ff\n")
        for result in results:
            for (other, layer), (run, gap, added) in sorted(result["runs"].items()):
                table.write(f"{result['net']}\t{other}\t{layer}\t{run:.1f}\t{gap:.3f}\t{added:.4f}\n")

    lines = [f"reset noise of {level}",
             f"layout   {options.def_file}",
             f"netlist  {options.netlist}",
             f"extraction {spef_path} (nominal RC, coupling kept, threshold {options.coupling_threshold} fF)",
             f"slews    {slews_path} (fast corner, sharpest edge of each driver)",
             f"bars     {options.bars}",
             f"rules    {options.rules}",
             "model    each switching neighbour a full-supply ramp of its slew into its coupling, against the",
             "         driver's and the wire's holding resistance and the net's total capacitance, peaks added",
             "judged   the peak with the neighbours beyond the minimum spacing counted: on each side of each",
             "         wire, the nearest unshielded wire out to the rules' widest spacing, coupled by the rules'",
             "         ground term at its spacing less that at the widest, taken out of the victim's ground. The",
             "         extraction's own peak is shown beside it.",
             f"limit    {limit:.2f} of each pin's bar",
             "reach    " + ", ".join(f"{name} {value:.2f} um" for name, value in reach.items())]
    beyond_reach = [name for name in layers if name not in reach]
    if beyond_reach:
        lines.append("         (the rules couple " + ", ".join(
            f"{name} out to {rules.coupled_up_to(name):.2f} um" for name in beyond_reach)
            + ", so the extraction has these)")
    lines.append("")
    for step, seconds in timings.items():
        lines.append(f"{step}: {seconds:.0f} s")
    lines.append(f"whole check: {elapsed:.0f} s")
    lines.append("")
    lines.append(f"nets into set and reset pins: {len(results)}, of which {len(held)} are tied to the asserted "
                 f"level (spare flops) and not held to the bar")
    lines.append("drivers: " + ", ".join(f"{name} {count}" for name, count in drivers.most_common()))
    lines.append("receiving pins: " + ", ".join(f"{name} {count}" for name, count in receivers.most_common()))
    for master, pins in blocks.items():
        for port, (inner, _) in pins.items():
            lines.append(f"partition pin {master}/{port} is a reset: first received inside by "
                         + ", ".join(f"{cell}/{pin}" for cell, pin in inner))
    lines.append("")
    lines.append(f"over the bar: {len(over)} ({len(over_extracted)} from the extraction alone)")
    lines.append(f"over half the bar: {len(half)} ({len(half_extracted)} from the extraction alone)")
    if limit not in (0.5, 1.0):
        lines.append(f"over the limit of {limit:.2f} of the bar: {len(beyond_limit)}")
    worst = judged[0] if judged else None
    if worst:
        lines.append(f"worst: {worst['net']} at {worst['peak']:.3f} of the supply against {worst['bar']:.3f} "
                     f"({worst['ratio']:.2f} of the bar; {worst['extracted_peak']:.3f} from the extraction alone)")
    lines.append("")
    shown = half if len(half) >= 10 else judged[:10]
    lines.append("nets over half the bar" if len(half) >= 10 else "the ten worst")
    header = (f"{'net':28s} {'driver':36s} {'length um':>9s} {'Cg fF':>7s} {'Cc fF':>7s} {'+Cc fF':>7s} "
              f"{'R ohm':>6s} {'extr':>6s} {'peak':>6s} {'width ps':>8s} {'bar':>5s} {'/bar':>5s}  worst pin")
    lines.append(header)
    for result in shown:
        receiver = result["receiver"]
        lines.append(f"{result['net'][:28]:28s} {result['driver'][:36]:36s} {sum(result['lengths'].values()):9.0f} "
                     f"{result['ground_ff']:7.1f} {result['coupling_ff']:7.1f} {result['beyond_ff']:7.1f} "
                     f"{result['driver_ohm'] + result['wire_ohm']:6.0f} {result['extracted_peak']:6.3f} "
                     f"{result['peak']:6.3f} {result['width_ns'] * 1000:8.0f} {result['bar']:5.2f} "
                     f"{result['ratio']:5.2f}  {receiver.instance}/{receiver.pin} ({receiver.cell}, "
                     f"{result['receivers']} pins)")
        lines.append(f"    layers (um): {layer_text(result['lengths'])}; holding {result['driver_ohm']:.0f} ohm "
                     f"driver + {result['wire_ohm']:.0f} ohm wire; switching neighbours "
                     f"{result['switching_ff']:.1f} fF of {result['total_ff']:.1f} fF")
        lines.extend(cause(result, design, layers))
        lines.append(f"    worst three neighbours' coupling halved: {result['spaced_peak']:.3f}; "
                     f"driver twice as strong: {result['stronger_peak']:.3f}")
    lines.append("")
    for net in options.require:
        result = next(item for item in results if item["net"] == net)
        rank = judged.index(result) + 1 if result in judged else 0
        lines.append(f"required {net}: found, driven by {result['driver']}, {result['peak']:.3f} of the supply "
                     f"({result['ratio']:.2f} of the bar, rank {rank} of {len(judged)}; "
                     f"{result['extracted_peak']:.3f} from the extraction alone)")
    if held:
        lines.append("tied to the asserted level: " + " ".join(result["net"] for result in held))
    lines.append(f"every net: {out / f'{level}.tsv'}")
    lines.append("")
    crowded = []
    groups = defaultdict(list)
    for net, (rule, rule_spacing, found, relaxed) in spaced.items():
        groups[(rule, tuple(rule_spacing.items()))].append((net, found, relaxed))
    for (rule, rule_spacing), members in groups.items():
        rule_spacing = dict(rule_spacing)
        text = ", ".join(f"{layer} {value:.2f}" for layer, value in rule_spacing.items())
        lines.append(f"spacing under {rule}: {len(members)} nets, at least {text} um beside them, pin tapers within "
                     f"{PIN_TAPER:.0f} um of a pin excepted")
        for layer in rule_spacing:
            length = sum(checked.get(layer, 0.0) for _, (checked, _, _), _ in members)
            closest = min(((nearest[layer][0], net, nearest[layer][1]) for net, (_, nearest, _), _ in members
                           if layer in nearest), default=None)
            if closest:
                found = f"nearest {closest[0]:.2f} um ({closest[2]} beside {closest[1]})"
            elif length > 0:
                found = f"no other wire within {max(rule_spacing.values()) + 2.0:.2f} um"
            else:
                found = "no wire outside the pin tapers"
            lines.append(f"spacing under {rule} {layer}: {length:.1f} um of wire checked, {found}")
        tapers = sum(sum(checked.values()) for _, _, (checked, _, _) in members)
        nearer = [place for _, _, (_, _, places) in members for place in places]
        lines.append(f"spacing under {rule}, taper: {tapers:.1f} um of wire written as taper, with other wires nearer "
                     f"than the rule at {len(nearer)} places over {sum(place[3] for place in nearer):.1f} um")
        longest = sorted(((place, net) for net, _, (_, _, places) in members for place in places),
                         key=lambda item: -item[0][3])
        for (layer, gap, other, length, (x, y)), net in longest[:5]:
            if length >= 10.0:
                lines.append(f"    taper of {net} on {layer}: {other} at {gap:.2f} um over {length:.1f} um from "
                             f"({x:.2f}, {y:.2f})")
        for net, (_, _, places), _ in members:
            for layer, gap, other, length, point in places:
                crowded.append((gap, net, layer, other, length, point, rule_spacing[layer]))
    for rule in getattr(options, "unused_rules", []):
        lines.append(f"spacing under {rule}: no net is routed under it")
    crowded.sort(key=lambda item: item[:2])
    for gap, net, layer, other, length, (x, y), least in crowded[:20]:
        lines.append(f"spacing {net} {layer}: {other} at {gap:.2f} um over {length:.1f} um from ({x:.2f}, {y:.2f}), "
                     f"under its {least:.2f} um")
    if len(crowded) > 20:
        lines.append(f"spacing: {len(crowded) - 20} more places under the rule")
    if options.spaced_rules:
        lines.append(f"reset nets under no spacing rule, those behind tie cells left out: {len(unruled)}"
                     + (" (" + " ".join(unruled[:5]) + (" ..." if len(unruled) > 5 else "") + ")" if unruled else ""))
    if spaced:
        lines.append("")

    wide = [result for result in judged if result["peak"] > 0 and result["width_ns"] > result["width_limit_ns"]]
    if not judged:
        lines.append("RESET NOISE FAIL: cannot run, no net into a set or reset pin rests deasserted")
        status = 2
    elif beyond_limit or crowded:
        if beyond_limit:
            lines.append(f"RESET NOISE FAIL: {len(beyond_limit)} nets over {limit:.2f} of the bar, worst "
                         f"{beyond_limit[0]['net']} at {beyond_limit[0]['ratio']:.2f} of it")
        for gap, net, layer, other, _, _, least in crowded[:5]:
            lines.append(f"RESET NOISE FAIL: {other} runs {gap:.2f} um from the spaced net {net} on {layer}, "
                         f"under its {least:.2f} um")
        status = 1
    elif wide:
        lines.append(f"RESET NOISE FAIL: cannot judge {len(wide)} glitches wider than their bar was measured for, "
                     f"such as {wide[0]['net']} at {wide[0]['width_ns'] * 1000:.0f} ps")
        status = 2
    else:
        kept = f"; spacing kept beside {len(spaced)} spaced nets" if spaced else ""
        within = "the bar" if limit == 1.0 else f"{limit:.2f} of the bar"
        lines.append(f"RESET NOISE PASS: {len(judged)} nets within {within}, worst at "
                     f"{worst['ratio']:.2f} of it with the wider count{kept}")
        status = 0
    text = "\n".join(lines) + "\n"
    (out / f"{level}.txt").write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CannotRun as error:
        print(f"ERROR {error}")
        print("RESET NOISE FAIL: cannot run")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("RESET NOISE FAIL: the check crashed")
        sys.exit(2)
