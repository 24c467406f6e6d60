#!/usr/bin/env python3
"""Write a copy of the ECO edit with the watermark's read data bits 0 and 1 crossed at their read data terms."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = r"^connect_pin \{(\S+)\} \{eco_access_rdata_%d_read/B\}$"
found = [re.search(pattern % bit, text, re.M) for bit in (0, 1)]
if not all(found):
    sys.exit(f"{source}: no read data term of bit 0 or 1")
nets = [match.group(1) for match in found]
for bit, match in enumerate(found):
    line = f"connect_pin {{{nets[1 - bit]}}} {{eco_access_rdata_{bit}_read/B}}"
    text = text.replace(match.group(0), line, 1)
with open(target, "w") as handle:
    handle.write(f"# {source} with the watermark's read data bits 0 and 1 crossed, a deliberate fault\n" + text)
