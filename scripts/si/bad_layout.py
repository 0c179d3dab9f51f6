#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout import Design, read_layers, read_text
from liberty import CannotRun
from neighbours import TOLERANCE, Wires, merged
from reset_noise import read_slews

USAGE = """writes an edited copy of a routed DEF for the bad cases of the reset-noise check. beside: a
switching net's wire is laid one free track from the worst reset net of a finished run, on each
side where that track and the one between are empty, and a bar file is written that puts that run's
worst peak just within the limit. crowd: a piece of the nearest neighbour's wire is brought to the
adjacent track beside a spaced net, or beside the longest straight wire under the rules given, away
from its pins"""

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
ROUTED_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def arguments(argv):
    parser = argparse.ArgumentParser(description="Edited layouts for the reset-noise check", epilog=USAGE)
    parser.add_argument("mode", choices=["beside", "crowd"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="beside: the run's table of nets")
    parser.add_argument("--slews", help="beside: the run's slew table")
    parser.add_argument("--bars", help="beside: the bar file to copy")
    parser.add_argument("--bars-out", help="beside: the bar file to write")
    parser.add_argument("--margin", type=float, default=1.03, help="beside: the new bar over the worst peak")
    parser.add_argument("--limit", type=float, default=1.0, help="beside: the check's limit, a share of the bar")
    parser.add_argument("--net", help="crowd: the spaced net")
    parser.add_argument("--rules", nargs="*", default=[], help="crowd: non-default rules whose nets are spaced")
    parser.add_argument("--length", type=float, default=20.0, help="crowd: um of wire brought closer")
    return parser.parse_args(argv)


def free(wires, wire, side, offset):
    """No wire of any net lies between WIRE and OFFSET on SIDE, nor on that track itself."""
    return not wires.beside(wire, side, offset - wire.width + TOLERANCE)


def insert(text, net, pieces, units):
    """The DEF text with PIECES (layer, x1, y1, x2, y2 in um) added to NET's routing."""
    # A port's entry in PINS starts the same way, so the search starts at NETS.
    nets = re.search(r"^NETS ", text, re.M)
    if not nets:
        raise CannotRun("no NETS section in the DEF")
    start = re.compile(rf"^\s*- {re.escape(net)} ", re.M).search(text, nets.start())
    if not start:
        raise CannotRun(f"no net {net} in the DEF")
    end = text.index(" ;\n", start.start())
    if "+ ROUTED" not in text[start.start():end]:
        raise CannotRun(f"the net {net} is not routed")
    added = "".join(f"\n      NEW {layer} ( {round(x1 * units)} {round(y1 * units)} ) "
                    f"( {round(x2 * units)} {round(y2 * units)} )" for layer, x1, y1, x2, y2 in pieces)
    return text[:end] + added + text[end:]


def piece(wire, cross, low, high):
    if wire.horizontal:
        return (wire.layer, low, cross, high, cross)
    return (wire.layer, cross, low, cross, high)


def beside(options, design, layers, wires, text):
    rows = [line.split("\t") for line in read_text(options.table).splitlines()]
    columns = {name: index for index, name in enumerate(rows[0])}
    judged = [row for row in rows[1:] if row[columns["held"]] == "0"]
    if not judged:
        raise CannotRun(f"{options.table}: no net held to the bar")
    worst = judged[0]
    victim = worst[columns["net"]]
    peak = float(worst[columns["peak_vdd"]])
    harmful = 1 if worst[columns["rest"]] == "high" else 0

    slews = read_slews(options.slews)
    victims = {row[columns["net"]] for row in rows[1:]}
    candidates = [(edges[harmful], net) for net, edges in slews.items()
                  if net not in victims and SIMPLE.match(net) and design.segments.get(net) and edges[harmful] > 0]
    if not candidates:
        raise CannotRun("no routed switching net to lay beside the victim")
    slew, aggressor = min(candidates)

    pieces = []
    for wire in merged(victim, design.segments.get(victim, [])):
        if wire.layer not in ROUTED_LAYERS or wire.high - wire.low < 2.0:
            continue
        offset = 2 * layers[wire.layer].pitch
        for side in (1, -1):
            if free(wires, wire, side, offset):
                pieces.append(piece(wire, wire.cross + side * offset, wire.low, wire.high))
    if not pieces:
        raise CannotRun(f"no wire of {victim} has a free track one track off")
    Path(options.out).write_text(insert(text, aggressor, pieces, design.units))

    bar = peak * options.margin / options.limit
    lines = read_text(options.bars).splitlines()
    header = lines[0].split("\t")
    written = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        fields[header.index("bar")] = f"{bar:.4f}"
        written.append("\t".join(fields))
    Path(options.bars_out).write_text("\n".join(written) + "\n")
    length = sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in pieces)
    print(f"beside: {length:.0f} um of {aggressor} ({slew * 1000:.0f} ps) laid one free track from {victim} in "
          f"{len(pieces)} pieces; {victim} is at {peak:.4f} in the run, and the bar is set to {bar:.4f}")


def crowd(options, design, layers, wires, text):
    if options.net:
        nets = [options.net]
        if not design.segments.get(options.net):
            raise CannotRun(f"no routed net {options.net} in the DEF")
    else:
        nets = [name for name, rule in design.net_rules.items() if rule in options.rules and SIMPLE.match(name)]
        if not nets:
            raise CannotRun(f"no net under the rules {' '.join(options.rules)} in the DEF")
    longest = max((wire for name in nets for wire in merged(name, design.segments.get(name, []))
                   if wire.layer in ROUTED_LAYERS), key=lambda wire: wire.high - wire.low, default=None)
    if longest is None or longest.high - longest.low < options.length + 4.0:
        raise CannotRun(f"no straight wire of {options.length + 4.0:.0f} um on Metal2 to Metal5 under the rule")
    net = longest.net
    middle = (longest.low + longest.high) / 2
    low, high = middle - options.length / 2, middle + options.length / 2
    found = []
    for side in (1, -1):
        for gap, other in wires.beside(longest, side, 5.0):
            if other.net and other.net != net and SIMPLE.match(other.net):
                found.append((gap, side, other.net))
                break
    if not found:
        raise CannotRun(f"no routed net within 5 um of {net}'s longest wire")
    gap, side, neighbour = min(found)
    cross = longest.cross + side * layers[longest.layer].pitch
    Path(options.out).write_text(insert(text, neighbour, [piece(longest, cross, low, high)], design.units))
    spacing = layers[longest.layer].pitch - longest.width
    print(f"crowd: {options.length:.0f} um of {neighbour}, nearest to the spaced net {net} at {gap:.2f} um on "
          f"{longest.layer}, brought to {spacing:.2f} um")


def main(argv):
    options = arguments(argv)
    layers = read_layers(options.lefs)
    design = Design(options.def_file, layers)
    wires = Wires(design, layers)
    text = read_text(options.def_file)
    if options.mode == "beside":
        if not (options.table and options.slews and options.bars and options.bars_out):
            raise CannotRun("beside needs --table, --slews, --bars and --bars-out")
        beside(options, design, layers, wires, text)
    else:
        if not options.net and not options.rules:
            raise CannotRun("crowd needs --net or --rules")
        crowd(options, design, layers, wires, text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CannotRun as error:
        print(f"ERROR {error}")
        sys.exit(2)
