# ----------------------------------------------------------------------------
# netlist.py
# Gate-level netlist and Liberty reader for the checks
# ----------------------------------------------------------------------------

"""Read the flat Verilog that OpenROAD writes, and the pin facts of Liberty.

A net bit is a string: a plain name (clk), a bus bit (scan_in[3]) or an
escaped name with its backslash kept (\\u_tile.net[2]), so that an escaped
name that looks like a bus bit stays apart from the bit itself.
"""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=\#])
""", re.VERBOSE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire"}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.ports for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        text = COMMENT.sub(" ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                value = value.rstrip()
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            raise ValueError(f"netlist: expected a name, found '{value}' at token {self.position}")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def reference(self, module):
        """A net reference, a constant or a concatenation, as a list of bits."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.reference(module))
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            text = self.take()
            width, _, digits = text.partition("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base == "b":
                return [f"1'b{bit}" for bit in digits.rjust(int(width), "0")]
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            word = self.peek()
            if word in DECLARATIONS:
                self.take()
                bounds = None
                if self.peek() == "[":
                    self.take("[")
                    high = self.number()
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    bounds = (high, low)
                while True:
                    name = self.identifier()
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.directions[name] = word
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                target = self.reference(module)
                self.take("=")
                source = self.reference(module)
                self.take(";")
                module.assigns.extend(zip(target, source))
            else:
                master = self.identifier()
                instance = Instance(master, self.identifier())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.reference(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance
        self.take("endmodule")
        return module


def read_verilog(path):
    """All modules of a netlist file, by name."""
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.signal_types = {}
        self.clock_gate_clock = None
        self.clock_gate = False
        self.sequential = False
        self.clear = None
        self.preset = None
        self.clocked_on = None

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def buffer_polarity(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.sequential or self.clock_gate or len(self.outputs()) != 1 or len(self.inputs()) != 1:
            return None
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        source = self.inputs()[0]
        if function in (source, f"({source})"):
            return 0
        if function in (f"!{source}", f"{source}'", f"(!{source})", f"({source}')", f"!({source})"):
            return 1
        return None

    def is_tie(self):
        """A cell with no inputs and a constant output."""
        outputs = self.outputs()
        return (not self.inputs() and len(outputs) == 1
                and self.functions.get(outputs[0], "").strip() in ("0", "1"))

    def scan_pins(self):
        """Scan data input, scan enable and scan outputs with their inversion."""
        pins = {"in": None, "enable": None, "out": []}
        for pin, kind in self.signal_types.items():
            if kind == "test_scan_in":
                pins["in"] = pin
            elif kind == "test_scan_enable":
                pins["enable"] = pin
            elif kind == "test_scan_out":
                pins["out"].append((pin, 0))
            elif kind == "test_scan_out_inverted":
                pins["out"].append((pin, 1))
        return pins if pins["in"] and pins["out"] else None

    def reset_pin(self):
        """The asynchronous clear or preset pin and the level that asserts it."""
        for expression in (self.clear, self.preset):
            if not expression:
                continue
            text = expression.replace(" ", "")
            name = re.sub(r"[!'()]", "", text)
            inverted = text.startswith("!") or text.endswith("'")
            return name, 0 if inverted else 1
        return None


def read_liberty(paths):
    """Pin directions, functions and scan facts of every cell in the files."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("ff", "latch") and cell is not None and "test_cell" not in [k for k, _ in stack]:
                        cell.sequential = True
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if cell is not None and stack:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2)
                        kinds = [k for k, _ in stack]
                        current_kind, current_name = stack[-1]
                        in_test = "test_cell" in kinds
                        if current_kind in ("pin", "bus") and len(stack) >= 3:
                            if key == "direction" and not in_test:
                                cell.directions[current_name] = value
                            elif key == "function" and not in_test:
                                cell.functions[current_name] = value
                            elif key == "signal_type" and in_test:
                                cell.signal_types[current_name] = value
                            elif key == "clock_gate_clock_pin" and value == "true":
                                cell.clock_gate_clock = current_name
                        elif current_kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif current_kind == "ff" and not in_test:
                            if key == "clear":
                                cell.clear = value
                            elif key == "preset":
                                cell.preset = value
                            elif key == "clocked_on":
                                cell.clocked_on = value
                for _ in range(line.count("}")):
                    if stack:
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def pin_base(pin):
    return pin.split("[")[0]


class Connectivity:
    """Drivers and loads of every net bit of one module.

    Pins of a master that has no Liberty cell take their direction from
    `directions`, a dict of master to pin directions (a hardened block's own
    netlist ports).
    """

    def __init__(self, module, cells, directions=None):
        self.module = module
        self.cells = cells
        self.alias = {}
        for target, source in module.assigns:
            self.alias[self.resolve(target)] = self.resolve(source)
        self.drivers = {}
        self.loads = {}
        self.unknown_masters = set()
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                width = len(bits)
                for index, bit in enumerate(bits):
                    name = pin if width == 1 and not self.is_bus(instance.master, pin, directions) \
                        else f"{pin}[{width - 1 - index}]"
                    direction = self.direction(instance.master, pin, directions)
                    net = self.resolve(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance.name, name))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance.name, name))
        for bit, direction in module.port_bits():
            net = self.resolve(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, bit))
            else:
                self.loads.setdefault(net, []).append((None, bit))

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit

    def direction(self, master, pin, directions):
        if master in self.cells:
            return self.cells[master].directions.get(pin)
        if directions and master in directions:
            return directions[master].get(pin)
        self.unknown_masters.add(master)
        return None

    def is_bus(self, master, pin, directions):
        if directions and master in directions:
            return directions[master].get(("bus", pin), False)
        return False

    def net_of(self, instance, pin):
        bits = self.module.instances[instance].pins.get(pin_base(pin), [])
        if not bits:
            return None
        if "[" in pin and len(bits) > 1:
            index = int(pin.split("[")[1].rstrip("]"))
            return self.resolve(bits[len(bits) - 1 - index])
        return self.resolve(bits[0])


def block_directions(module):
    """Pin directions of a hardened block, from its own netlist's ports."""
    directions = {}
    for port in module.ports:
        directions[port] = {"input": "input", "output": "output"}.get(module.directions[port])
        directions[("bus", port)] = port in module.ranges
    for port in module.ports:
        for bit in module.bits(port):
            directions[bit] = directions[port]
    return directions
