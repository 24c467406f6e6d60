#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

BIT = re.compile(r"^(.*)\[(\d+)\]$")
DIRECTIONS = {"in": "input", "out": "output", "input": "input", "output": "output", "inout": "inout"}
EPSILON = 1e-3


def collapse(pins):
    """{name: direction} of single bits into {port: (direction, width)}; a gap in a bus is an error."""
    ports, bits = {}, defaultdict(dict)
    for name, direction in pins.items():
        match = BIT.match(name)
        if match:
            bits[match.group(1)][int(match.group(2))] = direction
        else:
            ports[name] = (direction, 1)
    errors = []
    for name, found in bits.items():
        directions = set(found.values())
        if sorted(found) != list(range(len(found))):
            errors.append(f"{name} has bits {min(found)} to {max(found)} with gaps")
        if len(directions) > 1:
            errors.append(f"{name} has bits of several directions")
        ports[name] = (directions.pop(), len(found))
    return ports, errors


def interface_ports(path):
    """The port tables of the interface document: the top's, and the slice's from its own section."""
    tables = {"top": {}, "slice": {}}
    level = "top"
    lines = open(path).read().splitlines()
    rows, row = [], None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.match(r"^-{3,}$", lines[index + 1]) and line.strip():
            level = "slice" if line.startswith("Slice port") else "top"
        if line.startswith(".. list-table::"):
            rows, row = [], None
            continue
        cell = re.match(r"^   ([* ]) - ?(.*)$", line)
        if cell:
            if cell.group(1) == "*":
                row = [cell.group(2).strip()]
                rows.append((level, row))
            elif row is not None:
                row.append(cell.group(2).strip())
            continue
        if rows and not line.startswith("     ") and line.strip() and not line.startswith("   :"):
            add_table(rows, tables)
            rows, row = [], None
    add_table(rows, tables)
    return tables


def add_table(rows, tables):
    if not rows or rows[0][1][:2] != ["pin", "dir"]:
        return
    header = rows[0][1]
    for level, row in rows[1:]:
        names = [name.strip().strip("`") for name in row[0].split(",")]
        directions = [DIRECTIONS[word.strip()] for word in row[1].split(",")]
        width = int(row[header.index("width")]) if "width" in header else 1
        for position, name in enumerate(names):
            tables[level][name] = (directions[min(position, len(directions) - 1)], width)


def read_dump(path):
    return [line.split() for line in open(path).read().splitlines() if line.strip()]


def netlist_ports(path, module):
    """Ports of one module of a Verilog netlist, from its declarations."""
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                   module_body(path, module), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def module_body(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    return text[start.end():text.index("endmodule", start.end())]


def bit_names(ports, direction):
    for name, (kind, width) in ports.items():
        if kind == direction:
            yield from ([f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name])


def quiet_ports(path, module, ports):
    """Outputs that a tie cell drives, through buffers at most, and inputs that no cell reads."""
    driver, read = {}, set()
    for cell, pins in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", module_body(path, module), re.M | re.S):
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        for nets in connections.values():
            read.update(net.strip() for net in nets.strip().strip("{}").split(","))
        if cell.startswith(("TIELO", "TIEHI")):
            for net in connections.values():
                driver[net.strip()] = ("tie", None)
        elif cell.startswith(("BUFx", "HB")) and "Y" in connections and "A" in connections:
            driver[connections["Y"].strip()] = ("buffer", connections["A"].strip())
    constant = set()
    for net in bit_names(ports, "output"):
        name, seen = net, 0
        while net in driver and driver[net][0] == "buffer" and seen < 16:
            net, seen = driver[net][1], seen + 1
        if driver.get(net, ("", None))[0] == "tie":
            constant.add(name)
    unread = {name for name in bit_names(ports, "input") if name not in read}
    return constant, unread


def liberty_cell(path, cell):
    """{pin: (direction, is_clock, [(related_pin, timing_type)])} of one cell, with the bits of each bus."""
    text = open(path).read()
    start = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not start:
        raise ValueError(f"no cell {cell} in {path}")
    pins, stack, depth = {}, [], 1
    index = start.end()
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    current_timing = None
    while depth and index < len(text):
        match = group.search(text, index)
        if not match:
            break
        index = match.end()
        if match.group(1):
            kind, name = match.group(1), match.group(2)
            stack.append((kind, name))
            depth += 1
            if kind in ("pin", "bus"):
                pins.setdefault(name, {"direction": None, "clock": False, "timing": [], "kind": kind})
            if kind == "timing":
                current_timing = {"related_pin": None, "timing_type": "combinational"}
        elif match.group(0) == "}":
            depth -= 1
            if stack:
                kind, name = stack.pop()
                if kind == "timing" and current_timing:
                    owner = next((entry[1] for entry in reversed(stack) if entry[0] in ("pin", "bus")), None)
                    if owner:
                        pins[owner]["timing"].append((current_timing["related_pin"], current_timing["timing_type"]))
                    current_timing = None
        else:
            attribute, value = match.group(3), match.group(4).strip()
            owner = next((entry for entry in reversed(stack) if entry[0] in ("pin", "bus", "timing")), None)
            if owner is None:
                continue
            if owner[0] == "timing" and current_timing is not None and attribute in current_timing:
                current_timing[attribute] = value
            elif owner[0] in ("pin", "bus") and stack[-1] == owner:
                if attribute == "direction":
                    pins[owner[1]]["direction"] = value
                if attribute == "clock" and value == "true":
                    pins[owner[1]]["clock"] = True
    # a bus's timing and direction stand for its bits where these have none of their own
    buses = {name: entry for name, entry in pins.items() if entry["kind"] == "bus"}
    bits = {name: entry for name, entry in pins.items() if entry["kind"] == "pin"}
    for name, entry in bits.items():
        match = BIT.match(name)
        if match and match.group(1) in buses:
            bus = buses[match.group(1)]
            entry["direction"] = entry["direction"] or bus["direction"]
            entry["timing"] = entry["timing"] or bus["timing"]
    return bits


def compare_ports(check, label, found, reference):
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    direction = sorted(name for name in set(found) & set(reference) if found[name][0] != reference[name][0])
    width = sorted(name for name in set(found) & set(reference) if found[name][1] != reference[name][1])
    details = []
    if missing:
        details.append(f"missing {', '.join(missing[:6])}")
    if extra:
        details.append(f"not in the port table {', '.join(extra[:6])}")
    if direction:
        details.append("direction of " + ", ".join(f"{name} {found[name][0]} against {reference[name][0]}"
                                                    for name in direction[:6]))
    if width:
        details.append("width of " + ", ".join(f"{name} {found[name][1]} against {reference[name][1]}"
                                                for name in width[:6]))
    check(f"pins {label}", not details, "; ".join(details) or f"{len(found)} ports agree with the port table")


def def_layers(path):
    """The die and the metal layers that the routed layout's wires use, signal and supply."""
    die, layers, section = None, set(), None
    wire = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)")
    with open(path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith(("NETS", "SPECIALNETS")):
                section = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
            elif section:
                layers.update(wire.findall(line))
    return die, layers


def check_abstract(check, lines, name, def_path, bumps):
    master = [entry for entry in lines if entry[0] == "master" and entry[1] == name]
    if not master:
        check(f"abstract {name}", False, "no macro of this name in the abstract")
        return
    width, height = float(master[0][3]), float(master[0][4])
    die, routed = def_layers(def_path)
    scale = 1000.0
    die_width, die_height = (die[2] - die[0]) / scale, (die[3] - die[1]) / scale
    check(f"abstract {name} outline", abs(width - die_width) < EPSILON and abs(height - die_height) < EPSILON,
          f"{width:.3f} x {height:.3f} um, routed die {die_width:.3f} x {die_height:.3f} um")

    pins = {entry[2]: (entry[3], entry[4]) for entry in lines if entry[0] == "pin" and entry[1] == name}
    shapes = defaultdict(list)
    for entry in lines:
        if entry[0] == "shape" and entry[1] == name:
            shapes[entry[2]].append((entry[3], *map(float, entry[4:8])))
    signals = [pin for pin, (_, use) in pins.items() if use not in ("POWER", "GROUND")]
    bare = [pin for pin in signals if not shapes[pin]]

    def on_edge(box):
        return (abs(box[1]) < EPSILON or abs(box[2]) < EPSILON or abs(box[3] - width) < EPSILON
                or abs(box[4] - height) < EPSILON)

    inside = [pin for pin in signals if shapes[pin] and not any(on_edge(box) for box in shapes[pin])]
    layers = sorted({box[0] for pin in signals for box in shapes[pin]})
    check(f"abstract {name} signal pins", not bare and not inside and signals,
          f"{len(signals)} pins on {', '.join(layers)}, {len(bare)} without a shape"
          + (f" ({', '.join(bare[:4])})" if bare else "") + f", {len(inside)} off the edge"
          + (f" ({', '.join(inside[:4])})" if inside else ""))

    supplies = {pin: use for pin, (_, use) in pins.items() if use in ("POWER", "GROUND")}
    check(f"abstract {name} supply pins", {"POWER", "GROUND"} <= set(supplies.values()),
          ", ".join(f"{pin} {use} on {', '.join(sorted({box[0] for box in shapes[pin]})) or 'nothing'}"
                    for pin, use in sorted(supplies.items())) or "none")
    for net, points in bumps.items():
        missed = [point for point in points
                  if not any(box[0] == point[0] and box[1] - EPSILON <= point[1] <= box[3] + EPSILON
                             and box[2] - EPSILON <= point[2] <= box[4] + EPSILON for box in shapes.get(net, []))]
        check(f"abstract {name} {net} at the bumps", points and not missed,
              f"{len(points) - len(missed)} of {len(points)} bump points on a {net} pin shape"
              + (f", first missed at {missed[0][0]} ({missed[0][1]}, {missed[0][2]})" if missed else ""))

    blocked = defaultdict(float)
    for entry in lines:
        if entry[0] == "obs" and entry[1] == name:
            x0, y0, x1, y1 = map(float, entry[3:7])
            blocked[entry[2]] += (x1 - x0) * (y1 - y0)
    area = width * height
    open_layers = sorted(layer for layer in routed if blocked[layer] < area * 0.999)
    check(f"abstract {name} obstructions", not open_layers,
          f"routed on {', '.join(sorted(routed, key=lambda layer: int(layer[1:])))}; "
          + ("each is blocked over the whole outline" if not open_layers
             else f"not blocked over the whole outline: {', '.join(open_layers)}"))


def check_liberty_arcs(check, label, pins, constants, unread, held):
    clocks = sorted(name for name, entry in pins.items() if entry["clock"])
    unchecked, undriven = [], []
    for name, entry in sorted(pins.items()):
        kinds = {timing_type for _, timing_type in entry["timing"]}
        if entry["direction"] == "input" and not entry["clock"]:
            if name in held or name in unread:
                continue
            if not any(kind.startswith(("setup", "hold", "recovery", "removal")) for kind in kinds) \
                    and not any(kind == "combinational" for kind in kinds):
                unchecked.append(name)
        if entry["direction"] == "output":
            if name in constants:
                continue
            if not kinds - {"min_pulse_width", "minimum_period"}:
                undriven.append(name)
    check(f"arcs {label}", clocks and not unchecked and not undriven,
          f"clocks {', '.join(clocks) or 'none'}; {len(unchecked)} inputs without a check"
          + (f" ({', '.join(unchecked[:4])})" if unchecked else "")
          + f", {len(undriven)} outputs without an arc" + (f" ({', '.join(undriven[:4])})" if undriven else "")
          + f"; {len([name for name in constants if name in pins])} constant outputs, "
          + f"{len([name for name in unread if name in pins])} unread inputs and "
          + f"{len([name for name in held if name in pins])} inputs held by case analysis have none")


def check_gds(check, lines, path, top, outline, block, copies, allowed):
    import klayout.db as db

    label = f"gds {os.path.basename(path)}"
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    check(f"{label} top cell", tops == [top], f"top cells {', '.join(tops) or 'none'}")
    cell = layout.cell(top)
    if cell is None:
        return
    called = set(cell.called_cells())
    empty = sorted(layout.cell(index).name for index in called if layout.cell(index).is_empty())
    refused = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed)]
    lines.append(f"{os.path.basename(path)}: {top} references {len(called)} cells, empty: {', '.join(empty) or 'none'}")
    check(f"{label} cells", not refused,
          f"{len(called)} cells referenced, every one with a layout"
          + (f" but {', '.join(refused[:6])}" if refused else "")
          + (f" ({', '.join(empty)} empty by design)" if empty and not refused else ""))

    # shapes of each level inside the outline of its abstract
    for name in [top] + ([block] if block else []):
        inner = layout.cell(name)
        width, height = outline[name]
        box = inner.dbbox() if inner is not None else None
        check(f"{label} {name} outline", box is not None and box.left > -EPSILON and box.bottom > -EPSILON
              and box.right < width + EPSILON and box.top < height + EPSILON,
              f"shapes from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um in the "
              f"abstract's {width:.3f} x {height:.3f} um" if box is not None else f"no cell {name}")
    if block:
        placed = sum(1 for instance in cell.each_inst() if instance.cell.name == block)
        check(f"{label} {block} placements", placed == copies and not layout.cell(block).is_empty(),
              f"{placed} placements of {block}, {copies} expected")


def wrapper(arguments):
    ports = netlist_ports(arguments.netlist, arguments.top)
    declarations, connections = [], []
    for name, (direction, width) in ports.items():
        bus = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {bus}{name};")
        connections.append(f"    .{name}({name})")
    text = (f"module {arguments.top}_wrapper ({', '.join(ports)});\n" + "\n".join(declarations) + "\n\n"
            + f"  {arguments.top} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    open(arguments.out, "w").write(text)
    return 0


def slack_table(check, lines, routed_path, model_path):
    def read(path):
        found = {}
        for entry in read_dump(path):
            if entry[0] == "slack":
                found[entry[1]] = (entry[2], entry[3], entry[4])
        return found

    routed, model = read(routed_path), read(model_path)
    lines.append("port\tdir\tsetup_routed_ps\tsetup_liberty_ps\tdifference_ps\thold_routed_ps\thold_liberty_ps"
                 "\tdifference_ps")
    mismatched, worst = [], {"setup": 0.0, "hold": 0.0}
    for port in routed:
        direction, *routed_slack = routed[port]
        model_slack = model.get(port, (direction, "missing", "missing"))[1:]
        cells = [port, direction]
        for kind, mine, theirs in zip(("setup", "hold"), routed_slack, model_slack):
            try:
                mine_value, theirs_value = float(mine), float(theirs)
            except ValueError:
                mine_value = theirs_value = None
            untimed = [abs(value) > 1e20 if value is not None else True for value in (mine_value, theirs_value)]
            if untimed[0] != untimed[1]:
                mismatched.append(f"{port} {kind}")
            if mine_value is None or any(untimed):
                cells += [mine if not untimed[0] else "untimed", theirs if not untimed[1] else "untimed", "-"]
                continue
            difference = theirs_value - mine_value
            if abs(difference) > abs(worst[kind]):
                worst[kind] = difference
            cells += [f"{mine_value:.1f}", f"{theirs_value:.1f}", f"{difference:+.1f}"]
        lines.append("\t".join(cells))
    check("liberty against the routed top", routed and not mismatched,
          f"{len(routed)} ports at SS, largest difference {worst['setup']:+.1f} ps setup and {worst['hold']:+.1f} ps "
          f"hold (Liberty less routed)" + (f"; timed on one side only: {', '.join(mismatched[:6])}" if mismatched else ""))


def case_ports(path):
    held = set()
    for line in open(path).read().splitlines():
        match = re.match(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    return held


def read_back(arguments):
    lines, results = [], []

    def check(name, ok, detail):
        results.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def guarded(name, work):
        try:
            work()
        except (OSError, ValueError, KeyError, IndexError, AttributeError, RuntimeError, TypeError) as error:
            check(name, False, f"could not run: {error}")

    views = arguments.views
    top, block = arguments.top, arguments.block
    table = {}
    netlist = {}
    constants, unread = set(), set()
    abstract = []
    sizes = {}

    def read_table():
        table.update(interface_ports(arguments.interface))
        check("port table", table["top"] and table["slice"],
              f"{len(table['top'])} top ports and {len(table['slice'])} slice ports in {arguments.interface}")

    def read_abstract():
        abstract.extend(read_dump(os.path.join(arguments.check_dir, "abstract.txt")))
        for entry in abstract:
            if entry[0] == "master":
                sizes[entry[1]] = (float(entry[3]), float(entry[4]))
        for name in (top, block):
            if name not in sizes:
                raise ValueError(f"the layout tool read no macro {name}")

    guarded("port table", read_table)
    guarded("abstracts read by the layout tool", read_abstract)

    def read_netlist():
        for name in (top, block):
            netlist[name] = netlist_ports(os.path.join(views, f"{top}.v"), name)
        found = quiet_ports(os.path.join(views, f"{top}.v"), top, netlist[top])
        constants.update(found[0])
        unread.update(found[1])

    guarded("netlist ports", read_netlist)

    # pins of every view against the port table
    levels = {top: "top", block: "slice"}
    for name, level in levels.items():
        if not table or not abstract:
            break
        reference = table[level]

        def lef_pins(name=name):
            pins = {entry[2]: entry[3].lower() for entry in abstract
                    if entry[0] == "pin" and entry[1] == name and entry[4] not in ("POWER", "GROUND")}
            ports, errors = collapse(pins)
            check(f"buses {name}.lef", not errors, "; ".join(errors) or "every bus whole")
            compare_ports(check, f"{name}.lef (layout tool)", ports, reference)

        def liberty_pins(name=name):
            for source, entries in [("layout tool", [entry for entry in abstract if entry[0] == "libpin"
                                                     and entry[1] == f"{name}_SS"])] + \
                    [(f"timer, {corner}", read_dump(os.path.join(arguments.check_dir, f"liberty_{name}_{corner}.txt")))
                     for corner in arguments.corners]:
                library = entries[0][1] if entries else f"{name}"
                pins = {entry[2]: entry[3] for entry in entries}
                ports, errors = collapse(pins)
                if errors:
                    check(f"buses {library}", False, "; ".join(errors))
                compare_ports(check, f"{library}.lib ({source})", ports, reference)

        def verilog_pins(name=name):
            if name in netlist:
                compare_ports(check, f"{name} in {top}.v", netlist[name], reference)

        guarded(f"pins {name}.lef", lef_pins)
        guarded(f"pins {name}.lib", liberty_pins)
        guarded(f"pins {name} in the netlist", verilog_pins)

    # the abstracts
    bumps = {}

    def read_bumps():
        power = tomllib.load(open(arguments.power, "rb"))["power"]["sources"]
        for net, points in power.items():
            bumps[net] = [(point[0], float(point[1]), float(point[2])) for point in points]

    guarded("bump points", read_bumps)
    if abstract:
        guarded(f"abstract {top}", lambda: check_abstract(check, abstract, top, arguments.top_def, bumps))
        guarded(f"abstract {block}", lambda: check_abstract(check, abstract, block, arguments.block_def, {}))

    # arcs and checks of every Liberty view
    held = {top: case_ports(arguments.view_sdc), block: case_ports(arguments.block_view_sdc)}
    for name in (top, block):
        lines.append(f"inputs of {name} held by case analysis in its views: {', '.join(sorted(held[name])) or 'none'}")
    lines.append(f"outputs driven by tie cells in {top}: {', '.join(sorted(constants)) or 'none'}")
    lines.append(f"inputs that no cell of {top} reads: {', '.join(sorted(unread)) or 'none'}")
    for name in (top, block):
        for corner in arguments.corners:
            path = os.path.join(views, f"{name}_{corner}.lib")
            guarded(f"arcs {name}_{corner}", lambda path=path, name=name, corner=corner: check_liberty_arcs(
                check, f"{name}_{corner}", liberty_cell(path, name), constants if name == top else set(),
                unread if name == top else set(), held[name]))

    # the netlist linked and annotated at each corner, and the constraints read onto it
    for corner in arguments.corners:
        def annotation(corner=corner):
            entries = read_dump(os.path.join(arguments.check_dir, f"netlist_{corner}.txt"))
            linked = [" ".join(entry) for entry in entries if entry[0] == "linked"]
            unlinked = [entry[1] for entry in entries if entry[0] == "unlinked"]
            summary = [" ".join(entry) for entry in entries if entry[0] == "annotation"]
            loaded = [entry[2] for entry in entries if entry[0] == "unannotated"]
            partial = [entry[2] for entry in entries if entry[0] == "partial"]
            if not linked or not summary:
                raise ValueError(f"netlist_{corner}.txt is incomplete")
            words = linked[0].split()
            copies, macros = int(words[-2]), int(words[-4])
            check(f"netlist link {corner}", not unlinked and copies == arguments.copies and macros == arguments.macros,
                  linked[0].split(" ", 2)[2] + f", {len(unlinked)} cells without a Liberty view"
                  + (f" ({', '.join(unlinked[:4])})" if unlinked else ""))
            check(f"spef {corner}", not loaded and not partial,
                  f"{top}_{corner}.spef and {arguments.copies} x {block}_{corner}.spef: "
                  + summary[0].split(" ", 2)[2]
                  + (f"; loaded: {', '.join(loaded[:4])}" if loaded else "")
                  + (f"; in part: {', '.join(partial[:4])}" if partial else ""))
            if corner == arguments.corners[0]:
                for mode in arguments.modes:
                    read = [" ".join(entry[2:]) for entry in entries if entry[0] == "sdc" and entry[1] == mode]
                    check(f"sdc {mode}", read == ["read"],
                          f"{top}_{mode}.sdc on the flat netlist: {read[0] if read else 'not read'}")

        guarded(f"netlist {corner}", annotation)

    # layouts
    guarded(f"gds {top}", lambda: check_gds(check, lines, os.path.join(views, f"{top}.gds"), top, sizes, block,
                                             arguments.copies, arguments.allow_empty))
    guarded(f"gds {block}", lambda: check_gds(check, lines, os.path.join(views, f"{block}.gds"), block, sizes, None, 0,
                                               arguments.allow_empty))

    # the block's Liberty against the routed top
    guarded("liberty against the routed top", lambda: slack_table(
        check, lines, os.path.join(arguments.check_dir, "slack_routed.txt"),
        os.path.join(arguments.check_dir, "slack_model.txt")))

    failed = sum(line.startswith("FAIL") for line in results)
    lines += results + [f"{len(results) - failed} passed, {failed} failed"]
    text = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper", help="a module holding the block as one cell, for its Liberty")
    make.add_argument("--netlist", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--out", required=True)
    read = commands.add_parser("check")
    read.add_argument("--views", required=True)
    read.add_argument("--check-dir", required=True)
    read.add_argument("--top", required=True)
    read.add_argument("--block", required=True)
    read.add_argument("--copies", type=int, required=True, help="placements of the block in the top")
    read.add_argument("--macros", type=int, required=True, help="SRAM macros in the flat netlist")
    read.add_argument("--interface", required=True)
    read.add_argument("--power", required=True, help="the sign-off configuration with the bump points")
    read.add_argument("--top-def", required=True)
    read.add_argument("--block-def", required=True)
    read.add_argument("--view-sdc", required=True, help="the constraints that the block's Liberty was written from")
    read.add_argument("--block-view-sdc", required=True)
    read.add_argument("--corners", nargs="+", required=True)
    read.add_argument("--modes", nargs="+", required=True)
    read.add_argument("--allow-empty", nargs="*", default=[])
    read.add_argument("--report", required=True)
    arguments = parser.parse_args()
    return wrapper(arguments) if arguments.command == "wrapper" else read_back(arguments)


if __name__ == "__main__":
    sys.exit(main())
