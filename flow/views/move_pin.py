#!/usr/bin/env python3
"""A copy of an abstract with its first signal pin moved by 1 um along the outline"""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: move_pin.py IN.lef OUT.lef")

lines = open(sys.argv[1]).read().split("\n")
pin = None
moved = None
for index, line in enumerate(lines):
    match = re.match(r"^\s*PIN (\S+)", line)
    if match:
        pin = match.group(1)
    if pin and pin not in ("VDD", "VSS") and moved is None and "USE POWER" not in line:
        rect = re.match(r"^(\s*RECT)\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;$", line)
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            lines[index] = f"{rect.group(1)}  {x0 + 1.0:g} {y0:g} {x1 + 1.0:g} {y1:g} ;"
            moved = pin
if moved is None:
    sys.exit("move_pin.py: no signal pin with a RECT")
open(sys.argv[2], "w").write("\n".join(lines))
print(f"move_pin: pin {moved} moved by 1 um in {sys.argv[2]}")
