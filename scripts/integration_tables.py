#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)
CLOCK_LINE = re.compile(r"^(\w+) (\w+): (\d+) registers, insertion ([\d.]+) ps mean, ([\d.]+) to ([\d.]+) ps, "
                        r"skew ([\d.]+) ps$")
BLOCK_PIN = re.compile(r"^\w+ (\w+): (\w+)/clk at ([\d.]+) ps, ([\d.]+) ps ahead of the mean$")
BLOCK_REGISTERS = re.compile(r"^\w+ (\w+): (\w+) registers at ([\d.]+) ps \(([\d.]+) ps inside\), (-?[\d.]+) ps from the "
                             r"mean, limit ([\d.]+) ps$")
IR_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)")


class ReportError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def read_pins(path):
    """Die box in um and each pin's direction, layers, place and use, from a DEF's PINS section."""
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ReportError(f"{path}: no units, die area or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for name, body in PIN.findall(section.group(2)):
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not (direction and place and shapes):
            raise ReportError(f"{path}: pin {name} has no direction, place or shape")
        use = re.search(r"\+ USE (\w+)", body)
        x, y = (int(value) / scale for value in place.groups())
        pins.append({"name": name.replace("\\", ""), "direction": direction.group(1).lower(), "x": x, "y": y,
                     "layers": sorted({shape[0] for shape in shapes}),
                     "shapes": [(shape[0], *(int(value) / scale for value in shape[1:])) for shape in shapes],
                     "use": use.group(1).lower() if use else "signal"})
    if len(pins) != int(section.group(1)):
        raise ReportError(f"{path}: PINS gives {section.group(1)} pins and {len(pins)} were read")
    return box, pins


def edge_of(pin, box):
    left, bottom, right, top = box
    distances = {"west": abs(pin["x"] - left), "east": abs(right - pin["x"]),
                 "south": abs(pin["y"] - bottom), "north": abs(top - pin["y"])}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise ReportError(f"pin {pin['name']} at ({pin['x']:.3f}, {pin['y']:.3f}) is on no edge")
    return edge


def signal_table(box, pins):
    groups = collections.OrderedDict()
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        edge = edge_of(pin, box)
        bus = pin["name"].split("[")[0]
        key = (edge, bus)
        group = groups.setdefault(key, {"count": 0, "directions": set(), "layers": set(), "along": []})
        group["count"] += 1
        group["directions"].add(pin["direction"])
        group["layers"].update(pin["layers"])
        group["along"].append(pin["x"] if edge in ("north", "south") else pin["y"])
    rows = []
    for (edge, bus), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        low, high = min(group["along"]), max(group["along"])
        axis = "x" if edge in ("north", "south") else "y"
        span = f"{axis} {low:.3f}" if group["count"] == 1 else f"{axis} {low:.3f} to {high:.3f}"
        rows.append([f"``{bus}``", str(group["count"]), "/".join(sorted(group["directions"])), edge,
                     ", ".join(sorted(group["layers"])), span])
    return ["pins", "count", "direction", "edge", "layer", "place (um)"], rows


def supply_table(box, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        shapes = pin["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(min(x2 - x1, y2 - y1), 3) for _, x1, y1, x2, y2 in shapes})
        vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in shapes)
        if vertical:
            axis, centres = "x", [pin["x"] + (x1 + x2) / 2 for _, x1, _, x2, _ in shapes]
        else:
            axis, centres = "y", [pin["y"] + (y1 + y2) / 2 for _, _, y1, _, y2 in shapes]
        centres = sorted(round(centre, 3) for centre in centres)
        steps = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        pitch = f", pitch {steps[0]:g} um" if len(steps) == 1 else ""
        direction = "vertical" if vertical else "horizontal"
        rows.append([f"``{pin['name']}``", ", ".join(layers),
                     f"{len(shapes)} {direction} straps of {'/'.join(f'{width:g}' for width in widths)} um",
                     f"{axis} {centres[0]:.3f} to {centres[-1]:.3f}{pitch}"])
    if not rows:
        raise ReportError("no supply pin")
    return ["pin", "layer", "shapes", "centres (um)"], rows


def read_clock(path):
    lines = []
    for line in read(path).splitlines():
        found = CLOCK_LINE.match(line)
        if found:
            lines.append(found.groups())
    if not lines:
        raise ReportError(f"{path}: no insertion line")
    return lines


def clock_table(reports):
    rows = []
    for level, path in reports:
        for clock, corner, registers, mean, low, high, skew in read_clock(path):
            rows.append([level, f"``{clock}``", corner, f"{int(registers):,}", mean, f"{low} to {high}", skew])
    return ["level", "clock", "corner", "registers", "insertion, mean (ps)", "range (ps)", "skew (ps)"], rows


def block_clock_table(paths):
    """Each block's clock pin and registers against the mean arrival at the top's registers."""
    rows = []
    for path in paths:
        pins = {}
        for line in read(path).splitlines():
            found = BLOCK_PIN.match(line)
            if found:
                pins[(found.group(1), found.group(2))] = found.groups()[2:]
                continue
            found = BLOCK_REGISTERS.match(line)
            if found:
                corner, block, arrival, inside, offset, limit = found.groups()
                if (corner, block) not in pins:
                    raise ReportError(f"{path}: {block} registers without its clock pin")
                pin_arrival, ahead = pins[(corner, block)]
                rows.append([f"``{block}``", corner, pin_arrival, ahead, inside, arrival, offset, limit])
        if not pins:
            raise ReportError(f"{path}: no block clock pin")
    return ["block", "corner", "clock pin (ps)", "ahead of the mean (ps)", "inside the block (ps)",
            "block registers (ps)", "from the mean (ps)", "limit (ps)"], rows


def ir_table(reports):
    rows = []
    for level, path in reports:
        try:
            report = json.loads(read(path))
            items = report["checks"]["ir"]["items"]
        except (ValueError, KeyError, TypeError):
            raise ReportError(f"{path}: no ir check")
        for item in items:
            found = IR_ITEM.match(item.get("text", ""))
            if not found:
                raise ReportError(f"{path}: unparsed ir item '{item.get('text', '')}'")
            rail = item["name"].split("/")[-1]
            percent, limit, millivolts, where = found.groups()
            rows.append([level, f"``{rail}``", f"{float(percent):.2f} %", f"{millivolts} mV", f"{float(limit):g} %",
                         f"``{where}``", item["status"].upper()])
    return ["level", "rail", "static drop", "drop", "share", "worst at", "result"], rows


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + cell)
    return lines


def write(path, sources, runs, header, rows, note=""):
    runs = f" (runs {runs})" if runs else ""
    lines = [".. generated by scripts/integration_tables.py, written again by make doc-tables", "",
             f"Generated by ``scripts/integration_tables.py`` from {sources}{runs}.{' ' + note if note else ''}", ""]
    lines += list_table(header, rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pairs(values, name):
    result = []
    for value in values:
        level, separator, path = value.partition("=")
        if not separator:
            raise ReportError(f"--{name} takes LEVEL=PATH, not {value}")
        result.append((level, path))
    return result


def main():
    parser = argparse.ArgumentParser(description="pin, clock and IR tables for the integration manual")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--clock", action="append", default=[], help="LEVEL=clock report, in table order")
    parser.add_argument("--ir", action="append", default=[], help="LEVEL=sign-off report.json")
    parser.add_argument("--runs", default="")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()

    try:
        top_box, top_pins = read_pins(arguments.top_def)
        slice_box, slice_pins = read_pins(arguments.slice_def)
        tables = {
            "pins_top.rst": (f"``{arguments.top_def}``", signal_table(top_box, top_pins)),
            "pins_slice.rst": (f"``{arguments.slice_def}``, in the slice's R0 frame",
                               signal_table(slice_box, slice_pins)),
            "supply_top.rst": (f"``{arguments.top_def}``", supply_table(top_box, top_pins)),
            "supply_slice.rst": (f"``{arguments.slice_def}``", supply_table(slice_box, slice_pins)),
        }
        clocks = pairs(arguments.clock, "clock")
        irs = pairs(arguments.ir, "ir")
        if not clocks or not irs:
            raise ReportError("no clock report or no sign-off report given")
        tables["clocks.rst"] = (", ".join(f"``{path}``" for _, path in clocks), clock_table(clocks))
        block_reports = [path for level, path in clocks if level == "top" and "reg_clk" not in path]
        tables["clocks_slices.rst"] = (", ".join(f"``{path}``" for path in block_reports),
                                       block_clock_table(block_reports))
        tables["ir_drop.rst"] = (", ".join(f"``{path}``" for _, path in irs), ir_table(irs))
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for name, (sources, (header, rows)) in tables.items():
        write(os.path.join(arguments.out, name), sources, arguments.runs, header, rows)
    print(f"PASS {len(top_pins)} top pins, {len(slice_pins)} slice pins, {len(tables)} tables written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
