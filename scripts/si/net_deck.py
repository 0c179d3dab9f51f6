#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from liberty import CannotRun, Libraries
from reset_noise import read_slews
from spef import Parasitics

USAGE = """writes an ngspice deck of one extracted net: every resistor and capacitor of the SPEF, the
driver as the kit's buffer or tie-high cell holding the net high, and each switching neighbour as an ideal ramp of
its fast-corner slew on all of its coupling capacitors, the ramps ending together. With --beyond, the check's
couplings beyond the minimum spacing are added, spread over the net's nodes by their ground capacitance and taken
out of it"""


def main(argv):
    parser = argparse.ArgumentParser(description="ngspice deck of one victim net", epilog=USAGE)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slews", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--victims", required=True, help="the check's table, whose nets are quiet neighbours")
    parser.add_argument("--beyond", help="the check's couplings beyond the minimum spacing")
    parser.add_argument("--deck", required=True)
    options = parser.parse_args(argv)

    libraries = Libraries(options.libs)
    parasitics = Parasitics(options.spef, {options.net})
    net = parasitics.nets.get(options.net)
    if net is None:
        raise CannotRun(f"{options.spef}: no net {options.net}")
    slews = read_slews(options.slews)
    quiet = {line.split("\t", 1)[0] for line in Path(options.victims).read_text().splitlines()[1:]}
    share = libraries.first.slew_share["fall"]

    nodes = {}

    def node(name):
        return nodes.setdefault(name, f"n{len(nodes) + 1}")

    lines = [f"Coupling noise on {options.net}, from its extraction",
             ".include corner.inc",
             ".include sg13g2_stdcell.spice",
             "Vdd vdd 0 {supply}",
             "Vss vss 0 0"]
    driver = None
    receivers = []
    for pin, (_, direction) in net.pins.items():
        if direction == "O":
            driver = pin
            continue
        receivers.append(pin)
    if driver is None:
        raise CannotRun(f"{options.net}: no driver in the SPEF")
    cell_of_pin = cells_of(options.spef, set(net.pins))
    driver_cell = cell_of_pin.get(driver)
    master = libraries.cells.get(driver_cell)
    if master is not None and master.tie_level() == 1:
        lines.append(f"Xdriver {node(driver)} vdd vss {driver_cell}")
    elif master is not None and master.repeater() and not master.repeater()[1]:
        lines.append(f"Xdriver {node(driver)} vdd vdd vss {driver_cell}")
    else:
        raise CannotRun(f"{options.net}: the driver {driver} is a {driver_cell}, neither a buffer nor a tie-high cell")

    for index, pin in enumerate(receivers, 1):
        cell = libraries.cells.get(cell_of_pin.get(pin, ""))
        pin_name = pin.rpartition(":")[2]
        capacitance = cell.pins[pin_name].capacitance * 1000.0 if cell and pin_name in cell.pins else 0.0
        lines.append(f"Cpin{index} {node(pin)} 0 {capacitance:.4f}f")

    for index, (first, second, ohms) in enumerate(net.resistors, 1):
        lines.append(f"R{index} {node(first)} {node(second)} {max(ohms, 1e-3):.4f}")

    grounded = defaultdict(float)
    aggressors = defaultdict(list)
    for mine, theirs, value in net.coupling:
        if parasitics.owner(mine) != options.net:
            mine, theirs = theirs, mine
        other = parasitics.owner(theirs)
        slew = slews.get(other, (0.0, 0.0))[1]
        if other in quiet or slew <= 0:
            grounded[mine] += value
        else:
            aggressors[other].append((mine, value))
    ground = net_ground(options.spef, options.net, parasitics)
    added = read_beyond(options.beyond, options.net) if options.beyond else {}
    wire_ground = sum(ground.values())
    moved = sum(added.values())
    if moved and wire_ground <= 0:
        raise CannotRun(f"{options.net}: couplings beyond the minimum spacing, but no wire ground to spread them over")
    for other, value in sorted(added.items()):
        if other in quiet or slews.get(other, (0.0, 0.0))[1] <= 0:
            raise CannotRun(f"{options.net}: the neighbour {other} beyond the minimum spacing does not switch")
        for name, capacitance in ground.items():
            if capacitance > 0:
                aggressors[other].append((name, value * capacitance / wire_ground))
    if moved:
        ground = {name: capacitance * max(1 - moved / wire_ground, 0.0) for name, capacitance in ground.items()}
    for index, (name, value) in enumerate(sorted(ground.items()), 1):
        lines.append(f"Cg{index} {node(name)} 0 {value:.5f}f")
    for index, (name, value) in enumerate(sorted(grounded.items()), 1):
        lines.append(f"Cq{index} {node(name)} 0 {value:.5f}f")

    ramps = {other: slews[other][1] / share for other in aggressors}
    end = 1.0 + max(ramps.values(), default=0.0)
    for index, (other, couplings) in enumerate(sorted(aggressors.items()), 1):
        start = end - ramps[other]
        lines.append(f"* {other}, {sum(value for _, value in couplings):.2f} fF, ramp {ramps[other] * 1000:.0f} ps")
        lines.append(f"Va{index} a{index} 0 PWL(0 {{supply}} {start:.4f}n {{supply}} {end:.4f}n 0)")
        for part, (mine, value) in enumerate(couplings, 1):
            lines.append(f"Cc{index}_{part} {node(mine)} a{index} {value:.5f}f")

    lines.append(".control")
    lines.append("set num_threads=1")
    lines.append(f"tran 1p {end + 3:.3f}n")
    lines.append("let level = v(vdd)[0]")
    for index, pin in enumerate(receivers, 1):
        lines.append(f"meas tran low{index} min v({node(pin)}) from=0.5n")
        lines.append(f"let depth{index} = (level - low{index}) / level")
        lines.append(f"let halfway{index} = level - (level - low{index}) / 2")
        lines.append(f"meas tran fall{index} when v({node(pin)})=halfway{index} fall=1")
        lines.append(f"meas tran rise{index} when v({node(pin)})=halfway{index} rise=1")
        lines.append(f"let width{index} = (rise{index} - fall{index}) * 1e12")
        lines.append(f"echo \"pin {index} peak $&depth{index} width_ps $&width{index}\"")
    lines.append(".endc")
    lines.append(".end")
    Path(options.deck).write_text("\n".join(lines) + "\n")
    for index, pin in enumerate(receivers, 1):
        print(f"pin {index}: {pin}")
    print(f"net_deck: {options.net} with {len(aggressors)} switching neighbours ({moved:.2f} fF of it beyond the "
          f"minimum spacing, over {len(ground)} nodes) and {len(receivers)} receiving pins, driven by {driver_cell}, "
          f"written to {options.deck}")
    return 0


def read_beyond(path, name):
    added = defaultdict(float)
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["net", "neighbour"]:
        raise CannotRun(f"{path}: not a table of couplings beyond the minimum spacing")
    columns = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(columns, line.split("\t")))
        if row["net"] == name:
            added[row["neighbour"]] += float(row["coupling_ff"])
    return added


def cells_of(path, pins):
    """The cell of each pin from the SPEF's connection section (*D CELL)."""
    cells = {}
    names = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1].replace("\\", "")
            elif words and words[0] == "*I" and "*D" in words:
                key, _, pin = words[1].partition(":")
                name = f"{names.get(key, key)}:{pin}"
                if name in pins:
                    cells[name] = words[words.index("*D") + 1]
    return cells


def net_ground(path, name, parasitics):
    """Each node's capacitance to ground, read again since the check keeps only the sum."""
    caps = defaultdict(float)
    inside = False
    section = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                inside = parasitics.resolve(words[1]) == name
                section = ""
                continue
            if not inside:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                break
            if section == "*CAP" and len(words) == 3:
                caps[parasitics.resolve(words[1])] += float(words[2]) * parasitics.capacitance_scale
    return caps


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CannotRun as error:
        print(f"ERROR {error}")
        sys.exit(2)
