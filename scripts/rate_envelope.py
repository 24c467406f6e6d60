#!/usr/bin/env python3
"""The bench's rate envelope run: its file list, and its figures checked against the specification's envelope."""
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from idle_power import DESIGN, design_files, memory_models, write_list  # noqa: E402
from scan_shift import CELL_MODELS, FLOW_HOME  # noqa: E402

POINTS = ["0", "eighth", "fifth", "quarter", "half"]
# f = 1/4 needs exactly the two words a cycle of the log path, and f = 1/2 more
BELOW_CAPACITY = ["0", "eighth", "fifth"]
# one write a cycle while the log words a write (1 + 4f) stay within the two words a cycle of the log path
FULL_RATE = 0.999


def prepare(arguments):
    design, bench = design_files(arguments.design)
    memories = memory_models(arguments.sources)
    models = [os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell", name) for name in CELL_MODELS]
    os.makedirs(arguments.out, exist_ok=True)
    files = [path for path in models if "SEQ" in path] + memories + [os.path.join(ROOT, path) for path in design["files"]] + bench
    write_list(os.path.join(arguments.out, "files.f"), files)


def check(arguments):
    rates = {}
    shares = {}
    passed = False
    with open(arguments.log) as handle:
        for line in handle:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            match = re.match(r"^FIGURE writes_per_cycle_bitmap_(\w+) ([0-9.]+)$", line)
            if match:
                rates[match.group(1)] = float(match.group(2))
            match = re.match(r"^FIGURE bitmap_share_(\w+) ([0-9.]+)$", line)
            if match:
                shares[match.group(1)] = float(match.group(2))
    lines = ["point\tbitmap share f\tlog words a write\twrites a cycle\tcapacity bound min(1, 2 / (1 + 4f))"]
    failures = []
    if not passed:
        failures.append("the bench did not end in BENCH PASS")
    for point in POINTS:
        if point not in rates or point not in shares:
            failures.append(f"no figure for point {point}")
            continue
        share = shares[point]
        words = 1 + 4 * share
        bound = min(1.0, 2.0 / words)
        lines.append(f"{point}\t{share:.4f}\t{words:.3f}\t{rates[point]:.4f}\t{bound:.4f}")
    for point in POINTS:
        if point in rates and point in shares:
            below = point in BELOW_CAPACITY
            status = "PASS" if not below or rates[point] >= FULL_RATE else "FAIL"
            what = "below capacity, one write a cycle expected" if below else "at or above capacity, reported only"
            lines.append(f"{status} point {point}: {rates[point]:.4f} writes a cycle at f = {shares[point]:.4f} ({what})")
            if status == "FAIL":
                failures.append(f"point {point}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--design", default=DESIGN, help="the design description naming the RTL and the bench")
    first.add_argument("--sources", default=ROOT, help="the folder holding rtl/ and tb/")
    first.add_argument("--out", required=True)
    second = commands.add_parser("check")
    second.add_argument("--log", required=True)
    second.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
