#!/usr/bin/env python3
# ==============================================================================
# feco_cones.py
# Changed register cones between two synthesized netlists
# ==============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# ---- Kit cell classes ----------------------------------------------------------------
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
PATTERN_BITS = 4096
QUIET_BITS = 24
SIZE_SUFFIX = re.compile(r"(x\d+(p\d+)?f?)?_ASAP7_75t_(L|R|SL)$")

# Data pins of each sequential cell, whose cones set its next state
CLOCK_PINS = {"CLK"}


def base_name(name):
    """Register name without the synthesis suffix of its flop type."""
    return name.split("$", 1)[0]


def function_of(master):
    return SIZE_SUFFIX.sub("", master)


# ---- Netlist -------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, macro_pins):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.macro_pins = macro_pins
        self.read(Path(path).read_text())

    def read(self, text):
        body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            kind, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        for count, (left, right) in enumerate(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)):
            left, right = left.lstrip("\\"), right.lstrip("\\")
            name = f"assign {count}"
            self.cells[name] = ("BUF_ASSIGN", {"A": right, "Y": left})
            self.driver[left] = (name, "Y")
            self.loads[right].append((name, "A"))
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in statement.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", pins.strip(), re.S):
                nets = [net.strip().lstrip("\\").strip() for net in value.strip("{} ").split(",")] if value else []
                nets = [net for net in nets if net]
                if len(nets) == 1 and not value.startswith("{"):
                    connections[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"feco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        if master in self.macro_pins:
            return self.macro_pins[master].get(pin) == "OUTPUT"
        return pin in OUTPUT_PINS

    def is_macro(self, master):
        return master in self.macro_pins

    def registers(self):
        found = {}
        for name, (master, _) in self.cells.items():
            if SEQUENTIAL.match(master):
                base = base_name(name)
                if base in found:
                    raise SystemExit(f"feco_cones: two registers named {base}")
                found[base] = name
        return found


# ---- Structural signatures -----------------------------------------------------------
# A signature is a hash and a polarity. Buffers and inverters only carry or
# flip the polarity, so that inverter pairs and the choice between a Q and a
# QN output leave it unchanged. Inverting gates are their plain function with
# the polarity flipped, and inputs that the function treats alike are sorted,
# because synthesis swaps such pins freely between runs.
INVERTING = {"NAND": "AND", "NOR": "OR", "XNOR": "XOR", "AOI": "AO", "OAI": "OA"}
SYMMETRIC = {"AND", "OR", "XOR", "MAJ", "FA", "HA"}


def canonical(function):
    match = re.match(r"^([A-Z]+?)(\d*)$", function)
    letters, digits = match.groups() if match else (function, "")
    for kind in ("AOI", "OAI", "NAND", "NOR", "XNOR"):
        if letters == kind:
            return INVERTING[kind], digits, 1
    return letters, digits, 0


class Signatures:
    """Hash and polarity of the cone behind each net, in terms of its boundary names."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                polarity = 0
                if leaf.startswith("register") and leaf.endswith(" QN"):
                    leaf, polarity = leaf[:-3], 1
                elif leaf.startswith("register") and leaf.endswith(" Q"):
                    leaf = leaf[:-2]
                elif leaf.startswith("const"):
                    leaf, polarity = "const", int(leaf[-1])
                self.memo[net] = (hashlib.sha1(leaf.encode()).hexdigest()[:20], polarity)
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in connections.items() if not self.netlist.is_output(master, p))
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            function = function_of(master)
            if len(inputs) == 1 and (BUFFER.match(master) or function.startswith("INV")):
                value, polarity = self.memo[inputs[0][1]]
                self.memo[net] = (value, polarity ^ (0 if BUFFER.match(master) else 1))
                continue
            kind, digits, polarity = canonical(function)
            terms = {p: "%s:%d" % self.memo[n] for p, n in inputs}
            if kind == "XOR":
                for p, n in inputs:
                    polarity ^= self.memo[n][1]
                    terms[p] = self.memo[n][0]
            if kind in SYMMETRIC:
                body = ",".join(sorted(terms.values()))
            elif kind in ("AO", "OA"):
                groups = defaultdict(list)
                for p, term in terms.items():
                    groups[p[0]].append(term)
                body = "|".join(sorted(",".join(sorted(group)) for group in groups.values()))
            else:
                body = ",".join(f"{p}={terms[p]}" for p in sorted(terms))
            text = f"{kind}{digits} {pin} {body}"
            self.memo[net] = (hashlib.sha1(text.encode()).hexdigest()[:20], polarity)
        return self.memo[root]

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return f"const {net[-1]}"
        if net in self.netlist.inputs:
            return f"port {net}"
        if net not in self.netlist.driver:
            return f"undriven {net}"
        name, pin = self.netlist.driver[net]
        master, _ = self.netlist.cells[name]
        if SEQUENTIAL.match(master):
            return f"register {base_name(name)} {pin}"
        if self.netlist.is_macro(master):
            return f"macro {name} {pin}"
        if TIE.match(master):
            return f"const {'1' if master.startswith('TIEHI') else '0'}"
        return None

    def register(self, name):
        master, connections = self.netlist.cells[name]
        pins = sorted(p for p in connections if not self.netlist.is_output(master, p))
        return tuple((pin, self.net(connections[pin])) for pin in pins)


# ---- Simulation ------------------------------------------------------------------------
# Every boundary (register state, port, tile output) takes the same random
# word in each netlist, drawn from its name, and each net's word of values
# follows from the cells' Liberty functions. Equal words mean equal
# functions of the boundaries, but for nets that are nearly constant over
# the patterns, which the structural signature then decides.
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = None
        pin = None
        for match in re.finditer(r'\b(cell|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)|\bfunction\s*:\s*"([^"]+)"', text):
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            elif match.group(1) == "pin":
                pin = match.group(2)
            elif cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(3)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, function in pins.items():
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "0", expression))
            names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"ONES"})
            compiled[cell][pin] = (names, compile(expression, f"{cell}.{pin}", "eval"))
    return compiled


# Uniform patterns almost never clear a word of sixteen bits at once (a free
# token, say), so in each block of patterns every bus (a name without its
# indices) takes a bias of its own, from one in 32 to 31 in 32, which all
# its bits share.
BLOCK_BITS = 64
BIASES = (-5, -3, 0, 0, 3, 5)


def boundary_word(key):
    draw = random.Random(hashlib.sha1(key.encode()).digest())
    bus = re.sub(r"\[\d+\]", "", key)
    biases = random.Random(hashlib.sha1(bus.encode()).digest())
    word = 0
    for block in range(PATTERN_BITS // BLOCK_BITS):
        bias = biases.choice(BIASES)
        bits = draw.getrandbits(BLOCK_BITS)
        for _ in range(abs(bias) - 1 if bias else 0):
            extra = draw.getrandbits(BLOCK_BITS)
            bits = bits & extra if bias < 0 else bits | extra
        word |= bits << (block * BLOCK_BITS)
    return word


class Simulation:
    def __init__(self, netlist, functions, held, words=None, bits=PATTERN_BITS):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.words = words
        self.mask = (1 << bits) - 1
        self.values = {}

    def word(self, key):
        if self.words is not None:
            return self.words[key]
        return boundary_word(key)

    def key(self, net):
        """Boundary that a net is, or None for a net that logic drives."""
        if net in ("1'b0", "1'b1"):
            return "const"
        if net in self.netlist.inputs:
            return "const" if net in self.held else "port " + net
        if net not in self.netlist.driver:
            return "const"
        name, pin = self.netlist.driver[net]
        master, _ = self.netlist.cells[name]
        if SEQUENTIAL.match(master):
            return "register " + base_name(name)
        if self.netlist.is_macro(master):
            return f"macro {name} {pin}"
        if TIE.match(master):
            return "const"
        return None

    def support(self, root, limit):
        keys, seen, stack = set(), set(), [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.key(net)
            if key is not None:
                if key != "const":
                    keys.add(key)
                    if len(keys) > limit:
                        return None
                continue
            name, _ = self.netlist.driver[net]
            master, connections = self.netlist.cells[name]
            stack.extend(n for p, n in connections.items() if not self.netlist.is_output(master, p))
        return keys

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return 0 if net == "1'b0" else self.mask
        if net in self.netlist.inputs:
            return self.held[net] & self.mask if net in self.held else self.word("port " + net)
        if net not in self.netlist.driver:
            return 0
        name, pin = self.netlist.driver[net]
        master, _ = self.netlist.cells[name]
        if SEQUENTIAL.match(master):
            word = self.word("register " + base_name(name))
            return word ^ self.mask if pin.endswith("N") else word
        if self.netlist.is_macro(master):
            return self.word(f"macro {name} {pin}")
        if TIE.match(master):
            return self.mask if master.startswith("TIEHI") else 0
        return None

    def net(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            value = self.leaf(net)
            if value is not None:
                self.values[net] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if not self.netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if master == "BUF_ASSIGN":
                self.values[net] = self.values[inputs["A"]]
                continue
            if master not in self.functions or pin not in self.functions[master]:
                raise SystemExit(f"feco_cones: no Liberty function for {master} {pin}")
            names, code = self.functions[master][pin]
            scope = {pin_name: self.values[inputs[pin_name]] for pin_name in names}
            scope["ONES"] = self.mask
            self.values[net] = eval(code, {}, scope) & self.mask
        return self.values[root]

    def quiet(self, net):
        ones = bin(self.net(net)).count("1")
        return min(ones, PATTERN_BITS - ones) < QUIET_BITS


# ---- Cone of a register in the new netlist -------------------------------------------
class Layout:
    """Nets of the routed layout by the word of values they carry."""

    def __init__(self, netlist, simulation):
        self.netlist = netlist
        self.simulation = simulation
        self.by_word = {}
        self.refused = 0
        for net in list(netlist.driver) + sorted(netlist.inputs):
            if net in netlist.inputs and netlist.loads.get(net) and len(netlist.loads[net]) == 1:
                load, _ = netlist.loads[net][0]
                if BUFFER.match(netlist.cells[load][0]):
                    continue
            if self.usable(net) and not simulation.quiet(net):
                self.by_word.setdefault(simulation.net(net), []).append(net)
        for nets in self.by_word.values():
            nets.sort(key=self.rank)

    def usable(self, net):
        if net not in self.netlist.driver:
            return net in self.netlist.inputs
        name, _ = self.netlist.driver[net]
        master = self.netlist.cells[name][0]
        return not master.startswith(("ICG", "BUF_ASSIGN")) and not net.startswith(("clknet", "clk_"))

    # A net driven by logic or a register is preferred to one behind a buffer
    # or a hold delay cell
    def rank(self, net):
        if net not in self.netlist.driver:
            return (1, net)
        master = self.netlist.cells[self.netlist.driver[net][0]][0]
        return (2 if BUFFER.match(master) else 0, net)

    # Equal values over the patterns only nominate a net. It is taken where
    # its structure is the same as well, because two nets can differ on
    # patterns that the draw never reached.
    def find(self, word, mask, signature, source, net_name):
        for polarity, key in ((0, word), (1, word ^ mask)):
            for net in self.by_word.get(key, []):
                value, net_polarity = self.signatures.net(net)
                if value == signature[0] and net_polarity ^ signature[1] == polarity:
                    return net, polarity
                if exhaustive_equal(source, net_name, self.simulation, net, polarity):
                    return net, polarity
        if word in self.by_word or word ^ mask in self.by_word:
            self.refused += 1
        return None


# Two nets nominated by their values are proved equal by every pattern of
# their inputs where those are few
EXHAUSTIVE_INPUTS = 16


def exhaustive_equal(source, source_net, target, target_net, polarity):
    support = source.support(source_net, EXHAUSTIVE_INPUTS)
    if support is None or support != target.support(target_net, EXHAUSTIVE_INPUTS):
        return False
    bits = 1 << len(support)
    words = {}
    for index, key in enumerate(sorted(support)):
        period = 1 << index
        pattern = sum(1 << bit for bit in range(bits) if (bit // period) % 2)
        words[key] = pattern
    first = Simulation(source.netlist, source.functions, source.held, words, bits)
    second = Simulation(target.netlist, target.functions, target.held, words, bits)
    return first.net(source_net) == second.net(target_net) ^ (first.mask if polarity else 0)


def cone(netlist, simulation, signatures, layout, name, cells, boundaries):
    master, connections = netlist.cells[name]
    stack = [net for pin, net in connections.items()
             if not netlist.is_output(master, pin) and pin not in CLOCK_PINS]
    while stack:
        net = stack.pop()
        if net in boundaries:
            continue
        if net in ("1'b0", "1'b1"):
            boundaries[net] = f"const {net[-1]}"
            continue
        if not simulation.quiet(net):
            found = layout.find(simulation.net(net), simulation.mask, signatures.net(net), simulation, net)
            if found:
                boundaries[net] = f"net {{{found[0]}}} {found[1]}"
                continue
        if net in netlist.inputs:
            boundaries[net] = f"port {{{net}}}"
            continue
        if net not in netlist.driver:
            raise SystemExit(f"feco_cones: net {net} has no driver")
        driver, pin = netlist.driver[net]
        driver_master, driver_connections = netlist.cells[driver]
        if SEQUENTIAL.match(driver_master):
            if base_name(driver) in layout.registers:
                boundaries[net] = f"register {{{base_name(driver)}}} {pin}"
            continue
        if netlist.is_macro(driver_master):
            boundaries[net] = f"macro {driver} {{{pin}}}"
            continue
        if driver in cells:
            continue
        cells.add(driver)
        stack.extend(n for p, n in driver_connections.items() if not netlist.is_output(driver_master, p))


def macro_pins(lef_paths):
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
    return pins


def main():
    parser = argparse.ArgumentParser(
        description="Compares the next-state function of every register of two synthesized netlists and "
                    "writes the cells and connections that the changed registers take from the new one, "
                    "joined to the nets of the routed layout that already carry their inputs.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1 held in both netlists")
    parser.add_argument("--force", action="append", default=[],
                        help="register pattern taken as changed even where its function is equal")
    parser.add_argument("--patch", required=True, help="patch file for the router")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins = macro_pins(args.macro_lef)
    functions = liberty_functions(args.liberty)
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    placed = Netlist(args.layout, pins)
    mask = (1 << PATTERN_BITS) - 1
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = mask if value == "1" else 0
    simulations = {kind: Simulation(netlist, functions, held) for kind, netlist in
                   (("old", old), ("new", new), ("layout", placed))}
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    old_registers = old.registers()
    new_registers = new.registers()
    layout_registers = placed.registers()

    # Registers
    def data_pins(netlist, name):
        master, connections = netlist.cells[name]
        return {pin: net for pin, net in connections.items()
                if not netlist.is_output(master, pin) and pin not in CLOCK_PINS and pin not in ("SI", "SE")
                or master.startswith("ICG") and pin == "SE"}

    # A register whose input is nearly constant over the patterns and whose
    # structure changed is left as it is and listed, since synthesis
    # restructures such cones far from the patch. The equivalence check of
    # the result decides on them.
    changed, added, unsure = [], [], []
    for base, name in sorted(new_registers.items()):
        if base not in old_registers:
            added.append(base)
            continue
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in args.force):
            changed.append((base, "forced"))
            continue
        old_pins = data_pins(old, old_registers[base])
        new_pins = data_pins(new, name)
        reason = None
        for pin, net in new_pins.items():
            if pin not in old_pins:
                reason = f"pin {pin} added"
            elif simulations["old"].net(old_pins[pin]) != simulations["new"].net(net):
                reason = "function"
            elif simulations["new"].quiet(net) and old_signatures.net(old_pins[pin]) != new_signatures.net(net):
                unsure.append(base)
            if reason:
                break
        if reason:
            changed.append((base, reason))
    # A bus with a changed bit takes every bit whose structure changed too,
    # since a bit can differ only under patterns that the draw missed
    changed_buses = {re.sub(r"\[\d+\]$", "", base) for base, reason in changed if reason == "function"}
    taken = {base for base, _ in changed}
    for base, name in sorted(new_registers.items()):
        if base in taken or base not in old_registers or re.sub(r"\[\d+\]$", "", base) not in changed_buses:
            continue
        old_pins = data_pins(old, old_registers[base])
        for pin, net in data_pins(new, name).items():
            if pin in old_pins and old_signatures.net(old_pins[pin]) != new_signatures.net(net):
                changed.append((base, "structure, in a changed bus"))
                break
    removed = sorted(set(old_registers) - set(new_registers))

    # The layout must hold the old function of every register that stays
    mismatches = []
    for base, name in sorted(old_registers.items()):
        if base not in layout_registers:
            mismatches.append(f"register {base} missing from the layout")
            continue
        layout_pins = data_pins(placed, layout_registers[base])
        for pin, net in data_pins(old, name).items():
            if pin in layout_pins and simulations["old"].net(net) != simulations["layout"].net(layout_pins[pin]):
                mismatches.append(f"register {base} pin {pin} differs between synthesis and layout")

    # Outputs and tile inputs have no register to carry a new cone
    endpoints = []
    for port in sorted(old.outputs | new.outputs):
        if port in old.outputs and port in new.outputs:
            if simulations["old"].net(port) != simulations["new"].net(port):
                endpoints.append(f"output {port}")
        else:
            endpoints.append(f"output {port} added or removed")
    for name, (master, connections) in sorted(new.cells.items()):
        if new.is_macro(master):
            old_connections = old.cells[name][1]
            for pin, net in sorted(connections.items()):
                if not new.is_output(master, pin) and pin in old_connections:
                    if simulations["new"].net(net) != simulations["old"].net(old_connections[pin]):
                        endpoints.append(f"macro {name} {pin}")

    # Cones of the changed and new registers
    layout = Layout(placed, simulations["layout"])
    layout.registers = layout_registers
    layout.signatures = Signatures(placed)
    cells = set()
    boundaries = {}
    for base in [base for base, _ in changed] + added:
        cone(new, simulations["new"], new_signatures, layout, new_registers[base], cells, boundaries)

    with open(args.patch, "w") as patch:
        for net, leaf in sorted(boundaries.items()):
            patch.write(f"boundary {{{net}}} {leaf}\n")
        for name in sorted(cells):
            master, connections = new.cells[name]
            patch.write(f"cell {{{name}}} {master}\n")
            for pin, net in sorted(connections.items()):
                patch.write(f"pin {{{name}}} {pin} {{{net}}}\n")
        for base in added:
            name = new_registers[base]
            master, connections = new.cells[name]
            clock = connections.get("CLK")
            peers = [other for other, (_, c) in new.cells.items()
                     if c.get("CLK") == clock and base_name(other) in layout_registers and other != name]
            if not peers:
                raise SystemExit(f"feco_cones: new register {base} has no clock peer in the layout")
            prefix = base.rsplit(".", 1)[0]
            peers.sort(key=lambda other: (not other.startswith(prefix), other))
            patch.write(f"flop {{{name}}} {master} {{{base_name(peers[0])}}}\n")
            for pin, net in sorted(connections.items()):
                if pin not in CLOCK_PINS:
                    patch.write(f"pin {{{name}}} {pin} {{{net}}}\n")
        for base, _ in changed:
            for pin, net in sorted(data_pins(new, new_registers[base]).items()):
                patch.write(f"data {{{base}}} {pin} {{{net}}}\n")
        for base in removed:
            patch.write(f"remove {{{base}}}\n")

    reused = sum(1 for leaf in boundaries.values() if leaf.startswith("net"))
    with open(args.report, "w") as report:
        report.write(f"registers old {len(old_registers)} new {len(new_registers)} layout {len(layout_registers)}\n")
        report.write(f"changed {len(changed)} added {len(added)} removed {len(removed)}\n")
        report.write(f"cone cells {len(cells) + len(added)} layout nets taken {reused} of {len(boundaries)}\n")
        report.write(f"nets nominated by value but not taken for their structure {layout.refused}\n")
        for base, reason in changed:
            report.write(f"changed  {base}  ({reason})\n")
        for base in added:
            report.write(f"added    {base}\n")
        for base in removed:
            report.write(f"removed  {base}\n")
        for base in unsure:
            report.write(f"unproved {base}  (nearly constant input, structure changed, left as it is)\n")
        for endpoint in endpoints:
            report.write(f"endpoint {endpoint}\n")
        for mismatch in mismatches:
            report.write(f"layout   {mismatch}\n")
    print("".join(open(args.report).readlines()[:3]), end="")
    if endpoints or mismatches:
        print(f"feco_cones: {len(endpoints)} port or tile cones changed and {len(mismatches)} layout "
              "registers differ from synthesis, which the ECO cannot carry", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
