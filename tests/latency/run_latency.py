#!/usr/bin/env python3
"""Build the latency bench against the RTL and check the page-record latency.

Extra arguments are passed to the simulation, for example +latency_limit=4.
"""
import argparse
import json
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/sirente_dtu.json", help="the design description naming the RTL")
parser.add_argument("--sources", default=".", help="the folder holding tb/models")
parser.add_argument("--out", default="build/latency")
arguments, plusargs = parser.parse_known_args()
build = os.path.join(root, arguments.out)

with open(os.path.join(root, arguments.design)) as handle:
    rtl = json.load(handle)["files"]

memories = [os.path.normpath(os.path.join(arguments.sources, "tb", "models", name))
            for name in ("dtu_sram_fault_pkg.sv", "fakeram7_64x256.sv")]
sources = rtl + memories + [cells, "tests/latency/latency_tb.sv"]
missing = [path for path in sources if not os.path.isfile(os.path.join(root, path))]
if missing:
    sys.exit(f"missing {missing[0]}")
os.makedirs(build, exist_ok=True)
command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", "latency_tb", "--Mdir", os.path.join(build, "obj"), "-o", "latency_tb"] + sources
result = subprocess.run(command, cwd=root, capture_output=True, text=True)
if result.returncode != 0:
    sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
    sys.exit("latency bench did not build")

run = subprocess.run([os.path.join(build, "obj", "latency_tb")] + plusargs, cwd=root,
                     capture_output=True, text=True, timeout=300)
sys.stdout.write(run.stdout)
found = re.search(r"^latency_cycles (\d+)$", run.stdout, re.M)
if run.returncode != 0 or not found:
    sys.exit("latency check failed")
print("latency within the limit")
