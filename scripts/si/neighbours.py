import math
from collections import defaultdict

CROSS_BIN = 2.0
RUN_BIN = 25.0
TOLERANCE = 1e-4


class Wire:
    __slots__ = ("net", "layer", "horizontal", "cross", "low", "high", "width")

    def __init__(self, net, layer, horizontal, cross, low, high, width):
        self.net = net
        self.layer = layer
        self.horizontal = horizontal
        self.cross = cross
        self.low = low
        self.high = high
        self.width = width


def wire_of(net, segment):
    if segment.horizontal:
        return Wire(net, segment.layer, True, segment.y1, segment.x1, segment.x2, segment.width)
    return Wire(net, segment.layer, False, segment.x1, segment.y1, segment.y2, segment.width)


def merged(net, segments):
    """A net's straight wires, with overlapping pieces on the same line joined, so that a
    neighbour is not counted twice where the router laid two pieces over each other."""
    lines = defaultdict(list)
    for segment in segments:
        if segment.length <= 0:
            continue
        wire = wire_of(net, segment)
        lines[(wire.layer, wire.horizontal, round(wire.cross, 4), wire.width)].append((wire.low, wire.high))
    wires = []
    for (layer, horizontal, cross, width), spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high + TOLERANCE:
                high = max(high, end)
                continue
            wires.append(Wire(net, layer, horizontal, cross, low, high, width))
            low, high = start, end
        wires.append(Wire(net, layer, horizontal, cross, low, high, width))
    return wires


class Wires:
    """Every straight wire of the layout on the LAYERS asked for, binned by layer, direction and
    place. The special nets' wires carry no net name: they shield and never switch."""

    def __init__(self, design, layers):
        self.bins = defaultdict(list)
        self.widest = defaultdict(float)
        wanted = set(layers)
        for net, segments in design.segments.items():
            for segment in segments:
                if segment.layer in wanted and segment.length > 0:
                    self.add(wire_of(net, segment))
        for _, segment in design.special:
            if segment.layer in wanted and segment.length > 0:
                self.add(wire_of("", segment))

    def add(self, wire):
        key = (wire.layer, wire.horizontal)
        if wire.width > self.widest[key]:
            self.widest[key] = wire.width
        cross = math.floor(wire.cross / CROSS_BIN)
        bins = self.bins
        for run in range(math.floor(wire.low / RUN_BIN), math.floor(wire.high / RUN_BIN) + 1):
            bins[(wire.layer, wire.horizontal, cross, run)].append(wire)

    def beside(self, wire, side, reach):
        """The wires on one side (+1 above or right, -1 below or left) whose edge lies within
        REACH of WIRE's edge and whose run overlaps it, with their spacing, nearest first."""
        span = reach + (wire.width + self.widest[(wire.layer, wire.horizontal)]) / 2
        if side > 0:
            low, high = wire.cross, wire.cross + span
        else:
            low, high = wire.cross - span, wire.cross
        found = {}
        for cross in range(math.floor(low / CROSS_BIN), math.floor(high / CROSS_BIN) + 1):
            for run in range(math.floor(wire.low / RUN_BIN), math.floor(wire.high / RUN_BIN) + 1):
                for other in self.bins.get((wire.layer, wire.horizontal, cross, run), ()):
                    offset = (other.cross - wire.cross) * side
                    if offset <= TOLERANCE or id(other) in found:
                        continue
                    if min(other.high, wire.high) - max(other.low, wire.low) <= TOLERANCE:
                        continue
                    spacing = offset - (other.width + wire.width) / 2
                    if spacing <= reach + TOLERANCE:
                        found[id(other)] = (max(spacing, 0.0), other)
        return sorted(found.values(), key=lambda item: (item[0], item[1].net))


def nearest_spans(wire, candidates):
    """Split WIRE's run among the candidates, nearest first: each part of the run goes to the
    nearest wire beside it, and the wires behind that one are shielded there."""
    free = [(wire.low, wire.high)]
    for spacing, other in candidates:
        if not free:
            break
        low, high = max(other.low, wire.low), min(other.high, wire.high)
        rest = []
        for start, end in free:
            first, last = max(start, low), min(end, high)
            if last - first > TOLERANCE:
                yield spacing, other, last - first, first, last
                if first - start > TOLERANCE:
                    rest.append((start, first))
                if end - last > TOLERANCE:
                    rest.append((last, end))
            else:
                rest.append((start, end))
        free = rest


def beyond_minimum(net, segments, wires, rules, reach):
    """The coupling that the extraction counts as ground on NET's wires: for every part of every
    wire, the nearest unshielded wire on each side, within REACH (um, by layer), at a spacing
    where the rules give no coupling term. Returns {neighbour: fF} and {(neighbour, layer):
    [length, nearest spacing, fF]}."""
    coupling = defaultdict(float)
    runs = {}
    for wire in merged(net, segments):
        layer_reach = reach.get(wire.layer, 0.0)
        if layer_reach <= 0:
            continue
        for side in (1, -1):
            for spacing, other, length, _, _ in nearest_spans(wire, wires.beside(wire, side, layer_reach)):
                if other.net in ("", net):
                    continue
                per_um = rules.beyond(wire.layer, wire.width, round(spacing, 3))
                if per_um <= 0:
                    continue
                coupling[other.net] += per_um * length * 1000.0
                run = runs.setdefault((other.net, wire.layer), [0.0, spacing, 0.0])
                run[0] += length
                run[1] = min(run[1], spacing)
                run[2] += per_um * length * 1000.0
    return dict(coupling), runs


def crowding(net, segments, wires, spacing, pins, taper, search):
    """Other nets' wires beside NET's wires closer than SPACING (um, by layer), leaving out the
    parts of NET's wires within TAPER um of one of its PINS (boxes). Returns the length checked
    and the nearest spacing found (within SEARCH um) on each layer, and the places closer than
    the rule."""
    checked = defaultdict(float)
    nearest = {}
    crowded = []
    for wire in merged(net, segments):
        if wire.layer not in spacing:
            continue
        open_spans = outside_pins(wire, pins, taper)
        checked[wire.layer] += sum(high - low for low, high in open_spans)
        if not open_spans:
            continue
        for side in (1, -1):
            for gap, other, _, first, last in nearest_spans(wire, wires.beside(wire, side, search)):
                if other.net == net:
                    continue
                parts = [(max(first, start), min(last, end)) for start, end in open_spans
                         if min(last, end) - max(first, start) > TOLERANCE]
                if not parts:
                    continue
                if wire.layer not in nearest or gap < nearest[wire.layer][0]:
                    nearest[wire.layer] = (gap, other.net or "a special net")
                if gap < spacing[wire.layer] - TOLERANCE:
                    length = sum(end - start for start, end in parts)
                    place = (parts[0][0], wire.cross) if wire.horizontal else (wire.cross, parts[0][0])
                    crowded.append((wire.layer, gap, other.net or "a special net", length, place))
    return dict(checked), nearest, crowded


def outside_pins(wire, pins, taper):
    spans = [(wire.low, wire.high)]
    for low_x, low_y, high_x, high_y in pins:
        if wire.horizontal:
            near = low_y - taper <= wire.cross <= high_y + taper
            start, end = low_x - taper, high_x + taper
        else:
            near = low_x - taper <= wire.cross <= high_x + taper
            start, end = low_y - taper, high_y + taper
        if not near:
            continue
        rest = []
        for low, high in spans:
            if start > low:
                rest.append((low, min(high, start)))
            if end < high:
                rest.append((max(low, end), high))
        spans = [(low, high) for low, high in rest if high - low > TOLERANCE]
    return spans
