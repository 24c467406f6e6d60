#!/usr/bin/env python3
"""Tables of the crosstalk check's victims by class, from the check's folders of one or more runs, as
reStructuredText for the specification and the run records."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVEL_TITLES = {"dtu_slice": "slice", "sirente_dtu": "top", "flat": "flat"}


def unit(name):
    """The unit that an end belongs to: its instance path without indices, or the port's bus."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    path = name.rsplit("/", 1)[0]
    parts = re.split(r"\.", path)
    kept = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    if not kept:
        return "top cells" if not path.startswith("u_") else path
    return ".".join(kept[:2])


def delay_rows(folder, level):
    path = Path(folder) / level / "delay_ends.tsv"
    if not path.is_file():
        raise SystemExit(f"{path}: missing")
    rows = [row for row in csv.DictReader(path.open(), delimiter="\t") if row["kind"] == "end"]
    if not rows:
        raise SystemExit(f"{path}: no ends")
    return rows


def delay_table(runs, level, mode, corner, side, limit):
    counts = defaultdict(lambda: defaultdict(lambda: [0, None]))
    for label, folder in runs:
        for row in delay_rows(folder, level):
            if (row["mode"], row["corner"], row["side"]) != (mode, corner, side):
                continue
            verdict = float(row["verdict_ps"])
            entry = counts[unit(row["end"])][label]
            if verdict < 0:
                entry[0] += 1
            entry[1] = verdict if entry[1] is None else min(entry[1], verdict)
    ranked = sorted(counts, key=lambda name: min((value[1] for value in counts[name].values()), default=0.0))
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - unit"]
    for label, _ in runs:
        lines.append(f"     - {label}: ends below 0, worst ps")
    shown = 0
    for name in ranked:
        if all(value[0] == 0 for value in counts[name].values()):
            continue
        shown += 1
        if shown > limit:
            break
        lines.append(f"   * - ``{name}``")
        for label, _ in runs:
            count, worst = counts[name].get(label, [0, None])
            lines.append(f"     - {count}, {worst:.1f}" if worst is not None else "     - none")
    if shown == 0:
        lines.append("   * - none")
        lines.extend(["     -"] * len(runs))
    return lines


def glitch_kind(row, overlap, level):
    net = row["net"]
    receivers = row["receivers"]
    if net.startswith("clknet") or "clock pin" in receivers or "sram clock" in receivers:
        return "clock nets"
    if "clock gate enable" in receivers:
        return "clock gate enables"
    if "repeater" in net:
        return "planned trunks"
    if overlap.get(net, 0) > 0:
        return "nets under the top's wires" if level == "dtu_slice" else "nets over slices"
    if "dtu_slice input" in receivers:
        return "nets into slice pins"
    if "sram input" in receivers:
        return "SRAM inputs"
    return "other data nets"


def glitch_table(runs, level, mode, corner):
    counts = defaultdict(lambda: defaultdict(lambda: [0, 0, 0.0]))
    for label, folder in runs:
        path = Path(folder) / level / f"{mode}_{corner}" / "glitch_nets.tsv"
        if not path.is_file():
            raise SystemExit(f"{path}: missing")
        overlap = {}
        overlap_path = Path(folder) / f"overlap_{'slice' if level == 'dtu_slice' else 'top'}.tsv"
        if overlap_path.is_file():
            for line in overlap_path.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) == 3:
                    overlap[fields[0]] = int(fields[1])
        for row in csv.DictReader(path.open(), delimiter="\t"):
            if row["peak_over_margin"] == "-":
                continue
            kind = glitch_kind(row, overlap, level)
            ratio = float(row["peak_over_margin"])
            entry = counts[kind][label]
            entry[0] += 1
            entry[1] += ratio > 1.0
            entry[2] = max(entry[2], ratio)
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - class"]
    for label, _ in runs:
        lines.append(f"     - {label}: nets, over margin, worst peak over margin")
    for kind in ("clock nets", "clock gate enables", "planned trunks", "nets over slices", "nets under the top's wires",
                 "nets into slice pins", "SRAM inputs", "other data nets"):
        if kind not in counts:
            continue
        lines.append(f"   * - {kind}")
        for label, _ in runs:
            nets, over, worst = counts[kind].get(label, [0, 0, 0.0])
            lines.append(f"     - {nets}, {over}, {worst:.2f}")
    return lines


def summary_table(runs):
    """Worst slack with neighbours counted over the three modes, and the glitch screen's count, by run and level."""
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - run", "     - level",
             "     - setup at SS, ps (ends below 0)", "     - hold at SS, ps (ends below 0)",
             "     - hold at FF, ps (ends below 0)", "     - nets over glitch margin at SS, FF (of nets)",
             "     - worst glitch peak over margin"]
    for label, folder in runs:
        for level in ("sirente_dtu", "dtu_slice", "flat"):
            path = Path(folder) / level / "delay_ends.tsv"
            if not path.is_file():
                continue
            worst = {}
            failing = defaultdict(set)
            for row in delay_rows(folder, level):
                key = (row["corner"], row["side"])
                value = float(row["verdict_ps"])
                worst[key] = min(worst.get(key, value), value)
                if value < 0:
                    failing[key].add(row["end"])
            cells = []
            for key in (("SS", "max"), ("SS", "min"), ("FF", "min")):
                cells.append(f"{worst[key]:.1f} ({len(failing[key])})" if key in worst else "none")
            glitch = []
            ratio = 0.0
            for corner in ("SS", "FF"):
                over = set()
                nets = set()
                for mode in ("func", "shift", "mbist"):
                    table = Path(folder) / level / f"{mode}_{corner}" / "glitch_nets.tsv"
                    if not table.is_file():
                        continue
                    for row in csv.DictReader(table.open(), delimiter="\t"):
                        if row["peak_over_margin"] == "-":
                            continue
                        nets.add(row["net"])
                        value = float(row["peak_over_margin"])
                        ratio = max(ratio, value)
                        if value > 1.0:
                            over.add(row["net"])
                glitch.append((len(over), len(nets)))
            glitch_text = "not screened" if not glitch[0][1] else f"{glitch[0][0]}, {glitch[1][0]} (of {glitch[0][1]})"
            lines.append(f"   * - {label}")
            lines.append(f"     - {LEVEL_TITLES[level]}")
            lines.extend(f"     - {cell}" for cell in cells)
            lines.append(f"     - {glitch_text}")
            lines.append(f"     - {ratio:.2f}" if glitch[0][1] else "     - not screened")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True)
    parser.add_argument("--generator", required=True, help="the command, named in the table's first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=12)
    args = parser.parse_args()
    lines = [f".. Generated by {args.generator}; do not edit.", ""]
    lines.append("Inputs: " + "; ".join(f"{label} from ``{folder}``" for label, folder in args.run) + ".")
    lines.append("")
    lines.extend(summary_table(args.run))
    lines.append("")
    for level in ("sirente_dtu", "dtu_slice", "flat"):
        present = [(label, folder) for label, folder in args.run if (Path(folder) / level / "delay_ends.tsv").is_file()]
        if not present:
            continue
        for mode, corner, side, check in (("func", "SS", "max", "setup"), ("func", "SS", "min", "hold"),
                                          ("func", "FF", "min", "hold"), ("shift", "FF", "min", "hold")):
            lines.append(f"**{LEVEL_TITLES[level]}, {check} at {corner} in {mode}**, units with ends below 0 with "
                         "neighbours counted, worst first")
            lines.append("")
            lines.extend(delay_table(present, level, mode, corner, side, args.limit))
            lines.append("")
    for level in ("sirente_dtu", "dtu_slice"):
        present = [(label, folder) for label, folder in args.run if (Path(folder) / level / "func_FF" / "glitch_nets.tsv").is_file()]
        if not present:
            continue
        for corner in ("SS", "FF"):
            lines.append(f"**{LEVEL_TITLES[level]}, glitch screen at {corner} in func**, nets by class")
            lines.append("")
            lines.extend(glitch_table(present, level, "func", corner))
            lines.append("")
    Path(args.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
