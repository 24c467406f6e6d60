#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "//")


def read_modules(path):
    """Instance masters of each module, by module name. An unread statement raises ValueError."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        masters = collections.Counter()
        statements = body.split(";")
        # the first statement is the rest of the port list
        for statement in statements[1:]:
            words = statement.split()
            if not words or words[0] in DECLARATIONS:
                continue
            found = re.match(r"\s*(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
            if not found:
                raise ValueError(f"{path}: module {name}: cannot read '{' '.join(words)[:80]}'")
            masters[found.group(1)] += 1
        modules[name] = masters
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def standard_cells(masters):
    """Logic cells by threshold voltage, without taps, fillers and decaps."""
    counts = collections.Counter()
    for master, count in masters.items():
        found = STANDARD_CELL.match(master)
        if found and not PHYSICAL_ONLY.match(master):
            counts[found.group(1)] += count
    return counts


def level_counts(path, module):
    modules = read_modules(path)
    if module not in modules:
        raise ValueError(f"{path}: no module {module}")
    return modules[module]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="netlist of the slice")
    parser.add_argument("--top", required=True, help="netlist of the top, with the slice as a block")
    parser.add_argument("--slice-module", default="dtu_slice")
    parser.add_argument("--top-module", default="sirente_dtu")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent of cells")
    parser.add_argument("--estimate", action="store_true", help="the top's netlist is the placed one")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        slice_masters = level_counts(arguments.slice, arguments.slice_module)
        top_masters = level_counts(arguments.top, arguments.top_module)
    except (OSError, ValueError) as error:
        text = f"FAIL netlists: {error}\n"
        open(arguments.report, "w").write(text)
        sys.stdout.write(text)
        return 1

    copies = top_masters.get(arguments.slice_module, 0)
    rows = [(arguments.slice_module, arguments.slice, standard_cells(slice_masters), 1),
            (arguments.top_module, arguments.top, standard_cells(top_masters), 1)]
    whole = collections.Counter()
    for vt, count in rows[0][2].items():
        whole[vt] += copies * count
    whole.update(rows[1][2])
    rows.append((f"whole design ({copies} slices and the top)", "", whole, 0))

    lines = [f"limit {arguments.limit:g} % of standard cells on SLVT (taps, fillers and decaps left out)",
             "level\tnetlist\tRVT\tLVT\tSLVT\tcells\tSLVT share"]
    results = []
    for name, path, counts, single in rows:
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else None
        lines.append(f"{name}\t{path or '-'}\t{counts['R']}\t{counts['L']}\t{counts['SL']}\t{total}\t"
                     + (f"{share:.1f} %" if share is not None else "-"))
        if share is None:
            results.append(f"FAIL {name}: no standard cells")
        else:
            results.append(f"{'PASS' if share <= arguments.limit else 'FAIL'} {name}: {share:.1f} % SLVT "
                           f"({counts['SL']} of {total} cells), limit {arguments.limit:g} %")
    if copies == 0:
        results.append(f"FAIL slices: the top instances no {arguments.slice_module}")
    if arguments.estimate:
        lines.append(f"note: {arguments.top} is the placed netlist, so the top's share and the whole design's are estimates")
    failed = sum(line.startswith("FAIL") for line in results)
    lines += results + [f"{len(results) - failed} passed, {failed} failed"]
    text = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
