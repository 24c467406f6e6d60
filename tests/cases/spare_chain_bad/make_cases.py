#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from spare_cells import netlist_usage  # noqa: E402

CLOCK = "clk"
LEAF = re.compile(r"clknet_leaf_\d+_clk")


def read_chains(path):
    header, rows = None, []
    with open(path) as handle:
        header = handle.readline()
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) < 4:
                sys.exit(f"{path}:{number}: unparsed line")
            rows.append(words)
    return header, rows


def write_chains(path, header, rows):
    with open(path, "w") as handle:
        handle.write(header)
        for row in rows:
            handle.write("\t".join(row) + "\n")


def statement(text, name):
    found = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"no instance {name} in the netlist")
    return found


def pins_of(text, name):
    return dict(re.findall(r"\.(\w+)\(([^()]*)\)", statement(text, name).group(1)))


def rewire(text, name, changes):
    found = statement(text, name)
    pins = pins_of(text, name)
    pins.update(changes)
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return text[:found.start(1)] + body + text[found.end(1):]


def declare(text, net):
    first = re.search(r"^\s*wire\b", text, re.M)
    return text[:first.start()] + f"\n wire {net};" + text[first.start():]


def use(text, spare, neighbour):
    """The spare flop on the ungated clock, with its neighbour's data and scan enable."""
    pins = pins_of(text, neighbour)
    leaf = pins["CLK"].strip() if LEAF.fullmatch(pins["CLK"].strip()) else LEAF.search(text).group(0)
    return rewire(text, spare, {"CLK": leaf, "D": pins["D"], "SE": pins["SE"]})


def stitch(text, rows, spare, chain, position):
    """The spare flop in use between the flops at position and position + 1 of a chain."""
    members = [row for row in rows if row[0] == chain]
    before, after = members[position - 1][2].replace("\\", ""), members[position][2].replace("\\", "")
    text = use(text, spare, before)
    scan = f"{spare}_scan"
    text = rewire(text, spare, {"SI": pins_of(text, after)["SI"], "QN": scan})
    text = rewire(text, after, {"SI": scan})
    text = declare(text, scan)
    index = rows.index(members[position - 1]) + 1
    rows = rows[:index] + [[chain, str(position + 1), spare, CLOCK]] + rows[index:]
    return text, [row if row[0] != chain or row is rows[index] or int(row[1]) <= position
                  else [row[0], str(int(row[1]) + 1)] + row[2:] for row in rows]


def main():
    parser = argparse.ArgumentParser(description="copies of a routed top with spare flops put to use")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True, help="name patterns of the spare cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header, rows = read_chains(arguments.chains)
    free, _ = netlist_usage(arguments.netlist, arguments.spares.split())
    flops = sorted(name for name, master in free.items() if master.startswith("SDFH"))
    lengths = {}
    for row in rows:
        if row[3] == CLOCK:
            lengths[row[0]] = lengths.get(row[0], 0) + 1
    if len(flops) < 3 or len(lengths) < 2:
        sys.exit(f"{len(flops)} free spare flops and {len(lengths)} chains on {CLOCK}, too few for the cases")
    shortest = min(lengths, key=lambda chain: (lengths[chain], int(chain)))
    longest = max(lengths, key=lambda chain: (lengths[chain], -int(chain)))
    first = [row[2] for row in rows if row[0] == shortest][0].replace("\\", "")

    # a spare flop in use on no chain, the chain list as it was
    cases = {"off_chain": (use(text, flops[0], first), rows)}

    # one spare flop stitched into the shortest chain, which stays within one flop of the others
    cases["stitched"] = stitch(text, rows, flops[0], shortest, lengths[shortest] // 2)

    # the longest chain made two flops longer than the shortest
    edited, edited_rows = text, rows
    for spare in flops[1:lengths[shortest] + 3 - lengths[longest]]:
        edited, edited_rows = stitch(edited, edited_rows, spare, longest, lengths[longest] // 2)
    cases["spread"] = (edited, edited_rows)

    for case, (netlist, chains) in cases.items():
        folder = os.path.join(arguments.out, case)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "final.v"), "w") as handle:
            handle.write(netlist)
        write_chains(os.path.join(folder, "scan_chains.txt"), header, chains)
    print(f"spare flop {flops[0]} off every chain, and stitched into chain {shortest} ({lengths[shortest]} flops); "
          f"chain {longest} ({lengths[longest]} flops) two longer than chain {shortest}, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
