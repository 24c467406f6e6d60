#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "//")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
POWER_UNITS = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3, "1W": 1e6}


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
    """Logic cells by threshold voltage, without taps, fillers and decaps, and the masters of each threshold."""
    counts = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for master, count in masters.items():
        found = STANDARD_CELL.match(master)
        if found and not PHYSICAL_ONLY.match(master):
            counts[found.group(1)] += count
            kinds[found.group(1)][master] += count
    return counts, kinds


def vt_leakage(kinds, leakage):
    """Leakage in uW by threshold voltage, and the masters that the Liberty files leave without a value."""
    power = collections.Counter()
    missing = set()
    for vt, masters in kinds.items():
        for master, count in masters.items():
            if master in leakage:
                power[vt] += count * leakage[master]
            else:
                missing.add(master)
    return power, missing


def read_leakage(paths):
    """Leakage of each cell in uW: its leakage groups without a state condition, else cell_leakage_power."""
    leakage = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in POWER_UNITS:
            raise ValueError(f"{path}: no leakage_power_unit read")
        scale = POWER_UNITS[unit.group(1)]
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            plain = []
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", block):
                value = re.search(r"\bvalue\s*:\s*\"?([-0-9.eE+]+)", group)
                if value and not re.search(r"\bwhen\s*:", group):
                    plain.append(float(value.group(1)))
            total = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)", block)
            if plain:
                leakage[name] = scale * sum(plain)
            elif total:
                leakage[name] = scale * float(total.group(1))
    if not leakage:
        raise ValueError("no cell leakage in the Liberty files")
    return leakage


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
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files of one corner")
    parser.add_argument("--corner", default="SS", help="name of that corner, for the report")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent of cells")
    parser.add_argument("--estimate", action="store_true", help="the top's netlist is the placed one")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        slice_masters = level_counts(arguments.slice, arguments.slice_module)
        top_masters = level_counts(arguments.top, arguments.top_module)
        leakage = read_leakage(arguments.liberty)
    except (OSError, ValueError) as error:
        text = f"FAIL inputs: {error}\n"
        open(arguments.report, "w").write(text)
        sys.stdout.write(text)
        return 1

    copies = top_masters.get(arguments.slice_module, 0)
    slice_counts, slice_kinds = standard_cells(slice_masters)
    top_counts, top_kinds = standard_cells(top_masters)
    slice_power, slice_missing = vt_leakage(slice_kinds, leakage)
    top_power, top_missing = vt_leakage(top_kinds, leakage)
    whole_counts = collections.Counter({vt: copies * count for vt, count in slice_counts.items()}) + top_counts
    whole_power = collections.Counter({vt: copies * power for vt, power in slice_power.items()}) + top_power
    rows = [(arguments.slice_module, arguments.slice, slice_counts, slice_power),
            (arguments.top_module, arguments.top, top_counts, top_power),
            (f"whole design ({copies} slices and the top)", "", whole_counts, whole_power)]

    lines = [f"limit {arguments.limit:g} % of standard cells on SLVT (taps, fillers and decaps left out)",
             "level\tnetlist\tRVT\tLVT\tSLVT\tcells\tSLVT share"]
    results = []
    for name, path, counts, power in rows:
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else None
        lines.append(f"{name}\t{path or '-'}\t{counts['R']}\t{counts['L']}\t{counts['SL']}\t{total}\t"
                     + (f"{share:.1f} %" if share is not None else "-"))
        if share is None:
            results.append(f"FAIL {name}: no standard cells")
        else:
            results.append(f"{'PASS' if share <= arguments.limit else 'FAIL'} {name}: {share:.1f} % SLVT "
                           f"({counts['SL']} of {total} cells), limit {arguments.limit:g} %")

    lines += ["",
              f"shares by threshold voltage of the cells and of their leakage at {arguments.corner}, each cell at its "
              "Liberty value without a state condition",
              "level\tRVT cells\tLVT cells\tSLVT cells\tRVT leakage\tLVT leakage\tSLVT leakage\tleakage (uW)"]
    for name, path, counts, power in rows:
        cells = sum(counts.values())
        total = sum(power.values())
        cell_shares = [f"{100.0 * counts[vt] / cells:.1f} %" if cells else "-" for vt in VT_NAMES]
        power_shares = [f"{100.0 * power[vt] / total:.1f} %" if total else "-" for vt in VT_NAMES]
        lines.append("\t".join([name] + cell_shares + power_shares + [f"{total:.2f}"]))

    missing = sorted(slice_missing | top_missing)
    if missing:
        results.append(f"FAIL leakage: no value at {arguments.corner} for {len(missing)} masters ({', '.join(missing[:5])})")
    if copies == 0:
        results.append(f"FAIL slices: the top instances no {arguments.slice_module}")
    if arguments.estimate:
        lines.append(f"note: {arguments.top} is the placed netlist, so the top's figures and the whole design's are estimates")
    failed = sum(line.startswith("FAIL") for line in results)
    lines += results + [f"{len(results) - failed} passed, {failed} failed"]
    text = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
