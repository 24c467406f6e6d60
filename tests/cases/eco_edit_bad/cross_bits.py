#!/usr/bin/env python3
"""Writes a copy of the edit in which the ring-full event's flop and the register block's read data bit 4 take each
other's next state."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = re.findall(r"^# pair (\S+) u_registers\.ring_full_event\S*$", text, re.M)
if len(flops) != 1:
    sys.exit(f"{source}: {len(flops)} flops hold the ring-full event")
pins = (f"{flops[0]}/D", "u_registers.own_data\\[4\\]$_DFF_P_/D")
found = {}
for pin in pins:
    matches = re.findall(rf"^connect_pin \{{(\S+)\}} \{{{re.escape(pin)}\}}$", text, re.M)
    if len(matches) != 1:
        sys.exit(f"{source}: {len(matches)} connections of {pin}")
    found[pin] = matches[0]
for pin, other in (pins, pins[::-1]):
    text = text.replace(f"connect_pin {{{found[pin]}}} {{{pin}}}\n", f"connect_pin {{{found[other]}}} {{{pin}}}\n", 1)
open(target, "w").write(text)
print(f"crossed {pins[0]} and {pins[1]}")
