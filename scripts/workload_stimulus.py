#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from idle_power import design_files, memory_models, write_list  # noqa: E402
from scan_shift import CELL_MODELS, FLOW_HOME  # noqa: E402

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)\s*,?\s*$")
COLUMNS = ["port", "direction", "width", "changes", "toggles", "inputs digest"]


def prepare(arguments):
    design, bench = design_files(arguments.design)
    models = [os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell", name)
              for name in CELL_MODELS if "SEQ" in name]
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    os.makedirs(arguments.out, exist_ok=True)
    write_list(os.path.join(arguments.out, "files.f"), models + memory_models(arguments.sources) + rtl + bench)
    print(f"simulation list in {arguments.out}")
    return 0


def top_ports(path, module):
    """The ports of the top module in declaration order, as [(name, direction)]."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{module}\b(.*?)\);", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    ports = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0]
        found = PORT.match(line)
        if found:
            ports.append((found.group(2), found.group(1)))
        elif re.match(r"\s*(input|output|inout)\b", line):
            raise ValueError(f"{path}: cannot read the port declaration '{line.strip()}'")
    if not ports:
        raise ValueError(f"{path}: no ports read for {module}")
    return ports


# An input's digest covers every change with its time, so a stimulus that moves by a cycle differs even where the
# counts agree.
def read_trace(path, scope, names):
    """Counts and input digests of the named signals of one scope, and the last time of the trace."""
    wanted, widths = {}, {}
    with open(path) as handle:
        stack = []
        for line in handle:
            if line.startswith("$timescale") and line.split()[1:3] != ["1", "ps"]:
                raise ValueError(f"{path}: times are not in ps ({line.strip()})")
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var") and ".".join(stack) == scope:
                words = line.split()
                if words[4] in names:
                    wanted.setdefault(words[3], []).append(words[4])
                    widths[words[4]] = int(words[2])
            elif line.startswith("$enddefinitions"):
                break
        else:
            raise ValueError(f"{path}: the trace ends in its header")
        missing = [name for name in names if name not in widths]
        if missing:
            raise ValueError(f"{path}: no {', '.join(missing)} in {scope}")

        values = {name: None for name in widths}
        changes = {name: 0 for name in widths}
        toggles = {name: 0 for name in widths}
        digests = {name: hashlib.sha256() for name in widths}
        time = 0
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                continue
            if head in "bB":
                words = line[1:].split()
                if len(words) != 2:
                    raise ValueError(f"{path}: unreadable change at {time} ps: {line.strip()[:40]}")
                value, code = words
            elif head in "01xzXZ":
                value, code = head, line[1:].strip()
            else:
                continue
            for name in wanted.get(code, ()):
                width = widths[name]
                value = value.lower()
                value = value.rjust(width, value[0] if value[0] in "xz" else "0")[-width:]
                before = values[name]
                if before == value:
                    continue
                if before is not None:
                    changes[name] += 1
                    toggles[name] += sum(old != new for old, new in zip(before, value))
                values[name] = value
                digests[name].update(f"{time} {value}\n".encode())
    return widths, changes, toggles, {name: digest.hexdigest() for name, digest in digests.items()}, time


def activity(arguments):
    ports = top_ports(os.path.join(arguments.sources, "rtl", f"{arguments.module}.sv"), arguments.module)
    widths, changes, toggles, digests, end = read_trace(arguments.vcd, arguments.scope, [name for name, _ in ports])
    rows = [[name, direction, str(widths[name]), str(changes[name]), str(toggles[name]),
             digests[name] if direction == "input" else "-"] for name, direction in ports]
    return rows, end


def record(arguments):
    try:
        rows, end = activity(arguments)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL port activity: {error}")
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/workload_stimulus.py record from {arguments.origin}\n")
        handle.write(f"# run end {end} ps\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"{len(rows)} ports of {arguments.vcd}, run end {end} ps, in {arguments.out}")
    return 0


def read_reference(path):
    end, rows = None, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("# run end "):
            end = int(line.split()[3])
        elif line.startswith("#") or line == "\t".join(COLUMNS):
            continue
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}: line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            rows[fields[0]] = fields
    if end is None or not rows:
        raise ValueError(f"{path}: no run end or no ports")
    return end, rows


def ports(arguments):
    results = []
    try:
        reference_end, reference = read_reference(arguments.reference)
        rows, end = activity(arguments)
    except (OSError, ValueError) as error:
        results.append(f"FAIL port activity: {error}")
        rows, end, reference, reference_end = [], None, {}, None
    if end is not None:
        results.append(f"{'PASS' if end == reference_end else 'FAIL'} run end: {end} ps"
                       + ("" if end == reference_end else f", not {reference_end} ps"))
    for row in rows:
        name = row[0]
        expected = reference.pop(name, None)
        if expected is None:
            results.append(f"FAIL {name}: not in the reference")
            continue
        differing = [f"{column} {found} against {held}" for column, found, held in zip(COLUMNS[1:-1], row[1:-1], expected[1:-1])
                     if found != held]
        if row[-1] != expected[-1]:
            differing.append("another value sequence")
        if differing:
            results.append(f"FAIL {name}: " + ", ".join(differing))
        else:
            results.append(f"PASS {name}: {row[3]} changes, {row[4]} toggles"
                           + (", same value sequence" if row[1] == "input" else ""))
    for name in reference:
        results.append(f"FAIL {name}: in the reference, not at the top's ports")
    failed = sum(line.startswith("FAIL") for line in results)
    results.append(f"{len(results) - failed} passed, {failed} failed")
    text = "\n".join(results) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def windows(arguments):
    results = []
    try:
        with open(arguments.plan) as handle:
            plan = json.load(handle)
        with open(arguments.fixed) as handle:
            fixed = json.load(handle)
        for name in ("period_ps", "end_ps"):
            held = plan[name] == fixed[name]
            results.append(f"{'PASS' if held else 'FAIL'} {name.replace('_ps', '')}: {plan[name] / 1000:g} ns"
                           + ("" if held else f", not the fixed {fixed[name] / 1000:g} ns"))
        for name in ("full", "idle"):
            (start, stop), (fixed_start, fixed_stop) = plan[name], fixed[name]
            held = [start, stop] == [fixed_start, fixed_stop]
            results.append(f"{'PASS' if held else 'FAIL'} {name} window: {start / 1000:.1f} to {stop / 1000:.1f} ns"
                           + ("" if held else f", not the fixed {fixed_start / 1000:.1f} to {fixed_stop / 1000:.1f} ns"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        results.append(f"FAIL windows: {error}")
    failed = sum(line.startswith("FAIL") for line in results)
    results.append(f"{len(results) - failed} passed, {failed} failed")
    text = "\n".join(results) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--design", required=True, help="the design description naming the RTL and the bench")
    command.add_argument("--sources", required=True, help="the folder holding rtl/ and tb/")
    command.add_argument("--out", required=True)

    for name in ("record", "ports"):
        command = commands.add_parser(name)
        command.add_argument("--vcd", required=True)
        command.add_argument("--sources", required=True, help="the folder holding the top's RTL, for its ports")
        command.add_argument("--module", default="sirente_dtu")
        command.add_argument("--scope", default="dtu_tb.dut")
        if name == "record":
            command.add_argument("--origin", required=True, help="the run that the reference comes from")
            command.add_argument("--out", required=True)
        else:
            command.add_argument("--reference", required=True)
            command.add_argument("--report", required=True)

    command = commands.add_parser("windows")
    command.add_argument("--plan", required=True, help="the windows that the trace gives")
    command.add_argument("--fixed", required=True, help="the windows that the power check holds")
    command.add_argument("--report", required=True)

    arguments = parser.parse_args()
    handlers = {"prepare": prepare, "record": record, "ports": ports, "windows": windows}
    return handlers[arguments.command](arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
