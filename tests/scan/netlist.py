import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

DECLARATION = re.compile(
    r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);",
    re.MULTILINE)


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self):
        return {bit: self.directions[port] for port in self.ports for bit in self.bits(port)}


def library_ports(path, wanted=None):
    """Port bits and directions of the modules in a cell or macro model, from their declarations."""
    with open(path) as source:
        text = strip_comments(source.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.DOTALL):
        name = match.group(1)
        if wanted is not None and name not in wanted:
            continue
        module = Module(name)
        for declaration in DECLARATION.finditer(match.group(2)):
            direction, msb, lsb, names = declaration.groups()
            for port in re.split(r"\s*,\s*", names.strip()):
                if not port:
                    continue
                module.ports.append(port)
                module.directions[port] = direction
                if msb is not None:
                    module.ranges[port] = (int(msb), int(lsb))
        modules[name] = module
    return modules


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(strip_comments(text)):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise NetlistError(f"{path}: unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind = "name"
                value = value[1:]
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            context = " ".join(value for kind, value in self.tokens[max(0, self.position - 6):self.position + 3])
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r} near: {context}")
        self.position += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"{self.path}: expected a name, found {value!r}")
        return value

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"{self.path}: expected 'module', found {self.peek()[1]!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            number = int(digits.lstrip("sS")[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            return module.bits(value)
        raise NetlistError(f"{self.path}: cannot read the connection {value!r}")

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell} are not read")
        name = self.name()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, connections)


def read_netlist(path):
    with open(path) as source:
        return Parser(source.read(), path).modules()


class Design:
    """Connectivity of one module, with cells and blocks resolved to pin directions."""

    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.parent = {}
        self.driver = {}
        self.loads = {}
        self.pins = {}

        for target, source in module.assigns:
            self.join(target, source)

        for bit, direction in module.port_bits().items():
            net = self.net(bit)
            if direction == "input":
                self.add_driver(net, ("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))

        for name, (cell, connections) in module.instances.items():
            master = masters.get(cell)
            if master is None:
                raise NetlistError(f"no model gives the pins of {cell} (instance {name})")
            pins = {}
            for pin, bits in connections.items():
                if pin not in master.directions:
                    raise NetlistError(f"{cell} has no pin {pin} (instance {name})")
                pin_bits = master.bits(pin)
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{name}.{pin} joins {len(bits)} bits to a pin of {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.net(bit)
                    pins[pin_bit] = net
                    if master.directions[pin] == "output":
                        self.add_driver(net, (name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = pins

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def net(self, bit):
        return self.find(bit)

    def add_driver(self, net, terminal):
        if net in self.driver and self.driver[net] != terminal:
            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {terminal}")
        self.driver[net] = terminal

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.pins[instance].get(pin)
