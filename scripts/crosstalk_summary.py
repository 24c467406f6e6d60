#!/usr/bin/env python3
"""One table of the crosstalk check's reports; fails on a missing report or a failed one."""

import sys
from pathlib import Path

LEVELS = ("dtu_slice", "sirente_dtu", "flat")
MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "FF")


def verdict(path):
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or not lines[-1].startswith("verdict: "):
        return None, lines
    return lines[-1].split()[1], lines


def main():
    folder = Path(sys.argv[1])
    failed = 0
    print("crosstalk delay: worst slack with neighbours counted, in ps (mode, corner, check, ends, ends below 0, "
          "ends outside the tolerance, worst, its sign-off slack, quiet and coupled readings, change)")
    for level in LEVELS:
        result, lines = verdict(folder / level / "delay.txt")
        if result is None:
            print(f"{level}: no delay report")
            failed += 1
            continue
        failed += result != "PASS"
        print(f"{level}: {result}")
        for line in lines[3:]:
            if not line:
                break
            fields = line.split("\t")
            print("  " + " ".join(fields[:8] + fields[9:13]))
    print()
    print("glitch screen: nets, nets over margin, worst peak over margin")
    for level in LEVELS[:2]:
        for corner in CORNERS:
            for mode in MODES:
                result, lines = verdict(folder / level / f"{mode}_{corner}" / "glitch.txt")
                if result is None:
                    print(f"{level} {mode} {corner}: no glitch report")
                    failed += 1
                    continue
                failed += result != "PASS"
                worst = next((line for index, line in enumerate(lines) if index > 0 and lines[index - 1].startswith("worst nets")), "")
                print(f"{level} {mode} {corner}: {result}, {lines[0].split(': ', 1)[1]}; worst {' '.join(worst.split(chr(9))[:4])}")
    print()
    print(f"crosstalk: {'FAIL' if failed else 'PASS'}, {failed} reports failed or missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
