import re
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)


class CannotRun(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.args[0] if self.args else ""


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace():
            if "\n" in token and tokens and tokens[-1] != "\n":
                tokens.append("\n")
            continue
        if token.startswith("/*") or token.startswith("//") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CannotRun(f"{path}:{line}: unreadable Liberty text")
    return tokens


def parse(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tokens = tokenize(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(position):
        if position >= count:
            raise CannotRun(f"{path}: ends inside a statement")
        return tokens[position]

    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if len(stack) < 1:
                raise CannotRun(f"{path}: a closing brace without its group")
            index += 1
            continue
        if token in (";", "\n"):
            index += 1
            continue
        name = token
        following = expect(index + 1)
        if following == "\n":
            index += 1
            following = expect(index + 1)
        if following == ":":
            index += 2
            values = []
            while expect(index) not in (";", "}", "\n"):
                values.append(unquote(tokens[index]))
                index += 1
            if tokens[index] in (";", "\n"):
                index += 1
            stack[-1].attributes[name] = " ".join(values)
        elif following == "(":
            index += 2
            args = []
            while expect(index) != ")":
                if tokens[index] not in (",", "\n"):
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            while index < count and tokens[index] == "\n" and index + 1 < count and tokens[index + 1] == "{":
                index += 1
            if index < count and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(name, []).append(args)
                if index < count and tokens[index] == ";":
                    index += 1
        else:
            raise CannotRun(f"{path}: unexpected '{following}' after '{name}'")
    if len(stack) != 1:
        raise CannotRun(f"{path}: ends inside the group {stack[-1].kind}({stack[-1].name})")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# UNITS
def unit_scale(text, base, path):
    match = re.fullmatch(r'\s*"?(1|10|100)\s*(f|p|n|u|m|k)?(s|F|f|ohm)?"?\s*', text or "")
    prefixes = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, None: 1.0, "k": 1e3}
    if not match:
        raise CannotRun(f"{path}: unit '{text}' not understood")
    return float(match.group(1)) * prefixes[match.group(2)] / base


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip().strip('"')) if value]


# CELLS
class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.capacitance = 0.0
        self.function = ""
        self.arcs = []


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.asynchronous = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def repeater(self):
        """The input pin and whether the cell inverts, for a buffer or inverter, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0].function.replace(" ", "")
        name = inputs[0].name
        if function in (name, f"({name})"):
            return name, False
        if function in (f"!{name}", f"{name}'", f"(!{name})", f"({name}')", f"!({name})"):
            return name, True
        return None

    def tie_level(self):
        outputs = self.outputs()
        if self.inputs() or len(outputs) != 1:
            return None
        return {"1": 1, "0": 0}.get(outputs[0].function.strip())


class Library:
    def __init__(self, path):
        self.path = path
        group = parse(path)
        self.name = group.name
        self.time_ns = unit_scale(group.attributes.get("time_unit"), 1e-9, path)
        load = group.complex.get("capacitive_load_unit")
        if not load:
            raise CannotRun(f"{path}: no capacitive_load_unit")
        self.cap_pf = float(load[0][0]) * unit_scale(f"1{load[0][1].lower()}", 1e-12, path)
        self.voltage = float(group.attributes.get("nom_voltage", "0") or 0)
        self.slew_share = {}
        for edge in ("rise", "fall"):
            lower = float(group.attributes.get(f"slew_lower_threshold_pct_{edge}", "20"))
            upper = float(group.attributes.get(f"slew_upper_threshold_pct_{edge}", "80"))
            derate = float(group.attributes.get("slew_derate_from_library", "1"))
            self.slew_share[edge] = (upper - lower) / 100.0 / derate
        self.templates = {}
        for template in group.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{k}", "") for k in (1, 2, 3)]
            indexes = {f"index_{k}": numbers(template.complex[f"index_{k}"][0][0])
                       for k in (1, 2, 3) if f"index_{k}" in template.complex}
            self.templates[template.name] = (variables, indexes)
        self.cells = {}
        for cell_group in group.children("cell"):
            self.cells[cell_group.name] = self.read_cell(cell_group)

    def read_cell(self, group):
        cell = Cell(group.name, self)
        pin_groups = []
        for child in group.groups:
            if child.kind == "pin":
                pin_groups.append((child, None))
            elif child.kind in ("bus", "bundle"):
                for pin_group in child.children("pin"):
                    pin_groups.append((pin_group, child))
                if not child.children("pin"):
                    pin_groups.append((child, None))
        for pin_group, bus in pin_groups:
            for name in pin_group.args:
                pin = Pin(name)
                attributes = dict(bus.attributes) if bus else {}
                attributes.update(pin_group.attributes)
                pin.direction = attributes.get("direction", "")
                pin.function = attributes.get("function", "")
                caps = [float(attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                        if key in attributes]
                pin.capacitance = max(caps) * self.cap_pf if caps else 0.0
                pin.arcs = pin_group.children("timing")
                cell.pins[name] = pin
        for kind in ("ff", "latch", "ff_bank", "latch_bank"):
            for state in group.children(kind):
                cell.sequential = True
                for key in ("clear", "preset"):
                    expression = state.attributes.get(key)
                    if not expression:
                        continue
                    for match in re.finditer(r"(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*(')?", expression):
                        pin = match.group(2)
                        if pin not in cell.pins:
                            raise CannotRun(f"{self.path}: {group.name} {key} names no pin ({expression})")
                        cell.asynchronous[pin] = bool(match.group(1) or match.group(3))
        return cell

    def holding_resistance(self, cell, pin_name, edge):
        """Delay-versus-load slope of the arcs that drive the pin to its resting level, in kohm."""
        pin = cell.pins.get(pin_name)
        if pin is None:
            raise CannotRun(f"{self.path}: {cell.name} has no pin {pin_name}")
        slopes = []
        for arc in pin.arcs:
            if arc.attributes.get("timing_type", "combinational") not in (
                    "combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
                    "three_state_enable", "preset", "clear"):
                continue
            for table in arc.children(f"cell_{edge}"):
                slope = self.load_slope(table)
                if slope is not None:
                    slopes.append(slope)
        if not slopes:
            return None
        return max(slopes) * self.time_ns / self.cap_pf

    def load_slope(self, table):
        variables, template_indexes = self.templates.get(table.name, ([], {}))
        if "total_output_net_capacitance" not in variables or "values" not in table.complex:
            return None
        indexes = {}
        for k in (1, 2):
            key = f"index_{k}"
            if key in table.complex:
                indexes[k] = numbers(table.complex[key][0][0])
            elif key in template_indexes:
                indexes[k] = template_indexes[key]
        rows = [numbers(row) for row in table.complex["values"][0]]
        if variables.index("total_output_net_capacitance") == 0:
            loads = indexes.get(1, [])
            series = [row[0] for row in rows]
        else:
            loads = indexes.get(2, [])
            series = rows[0]
        if len(loads) < 2 or len(loads) != len(series):
            return None
        mean_load = sum(loads) / len(loads)
        mean_delay = sum(series) / len(series)
        spread = sum((load - mean_load) ** 2 for load in loads)
        return sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, series)) / spread


class Libraries:
    def __init__(self, paths):
        self.libraries = [Library(path) for path in paths]
        self.cells = {}
        for library in self.libraries:
            for name, cell in library.cells.items():
                self.cells.setdefault(name, cell)
        if not self.libraries:
            raise CannotRun("no Liberty file given")
        self.first = self.libraries[0]
