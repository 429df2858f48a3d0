"""Flat gate-level Verilog netlist, with its cells read from the kit's models."""
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
SUPPLY_PINS = {"VDD", "VSS", "VDDARRAY"}
GATE_PRIMITIVES = {"and", "nand", "or", "nor", "xor", "xnor", "buf", "not", "bufif0", "bufif1",
                   "notif0", "notif1"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.primitives = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def is_buffer(self):
        return len(self.inputs()) == 1 and len(self.outputs()) == 1 and self.primitives == {"buf"}

    @property
    def is_inverter(self):
        return len(self.inputs()) == 1 and len(self.outputs()) == 1 and self.primitives == {"not"}

    @property
    def is_clock_gate(self):
        return "GCLK" in self.outputs() and "CLK" in self.inputs()

    @property
    def is_flop(self):
        return "CLK" in self.inputs() and "Q" in self.outputs()

    @property
    def is_scan_flop(self):
        return self.is_flop and "SCD" in self.directions and "SCE" in self.directions


def read_cells(paths):
    """Pin directions and widths of every module in the model files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            cell = Cell(match.group(1))
            body = match.group(2)
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                    r"\s*([\w\s,]+?)\s*[;)]", body):
                direction, bus, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if bus else 1
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin and pin not in ("input", "output", "inout", "wire", "reg"):
                        cell.directions[pin] = direction
                        cell.widths[pin] = width
            for word in re.findall(r"^\s*(\w+)\s*\(", body, re.M):
                if word in GATE_PRIMITIVES:
                    cell.primitives.add(word)
            cells[cell.name] = cell
    return cells


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}

    def net(self, pin):
        bits = self.pins.get(pin)
        return bits[0] if bits else None


class Netlist:
    """One flat module. Nets are bit names such as 'clk', 'scan_in[3]' or 'acc[0][1]'."""

    def __init__(self, path, cells, top=None):
        self.cells = cells
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        self.driver = {}
        self.loads = {}
        self._parse(Path(path).read_text(errors="replace"), top)
        self._connect()

    def _parse(self, text, top):
        found = False
        inside = None
        header = True
        statement = []
        depth = 0
        for token in tokens(text):
            if inside is None:
                if token == ("name", "module"):
                    inside = ""
                continue
            if inside == "":
                inside = token[1]
                selected = top is None or inside == top
                if selected and found:
                    raise NetlistError(f"more than one module {inside}")
                found = found or selected
                if selected:
                    self.name = inside
                header = True
                continue
            if token == ("name", "endmodule"):
                inside = None
                continue
            if not selected:
                continue
            if token[0] == "symbol" and token[1] in "({":
                depth += 1
            elif token[0] == "symbol" and token[1] in ")}":
                depth -= 1
            if token != ("symbol", ";") or depth != 0:
                statement.append(token)
                continue

            # Header, then declarations, assignments and instances
            if header:
                self.ports = [value for kind, value in statement if kind in ("name", "escaped")]
                header = False
            elif statement:
                keyword = statement[0][1]
                if keyword in DECLARATIONS:
                    self._declare(statement)
                elif keyword == "assign":
                    self._assign(statement[1:])
                elif keyword not in ("timeunit", "timeprecision"):
                    self._instance(statement)
            statement = []
        if not found:
            raise NetlistError(f"no module {top or ''} in the netlist")
        for port in self.ports:
            if port not in self.directions:
                raise NetlistError(f"port {port} has no direction")

    def _declare(self, statement):
        keyword = statement[0][1]
        rest = statement[1:]
        if rest and rest[0][1] in ("wire", "reg", "signed"):
            rest = rest[1:]
        bits = None
        if rest and rest[0] == ("symbol", "["):
            close = rest.index(("symbol", "]"))
            bound = [value for kind, value in rest[1:close] if kind == "number"]
            bits = (int(bound[0]), int(bound[1]))
            rest = rest[close + 1:]
        for kind, value in rest:
            if kind in ("name", "escaped"):
                if bits:
                    self.ranges[value] = bits
                if keyword in ("input", "output", "inout"):
                    self.directions[value] = keyword

    def bits_of(self, name):
        """Bit names of a whole signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _expression(self, stream):
        """Bit names of an expression, most significant first; constants as '0', '1', 'x', 'z'."""
        bits = []
        position = 0
        while position < len(stream):
            kind, value = stream[position]
            if kind in ("name", "escaped"):
                if position + 1 < len(stream) and stream[position + 1] == ("symbol", "["):
                    close = stream.index(("symbol", "]"), position)
                    inside = [token[1] for token in stream[position + 2:close]]
                    if ":" in inside:
                        msb, lsb = int(inside[0]), int(inside[2])
                        step = -1 if msb >= lsb else 1
                        bits += [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        bits.append(f"{value}[{inside[0]}]")
                    position = close + 1
                    continue
                bits += self.bits_of(value)
            elif kind == "number":
                bits += constant_bits(value)
            position += 1
        return bits

    def _assign(self, stream):
        equal = stream.index(("symbol", "="))
        targets = self._expression(stream[:equal])
        sources = self._expression(stream[equal + 1:])
        if len(targets) != len(sources):
            raise NetlistError(f"assignment of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            self.assigns[target] = source

    def _instance(self, stream):
        cell_name = stream[0][1]
        position = 1
        if stream[position] == ("symbol", "#"):
            depth = 0
            while True:
                position += 1
                if stream[position] == ("symbol", "("):
                    depth += 1
                elif stream[position] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = stream[position][1]
        if cell_name not in self.cells:
            raise NetlistError(f"instance {name} of unknown cell {cell_name}")
        instance = Instance(name, self.cells[cell_name])
        body = stream[position + 2:-1]
        index = 0
        while index < len(body):
            if body[index] == ("symbol", "."):
                pin = body[index + 1][1]
                depth = 0
                start = index + 2
                for end in range(start, len(body)):
                    if body[end] == ("symbol", "("):
                        depth += 1
                    elif body[end] == ("symbol", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                bits = self._expression(body[start + 1:end])
                if bits:
                    instance.pins[pin] = list(reversed(bits))
                index = end + 1
            else:
                index += 1
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = instance

    def _connect(self):
        for port in self.ports:
            if self.directions[port] == "input":
                for bit in self.bits_of(port):
                    self.driver[bit] = ("port", port)
        for target, source in self.assigns.items():
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                direction = instance.cell.directions.get(pin)
                if direction is None and pin in SUPPLY_PINS:
                    continue
                if direction is None:
                    raise NetlistError(f"cell {instance.cell.name} has no pin {pin}")
                for bit in bits:
                    if direction == "output":
                        if bit in self.driver and self.driver[bit][0] != "port":
                            raise NetlistError(f"net {bit} has two drivers")
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    size, literal = text.split("'")
    base = literal[0].lower() if literal[0] not in "sS" else literal[1].lower()
    digits = literal.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = format(value, "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * per_digit
            else:
                bits += format(int(digit, 16), "b").zfill(per_digit)
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return list(bits)


def flat_name(name):
    """Instance name with '.' as the hierarchy separator, as written by synthesis."""
    return name.replace("/", ".")
