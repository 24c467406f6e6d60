#!/usr/bin/env python3
"""Network edits that bring the routed release 1.0 top to the resynthesized release 1.1 netlist."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
CELL_PREFIX = "eco_"
NEW_BLOCK = "u_ring_watermark."
PLACEHOLDER_CLOCK = "eco_clock"
PLACEHOLDER_SCAN_ENABLE = "eco_scan_enable"
PLACEHOLDER_TEST_MODE = "eco_test_mode"
READ_DATA_BITS = 21
READ_DATA_FLOP = "u_registers.access_rdata[{bit}]"
READ_STAGE_FLOP = "u_registers.read_stage"
RESET_FLOP = "u_core_reset_sync.sync_out"


class NetlistError(Exception):
    pass


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def compile_function(text):
    """A liberty function as Python on 0 and 1, whose bitwise operators bind as liberty's do."""
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"pins['{match.group(0)}']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


class Library:
    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.sequential = set()
        self.clock_gates = set()
        self.functions = {}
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
                    self.functions[cell, pin] = compile_function(match.group(1))
                    continue
                if cell and re.match(r"\s*(ff|latch)\s*\(", line):
                    self.sequential.add(cell)
                if cell and "clock_gating_integrated_cell" in line:
                    self.clock_gates.add(cell)

    def known(self, cell):
        return cell in self.outputs or cell in self.inputs


# netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def escaped(name):
    """The layout tool's spelling of an escaped identifier: brackets in it carry a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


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
        text = open(path).read()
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
        raise NetlistError(f"{self.path}: token {self.position}: {message}")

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
            self.next()
            self.expect("(")
            while self.next()[1] != ")":
                pass
            self.expect(";")
            self.parse_body()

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
                raise NetlistError(f"{self.path}: no library cell {instance.cell} for {instance.name}")
            outputs = library.outputs[instance.cell]
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))


def evaluate(netlist, library, net, values, depth=8):
    """The value of a net for given values of its sources, or None where it reads anything else."""
    if net in values:
        return values[net]
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] == "port" or depth == 0:
        return None
    instance = netlist.instances[driver[0]]
    function = library.functions.get((instance.cell, driver[1]))
    if function is None or instance.cell in library.sequential:
        return None
    pins = {}
    for pin, pin_net in instance.pins.items():
        if pin in library.outputs[instance.cell]:
            continue
        value = evaluate(netlist, library, pin_net, values, depth - 1)
        if value is None:
            return None
        pins[pin] = value
    try:
        return eval(function, {}, {"pins": pins}) & 1
    except KeyError:
        return None


def find_function(netlist, library, start, sources, table, depth=4):
    """The nearest net after start whose value over the sources is the table, a map of source values to 0 or 1."""
    level = [start]
    seen = {start}
    for _ in range(depth):
        following = []
        for net in level:
            for name, pin in netlist.loads.get(net, []):
                if name == "port":
                    continue
                instance = netlist.instances[name]
                if instance.cell in library.sequential or instance.cell in library.clock_gates:
                    continue
                for output in library.outputs[instance.cell]:
                    result = instance.pins.get(output)
                    if result is None or result in seen:
                        continue
                    seen.add(result)
                    following.append(result)
                    values = [evaluate(netlist, library, result, dict(zip(sources, key))) for key in table]
                    if values == list(table.values()):
                        return result
        level = following
    return None


def register_name(instance_name):
    """A register's RTL name, without the suffix that synthesis appends for its kind."""
    return plain(instance_name).split("$")[0]


def find_register(netlist, library, name):
    found = [instance for instance in netlist.instances.values()
             if instance.cell in library.sequential and register_name(instance.name) == name]
    if len(found) != 1:
        raise NetlistError(f"{netlist.path}: {len(found)} registers named {name}")
    return found[0]


# the edit

class Eco:
    def __init__(self, release, resynthesized, library):
        self.release = release
        self.resynthesized = resynthesized
        self.library = library
        self.new_cells = {}
        self.new_nets = {}
        self.boundary = {}
        self.connections = []
        self.touched = []
        self.read_data = []
        self.kept_nets = set()

    def release_name(self, name):
        if name in self.release.instances:
            raise NetlistError(f"the new cell {plain(name)} has a name that the release uses")
        return name

    def net_for(self, net):
        """The release's net for a net of the resynthesized netlist that the new logic reads or drives."""
        if net in self.new_nets:
            return self.new_nets[net]
        if net in self.boundary:
            return self.boundary[net]
        driver = self.resynthesized.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the resynthesized netlist has no driver")
        instance_name, pin = driver
        if instance_name == "port":
            if net not in self.release.drivers or self.release.drivers[net][0] != "port":
                raise NetlistError(f"port {net} is not an input of the release")
            self.boundary[net] = net
            return net
        if instance_name in self.new_cells:
            name = CELL_PREFIX + net.strip("_").replace("\\", "").replace("[", "_").replace("]", "").replace(".", "_")
            if name in self.new_nets.values() or name in self.release.drivers or name in self.release.loads:
                raise NetlistError(f"net name {name} is taken")
            self.new_nets[net] = name
            return name
        instance = self.release.instances.get(instance_name)
        if instance is None:
            raise NetlistError(f"{plain(instance_name)}, which drives net {net} of the new logic, is not in the release")
        if pin not in instance.pins:
            raise NetlistError(f"pin {pin} of {plain(instance_name)} is open in the release")
        self.boundary[net] = instance.pins[pin]
        return instance.pins[pin]

    def collect(self):
        resynthesized = self.resynthesized
        library = self.library
        registers = [instance for instance in resynthesized.instances.values() if instance.cell in library.sequential]
        new_registers = [instance for instance in registers if plain(instance.name).startswith(NEW_BLOCK)]
        if not new_registers:
            raise NetlistError(f"no register under {NEW_BLOCK} in the resynthesized netlist")
        for instance in new_registers:
            if instance.cell != "DFFHQNx1_ASAP7_75t_R":
                raise NetlistError(f"new register {plain(instance.name)} is a {instance.cell}")
            self.new_cells[instance.name] = instance

        # new clock gates, each on clk with new registers alone behind it
        gates = {}
        for instance in new_registers:
            clock = instance.pins["CLK"]
            driver = resynthesized.drivers.get(clock)
            if driver == ("port", "clk"):
                continue
            gate = resynthesized.instances.get(driver[0]) if driver else None
            if gate is None or gate.cell not in library.clock_gates:
                raise NetlistError(f"new register {plain(instance.name)} is clocked by {clock}, neither clk nor a clock gate")
            if resynthesized.drivers.get(gate.pins["CLK"]) != ("port", "clk"):
                raise NetlistError(f"clock gate {plain(gate.name)} of new registers is not on clk")
            gates[gate.name] = gate
        for gate in gates.values():
            sinks = resynthesized.loads[gate.pins["GCLK"]]
            others = [name for name, pin in sinks if name not in self.new_cells]
            if others:
                raise NetlistError(f"clock gate {plain(gate.name)} also clocks {plain(others[0])}, which is not new")
            if gate.name in self.release.instances:
                raise NetlistError(f"clock gate {plain(gate.name)} of new registers exists in the release")
            self.new_cells[gate.name] = gate

        # fan-in cones back to existing registers and ports
        pending = [instance.pins["D"] for instance in new_registers]
        pending += [gate.pins["ENA"] for gate in gates.values()]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            driver = resynthesized.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} of the resynthesized netlist has no driver")
            if driver[0] == "port" or driver[0] in self.new_cells:
                continue
            instance = resynthesized.instances[driver[0]]
            if instance.cell in library.sequential:
                continue
            if instance.cell in library.clock_gates:
                raise NetlistError(f"clock gate output {net} feeds the data of new registers")
            if instance.cell.startswith("dtu_slice") or instance.cell.startswith("fakeram"):
                continue
            self.new_cells[instance.name] = instance
            outputs = library.outputs[instance.cell]
            pending += [pin_net for pin, pin_net in instance.pins.items() if pin.split("[")[0] not in outputs]

        # the watermark's read data flop behind each bit of the register block's read data
        for bit in range(READ_DATA_BITS):
            golden = find_register(resynthesized, library, READ_DATA_FLOP.format(bit=bit))
            sources = self.new_registers_in_cone(golden.pins["D"])
            if len(sources) != 1:
                raise NetlistError(f"{len(sources)} new registers in the read data of bit {bit}: {sources}")
            self.read_data.append(self.new_cells[sources[0]])
            self.kept_nets.add(self.new_cells[sources[0]].pins["QN"])

        for instance in self.new_cells.values():
            if not instance.cell.endswith("_R"):
                raise NetlistError(f"new cell {plain(instance.name)} is a {instance.cell}, not RVT")

    def cell_name(self, instance):
        if instance.cell in self.library.sequential:
            return self.release_name(instance.name)
        if plain(instance.name).startswith(NEW_BLOCK):
            return self.release_name(instance.name)
        return self.release_name(CELL_PREFIX + instance.name.strip("_").replace("\\", "").replace(".", "_")
                                 .replace("[", "_").replace("]", ""))

    def build(self):
        for original, instance in sorted(self.new_cells.items(), key=lambda item: plain(item[0])):
            name = self.cell_name(instance)
            if instance.cell in self.library.sequential:
                cell = SCAN_FLOP
            else:
                cell = instance.cell
            pins = {}
            for pin, net in instance.pins.items():
                if instance.cell in self.library.clock_gates and pin == "SE":
                    pins[pin] = PLACEHOLDER_TEST_MODE
                elif pin in ("CLK",) and (instance.cell in self.library.sequential
                                          or instance.cell in self.library.clock_gates):
                    clock = net
                    driver = self.resynthesized.drivers.get(clock)
                    pins[pin] = PLACEHOLDER_CLOCK if driver == ("port", "clk") else self.net_for(clock)
                elif net.startswith("1'b"):
                    raise NetlistError(f"pin {pin} of {plain(original)} is tied to a constant")
                elif pin in self.library.outputs[instance.cell] and not self.read_by_new_logic(net):
                    continue
                else:
                    pins[pin] = self.net_for(net)
            if instance.cell in self.library.sequential:
                pins["SE"] = PLACEHOLDER_SCAN_ENABLE
            self.connections.append((name, cell, pins))

    def read_by_new_logic(self, net):
        return net in self.kept_nets or any(name in self.new_cells for name, pin in self.resynthesized.loads[net])

    def read_path(self):
        """Adds the watermark's read data to the register block's read data flops.

        The release's D logic of each flop stays as it is and an OR term joins it, so that no existing cell is
        removed or changed. The term is the watermark's read data bit where read_stage loads the flop outside the
        core reset. The reset has to be in it: in the first cycle of a reset, read_stage and the watermark's read data
        can both still be 1, and the flop must load 0. Flops give QN alone, so the three true values are taken
        together by a NOR of the two QN nets and the inverted core reset.
        """
        release = self.release
        library = self.library
        read_stage = find_register(release, library, READ_STAGE_FLOP)
        in_reset = self.core_reset(release)
        self.read_stage_net = read_stage.pins["QN"]
        for bit in range(READ_DATA_BITS):
            flop = find_register(release, library, READ_DATA_FLOP.format(bit=bit))
            source = self.read_data[bit]
            old = flop.pins["D"]
            # nets are named apart from the cells that drive them, which the sign-off's netlist reader needs
            term = f"{CELL_PREFIX}access_rdata_{bit}_read_net"
            data = f"{CELL_PREFIX}access_rdata_{bit}_d"
            for net in (term, data):
                if net in release.drivers or net in release.loads:
                    raise NetlistError(f"net name {net} is taken")
                self.new_nets[net] = net
            self.connections.append((self.release_name(f"{CELL_PREFIX}access_rdata_{bit}_read"), "NOR3x1_ASAP7_75t_R",
                                     {"A": read_stage.pins["QN"], "B": self.net_for(source.pins["QN"]), "C": in_reset,
                                      "Y": term}))
            self.connections.append((self.release_name(f"{CELL_PREFIX}access_rdata_{bit}_or"), "OR2x2_ASAP7_75t_R",
                                     {"A": old, "B": term, "Y": data}))
            self.touched.append((flop.name, "D", old, data))

    def core_reset(self, netlist):
        """The release's net that is 1 in the core reset: test_mode ? !rst_n : !sync_out, after the synchronizer."""
        synchronizer = find_register(netlist, self.library, RESET_FLOP)
        sync_low = synchronizer.pins["QN"]
        sources = ("test_mode", "rst_n", sync_low)
        table = {}
        for test_mode in (0, 1):
            for reset_pin in (0, 1):
                for inverted in (0, 1):
                    table[test_mode, reset_pin, inverted] = (1 - reset_pin) if test_mode else inverted
        net = find_function(netlist, self.library, sync_low, sources, table)
        if net is None:
            raise NetlistError(f"no net after {RESET_FLOP} gives the core reset")
        self.reset_net = net
        return net

    def new_registers_in_cone(self, net):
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
                if plain(instance.name).startswith(NEW_BLOCK):
                    found.add(instance.name)
                continue
            outputs = self.library.outputs[instance.cell]
            pending += [pin_net for pin, pin_net in instance.pins.items() if pin.split("[")[0] not in outputs]
        return sorted(found)

    def tcl(self, header):
        lines = [header, ""]
        lines.append("# placeholders, for the layout stage to join")
        for net in (PLACEHOLDER_CLOCK, PLACEHOLDER_SCAN_ENABLE, PLACEHOLDER_TEST_MODE):
            lines.append(f"make_net {net}")
        lines.append("")
        lines.append("# nets of the new logic")
        for net in sorted(self.new_nets.values()):
            lines.append(f"make_net {net}")
        lines.append("")
        lines.append("# cells")
        for name, cell, pins in self.connections:
            lines.append(f"make_instance {{{name}}} {cell}")
        lines.append("")
        lines.append("# connections")
        for name, cell, pins in self.connections:
            for pin in sorted(pins):
                lines.append(f"connect_pin {{{pins[pin]}}} {{{name}/{pin}}}")
        lines.append("")
        lines.append("# read data of the register block")
        for name, pin, old, new in self.touched:
            lines.append(f"disconnect_pin {{{old}}} {{{name}/{pin}}}")
            lines.append(f"connect_pin {{{new}}} {{{name}/{pin}}}")
        return "\n".join(lines) + "\n"

    def summary(self):
        kinds = defaultdict(int)
        for name, cell, pins in self.connections:
            kinds[cell] += 1
        lines = [f"cells {len(self.connections)}"]
        lines += [f"cell {cell} {count}" for cell, count in sorted(kinds.items())]
        lines.append(f"new nets {len(self.new_nets)}")
        lines.append(f"existing nets read {len(set(self.boundary.values()))}")
        sources = defaultdict(set)
        for net, release_net in self.boundary.items():
            driver = self.release.drivers[release_net]
            sources[release_net].add("port" if driver[0] == "port" else f"{plain(driver[0])}/{driver[1]}")
        lines += [f"existing net {net} from {' '.join(sorted(sources[net]))}" for net in sorted(sources)]
        lines.append(f"existing net {self.reset_net} (core reset) read by the read data term")
        lines.append(f"existing net {self.read_stage_net} from {READ_STAGE_FLOP}/QN read by the read data term")
        lines += [f"changed pin {plain(name)}/{pin} {old} -> {new}" for name, pin, old, new in self.touched]
        return "\n".join(lines) + "\n"


def register_names(netlist, library):
    return {register_name(instance.name) for instance in netlist.instances.values()
            if instance.cell in library.sequential}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="routed netlist of the release")
    parser.add_argument("--resynthesized", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--target", required=True, help="make target that writes the output")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        library = Library(arguments.liberty)
        release = Netlist(arguments.release)
        release.connect(library)
        resynthesized = Netlist(arguments.resynthesized)
        resynthesized.connect(library)
        eco = Eco(release, resynthesized, library)
        eco.collect()
        eco.build()
        eco.read_path()
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    header = (f"# generated by scripts/eco_netlist.py (make {arguments.target}) from {arguments.release} and "
              f"{arguments.resynthesized}")
    with open(arguments.output, "w") as output:
        output.write(eco.tcl(header))

    released = register_names(release, library)
    resynthesized_names = register_names(resynthesized, library)
    missing = sorted(released - resynthesized_names)
    added = sorted(resynthesized_names - released)
    with open(arguments.summary, "w") as summary:
        summary.write(eco.summary())
        summary.writelines(f"release register missing from the resynthesized netlist {name}\n" for name in missing)
        summary.writelines(f"register new in the resynthesized netlist {name}\n" for name in added)
    strays = [name for name in added if not name.startswith(NEW_BLOCK)]
    print(f"{len(eco.connections)} cells, {len(eco.new_nets)} new nets, {len(eco.touched)} pins moved, "
          f"{len(missing)} release registers missing, {len(added)} registers new")
    if strays:
        print(f"FAIL registers new outside {NEW_BLOCK}: {' '.join(strays)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
