# ==============================================================================
# netlist.py
# Structural Verilog reader and scan chain tracer
# ==============================================================================

import fnmatch
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def escape(name):
    """Name as it must be written in a hierarchical reference."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(32))]
    width, body = text.split("'")
    body = body.lstrip("sS")
    base, digits = body[0].lower(), body[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        bits = format(value, "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * bits_per_digit
            else:
                bits += format(int(digit, 8 if base == "o" else 16 if base == "h" else 2), f"0{bits_per_digit}b")
    width = int(width) if width else max(len(bits), 1)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._parent = {}

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def ports(self, direction=None):
        return [port for port in self.port_order if direction is None or self.directions[port] == direction]

    # Nets joined by assign statements share one representative
    def find(self, bit):
        parent = self._parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b") or (first.split("[")[0] in self.directions and not second.startswith("1'b")):
            self._parent[second] = first
        else:
            self._parent[first] = second


class Parser:
    def __init__(self, text, origin):
        self.origin = origin
        self.tokens = []
        for found in TOKEN.finditer(text):
            kind = found.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise NetlistError(f"{origin}: unexpected character {found.group()!r}")
            value = found.group()
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.origin}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.origin}: expected {expected!r}, found {value!r} "
                               f"near token {self.position}")
        self.position += 1
        return value

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.parse_module()
                modules[module.name] = module
            else:
                self.take()
        return modules

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.origin}: parameters of module {module.name} are not read")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                name = self.take()
                if name in DIRECTIONS:
                    raise NetlistError(f"{self.origin}: module {module.name} has an ANSI header")
                module.port_order.append(name)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1", "reg"):
                self.parse_declaration(module)
            elif word == "assign":
                self.parse_assign(module)
            elif word in ("specify", "initial", "always", "function", "task", "generate", "parameter",
                          "localparam"):
                raise NetlistError(f"{self.origin}: {word} in module {module.name} is not structural")
            else:
                self.parse_instance(module)

        for port in module.port_order:
            if port not in module.directions:
                raise NetlistError(f"{self.origin}: port {port} of {module.name} has no direction")
        return module

    def parse_declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        declared = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if kind in DIRECTIONS:
                module.directions[name] = kind
                module.ranges[name] = declared
            elif name not in module.ranges:
                module.ranges[name] = declared
            separator = self.take()
            if separator == ";":
                break
            if separator == "=":
                raise NetlistError(f"{self.origin}: net assignment in a declaration of {module.name}")

    def parse_expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.parse_expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        escaped = kind == "escaped"
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if escaped:
            return [name]
        return module.bits(name)

    def parse_assign(self, module):
        self.take("assign")
        while True:
            left = self.parse_expression(module)
            self.take("=")
            right = self.parse_expression(module)
            if len(right) < len(left):
                right = ["1'b0"] * (len(left) - len(right)) + right
            right = right[-len(left):]
            module.assigns.append((left, right))
            if self.take() == ";":
                break

    def parse_instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.origin}: parameters of instance of {master} are not read")
        instance = Instance(self.take(), master)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.origin}: instance {instance.name} is connected by order")
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(*paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text(), str(path)).parse())
    for module in modules.values():
        for left, right in module.assigns:
            for target, source in zip(left, right):
                module.join(target, source)
    return modules


def read_cell_pins(paths):
    """Pin directions of every cell model, by master name."""
    cells = {}
    header = re.compile(r"^module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^endmodule", re.M | re.S)
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
    for path in paths:
        for found in header.finditer(Path(path).read_text()):
            pins = {}
            for kind, names in declaration.findall(found.group(3)):
                for name in names.split(","):
                    pins[name.strip()] = kind
            cells[found.group(1)] = pins
    return cells


def model_files(list_file):
    return [line.strip() for line in Path(list_file).read_text().splitlines() if line.strip()]


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Connectivity:
    """Loads of every net of one module."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.loads = {}
        for instance in module.instances:
            directions = self.pin_directions(instance)
            if directions is None:
                raise NetlistError(f"{module.name}: no model or netlist of {instance.master}")
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name}: {instance.master} has no pin {pin}")
                if not bits:
                    continue
                names = self.pin_bits(instance, pin, len(bits))
                if directions[pin] == "output":
                    continue
                for name, bit in zip(names, bits):
                    self.loads.setdefault(module.find(bit), []).append((instance, name))

    def pin_directions(self, instance):
        if instance.master in self.modules:
            return self.modules[instance.master].directions
        return self.cells.get(instance.master)

    def pin_bits(self, instance, pin, count):
        if instance.master in self.modules:
            names = self.modules[instance.master].bits(pin)
            if len(names) != count:
                raise NetlistError(f"{self.module.name}: {instance.name}.{pin} has {count} bits, "
                                   f"{instance.master} declares {len(names)}")
            return names
        return [pin] * count

    def net_of(self, instance, pin_bit):
        for pin, bits in instance.pins.items():
            if not bits:
                continue
            names = self.pin_bits(instance, pin, len(bits))
            if pin_bit in names:
                return self.module.find(bits[names.index(pin_bit)])
        return None


def is_flop(master):
    return bool(re.match(r"(DFF|SDF)", master))


def is_scan_flop(master):
    return master.startswith("SDF")


def transparent(master):
    """Parity of a cell that a scan path may pass, or None."""
    if re.match(r"(BUF|HB\d)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.inversions = 0
        self.blocks = []

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverting(self):
        return self.inversions % 2 == 1


def trace_chains(connectivity, scan_in="scan_in", scan_out="scan_out", through=(), block_chains=None):
    """Follows each scan_in bit to the scan_out bit of the same index.

    Buffers and inverters are passed, as are two-input AND cells whose instance
    matches a pattern of THROUGH (the isolation clamps, open in shift). A block
    instance is passed by the chains already traced inside it.
    """
    module = connectivity.module
    outputs = module.bits(scan_out)
    chains = []
    for bit in sorted(module.bits(scan_in), key=bit_index):
        index = bit_index(bit)
        target = f"{scan_out}[{index}]" if f"{scan_out}[{index}]" in outputs else scan_out
        chain = Chain(index, bit, target)
        chains.append(chain)
        net = module.find(bit)
        visited = set()
        while True:
            ends = _scan_loads(connectivity, net, through, scan_out)
            where = f"chain {index} after {chain.length} flops at net {net}"
            if not ends:
                raise NetlistError(f"{module.name}: {where} reaches no scan input or scan output")
            if len({(kind, name) for kind, name, _ in ends}) > 1:
                names = ", ".join(sorted(name for _, name, _ in ends))[:300]
                raise NetlistError(f"{module.name}: {where} forks to {names}")
            if len(ends) > 1:
                raise NetlistError(f"{module.name}: {where} reaches its next stage in both polarities")
            kind, item, parity = next(iter(ends.values()))
            chain.inversions += parity
            if kind == "port":
                if module.find(item) != module.find(target):
                    raise NetlistError(f"{module.name}: chain {index} leaves at {item}, not at {target}")
                break
            if kind == "flop":
                instance = item
                if instance.name in visited:
                    raise NetlistError(f"{module.name}: chain {index} loops at {instance.name}")
                visited.add(instance.name)
                chain.flops.append(instance.name)
                chain.inversions += 1
                net = connectivity.net_of(instance, "QN")
                if net is None:
                    raise NetlistError(f"{module.name}: scan flop {instance.name} has no QN")
                continue
            instance, pin_bit = item
            inner = (block_chains or {}).get(instance.master, {}).get(pin_bit)
            if inner is None:
                raise NetlistError(f"{module.name}: chain {index} enters {instance.name}.{pin_bit}, "
                                   f"which has no traced chain")
            chain.flops += [f"{instance.name}/{name}" for name in inner.flops]
            chain.inversions += inner.inversions
            chain.blocks.append((instance.name, inner.index, inner.length))
            net = connectivity.net_of(instance, inner.scan_out)
            if net is None:
                raise NetlistError(f"{module.name}: {instance.name} has no {inner.scan_out} connection")
    return chains


def _scan_loads(connectivity, start, through, scan_out):
    """Scan inputs, block scan inputs and scan outputs reached from START."""
    module = connectivity.module
    outputs = {module.find(bit): bit for bit in module.bits(scan_out)}
    found = {}
    stack = [(start, 0)]
    seen = {start}
    while stack:
        net, parity = stack.pop()
        if net in outputs:
            found[("port", outputs[net], parity)] = ("port", outputs[net], parity)
        for instance, pin in connectivity.loads.get(net, []):
            master = instance.master
            if master in connectivity.modules:
                if pin.startswith("scan_in"):
                    found[("block", f"{instance.name}.{pin}", parity)] = ("block", (instance, pin), parity)
                continue
            if is_scan_flop(master):
                if pin == "SI":
                    found[("flop", instance.name, parity)] = ("flop", instance, parity)
                continue
            step = transparent(master)
            if step is None and re.match(r"AND2x", master) and any(
                    fnmatch.fnmatchcase(instance.name, pattern) for pattern in through):
                step = 0
            if step is None:
                continue
            for output_pin, direction in connectivity.cells[master].items():
                if direction != "output":
                    continue
                next_net = connectivity.net_of(instance, output_pin)
                if next_net is not None and next_net not in seen:
                    seen.add(next_net)
                    stack.append((next_net, parity ^ step))
    return found
