# ============================================================================
# gate_netlist.py  --  flat gate netlist reader and pin directions
# ============================================================================

import re
from pathlib import Path

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\S",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """One flat module: its instances, their pin bits, and each net's driver."""

    def __init__(self, path, directions):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.ports = {}
        self._parse()

        self.drivers = {}
        for instance in self.instances.values():
            outputs = directions.get(instance.cell)
            if outputs is None:
                raise ValueError(f"no cell model for {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    for index, net in enumerate(bits):
                        self.drivers[net] = (instance, pin, len(bits) - 1 - index)
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = (None, name, 0)

        self.loads = {}
        for instance in self.instances.values():
            outputs = directions[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in outputs:
                    for net in bits:
                        self.loads.setdefault(net, []).append((instance, pin))

    def _parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        position = 0
        while tokens[position][0] != "module":
            position += 1
        while tokens[position][0] != ";":
            position += 1
        position += 1

        while tokens[position][0] != "endmodule":
            word, start, _ = tokens[position]
            if word in DECLARATIONS:
                position = self._declaration(tokens, position)
                continue
            if word == "assign":
                raise ValueError(f"{self.path}: continuous assignments are not expected")
            cell = word
            position += 1
            if tokens[position][0] == "#":
                raise ValueError(f"{self.path}: parameters on {cell} are not expected")
            name = tokens[position][0]
            position += 1
            pins, position = self._connections(tokens, position)
            end = tokens[position][2]
            position += 1
            self.instances[name] = Instance(cell, name, pins, start, end)

    def _declaration(self, tokens, position):
        kind = tokens[position][0]
        position += 1
        width = 1
        if tokens[position][0] == "[":
            high = int(tokens[position + 1][0])
            low = int(tokens[position + 3][0])
            width = high - low + 1
            position += 5
        while True:
            name = tokens[position][0]
            if kind in ("input", "output", "inout"):
                if width == 1:
                    self.ports[name] = kind
                else:
                    for bit in range(width):
                        self.ports[f"{name}[{bit}]"] = kind
            position += 1
            if tokens[position][0] == ";":
                return position + 1
            position += 1

    def _connections(self, tokens, position):
        pins = {}
        position += 1
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            pin = tokens[position + 1][0]
            position += 3
            bits, position = self._expression(tokens, position)
            position += 1
            pins[pin] = bits
        return pins, position + 1

    def _expression(self, tokens, position):
        """Nets of one connection, most significant first."""
        word = tokens[position][0]
        if word == ")":
            return [], position
        if word == "{":
            bits = []
            position += 1
            while tokens[position][0] != "}":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                more, position = self._expression(tokens, position)
                bits.extend(more)
            return bits, position + 1
        if "'" in word:
            return [word], position + 1
        if tokens[position + 1][0] == "[":
            return [f"{word}[{tokens[position + 2][0]}]"], position + 4
        return [word], position + 1


def read_directions(model_files):
    """Output pins of each cell, from its Verilog model."""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            cell, body = match.groups()
            header, _, items = body.partition(");")
            names = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header))
            for declaration in re.finditer(r"\boutput\b([^;]*);", items):
                listed = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                names.update(name for name in re.findall(r"[A-Za-z_]\w*", listed) if name not in ("wire", "reg", "logic"))
            outputs[cell] = names
    return outputs


def plain(name):
    """A net or instance name without Verilog escaping."""
    return name[1:] if name.startswith("\\") else name
