#!/usr/bin/env python3
import argparse
import re
import sys

ASPECT = 2.0
# The die height may be rounded to whole placement rows, so it is allowed to miss half the width by up to one row.
ROW_UM = 0.27
LIMIT_UM = 12.0
TURNED = ("E", "W", "FE", "FW")


def read_def(path, block):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not area:
        raise ValueError(f"{path}: no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) != 2:
        raise ValueError(f"{path}: the die is a polygon of {len(points)} points, not a rectangle")
    die = (points[0][0], points[0][1], points[1][0], points[1][1])
    placed = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if block and components:
        pattern = r"-\s+(\S+)\s+" + re.escape(block) + r"\s[^;]*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
        for name, status, x, y, orientation in re.findall(pattern, components.group(1)):
            placed.append((name.replace("\\", ""), int(x) / units, int(y) / units, orientation))
        unplaced = re.findall(r"-\s+(\S+)\s+" + re.escape(block) + r"\s*;", components.group(1))
        if unplaced:
            raise ValueError(f"{path}: {len(unplaced)} {block} unplaced, such as {unplaced[0]}")
    return die, placed


def read_lef_size(path, macro):
    current = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            current = words[1]
        elif current == macro and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise ValueError(f"{path}: no SIZE of {macro}")


def gaps(die, boxes):
    """Free width beside each side of each slice, up to the next slice facing it or the die edge."""
    found = []
    for name, (x0, y0, x1, y1) in boxes.items():
        for side in ("west", "east", "south", "north"):
            horizontal = side in ("west", "east")
            nearest, neighbour = None, None
            for other, (u0, v0, u1, v1) in boxes.items():
                if other == name:
                    continue
                facing = (v0 < y1 and y0 < v1) if horizontal else (u0 < x1 and x0 < u1)
                if not facing:
                    continue
                distance = {"west": x0 - u1, "east": u0 - x1, "south": y0 - v1, "north": v0 - y1}[side]
                if distance > -1e-6 and (nearest is None or distance < nearest):
                    nearest, neighbour = distance, other
            edge = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}[side]
            if nearest is None or edge < nearest:
                found.append(("margin", side, name, None, edge))
            else:
                found.append(("channel", side, name, neighbour, nearest))
    return found


def overlaps(boxes):
    names = sorted(boxes)
    found = []
    for index, name in enumerate(names):
        x0, y0, x1, y1 = boxes[name]
        for other in names[index + 1:]:
            u0, v0, u1, v1 = boxes[other]
            if u0 < x1 - 1e-6 and x0 < u1 - 1e-6 and v0 < y1 - 1e-6 and y0 < v1 - 1e-6:
                found.append(f"{name} and {other}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", help="the slice's abstract, which must have the measured outline")
    parser.add_argument("--block", default="dtu_slice")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, results = [], []

    def check(name, ok, detail):
        results.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    try:
        slice_die, _ = read_def(arguments.slice_def, None)
        die, placed = read_def(arguments.top_def, arguments.block)
        lef_size = read_lef_size(arguments.lef, arguments.block) if arguments.lef else None
    except (OSError, ValueError, AttributeError) as error:
        text = f"FAIL outline: {error}\n"
        open(arguments.report, "w").write(text)
        sys.stdout.write(text)
        return 1

    # slice outline, from its own layout
    slice_width, slice_height = slice_die[2] - slice_die[0], slice_die[3] - slice_die[1]
    lines.append(f"slice outline {slice_width:.3f} x {slice_height:.3f} um ({arguments.slice_def})")
    if lef_size:
        check("slice abstract", abs(lef_size[0] - slice_width) < 1e-3 and abs(lef_size[1] - slice_height) < 1e-3,
              f"{lef_size[0]:.3f} x {lef_size[1]:.3f} um in {arguments.lef}")

    # die: 2:1 with the long edges north and south
    width, height = die[2] - die[0], die[3] - die[1]
    lines.append(f"die outline {width:.3f} x {height:.3f} um ({arguments.top_def}), aspect {width / height:.4f}")
    check("long edges", width > height, f"{width:.3f} um north and south, {height:.3f} um west and east")
    miss = height - width / ASPECT
    check("aspect", abs(miss) <= ROW_UM + 1e-6,
          f"height {height:.3f} um against half the width {width / ASPECT:.3f} um, off by {miss:+.3f} um, "
          f"tolerance one row ({ROW_UM} um)")

    # slices, their channels and the die margins
    boxes = {}
    for name, x, y, orientation in placed:
        size = (slice_height, slice_width) if orientation in TURNED else (slice_width, slice_height)
        boxes[name] = (x, y, x + size[0], y + size[1])
    check("slices", len(boxes) >= 2, f"{len(boxes)} placed {arguments.block} in the die")
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6]
    check("inside the die", not outside, f"{len(outside)} slices leave it" + (f", such as {outside[0]}" if outside else ""))
    crossed = overlaps(boxes)
    check("apart", not crossed, f"{len(crossed)} pairs overlap" + (f", such as {crossed[0]}" if crossed else ""))

    widths = gaps(die, boxes)
    seen = set()
    lines.append("kind\tbetween\twidth_um")
    for kind, side, name, neighbour, width_um in sorted(widths, key=lambda entry: (entry[0], entry[1], entry[2])):
        key = (kind, tuple(sorted((name, neighbour or side))))
        if key in seen:
            continue
        seen.add(key)
        between = f"{name} and {neighbour}" if neighbour else f"{name} and the {side} edge"
        lines.append(f"{kind}\t{between}\t{width_um:.3f}")
        check(f"{kind} {between}", width_um <= LIMIT_UM + 1e-6, f"{width_um:.3f} um, at most {LIMIT_UM:g}")

    for kind in ("channel", "margin"):
        found = [entry[4] for entry in widths if entry[0] == kind]
        if found:
            lines.append(f"widest {kind}: {max(found):.3f} um, narrowest {min(found):.3f} um")
    failed = sum(line.startswith("FAIL") for line in results)
    lines += results + [f"{len(results) - failed} passed, {failed} failed"]
    text = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
