#!/usr/bin/env python3
"""Count the nets that cross each vertical cut of the central channel in a global route, against 60 % of its M4 and M6 tracks."""

import argparse
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
COUNTED_TRACKS = ("M4", "M6")
SHARE = 0.60


def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, block):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        if axis == "Y":
            tracks.setdefault(layer, []).append((int(start), int(count), int(step)))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise SystemExit(f"{path}: no COMPONENTS section")
    slices = []
    pattern = r"-\s+(\S+)\s+" + re.escape(block) + r"\b[^;]*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orientation in re.findall(pattern, components.group(1)):
        slices.append((name, int(x), int(y), orientation))
    return units, die, tracks, slices


def read_guides(path):
    guides = {}
    net = None
    for line in open(path):
        words = line.split()
        if not words or words == ["("]:
            continue
        if words == [")"]:
            net = None
        elif len(words) == 1:
            net = words[0]
        elif len(words) == 5 and net is not None:
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            guides.setdefault(words[4], []).append((net, x1, y1, x2, y2))
        else:
            raise SystemExit(f"{path}: cannot read '{line.strip()}'")
    return guides


def tracks_within(entries, low, high):
    total = 0
    for start, count, step in entries:
        total += sum(1 for index in range(count) if low <= start + index * step <= high)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed or placed DEF of the top")
    parser.add_argument("--guides", required=True, help="global route guides")
    parser.add_argument("--lef", default="build/dtu_slice/views/dtu_slice.lef", help="abstract of the slice")
    parser.add_argument("--block", default="dtu_slice")
    parser.add_argument("--step", type=float, default=6.0, help="distance between cuts in um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    if arguments.block not in sizes:
        raise SystemExit(f"{arguments.lef}: no MACRO {arguments.block}")
    units, die, tracks, slices = read_def(arguments.def_file, arguments.block)
    if len(slices) < 2:
        raise SystemExit(f"{arguments.def_file}: found {len(slices)} placed {arguments.block}")
    height = round(sizes[arguments.block][1] * units)
    north = [y for name, x, y, orientation in slices if orientation in ("N", "FN")]
    south = [y + height for name, x, y, orientation in slices if orientation in ("FS", "S")]
    if not north or not south:
        raise SystemExit("expected upright slices in the north row and mirrored ones in the south row")
    bottom, top = max(south), min(north)
    if top <= bottom:
        raise SystemExit("the rows of slices overlap")

    capacity = {layer: tracks_within(tracks.get(layer, []), bottom, top) for layer in COUNTED_TRACKS}
    if not all(capacity.values()):
        raise SystemExit(f"{arguments.def_file}: no tracks on {', '.join(COUNTED_TRACKS)} in the central channel")
    limit = SHARE * sum(capacity.values())

    guides = read_guides(arguments.guides)
    rows = []
    step = round(arguments.step * units)
    x = die[0] + step // 2
    while x < die[2]:
        crossing = {}
        for layer in HORIZONTAL:
            crossing[layer] = {net for net, x1, y1, x2, y2 in guides.get(layer, [])
                               if x1 <= x <= x2 and y1 < top and y2 > bottom}
        total = len(set().union(*crossing.values()))
        rows.append((x / units, [len(crossing[layer]) for layer in HORIZONTAL], total))
        x += step

    lines = [f"central channel from y {bottom / units:.3f} to {top / units:.3f} um: "
             + ", ".join(f"{capacity[layer]} {layer} tracks" for layer in COUNTED_TRACKS)
             + f", limit {limit:.0f} nets ({SHARE:.0%})",
             "x_um\t" + "\t".join(HORIZONTAL) + "\tnets\tshare"]
    worst = max(rows, key=lambda row: row[2])
    for x_um, counts, total in rows:
        lines.append(f"{x_um:.1f}\t" + "\t".join(str(count) for count in counts)
                     + f"\t{total}\t{total / sum(capacity.values()):.0%}")
    failed = [row for row in rows if row[2] >= limit]
    for x_um, counts, total in failed:
        lines.append(f"FAIL cut at x {x_um:.1f} um: {total} nets, limit {limit:.0f}")
    lines.append(f"worst cut at x {worst[0]:.1f} um: {worst[2]} nets of {limit:.0f}; "
                 + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
