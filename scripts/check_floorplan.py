#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

from spare_cells import netlist_usage

TOLERANCE = 0.002
# macros stand on the M4 track grid, up to one track below the edge or the halo they are placed against
TRACK = 0.048
# cells that a scan path may pass between two flops or to its port, with the routed repair's hold and slew buffers
PASSING = ("BUF", "INV", "CKINV", "HB")
PASSING_DEPTH = 32
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components.append((name.replace("\\", ""), master, status, float(x) / units, float(y) / units, orient))
        elif entry.strip():
            name, master = entry.split()[1:3]
            components.append((name.replace("\\", ""), master, "UNPLACED", None, None, None))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry or "SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        pins.append((name.group(1).replace("\\", ""), layer.group(1) if layer else None,
                     (float(place.group(1)) / units, float(place.group(2)) / units) if place else None))
    return die, components, pins


def trace_chains(path, count, first=0):
    text = open(path).read()
    outputs, loads = {}, collections.defaultdict(list)
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if pin in ("Y", "QN", "GCLK", "H", "L"):
                outputs[name] = net.strip()
            else:
                loads[net.strip()].append((cell, name, pin))

    def follow(net, depth=0):
        for cell, name, pin in loads[net]:
            if pin == "SI":
                return name
        for cell, name, pin in loads[net]:
            if cell.startswith(PASSING) and depth < PASSING_DEPTH and (found := follow(outputs[name], depth + 1)):
                return found
        return None

    def reaches(net, port, depth=0):
        return net == port or any(cell.startswith(PASSING) and depth < PASSING_DEPTH and reaches(outputs[name], port, depth + 1)
                                  for cell, name, pin in loads[net])

    chains = {}
    for chain in range(first, count):
        net, members = f"scan_in[{chain}]", []
        while (flop := follow(net)) and len(members) <= 100000:
            members.append(flop.replace("\\", ""))
            net = outputs.get(flop, "")
        chains[chain] = (members, reaches(net, f"scan_out[{chain}]"))
    return chains


def slice_checks(options, settings, check):
    for key in ("CORE_UTILIZATION", "CORE_MARGIN", "MACRO_PLACE_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                "IO_PLACER_H", "IO_PLACER_V", "EVICTION_PIN_BAND", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
        if key not in settings:
            print(f"FAIL settings: {key} is not set")
            return None
    sizes = read_lef_sizes(settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split())
    die, components, pins = read_def(options.def_file)
    margin = float(settings["CORE_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])

    # routing layers
    layers = [f"M{i}" for i in range(1, 10)]
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check("routing layers", high == "M6" and low in layers and layers.index(low) <= layers.index(high),
          f"{low} to {high}, the slice routes no higher than M6")

    # every instance placed, and the utilization
    unplaced = [c[0] for c in components if c[2] == "UNPLACED"]
    check("placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    check("masters", not unknown, "every master has a LEF size" if not unknown else f"no size for {', '.join(unknown[:5])}")
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if c[1] in sizes and not re.match(r"(FILLER|DECAP)", c[1]))
    target = float(settings["CORE_UTILIZATION"])
    utilization = 100 * area / core_area
    check("utilization", abs(utilization - target) <= 2.0,
          f"{utilization:.1f}% of {core_area:.0f} um2 (core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), target {target:.0f} +- 2")

    # macros: where, which way, and with their halo free of cells
    macros = {c[0]: c for c in components if c[1].startswith("fakeram")}
    expected = {"summary": ("R0", "east", "north"), "bitmap_lo": ("MY", "west", "north"), "bitmap_hi": ("MY", "west", None)}
    boxes = []
    for role, (orient, side, top) in expected.items():
        matches = [m for m in macros.values() if role in m[0]]
        if len(matches) != 1:
            check(f"macro {role}", False, f"{len(matches)} macros match")
            continue
        name, master, status, x, y, def_orient = matches[0]
        width, height = sizes[master]
        turned = ORIENTATIONS.get(def_orient, def_orient)
        box = (x, y, x + width, y + height)
        boxes.append((name, box))
        flush_side = abs(box[0] - core[0]) < TOLERANCE if side == "west" else abs(box[2] - core[2]) < TOLERANCE
        flush_top = top is None or 0 <= core[3] - box[3] < TRACK
        check(f"macro {role}", turned == orient and status == "FIXED" and flush_side and flush_top,
              f"{name} {turned} {status.lower()} at ({x:.3f}, {y:.3f}), wanted {orient}, flush {side}" + (f" and {top}" if top else ""))
    bitmaps = sorted((b for b in boxes if "bitmap" in b[0]), key=lambda b: -b[1][3])
    if len(bitmaps) == 2:
        upper, lower = bitmaps[0][1], bitmaps[1][1]
        check("bitmap column", abs(upper[0] - lower[0]) < TOLERANCE and 0 <= upper[1] - lower[3] - halo < TRACK,
              f"stacked {upper[1] - lower[3]:.3f} um apart")
    inside = []
    for c in components:
        if c[2] == "UNPLACED" or c[0] in macros or c[1] not in sizes:
            continue
        width, height = sizes[c[1]]
        for name, box in boxes:
            if c[3] < box[2] + halo - TOLERANCE and c[3] + width > box[0] - halo + TOLERANCE and \
               c[4] < box[3] + halo - TOLERANCE and c[4] + height > box[1] - halo + TOLERANCE:
                inside.append(f"{c[0]} by {name}")
    check("macro halos", not inside, f"{len(inside)} cells within {halo} um of a macro" + (f", such as {inside[0]}" if inside else ""))

    # pins: the eviction pins low on the east edge on the horizontal pin layer, the rest grouped along the south edge
    # on the vertical one
    width = die[2] - die[0]
    band = float(settings["EVICTION_PIN_BAND"])
    groups = [("middle", ("rec_", "clk", "rst_n"), 0.25, 0.75), ("west", ("bist_",), 0.0, 0.25),
              ("east", ("scan_", "ctl_"), 0.75, 1.0)]
    misplaced = []
    for name, layer, place in pins:
        if place is None:
            misplaced.append(f"{name} unplaced")
        elif name.startswith("ev_"):
            if abs(place[0] - die[2]) > 1.0 or layer != settings["IO_PLACER_H"] or place[1] - die[1] > band:
                misplaced.append(f"{name} at ({place[0]:.2f}, {place[1]:.2f}) on {layer}, outside the east edge's "
                                 f"{band:g} um next to the south edge")
        elif abs(place[1] - die[1]) > 1.0 or layer != settings["IO_PLACER_V"]:
            misplaced.append(f"{name} at ({place[0]:.2f}, {place[1]:.2f}) on {layer}")
        else:
            for group, prefixes, start, end in groups:
                if name.startswith(prefixes) and not (die[0] + start * width <= place[0] <= die[0] + end * width):
                    misplaced.append(f"{name} outside the {group} of the south edge")
    evictions = len([p for p in pins if p[0].startswith("ev_")])
    check("pins", pins and not misplaced,
          f"{evictions} on the east edge, {len(pins) - evictions} on the south edge" if not misplaced
          else f"{len(misplaced)} misplaced, such as {misplaced[0]}")

    return components, pins


# The top's signal wires and pins stay on M7 and below, and M8 and M9 carry the power grid alone.
TOP_LAYER = "M7"
# channel width, strap widths and pitches, and the pin bands centred on the north and south edges
CHANNEL_WIDTH = 12.0
AXI_PIN_BAND = 300.0
WR_PIN_BAND = 100.0
M7_TRACK = 0.064
STRAP_WIDTHS = {"M7": 0.544, "M8": 1.6, "M9": 1.6}
STRAP_PITCHES = {"M7": 10.8, "M8": 25.0, "M9": 50.0}
# Every power wire has its own shape on its own layer. The stacked vias from M2 to M5 leave patches on M3 and M4.
GRID_SHAPES = {"M1": "FOLLOWPIN", "M2": "FOLLOWPIN", "M3": "DRCFILL", "M4": "DRCFILL", "M5": "STRIPE", "M6": "STRIPE",
               "M7": "STRIPE", "M8": "STRIPE", "M9": "STRIPE"}
CHANNEL_LAYERS = ("M1", "M2", "M5", "M6")
ROUTE_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\+\s*SHIELD\s+\S+\s|\bNEW\s")


def read_tech(path):
    text = open(path).read()
    metals, directions, vias = [], {}, {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\b", text, re.M | re.S):
        if re.search(r"^\s*TYPE ROUTING\b", body, re.M):
            metals.append(name)
            directions[name] = re.search(r"^\s*DIRECTION (\w+)", body, re.M).group(1)
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1\b", text, re.M | re.S):
        vias[name] = re.findall(r"^\s*LAYER (\S+)", body, re.M)
    return metals, directions, vias


def read_vias(text):
    vias = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            vias[name.group(1)] = list(found.groups()) if found else re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry)
    return vias


def parse_wire(tokens, special):
    layer, position = tokens[0], 1
    width = 0
    if special:
        width, position = int(tokens[1]), 2
    shape, points, vias = None, [], []
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
            shape = tokens[position + 2] if tokens[position + 1] == "SHAPE" else shape
            position += 3
        elif token == "+":
            break
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            last = points[-1] if points else (None, None)
            points.append(tuple(last[i] if values[i] == "*" else int(values[i]) for i in (0, 1)))
            position = close + 1
        elif token in ("RECT", "VIRTUAL"):
            position = tokens.index(")", position) + 1
        elif token == "TAPER":
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif token == "DO":
            position += 7
        elif token in ORIENTATIONS and vias:
            position += 1
        elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", token):
            vias.append((token, points[-1] if points else None))
            position += 1
        else:
            raise ValueError(f"cannot read the wiring of layer {layer} at '{' '.join(tokens[position:position + 4])}'")
    return layer, width, shape, points, vias


# the wires of each net in NETS or SPECIALNETS: (net, use, layer, width, shape, points, vias) in um
def read_wiring(text, section, units):
    wires = []
    found = re.search(rf"\n{section} \d+ ;(.*?)\nEND {section}", text, re.S)
    if not found:
        raise ValueError(f"no {section} section")
    special = section == "SPECIALNETS"
    for entry in found.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        for shape in re.finditer(r"\+\s*(RECT|POLYGON)\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)", entry):
            points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", shape.group(3))]
            wires.append((name.group(1), use, shape.group(2), 0, shape.group(1), points, []))
        for piece in ROUTE_START.split(entry)[1:]:
            layer, width, shape, points, vias = parse_wire(re.findall(r"\(|\)|[^\s()]+", piece), special)
            wires.append((name.group(1), use, layer, width / units, shape, [(x / units, y / units) for x, y in points],
                          [(via, (point[0] / units, point[1] / units) if point else None) for via, point in vias]))
    return wires


def segment_box(points, width):
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    half = width / 2
    if len(points) == 2 and ys[0] == ys[1]:
        return (min(xs), ys[0] - half, max(xs), ys[0] + half)
    if len(points) == 2 and xs[0] == xs[1]:
        return (xs[0] - half, min(ys), xs[0] + half, max(ys))
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(box, other):
    return box[0] < other[2] - TOLERANCE and box[2] > other[0] + TOLERANCE and \
        box[1] < other[3] - TOLERANCE and box[3] > other[1] + TOLERANCE


def largest_gap(centres, low, high):
    edges = [low] + sorted(centres) + [high]
    return max(b - a for a, b in zip(edges, edges[1:]))


def edge_of(die, place):
    distances = {"west": place[0] - die[0], "east": die[2] - place[0], "south": place[1] - die[1], "north": die[3] - place[1]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 1.0 else None


# The top's own floorplan: every instance placed, the slices fixed with their halo clear, each pin group on its edge
# and in its band, signals on M7 and below and the power grid on its own layers. Its scan chains follow the slices'.
def top_checks(options, settings, check):
    for key in ("SLICE_NAME", "SLICE_HALO", "SCAN_FIRST_CHAIN", "SC_LEF", "ADDITIONAL_LEFS", "TECH_LEF",
                "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_ROUTING_LAYER"):
        if key not in settings:
            print(f"FAIL settings: {key} is not set")
            return None
    sizes = read_lef_sizes(settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split())
    metals, directions, tech_vias = read_tech(settings["TECH_LEF"])
    die, components, pins = read_def(options.def_file)
    text = open(options.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # routing layers in the flow's settings
    low, high, clock = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], settings["MIN_CLOCK_ROUTING_LAYER"]
    check("routing layers", high == TOP_LAYER and {low, clock} <= set(metals) and
          metals.index(low) <= metals.index(clock) <= metals.index(high),
          f"signals {low} to {high}, clocks {clock} to {high}, the top routes no higher than {TOP_LAYER}")

    unplaced = [c[0] for c in components if c[2] == "UNPLACED"]
    check("placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    check("masters", not unknown, "every master has a LEF size" if not unknown else f"no size for {', '.join(unknown[:5])}")

    block = settings["SLICE_NAME"]
    halo = float(settings["SLICE_HALO"])
    blocks = [c for c in components if c[1] == block]
    loose = [c[0] for c in blocks if c[2] != "FIXED"]
    check("blocks", blocks and not loose, f"{len(blocks)} {block} fixed" if not loose
          else f"{len(loose)} of {len(blocks)} {block} not fixed, such as {loose[0]}")
    boxes = [(c[0], (c[3], c[4], c[3] + sizes[block][0], c[4] + sizes[block][1])) for c in blocks
             if c[2] != "UNPLACED" and block in sizes]
    inside = []
    for c in components:
        if c[2] == "UNPLACED" or c[1] == block or c[1] not in sizes:
            continue
        width, height = sizes[c[1]]
        for name, box in boxes:
            if c[3] < box[2] + halo - TOLERANCE and c[3] + width > box[0] - halo + TOLERANCE and \
               c[4] < box[3] + halo - TOLERANCE and c[4] + height > box[1] - halo + TOLERANCE:
                inside.append(f"{c[0]} by {name}")
    check("block halos", not inside, f"{len(inside)} cells within {halo:g} um of a block" + (f", such as {inside[0]}" if inside else ""))

    # pin groups: edge, span along it and layers
    middle = (die[0] + die[2]) / 2
    rows_middle = (die[1] + die[3]) / 2
    south_row = [box[3] for _, box in boxes if box[3] <= rows_middle]
    north_row = [box[1] for _, box in boxes if box[1] >= rows_middle]
    channel = (max(south_row), min(north_row)) if south_row and north_row else (rows_middle, rows_middle)
    groups = [("axi_ pins", ("axi_",), "north", (middle - AXI_PIN_BAND / 2, middle + AXI_PIN_BAND / 2), ("M7",)),
              ("wr_ pins", ("wr_", "rst_n"), "south", (middle - WR_PIN_BAND / 2, middle + WR_PIN_BAND / 2), ("M7",)),
              ("clk pin", ("clk",), "south", (middle - M7_TRACK, middle + M7_TRACK), ("M7",)),
              ("west pins", ("reg_", "scan_", "test_mode", "bist_mode"), "west",
               (channel[0] - CHANNEL_WIDTH, channel[1] + CHANNEL_WIDTH), ("M4", "M6"))]
    grouped = set()
    for label, prefixes, edge, (start, end), layers in groups:
        axis = "y" if edge in ("west", "east") else "x"
        members = [p for p in pins if any(p[0] == prefix or prefix.endswith("_") and p[0].startswith(prefix)
                                          for prefix in prefixes)]
        grouped.update(p[0] for p in members)
        misplaced, along, used = [], [], set()
        for name, layer, place in members:
            if place is None:
                misplaced.append(f"{name} unplaced")
                continue
            side = edge_of(die, place)
            position = place[1] if axis == "y" else place[0]
            if side != edge:
                misplaced.append(f"{name} on the {side} edge" if side else f"{name} at ({place[0]:.3f}, {place[1]:.3f}), off the die edge")
            elif not start - TOLERANCE <= position <= end + TOLERANCE:
                misplaced.append(f"{name} at {axis} {position:.3f}")
            elif layer not in layers:
                misplaced.append(f"{name} on {layer}")
            else:
                along.append(position)
                used.add(layer)
        wanted = f"the {edge} edge, {axis} {start:.3f} to {end:.3f}, on {' or '.join(layers)}"
        if not members:
            check(label, False, f"no pins, wanted on {wanted}")
        elif misplaced:
            check(label, False, f"{len(misplaced)} of {len(members)} misplaced, such as {misplaced[0]}, wanted on {wanted}")
        else:
            spread = f"{min(along):.3f}" + (f" to {max(along):.3f}" if max(along) > min(along) else "")
            check(label, True, f"{len(members)} on the {edge} edge on {', '.join(sorted(used))}, "
                  f"{axis} {spread} within {start:.3f} to {end:.3f}")
    strays = [p[0] for p in pins if p[0] not in grouped]
    check("pins", pins and not strays, f"{len(pins)} signal pins, each in a group" if not strays
          else f"{len(strays)} of {len(pins)} in no group, such as {strays[0]}")

    # signal wires on M7 and below, where the DEF has routes
    vias = dict(tech_vias, **read_vias(text))
    try:
        wires = read_wiring(text, "NETS", units) + read_wiring(text, "SPECIALNETS", units)
    except ValueError as error:
        check("signal wires", False, str(error))
        return None
    signals = [w for w in wires if w[1] not in ("POWER", "GROUND")]
    above, strange, used = [], [], set()
    for net, use, layer, width, shape, points, wire_vias in signals:
        for name in [layer] + [via for via, _ in wire_vias]:
            levels = [metals.index(m) for m in vias.get(name, [name]) if m in metals]
            if not levels:
                strange.append(f"{name} in {net}")
            elif max(levels) > metals.index(TOP_LAYER):
                above.append(f"{net} on {name}")
            used.update(metals[i] for i in levels)
    routed = len({w[0] for w in signals})
    check("signal wires", not above and not strange,
          (f"{routed} nets routed on {', '.join(m for m in metals if m in used)}" if routed else "no net is routed yet")
          if not above and not strange else
          f"{len(above)} wires or vias reach above {TOP_LAYER}" + (f", such as {above[0]}" if above else "") +
          (f", {len(strange)} on no known layer, such as {strange[0]}" if strange else ""))

    # power grid: rails and straps each on its own layer, running the layer's way
    grid = [w for w in wires if w[1] in ("POWER", "GROUND")]
    straps = [(net, layer, width, shape, segment_box(points, width), points)
              for net, use, layer, width, shape, points, _ in grid if len(points) >= 2 or shape in ("RECT", "POLYGON")]
    wrong = []
    for net, layer, width, shape, box, points in straps:
        running = "HORIZONTAL" if box[2] - box[0] > box[3] - box[1] else "VERTICAL"
        where = f"at ({box[0]:.3f}, {box[1]:.3f})"
        if GRID_SHAPES.get(layer) != shape:
            wrong.append(f"{net} {shape.lower() if shape else 'wire'} on {layer} {where}")
        elif shape == "STRIPE" and running != directions.get(layer):
            wrong.append(f"{net} strap on {layer} running {running.lower()} {where}")
        elif layer in STRAP_WIDTHS and abs(width - STRAP_WIDTHS[layer]) > TOLERANCE:
            wrong.append(f"{net} strap on {layer} {width:g} um wide {where}")
    nets = sorted({s[0] for s in straps})
    counts = collections.Counter(s[1] for s in straps if s[3] != "DRCFILL")
    check("power layers", len(nets) == 2 and not wrong,
          f"{len(straps)} wires of {' and '.join(nets)}: rails on M1 and M2, straps on "
          f"{', '.join(f'{layer} ({counts[layer]})' for layer in metals if counts[layer] and layer not in ('M1', 'M2'))}"
          if not wrong and len(nets) == 2 else
          f"{len(wrong)} off the specification's layers, shapes or widths" + (f", such as {wrong[0]}" if wrong else "") +
          (f", and the grid's nets are {' and '.join(nets) or 'none'}" if len(nets) != 2 else ""))

    # the channels' rails and straps stop at the slices
    crossing = [f"{s[0]} {s[1]} at ({s[4][0]:.3f}, {s[4][1]:.3f}) over {name}"
                for s in straps if s[1] in CHANNEL_LAYERS for name, box in boxes if overlaps(s[4], box)]
    check("power channels", boxes and not crossing,
          f"no rail or strap of {', '.join(CHANNEL_LAYERS)} over the {len(boxes)} blocks" if not crossing
          else f"{len(crossing)} over a block, such as {crossing[0]}")

    # M8 and M9 over the whole die, each strap across every slice
    span = (min(b[0] for _, b in boxes), min(b[1] for _, b in boxes), max(b[2] for _, b in boxes),
            max(b[3] for _, b in boxes)) if boxes else None
    figures, short = [], []
    for layer, across in (("M8", 0), ("M9", 1)):
        for net in nets:
            mesh = [s for s in straps if s[0] == net and s[1] == layer]
            if not mesh or not span:
                short.append(f"no {net} straps on {layer}")
                continue
            reach = [s for s in mesh if s[4][across] > span[across] + TOLERANCE or s[4][across + 2] < span[across + 2] - TOLERANCE]
            centres = [(s[4][1 - across] + s[4][3 - across]) / 2 for s in mesh]
            gap = largest_gap(centres, span[1 - across], span[3 - across])
            if reach:
                short.append(f"{net} {layer} at {centres[mesh.index(reach[0])]:.3f} ends over the slices")
            if gap > STRAP_PITCHES[layer] + TOLERANCE:
                short.append(f"{net} {layer} straps {gap:.3f} um apart")
            figures.append(f"{len(mesh)} {net} on {layer} at most {gap:.3f} um apart")
    check("power mesh", not short,
          f"{', '.join(figures)} (the specification's pitches {STRAP_PITCHES['M8']:g} and {STRAP_PITCHES['M9']:g} um), "
          "every strap across the slices" if not short else f"{short[0]}" + (f" and {len(short) - 1} more" if len(short) > 1 else ""))

    # M7 straps land on every slice
    landed, faults = [], []
    m7 = [s for s in straps if s[1] == "M7"]
    for name, box in boxes:
        for net in nets:
            over = [(s[4][0] + s[4][2]) / 2 for s in m7 if s[0] == net and overlaps(s[4], box)
                    and s[4][1] <= box[1] + TOLERANCE and s[4][3] >= box[3] - TOLERANCE]
            landings = [point for w in grid if w[0] == net for via, point in w[6]
                        if point and {"M6", "M7"} <= set(vias.get(via, [])) and box[0] <= point[0] <= box[2]
                        and box[1] <= point[1] <= box[3]]
            gap = largest_gap(over, box[0], box[2])
            if not over or not landings or gap > STRAP_PITCHES["M7"] + TOLERANCE:
                faults.append(f"{name} has {len(over)} {net} straps at most {gap:.3f} um apart and {len(landings)} vias to M6")
            landed.append((len(over), len(landings), gap))
    clear = [s for s in m7 if not any(overlaps(s[4], box) for _, box in boxes)]
    check("power on slices", landed and not faults,
          f"{len(boxes)} blocks, each with {min(l[0] for l in landed)} to {max(l[0] for l in landed)} M7 straps of each net "
          f"at most {max(l[2] for l in landed):.3f} um apart and {min(l[1] for l in landed)} to {max(l[1] for l in landed)} "
          f"vias to M6, {len(m7) - len(clear)} of {len(m7)} M7 straps over a block" if landed and not faults
          else f"{faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else "") if faults else "no blocks")

    # every flop but those that SCAN_EXCLUDE names is a scan flop
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    flops = [c[0] for c in components if c[1].startswith(("DFF", "SDF"))]
    plain = [c[0] for c in components if c[1].startswith("DFF") and not any(fnmatch.fnmatchcase(c[0], pattern)
                                                                           for pattern in excluded)]
    check("scan flops", not plain, f"{len(flops)} flops, every one outside SCAN_EXCLUDE a scan flop" if not plain
          else f"{len(plain)} flops outside SCAN_EXCLUDE without scan, such as {plain[0]}")
    return components, pins


def chain_checks(options, settings, check, components, pins, top):
    # scan chains: one per scan input, at most 1,500 flops, balanced, each scan flop once
    chains = collections.defaultdict(list)
    clocks = {}
    for line in open(options.chains):
        words = line.split()
        if len(words) >= 3 and words[0].isdigit():
            chains[int(words[0])].append(words[2].replace("\\", ""))
            clocks[int(words[0])] = words[3] if len(words) > 3 else ""
    inputs = len([p for p in pins if re.fullmatch(r"scan_in\[\d+\]", p[0])])
    first = int(settings["SCAN_FIRST_CHAIN"]) if top else 0
    longest = int(settings.get("SCAN_MAX_LENGTH", 1500))
    lengths = [len(chains[i]) for i in sorted(chains)]
    check("chain count", sorted(chains) == list(range(first, inputs)) and inputs > first,
          f"{len(chains)} chains for {inputs - first} scan inputs" + (f" from scan_in[{first}]" if first else ""))
    # the top balances its chains on each clock, and its few reg_clk flops make a short chain of their own
    groups = collections.defaultdict(list)
    for i in sorted(chains):
        groups[clocks[i] if top else ""].append(len(chains[i]))
    spread = options.chain_spread
    balanced = all(max(group) - min(group) <= spread for group in groups.values())
    check("chain length", lengths and max(lengths) <= longest and balanced,
          f"lengths {', '.join(map(str, lengths))}, at most {longest} and within {spread} of each other"
          + (" on each clock" if top else ""))
    # Spare flops, named by SPARE_CELLS, stay out of every chain while they are free. One that the netlist puts to
    # use is a scan flop like any other.
    patterns = settings.get("SPARE_CELLS", "").split()
    free, used = netlist_usage(options.netlist, patterns) if patterns else ({}, {})
    spares = {c[0] for c in components if c[1].startswith("SDFH") and c[0] in free}
    used_flops = sorted(c[0] for c in components if c[1].startswith("SDFH") and c[0] in used)
    flops = {c[0] for c in components if c[1].startswith("SDFH")} - spares
    stitched = [name for chain in chains.values() for name in chain]
    unlisted, strangers = flops - set(stitched), set(stitched) - flops - spares
    twice = len(stitched) - len(set(stitched))
    check("chain members", not unlisted and not strangers and not twice,
          f"{len(stitched)} stitched of {len(flops)} scan flops" +
          (f" with {len(used_flops)} spare flops in use" if used_flops else "") + (
              f", {len(unlisted)} scan flops in no chain" + (f" (such as {min(unlisted)})" if unlisted else "") +
              f", {len(strangers)} listed but without scan, {twice} listed twice"
              if unlisted or strangers or twice else ""))

    traced = trace_chains(options.netlist, inputs, first)
    if patterns:
        found = sorted({(name, i) for i, chain in chains.items() for name in chain if name in spares} |
                       {(name, i) for i, (members, _) in traced.items() for name in members if name in spares})
        in_use = f", and {len(used_flops)} in use ({', '.join(used_flops)})" if used_flops else ""
        check("spare flops", not found,
              f"{len(spares)} spare flops ({' '.join(patterns)}), none on a chain{in_use}" if not found
              else f"{len(found)} on a chain of {len(spares)} spare flops, such as {found[0][0]} in chain {found[0][1]}")
    broken = [f"chain {i} ({len(members)} flops, {'reaching' if ends else 'not reaching'} scan_out[{i}])"
              for i, (members, ends) in traced.items() if not ends or members != chains.get(i)]
    check("chains in the netlist", not broken,
          f"{inputs - first} chains traced from scan_in to scan_out as listed" if not broken else f"{len(broken)} differ, such as {broken[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), default="slice")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="how many flops the chains of one clock may differ by")
    options = parser.parse_args()

    settings = os.environ
    results = []

    def check(name, ok, detail):
        results.append(("PASS" if ok else "FAIL", name, detail))

    top = options.level == "top"
    layout = (top_checks if top else slice_checks)(options, settings, check)
    if layout is None:
        return 1
    chain_checks(options, settings, check, *layout, top)

    failed = sum(1 for r in results if r[0] == "FAIL")
    lines = [f"{state} {name}: {detail}" for state, name, detail in results]
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
