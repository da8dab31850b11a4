"""Reader for the flat gate-level netlists that the layout writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def constant_bits(text):
    width, base, digits = CONSTANT.fullmatch(text).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = digits
    elif base.lower() == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{b}" for b in bits]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # a net, a bit or part of a bus, a constant or a concatenation, as a list of bits (msb first)
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if CONSTANT.fullmatch(token):
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.port_bits(name)

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token[1:] if token.startswith("\\") else token)
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name()
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_modules(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def read_cell_library(paths):
    """Output pins and kinds of each cell in the kit's simulation models."""
    outputs = {}
    sequential = set()
    scan = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
            cell, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", body):
                pins |= {pin.strip() for pin in declaration.group(1).split(",")}
            outputs[cell] = pins
            if re.search(r"\bihp_(dff|latch)", body) and not re.search(r"\bGCLK\b", body):
                sequential.add(cell)
            if re.search(r"\binput\b[^;]*\bSCD\b", body):
                scan.add(cell)
    return outputs, sequential, scan


def drivers(module, cell_outputs):
    """Map of every net to what drives it: ('port', name), ('assign', net) or ('pin', instance, pin, bit)."""
    driven = {}
    for name in module.ports:
        if module.direction.get(name) == "input":
            for bit in module.port_bits(name):
                driven[bit] = ("port", bit)
    for left, right in module.assigns:
        driven[left] = ("assign", right)
    for instance in module.instances:
        outputs = cell_outputs.get(instance.cell, set())
        for pin, bits in instance.pins.items():
            if pin in outputs:
                for index, bit in enumerate(reversed(bits)):
                    driven[bit] = ("pin", instance, pin, index)
    return driven


def spelling(module, net):
    """A net as the netlist can write it: a bus bit, a constant or an escaped name."""
    if net.split("[")[0] in module.ranges or re.fullmatch(r"\d+'b[01xz]", net):
        return net
    return "\\" + net + " "


def set_pin(text, module, instance, pin, net):
    """Text of a netlist with one pin of one instance connected to another net."""
    start = None
    for name in ("\\" + instance, instance):
        start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        if start is not None:
            break
    if start is None:
        raise ValueError(f"instance {instance} not found")
    end = text.index(";", start.end())
    body = text[start.end():end]
    connection = re.compile(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)")
    if not connection.search(body):
        raise ValueError(f"pin {pin} of {instance} not found")
    body = connection.sub(lambda match: f".{pin}({spelling(module, net)})", body, count=1)
    return text[:start.end()] + body + text[end:]
