#!/usr/bin/env python3
"""Crosstalk check of a routed level: delay with switching neighbours, and a glitch screen of every net."""

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# delay half

def read_ends(path):
    ends = {}
    lines = read_text(path).splitlines()
    if not lines or not re.fullmatch(r"end \d+ sides", lines[-1]):
        raise CheckError(f"{path}: no end line, the session did not finish")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("max", "min"):
            raise CheckError(f"{path}:{number}: unparsed line")
        try:
            slack = float(fields[2])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed slack")
        key = (fields[0], fields[1])
        # an end in several path groups is judged by its worst
        if key not in ends or slack < ends[key][0]:
            ends[key] = (slack, fields[3], fields[4], fields[5])
    return ends


def read_reference(path):
    """Per-end slacks of the sign-off timer, in ps."""
    ends = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 6 or fields[1] not in ("max", "min"):
            raise CheckError(f"{path}:{number}: unparsed slack line")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed slack")
        key = (fields[1], fields[5])
        ends[key] = min(slack, ends.get(key, slack))
    if not ends:
        raise CheckError(f"{path}: no slack lines")
    return ends


def judge_delay(args):
    failures = []
    rows = []
    summary = []
    unphased_worse = [0]
    for session in args.sessions:
        mode, corner = session.split(":")
        folder = Path(args.runs) / f"{mode}_{corner}"
        quiet = read_ends(folder / "ends_quiet.tsv")
        coupled = read_ends(folder / "ends_coupled.tsv")
        unphased = read_ends(folder / "ends_coupled_async.tsv")
        for key, entry in unphased.items():
            if key not in coupled:
                raise CheckError(f"{folder}: {key[1]} only in the reading with the clocks asynchronous")
            if entry[0] < coupled[key][0]:
                coupled[key] = entry
                unphased_worse[0] += 1
        if args.annotation_from:
            allowed = set()
            for level in args.annotation_from:
                allowed.update(unannotated(Path(level) / f"{mode}_{corner}"))
            for pin in unannotated(folder):
                local = re.sub(r"^u_slice\d+/", "", pin)
                if pin not in allowed and local not in allowed:
                    raise CheckError(f"{folder}: unannotated driver {pin}, which neither level leaves without parasitics")
        reference = None
        if args.reference:
            reference = read_reference(Path(args.reference) / mode / corner / "sta.tsv")
        if set(quiet) != set(coupled):
            raise CheckError(f"{folder}: the two readings list different ends")
        sides = ["max", "min"] if corner in args.setup_corners else ["min"]
        for side in sides:
            keys = [key for key in quiet if key[0] == side]
            if not keys:
                raise CheckError(f"{folder}: no {side} ends")
            missing = [key[1] for key in keys if reference is not None and key not in reference]
            if missing:
                raise CheckError(f"{folder}: {len(missing)} {side} ends without a sign-off slack, first {missing[0]}")
            extra = [] if reference is None else [key[1] for key in reference if key[0] == side and key not in quiet]
            worst = None
            outside = 0
            for key in keys:
                quiet_slack = quiet[key][0]
                coupled_slack = coupled[key][0]
                change = coupled_slack - quiet_slack
                if reference is not None:
                    base = reference[key]
                    verdict = min(base + change, coupled_slack)
                    if abs(quiet_slack - base) > args.tolerance:
                        outside += 1
                        rows.append(("outside", mode, corner, side, key[1], base, quiet_slack, coupled_slack, change, verdict, quiet[key][1]))
                else:
                    base = float("nan")
                    verdict = coupled_slack
                rows.append(("end", mode, corner, side, key[1], base, quiet_slack, coupled_slack, change, verdict, coupled[key][1]))
                if worst is None or verdict < worst[0]:
                    worst = (verdict, key[1], base, quiet_slack, coupled_slack, change)
            failing = sum(1 for row in rows if row[0] == "end" and row[1:4] == (mode, corner, side) and row[9] < 0)
            check = "setup" if side == "max" else "hold"
            summary.append((mode, corner, check, len(keys), failing, outside, len(extra), *worst))
            if failing:
                failures.append(f"{args.level} {mode} {corner} {check}: {failing} ends below 0, worst {worst[0]:.1f} ps at {worst[1]}")
    with open(Path(args.runs) / "delay_ends.tsv", "w") as handle:
        handle.write("kind\tmode\tcorner\tside\tend\tsignoff_ps\tquiet_ps\tcoupled_ps\tchange_ps\tverdict_ps\tstart\n")
        for row in rows:
            handle.write("\t".join(f"{value:.2f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    lines = [f"crosstalk delay of {args.level}, tolerance of the quiet reading against sign-off {args.tolerance} ps, "
             f"{unphased_worse[0]} ends worse with the clocks asynchronous", ""]
    lines.append("mode\tcorner\tcheck\tends\tbelow_0\toutside_tolerance\tsignoff_only\tworst_ps\tend\tsignoff_ps\tquiet_ps\tcoupled_ps\tchange_ps")
    for entry in summary:
        lines.append("\t".join(f"{value:.1f}" if isinstance(value, float) else str(value) for value in entry))
    return lines, failures


def unannotated(folder):
    """Driver pins that the session found without parasitics."""
    path = Path(folder) / "annotation.txt"
    text = read_text(path)
    whole = re.search(r"Found (\d+) unannotated drivers\.", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers\.", text)
    if not whole or not partial:
        raise CheckError(f"{path}: no annotation counts")
    if int(partial.group(1)):
        raise CheckError(f"{path}: {partial.group(1)} drivers partly without parasitics")
    pins = [line.strip() for line in text[whole.end():partial.start()].splitlines() if line.strip()]
    if len(pins) != int(whole.group(1)):
        raise CheckError(f"{path}: {whole.group(1)} unannotated drivers counted, {len(pins)} listed")
    return pins


def check_annotation(folder, nets):
    """An unannotated driver may only be an output with no load, a tie cell's output or an input port with no load."""
    path = Path(folder) / "annotation_nets.tsv"
    lines = read_text(path).splitlines()
    if not lines or not re.fullmatch(r"end \d+ drivers", lines[-1]):
        raise CheckError(f"{path}: no end line, the session did not finish")
    listed = set(unannotated(folder))
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line")
        pin, net, loads = fields[0], fields[1], int(fields[2])
        listed.discard(pin)
        if loads == 0:
            continue
        drivers = nets.get(net, {}).get("drivers", [])
        if drivers and all(driver["master"].startswith(("TIEHI", "TIELO")) for driver in drivers):
            continue
        raise CheckError(f"{folder}: net {net} of {pin} has {loads} loads and no parasitics")
    if listed:
        raise CheckError(f"{path}: {len(listed)} unannotated drivers not listed, first {sorted(listed)[0]}")


# glitch half

def parse_liberty(path, cells):
    """Holding resistance of each output pin, in kOhm, from the slope of its transition tables against load."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*\(([^)]*)\)\s*;?|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?)', re.S)
    templates = {}
    stack = []
    position = 0
    header = {}
    group = None
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CheckError(f"{path}: unparsed text at offset {position}")
        position = match.end()
        if match.group(1):
            kind = match.group(1)
            name = match.group(2).strip().strip('"')
            stack.append([kind, name, {}, {}])
        elif match.group(3):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, name, attributes, lists = stack.pop()
            if kind == "lu_table_template":
                templates[name] = (attributes, lists)
            elif kind in ("rise_transition", "fall_transition") and len(stack) >= 3:
                pin = next((entry for entry in reversed(stack) if entry[0] in ("pin", "bus")), None)
                cell = next((entry for entry in reversed(stack) if entry[0] == "cell"), None)
                if pin is not None and cell is not None:
                    resistance = table_resistance(path, templates, name, attributes, lists)
                    key = (cell[1], pin[1])
                    side = "rise" if kind == "rise_transition" else "fall"
                    cells[key][side] = max(cells[key].get(side, 0.0), resistance)
                    cells[(cell[1], "*")][side] = max(cells[(cell[1], "*")].get(side, 0.0), resistance)
        elif match.group(4):
            if stack:
                stack[-1][3][match.group(4)] = match.group(5)
        else:
            value = match.group(7).strip().strip('"')
            if stack:
                stack[-1][2][match.group(6)] = value
            if len(stack) == 1:
                header[match.group(6)] = value
    if stack:
        raise CheckError(f"{path}: unbalanced braces at the end")
    return header


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def table_resistance(path, templates, template, attributes, lists):
    variables = {}
    indices = {}
    if template in templates:
        template_attributes, template_lists = templates[template]
        for number in ("1", "2"):
            if f"variable_{number}" in template_attributes:
                variables[number] = template_attributes[f"variable_{number}"]
            if f"index_{number}" in template_lists:
                indices[number] = numbers(template_lists[f"index_{number}"])
    for number in ("1", "2"):
        if f"index_{number}" in lists:
            indices[number] = numbers(lists[f"index_{number}"])
    if "values" not in lists:
        raise CheckError(f"{path}: a transition table without values")
    values = numbers(lists["values"])
    load_axis = next((number for number, variable in variables.items() if variable == "total_output_net_capacitance"), None)
    if load_axis is None or load_axis not in indices:
        raise CheckError(f"{path}: transition table {template} has no load axis")
    loads = indices[load_axis]
    if len(loads) < 2:
        raise CheckError(f"{path}: transition table {template} has one load point")
    if load_axis == "1" and "2" in indices:
        width = len(indices["2"])
        row = [values[index * width] for index in range(len(loads))]
    elif load_axis == "2":
        row = values[: len(loads)]
    else:
        row = values[: len(loads)]
    last = min(2, len(loads) - 1)
    slope = (row[last] - row[0]) / (loads[last] - loads[0])
    # 10 to 90 % of an RC edge takes ln 9 time constants
    return slope / math.log(9.0)


def parse_spef(path):
    nets = {}
    names = {}
    units = {"C": 1.0, "R": 1.0}
    current = None
    section = None
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("//"):
            continue
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            units["C"] = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            continue
        if line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            units["R"] = float(value) * {"OHM": 0.001, "KOHM": 1.0}[unit.upper()]
            continue
        if line.startswith("*NAME_MAP"):
            section = "names"
            continue
        if section == "names" and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
            parts = line.split()
            if len(parts) != 2:
                raise CheckError(f"{path}:{number}: unparsed name")
            names[parts[0]] = parts[1].replace("\\", "")
            continue
        if line.startswith("*PORTS"):
            section = "ports"
            continue
        if line.startswith("*D_NET"):
            parts = line.split()
            if len(parts) != 3:
                raise CheckError(f"{path}:{number}: unparsed net header")
            name = names.get(parts[1], parts[1].replace("\\", ""))
            current = {"total": float(parts[2]) * units["C"], "pairs": [], "coupling": defaultdict(float),
                       "edges": defaultdict(list), "driver": None, "distance": {}}
            nets[name] = current
            section = "net"
            continue
        if section not in ("net", "conn", "cap", "res"):
            continue
        if line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = "between"
            settle(current)
            current = None
        elif section == "conn":
            parts = line.split()
            if len(parts) < 3 or parts[0] not in ("*I", "*P"):
                raise CheckError(f"{path}:{number}: unparsed connection")
            if (parts[0] == "*I" and parts[2] == "O") or (parts[0] == "*P" and parts[2] == "I"):
                current["driver"] = parts[1]
        elif section == "cap":
            parts = line.split()
            if len(parts) == 4:
                current["pairs"].append((parts[1], parts[2], float(parts[3]) * units["C"]))
            elif len(parts) != 3:
                raise CheckError(f"{path}:{number}: unparsed capacitance")
        elif section == "res":
            parts = line.split()
            if len(parts) != 4:
                raise CheckError(f"{path}:{number}: unparsed resistance")
            value = float(parts[3]) * units["R"]
            current["edges"][parts[1]].append((parts[2], value))
            current["edges"][parts[2]].append((parts[1], value))
    if current is not None:
        raise CheckError(f"{path}: the last net has no *END")
    if not nets:
        raise CheckError(f"{path}: no nets")
    for net in nets.values():
        net["pairs"] = [(node, node_name(node, names), node_name(other, names), value) for node, other, value in net["pairs"]]
    return nets


def settle(net):
    """Wire resistance from the driver to each node of the net, in kOhm."""
    import heapq
    start = net["driver"]
    distance = {}
    if start is not None:
        queue = [(0.0, start)]
        while queue:
            value, node = heapq.heappop(queue)
            if node in distance:
                continue
            distance[node] = value
            for other, resistance in net["edges"].get(node, ()):
                if other not in distance:
                    heapq.heappush(queue, (value + resistance, other))
    net["distance"] = distance
    net["reach"] = max(distance.values(), default=0.0)
    net["edges"] = None


def node_name(node, names):
    base, _, suffix = node.rpartition(":")
    if not base:
        base, suffix = node, ""
    return names.get(base, base.replace("\\", "")), suffix


def resolve_couplings(spef, nets):
    """A coupling names a node of each net: the net's own node, an instance pin or a port."""
    pins = {}
    for name, net in nets.items():
        for entry in net["drivers"] + net["receivers"]:
            pins[entry["name"]] = name
    def owner(node):
        base, suffix = node
        if base in spef:
            return base
        return pins.get(f"{base}/{suffix}") or pins.get(base)
    for name, net in spef.items():
        elements = []
        for node, first, second, capacitance in net["pairs"]:
            one, two = owner(first), owner(second)
            if one is None or two is None:
                raise CheckError(f"{name}: coupling to a node of no known net, {first[0]}:{first[1]} {second[0]}:{second[1]}")
            other = two if one == name else one
            net["coupling"][other] += capacitance
            # a node that the resistance network does not reach counts at the net's far end
            elements.append((other, capacitance, net["distance"].get(node, net["reach"])))
        net["elements"] = elements
        net["pairs"] = None


def read_nets(path):
    lines = read_text(path).splitlines()
    if not lines or not re.fullmatch(r"end \d+ nets", lines[-1]):
        raise CheckError(f"{path}: no end line, the session did not finish")
    nets = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: unparsed line")
        drivers = []
        for entry in fields[1].split():
            parts = entry.split(":")
            if len(parts) < 5:
                raise CheckError(f"{path}:{number}: unparsed driver {entry}")
            master, clock, name, slew, value = parts[0], parts[1], ":".join(parts[2:-2]), parts[-2], parts[-1]
            drivers.append({"master": master, "name": name, "slew": float(slew), "value": value})
        receivers = []
        for entry in fields[2].split():
            parts = entry.split(":")
            if len(parts) < 3:
                raise CheckError(f"{path}:{number}: unparsed receiver {entry}")
            receivers.append({"master": parts[0], "clock": parts[1] == "1", "name": ":".join(parts[2:])})
        nets[fields[0]] = {"drivers": drivers, "receivers": receivers}
    return nets


TIGHT_PINS = {
    ("ICGx1_ASAP7_75t_R", "ENA"), ("ICGx1_ASAP7_75t_R", "SE"),
    ("ICGx1_ASAP7_75t_L", "ENA"), ("ICGx1_ASAP7_75t_L", "SE"),
    ("ICGx1_ASAP7_75t_SL", "ENA"), ("ICGx1_ASAP7_75t_SL", "SE"),
}
ASYNC_PINS = {"RESETN", "SETN"}
TIGHT_CLASSES = ("clock pin", "sram clock", "clock gate enable", "asynchronous reset")


def receiver_class(receiver, tight_macro_pins, data_macro_pins):
    master, pin = receiver["master"].rsplit("/", 1)
    if master == "port":
        return "output port"
    if receiver["clock"]:
        return "sram clock" if master.startswith("fakeram") else "clock pin"
    if (master, pin) in TIGHT_PINS:
        return "clock gate enable"
    if pin in ASYNC_PINS:
        return "asynchronous reset"
    if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        return "data input"
    for pattern in tight_macro_pins:
        if re.fullmatch(pattern, f"{master}/{pin}"):
            return "sram clock" if master.startswith("fakeram") else f"{master} clock gate enable"
    for pattern in data_macro_pins:
        if re.fullmatch(pattern, f"{master}/{pin}"):
            return "sram input" if master.startswith("fakeram") else f"{master} input"
    return None


def judge_glitch(args):
    libraries = defaultdict(dict)
    header = {}
    for path in args.libs:
        found = parse_liberty(path, libraries)
        header = header or found
    for key in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise"):
        if key not in header:
            raise CheckError(f"{args.libs[0]}: no {key}")
    swing = (float(header["slew_upper_threshold_pct_rise"]) - float(header["slew_lower_threshold_pct_rise"])) / 100.0
    spef = parse_spef(args.spef)
    nets = read_nets(Path(args.session) / "nets.tsv")
    check_annotation(args.session, nets)
    resolve_couplings(spef, nets)
    if "nom_voltage" not in header:
        raise CheckError(f"{args.libs[0]}: no nom_voltage")
    vdd = float(header["nom_voltage"])
    tight = args.tight_macro_pin
    data = args.data_macro_pin
    margins = {kind: {side: value * vdd for side, value in pair.items()}
               for kind, pair in (("data", args.margin_data), ("tight", args.margin_tight))}
    over = read_over_slice(args.over_slice) if args.over_slice else {}
    over_edge = fastest_edge(args.other_nets) if args.other_nets else 0.0
    rows = []
    failures = []
    unclassed = []
    skipped = []
    for name, net in nets.items():
        if args.supply and name in args.supply:
            skipped.append((name, "supply net"))
            continue
        if not net["drivers"]:
            raise CheckError(f"{name}: no driver")
        classes = []
        for receiver in net["receivers"]:
            label = receiver_class(receiver, tight, data)
            if label is None:
                unclassed.append(f"{name}: {receiver['master']}")
                continue
            classes.append(label)
        if name not in spef:
            if all(driver["master"].startswith("TIE") for driver in net["drivers"]):
                skipped.append((name, "tie cell with no wire"))
                continue
            if not net["receivers"]:
                skipped.append((name, "driver output with no load and no wire"))
                continue
            raise CheckError(f"{name}: not in the parasitics")
        parasitics = spef[name]
        driver = net["drivers"][0]
        if driver["master"] == "port/in":
            holding = libraries.get((args.port_driver, "Y"))
        elif driver["master"].startswith(("TIEHI", "TIELO")):
            # a tie cell has no tables; its output transistor is taken as strong as the weakest inverter's
            holding = libraries.get((args.tie_driver, "Y"))
        else:
            master, pin = driver["master"].rsplit("/", 1)
            holding = libraries.get((master, pin)) or libraries.get((master, re.sub(r"\[\d+\]$", "", pin)))
        if not holding or "rise" not in holding or "fall" not in holding:
            raise CheckError(f"{name}: no transition tables for driver {driver['master']}")
        derate = 1.0
        estimate = ""
        if driver["master"].startswith("fakeram") or any(label.startswith("sram") for label in classes):
            derate = args.macro_derate
            estimate = "estimate"
        total = parasitics["total"]
        extra = over.get(name, 0.0)
        edges = {}
        for other in parasitics["coupling"]:
            if other == name:
                continue
            source = nets.get(other)
            if source is None or not source["drivers"]:
                raise CheckError(f"{name}: aggressor {other} has no driver")
            if all(entry["value"] in ("0", "1") for entry in source["drivers"]):
                continue
            slew = min(entry["slew"] for entry in source["drivers"])
            if slew <= 0.0:
                raise CheckError(f"{other}: aggressor with no edge")
            edges[other] = slew / swing
        elements = [(capacitance, edges[other], wire, other) for other, capacitance, wire in parasitics["elements"] if other in edges]
        if extra > 0.0:
            if over_edge <= 0.0:
                raise CheckError(f"{name}: coupling to the other level with no edge of that level")
            elements.append((extra, over_edge / swing, parasitics["reach"], "wires of the other level"))
            total += extra
        coupled = sum(entry[0] for entry in elements)
        by_aggressor = defaultdict(float)
        for capacitance, _, _, other in elements:
            by_aggressor[other] += capacitance
        def peak_at(driver_resistance):
            peak = 0.0
            for capacitance, edge, wire, _ in elements:
                resistance = driver_resistance + wire
                constant = resistance * total
                if constant <= 0.0:
                    continue
                peak += vdd * resistance * capacitance / edge * (1.0 - math.exp(-edge / constant))
            return min(peak, vdd * coupled / total if total > 0 else 0.0)

        worst = None
        receiver_kind = "tight" if any(label.endswith(TIGHT_CLASSES) for label in classes) else "data"
        # the largest share of the driver's holding resistance at which both states meet the margin, 0 where even a
        # driver of no resistance leaves the net over it
        passing = 1.0
        for side, state, limit_key in (("rise", "held high", "high"), ("fall", "held low", "low")):
            driver_resistance = holding[side] * derate
            peak = peak_at(driver_resistance)
            margin = margins[receiver_kind][limit_key]
            entry = (peak / margin, peak, margin, state, receiver_kind, driver_resistance)
            if worst is None or entry[0] > worst[0]:
                worst = entry
            if peak > margin:
                if peak_at(0.0) > margin:
                    passing = 0.0
                else:
                    low, high = 0.0, 1.0
                    for _ in range(24):
                        middle = (low + high) / 2.0
                        if peak_at(driver_resistance * middle) > margin:
                            high = middle
                        else:
                            low = middle
                    passing = min(passing, low)
        aggressors = sorted(((value, other) for other, value in by_aggressor.items()), reverse=True)
        ratio, peak, margin, state, receiver_kind, resistance = worst
        rows.append((name, ratio, peak, margin, state, receiver_kind, ",".join(sorted(set(classes))) or "none",
                     driver["master"], resistance, parasitics["reach"], total, coupled, extra, estimate,
                     " ".join(f"{other}:{value:.2f}" for value, other in aggressors[:3]), passing))
        if ratio > 1.0:
            failures.append(f"{args.level} {args.label}: {name} {peak * 1000:.0f} mV {state} against {margin * 1000:.0f} mV ({receiver_kind}) {estimate}".rstrip())
    if unclassed:
        raise CheckError(f"{len(unclassed)} receivers that the screen cannot class, first {unclassed[0]}")
    rows.sort(key=lambda row: -row[1])
    out = Path(args.session) / "glitch_nets.tsv"
    with open(out, "w") as handle:
        handle.write("net\tpeak_over_margin\tpeak_V\tmargin_V\tstate\treceiver_margin\treceivers\tdriver\tholding_kohm\twire_kohm\ttotal_fF\tcoupled_fF\tother_level_fF\tmark\ttop_aggressors_fF\tpassing_share\n")
        for row in rows:
            handle.write("\t".join(f"{value:.4g}" if isinstance(value, float) else str(value) for value in row) + "\n")
        for name, reason in skipped:
            handle.write(f"{name}\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-\tnot screened: {reason}\t-\t-\n")
    counts = defaultdict(lambda: [0, 0])
    for row in rows:
        for label in row[6].split(","):
            counts[label][0] += 1
            counts[label][1] += row[1] > 1.0
    lines = [f"glitch screen of {args.level} {args.label}: {len(rows)} nets, {len(failures)} over margin, {len(skipped)} not screened"]
    lines.append("receiver class\tnets\tover margin")
    for label in sorted(counts):
        lines.append(f"{label}\t{counts[label][0]}\t{counts[label][1]}")
    sizable = sum(1 for row in rows if row[1] > 1.0 and row[-1] > 0.0)
    lines.append(f"over margin: {sizable} that a driver of less holding resistance brings under it, "
                 f"{len(failures) - sizable} that even a driver of no resistance leaves over it")
    lines.append("worst nets: net, peak/margin, peak V, margin V, state, margin, receivers, driver, holding kOhm, wire kOhm, total fF, coupled fF, other level fF, mark, aggressors fF")
    for row in rows[:10]:
        lines.append("\t".join(f"{value:.3g}" if isinstance(value, float) else str(value) for value in row[:-1]))
    return lines, failures


def fastest_edge(path):
    slews = [driver["slew"] for net in read_nets(path).values() for driver in net["drivers"]
             if driver["value"] not in ("0", "1") and driver["slew"] > 0.0]
    if not slews:
        raise CheckError(f"{path}: no switching driver")
    return min(slews)


def read_over_slice(path):
    extra = {}
    lines = read_text(path).splitlines()
    if not lines or not re.fullmatch(r"end \d+ nets", lines[-1]):
        raise CheckError(f"{path}: no end line")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: unparsed line")
        try:
            extra[fields[0]] = float(fields[2])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed capacitance")
    return extra


def margin_pair(text):
    low, high = (float(value) for value in text.split(","))
    return {"low": low, "high": high}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    delay = commands.add_parser("delay")
    delay.add_argument("--level", required=True)
    delay.add_argument("--runs", required=True)
    delay.add_argument("--sessions", nargs="+", required=True, help="MODE:CORNER")
    delay.add_argument("--reference", help="the sign-off timer's folder of MODE/CORNER/sta.tsv")
    delay.add_argument("--setup-corners", nargs="+", default=["SS"])
    delay.add_argument("--tolerance", type=float, required=True, help="ps")
    delay.add_argument("--annotation-from", nargs="*", default=[],
                       help="the levels' runs, whose unannotated drivers the flat run may share")
    glitch = commands.add_parser("glitch")
    glitch.add_argument("--level", required=True)
    glitch.add_argument("--label", required=True)
    glitch.add_argument("--session", required=True)
    glitch.add_argument("--spef", required=True)
    glitch.add_argument("--libs", nargs="+", required=True)
    glitch.add_argument("--margin-data", type=margin_pair, required=True, help="LOW,HIGH as fractions of VDD")
    glitch.add_argument("--margin-tight", type=margin_pair, required=True, help="LOW,HIGH as fractions of VDD")
    glitch.add_argument("--port-driver", required=True)
    glitch.add_argument("--tie-driver", required=True)
    glitch.add_argument("--macro-derate", type=float, required=True)
    glitch.add_argument("--tight-macro-pin", nargs="*", default=[], help="macro pins held to the tight margin, MASTER/PIN patterns")
    glitch.add_argument("--data-macro-pin", nargs="*", default=[], help="macro pins held to the data margin, MASTER/PIN patterns")
    glitch.add_argument("--supply", nargs="*", default=[])
    glitch.add_argument("--over-slice", help="extra coupling of each net to the other level's wires")
    glitch.add_argument("--other-nets", help="the other level's nets, whose fastest edge drives the coupling across levels")
    for command in (delay, glitch):
        command.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "delay":
            lines, failures = judge_delay(args)
        else:
            lines, failures = judge_glitch(args)
    except CheckError as error:
        print(f"crosstalk: {error}", file=sys.stderr)
        return 1
    lines.append("")
    lines.extend(failures or ["no failure"])
    lines.append(f"verdict: {'FAIL' if failures else 'PASS'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
