#!/usr/bin/env python3
"""Tracks that a non-default rule takes, by region and layer, from a routed DEF and the nets that take the rule.

A wire under the rule blocks the tracks beside it whose wires would stand closer than the rule's spacing, so each
um of ruled wire takes that many more um of track. The regions are the slices, the channels between them (inside
the slices' outer box) and the margins (the rest of the die). Capacity is each region's area over the layer's pitch.
"""
import argparse
import math
import re
import sys
from collections import defaultdict


class RuleError(Exception):
    pass


def read_layers(path):
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] in ("WIDTH", "SPACING", "PITCH", "DIRECTION") and len(words) >= 3 \
                    and name not in ("",) and words[0] not in layers[name]:
                layers[name][words[0]] = words[1] if words[0] == "DIRECTION" else float(words[1])
    return layers


def read_size(path, master):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise RuleError(f"{path}: no SIZE for {master}")


def read_def(path, master, names):
    units = None
    die = None
    slices = []
    lengths = defaultdict(float)
    pitches = {}
    net = None
    section = None
    segment = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)"
                         r"\s*\(\s*(\S+)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = [value / units for value in numbers[:4]]
            elif text.startswith("TRACKS"):
                words = text.split()
                layer = words[words.index("LAYER") + 1]
                pitches.setdefault(layer, float(words[words.index("STEP") + 1]) / units)
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                words = text.split()
                if words[2] == master:
                    at = words.index("(")
                    slices.append((float(words[at + 1]) / units, float(words[at + 2]) / units))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    net = net if net in names else None
                if net:
                    match = segment.match(text)
                    if match:
                        layer, x1, y1, x2, y2 = match.groups()
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        points = [float(value) / units for value in (x1, y1, x2, y2)]
                        yield_segment = (layer, points)
                        lengths[(net, len(lengths))] = yield_segment
    if units is None or die is None:
        raise RuleError(f"{path}: no units or die area")
    if not slices:
        raise RuleError(f"{path}: no {master} placed")
    return die, slices, list(lengths.values()), pitches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="the nets that take the rule, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-master", required=True)
    parser.add_argument("--spacing", type=float, required=True, help="the rule's spacing, times the layer's own")
    parser.add_argument("--width", type=float, required=True, help="the rule's width, times the layer's own")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        names = {line.strip() for line in open(args.nets) if line.strip()}
        layers = read_layers(args.tech_lef)
        width, height = read_size(args.slice_lef, args.slice_master)
        die, places, segments, pitches = read_def(args.def_file, args.slice_master, names)
        boxes = [(x, y, x + width, y + height) for x, y in places]
        hull = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
        area_slices = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        area_hull = (hull[2] - hull[0]) * (hull[3] - hull[1])
        areas = {"slices": area_slices, "channels": area_hull - area_slices,
                 "margins": (die[2] - die[0]) * (die[3] - die[1]) - area_hull}

        def region(x, y):
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return "slices"
            if hull[0] <= x <= hull[2] and hull[1] <= y <= hull[3]:
                return "channels"
            return "margins"

        blocked = {}
        for layer in args.layers:
            values = layers.get(layer)
            if not values or "WIDTH" not in values or "SPACING" not in values:
                raise RuleError(f"{args.tech_lef}: no width or spacing for {layer}")
            pitch = values.get("PITCH", pitches.get(layer))
            if not pitch:
                raise RuleError(f"no pitch for {layer}")
            reach = args.width * values["WIDTH"] / 2 + args.spacing * values["SPACING"] + values["WIDTH"] / 2
            blocked[layer] = (2 * (math.ceil(reach / pitch - 1e-9) - 1), pitch)
        ruled = defaultdict(float)
        for layer, (x1, y1, x2, y2) in segments:
            if layer not in blocked:
                continue
            steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1)) / 1.0))
            for step in range(steps):
                share = (step + 0.5) / steps
                ruled[(region(x1 + share * (x2 - x1), y1 + share * (y2 - y1)), layer)] += \
                    (abs(x2 - x1) + abs(y2 - y1)) / steps
        lines = [f"rule of {args.width:g} times the width and {args.spacing:g} times the spacing on "
                 f"{len(names)} nets, from {args.def_file}",
                 "region\tlayer\truled wire um\textra tracks a wire\textra track um\tcapacity track um\tshare %"]
        for name in ("slices", "channels", "margins"):
            for layer in args.layers:
                extra, pitch = blocked[layer]
                length = ruled.get((name, layer), 0.0)
                capacity = areas[name] / pitch
                lines.append(f"{name}\t{layer}\t{length:.1f}\t{extra}\t{length * extra:.1f}\t{capacity:.0f}\t"
                             f"{100.0 * length * extra / capacity:.3f}")
        total = sum(ruled.values())
        lines.append(f"total ruled wire {total:.1f} um")
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
    except (RuleError, OSError, ValueError, IndexError) as error:
        print(f"rule tracks: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
