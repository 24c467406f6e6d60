#!/usr/bin/env python3
"""Stronger drivers for the nets that the glitch screen finds over their margin.

Each session's screen gives, for a net over its margin, the share of its driver's holding resistance at which the
net would meet it. The driver takes the weakest cell of its own kind and threshold voltage whose holding resistance
meets that share in every session that finds the net over margin. A net that no cell of its kind brings under the
margin keeps its driver and is listed.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from crosstalk import CheckError, parse_liberty, read_nets  # noqa: E402

NAME = re.compile(r"^(?P<kind>.+?)(?P<drive>x[0-9p]+f?)_ASAP7_75t_(?P<vt>R|L|SL)$")


def kinds(libraries):
    members = defaultdict(list)
    for (cell, pin), tables in libraries.items():
        if pin == "*":
            continue
        match = NAME.match(cell)
        if match and "rise" in tables and "fall" in tables:
            members[(match["kind"], match["vt"], pin)].append(cell)
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs=2, action="append", required=True, metavar=("CORNER", "FOLDER"),
                        help="a folder with the screen's glitch_nets.tsv and the session's nets.tsv")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar="CORNER LIB",
                        help="a corner's name followed by its Liberty files")
    parser.add_argument("--keep", nargs="*", default=[], help="instance name patterns that keep their cell")
    parser.add_argument("--margins", nargs="+", choices=("tight", "data"), default=["tight", "data"],
                        help="the receivers' margins whose nets get stronger drivers")
    parser.add_argument("--rule-margins", nargs="*", choices=("tight", "data"), default=[],
                        help="the receivers' margins whose nets over margin take the routing rule")
    parser.add_argument("--rule-out", help="the nets that take the routing rule, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        corners = {}
        for entry in args.libs:
            libraries = defaultdict(dict)
            for path in entry[1:]:
                parse_liberty(path, libraries)
            corners[entry[0]] = libraries
        needs = defaultdict(dict)
        reasons = defaultdict(set)
        ruled = set()
        for corner, folder in args.session:
            if corner not in corners:
                raise CheckError(f"no libraries for corner {corner}")
            nets = read_nets(Path(folder) / "nets.tsv")
            with open(Path(folder) / "glitch_nets.tsv") as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    if row["peak_over_margin"] == "-" or float(row["peak_over_margin"]) <= 1.0:
                        continue
                    name = row["net"]
                    if row["receiver_margin"] in args.rule_margins:
                        ruled.add(name)
                    if row["receiver_margin"] not in args.margins:
                        reasons[name].add(f"held to the {row['receiver_margin']} margin, not sized")
                        continue
                    driver = nets[name]["drivers"][0]
                    master, pin = driver["master"].rsplit("/", 1)
                    share = float(row["passing_share"])
                    if master == "port" or not NAME.match(master):
                        reasons[name].add(f"driven by {master}")
                        continue
                    instance = driver["name"].rsplit("/", 1)[0]
                    if any(re.fullmatch(pattern, instance) for pattern in args.keep):
                        reasons[name].add("driver kept")
                        continue
                    if share <= 0.0:
                        reasons[name].add("over margin with a driver of no resistance")
                        continue
                    key = (instance, master, pin, name)
                    needs[key][corner] = min(share, needs[key].get(corner, 1.0))
        families = {corner: kinds(libraries) for corner, libraries in corners.items()}
        changes = []
        for (instance, master, pin, net), shares in sorted(needs.items()):
            match = NAME.match(master)
            best = None
            for cell in families[next(iter(corners))].get((match["kind"], match["vt"], pin), []):
                meets = True
                for corner, share in shares.items():
                    old = corners[corner].get((master, pin))
                    new = corners[corner].get((cell, pin))
                    if not old or not new:
                        raise CheckError(f"{cell}/{pin} or {master}/{pin}: no tables at {corner}")
                    if any(new[side] > share * old[side] for side in ("rise", "fall")):
                        meets = False
                weight = max(corners[corner][(cell, pin)][side] for corner in shares for side in ("rise", "fall"))
                if meets and (best is None or weight > best[0]):
                    best = (weight, cell)
            if best:
                changes.append((instance, master, best[1], net))
            else:
                reasons[net].add("no cell of its kind strong enough")
        by_instance = {}
        for change in changes:
            previous = by_instance.get(change[0])
            if previous and previous[2] != change[2]:
                raise CheckError(f"{change[0]}: two outputs ask for {previous[2]} and {change[2]}")
            by_instance[change[0]] = change
        with open(args.out, "w") as handle:
            for instance, master, cell, net in sorted(by_instance.values()):
                handle.write(f"{instance}\t{master}\t{cell}\t{net}\n")
        if args.rule_out:
            with open(args.rule_out, "w") as handle:
                for net in sorted(ruled):
                    handle.write(f"{net}\n")
        left = defaultdict(int)
        for net, why in reasons.items():
            for reason in why:
                left[reason] += 1
        lines = [f"glitch sizing: {len(by_instance)} drivers changed, {len(ruled)} nets take the routing rule"]
        for reason, count in sorted(left.items()):
            lines.append(f"left: {count} nets, {reason}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
    except (CheckError, KeyError, ValueError) as error:
        print(f"glitch sizing: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
