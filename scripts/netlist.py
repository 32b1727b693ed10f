import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                left, right = width
                step = -1 if left >= right else 1
                bits.extend(f"{name}[{bit}]" for bit in range(left, right + step, step))
        return bits


# tokens carry their offset, and a line number is counted only for a message
class Reader:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.stream = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space" or kind == "comment":
                continue
            if kind == "other":
                raise NetlistError(f"{self.where(match.start())}: cannot read "
                                   f"{text[match.start():match.start() + 40]!r}")
            self.stream.append((kind, match.group(), match.start()))
        self.index = 0

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        if self.index >= len(self.stream):
            return None, None, len(self.text)
        return self.stream[self.index]

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: ends early")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where(offset)}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value, offset

    def identifier(self):
        kind, value, offset = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise NetlistError(f"{self.where(offset)}: expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, offset = self.take()
        if kind != "number":
            raise NetlistError(f"{self.where(offset)}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        left = self.number()
        self.take(":")
        right = self.number()
        self.take("]")
        return left, right

    # a net, one bit of a vector, a constant, a concatenation of these, or nothing
    def expression(self):
        kind, value, offset = self.peek()
        if kind == "constant" or kind == "number":
            self.take()
            return value
        if value == ")":
            return None
        if value == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            if any(part is None or isinstance(part, list) for part in parts):
                raise NetlistError(f"{self.where(offset)}: a nested or empty concatenation")
            return parts
        name = self.identifier()
        if self.peek()[1] == "[":
            if name.startswith("\\"):
                raise NetlistError(f"{self.where(offset)}: a bit select of an escaped name")
            self.take("[")
            bit = self.number()
            self.take("]")
            return f"{name}[{bit}]"
        return name


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(handle.read(), path)
    netlist = Netlist()
    reader.take("module")
    netlist.module = reader.identifier()
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            reader.identifier()
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")

    while True:
        kind, value, offset = reader.peek()
        if kind is None:
            raise NetlistError(f"{path}: no endmodule")
        if value == "endmodule":
            reader.take()
            break
        if value in DECLARATIONS:
            reader.take()
            width = reader.range() if reader.peek()[1] == "[" else None
            while True:
                name = reader.identifier()
                if value in ("input", "output", "inout"):
                    netlist.ports[name] = (value, width)
                if reader.peek()[1] != ",":
                    break
                reader.take(",")
            reader.take(";")
        elif value == "assign":
            reader.take()
            target = reader.expression()
            reader.take("=")
            source = reader.expression()
            reader.take(";")
            if isinstance(target, list) or isinstance(source, list):
                raise NetlistError(f"{reader.where(offset)}: an assignment of a concatenation")
            netlist.assigns.append((target, source))
        elif kind in ("name", "escaped"):
            cell = reader.identifier()
            name = reader.identifier()
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                connection = reader.expression()
                if isinstance(connection, list):
                    # most significant bit first
                    for position, net in enumerate(connection):
                        pins[f"{pin}[{len(connection) - 1 - position}]"] = net
                else:
                    pins[pin] = connection
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            netlist.instances.append((name, cell, pins))
        else:
            raise NetlistError(f"{reader.where(offset)}: cannot read {value!r}")
    if reader.peek()[0] is not None:
        raise NetlistError(f"{reader.where(reader.peek()[2])}: more than one module")
    return netlist


def plain_name(name):
    return name[1:] if name.startswith("\\") else name
