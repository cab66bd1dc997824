# Gate netlist and Liberty reader

import os
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pin = None
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False

    # A buffer or inverter has one input and one output that follows it
    def follower(self):
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.is_flop or self.is_latch or self.is_clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[()\s]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], outputs[0], True
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
                if match and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                elif re.match(r"ff\s*\(", stripped):
                    cell.is_flop = True
                elif re.match(r"latch\s*\(", stripped):
                    cell.is_latch = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.is_clock_gate = True
                elif stripped.startswith("clocked_on") and cell.is_flop:
                    cell.clock_pin = stripped.split(":", 1)[1].strip(' ";')
                elif pin is not None and stripped.startswith("direction"):
                    cell.directions[pin] = stripped.split(":", 1)[1].strip(' ";')
                elif pin is not None and stripped.startswith("function"):
                    cell.functions[pin] = stripped.split(":", 1)[1].strip(' ";')
                elif pin is not None and stripped.startswith("clock_gate_clock_pin"):
                    cell.clock_pin = pin
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.top = None
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, wanted=None):
        token = self.peek()
        if token is None or (wanted is not None and token != wanted):
            raise NetlistError(f"expected {wanted!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def parse(self):
        while self.peek() is not None:
            if self.take() == "module":
                if self.top is not None:
                    raise NetlistError("the netlist holds more than one module")
                self.parse_module()

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_module(self):
        self.top = self.take()
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                if self.peek() == "wire":
                    self.take()
                span = self.parse_range()
                while True:
                    name = self.take()
                    self.widths[name] = span
                    if word != "wire":
                        self.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("an assignment joins vectors of different widths")
                self.aliases.extend(zip(left, right))
            else:
                self.parse_instance(word)

    def parse_instance(self, master):
        if self.peek() == "#":
            raise NetlistError(f"instance of {master} has parameters")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[plain(name)] = Instance(plain(name), master, pins)

    # Expand a connection into a list of bit nets, most significant first
    def parse_expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            size, value = token.split("'", 1)
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b":
                bits = digits.rjust(width, "0")[-width:]
            else:
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                bits = format(number, f"0{width}b")[-width:]
            return [f"1'b{bit}" for bit in bits]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        span = self.widths.get(name)
        if span:
            high, low = span
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            span = self.widths.get(name)
            if span:
                high, low = span
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Drivers and loads of every net, with assigned nets folded into one
class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for bit in netlist.port_bits("input"):
            self.drivers.setdefault(find(bit), []).append(("PORT", bit))
        for bit in netlist.port_bits("output"):
            self.loads.setdefault(find(bit), []).append(("PORT", bit))
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                self.unknown.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.master} has no pin {pin} in Liberty")
                for bit in bits:
                    net = find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance.name, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))

    def net(self, instance, pin):
        bits = self.netlist.instances[instance].pins.get(pin, [])
        if len(bits) != 1:
            return None
        return self.find(bits[0])

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None
        return found[0]

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance].master]


def module_of(instance):
    depth = 0
    cut = -1
    for index, character in enumerate(instance):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = index
    return instance[:cut] if cut >= 0 else "(top)"


# Liberty of the typical corner, as the Makefile exports it
def library_files():
    paths = os.environ.get("TYP_LIB_FILES", "").split()
    if not paths:
        raise NetlistError("TYP_LIB_FILES is not set")
    missing = [path for path in paths if not Path(path).exists()]
    if missing:
        raise NetlistError(f"missing Liberty file {missing[0]}")
    return paths
