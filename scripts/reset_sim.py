#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from idle_power import memory_models  # noqa: E402
from scan_shift import cell_models, copy_netlist  # noqa: E402

BENCHES = {"slice": "reset_slice_tb", "top": "reset_top_tb"}
DESIGNS = {"slice": "dtu_slice", "top": "sirente_dtu"}
OUTPUTS = {
    "slice": ["rec_credit", "ev_valid", "ev_last", "ctl_init_done", "bist_fail[0]", "bist_fail[1]", "bist_fail[2]",
              "scan_out"],
    "top": ["wr_ready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "scan_out[43:0]", "reg_ack",
            "scan_out[44]"],
}
PHASES = ["reset", "clear", "traffic"]


def prepare(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "simulation.log")
    if os.path.exists(log):
        os.remove(log)

    models = cell_models(out, arguments.flop_delay)
    memories = memory_models(arguments.sources)
    if arguments.netlist:
        design = [os.path.normpath(os.path.join(ROOT, arguments.sources, "rtl", "dtu_pkg.sv"))]
        sources = [(DESIGNS[arguments.level], arguments.netlist)]
        if arguments.level == "top":
            sources.append(("dtu_slice", arguments.slice_netlist))
        for name, source in sources:
            target = os.path.join(out, f"{name}.v")
            copy_netlist(source, target)
            design.append(target)
    else:
        # the cell library is read for the clock gate behind its wrapper
        models = [path for path in models if "SEQ" in path]
        description = arguments.design or os.path.join("designs", f"{DESIGNS[arguments.level]}.json")
        with open(os.path.join(ROOT, description)) as handle:
            design = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    files = models + memories + design + [os.path.join(ROOT, "tests", "reset", "reset_tb.sv")]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(os.path.join(out, "plan.json"), "w") as handle:
        json.dump({"level": arguments.level, "bench": BENCHES[arguments.level],
                   "netlist": bool(arguments.netlist)}, handle)
    kind = "netlist" if arguments.netlist else "RTL"
    print(f"{DESIGNS[arguments.level]} ({kind}): bench {BENCHES[arguments.level]}")


def check(arguments):
    out = os.path.abspath(arguments.out)
    plan = json.load(open(os.path.join(out, "plan.json")))
    log = os.path.join(out, "simulation.log")
    if not os.path.isfile(log):
        print("FAIL the simulation wrote no log")
        print("0 passed, 1 failed")
        sys.exit(1)

    results, notes, finished, problems = [], {}, False, []
    for number, line in enumerate(open(log, errors="replace"), 1):
        words = line.split()
        if words[:1] != ["reset"]:
            if re.search(r"\b(error|fatal)\b", line, re.I):
                problems.append(f"line {number}: {line.strip()}")
            continue
        if words[1] == "result" and len(words) == 7:
            results.append((words[2], words[3], int(words[4]), int(words[5]), float(words[6])))
        elif words[1] in ("wr_ready", "ctl_init_done") and len(words) == 3:
            notes["ready"] = (words[1], int(words[2]))
        elif words[1] == "scan_out" and len(words) == 3:
            unknown = [str(bit) for bit, value in enumerate(reversed(words[2])) if value not in "01"]
            notes["scan_out"] = ", ".join(unknown) if unknown else "none"
        elif words[1] == "traffic":
            notes["traffic"] = " ".join(words[2:])
        elif words == ["reset", "done"]:
            finished = True
        elif words == ["reset", "timeout"]:
            problems.append("the bench timed out")
        else:
            problems.append(f"line {number}: unparsed: {line.strip()}")

    passed = failed = 0
    for name, phase, checked, unknown, first in results:
        if checked == 0:
            print(f"FAIL {name} {phase}: never sampled")
            failed += 1
        elif unknown:
            print(f"FAIL {name} {phase}: unknown in {unknown} of {checked} samples, first at {first:.3f} ns")
            failed += 1
        else:
            print(f"PASS {name} {phase}: known in all {checked} samples")
            passed += 1

    if "ready" not in notes or notes["ready"][1] < 0:
        problems.append("the clear did not finish after the reset")
    else:
        print(f"{notes['ready'][0]} rose {notes['ready'][1]} cycles after the reset was released")
    if "scan_out" in notes:
        print(f"scan_out bits unknown at the end: {notes['scan_out']}")
    if "traffic" in notes:
        print(f"traffic: {notes['traffic']}")
    else:
        problems.append("no traffic ran")
    if not finished:
        problems.append("the bench did not finish")
    reported = {(name, phase) for name, phase, *_ in results}
    absent = [f"{name} {phase}" for phase in PHASES for name in OUTPUTS[plan["level"]] if (name, phase) not in reported]
    if absent:
        problems.append(f"{len(absent)} outputs and phases not reported, first {absent[0]}")
    for problem in problems[:5]:
        print(f"FAIL {problem}")
    if len(problems) > 5:
        print(f"FAIL and {len(problems) - 5} more lines like these")
    failed += len(problems)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of one level")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the file list for one level")
    setup.add_argument("--level", choices=tuple(BENCHES), required=True)
    setup.add_argument("--netlist", help="a gate-level netlist in place of the RTL")
    setup.add_argument("--slice-netlist", help="the slice netlist inside the top's netlist")
    setup.add_argument("--design", help="the design description of the RTL, by default the level's own")
    setup.add_argument("--sources", default=ROOT, help="the folder holding rtl/ and tb/")
    setup.add_argument("--flop-delay", type=float, default=0.0, help="ns on every flop and latch output of a netlist")
    setup.add_argument("--out", required=True)
    review = commands.add_parser("check", help="read the simulation log")
    review.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if arguments.level == "top" and arguments.netlist and not arguments.slice_netlist:
            parser.error("the top's netlist needs --slice-netlist")
        prepare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
