#!/usr/bin/env python3
"""Coupling that neither level's extraction sees: the top's wires over a slice against the slice's wires below, and
the wire inside a slice pin, which the top reads through the slice's abstract."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy


class CheckError(Exception):
    pass


def read_def(path, layer):
    """Segments of one routing layer by net, in microns, and the placements of macros."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    units = None
    die = None
    components = {}
    segments = defaultdict(list)
    section = None
    net = None
    statement = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "NETS":
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                components[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)), match.group(5))
        elif section == "nets":
            if words[0] == "-":
                net = words[1].replace("\\", "")
            statement = route_segments(line, layer)
            for segment in statement:
                segments[net].append(segment)
    if units is None or die is None:
        raise CheckError(f"{path}: no units or die area")
    scale = 1.0 / units
    for net in segments:
        segments[net] = [tuple(value * scale for value in segment) for segment in segments[net]]
    die = [value * scale for value in die]
    components = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in components.items()}
    return segments, components, die


def route_segments(line, layer):
    """Wire segments of a layer on one line of a routed net: (x1, y1, x2, y2)."""
    found = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", line):
        if match.group(1) != layer:
            continue
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2)):
            previous = points[-1] if points else (None, None)
            point = (float(previous[0]) if x == "*" else float(x), float(previous[1]) if y == "*" else float(y))
            points.append(point)
        for first, second in zip(points, points[1:]):
            found.append((first[0], first[1], second[0], second[1]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-spef", required=True, help="the slice's parasitics, for the wire inside each pin")
    parser.add_argument("--slice-master", required=True)
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--slice-layer", default="M6")
    parser.add_argument("--crossing-fF", type=float, required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--slice-out", required=True)
    args = parser.parse_args()
    try:
        top, components, _ = read_def(args.top_def, args.top_layer)
        slice_wires, _, slice_die = read_def(args.slice_def, args.slice_layer)
        placements = {name: entry for name, entry in components.items() if entry[0] == args.slice_master}
        if not placements:
            raise CheckError(f"{args.top_def}: no {args.slice_master}")
        inside = read_inside(args.slice_spef)
        pins = read_slice_pins(args.top_def, placements)
    except CheckError as error:
        print(f"crosstalk overlap: {error}", file=sys.stderr)
        return 1
    width = slice_die[2] - slice_die[0]
    height = slice_die[3] - slice_die[1]

    # the slice's horizontal wires, sorted by height
    rows = []
    for net, pieces in slice_wires.items():
        for x1, y1, x2, y2 in pieces:
            if y1 == y2 and x1 != x2:
                rows.append((y1, min(x1, x2), max(x1, x2), net))
    if not rows:
        print("crosstalk overlap: the slice has no wire on its layer", file=sys.stderr)
        return 1
    rows.sort()
    heights = numpy.array([row[0] for row in rows])
    lows = numpy.array([row[1] for row in rows])
    highs = numpy.array([row[2] for row in rows])
    slice_nets = sorted({row[3] for row in rows})
    slice_index = {net: index for index, net in enumerate(slice_nets)}
    owners = numpy.array([slice_index[row[3]] for row in rows])

    top_crossings = defaultdict(int)
    slice_crossings = numpy.zeros((len(placements), len(slice_nets)), dtype=numpy.int64)
    for placement, (name, (_, origin_x, origin_y, orient)) in enumerate(sorted(placements.items())):
        if orient not in ("N", "FS"):
            raise CheckError(f"{name}: orientation {orient} not handled")
        for net, pieces in top.items():
            for x1, y1, x2, y2 in pieces:
                if x1 != x2 or y1 == y2:
                    continue
                x = x1 - origin_x
                if x < 0 or x > width:
                    continue
                low, high = sorted((y1 - origin_y, y2 - origin_y))
                low, high = max(low, 0.0), min(high, height)
                if low >= high:
                    continue
                if orient == "FS":
                    low, high = height - high, height - low
                first = numpy.searchsorted(heights, low, side="left")
                last = numpy.searchsorted(heights, high, side="right")
                if first >= last:
                    continue
                hits = (lows[first:last] <= x) & (highs[first:last] >= x)
                count = int(hits.sum())
                if count:
                    top_crossings[net] += count
                    numpy.add.at(slice_crossings[placement], owners[first:last][hits], 1)

    with open(args.top_out, "w") as handle:
        names = sorted(set(top_crossings) | set(pins))
        for net in names:
            extra = top_crossings.get(net, 0) * args.crossing_fF + sum(inside.get(pin, 0.0) for pin in pins.get(net, ()))
            handle.write(f"{net}\t{top_crossings.get(net, 0)}\t{extra:.4f}\n")
        handle.write(f"end {len(names)} nets\n")
    worst = slice_crossings.max(axis=0)
    with open(args.slice_out, "w") as handle:
        for index, net in enumerate(slice_nets):
            if worst[index]:
                handle.write(f"{net}\t{worst[index]}\t{worst[index] * args.crossing_fF:.4f}\n")
        handle.write(f"end {int((worst > 0).sum())} nets\n")
    print(f"crossings: {sum(top_crossings.values())} over {len(placements)} slices, {len(top_crossings)} top nets, "
          f"{int((worst > 0).sum())} slice nets, worst slice net {int(worst.max())}")
    return 0


def read_inside(path):
    """Coupled capacitance of each of the slice's port nets, in fF, from the slice's parasitics."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    names = {}
    ports = set()
    inside = {}
    scale = None
    section = None
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            section = "names"
        elif words[0] == "*PORTS":
            section = "ports"
        elif words[0] == "*D_NET":
            section = "net"
            name = names.get(words[1], words[1]).replace("\\", "")
            current = name if name in ports else None
            if current is not None:
                inside[current] = 0.0
        elif words[0] == "*CAP":
            section = "cap"
        elif words[0] in ("*RES", "*CONN", "*END"):
            section = "net"
        elif section == "names" and len(words) == 2:
            names[words[0]] = words[1]
        elif section == "ports" and len(words) >= 2:
            ports.add(names.get(words[0], words[0]).replace("\\", ""))
        elif section == "cap" and current is not None:
            if len(words) == 4:
                inside[current] += float(words[3]) * scale
            elif len(words) != 3:
                raise CheckError(f"{path}:{number}: unparsed capacitance")
    if scale is None or not inside:
        raise CheckError(f"{path}: no unit or no port nets")
    return inside


def read_slice_pins(path, placements):
    """The slice pins on each top net, by the pin's name inside the slice."""
    pins = defaultdict(list)
    net = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
            if instance in placements and net is not None:
                pins[net].append(pin.replace("\\", ""))
    return pins


if __name__ == "__main__":
    sys.exit(main())
