#!/usr/bin/env python3
"""Measure, for each routing layer of the top, the share of its tracks in a gcell that via landings and fixed metal
take, over the top's own area outside the slices."""

import argparse
import collections
import re
import sys


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))] if values else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract of the slice")
    parser.add_argument("--block", default="dtu_slice")
    parser.add_argument("--layers", default="M2-M7", help="routing layers, lowest-highest")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    size = re.search(r"MACRO\s+" + re.escape(arguments.block) + r"\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)",
                     read_text(arguments.lef), re.S)
    if not size:
        raise SystemExit(f"{arguments.lef}: no SIZE of {arguments.block}")
    text = read_text(arguments.def_file)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and nets):
        raise SystemExit(f"{arguments.def_file}: no UNITS, DIEAREA or NETS section")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    low, high = (int(name[1:]) for name in arguments.layers.split("-"))
    layers = [f"M{number}" for number in range(low, high + 1)]

    # tracks along each layer's own direction, as pitch in dbu
    pitch = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        pitch.setdefault((layer, axis), []).append(int(step))
    direction = {}
    tracks = {}
    for layer in layers:
        odd = int(layer[1:]) % 2 == 1
        axis = "X" if odd else "Y"
        steps = pitch.get((layer, axis))
        if not steps:
            raise SystemExit(f"{arguments.def_file}: no {axis} tracks on {layer}")
        # several patterns of one step (M2) interleave
        tracks[layer] = arguments.gcell * units / steps[0] * len(steps)
        direction[layer] = axis

    width, height = (round(float(value) * units) for value in size.groups())
    boxes = []
    pattern = r"-\s+\S+\s+" + re.escape(arguments.block) + r"\b[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for x, y in re.findall(pattern, text):
        boxes.append((int(x), int(y), int(x) + width, int(y) + height))
    if not boxes:
        raise SystemExit(f"{arguments.def_file}: no placed {arguments.block}")

    gcell = round(arguments.gcell * units)
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1
    free = set()
    for column in range(columns):
        for row in range(rows):
            x = die[0] + column * gcell + gcell // 2
            y = die[1] + row * gcell + gcell // 2
            if not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes):
                free.add((column, row))

    # Every via of a signal net lands on the layer below and the layer above its cut. A stack of vias takes one
    # place on the layer between its cuts, so places are counted once.
    places = {layer: set() for layer in layers}
    count = 0
    for segment in re.findall(r"(?:ROUTED|NEW) M\d+(?: \d+)? ((?:\( [^)]*\) ?)+)((?:VIA|via)\w*)?", nets.group(1)):
        points, via = segment
        names = re.match(r"(?:VIA|via)(\d)_?(\d)", via) if via else None
        if not names:
            continue
        x = y = None
        for point_x, point_y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
            x = x if point_x == "*" else int(point_x)
            y = y if point_y == "*" else int(point_y)
        count += 1
        for layer in (f"M{names.group(1)}", f"M{names.group(2)}"):
            if layer in places:
                places[layer].add((x, y))
    if count == 0:
        raise SystemExit(f"{arguments.def_file}: no vias on signal nets, not a routed DEF")

    landings = {layer: collections.Counter() for layer in layers}
    for layer in layers:
        for x, y in places[layer]:
            cell = ((x - die[0]) // gcell, (y - die[1]) // gcell)
            if cell in free:
                landings[layer][cell] += 1

    lines = [f"{len(free)} gcells of {arguments.gcell} um outside the slices, {count} vias",
             "layer\ttracks_per_gcell\tmean_share\tp90_share\tp99_share"]
    for layer in layers:
        shares = [landings[layer][cell] / tracks[layer] for cell in free]
        mean = sum(shares) / len(shares)
        lines.append(f"{layer}\t{tracks[layer]:.1f}\t{mean:.2f}\t{percentile(shares, 0.90):.2f}"
                     f"\t{percentile(shares, 0.99):.2f}")
    text = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
