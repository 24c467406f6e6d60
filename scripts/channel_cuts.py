#!/usr/bin/env python3
"""Count the nets that cross each vertical cut of the central channel in a global route, against the channel's
horizontal tracks on every routing layer."""

import argparse
import re
import sys


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")


def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_horizontal_layers(path, lowest, highest):
    layers = []
    for body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", read_text(path), re.S | re.M):
        name, text = body
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", text, re.M):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", text, re.M)
            layers.append((name, direction.group(1) if direction else None))
    names = [name for name, direction in layers]
    for name in (lowest, highest):
        if name not in names:
            raise SystemExit(f"{path}: no routing layer {name}")
    low, high = names.index(lowest), names.index(highest)
    if low > high:
        raise SystemExit(f"routing layers {lowest} to {highest} are in the wrong order")
    chosen = [name for name, direction in layers[low:high + 1] if direction == "HORIZONTAL"]
    if not chosen:
        raise SystemExit(f"{path}: no horizontal layer from {lowest} to {highest}")
    return chosen


def read_def(path, block):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and components):
        raise SystemExit(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        if axis == "Y":
            tracks.setdefault(layer, []).append((int(start), int(count), int(step)))
    slices = []
    pattern = r"-\s+(\S+)\s+" + re.escape(block) + r"\b[^;]*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orientation in re.findall(pattern, components.group(1)):
        slices.append((name, int(x), int(y), orientation))
    return int(units.group(1)), [int(value) for value in die.groups()], tracks, slices


def read_guides(path, layers):
    guides = {layer: [] for layer in layers}
    net = None
    count = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words == ["("]:
            continue
        if words == [")"]:
            net = None
        elif len(words) == 1 and net is None:
            net = words[0]
            count += 1
        elif len(words) == 5 and net is not None and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            if words[4] in guides:
                guides[words[4]].append((net, x1, y1, x2, y2))
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
    if count == 0:
        raise SystemExit(f"{path}: no nets")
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
    parser.add_argument("--lef", required=True, help="abstract of the slice")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers' directions")
    parser.add_argument("--layers", default="M2-M7", help="routing layers of the top, lowest-highest")
    parser.add_argument("--block", default="dtu_slice")
    parser.add_argument("--step", type=float, default=6.0, help="distance between cuts in um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if arguments.layers.count("-") != 1:
        raise SystemExit(f"--layers {arguments.layers}: expected lowest-highest")
    layers = read_horizontal_layers(arguments.tech_lef, *arguments.layers.split("-"))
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

    capacity = {layer: tracks_within(tracks.get(layer, []), bottom, top) for layer in layers}
    empty = [layer for layer in layers if not capacity[layer]]
    if empty:
        raise SystemExit(f"{arguments.def_file}: no tracks on {', '.join(empty)} in the central channel")
    total_tracks = sum(capacity.values())

    guides = read_guides(arguments.guides, layers)
    rows = []
    step = round(arguments.step * units)
    x = die[0] + step // 2
    while x < die[2]:
        crossing = {}
        for layer in layers:
            crossing[layer] = {net for net, x1, y1, x2, y2 in guides[layer]
                               if x1 <= x <= x2 and y1 < top and y2 > bottom}
        total = len(set().union(*crossing.values()))
        rows.append((x / units, [len(crossing[layer]) for layer in layers], total))
        x += step

    lines = [f"central channel from y {bottom / units:.3f} to {top / units:.3f} um: "
             + ", ".join(f"{capacity[layer]} {layer}" for layer in layers) + f", {total_tracks} tracks",
             "x_um\t" + "\t".join(layers) + "\tnets\tshare"]
    for x_um, counts, total in rows:
        lines.append(f"{x_um:.1f}\t" + "\t".join(str(count) for count in counts)
                     + f"\t{total}\t{total / total_tracks:.0%}")
    worst = max(rows, key=lambda row: row[2])
    lines.append(f"worst cut at x {worst[0]:.1f} um: {worst[2]} nets on {total_tracks} tracks "
                 f"({worst[2] / total_tracks:.0%}); "
                 + ", ".join(f"{layer} {count} of {capacity[layer]}" for layer, count in zip(layers, worst[1])))
    text = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
