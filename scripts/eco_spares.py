#!/usr/bin/env python3
"""A metal-only change of the routed top on its spare cells.

cut: finds the registers that the resynthesized netlist adds, and those whose next state reads them, and writes the
logic between them and the nets of the routed release that already compute the rest, as a small module.
liberty: writes a Liberty file of the spare cells' kinds alone, for synthesis to map that module onto.
bind: binds each cell of the mapped module to a free spare cell near the logic that it joins, gives a new flop a leaf
of the ungated clock tree, the scan enable and a place in a scan chain, and writes the edit.
"""

import argparse
import gzip
import itertools
import json
import random
import re
import sys
from collections import defaultdict

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
NET_PREFIX = "eco_"
CLOCK_PORT = "clk"
VECTORS = 4096
MASK = (1 << VECTORS) - 1
BIASES = (0.5, 0.1, 0.9, 0.03, 0.97)


class EcoError(Exception):
    pass


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def python_function(text):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"pins['{match.group(0)}']", text)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def verilog_function(text, pins):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)], text)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


class Library:
    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.sequential = set()
        self.functions = {}
        self.texts = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        with open_text(path) as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    (self.outputs if match.group(1) == "output" else self.inputs)[cell].add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    self.texts[cell, pin] = match.group(1)
                    self.functions[cell, pin] = compile(python_function(match.group(1)), match.group(1), "eval")
                    continue
                if cell and re.match(r"\s*(ff|latch)\s*\(", line):
                    self.sequential.add(cell)

    def known(self, cell):
        return cell in self.outputs or cell in self.inputs

    def combinational(self, cell, pin):
        return cell not in self.sequential and (cell, pin) in self.functions


# netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def escaped(name):
    """The layout tool's spelling of an escaped identifier: brackets in it carry a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_name(instance_name):
    """A register's RTL name, without the suffix that synthesis appends for its kind."""
    return plain(instance_name).split("$")[0]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text + " "):
            if match.group(1) is not None:
                self.tokens.append(("id", escaped(match.group(1))))
            elif match.group(2) is not None:
                self.tokens.append(("id", match.group(2)))
            elif match.group(3) is not None:
                self.tokens.append(("const", match.group(3)))
            elif match.group(4) is not None:
                self.tokens.append(("num", match.group(4)))
            else:
                self.tokens.append(("sym", match.group(5)))
        self.position = 0
        self.parse()
        del self.tokens

    def fail(self, message):
        raise EcoError(f"{self.path}: token {self.position}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, value = self.next()
            if value != "module":
                self.fail(f"expected module, found '{value}'")
            modules += 1
            if modules > 1:
                self.fail("more than one module")
            self.name = self.next()[1]
            self.expect("(")
            while self.next()[1] != ")":
                pass
            self.expect(";")
            self.parse_body()
        if modules == 0:
            self.fail("no module")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return high, low

    def parse_body(self):
        while True:
            kind, value = self.next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                span = self.parse_range()
                while True:
                    name = self.next()[1]
                    self.widths[name] = span
                    if value != "wire":
                        self.ports[name] = value
                    separator = self.next()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail(f"unexpected '{separator}' in a declaration")
                continue
            if value == "assign":
                self.fail("assign statements are not read")
            if kind != "id":
                self.fail(f"unexpected '{value}'")
            self.parse_instance(value)

    def parse_instance(self, cell):
        name = self.next()[1]
        instance = Instance(name, cell)
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = instance
        self.expect("(")
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.parse_expression()
            self.expect(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")

    def parse_expression(self):
        if self.peek()[1] == "{":
            self.next()
            bits = []
            while True:
                bits += self.parse_expression()
                separator = self.next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"unexpected '{separator}' in a concatenation")
        kind, value = self.next()
        if kind == "const":
            width, digits = value.split("'")
            if digits[0] not in "bB":
                self.fail(f"constant {value} is not binary")
            return [f"1'b{digit}" for digit in digits[1:].replace("_", "").zfill(int(width))]
        if kind != "id":
            self.fail(f"unexpected '{value}' in a connection")
        span = self.parse_range_select()
        declared = self.widths.get(value)
        if span is None:
            if declared is None:
                return [value]
            high, low = declared
        else:
            high, low = span
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]

    def parse_range_select(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        high = int(self.next()[1])
        low = high
        if self.peek()[1] == ":":
            self.next()
            low = int(self.next()[1])
        self.expect("]")
        return high, low

    def connect(self, library):
        """Sorts every instance pin into driver or load, by the direction its library gives."""
        for port, direction in self.ports.items():
            span = self.widths[port]
            bits = [port] if span is None else [f"{port}[{bit}]" for bit in range(min(span), max(span) + 1)]
            for bit in bits:
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for instance in self.instances.values():
            if not library.known(instance.cell) and instance.pins:
                raise EcoError(f"{self.path}: no library cell {instance.cell} for {instance.name}")
            outputs = library.outputs[instance.cell]
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

    def registers(self, library):
        found = {}
        for instance in self.instances.values():
            if instance.cell in library.sequential and "D" in instance.pins:
                name = register_name(instance.name)
                if name in found:
                    raise EcoError(f"{self.path}: two registers named {name}")
                found[name] = instance
        return found


# signatures: every net's value over random register states and inputs, both netlists under the same values

def source_key(netlist, library, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("undriven", net)
    instance_name, pin = driver
    if instance_name == "port":
        return ("port", net)
    instance = netlist.instances[instance_name]
    if instance.cell in library.sequential:
        return ("register", register_name(instance.name), pin)
    if not library.combinational(instance.cell, pin):
        return ("macro", plain(instance_name), pin)
    return None


class Signatures:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.biases = [BIASES[self.random.randrange(len(BIASES))] for _ in range(VECTORS)]
        self.values = {}

    def source(self, key):
        if key[0] == "register":
            state = self.source(("state", key[1]))
            return (~state & MASK) if key[2] == "QN" else state
        if key not in self.values:
            bits = 0
            for index, bias in enumerate(self.biases):
                if self.random.random() < bias:
                    bits |= 1 << index
            self.values[key] = bits
        return self.values[key]

    def of(self, netlist, library, nets, fixed=None, source=None, mask=MASK):
        """Signatures of the given nets and their fan-in, with fixed values for some nets."""
        source = source or self.source
        values = dict(fixed or {})
        values["1'b0"] = 0
        values["1'b1"] = mask
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, ready = stack.pop()
                if net in values:
                    continue
                key = source_key(netlist, library, net)
                if key is not None:
                    values[net] = source(key)
                    continue
                instance_name, output = netlist.drivers[net]
                instance = netlist.instances[instance_name]
                inputs = {pin: pin_net for pin, pin_net in instance.pins.items()
                          if pin not in library.outputs[instance.cell]}
                if ready:
                    pins = {pin: values[pin_net] for pin, pin_net in inputs.items()}
                    values[net] = eval(library.functions[instance.cell, output], {}, {"pins": pins}) & mask
                    continue
                stack.append((net, True))
                stack += [(pin_net, False) for pin_net in inputs.values() if pin_net not in values]
        return values


# Exact comparison of nets that read few registers: every assignment of their support at once, one bit each.
SMALL_SUPPORT = 20
SAMPLES_EACH_WAY = 16


def state_of(key):
    """The register state or input that a source stands for, and whether it is inverted."""
    if key[0] == "register":
        return ("state", key[1]), key[2] == "QN"
    return key, False


class Supports:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.memo = {}

    def of(self, root):
        """The frozen set of states that a net reads, or None past SMALL_SUPPORT."""
        stack = [(root, False)]
        memo = self.memo
        while stack:
            net, ready = stack.pop()
            if net in memo:
                continue
            if net.startswith("1'b"):
                memo[net] = frozenset()
                continue
            key = source_key(self.netlist, self.library, net)
            if key is not None:
                memo[net] = frozenset([state_of(key)[0]])
                continue
            instance = self.netlist.instances[self.netlist.drivers[net][0]]
            inputs = [pin_net for pin, pin_net in instance.pins.items() if pin not in self.library.outputs[instance.cell]]
            if ready:
                found = frozenset()
                for pin_net in inputs:
                    if memo[pin_net] is None:
                        found = None
                        break
                    found = found | memo[pin_net]
                    if len(found) > SMALL_SUPPORT:
                        found = None
                        break
                memo[net] = found
                continue
            stack.append((net, True))
            stack += [(pin_net, False) for pin_net in inputs if pin_net not in memo]
        return memo[root]


def table(netlist, library, net, support):
    """The net's value for every assignment of its support, as one integer of 2**len(support) bits."""
    order = sorted(support)
    width = 1 << len(order)
    mask = (1 << width) - 1
    patterns = {}
    for index, state in enumerate(order):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        patterns[state] = block * (mask // ((1 << period) - 1))

    def source(key):
        state, inverted = state_of(key)
        value = patterns.get(state, 0)
        return (~value & mask) if inverted else value

    return Signatures.of(None, netlist, library, [net], source=source, mask=mask)[net]


# cut

class Cut:
    def __init__(self, release, resynthesized, library, seed):
        self.release = release
        self.resynthesized = resynthesized
        self.library = library
        self.signatures = Signatures(seed)

    def run(self):
        library = self.library
        release_registers = self.release.registers(library)
        new_registers = self.resynthesized.registers(library)
        added = sorted(set(new_registers) - set(release_registers))
        missing = sorted(name for name in set(release_registers) - set(new_registers)
                         if not self.spare(release_registers[name]))
        if not added:
            raise EcoError("the resynthesized netlist adds no register")
        if missing:
            raise EcoError(f"registers of the release missing from the resynthesized netlist: {' '.join(missing)}")
        # each new register's clock, as the registers that share it in the resynthesized netlist
        self.clock_peers = {}
        for name in added:
            clock = new_registers[name].pins.get("CLK")
            peers = sorted(other for other, instance in new_registers.items()
                           if instance.pins.get("CLK") == clock and other not in added and other in release_registers)
            if not peers:
                raise EcoError(f"new register {name} shares its clock {clock} with no register of the release")
            self.clock_peers[name] = peers

        # registers whose next state reads a new register
        readers = {}
        for name, instance in new_registers.items():
            if name in added:
                continue
            found = self.registers_in_cone(instance.pins["D"])
            if found & set(added):
                readers[name] = instance
        self.added = {name: new_registers[name] for name in added}
        self.changed = readers

        # Every net of the release is a candidate end of the cut. A constant signature matches nothing, because rare
        # functions such as a wide compare would otherwise pass for a constant.
        release_nets = [net for net in self.release.drivers if not net.startswith("1'b")]
        self.release_values = self.signatures.of(self.release, library, release_nets)
        self.by_value = defaultdict(list)
        for net in release_nets:
            value = self.release_values[net]
            if value not in (0, MASK):
                self.by_value[value].append(net)
        self.release_supports = Supports(self.release, library)
        self.new_supports = Supports(self.resynthesized, library)
        self.by_support = defaultdict(list)
        for net in release_nets:
            support = self.release_supports.of(net)
            if support:
                self.by_support[support].append(net)

        targets = [(name, instance) for name, instance in sorted(self.added.items())]
        targets += [(name, instance) for name, instance in sorted(self.changed.items())]
        roots = [instance.pins["D"] for name, instance in targets]
        self.new_values = self.signatures.of(self.resynthesized, library, roots)
        self.leaves = {}
        self.gates = {}
        for name, instance in targets:
            self.collect(instance.pins["D"], name)
        self.targets = targets
        self.rectified = {}
        for name, instance in sorted(self.changed.items()):
            found = self.rectify(name, instance, release_registers[name])
            if found is not None:
                self.rectified[name] = found

        # a changed register's old next state must still be what the release computes when the new registers hold
        # their reset value
        for name, instance in sorted(self.changed.items()):
            release_d = release_registers[name].pins["D"]
            fixed = {}
            for added_name, added_instance in self.added.items():
                for pin in ("QN", "Q"):
                    net = added_instance.pins.get(pin)
                    if net:
                        fixed[net] = MASK if pin == "QN" else 0
            old = self.signatures.of(self.resynthesized, library, [instance.pins["D"]], fixed)[instance.pins["D"]]
            if old != self.release_values[release_d]:
                raise EcoError(f"register {name}: the resynthesized next state with the new registers at 0 differs "
                               f"from the release's")

    def spare(self, instance):
        return plain(instance.name).startswith(self.spare_prefix)

    def registers_in_cone(self, net):
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.resynthesized.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            instance = self.resynthesized.instances[driver[0]]
            if instance.cell in self.library.sequential:
                found.add(register_name(instance.name))
                continue
            if not self.library.combinational(instance.cell, driver[1]):
                continue
            outputs = self.library.outputs[instance.cell]
            pending += [pin_net for pin, pin_net in instance.pins.items() if pin not in outputs]
        return found

    def collect(self, net, target):
        """Walks back from a target's D net and stops at nets that the release computes, or at new registers."""
        if net in self.leaves or net in self.gates:
            return
        driver = self.resynthesized.drivers.get(net)
        if driver is None:
            raise EcoError(f"net {net} of the resynthesized netlist has no driver")
        instance_name, pin = driver
        if instance_name != "port":
            instance = self.resynthesized.instances[instance_name]
            if instance.cell in self.library.sequential and register_name(instance.name) in self.added:
                self.leaves[net] = ("new", register_name(instance.name), pin)
                return
        match = None if self.registers_in_cone(net) & set(self.added) else self.match(net)
        if match is not None:
            self.leaves[net] = match
            return
        if instance_name == "port" or not self.library.combinational(self.resynthesized.instances[instance_name].cell, pin):
            raise EcoError(f"net {net} in the cone of {target} reaches {instance_name}/{pin}, which the release "
                           f"does not compute")
        instance = self.resynthesized.instances[instance_name]
        self.gates[net] = instance
        for input_pin, input_net in sorted(instance.pins.items()):
            if input_pin not in self.library.outputs[instance.cell]:
                self.collect(input_net, target)

    def cone_leaves(self, net, found=None, seen=None):
        found = set() if found is None else found
        seen = set() if seen is None else seen
        if net in seen:
            return found
        seen.add(net)
        if net in self.leaves:
            found.add(net)
        elif net in self.gates:
            instance = self.gates[net]
            for pin, pin_net in instance.pins.items():
                if pin not in self.library.outputs[instance.cell]:
                    self.cone_leaves(pin_net, found, seen)
        return found

    def cone_gates(self, net, found=None):
        found = set() if found is None else found
        if net in self.gates and net not in found:
            found.add(net)
            instance = self.gates[net]
            for pin, pin_net in instance.pins.items():
                if pin not in self.library.outputs[instance.cell]:
                    self.cone_gates(pin_net, found)
        return found

    def evaluate(self, net, values, mask):
        """A net of the cut over given values of its ends."""
        if net in values:
            return values[net]
        instance = self.gates[net]
        output = [pin for pin, pin_net in instance.pins.items() if pin_net == net][0]
        pins = {pin: self.evaluate(pin_net, values, mask) for pin, pin_net in instance.pins.items()
                if pin not in self.library.outputs[instance.cell]}
        values[net] = eval(self.library.functions[instance.cell, output], {}, {"pins": pins}) & mask
        return values[net]

    def rectify(self, name, instance, release_instance):
        """A register that reads a new one, as its release next state ORed with the new register and a few ends.

        Over every assignment of the cut's ends, the next state with the new register at 1 must be the next state
        with it at 0, or that with a product of at most three ends or their inverses. The release's own D net
        stands for the next state at 0, which the proof of the edit then checks.
        """
        ends = sorted(self.cone_leaves(instance.pins["D"]))
        news = [end for end in ends if self.leaves[end][0] == "new"]
        olds = [end for end in ends if self.leaves[end][0] == "release"]
        if len(news) != 1 or len(olds) > SMALL_SUPPORT or self.leaves[news[0]][2] != "QN":
            return None
        width = 1 << len(olds)
        mask = (1 << width) - 1
        patterns = {}
        for index, end in enumerate(olds):
            period = 1 << (index + 1)
            block = ((1 << (1 << index)) - 1) << (1 << index)
            patterns[end] = block * (mask // ((1 << period) - 1))
        # the new register's QN at 1 is its state at 0
        low = self.evaluate(instance.pins["D"], dict(patterns, **{news[0]: mask}), mask)
        high = self.evaluate(instance.pins["D"], dict(patterns, **{news[0]: 0}), mask)
        if low & ~high & mask:
            return None
        needed = high & ~low & mask
        literals = [(end, False, patterns[end]) for end in olds] + [(end, True, ~patterns[end] & mask) for end in olds]
        for size in (1, 2, 3):
            for chosen in itertools.combinations(literals, size):
                if len({end for end, inverted, value in chosen}) < size:
                    continue
                product = mask
                for end, inverted, value in chosen:
                    product &= value
                if product & needed == needed and product & ~high & mask == 0:
                    return {"new": news[0], "old": release_instance.pins["D"],
                            "literals": [(end, inverted) for end, inverted, value in chosen]}
        return None

    def match(self, net):
        """The release's nets equal to a net of the resynthesized netlist, or to its inverse.

        A net that reads few registers is compared over every assignment of them. Any other is compared over the
        random samples, and only where it takes each value in enough of them, since rare functions such as two wide
        compares would pass for each other. A net that reads a new register is never in the release.
        """
        support = self.new_supports.of(net)
        if support is not None:
            if not support:
                raise EcoError(f"net {net} of the resynthesized netlist is constant")
            value = table(self.resynthesized, self.library, net, support)
            width = 1 << len(support)
            inverse = ~value & ((1 << width) - 1)
            equal = []
            inverted = []
            for candidate in self.by_support.get(support, []):
                other = table(self.release, self.library, candidate, support)
                if other == value:
                    equal.append(candidate)
                elif other == inverse:
                    inverted.append(candidate)
            if equal:
                return ("release", tuple(sorted(equal)), False)
            if inverted:
                return ("release", tuple(sorted(inverted)), True)
            return None
        value = self.new_values[net]
        ones = bin(value).count("1")
        if min(ones, VECTORS - ones) < SAMPLES_EACH_WAY:
            return None
        if value in self.by_value:
            return ("release", tuple(sorted(self.by_value[value])), False)
        inverse = ~value & MASK
        if inverse in self.by_value:
            return ("release", tuple(sorted(self.by_value[inverse])), True)
        return None

    def module(self):
        """The cut as a module: each end is an input, each target's next state an output."""
        names = {}

        def name(net):
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        # the ends and gates that the targets still read, once the rectified ones read their own few
        used_leaves = set()
        used_gates = set()
        extra = []
        for target, instance in self.targets:
            if target in self.rectified:
                found = self.rectified[target]
                used_leaves |= {found["new"]} | {end for end, inverted in found["literals"]}
                extra.append(found["old"])
            else:
                used_leaves |= self.cone_leaves(instance.pins["D"])
                used_gates |= self.cone_gates(instance.pins["D"])
        leaves = {net: leaf for net, leaf in self.leaves.items() if net in used_leaves}
        for net in extra:
            leaves[net] = ("release", (net,), False)
        gates = {net: instance for net, instance in self.gates.items() if net in used_gates}
        inputs = []
        for index, (net, leaf) in enumerate(sorted(leaves.items(), key=lambda item: str(item[1]))):
            inputs.append((f"i{index}", net, leaf))
        outputs = [(f"d{index}", target, instance) for index, (target, instance) in enumerate(self.targets)]
        ports = [f"  input {port}" for port, net, leaf in inputs] + [f"  output {port}" for port, target, instance in outputs]
        lines = ["module eco_patch (", ",\n".join(ports), ");"]
        for net in sorted(list(leaves) + list(gates), key=name):
            lines.append(f"  wire {name(net)};")
        for port, net, leaf in inputs:
            inverted = leaf[0] == "release" and leaf[2]
            lines.append(f"  assign {name(net)} = {'~' if inverted else ''}{port};")
        for net, instance in sorted(gates.items(), key=lambda item: name(item[0])):
            output = [pin for pin, pin_net in instance.pins.items() if pin_net == net][0]
            pins = {pin: name(pin_net) for pin, pin_net in instance.pins.items()}
            lines.append(f"  assign {name(net)} = {verilog_function(self.library.texts[instance.cell, output], pins)};")
        for port, target, instance in outputs:
            if target in self.rectified:
                found = self.rectified[target]
                terms = [f"~{name(found['new'])}"] + [f"{'~' if inverted else ''}{name(end)}"
                                                      for end, inverted in found["literals"]]
                lines.append(f"  assign {port} = {name(found['old'])} | ({' & '.join(terms)});")
            else:
                lines.append(f"  assign {port} = {name(instance.pins['D'])};")
        lines.append("endmodule")
        description = {
            "inputs": [{"port": port, "kind": leaf[0], "nets": list(leaf[1]) if leaf[0] == "release" else None,
                        "inverted": leaf[2] if leaf[0] == "release" else False,
                        "register": leaf[1] if leaf[0] == "new" else None,
                        "pin": leaf[2] if leaf[0] == "new" else None} for port, net, leaf in inputs],
            "outputs": [{"port": port, "register": target, "new": target in self.added, "cell": instance.cell,
                         "rectified": target in self.rectified} for port, target, instance in outputs],
        }
        return "\n".join(lines) + "\n", description


def write_cut(arguments, library):
    release = Netlist(arguments.release)
    release.connect(library)
    resynthesized = Netlist(arguments.resynthesized)
    resynthesized.connect(library)
    cut = Cut(release, resynthesized, library, arguments.seed)
    cut.spare_prefix = arguments.spares.rstrip("*")
    cut.run()
    text, description = cut.module()
    header = f"// generated by scripts/eco_spares.py cut (make {arguments.target}) from {arguments.release} and " \
             f"{arguments.resynthesized}\n"
    with open(arguments.module, "w") as output:
        output.write(header + text)
    # the release's spelling of each new register's name, for the proof's pairing
    for entry in description["outputs"]:
        if entry["new"]:
            instance = resynthesized.registers(library)[entry["register"]]
            entry["instance"] = instance.name
            entry["clock_peers"] = cut.clock_peers[entry["register"]]
    with open(arguments.description, "w") as output:
        json.dump(description, output, indent=1)
    print(f"cut: {len(cut.added)} new registers ({' '.join(sorted(cut.added))}), {len(cut.changed)} registers "
          f"reading them ({' '.join(sorted(cut.changed))}), {len(cut.gates)} gates between {len(cut.leaves)} ends")
    return 0


# liberty of the spare kinds

def write_liberty(arguments):
    kinds = set(arguments.kinds)
    found = set()
    out = []
    for path in arguments.liberty:
        with open_text(path) as text:
            lines = text.readlines()
        header_end = next(index for index, line in enumerate(lines) if re.match(r'\s*cell\s*\(', line))
        if not out:
            out += lines[:header_end]
        index = header_end
        while index < len(lines):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', lines[index])
            if not match:
                index += 1
                continue
            depth = 0
            start = index
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0 and index > start:
                    break
            if match.group(1) in kinds and match.group(1) not in found:
                found.add(match.group(1))
                out += lines[start:index]
    if found != kinds:
        raise EcoError(f"no cell {' '.join(sorted(kinds - found))} in the libraries given")
    out.append("}\n")
    with open(arguments.output, "w") as output:
        output.writelines(out)
    print(f"liberty: {len(found)} cells")
    return 0


# bind

def read_def(path):
    """Each component's place, lower left, in microns."""
    places = {}
    units = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error}")
    with handle:
        pending = ""
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
            pending = ""
    if not places:
        raise EcoError(f"{path}: no placed component")
    return places


def read_chains(path):
    chains = defaultdict(list)
    try:
        handle = open(path)
    except OSError as error:
        raise EcoError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "clock"]:
            raise EcoError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise EcoError(f"{path}: line {number}: {len(fields)} fields")
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))
    return {chain: sorted(members) for chain, members in chains.items()}


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Binding:
    def __init__(self, release, library, places, chains, prefix):
        self.release = release
        self.library = library
        self.places = places
        self.chains = chains
        self.prefix = prefix
        self.commands = []
        self.new_nets = []
        self.used = {}
        self.notes = []

    def free_spares(self):
        """Spare cells whose every input is on a tie net of their cluster and whose output drives nothing."""
        free = defaultdict(list)
        for name, instance in self.release.instances.items():
            if not name.startswith(self.prefix) or "_tie_" in name:
                continue
            cluster = name[:len(self.prefix) + 2]
            ties = {f"{cluster}_low", f"{cluster}_high"}
            outputs = self.library.outputs[instance.cell]
            inputs_free = all(net in ties for pin, net in instance.pins.items() if pin not in outputs)
            outputs_free = all(not self.release.loads.get(net) for pin, net in instance.pins.items() if pin in outputs)
            if inputs_free and outputs_free:
                free[cluster, instance.cell].append(name)
        return free

    def net(self, name):
        if name in self.release.drivers or name in self.release.loads:
            raise EcoError(f"net name {name} is taken in the release")
        self.new_nets.append(name)
        self.commands.append(f"make_net {{{name}}}")
        return name

    def move(self, instance_name, pin, net):
        old = self.release.instances[instance_name].pins.get(pin)
        if old is not None:
            self.commands.append(f"disconnect_pin {{{old}}} {{{instance_name}/{pin}}}")
        self.commands.append(f"connect_pin {{{net}}} {{{instance_name}/{pin}}}")

    def place_of_net(self, net):
        driver = self.release.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.places.get(driver[0])

    def run(self, mapped, description):
        library = self.library
        release_registers = self.release.registers(library)
        cells = [instance for instance in mapped.instances.values()]
        for instance in cells:
            if instance.cell in library.sequential:
                raise EcoError(f"the mapped module holds a register {instance.name}")

        # where the change lands: the centre of the registers it changes and of the nets it reads
        points = []
        for entry in description["outputs"]:
            if not entry["new"]:
                points.append(self.places[release_registers[entry["register"]].name])
        for entry in description["inputs"]:
            if entry["kind"] == "release":
                place = self.place_of_net(entry["nets"][0])
                if place:
                    points.append(place)
        if not points:
            raise EcoError("no placed cell to anchor the change")
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        self.notes.append(f"centre of the change ({centre[0]:.1f}, {centre[1]:.1f}) um from {len(points)} cells")

        port_nets = {}
        for entry in description["inputs"]:
            if entry["kind"] == "release":
                port_nets[entry["port"]] = ("release", entry["nets"], entry["inverted"])
            else:
                port_nets[entry["port"]] = ("new", entry["register"], entry["pin"])
        for port, (kind, register, pin) in [(port, value) for port, value in port_nets.items() if value[0] == "new"]:
            if pin != "QN":
                raise EcoError(f"the cut reads new register {register} at {pin}, and the spare flop has QN alone")
            if register not in [entry["register"] for entry in description["outputs"] if entry["new"]]:
                raise EcoError(f"the cut reads new register {register}, which it does not make")
        for port, value in port_nets.items():
            if value[0] == "release" and value[2]:
                raise EcoError(f"input {port} is inverted, which the module takes on itself")

        # Where each cell would stand: every mapped cell and new flop at the mean of the pins that share its nets,
        # the release's drivers and changed registers held where they are, in rounds. Of equal release nets, each
        # input takes the one whose driver stands nearest the cells that read it.
        nodes = {instance.name: centre for instance in cells}
        nodes.update({("flop", register): centre for register in
                      [entry["register"] for entry in description["outputs"] if entry["new"]]})
        outputs_of = {entry["port"]: entry for entry in description["outputs"]}
        nets = defaultdict(list)
        for instance in cells:
            for pin, net in instance.pins.items():
                nets[net].append(instance.name)
        for port, value in port_nets.items():
            if value[0] == "new":
                nets[port].append(("flop", value[1]))
        for port, entry in outputs_of.items():
            nets[port].append(("flop", entry["register"]) if entry["new"]
                              else ("fixed", self.places[release_registers[entry["register"]].name]))
        chosen = {port: value[1][0] for port, value in port_nets.items() if value[0] == "release"}

        def position(member):
            if isinstance(member, tuple) and member[0] == "fixed":
                return member[1]
            return nodes[member]

        for round_ in range(4):
            for port, value in port_nets.items():
                if value[0] == "release":
                    readers = [position(member) for member in nets[port]]
                    middle = (sum(point[0] for point in readers) / len(readers),
                              sum(point[1] for point in readers) / len(readers))
                    chosen[port] = min(value[1], key=lambda net: (
                        distance(self.place_of_net(net) or (1e9, 1e9), middle), net))
            fixed_members = {port: ("fixed", self.place_of_net(net) or centre) for port, net in chosen.items()}
            for _ in range(50):
                for node in nodes:
                    points = []
                    for net, members in nets.items():
                        if node not in members:
                            continue
                        others = [position(member) for member in members if member != node]
                        if net in fixed_members:
                            others.append(fixed_members[net][1])
                        points += others
                    if points:
                        nodes[node] = (sum(point[0] for point in points) / len(points),
                                       sum(point[1] for point in points) / len(points))

        # Each cell and new flop goes into a cluster, chosen together for the least half-perimeter wire over every
        # net within each cluster's free spares: a start at the cluster nearest where each would stand, then single
        # moves and swaps while any shortens the wire.
        free = self.free_spares()
        clusters = sorted({cluster for cluster, kind in free})
        spots = {}
        for cluster in clusters:
            members = [self.places[name] for (other, kind), names in free.items() if other == cluster for name in names]
            spots[cluster] = (sum(point[0] for point in members) / len(members),
                              sum(point[1] for point in members) / len(members))
        kinds = {instance.name: instance.cell for instance in cells}
        kinds.update({node: SCAN_FLOP for node in nodes if isinstance(node, tuple)})
        near = sorted(clusters, key=lambda cluster: distance(spots[cluster], centre))[:6]
        room = {(cluster, kind): len(names) for (cluster, kind), names in free.items() if cluster in near}
        drivers = {}
        for instance in cells:
            for pin, net in instance.pins.items():
                if pin in library.outputs[instance.cell]:
                    drivers[net] = instance
        feeding_release = set()
        for port, entry in outputs_of.items():
            if entry["new"]:
                continue
            pending = [port]
            while pending:
                instance = drivers.get(pending.pop())
                if instance is None or instance.name in feeding_release:
                    continue
                feeding_release.add(instance.name)
                pending += [pin_net for pin, pin_net in instance.pins.items()
                            if pin not in library.outputs[instance.cell]]
        assignment = {}

        def start(node, cluster):
            assignment[node] = cluster
            room[cluster, kinds[node]] -= 1

        # the cells that feed a release register first, together in the nearest cluster that holds them all
        group = sorted(feeding_release)
        if group:
            need = defaultdict(int)
            for node in group:
                need[kinds[node]] += 1
            middle = (sum(nodes[node][0] for node in group) / len(group), sum(nodes[node][1] for node in group) / len(group))
            holding = [cluster for cluster in near if all(room.get((cluster, kind), 0) >= number
                                                          for kind, number in need.items())]
            if holding:
                cluster = min(holding, key=lambda cluster: (distance(spots[cluster], middle), cluster))
                for node in group:
                    start(node, cluster)
        for node in sorted(nodes, key=str):
            if node in assignment:
                continue
            options = [cluster for cluster in near if room.get((cluster, kinds[node]), 0) > 0]
            if not options:
                raise EcoError(f"no free spare {kinds[node]} in the six nearest clusters")
            start(node, min(options, key=lambda cluster: (distance(spots[cluster], nodes[node]), cluster)))

        # A net between two spare cells counts four times, because an x1 gate that drives a wire from one cluster
        # to another is slow, and the nets that leave a cluster are driven by release cells or end at a flop. The
        # cells that feed a release register alone count twenty times, because that register's other inputs already
        # arrive late in its cycle, and they stay in one cluster where it can hold them.
        weights = {}
        for net, members in nets.items():
            movable = [member for member in members if not (isinstance(member, tuple) and member[0] == "fixed")]
            if len(movable) > 1 and all(member in feeding_release for member in movable):
                weights[net] = 20
            else:
                weights[net] = 4 if len(movable) > 1 else 1

        def wire():
            total = 0.0
            for net, members in nets.items():
                points = [member[1] if isinstance(member, tuple) and member[0] == "fixed" else spots[assignment[member]]
                          for member in members]
                if net in chosen:
                    points.append(self.place_of_net(chosen[net]) or centre)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                total += weights[net] * (max(xs) - min(xs) + max(ys) - min(ys))
            return total

        length = wire()
        improved = True
        while improved:
            improved = False
            for node in sorted(nodes, key=str):
                for cluster in near:
                    old = assignment[node]
                    if cluster == old or room.get((cluster, kinds[node]), 0) == 0:
                        continue
                    assignment[node] = cluster
                    trial = wire()
                    if trial < length - 1e-6:
                        room[cluster, kinds[node]] -= 1
                        room[old, kinds[node]] += 1
                        length = trial
                        improved = True
                    else:
                        assignment[node] = old
            # swaps of two cells of one kind in two clusters, which a full cluster needs
            ordered = sorted(nodes, key=str)
            for first, second in itertools.combinations(ordered, 2):
                if kinds[first] != kinds[second] or assignment[first] == assignment[second]:
                    continue
                assignment[first], assignment[second] = assignment[second], assignment[first]
                trial = wire()
                if trial < length - 1e-6:
                    length = trial
                    improved = True
                else:
                    assignment[first], assignment[second] = assignment[second], assignment[first]
        self.notes.append(f"{length:.1f} um of weighted half-perimeter wire over the change's nets")

        taken = set()

        def take(cell, cluster):
            for name in sorted(free.get((cluster, cell), [])):
                if name not in taken:
                    taken.add(name)
                    return name
            raise EcoError(f"no free spare {cell} is left in {cluster}")

        flops = {}
        bound = {}
        for node in sorted(nodes, key=str):
            if isinstance(node, tuple):
                flop = take(SCAN_FLOP, assignment[node])
                flops[node[1]] = flop
                self.used[flop] = node[1]
            else:
                bound[node] = take(kinds[node], assignment[node])
                self.used[bound[node]] = f"{kinds[node]} {node} of the mapped module"
        module_nets = dict(chosen)

        new_net_names = {}

        def resolve(net):
            if net in module_nets:
                return module_nets[net]
            if net in port_nets and port_nets[net][0] == "new":
                flop = flops[port_nets[net][1]]
                if net not in new_net_names:
                    new_net_names[net] = self.net(f"{NET_PREFIX}{port_nets[net][1].split('.')[-1]}_qn")
                return new_net_names[net]
            if net.startswith("1'b"):
                raise EcoError(f"the mapped module ties a pin to {net}")
            if net not in new_net_names:
                new_net_names[net] = self.net(f"{NET_PREFIX}{len(self.new_nets):02d}")
            return new_net_names[net]

        # a mapped output that is a module port feeds the target's D
        outputs = {entry["port"]: entry for entry in description["outputs"]}
        driven = {}
        for instance in cells:
            for pin, net in instance.pins.items():
                if pin in library.outputs[instance.cell]:
                    driven[net] = (instance, pin)
        for port in outputs:
            if port not in driven and port not in mapped.drivers:
                raise EcoError(f"output {port} of the mapped module has no driver")

        self.commands.append("")
        self.commands.append("# spare gates")
        for instance in sorted(cells, key=lambda instance: bound[instance.name]):
            spare = bound[instance.name]
            for pin, net in sorted(instance.pins.items()):
                self.move(spare, pin, resolve(net))

        # a module output fed straight from an input or from another port needs no gate; none is expected
        for port, entry in outputs.items():
            if port not in driven:
                raise EcoError(f"output {port} of the mapped module is not driven by a cell")

        self.commands.append("")
        self.commands.append("# next state of the registers")
        for port, entry in sorted(outputs.items()):
            net = resolve(port)
            if entry["new"]:
                self.move(flops[entry["register"]], "D", net)
            else:
                self.move(release_registers[entry["register"]].name, "D", net)

        peers = {entry["register"]: entry["clock_peers"] for entry in description["outputs"] if entry["new"]}
        for register, flop in sorted(flops.items()):
            self.hook_flop(register, flop, peers[register],
                           resolve_qn=[net for port, net in new_net_names.items()
                                       if port in port_nets and port_nets[port][1] == register])
        self.bound = bound
        self.flops = flops

    def hook_flop(self, register, flop, peers, resolve_qn):
        """Clock, scan enable and chain of a used spare flop."""
        release = self.release
        place = self.places[flop]
        if resolve_qn:
            output = resolve_qn[0]
        else:
            output = self.net(f"{NET_PREFIX}{register.split('.')[-1]}_qn")
        self.move(flop, "QN", output)

        # The leaves that the release gives the registers sharing the new one's clock in the resynthesized netlist
        registers = release.registers(self.library)
        leaf_nets = set()
        for peer in peers:
            net = registers[peer].pins.get("CLK") if peer in registers else None
            driver = release.drivers.get(net) if net else None
            if driver and driver[0] != "port" and driver[0] in self.places:
                leaf_nets.add(net)
        if not leaf_nets:
            raise EcoError(f"no clock leaf of the release reaches the registers beside {register}")

        # A place in a chain of the clock with the fewest flops, between two neighbours on one of those leaves, so
        # that the scan hops into and out of the flop see no skew, and of those the pair that lengthens it least.
        if not hasattr(self, "lengths"):
            self.lengths = {chain: len(members) for chain, members in self.chains.items()
                            if all(member[2] == CLOCK_PORT for member in members)}
            self.chain_places = []
        lengths = self.lengths
        shortest = min(lengths.values())
        best = None
        for chain, members in self.chains.items():
            if lengths.get(chain) != shortest:
                continue
            for (position, first, clock), (position_next, second, clock_next) in zip(members, members[1:]):
                if first not in self.places or second not in self.places:
                    continue
                second_clock = release.instances[second].pins.get("CLK")
                first_clock = release.instances[first].pins.get("CLK")
                if second_clock not in leaf_nets:
                    continue
                cost = distance(self.places[first], place) + distance(place, self.places[second]) \
                    - distance(self.places[first], self.places[second]) + (0 if first_clock == second_clock else 100)
                if best is None or cost < best[0]:
                    best = (cost, chain, position, first, second)
        if best is None:
            raise EcoError(f"no chain of {CLOCK_PORT} has two neighbours on the clock of {register}")
        leaf_net = release.instances[best[4]].pins["CLK"]
        leaf_driver = release.drivers[leaf_net][0]
        leaf = (distance(self.places[leaf_driver], place), leaf_net, leaf_driver)
        sinks = len(release.loads[leaf[1]])
        self.notes.append(f"clock {flop}/CLK on {leaf[1]} ({sinks} sinks before), driver {leaf[2]} {leaf[0]:.1f} um away")
        self.commands.append("")
        self.commands.append(f"# {flop} holds {register}: clock, scan enable and chain")
        self.move(flop, "CLK", leaf[1])

        cost, chain, position, first, second = best
        second_instance = release.instances[second]
        link = second_instance.pins.get("SI")
        if link is None:
            raise EcoError(f"{second} has no scan input")
        if not self.reaches(link, first):
            raise EcoError(f"the scan input of {second} does not come from {first}")
        enable = second_instance.pins.get("SE")
        self.notes.append(f"chain {chain} ({shortest} flops) between positions {position} ({first}) and "
                          f"{position + 1} ({second}), {cost:.1f} um longer; scan enable {enable}")
        self.chain_places.append((chain, position, first, second))
        lengths[chain] += 1
        self.move(flop, "SE", enable)
        self.move(flop, "SI", link)
        self.move(second, "SI", output)

    def reaches(self, net, flop):
        """Whether net comes from the flop's output through buffers alone."""
        for _ in range(8):
            driver = self.release.drivers.get(net)
            if driver is None or driver[0] == "port":
                return False
            if driver[0] == flop:
                return True
            instance = self.release.instances[driver[0]]
            inputs = [pin_net for pin, pin_net in instance.pins.items()
                      if pin not in self.library.outputs[instance.cell]]
            if not instance.cell.startswith("BUF") or len(inputs) != 1:
                return False
            net = inputs[0]
        return False


def write_bind(arguments, library):
    release = Netlist(arguments.release)
    release.connect(library)
    mapped = Netlist(arguments.mapped)
    mapped.connect(library)
    try:
        description = json.load(open(arguments.description))
    except (OSError, ValueError) as error:
        raise EcoError(f"cannot read {arguments.description}: {error}")
    places = read_def(arguments.def_file)
    chains = read_chains(arguments.chains)
    binding = Binding(release, library, places, chains, arguments.spares.rstrip("*"))
    binding.run(mapped, description)

    header = [f"# generated by scripts/eco_spares.py bind (make {arguments.target}) from {arguments.release}, "
              f"{arguments.def_file}, {arguments.chains} and {arguments.mapped}", ""]
    instances = {entry["register"]: entry["instance"] for entry in description["outputs"] if entry["new"]}
    header += [f"# pair {flop} {instances[register]}" for register, flop in sorted(binding.flops.items())] + [""]
    with open(arguments.output, "w") as output:
        output.write("\n".join(header + ["# nets of the change"] + binding.commands) + "\n")
    with open(arguments.summary, "w") as summary:
        for register, flop in sorted(binding.flops.items()):
            summary.write(f"pair\t{flop}\t{instances[register]}\n")
        for spare, use in sorted(binding.used.items()):
            summary.write(f"used\t{spare}\t{use}\n")
        for note in binding.notes:
            summary.write(f"note\t{note}\n")
        for chain, position, first, second in getattr(binding, "chain_places", []):
            summary.write(f"chain\t{chain}\t{position}\t{first}\t{second}\n")
    kinds = defaultdict(int)
    for spare in binding.used:
        kinds[release.instances[spare].cell] += 1
    print(f"bind: {len(binding.used)} spares used ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(binding.new_nets)} new nets")
    for note in binding.notes:
        print(f"bind: {note}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("--release", required=True)
    cut.add_argument("--resynthesized", required=True)
    cut.add_argument("--liberty", nargs="+", required=True)
    cut.add_argument("--spares", required=True)
    cut.add_argument("--seed", type=int, default=1)
    cut.add_argument("--target", required=True)
    cut.add_argument("--module", required=True)
    cut.add_argument("--description", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", nargs="+", required=True)
    liberty.add_argument("--kinds", nargs="+", required=True)
    liberty.add_argument("--output", required=True)
    bind = commands.add_parser("bind")
    bind.add_argument("--release", required=True)
    bind.add_argument("--def", dest="def_file", required=True)
    bind.add_argument("--chains", required=True)
    bind.add_argument("--mapped", required=True)
    bind.add_argument("--description", required=True)
    bind.add_argument("--liberty", nargs="+", required=True)
    bind.add_argument("--spares", required=True)
    bind.add_argument("--target", required=True)
    bind.add_argument("--output", required=True)
    bind.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "liberty":
            return write_liberty(arguments)
        library = Library(arguments.liberty)
        if arguments.command == "cut":
            return write_cut(arguments, library)
        return write_bind(arguments, library)
    except EcoError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
