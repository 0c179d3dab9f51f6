import re
from collections import defaultdict
from pathlib import Path

from liberty import CannotRun


def plain(name):
    """A name as the netlist, the DEF and the SPEF all give it, without escapes."""
    return name.replace("\\", "")


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


# LEF
class Layer:
    def __init__(self, name):
        self.name = name
        self.routing = False
        self.width = 0.0
        self.pitch = 0.0
        self.spacing = 0.0


def read_layers(paths):
    layers = {}
    order = []
    for path in paths:
        current = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = layers.setdefault(words[1], Layer(words[1]))
                if words[1] not in order:
                    order.append(words[1])
            elif current is not None and words[0] == "END" and len(words) >= 2 and words[1] == current.name:
                current = None
            elif current is not None and words[0] == "TYPE":
                current.routing = len(words) > 1 and words[1] == "ROUTING"
            elif current is not None and words[0] in ("WIDTH", "PITCH") and len(words) == 3 and words[2] == ";":
                setattr(current, words[0].lower(), float(words[1]))
            elif current is not None and words[0] == "SPACING" and len(words) == 3 and not current.spacing:
                current.spacing = float(words[1])
    return {name: layers[name] for name in order if layers[name].routing}


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_macros(paths):
    """Each macro's size and the bounding box of each of its pins' shapes."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro.width, macro.height = float(words[1]), float(words[3].rstrip(";"))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                macro = None
            elif pin is not None and words[0] == "RECT":
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()][-4:]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                old = macro.pins.get(pin)
                macro.pins[pin] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                           max(old[2], box[2]), max(old[3], box[3]))
    return macros


def placed(box, x, y, orient, width, height):
    """A box of a macro, in the design's coordinates for the given placement."""
    corners = [(box[0], box[1]), (box[2], box[3])]
    turned = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (width - px, height - py),
        "FN": lambda px, py: (width - px, py),
        "FS": lambda px, py: (px, height - py),
        "W": lambda px, py: (height - py, px),
        "E": lambda px, py: (py, width - px),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (height - py, width - px),
    }[orient]
    points = [turned(px, py) for px, py in corners]
    return (x + min(point[0] for point in points), y + min(point[1] for point in points),
            x + max(point[0] for point in points), y + max(point[1] for point in points))


# VERILOG
IDENTIFIER = r'(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)'


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.pins_of_net = defaultdict(list)
        self.ports = {}
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise CannotRun(f"{path}: {len(modules)} modules, where the layout's netlist has one")
        self.module = plain(modules[0][0].strip())
        body = modules[0][2]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, statement[len(keyword):])
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                raise CannotRun(f"{path}: an assign statement, which the check does not follow: {statement[:80]}")
            else:
                self.read_instance(statement)
        if not self.instances:
            raise CannotRun(f"{path}: no instances")

    @staticmethod
    def statements(body):
        start = 0
        index = 0
        length = len(body)
        while index < length:
            character = body[index]
            if character == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if character == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1
        if body[start:].strip():
            raise CannotRun("a netlist statement without its semicolon")

    def declare_ports(self, direction, text):
        match = re.match(r"\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", text, re.S)
        names = [plain(name.strip()) for name in match.group(4).split(",") if name.strip()]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_instance(self, statement):
        match = re.match(r"(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise CannotRun(f"{self.path}: unread statement: {statement[:80]}")
        cell = plain(match.group(1).strip())
        name = plain(match.group(2).strip())
        connections = {}
        for pin, value in re.findall(r"\.(" + IDENTIFIER + r")\s*\(\s*((?:\{[^{}]*\})|[^()]*?)\s*\)", match.group(3)):
            pin = plain(pin.strip())
            value = value.strip()
            if value.startswith("{"):
                nets = [plain(net.strip()) for net in value[1:-1].split(",")]
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    connections[f"{pin}[{bit}]"] = net
            elif value:
                connections[pin] = plain(value)
        self.instances[name] = (cell, connections)
        for pin, net in connections.items():
            self.pins_of_net[net].append((name, pin))


# DEF
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
RULE = re.compile(r"\+ NONDEFAULTRULE (\S+)")
ROUTED = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
ATTRIBUTE = re.compile(r"\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\s+\S+")
PIECE = re.compile(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Segment:
    __slots__ = ("layer", "x1", "y1", "x2", "y2", "width", "taper")

    def __init__(self, layer, x1, y1, x2, y2, width, taper=False):
        self.layer = layer
        self.x1, self.y1, self.x2, self.y2 = min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
        self.width = width
        self.taper = taper  # written under the default rule where the net has a non-default one

    @property
    def length(self):
        return (self.x2 - self.x1) + (self.y2 - self.y1)

    @property
    def horizontal(self):
        return self.y1 == self.y2 and self.x2 > self.x1


class Design:
    """Components, ports, connections, the routed segments of every net (or of the nets
    asked for) and the wires of the special nets."""

    def __init__(self, path, layers, wanted=None):
        self.path = path
        self.components = {}
        self.placements = {}
        self.ports = {}
        self.connections = {}
        self.rules = {}
        self.rule_spacing = {}
        self.net_rules = {}
        self.segments = {}
        self.special = []
        self.units = 0
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        self.read_rules(self.section(text, "NONDEFAULTRULES"))
        for statement in self.section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                self.components[plain(words[1])] = words[2]
                for index in range(3, len(words) - 5):
                    if words[index] in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        self.placements[plain(words[1])] = (int(words[index + 2]) / self.units,
                                                            int(words[index + 3]) / self.units, words[index + 5])
                        break
        self.read_ports(self.section(text, "PINS"))
        self.read_special(self.section(text, "SPECIALNETS"), layers)
        nets = self.section(text, "NETS")
        if not self.components or not nets:
            raise CannotRun(f"{path}: no components or no nets")
        for statement in nets.split(" ;\n"):
            head = statement.lstrip()
            if not head.startswith("- "):
                continue
            name = plain(head[2:].split(None, 1)[0])
            route = head.find("+ ")
            pins = CONNECTION.findall(head[:route] if route >= 0 else head)
            self.connections[name] = [(plain(owner), plain(pin)) for owner, pin in pins]
            rule = RULE.search(head) if "NONDEFAULTRULE" in head else None
            if rule:
                self.net_rules[name] = rule.group(1)
            if wanted is None or name in wanted:
                self.segments[name] = self.read_route(name, head, layers)

    @staticmethod
    def section(text, keyword):
        match = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}\b", text, re.S | re.M)
        return match.group(1) if match else ""

    def read_rules(self, text):
        for rule in re.finditer(r"-\s+(\S+)(.*?);", text, re.S):
            widths = {}
            spacing = {}
            for layer, width, gap in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", rule.group(2)):
                widths[layer] = int(width) / self.units
                if gap:
                    spacing[layer] = int(gap) / self.units
            self.rules[rule.group(1)] = widths
            self.rule_spacing[rule.group(1)] = spacing

    def read_ports(self, text):
        for statement in text.split(";"):
            head = statement.split()
            net = re.search(r"\+ NET (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if len(head) < 2 or head[0] != "-" or not net or not place:
                continue
            x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
            boxes = []
            for values in re.findall(r"\+ LAYER \S+ (?:MASK \d+ )?(?:SPACING \d+ )?\( (-?\d+) (-?\d+) \) "
                                     r"\( (-?\d+) (-?\d+) \)", statement):
                low_x, low_y, high_x, high_y = (int(value) / self.units for value in values)
                boxes.append(placed((low_x, low_y, high_x, high_y), 0.0, 0.0, place.group(3), 0.0, 0.0))
            self.ports[plain(head[1])] = (plain(net.group(1)), [(x + box[0], y + box[1], x + box[2], y + box[3])
                                                                 for box in boxes])

    def read_special(self, text, layers):
        """The special nets' wires (stripes, rails and fill), which shield like any other wire."""
        for statement in text.split(";"):
            head = statement.lstrip()
            if not head.startswith("- "):
                continue
            name = plain(head[2:].split(None, 1)[0])
            for piece in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b", head)[1:]:
                words = re.findall(r"\(|\)|[^\s()]+", piece)
                if len(words) < 2 or words[0] not in layers or not words[1].isdigit() or int(words[1]) == 0:
                    continue
                width = int(words[1]) / self.units
                points = []
                index = 2
                while index < len(words):
                    if words[index] == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        previous = points[-1] if points else (0, 0)
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                        index = close + 1
                    else:
                        index += 1
                for first, second in zip(points, points[1:]):
                    if first != second:
                        self.special.append((name, Segment(words[0], first[0] / self.units, first[1] / self.units,
                                                           second[0] / self.units, second[1] / self.units, width)))

    def pin_boxes(self, net, macros):
        """The boxes of the pins that a net connects to, instance pins and ports."""
        boxes = []
        for owner, pin in self.connections.get(net, []):
            if owner == "PIN":
                if pin in self.ports:
                    boxes.extend(self.ports[pin][1])
                continue
            master = macros.get(self.components.get(owner, ""))
            if owner not in self.placements or master is None or pin not in master.pins:
                raise CannotRun(f"{self.path}: no placed shape for the pin {owner}/{pin} of {net}")
            x, y, orient = self.placements[owner]
            boxes.append(placed(master.pins[pin], x, y, orient, master.width, master.height))
        return boxes

    def read_route(self, name, statement, layers):
        segments = []
        rule = RULE.search(statement) if "NONDEFAULTRULE" in statement else None
        widths = self.rules.get(rule.group(1), {}) if rule else {}
        body = ROUTED.split(statement, maxsplit=1)
        if len(body) < 2:
            return segments
        body = ATTRIBUTE.sub(" ", body[1])
        scale = 1.0 / self.units
        for piece in PIECE.split(body):
            words = piece.split(None, 2)
            if not words:
                continue
            layer = words[0]
            if layer not in layers:
                raise CannotRun(f"{self.path}: net {name} routes on an unknown layer {layer}")
            width = widths.get(layer, layers[layer].width)
            taper = len(words) > 1 and words[1] == "TAPER"
            if len(words) > 1 and words[1].isdigit():
                width = int(words[1]) * scale
            elif taper:
                width = layers[layer].width
            previous = None
            for first, second in POINT.findall(piece):
                x = previous[0] if first == "*" else int(first)
                y = previous[1] if second == "*" else int(second)
                if previous is not None and (x, y) != previous:
                    segments.append(Segment(layer, previous[0] * scale, previous[1] * scale, x * scale, y * scale,
                                            width, taper))
                previous = (x, y)
        return segments


def lengths_by_layer(segments):
    lengths = defaultdict(float)
    for segment in segments:
        lengths[segment.layer] += segment.length
    return dict(lengths)


def parallel_runs(victim, neighbour, layers, tracks=2):
    """Length that the two nets run side by side on each layer, within TRACKS pitches, and the
    nearest edge-to-edge spacing found on that layer."""
    runs = defaultdict(lambda: [0.0, None])
    for mine in victim:
        for theirs in neighbour:
            if mine.layer != theirs.layer or mine.horizontal != theirs.horizontal or mine.length == 0:
                continue
            if theirs.length == 0:
                continue
            if mine.horizontal:
                overlap = min(mine.x2, theirs.x2) - max(mine.x1, theirs.x1)
                distance = abs(mine.y1 - theirs.y1)
            else:
                overlap = min(mine.y2, theirs.y2) - max(mine.y1, theirs.y1)
                distance = abs(mine.x1 - theirs.x1)
            if overlap <= 0:
                continue
            spacing = distance - (mine.width + theirs.width) / 2
            if spacing < 0 or distance > tracks * layers[mine.layer].pitch + 1e-6:
                continue
            entry = runs[mine.layer]
            entry[0] += overlap
            entry[1] = spacing if entry[1] is None else min(entry[1], spacing)
    return {layer: (run, spacing) for layer, (run, spacing) in runs.items()}
