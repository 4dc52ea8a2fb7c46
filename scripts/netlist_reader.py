# ==============================================================================
# netlist_reader.py
# Flat gate-level Verilog and LEF reader
# ==============================================================================

import re
from collections import defaultdict


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_macro(self):
        return self.cls.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.cls in ("CORE SPACER", "CORE WELLTAP")

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.cls = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins.setdefault(pin, "INPUT")
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise ReadError("no MACRO in the LEF files")
    return masters


# ------------------------------------------------------------------------------
# Verilog tokens
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"(?m)^\s*`.*$", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ReadError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "number":
            value = value.replace(" ", "")
        result.append((kind, value))
    return result


def constant_bits(text):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    width = int(size) if size else len(bits)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (fill * width + bits)[-width:]
    return [f"'{bit}" for bit in bits]


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    """One flat module: ports, vectors, instances and aliases, bit by bit."""

    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    # --------------------------------------------------------------------------

    def bits_of_name(self, name, select=None):
        if select is None:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if len(select) == 1:
            return [f"{name}[{select[0]}]"]
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits_of_name(port)


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.items):
            raise ReadError("netlist ends early")
        item = self.items[self.index]
        if value is not None and item[1] != value:
            raise ReadError(f"expected {value!r}, found {item[1]!r} (token {self.index})")
        self.index += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            _, value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise ReadError(f"expected an index, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = []
                    while self.peek()[1] != "}":
                        inner += self.expression(netlist)
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(netlist)
                if self.peek()[1] == ",":
                    self.take(",")
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    second = self.number()
                    self.take("]")
                    return netlist.bits_of_name(value, (first, second))
                self.take("]")
                return netlist.bits_of_name(value, (first,))
            return netlist.bits_of_name(value)
        raise ReadError(f"unparsed connection at {value!r}")


DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor", "reg")


def read_netlist(path, top=None):
    with open(path) as source:
        parser = Parser(tokens(source.read()))
    modules = {}
    while parser.peek()[0] is not None:
        _, word = parser.take()
        if word != "module":
            raise ReadError(f"{path}: {word!r} outside a module")
        name = parser.take()[1]
        netlist = Netlist(name)
        read_module(parser, netlist)
        modules[name] = netlist
    if not modules:
        raise ReadError(f"{path}: no module")
    if top is None:
        used = {instance.master for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ReadError(f"{path}: top module is unclear ({', '.join(tops)}); give --top")
        top = tops[0]
    if top not in modules:
        raise ReadError(f"{path}: no module {top}")
    netlist = modules[top]
    inner = sorted({instance.master for instance in netlist.instances if instance.master in modules})
    if inner:
        raise ReadError(f"{path}: {top} instantiates modules of the same file ({', '.join(inner[:3])}); "
                        "only flat netlists are read")
    return netlist


def read_module(parser, netlist):
    if parser.peek()[1] == "#":
        parser.take()
        parser.skip_balanced("(", ")")
    if parser.peek()[1] == "(":
        parser.take("(")
        direction = None
        select = None
        while parser.peek()[1] != ")":
            kind, value = parser.take()
            if value in ("input", "output", "inout"):
                direction = value
                select = None
            elif value in ("wire", "reg", "logic", "signed", ","):
                continue
            elif value == "[":
                parser.index -= 1
                select = parser.range()
            elif kind == "name":
                netlist.port_order.append(value)
                if direction:
                    netlist.ports[value] = direction
                    if select:
                        netlist.ranges[value] = select
        parser.take(")")
    parser.take(";")

    while True:
        kind, word = parser.take()
        if word == "endmodule":
            return
        if word in DECLARATIONS:
            select = None
            if parser.peek()[1] in ("wire", "reg", "signed"):
                parser.take()
            if parser.peek()[1] == "[":
                select = parser.range()
            while True:
                _, name = parser.take()
                if word in ("input", "output", "inout"):
                    netlist.ports[name] = word
                if select:
                    netlist.ranges[name] = select
                if parser.peek()[1] == "=":
                    raise ReadError(f"declaration with a value at {name}")
                separator = parser.take()[1]
                if separator == ";":
                    break
        elif word == "assign":
            while True:
                left = parser.expression(netlist)
                parser.take("=")
                right = parser.expression(netlist)
                if len(left) != len(right):
                    if len(right) > len(left) and all(bit.startswith("'") for bit in right):
                        right = right[-len(left):]
                    else:
                        raise ReadError(f"assign of {len(right)} bits to {len(left)}")
                netlist.assigns += list(zip(left, right))
                if parser.take()[1] == ";":
                    break
        elif word in ("parameter", "localparam", "specify", "initial", "always"):
            raise ReadError(f"'{word}' in module {netlist.name}: not a gate-level netlist")
        elif kind == "name":
            master = word
            if parser.peek()[1] == "#":
                parser.take()
                parser.skip_balanced("(", ")")
            _, name = parser.take()
            parser.take("(")
            pins = {}
            while parser.peek()[1] != ")":
                if parser.peek()[1] == ",":
                    parser.take()
                    continue
                if parser.peek()[1] != ".":
                    raise ReadError(f"instance {name}: connections by order are not read")
                parser.take(".")
                _, pin = parser.take()
                parser.take("(")
                pins[pin] = [] if parser.peek()[1] == ")" else parser.expression(netlist)
                parser.take(")")
            parser.take(")")
            parser.take(";")
            netlist.instances.append(Instance(master, name, pins))
        else:
            raise ReadError(f"unparsed statement at {word!r} in module {netlist.name}")


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Connectivity:
    """Drivers and loads of every net bit, with assigns joined."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown = sorted({instance.master for instance in netlist.instances if instance.master not in masters})
        if self.unknown:
            raise ReadError(f"no LEF for {', '.join(self.unknown[:5])}")
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.set_driver(self.net(bit), ("port", bit))
                else:
                    self.loads[self.net(bit)].append(("port", bit))
        self.by_name = {}
        for instance in netlist.instances:
            self.by_name[instance.name] = instance
            master = masters[instance.master]
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    direction = master.pins.get(pin_name, master.pins.get(pin))
                    if direction is None:
                        raise ReadError(f"{instance.name}: {instance.master} has no pin {pin_name}")
                    net = self.net(bit)
                    if direction == "OUTPUT":
                        self.set_driver(net, (instance, pin_name))
                    elif direction in ("INPUT", "INOUT"):
                        self.loads[net].append((instance, pin_name))

    def join(self, left, right):
        root_left = self.net(left)
        root_right = self.net(right)
        if root_left != root_right:
            if root_left.startswith("'"):
                root_left, root_right = root_right, root_left
            self.parent[root_left] = root_right

    def net(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def set_driver(self, net, driver):
        if net.startswith("'"):
            return
        if net in self.driver and self.driver[net] != driver:
            raise ReadError(f"net {net} has two drivers")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise ReadError(f"{instance.name}.{pin} is {len(bits)} bits wide")
        return self.net(bits[0])

    def driver_of(self, net):
        if net is None:
            return None
        if net.startswith("'"):
            return ("constant", net)
        return self.driver.get(net)
