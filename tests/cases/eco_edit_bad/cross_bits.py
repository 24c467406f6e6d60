#!/usr/bin/env python3
"""Writes a copy of the edit in which the event flop and the register block's read data bit 4 take each other's
next state."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"^connect_pin \{(\S+)\} \{(spare_\d+_sdfhx1_\d+/D|u_registers\.own_data\\\[4\\\]\S*/D)\}$", re.M)
found = pattern.findall(text)
if len(found) != 2:
    sys.exit(f"{source}: {len(found)} next-state connections, not 2")
(first_net, first_pin), (second_net, second_pin) = found
swap = {f"connect_pin {{{first_net}}} {{{first_pin}}}": f"connect_pin {{{second_net}}} {{{first_pin}}}",
        f"connect_pin {{{second_net}}} {{{second_pin}}}": f"connect_pin {{{first_net}}} {{{second_pin}}}"}
text = pattern.sub(lambda match: swap[match.group(0)], text)
open(target, "w").write(text)
print(f"crossed {first_pin} and {second_pin}")
