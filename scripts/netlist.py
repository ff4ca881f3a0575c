"""Reader for the structural Verilog of synthesis and layout."""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<word>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at {text[position:position + 40]!r}")


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)     # pin name -> net bit names, msb first


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)     # port name -> (direction, list of bit names)
    ranges: dict = field(default_factory=dict)    # vector name -> list of bit names, msb first
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)   # (left bit, right bit or constant)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        at = self.index + offset
        return self.items[at] if at < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError("the text ends inside a module")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek()[1] == "(":
            self.balanced("(", ")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif word in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"{module.name}: '{word}' has no place in a netlist")
            else:
                self.instance(module, word)

    def balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, module, direction):
        bits = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.take()
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if bits is not None:
                module.ranges[name] = names
            if direction in ("input", "output", "inout"):
                module.ports[name] = (direction, names)
            if self.take() == ";":
                return

    def expression(self, module):
        """Bit names of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return list(module.ranges.get(name, [name]))

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        instance = Instance(self.take(), master)
        self.take("(")
        pending = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pending.append((pin, bits))
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        instance.pins = {pin: bits for pin, bits in pending}
        module.instances.append(instance)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(32))]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read(*paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


class Level:
    """Loads and drivers of every net bit of a module, with assigns folded into aliases."""

    def __init__(self, module, cells, blocks):
        self.module = module
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right
        self.root = root
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            if instance.master in blocks:
                directions = {name: direction for name, (direction, _) in blocks[instance.master].ports.items()}
            elif instance.master in cells.directions:
                directions = cells.directions[instance.master]
            else:
                raise NetlistError(f"no pin directions for {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if pin not in directions:
                        raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
                    key = self.loads if directions[pin] == "input" else self.drivers
                    key.setdefault(root(bit), []).append((instance, name))
        self.outputs = {}
        self.inputs = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "output":
                    self.outputs.setdefault(root(bit), []).append(bit)
                elif direction == "input":
                    self.inputs[root(bit)] = bit
