#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

from spare_cells import netlist_usage

MAX_LENGTH = 1500
MARGIN = 16
PROBES = 16
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            sys.exit(f"{path}: not a chain list")
        for number, line in enumerate(handle, 2):
            words = line.split("\t")
            if len(words) < 3:
                sys.exit(f"{path}:{number}: unparsed line")
            chain, position, name = int(words[0]), int(words[1]), words[2].strip()
            cells = chains.setdefault(chain, [])
            if position != len(cells) + 1:
                sys.exit(f"{path}:{number}: chain {chain} jumps to position {position}")
            cells.append(name.replace("\\", ""))
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def port_width(netlist, module, port):
    text = open(netlist).read()
    body = re.search(r"^module\s+" + module + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"{netlist}: no module {module}")
    found = re.search(r"^\s*(?:input|output)\s+\[(\d+):0\]\s+" + port + r"\s*;", body.group(1), re.M)
    if not found:
        sys.exit(f"{netlist}: module {module} has no port {port}")
    return int(found.group(1)) + 1


# The kit models only the regular threshold voltage. The low and super-low cells share its function, so the copy
# that the simulator reads names the regular cell.
def copy_netlist(source, target):
    pattern = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(pattern.sub(r"\1R\3", line))


# The kit's flops and latches switch their outputs in the same time step as their clock pin. On a routed netlist,
# whose clock tree cells have no delay either, a flop whose clock arrives a few events after its neighbour's could
# then take the neighbour's new value, an order that some simulators give. A copy of the models with a small delay on
# those outputs keeps every capture ahead of them, and leaves the clock gates' outputs undelayed.
FLOP_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:Q|QN), int_fwire_IQN?\);)", re.M)


def cell_models(out, flop_delay=0.0):
    models = [os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell", name) for name in CELL_MODELS]
    if not flop_delay:
        return models
    folder = os.path.join(out, "models")
    os.makedirs(folder, exist_ok=True)
    for index, path in enumerate(models):
        if "SEQ" not in path or not os.path.isfile(path):
            continue
        text, count = FLOP_OUTPUT.subn(rf"\1#({flop_delay:g}) \2", open(path).read())
        if count == 0:
            sys.exit(f"{path}: no flop outputs found to delay")
        models[index] = os.path.join(folder, os.path.basename(path))
        with open(models[index], "w") as handle:
            handle.write(text)
    return models


def pattern_of(chain, length):
    generator = random.Random(7919 * (chain + 1))
    return [generator.randint(0, 1) for _ in range(length)]


def plan_stimulus(chains):
    longest = max(len(cells) for cells in chains.values())
    window = longest + MARGIN
    timeline = {
        "window": window,
        "walking_one": window,
        "walking_zero": 3 * window + 1,
        "load": 4 * window + 2,
        "load_length": longest + PROBES,
    }
    timeline["probe_first"] = timeline["load"] + longest
    timeline["probes"] = PROBES
    timeline["cycles"] = timeline["load"] + timeline["load_length"] + window
    # flush, walking one, ones, walking zero, a random load that the probes read, unload
    streams = {}
    for chain in chains:
        stream = [0] * window + [1] + [0] * window + [1] * window + [0] + [1] * window
        stream += pattern_of(chain, timeline["load_length"]) + [0] * window
        assert len(stream) == timeline["cycles"]
        streams[chain] = stream
    return timeline, streams


def prepare(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for name in ("result.txt", "plan.json"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    design = "sirente_dtu" if arguments.level == "top" else "dtu_slice"
    bench = "scan_top_tb" if arguments.level == "top" else "scan_slice_tb"
    count = port_width(arguments.netlist, design, "scan_in")

    # chains by scan port, each cell as its instance path below the design; slice s owns chains 3s to 3s + 2
    chains = {}
    if arguments.level == "top":
        slice_chains = read_chains(arguments.slice_chains)
        per_slice = len(slice_chains)
        for instance in re.findall(r"^\s*dtu_slice\s+(\S+)\s*\(", open(arguments.netlist).read(), re.M):
            index = int(re.search(r"(\d+)$", instance).group(1))
            for chain, cells in slice_chains.items():
                chains[index * per_slice + chain] = [[instance, cell] for cell in cells]
        for chain, cells in read_chains(arguments.chains).items():
            if chain in chains:
                sys.exit(f"chain {chain} is listed both in the top and in a slice")
            chains[chain] = [[cell] for cell in cells]
    else:
        chains = {chain: [[cell] for cell in cells] for chain, cells in read_chains(arguments.chains).items()}
    missing = sorted(set(range(count)) - set(chains))
    extra = sorted(set(chains) - set(range(count)))
    if missing or extra:
        sys.exit(f"{design} has {count} scan inputs, but the chain lists give chains {sorted(chains)}")

    # netlists for the simulator, and scan cells that no chain lists, free spare cells aside
    netlists = []
    unlisted = {}
    spares = {}
    sources = [(design, arguments.netlist, arguments.chains)]
    if arguments.level == "top":
        sources.append(("dtu_slice", arguments.slice_netlist, arguments.slice_chains))
    for name, source, listing in sources:
        target = os.path.join(out, f"{name}.v")
        copy_netlist(source, target)
        netlists.append(target)
        cells = {cell.lstrip("\\") for cell in re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(", open(source).read(), re.M)}
        listed = {cell for cells_of_chain in read_chains(listing).values() for cell in cells_of_chain}
        patterns = " ".join(arguments.spares).split()
        free, _ = netlist_usage(source, patterns) if patterns else ({}, {})
        spare = {cell for cell in cells - listed if cell in free}
        unlisted[name] = sorted(cells - listed - spare)
        spares[name] = len(spare)

    timeline, streams = plan_stimulus(chains)
    with open(os.path.join(out, "stimulus.mem"), "w") as handle:
        for cycle in range(timeline["cycles"]):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(count))) + "\n")

    with open(os.path.join(out, "scan_plan.sv"), "w") as handle:
        handle.write("package scan_plan;\n\n")
        handle.write(f"  localparam int CHAINS = {count};\n")
        handle.write(f"  localparam int CYCLES = {timeline['cycles']};\n")
        handle.write(f"  localparam int PROBE_FIRST = {timeline['probe_first']};\n")
        handle.write(f"  localparam int PROBES = {PROBES};\n\n")
        handle.write("endpackage\n")

    # cell states in chain order, position 1 first
    with open(os.path.join(out, "scan_probe.sv"), "w") as handle:
        handle.write("module scan_probe;\n\n")
        handle.write("  task automatic dump(input int result, input int cycle);\n")
        for chain in range(count):
            cells = ",\n      ".join(".".join([f"{bench}.dut"] + [verilog_name(part) for part in path] + ["QN"])
                                       for path in chains[chain])
            handle.write(f'    $fwrite(result, "state %0d {chain} %b\\n", cycle, {{\n      {cells}}});\n')
        handle.write("  endtask\n\nendmodule\n")

    models = cell_models(out, arguments.flop_delay)
    memories = [os.path.normpath(os.path.join(ROOT, arguments.sources, "tb", "models", name))
                for name in ("dtu_sram_fault_pkg.sv", "fakeram7_64x256.sv")]
    files = models + memories + netlists + [os.path.join(out, "scan_plan.sv"), os.path.join(out, "scan_probe.sv"),
                                            os.path.join(ROOT, "tests", "scan", "scan_tb.sv")]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    plan = {"level": arguments.level, "bench": bench, "timeline": timeline, "unlisted": unlisted,
            "chains": {str(chain): {"cells": [" ".join(path) for path in chains[chain]], "stream": streams[chain]}
                       for chain in range(count)}}
    with open(os.path.join(out, "plan.json"), "w") as handle:
        json.dump(plan, handle)
    print(f"{design}: {count} chains, {timeline['cycles']} shift cycles, bench {bench}")
    for name, number in spares.items():
        if number:
            print(f"{name}: {number} free spare scan cells in no chain, left out")


def read_result(path, count, cycles):
    outputs, states = {}, {}
    finished = False
    if not os.path.isfile(path):
        return None, None, False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["out"] and len(words) == 3 and len(words[2]) == count:
            outputs[int(words[1])] = words[2][::-1]
        elif words[:1] == ["state"] and len(words) == 4:
            states[(int(words[1]), int(words[2]))] = words[3]
        elif words == ["end"]:
            finished = True
        else:
            sys.exit(f"{path}:{number}: unparsed line")
    finished = finished and sorted(outputs) == list(range(cycles + 1))
    return outputs, states, finished


def shifts(arrivals):
    if not arrivals:
        return "none"
    if len(arrivals) <= 3:
        return ", ".join(str(value) for value in arrivals)
    return f"{arrivals[0]}, {arrivals[1]} and {len(arrivals) - 2} more"


def describe(values):
    seen = sorted(set(values))
    return "/".join(seen) if seen else "nothing"


def check_chain(chain, cells, stream, outputs, states, timeline):
    length = len(cells)
    polarity = length % 2
    window = timeline["window"]
    out = [outputs[cycle][chain] for cycle in range(timeline["cycles"] + 1)]
    faults = []

    def expected(bit):
        return str(bit ^ polarity)

    if length > MAX_LENGTH:
        faults.append(f"longer than {MAX_LENGTH}")

    # flush to zeros
    flushed = out[length:window + 1]
    if any(value != expected(0) for value in flushed):
        faults.append(f"after the flush scan_out shows {describe(flushed)}, not {expected(0)}")

    # walking one and walking zero
    arrivals = {}
    for name, start, background in (("one", timeline["walking_one"], 0), ("zero", timeline["walking_zero"], 1)):
        span = range(start + 1, start + window + 1)
        flipped = [cycle - start for cycle in span if out[cycle] == expected(1 - background)]
        unknown = [cycle for cycle in span if out[cycle] not in "01"]
        arrivals[name] = flipped
        if unknown:
            faults.append(f"walking {name}: scan_out unknown in {len(unknown)} cycles")
        elif len(set(out[cycle] for cycle in span)) == 1:
            arrivals[name] = []
            faults.append(f"walking {name}: scan_out stuck at {out[start + 1]}")
        elif not flipped:
            faults.append(f"walking {name} never arrived")
        elif flipped != [length]:
            faults.append(f"walking {name} arrived after {shifts(flipped)} shifts, not {length}")

    # whole stream, bit by bit
    compared = range(length, timeline["cycles"] + 1)
    stream_errors = sum(1 for cycle in compared if out[cycle] != expected(stream[cycle - length]))
    if stream_errors:
        faults.append(f"stream {stream_errors} of {len(compared)} bits wrong")

    # each cell against its place in the chain list
    wrong = set()
    for probe in range(timeline["probe_first"], timeline["probe_first"] + timeline["probes"]):
        state = states.get((probe, chain))
        if state is None or len(state) != length:
            faults.append(f"no cell states at cycle {probe}")
            break
        for position in range(1, length + 1):
            if state[position - 1] != str(stream[probe - position] ^ (position % 2)):
                wrong.add(position)
    if wrong:
        first = min(wrong)
        faults.append(f"order {len(wrong)} of {length} cells wrong, first at position {first} ({cells[first - 1]})")

    polarity_name = "inverted" if polarity else "not inverted"
    summary = (f"chain {chain}: {length} cells, {polarity_name}, walking one {shifts(arrivals['one'])}, "
               f"walking zero {shifts(arrivals['zero'])}, stream {stream_errors} wrong, order {len(wrong)} wrong")
    return faults, summary


def check(arguments):
    out = os.path.abspath(arguments.out)
    plan_path = os.path.join(out, "plan.json")
    if not os.path.isfile(plan_path):
        sys.exit(f"FAIL no plan in {out}")
    plan = json.load(open(plan_path))
    timeline = plan["timeline"]
    count = len(plan["chains"])
    outputs, states, finished = read_result(os.path.join(out, "result.txt"), count, timeline["cycles"])
    if not finished:
        print(f"FAIL the simulation did not finish its {timeline['cycles']} shift cycles")
        print(f"0 passed, {count} failed")
        sys.exit(1)

    passed = failed = 0
    for design, cells in plan["unlisted"].items():
        if cells:
            failed += 1
            print(f"FAIL {design}: {len(cells)} scan cells in no chain, first {cells[0]}")
    for chain in range(count):
        entry = plan["chains"][str(chain)]
        faults, summary = check_chain(chain, entry["cells"], entry["stream"], outputs, states, timeline)
        if faults:
            failed += 1
            print(f"FAIL {summary}: " + "; ".join(faults))
        else:
            passed += 1
            print(f"PASS {summary}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the bench inputs for one level")
    setup.add_argument("--level", choices=("slice", "top"), required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--slice-netlist", help="the slice netlist that stands in each slice of the top")
    setup.add_argument("--slice-chains")
    setup.add_argument("--sources", default=ROOT, help="the folder holding tb/models")
    setup.add_argument("--flop-delay", type=float, default=0.0, help="ns on every flop and latch output")
    setup.add_argument("--spares", nargs="*", default=[],
                       help="name patterns of spare cells, whose free scan cells no chain holds")
    setup.add_argument("--out", required=True)
    review = commands.add_parser("check", help="check the simulation against the chain lists")
    review.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if arguments.level == "top" and not (arguments.slice_netlist and arguments.slice_chains):
            parser.error("the top needs --slice-netlist and --slice-chains")
        prepare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
