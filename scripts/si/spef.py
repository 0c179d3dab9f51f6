import heapq
import re
from collections import defaultdict

from layout import plain
from liberty import CannotRun

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SCALES = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9, "OHM": 1.0, "KOHM": 1e3}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
CONN_PIN = re.compile(r"\*([IP])\s+(\S+)\s+([IOB])(?:\s+\*[CLDS](?:\s+\S+)+)*\s*$")
GROUND = re.compile(rf"(\d+)\s+(\S+)\s+({NUMBER})\s*$")
PAIR = re.compile(rf"(\d+)\s+(\S+)\s+(\S+)\s+({NUMBER})\s*$")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.coupling = []
        self.resistors = []
        self.pins = {}


class Parasitics:
    """A SPEF file read line by line: every line must be understood, or the reading stops."""

    def __init__(self, path, wanted):
        self.path = path
        self.names = {}
        self.nets = {}
        self.net_of_pin = {}
        self.net_names = set()
        self.capacitance_scale = None
        self.resistance_scale = None
        self.count = 0
        self.read(path, wanted)

    def resolve(self, token):
        if token.startswith("*"):
            key, _, suffix = token[1:].partition(":")
            name = self.names.get(key)
            if name is None:
                raise CannotRun(f"{self.path}: the name *{key} is not in the name map")
            return f"{name}:{suffix}" if suffix else name
        return plain(token)

    def read(self, path, wanted):
        try:
            handle = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        section = "header"
        net = None
        keep = False
        with handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                words = text.split()
                head = words[0]
                where = f"{path}:{number}"
                if head in HEADER and section == "header":
                    if head in ("*C_UNIT", "*R_UNIT"):
                        if len(words) != 3 or words[2].upper() not in SCALES:
                            raise CannotRun(f"{where}: unit not understood: {text}")
                        scale = float(words[1]) * SCALES[words[2].upper()]
                        if head == "*C_UNIT":
                            self.capacitance_scale = scale
                        else:
                            self.resistance_scale = scale
                    continue
                if head == "*NAME_MAP" and section == "header":
                    section = "names"
                    continue
                if head == "*PORTS" and section in ("header", "names"):
                    section = "ports"
                    continue
                if section == "names" and re.fullmatch(r"\*\d+", head) and len(words) == 2:
                    self.names[head[1:]] = plain(words[1])
                    continue
                if section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B") and not head.startswith("*D"):
                    continue
                if head == "*D_NET":
                    if section not in ("header", "names", "ports", "done") or len(words) != 3:
                        raise CannotRun(f"{where}: a net begins inside another: {text}")
                    if self.capacitance_scale is None or self.resistance_scale is None:
                        raise CannotRun(f"{where}: a net before the capacitance and resistance units")
                    name = self.resolve(words[1])
                    self.net_names.add(name)
                    keep = name in wanted
                    net = Net(name, float(words[2]) * self.capacitance_scale)
                    self.count += 1
                    section = "net"
                    continue
                if section in ("net", "conn", "cap", "res") and head in ("*CONN", "*CAP", "*RES"):
                    section = head[1:].lower()
                    continue
                if head == "*END" and section in ("net", "conn", "cap", "res"):
                    if keep:
                        self.nets[net.name] = net
                    net = None
                    section = "done"
                    continue
                if section == "conn":
                    match = CONN_PIN.match(text)
                    if not match:
                        raise CannotRun(f"{where}: unparsed connection: {text}")
                    pin = self.resolve(match.group(2))
                    self.net_of_pin[pin] = net.name
                    if keep:
                        net.pins[pin] = (match.group(1), match.group(3))
                    continue
                if section == "cap":
                    pair = PAIR.match(text)
                    if pair:
                        if keep:
                            value = float(pair.group(4)) * self.capacitance_scale
                            net.coupling.append((self.resolve(pair.group(2)), self.resolve(pair.group(3)), value))
                        continue
                    ground = GROUND.match(text)
                    if ground:
                        if keep:
                            net.ground += float(ground.group(3)) * self.capacitance_scale
                        continue
                    raise CannotRun(f"{where}: unparsed capacitance: {text}")
                if section == "res":
                    pair = PAIR.match(text)
                    if not pair:
                        raise CannotRun(f"{where}: unparsed resistance: {text}")
                    if keep:
                        ohms = float(pair.group(4)) * self.resistance_scale
                        net.resistors.append((self.resolve(pair.group(2)), self.resolve(pair.group(3)), ohms))
                    continue
                raise CannotRun(f"{where}: unparsed line in section {section}: {text}")
        if section != "done":
            raise CannotRun(f"{path}: ends in section {section}, before the last net's *END (a truncated file?)")
        if not self.count:
            raise CannotRun(f"{path}: no nets")

    def owner(self, node):
        """The net that a node belongs to: a pin node by the connection sections, an inner node by its name."""
        if node in self.net_of_pin:
            return self.net_of_pin[node]
        base = node.rsplit(":", 1)[0] if ":" in node else node
        if base in self.net_names:
            return base
        raise CannotRun(f"{self.path}: the coupling node {node} belongs to no net")


def resistance_from(net, source):
    """Least resistance from SOURCE to every node of the net, in ohm."""
    graph = defaultdict(list)
    for first, second, ohms in net.resistors:
        graph[first].append((second, ohms))
        graph[second].append((first, ohms))
    distances = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        distance, node = heapq.heappop(queue)
        if distance > distances.get(node, float("inf")):
            continue
        for other, ohms in graph[node]:
            candidate = distance + ohms
            if candidate < distances.get(other, float("inf")):
                distances[other] = candidate
                heapq.heappush(queue, (candidate, other))
    return distances
