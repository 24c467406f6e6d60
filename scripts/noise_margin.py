#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ["SS", "TT", "FF"]
SUPPLIES = {"VDD", "VSS"}
DC_STEPS = 1000
DC_TOLERANCE = 1e-3
RAMP_START = 2e-9
RAMP_TIME = 100e-9
RAMP_STEPS = 5000
GLITCH_WIDTHS = [20, 40]
GLITCH_POINTS = 25
FANOUT = 4
DECK_TIMEOUT = 120

# The kit's model cards carry BSIM-CMG options that the OSDI module does not have. These four are ignored with a
# warning and change no DC figure. Any other ignored parameter fails the deck.
IGNORED_PARAMETERS = {"version", "coremod", "capmod", "nseg"}

# The BSIM-CMG module cannot meet ngspice's default current tolerance of 1 pA at some nodes of these cells, and the
# transient then stops with a timestep too small. A tolerance of 100 pA and a 20 ps step run most decks. The few that
# still stop, or warn of a singular matrix, run with the next set of options. Every set gives VIL and VIH of the
# gates checked by DC sweep within 0.2 mV of it.
RAMP_OPTIONS = ["abstol=1e-10 method=gear", "abstol=1e-10", "abstol=1e-10 method=gear rshunt=1e12",
                "abstol=1e-10 rshunt=1e12"]

# Each input of a gate is swept with its own group at the non-controlling level and every other group at the
# controlling one, so the output follows the swept input alone.
GATES = {
    "INVx1": ("and-or", [["A"]]),
    "NAND2x1": ("and-or", [["A", "B"]]),
    "NAND3x1": ("and-or", [["A", "B", "C"]]),
    "NOR2x1": ("and-or", [["A"], ["B"]]),
    "NOR3x1": ("and-or", [["A"], ["B"], ["C"]]),
    "AND2x2": ("and-or", [["A", "B"]]),
    "AO21x1": ("and-or", [["A1", "A2"], ["B"]]),
    "AO22x1": ("and-or", [["A1", "A2"], ["B1", "B2"]]),
    "AO32x1": ("and-or", [["A1", "A2", "A3"], ["B1", "B2"]]),
    "AO221x1": ("and-or", [["A1", "A2"], ["B1", "B2"], ["C"]]),
    "AO332x1": ("and-or", [["A1", "A2", "A3"], ["B1", "B2", "B3"], ["C1", "C2"]]),
    "OA222x2": ("or-and", [["A1", "A2"], ["B1", "B2"], ["C1", "C2"]]),
    "OR5x1": ("and-or", [["A"], ["B"], ["C"], ["D"], ["E"]]),
}
DC_CHECKED = {"INVx1", "NAND3x1", "NOR3x1"}

# CLK low opens the master latch of SDFHx1, so the scan mux that D drives reaches the latch node. ENA high keeps the
# clock gate's latch at 1, so its NAND passes CLK.
REGISTER_PROBES = [
    {"cell": "SDFHx1", "pin": "D", "group": "data", "held": {"CLK": 0, "SE": 0, "SI": 0}, "latch": "sweep"},
    {"cell": "SDFHx1", "pin": "CLK", "group": "clock", "held": {"D": 0, "SE": 0, "SI": 0}, "latch": None},
    {"cell": "ICGx1", "pin": "CLK", "group": "clock", "held": {"ENA": 1, "SE": 0},
     "latch": "with ``ENA`` held, CLK only opens and closes the enable latch, so the latch node has no transfer curve "
              "against CLK. CLK reaches the latch's clocked transistors directly and through the inverter in the "
              "table, whose margins cover that path."},
    {"cell": "ICGx1", "pin": "ENA", "group": "clock", "held": {"CLK": 0, "SE": 0}, "latch": None},
]


class InputError(Exception):
    pass


class ConvergenceError(InputError):
    pass


def gate_probes():
    probes = []
    for cell, (form, groups) in GATES.items():
        on, off = (1, 0) if form == "and-or" else (0, 1)
        for group in groups:
            for pin in group:
                held = {other: on if other in group else off for members in groups for other in members
                        if other != pin}
                probes.append({"cell": cell, "pin": pin, "group": "data", "held": held, "latch": None})
    return probes


# liberty headers

def corner_conditions(liberty_dir, corner, flavours):
    found = {}
    for flavour in flavours:
        vt = FLAVOURS[flavour]
        for group in ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]:
            paths = sorted(Path(liberty_dir).glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if not paths:
                raise InputError(f"liberty {liberty_dir}: no {group} library for {vt} at {corner}")
            path = paths[0]
            opener = gzip.open if path.suffix == ".gz" else open
            try:
                with opener(path, "rt") as handle:
                    head = handle.read(20000)
            except OSError as error:
                raise InputError(f"liberty {path}: cannot read ({error.strerror or error})")
            voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;", head, re.M)
            temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.eE+]+)\s*;", head, re.M)
            if not voltage or not temperature:
                raise InputError(f"liberty {path}: no nom_voltage or nom_temperature in its header")
            found[path.name] = (float(voltage.group(1)), float(temperature.group(1)))
    values = set(found.values())
    if len(values) != 1:
        listing = ", ".join(f"{name} {v} V {t} C" for name, (v, t) in sorted(found.items()))
        raise InputError(f"liberty: the {corner} libraries disagree ({listing})")
    vdd, temperature = values.pop()
    return {"name": corner, "vdd": vdd, "temperature": temperature}


# cell netlists

def read_netlist(path, cells):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"netlist {path}: cannot read ({error.strerror or error})")
    joined = []
    for line in lines:
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:]
        else:
            joined.append(line)
    subcircuits = {}
    current = None
    for line in joined:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        if words[0].lower() == ".subckt":
            current = words[1]
            subcircuits[current] = [line]
        elif current:
            subcircuits[current].append(line)
            if words[0].lower() == ".ends":
                current = None
    if current:
        raise InputError(f"netlist {path}: subcircuit {current} has no .ends")
    result = {}
    for cell in cells:
        if cell not in subcircuits:
            raise InputError(f"netlist {path}: no subcircuit {cell}")
        result[cell] = read_cell(path, cell, subcircuits)
    return result


def read_cell(path, cell, subcircuits):
    lines = subcircuits[cell]
    ports = lines[0].split()[2:]
    devices = []
    parasitics = {}
    for line in lines[1:-1]:
        words = line.split()
        kind = words[0][0].lower()
        if kind == "m":
            drain, gate, source, bulk, model = words[1:6]
            devices.append({"name": words[0], "d": drain, "g": gate, "s": source, "model": model,
                            "type": "n" if model.lower().startswith("nmos") else "p"})
        elif kind == "x":
            model = words[-1]
            if model not in subcircuits:
                raise InputError(f"netlist {path}: {cell} calls {model}, which is not defined")
            parasitics[model] = words[2:-1]
        elif kind not in "cr":
            raise InputError(f"netlist {path}: {cell} has an element of unknown kind: {words[0]}")
    if not devices:
        raise InputError(f"netlist {path}: {cell} has no transistors")

    # every node of one extracted net, including the pin, maps to that net
    net_of = {}
    for model, nodes in parasitics.items():
        net = model.split("%", 1)[1]
        for node in nodes:
            net_of[node] = net
    for port in ports:
        net_of.setdefault(port, port)
    for device in devices:
        for terminal in "dgs":
            device[terminal + "net"] = net_of.setdefault(device[terminal], device[terminal])

    text = []
    for model in parasitics:
        text += [runtime_line(line) for line in subcircuits[model]]
    text += [runtime_line(line) for line in lines]
    return {"name": cell, "ports": ports, "devices": devices, "text": text}


def runtime_line(line):
    line = re.sub(r"\s\$\S+", "", line)
    words = line.split()
    if words and words[0][0] in "mM":
        # the OSDI BSIM-CMG takes the fin count and has no W, which ngspice would refuse
        words = ["N" + words[0]] + [word for word in words[1:] if not word.upper().startswith("W=")]
        line = " ".join(words)
    return line


# stages driven by a pin

def channel_region(cell, start):
    region = {start["name"]}
    nets = set()
    queue = [start]
    while queue:
        device = queue.pop()
        for terminal in ("dnet", "snet"):
            net = device[terminal]
            if net in SUPPLIES or net in nets:
                continue
            nets.add(net)
            for other in cell["devices"]:
                if other["name"] not in region and net in (other["dnet"], other["snet"]):
                    region.add(other["name"])
                    queue.append(other)
    return region, nets


def stages(cell, pin):
    gated = [device for device in cell["devices"] if device["gnet"] == pin]
    if not gated:
        raise InputError(f"{cell['name']}: pin {pin} drives no transistor gate")
    outputs = [port for port in cell["ports"] if port not in SUPPLIES]
    found = []
    seen = set()
    for device in gated:
        if device["name"] in seen:
            continue
        region, nets = channel_region(cell, device)
        seen |= region
        driven = [net for net in sorted(nets) if any(other["gnet"] == net for other in cell["devices"])
                  or net in outputs]
        if len(driven) != 1:
            raise InputError(f"{cell['name']}: the stage that {pin} drives through {device['name']} has "
                             f"{len(driven)} output nets ({', '.join(driven) or 'none'})")
        found.append(classify(cell, pin, region, driven[0]))
    return found


def classify(cell, pin, region, output):
    members = [device for device in cell["devices"] if device["name"] in region]
    receivers = [device for device in cell["devices"] if device["gnet"] == output]
    probe = receivers[0]["g"] if receivers else output
    storage = False
    for receiver in receivers:
        _, receiver_nets = channel_region(cell, receiver)
        if any(device["gnet"] in receiver_nets for device in members):
            storage = True
    if storage:
        kind = "latch"
    elif len(members) == 2 and all(device["gnet"] == pin for device in members) \
            and {device["type"] for device in members} == {"n", "p"}:
        kind = "inverter"
    else:
        kind = "gate"
    return {"kind": kind, "net": output, "probe": probe, "devices": len(members)}


# decks

def write_cells(folder, flavour, cells):
    path = folder / f"cells_{flavour}.sp"
    text = []
    for cell in cells.values():
        text += cell["text"] + [""]
    path.write_text("\n".join(text) + "\n")
    return path


def instance(name, cell, connections):
    pins = [connections.get(port, f"{name}_{port}".lower()) for port in cell["ports"]]
    return f"{name} {' '.join(pins)} {cell['name']}"


def sweep_deck(job):
    corner, cell, probe, found = job["corner"], job["cell"], job["probe"], job["stages"]
    vdd = corner["vdd"]
    connections = {"VDD": "vdd", "VSS": "vss", probe["pin"]: "swept"}
    lines = [f"noise margin {job['method']} {cell['name']} {probe['pin']} {corner['name']}",
             f".include {job['model']}",
             f".include {job['cells']}",
             f".temp {corner['temperature']:g}",
             f"vdd vdd 0 {vdd:g}",
             "vss vss 0 0"]
    for pin, level in probe["held"].items():
        if pin not in cell["ports"]:
            raise InputError(f"{cell['name']}: held input {pin} is not a pin")
        connections[pin] = f"held_{pin.lower()}"
        lines.append(f"vheld_{pin.lower()} held_{pin.lower()} 0 {level * vdd:g}")
    unheld = [port for port in cell["ports"] if port not in connections and port != "Y"
              and any(device["gnet"] == port for device in cell["devices"])]
    if unheld:
        raise InputError(f"{cell['name']}: input {', '.join(unheld)} is neither swept nor held")
    lines.append(instance("x1", cell, connections))
    probes = " ".join(f"v(x1.{stage['probe'].lower()})" if stage["probe"] not in cell["ports"]
                      else f"v(x1_{stage['probe'].lower()})" for stage in found)
    if job["method"] == "dc":
        lines += ["vswept swept 0 0",
                  ".control",
                  f"dc vswept 0 {vdd:g} {vdd / DC_STEPS:g}",
                  f"wrdata {job['name']}.dat v(swept) {probes}"]
    else:
        step = RAMP_TIME / RAMP_STEPS
        lines += [f".options {job['options']}",
                  f"vswept swept 0 pwl(0 0 {RAMP_START:g} 0 {RAMP_START + RAMP_TIME:g} {vdd:g})",
                  ".control",
                  f"tran {step:g} {RAMP_START + RAMP_TIME:g} 0 {step:g}",
                  "linearize",
                  f"wrdata {job['name']}.dat v(swept) {probes}"]
    lines += [".endc", ".end"]
    return "\n".join(lines) + "\n"


def glitch_deck(job):
    corner, cell, vdd = job["corner"], job["cell"], job["corner"]["vdd"]
    base = 2 * job["width"] * 1e-12
    start = 20e-12
    stop = start + base + 150e-12
    rest = 0.0 if job["side"] == "low" else vdd
    sign = 1.0 if job["side"] == "low" else -1.0
    lines = [f"noise margin glitch {cell['name']} {job['side']} {job['width']} ps {corner['name']}",
             f".include {job['model']}",
             f".include {job['cells']}",
             f".temp {corner['temperature']:g}",
             f"vdd vdd 0 {vdd:g}",
             "vss vss 0 0"]
    for index, height in enumerate(job["heights"]):
        peak = rest + sign * height
        lines.append(f"vin{index} in{index} 0 pwl(0 {rest:g} {start:g} {rest:g} {start + base / 2:g} {peak:g} "
                     f"{start + base:g} {rest:g})")
        lines.append(instance(f"xdut{index}", cell, {"VDD": "vdd", "VSS": "vss", "A": f"in{index}",
                                                      "Y": f"out{index}"}))
        for load in range(FANOUT):
            lines.append(instance(f"xload{index}_{load}", cell, {"VDD": "vdd", "VSS": "vss", "A": f"out{index}",
                                                                  "Y": f"end{index}_{load}"}))
    measure = "min" if job["side"] == "low" else "max"
    lines += [".control",
              f"tran 0.1p {stop:g} 0 0.2p"]
    lines += [f"meas tran peak{index} {measure} v(out{index})" for index in range(len(job["heights"]))]
    lines += [".endc", ".end"]
    return "\n".join(lines) + "\n"


def run_deck(folder, name, text, timeout):
    (folder / f"{name}.sp").write_text(text)
    try:
        result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, capture_output=True, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise InputError("ngspice: not found on PATH")
    except subprocess.TimeoutExpired:
        raise InputError(f"deck {folder / name}.sp: ngspice did not finish in {timeout:g} s")
    log = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(log)
    problems = []
    convergence = []
    for line in log.splitlines():
        ignored = re.search(r"unrecognized parameter \((\w+)\) - ignored", line)
        if ignored and ignored.group(1).lower() not in IGNORED_PARAMETERS:
            problems.append(line.strip())
        elif re.search(r"timestep too small|singular matrix|no convergence", line, re.I):
            convergence.append(line.strip())
        elif re.search(r"\berror\b|can't find model|unknown model|unable to find|simulation interrupted", line,
                       re.I):
            problems.append(line.strip())
    if problems or (result.returncode != 0 and not convergence):
        first = problems[0] if problems else log.strip().splitlines()[-1] if log.strip() else "no output"
        raise InputError(f"deck {folder / name}.sp: ngspice exit {result.returncode}: {first}")
    if convergence:
        raise ConvergenceError(f"deck {folder / name}.sp: ngspice exit {result.returncode}: {convergence[0]}")
    return log


def run_sweep(job):
    attempts = [None] if job["method"] == "dc" else RAMP_OPTIONS
    for options in attempts:
        try:
            run_deck(job["folder"], job["name"], sweep_deck(dict(job, options=options)), job["timeout"])
            break
        except ConvergenceError as error:
            if options == attempts[-1]:
                raise InputError(f"{error}, and so with every set of options")
    job["options"] = options
    deck = f"deck {job['folder'] / job['name']}.sp"
    path = job["folder"] / f"{job['name']}.dat"
    try:
        rows = [[float(value) for value in line.split()] for line in path.read_text().splitlines() if line.strip()]
    except (OSError, ValueError) as error:
        raise InputError(f"{deck}: unreadable sweep {path} ({error})")
    if job["method"] == "dc":
        expected, first, last = DC_STEPS + 1, 0.0, job["corner"]["vdd"]
    else:
        expected = round((RAMP_START + RAMP_TIME) / (RAMP_TIME / RAMP_STEPS)) + 1
        first, last = RAMP_START, RAMP_START + RAMP_TIME
    columns = 2 * (len(job["stages"]) + 1)
    if len(rows) != expected or any(len(row) != columns for row in rows) or abs(rows[-1][0] - last) > 1e-6 * last:
        raise InputError(f"{deck}: {len(rows)} of {expected} points, ending at {rows[-1][0] if rows else 0:g} of "
                         f"{last:g}, so ngspice did not finish it")
    rows = [row for row in rows if row[0] >= first * (1 - 1e-6)]
    inputs = [row[1] for row in rows]
    return [unity_gain(job, stage, inputs, [row[2 * index + 3] for row in rows])
            for index, stage in enumerate(job["stages"])]


def unity_gain(job, stage, inputs, outputs):
    vdd = job["corner"]["vdd"]
    where = f"{job['cell']['name']} {job['probe']['pin']} to net {stage['net']} at {job['corner']['name']}"
    if outputs[0] < 0.9 * vdd or outputs[-1] > 0.1 * vdd:
        raise InputError(f"curve {where}: no unity-gain point, because the output does not switch "
                         f"({outputs[0]:.3f} V to {outputs[-1]:.3f} V)")
    middles = [(inputs[i] + inputs[i + 1]) / 2 for i in range(len(inputs) - 1)]
    gains = [(outputs[i + 1] - outputs[i]) / (inputs[i + 1] - inputs[i]) for i in range(len(inputs) - 1)]
    falling = []
    rising = []
    for i in range(len(gains) - 1):
        before, after = gains[i] + 1, gains[i + 1] + 1
        if before * after < 0 or (before != 0 and after == 0):
            crossing = middles[i] + (middles[i + 1] - middles[i]) * before / (before - after)
            (falling if before > 0 else rising).append(crossing)
    if not falling or not rising or max(rising) < min(falling):
        sides = "either side" if not falling and not rising else "one side"
        raise InputError(f"curve {where}: no unity-gain point on {sides}")
    vil, vih = min(falling), max(rising)
    return dict(stage, vil=vil, vih=vih, low=vil, high=vdd - vih, gain=min(gains))


def run_glitch(job):
    vdd = job["corner"]["vdd"]
    heights = [vdd * step / (GLITCH_POINTS - 1) for step in range(GLITCH_POINTS)]
    first = glitch_pass(job, heights, "coarse")
    if first is None:
        return None
    lower = heights[first - 1] if first > 0 else 0.0
    fine = [lower + (heights[first] - lower) * step / (GLITCH_POINTS - 1) for step in range(GLITCH_POINTS)]
    second = glitch_pass(job, fine, "fine")
    if second is None:
        raise InputError(f"glitch {job['name']}: the fine pass between {lower:.4f} V and {heights[first]:.4f} V "
                         f"does not reach VDD/2, while the coarse pass did")
    return fine[second]


def glitch_pass(job, heights, label):
    vdd = job["corner"]["vdd"]
    pass_job = dict(job, heights=heights, name=f"{job['name']}_{label}")
    log = run_deck(job["folder"], pass_job["name"], glitch_deck(pass_job), job["timeout"])
    peaks = {}
    for line in log.splitlines():
        found = re.match(r"\s*peak(\d+)\s*=\s*([-0-9.eE+]+)", line)
        if found:
            peaks[int(found.group(1))] = float(found.group(2))
    if sorted(peaks) != list(range(len(heights))):
        raise InputError(f"deck {job['folder'] / pass_job['name']}.sp: {len(peaks)} of {len(heights)} peaks "
                         f"measured, so ngspice did not finish it")
    crossed = [(peaks[i] <= vdd / 2) if job["side"] == "low" else (peaks[i] >= vdd / 2) for i in range(len(heights))]
    if True not in crossed:
        return None
    first = crossed.index(True)
    if not all(crossed[first:]):
        raise InputError(f"deck {job['folder'] / pass_job['name']}.sp: the output crosses VDD/2 at "
                         f"{heights[first]:.4f} V but not at every higher peak")
    return first


def run_all(jobs, work, workers):
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {pool.submit(work, job): job["name"] for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except InputError as error:
                failures.append(str(error))
    if failures:
        raise InputError("\nFAIL ".join(sorted(failures)))
    return results


# tables

def millivolts(value):
    return f"{value * 1000:.0f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def stage_label(stage):
    names = {"gate": "gate", "latch": "latch input", "inverter": "inverter"}
    return f"{names[stage['kind']]}, {stage['devices']} transistors"


def held_text(probes):
    if len(probes) > 1:
        form = GATES[probes[0]["cell"]][0]
        return "own group 1, others 0" if form == "and-or" else "own group 0, others 1"
    if not probes[0]["held"]:
        return "none"
    return ", ".join(f"``{pin}`` = {level}" for pin, level in probes[0]["held"].items())


def rows_of(probes, margins, corners, flavours):
    # one row per cell and stage, each figure the smallest over the cell's swept inputs
    rows = []
    for corner in corners:
        for cell, pins, members, index, stage in row_keys(probes):
            figures = []
            for side in ["low", "high"]:
                for flavour in flavours:
                    figures.append(millivolts(min(margins[(corner["name"], flavour, cell, pin)][index][side]
                                                  for pin in pins)))
            rows.append([corner["name"], f"``{cell}``", ", ".join(pins), stage_label(stage), held_text(members)]
                        + figures)
    return rows


def row_keys(probes):
    keys = []
    for probe in probes:
        for index, stage in enumerate(probe["stages"]):
            for key in keys:
                if key[0] == probe["cell"] and key[3] == index and probe["cell"] in GATES:
                    key[1].append(probe["pin"])
                    key[2].append(probe)
                    break
            else:
                keys.append((probe["cell"], [probe["pin"]], [probe], index, stage))
    return keys


def smallest(probes, margins, corner, side):
    entries = [(margins[(corner["name"], flavour, probe["cell"], probe["pin"])][index][side], flavour, probe)
               for probe in probes for index in range(len(probe["stages"])) for flavour in FLAVOURS
               if (corner["name"], flavour, probe["cell"], probe["pin"]) in margins]
    value, flavour, probe = min(entries, key=lambda entry: entry[0])
    return f"{millivolts(value)} ({100 * value / corner['vdd']:.1f} %)", f"``{probe['cell']}/{probe['pin']}`` {flavour}"


def write_rst(path, corners, flavours, probes, margins, dc_apart, dynamic, skipped, version):
    lines = [".. generated by scripts/noise_margin.py, written again by make noise-margins", ""]
    netlists = ", ".join(f"``asap7sc7p5t_28_{flavour}.sp``" for flavour in flavours)
    models = ", ".join(f"``7nm_{corner['name']}.pm``" for corner in corners)
    lines += [f"Generated by ``scripts/noise_margin.py`` with {version} from the kit's extracted cell netlists "
              f"({netlists}) and BSIM-CMG models ({models}). The supply and temperature of each corner are those "
              f"of the Liberty headers.", ""]
    lines += list_table(["corner", "VDD (V)", "temperature (C)"],
                        [[corner["name"], f"{corner['vdd']:g}", f"{corner['temperature']:g}"] for corner in corners])

    lines += [f"Each input is ramped from 0 to VDD in {RAMP_TIME * 1e9:g} ns with the other inputs held, slowly "
              f"enough that the first stage it drives follows its DC transfer curve while the latches keep their "
              f"state. The stage is found in the netlist as the transistors that the input gates and those that "
              f"share channel nets with them, and its output is the one net among them that gates another "
              f"transistor. VIL and VIH are the unity-gain points of that output (dVout/dVin = -1). The low margin, "
              f"for a net held low, is VIL, and the high margin, for a net held high, is VDD - VIH. A DC sweep of "
              f"{', '.join(f'``{cell}``' for cell in sorted(DC_CHECKED))} gives VIL and VIH within "
              f"{dc_apart * 1000:.2f} mV of the ramp at every corner and flavour. A DC sweep cannot serve "
              f"``SDFHx1`` and ``ICGx1``, because ngspice loses convergence in their latches or lets a latch flip "
              f"between two points of the sweep.", ""]
    lines += ["A gate's input is swept with the other inputs of its own group at the non-controlling level and every "
              "other group at the controlling level (own group 1, others 0 for AND-OR cells), and its row gives the "
              "smallest margin over its inputs. Held levels are in units of VDD, and the margins in mV.", ""]
    header = ["corner", "cell", "inputs", "stage", "held"] + [f"low {flavour}" for flavour in flavours] + \
        [f"high {flavour}" for flavour in flavours]

    groups = [(group, title) for group, title in [("data", "Data inputs of gates and registers."),
                                                   ("clock", "Clock pins and the clock gate's enable.")]
              if any(probe["group"] == group for probe in probes)]
    for group, title in groups:
        members = [probe for probe in probes if probe["group"] == group]
        lines += [title, ""]
        lines += list_table(header, rows_of(members, margins, corners, flavours))

    lines += ["The smallest margin of each group and corner over its inputs and flavours.", ""]
    rows = []
    for group, _ in groups:
        members = [probe for probe in probes if probe["group"] == group]
        for corner in corners:
            low, low_at = smallest(members, margins, corner, "low")
            high, high_at = smallest(members, margins, corner, "high")
            rows.append([group, corner["name"], low, low_at, high, high_at])
    lines += list_table(["inputs", "corner", "low (mV)", "at", "high (mV)", "at"], rows)

    if skipped:
        lines += ["Stages not swept:", ""]
        lines += [f"- ``{cell}/{pin}`` into its latch: {reason}" for cell, pin, reason in skipped]
        lines.append("")

    if dynamic:
        corner = dynamic["corner"]
        lines += [f"The dynamic margin is the peak of a triangular glitch at the input of ``INVx1`` with a fanout of "
                  f"{FANOUT} ``INVx1`` at {corner['name']} at which the output first reaches VDD/2. The width is taken "
                  f"at half the peak, so the triangle's base is twice as long. The DC margin is given beside it, in "
                  f"mV.", ""]
        rows = []
        for flavour in flavours:
            key = (corner["name"], flavour, "INVx1", "A")
            for width in GLITCH_WIDTHS:
                low = dynamic["results"][(flavour, width, "low")]
                high = dynamic["results"][(flavour, width, "high")]
                rows.append([flavour, f"{width}", millivolts(margins[key][0]["low"]),
                             millivolts(low) if low is not None else "not reached at VDD",
                             millivolts(margins[key][0]["high"]),
                             millivolts(high) if high is not None else "not reached at VDD"])
        lines += list_table(["flavour", "width (ps)", "low DC", "low dynamic", "high DC", "high dynamic"], rows)

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def ngspice_version():
    try:
        result = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=30)
    except (FileNotFoundError, subprocess.TimeoutExpired):
        raise InputError("ngspice: not found on PATH")
    found = re.search(r"ngspice-(\S+)", result.stdout)
    if not found:
        raise InputError("ngspice: no version in the output of ngspice -v")
    return f"ngspice {found.group(1)}"


def main():
    parser = argparse.ArgumentParser(description="Unity-gain noise margins of receiver stages in ngspice.")
    parser.add_argument("--netlists", required=True, help="folder of asap7sc7p5t_28_{R,L,SL}.sp")
    parser.add_argument("--models", required=True, help="folder of 7nm_{SS,TT,FF}.pm")
    parser.add_argument("--osdi", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the NLDM Liberty files")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS), choices=list(FLAVOURS))
    parser.add_argument("--cells", nargs="+", help="cells to sweep; all if none")
    parser.add_argument("--dynamic-corner", default="SS")
    parser.add_argument("--no-dynamic", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=DECK_TIMEOUT, help="seconds for one deck")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # ngspice's own threads would double the cores that the jobs take
    (out / ".spiceinit").write_text(f"osdi {Path(args.osdi).resolve()}\nset num_threads=1\n")
    report = []
    try:
        version = ngspice_version()
        corners = [corner_conditions(args.liberty, corner, args.flavours) for corner in args.corners]
        chosen = [probe for probe in gate_probes() + REGISTER_PROBES if not args.cells or probe["cell"] in args.cells]
        if not chosen:
            raise InputError(f"no probe for the cells {' '.join(args.cells)}")
        names = sorted({probe["cell"] for probe in chosen})

        # netlists and stages
        cells = {}
        for flavour in args.flavours:
            cells[flavour] = read_netlist(Path(args.netlists) / f"asap7sc7p5t_28_{flavour}.sp",
                                          [f"{name}_ASAP7_75t_{flavour}" for name in names])
            write_cells(out, flavour, cells[flavour])
        for name, (_, groups) in GATES.items():
            if name in names:
                ports = set(cells[args.flavours[0]][f"{name}_ASAP7_75t_{args.flavours[0]}"]["ports"])
                inputs = {pin for group in groups for pin in group}
                if inputs != ports - SUPPLIES - {"Y"}:
                    raise InputError(f"{name}: its groups name {' '.join(sorted(inputs))}, its inputs are "
                                     f"{' '.join(sorted(ports - SUPPLIES - {'Y'}))}")
        probes = []
        skipped = []
        for probe in chosen:
            per_flavour = [stages(cells[flavour][f"{probe['cell']}_ASAP7_75t_{flavour}"], probe["pin"])
                           for flavour in args.flavours]
            signature = [[(stage["kind"], stage["net"], stage["probe"]) for stage in found] for found in per_flavour]
            if any(entry != signature[0] for entry in signature):
                raise InputError(f"{probe['cell']}/{probe['pin']}: the stages differ between flavours ({signature})")
            swept = []
            for stage in per_flavour[0]:
                if stage["kind"] == "latch" and probe["latch"] != "sweep":
                    if not probe["latch"]:
                        raise InputError(f"{probe['cell']}/{probe['pin']}: drives a latch node ({stage['net']}) "
                                         f"that has no rule")
                    skipped.append((probe["cell"], probe["pin"], probe["latch"]))
                    report.append(f"SKIP {probe['cell']}/{probe['pin']} latch node {stage['net']}")
                    continue
                swept.append(stage)
            probes.append(dict(probe, stages=swept))

        # ramps, and dc sweeps of the simple gates beside them
        jobs = []
        for corner in corners:
            model = (Path(args.models) / f"7nm_{corner['name']}.pm").resolve()
            for flavour in args.flavours:
                for probe in probes:
                    methods = ["ramp", "dc"] if probe["cell"] in DC_CHECKED else ["ramp"]
                    for method in methods:
                        jobs.append({"name": f"{method}_{corner['name']}_{flavour}_{probe['cell']}_{probe['pin']}",
                                     "method": method, "folder": out, "corner": corner, "probe": probe,
                                     "cell": cells[flavour][f"{probe['cell']}_ASAP7_75t_{flavour}"],
                                     "stages": probe["stages"], "model": model, "timeout": args.timeout,
                                     "cells": (out / f"cells_{flavour}.sp").resolve(),
                                     "key": (corner["name"], flavour, probe["cell"], probe["pin"])})
        results = run_all(jobs, run_sweep, args.jobs)
        margins = {job["key"]: results[job["name"]] for job in jobs if job["method"] == "ramp"}
        dc_apart = 0.0
        for job in jobs:
            key = " ".join(job["key"])
            for index, stage in enumerate(results[job["name"]]):
                options = f" ({job['options']})" if job["options"] else ""
                report.append(f"PASS {job['method']} {key} {stage['kind']} {stage['net']}: VIL {stage['vil']:.4f} V "
                              f"VIH {stage['vih']:.4f} V low {stage['low']:.4f} V high {stage['high']:.4f} V "
                              f"peak gain {stage['gain']:.2f}{options}")
                if job["method"] == "dc":
                    ramp = margins[job["key"]][index]
                    apart = max(abs(ramp["vil"] - stage["vil"]), abs(ramp["vih"] - stage["vih"]))
                    dc_apart = max(dc_apart, apart)
                    if apart > DC_TOLERANCE:
                        raise InputError(f"ramp {key}: VIL or VIH lies {apart * 1000:.2f} mV from the DC sweep, "
                                         f"more than {DC_TOLERANCE * 1000:g} mV")

        # glitches at one corner
        dynamic = None
        if not args.no_dynamic:
            corner = next((entry for entry in corners if entry["name"] == args.dynamic_corner), None)
            if corner is None or "INVx1" not in names:
                raise InputError(f"glitches need INVx1 and the corner {args.dynamic_corner} among those run")
            model = (Path(args.models) / f"7nm_{corner['name']}.pm").resolve()
            jobs = []
            for flavour in args.flavours:
                for width in GLITCH_WIDTHS:
                    for side in ["low", "high"]:
                        jobs.append({"name": f"glitch_{corner['name']}_{flavour}_{width}_{side}", "folder": out,
                                     "corner": corner, "cell": cells[flavour][f"INVx1_ASAP7_75t_{flavour}"],
                                     "width": width, "side": side, "model": model, "timeout": args.timeout,
                                     "cells": (out / f"cells_{flavour}.sp").resolve(),
                                     "key": (flavour, width, side)})
            results = run_all(jobs, run_glitch, args.jobs)
            dynamic = {"corner": corner, "results": {job["key"]: results[job["name"]] for job in jobs}}
            for job in jobs:
                value = dynamic["results"][job["key"]]
                text = f"{value:.4f} V" if value is not None else "not reached at VDD"
                report.append(f"PASS glitch {corner['name']} {job['key'][0]} {job['width']} ps {job['side']}: {text}")

        write_rst(args.rst, corners, args.flavours, probes, margins, dc_apart, dynamic, skipped, version)
    except InputError as error:
        report.append(f"FAIL {error}")
        Path(args.report).write_text("\n".join(report) + "\n")
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    Path(args.report).write_text("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
