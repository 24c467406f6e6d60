#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = ["every path", "into the slices", "out of the slices", "slice entry gates", "every slice clock gate"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the timing sessions")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--estimate", action="store_true", help="the top is placed, not routed")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, results = [], []
    lines.append(f"Both levels linked flat: {arguments.top_netlist} with the routed slice in every slice, the slice's "
                 f"extracted parasitics read once for each copy, and {arguments.top_spef} for the top.")
    lines.append("Every mode at each corner in a session of its own, with 5 % OCV (10 % on the SRAMs) and propagated clocks.")
    if arguments.estimate:
        lines.append("note: the top is only placed, so this is an estimate. Its wires are estimated from the placement, and its "
                     "clock network is ideal, with the slices' mean clock arrival as latency, while each slice's tree "
                     "is propagated from its root.")
    lines.append("")
    lines.append("corner\tmode\tcheck\tgroup\tslack_ps\tendpoint")
    worst = {}
    for corner in arguments.corners:
        for mode in arguments.modes:
            path = os.path.join(arguments.out, f"rows_{corner}_{mode}.txt")
            log = os.path.join(arguments.out, f"{corner}_{mode}.log")
            if not os.path.isfile(path):
                results.append(f"FAIL {corner} {mode}: no result, see {log}")
                continue
            seen = set()
            for row in open(path):
                fields = row.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[2] not in ("setup", "hold") or fields[3] not in GROUPS:
                    results.append(f"FAIL {corner} {mode}: cannot read '{row.strip()}' in {path}")
                    continue
                lines.append(row.rstrip("\n"))
                _, _, check, group, slack, endpoint = fields
                seen.add((check, group))
                if slack == "none":
                    results.append(f"FAIL {corner} {mode} {check} {group}: no path found")
                    continue
                value = float(slack)
                key = (check, group)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, corner, mode, endpoint)
            missing = [f"{check} {group}" for check in ("setup", "hold") for group in GROUPS if (check, group) not in seen]
            if missing:
                results.append(f"FAIL {corner} {mode}: no {', '.join(missing)}")
            log_text = open(log).read() if os.path.isfile(log) else ""
            if re.search(r"^(Error|\[ERROR)", log_text, re.M):
                results.append(f"FAIL {corner} {mode}: errors in {log}")

    lines.append("")
    for check in ("setup", "hold"):
        for group in GROUPS:
            if (check, group) not in worst:
                continue
            value, corner, mode, endpoint = worst[(check, group)]
            results.append(f"{'PASS' if value >= 0 else 'FAIL'} {check} {group}: {value:+.1f} ps at {corner} in {mode} "
                           f"({endpoint})")
    failed = sum(line.startswith("FAIL") for line in results)
    lines += results + [f"{len(results) - failed} passed, {failed} failed"]
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
