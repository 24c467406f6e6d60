#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_shift import CELL_MODELS, FLOW_HOME, copy_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
BUSY = ["wr_valid", "axi_awvalid", "axi_wvalid"]
LEAST_ANNOTATED = 95.0


DESIGN = os.path.join(ROOT, "designs", "sirente_dtu.json")


# paths in a design description are from the repository's root
def design_files(path=DESIGN):
    with open(os.path.join(ROOT, path)) as handle:
        design = json.load(handle)
    return design, [os.path.join(ROOT, path) for path in design["bench"]["files"]]


def memory_models(sources=ROOT):
    return [os.path.normpath(os.path.join(ROOT, sources, "tb", "models", name))
            for name in ("dtu_sram_fault_pkg.sv", "fakeram7_64x256.sv")]


def prepare(arguments):
    design, bench = design_files(arguments.design)
    memories = memory_models(arguments.sources)
    models = [os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell", name) for name in CELL_MODELS]

    # RTL, for the windows, with the cell library for the clock gate behind its wrapper
    rtl = os.path.join(arguments.out, "rtl")
    os.makedirs(rtl, exist_ok=True)
    files = [path for path in models if "SEQ" in path] + memories + [os.path.join(ROOT, path) for path in design["files"]] + bench
    write_list(os.path.join(rtl, "files.f"), files)

    # netlists, for the activity, with the low and super-low threshold cells run on the regular models
    netlist = os.path.join(arguments.out, "netlist")
    os.makedirs(netlist, exist_ok=True)
    copies = []
    for name, source in (("sirente_dtu", arguments.top_netlist), ("dtu_slice", arguments.slice_netlist)):
        target = os.path.join(netlist, f"{name}.v")
        copy_netlist(source, target)
        copies.append(target)
    package = os.path.normpath(os.path.join(ROOT, arguments.sources, "rtl", "dtu_pkg.sv"))
    write_list(os.path.join(netlist, "files.f"), models + memories + [package] + copies + bench)
    print(f"simulation lists in {rtl} and {netlist}")


def write_list(path, files):
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"missing {name}")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def read_vcd(path, wanted):
    """Value changes of the wanted signals, as {name: [(time, value)]}, and the last time."""
    scope, codes, changes, time = [], {}, {name: [] for name in wanted}, 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$timescale") and line.split()[1:3] != ["1", "ps"]:
                raise ValueError(f"{path}: times are not in ps ({line.strip()})")
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                words = line.split()
                name = ".".join(scope + [words[4]])
                if name in wanted:
                    codes.setdefault(words[3], []).append(name)
            elif line.startswith("$enddefinitions"):
                break
        missing = [name for name in wanted if not any(name in names for names in codes.values())]
        if missing:
            raise ValueError(f"{path}: no {', '.join(missing)}")
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] in "01xzXZ" and line[1:].strip() in codes:
                for name in codes[line[1:].strip()]:
                    changes[name].append((time, line[0]))
    return changes, time


def stretches(changes, end, busy):
    """Spans in which busy(values) holds throughout, as (start, stop)."""
    events = sorted({time for signal in changes.values() for time, _ in signal})
    values = {name: "x" for name in changes}
    position = {name: 0 for name in changes}
    spans, start = [], None
    for time in events:
        for name, signal in changes.items():
            while position[name] < len(signal) and signal[position[name]][0] == time:
                values[name] = signal[position[name]][1]
                position[name] += 1
        if busy(values):
            if start is None:
                start = time
        elif start is not None:
            spans.append((start, time))
            start = None
    if start is not None:
        spans.append((start, end))
    return spans


def windows(arguments):
    period = int(round(arguments.period_ns * 1000))
    gates = [f"dtu_tb.dut.u_slice{index}.u_entry_gate.enable" for index in range(arguments.slices)]
    ports = [f"dtu_tb.pins.{name}" for name in BUSY]
    try:
        changes, end = read_vcd(arguments.vcd, ports + gates)
    except ValueError as error:
        sys.exit(f"FAIL windows: {error}")

    # full load: the longest stretch with wr_valid high, less the fill ahead of the bench's rate window
    loaded = stretches({"wr_valid": changes[ports[0]]}, end, lambda values: values["wr_valid"] == "1")
    # idle: no write, no AXI request and every slice's entry gate closed
    idle = stretches(changes, end, lambda values: all(value == "0" for value in values.values()))
    if not loaded or not idle:
        sys.exit("FAIL windows: no stretch with traffic, or none without")
    start, stop = max(loaded, key=lambda span: span[1] - span[0])
    full = (start + arguments.fill_cycles * period, stop)
    start, stop = max(idle, key=lambda span: span[1] - span[0])
    quiet = (start + arguments.settle_cycles * period, stop)
    plan = {"period_ps": period, "end_ps": end, "full": full, "idle": quiet}
    if arguments.origin:
        plan = {"source": f"derived by scripts/idle_power.py windows from {arguments.origin}", **plan}
    failed = False
    for name, least in (("full", arguments.least_full_cycles), ("idle", arguments.least_idle_cycles)):
        cycles = (plan[name][1] - plan[name][0]) / period
        print(f"{name} window: {plan[name][0] / 1000:.1f} to {plan[name][1] / 1000:.1f} ns, {cycles:.0f} cycles")
        if cycles < least:
            print(f"FAIL {name} window: {cycles:.0f} cycles, fewer than {least}")
            failed = True
    with open(arguments.out, "w") as handle:
        json.dump(plan, handle)
        handle.write("\n")
    return 1 if failed else 0


def window_bound(arguments):
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    print(plan[arguments.window][0 if arguments.bound == "from" else 1])
    return 0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Header lines, duration, and the net records of each scope, as {scope: {net: record}}."""
    header, scopes, stack, duration = [], {}, [], None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text == "(SAIFILE":
                header.append(line)
                stack.append(None)
            elif text.startswith("(INSTANCE"):
                stack.append(unescape(text.split(None, 1)[1]))
            elif text in ("(NET", "(PORT"):
                stack.append(None)
            elif set(text) == {")"}:
                if len(text) > len(stack):
                    raise ValueError(f"{path}: unbalanced brackets")
                del stack[len(stack) - len(text):]
            elif not any(stack):
                header.append(line)
                if text.startswith("(DURATION"):
                    duration = int(text.split()[1].rstrip(")"))
            else:
                found = re.match(r"\((\S+) (\(T0 .*\))\)$", text)
                if not found:
                    raise ValueError(f"{path}: cannot read '{text[:80]}'")
                scope = "/".join(name for name in stack if name)
                scopes.setdefault(scope, {})[unescape(found.group(1))] = found.group(2)
    if duration is None or stack:
        raise ValueError(f"{path}: no DURATION, or unbalanced brackets")
    return header, duration, scopes


def read_outputs(path, module):
    """(instance, output pin, net) of every standard cell in the module."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module {module}")
    found = []
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(1), re.M | re.S):
        if not STANDARD_CELL.match(master):
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if pin in OUTPUT_PINS and net:
                found.append((name.lstrip("\\"), pin, net.lstrip("\\").strip()))
    return found


def pins(arguments):
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    start, stop = plan[arguments.window]
    try:
        header, duration, scopes = read_saif(arguments.saif)
        top_outputs = read_outputs(arguments.top_netlist, "sirente_dtu")
        slice_outputs = read_outputs(arguments.slice_netlist, "dtu_slice")
    except (OSError, ValueError) as error:
        print(f"FAIL activity: {error}")
        return 1
    scope = arguments.scope
    slices = sorted(name.split("/")[-1] for name in scopes
                    if re.fullmatch(re.escape(scope) + r"/u_slice\d+", name))
    total = annotated = 0
    lines = list(header)
    lines.append(f"(INSTANCE {escape(scope.split('/')[0])}\n")
    for part in scope.split("/")[1:]:
        lines.append(f"(INSTANCE {escape(part)}\n")

    def cells(records, outputs):
        nonlocal total, annotated
        by_instance = {}
        for instance, pin, net in outputs:
            total += 1
            if net in records:
                annotated += 1
                by_instance.setdefault(instance, []).append(f"({pin} {records[net]})")
        for instance, entries in by_instance.items():
            lines.append(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")

    cells(scopes.get(scope, {}), top_outputs)
    for name in slices:
        lines.append(f"(INSTANCE {escape(name)}\n")
        cells(scopes.get(f"{scope}/{name}", {}), slice_outputs)
        lines.append(")\n")
    lines.append(")\n" * (len(scope.split("/")) + 1))
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    share = 100.0 * annotated / total if total else 0.0
    state = "PASS" if share >= LEAST_ANNOTATED and len(slices) > 0 else "FAIL"
    print(f"{state} activity: {annotated} of {total} cell outputs ({share:.1f} %) found in {arguments.saif}, "
          f"{len(slices)} slices")
    # a run that ended before the window closed, on a failure or a different cycle count, is no measurement
    if abs(duration - (stop - start)) > plan["period_ps"]:
        print(f"FAIL activity: {duration / 1000:.1f} ns recorded of a {(stop - start) / 1000:.1f} ns window")
        state = "FAIL"
    return 0 if state == "PASS" else 1


def standard_cell_power(path):
    with open(path) as handle:
        groups = json.load(handle)
    return groups["Total"]["total"] - groups["Macro"]["total"], groups


def read_plan(path):
    with open(path) as handle:
        plan = json.load(handle)
    for name in ("full", "idle"):
        start, stop = plan[name]
        if not stop > start:
            raise ValueError(f"{name} window ends before it starts")
    return plan


def check(arguments):
    lines = []
    results = []
    try:
        plan = read_plan(arguments.plan)
        fixed = read_plan(arguments.fixed)
    except (OSError, ValueError, KeyError, TypeError) as error:
        plan = fixed = None
        results.append(f"FAIL windows: {error}")
    if plan is not None:
        period = plan["period_ps"]
        kind = "placed" if arguments.estimate else "final"
        lines.append("Activity comes from the bench's workload run on the netlists (the routed slice in every slice and "
                     f"the top's {kind} netlist), in two windows of that run:")
        for name in ("full", "idle"):
            start, stop = plan[name]
            lines.append(f"  {name}: {start / 1000:.1f} to {stop / 1000:.1f} ns, {(stop - start) / period:.0f} cycles")
            held = list(fixed[name]) == list(plan[name]) and fixed["period_ps"] == period
            results.append(f"{'PASS' if held else 'FAIL'} {name} window: {start / 1000:.1f} to {stop / 1000:.1f} ns"
                           + ("" if held else f", not the fixed {fixed[name][0] / 1000:.1f} to {fixed[name][1] / 1000:.1f} ns"))
    wires = "wires estimated from its placement" if arguments.estimate else "extracted parasitics"
    lines.append("Power is that of the standard cells (the SRAM macros left out), with the slice's extracted "
                 f"parasitics and the top's {wires}. The idle share is judged at {arguments.judged}.")
    if arguments.estimate:
        lines.append("note: the top has no clock tree yet, so its clock power is that of unbuffered nets, and the "
                     "figures are estimates.")
    lines.append("")
    lines.append("corner\tfull load (mW)\tidle (mW)\tidle share")
    measured = {}
    for corner, full_path, idle_path in arguments.corner:
        try:
            full, full_groups = standard_cell_power(full_path)
            idle, idle_groups = standard_cell_power(idle_path)
        except (OSError, ValueError, KeyError) as error:
            results.append(f"FAIL {corner}: {error}")
            continue
        if full <= 0:
            results.append(f"FAIL {corner}: no full-load power")
            continue
        measured[corner] = {"full": full * 1e3, "idle": idle * 1e3}
        share = 100.0 * idle / full
        lines.append(f"{corner}\t{full * 1e3:.2f}\t{idle * 1e3:.2f}\t{share:.1f} %")
        for group in ("Sequential", "Combinational", "Clock"):
            lines.append(f"  {group.lower()}\t{full_groups[group]['total'] * 1e3:.2f}\t{idle_groups[group]['total'] * 1e3:.2f}")
        if corner == arguments.judged:
            results.append(f"{'PASS' if share <= arguments.limit else 'FAIL'} idle power at {corner}: {share:.1f} % of full "
                           f"load ({idle * 1e3:.2f} of {full * 1e3:.2f} mW), limit {arguments.limit:g} %")
    if not any(arguments.judged in line for line in results):
        results.append(f"FAIL idle power at {arguments.judged}: not measured")
    for window, corner, bound in arguments.bound or []:
        figure = measured.get(corner, {}).get(window)
        if figure is None:
            results.append(f"FAIL {window} power at {corner}: not measured")
            continue
        results.append(f"{'PASS' if figure <= float(bound) else 'FAIL'} {window} power at {corner}: "
                       f"{figure:.2f} mW, at most {float(bound):g} mW")
    failed = sum(line.startswith("FAIL") for line in results)
    lines += [""] + results + [f"{len(results) - failed} passed, {failed} failed"]
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--slice-netlist", required=True)
    command.add_argument("--design", default=DESIGN, help="the design description naming the RTL and the bench")
    command.add_argument("--sources", default=ROOT, help="the folder holding rtl/ and tb/")
    command.add_argument("--out", required=True)

    command = commands.add_parser("windows")
    command.add_argument("--vcd", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--slices", type=int, default=8)
    command.add_argument("--period-ns", type=float, default=1.0)
    command.add_argument("--fill-cycles", type=int, default=6000, help="writes that the workload pushes ahead of its rate window")
    command.add_argument("--settle-cycles", type=int, default=16)
    command.add_argument("--least-full-cycles", type=int, default=2000)
    command.add_argument("--least-idle-cycles", type=int, default=256)
    command.add_argument("--origin", help="the run that the windows come from, written into them")

    command = commands.add_parser("bound")
    command.add_argument("--plan", required=True)
    command.add_argument("--window", choices=("full", "idle"), required=True)
    command.add_argument("--bound", choices=("from", "to"), required=True)

    command = commands.add_parser("pins")
    command.add_argument("--saif", required=True)
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--slice-netlist", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--window", choices=("full", "idle"), required=True)
    command.add_argument("--scope", default="dtu_tb/dut")
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    command.add_argument("--plan", required=True)
    command.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FULL", "IDLE"))
    command.add_argument("--fixed", required=True, help="the fixed windows that every run must use")
    command.add_argument("--bound", nargs=3, action="append", metavar=("WINDOW", "CORNER", "MW"),
                         help="most standard-cell power of a window at a corner")
    command.add_argument("--judged", default="SS")
    command.add_argument("--limit", type=float, default=15.0)
    command.add_argument("--estimate", action="store_true", help="the top is placed, not routed")
    command.add_argument("--report", required=True)

    arguments = parser.parse_args()
    handlers = {"prepare": prepare, "windows": windows, "bound": window_bound, "pins": pins, "check": check}
    return handlers[arguments.command](arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
