# Flat netlist and cell model reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.X | re.S)

PRIMITIVE_FUNCTION = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: can't read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()))
        elif kind not in ("space", "comment", "directive"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def plain_name(name):
    """Instance and net names as the database and the listing give them, without escapes."""
    return name.replace("\\", "").strip()


class Netlist:
    """One flat module: ports, instances with their pin connections, and assignments."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        with open(path) as handle:
            tokens = tokenize(handle.read(), path)
        self._parse(tokens)

    def _parse(self, tokens):
        statement = []
        for token in tokens:
            if token == ("name", "endmodule"):
                continue
            if token == ("punct", ";"):
                self._statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            raise NetlistError(f"{self.path}: text after the last statement")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")

    def _statement(self, tokens):
        head = tokens[0][1] if tokens else ""
        if head == "module":
            if self.module is not None:
                raise NetlistError(f"{self.path}: more than one module, and the check takes a flat netlist")
            self.module = tokens[1][1]
        elif head in ("input", "output", "inout", "wire"):
            width, names = self._declaration(tokens[1:])
            for name in names:
                self.widths[name] = width
                if head != "wire":
                    self.ports[name] = head
        elif head == "assign":
            split = tokens.index(("punct", "="))
            left = self._expression(tokens[1:split])
            right = self._expression(tokens[split + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.aliases[target] = source
        else:
            self._instance(tokens)

    def _declaration(self, tokens):
        width = None
        if tokens and tokens[0] == ("punct", "["):
            close = tokens.index(("punct", "]"))
            high, low = int(tokens[1][1]), int(tokens[3][1])
            width = (high, low)
            tokens = tokens[close + 1:]
        names = [value for kind, value in tokens if kind == "name"]
        return width, names

    def _bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == ("punct", "{"):
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == ("punct", "{"):
                    depth += 1
                elif token == ("punct", "}"):
                    depth -= 1
                if token == ("punct", ",") and depth == 0:
                    bits += self._expression(part)
                    part = []
                else:
                    part.append(token)
            return bits + self._expression(part)
        kind, value = tokens[0]
        if kind == "number":
            return [f"const:{value}"]
        if len(tokens) == 1:
            return self._bits(value)
        if len(tokens) == 4 and tokens[1] == ("punct", "["):
            return [f"{value}[{tokens[2][1]}]"]
        if len(tokens) == 6 and tokens[1] == ("punct", "[") and tokens[3] == ("punct", ":"):
            high, low = int(tokens[2][1]), int(tokens[4][1])
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        raise NetlistError(f"{self.path}: can't read the expression {' '.join(v for _, v in tokens)}")

    def _instance(self, tokens):
        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("punct", "("):
            raise NetlistError(f"{self.path}: can't read the statement {' '.join(v for _, v in tokens[:8])}")
        cell, name = tokens[0][1], tokens[1][1]
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ("punct", ","):
                index += 1
                continue
            if tokens[index] != ("punct", "."):
                raise NetlistError(f"{self.path}: instance {name} connects pins by order, which the check can't read")
            pin = tokens[index + 1][1]
            depth = 0
            start = index + 3
            index = start
            while True:
                if tokens[index] == ("punct", "("):
                    depth += 1
                elif tokens[index] == ("punct", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            pins[pin] = self._expression(tokens[start:index])
            index += 1
        self.instances.append((cell, name, pins))

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{self.path}: assignments loop at {net}")
        return net


class CellModels:
    """Pin directions and simple functions of the kit's cells and the SRAM models."""

    def __init__(self):
        self.pins = {}
        self.sequential = set()
        self.function = {}

    def read_kit(self, path):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            self.pins[name] = directions
            if re.search(r"\baltos_dff", body):
                self.sequential.add(name)
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            outputs = [pin for pin, direction in directions.items() if direction == "output"]
            primitives = PRIMITIVE_FUNCTION.findall(body.split("// Timing")[0])
            if len(inputs) == 1 and len(outputs) == 1 and len(primitives) == 1:
                gate, output, source = primitives[0]
                if output == outputs[0] and source == inputs[0]:
                    self.function[name] = "invert" if gate == "not" else "buffer"

    def read_ansi(self, path):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.M | re.S):
            directions = {}
            for port in re.finditer(r"\b(input|output|inout)\b[^,]*?(\w+)\s*(?:,|$)", match.group(2)):
                directions[port.group(2)] = port.group(1)
            self.pins[match.group(1)] = directions
