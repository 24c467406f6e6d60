#!/usr/bin/env python3
import argparse
import re
import sys


def pin_entries(text):
    section = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
    return section, re.findall(r"\s*- .*?;", section.group(1), re.S)


def move_pins(text):
    section, entries = pin_entries(text)
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    shape = re.compile(r"\+ LAYER \S+ \( \S+ \S+ \) \( \S+ \S+ \)")
    place = re.compile(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)")
    templates = {}
    for edge, prefix in (("south", "wr_"), ("north", "axi_")):
        entry = next(e for e in entries if re.match(rf"\s*- {prefix}", e))
        templates[edge] = (shape.search(entry).group(0), int(place.search(entry).group(3)))
    moved = []
    for entry in entries:
        name = re.match(r"\s*- (\S+)", entry).group(1)
        found = place.search(entry)
        x, y = int(found.group(2)), int(found.group(3))
        if name.startswith("axi_"):
            edge = "south"
        elif name.startswith("reg_"):
            # reflected from the west edge onto the north edge
            edge, x = "north", die[0] + y - die[1]
        else:
            moved.append(entry)
            continue
        layer, y = templates[edge]
        entry = shape.sub(lambda match: layer, entry)
        moved.append(place.sub(lambda match: f"+ {match.group(1)} ( {x} {y} )", entry))
    return text[:section.start(1)] + "".join(moved) + text[section.end(1):]


def wrong_layers(text):
    # a signal wire that climbs from its pin to M8
    section, entries = pin_entries(text)
    pin = next(e for e in entries if re.match(r"\s*- axi_", e))
    name = re.match(r"\s*- (\S+)", pin).group(1)
    x, y = (int(v) for v in re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", pin).groups())
    net = re.compile(rf"(\n\s*- {re.escape(name)} \(.*?)( ;)", re.S)
    route = f"\n      + ROUTED M7 ( {x} {y} ) ( * {y - 10000} ) VIA78\n      NEW M8 ( {x} {y - 10000} ) ( {x + 20000} * )"
    text, count = net.subn(lambda match: match.group(1) + route + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"no net {name}")

    # the VDD straps of M8 drawn on M4
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS")
    special = re.sub(r"(- VDD .*?;)", lambda match: re.sub(r"(ROUTED|NEW) M8 ([1-9])", r"\1 M4 \2", match.group(1)),
                     text[start:end], count=1, flags=re.S)
    if special == text[start:end]:
        sys.exit("no VDD straps on M8")
    return text[:start] + special + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", choices=("pins", "layers"), required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    text = open(options.def_file).read()
    text = move_pins(text) if options.fault == "pins" else wrong_layers(text)
    open(options.out, "w").write(text)


if __name__ == "__main__":
    main()
