#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOP = "sirente_dtu"
SLICE = "dtu_slice"
DROPPED_NETS = 3
STRAP_SHIFT_UM = 5.0


def pin_block(text, name):
    found = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"no pin {name} in the abstract")
    return found


def bad_abstract(text):
    text = text.replace(pin_block(text, "reg_ack").group(0), "")
    ready = pin_block(text, "wr_ready").group(0)
    text = text.replace(ready, ready.replace("DIRECTION OUTPUT", "DIRECTION INPUT"))

    # every VDD strap moved east, off its bumps
    supply = pin_block(text, "VDD").group(0)

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0 + STRAP_SHIFT_UM:.3f} {y0:.3f} {x1 + STRAP_SHIFT_UM:.3f} {y1:.3f} ;"

    text = text.replace(supply, re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, supply))

    obstruction = re.search(r"^    LAYER M4 ;\n(\s+RECT [^\n]*\n)+", text, re.M)
    if not obstruction:
        sys.exit("no M4 obstruction in the abstract")
    return text.replace(obstruction.group(0), "")


def bad_liberty(text):
    found = re.search(r'(pin\("axi_bvalid"\) \{\s*direction : )input;', text)
    if not found:
        sys.exit("no input axi_bvalid in the Liberty")
    return text[:found.start()] + found.group(1) + "output;" + text[found.end():]


def bad_extraction(text):
    # the first nets from a cell output to a cell input, each taken out of the file with its whole section
    sections = list(re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S))
    dropped = [section for section in sections if re.search(r"^\*I \S+ I ", section.group(0), re.M)
               and re.search(r"^\*I \S+ O ", section.group(0), re.M)][:DROPPED_NETS]
    if len(dropped) < DROPPED_NETS:
        sys.exit("too few loaded nets in the extraction")
    for section in reversed(dropped):
        text = text[:section.start()] + text[section.end():]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    changed = {
        f"{TOP}.lef": bad_abstract,
        f"{TOP}_SS.lib": bad_liberty,
        f"{SLICE}_SS.spef": bad_extraction,
    }
    for name in sorted(os.listdir(arguments.views)):
        source = os.path.join(arguments.views, name)
        target = os.path.join(arguments.out, name)
        if not os.path.isfile(source):
            continue
        if os.path.lexists(target):
            os.remove(target)
        if name in changed:
            open(target, "w").write(changed[name](open(source).read()))
        else:
            os.symlink(os.path.abspath(source), target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
