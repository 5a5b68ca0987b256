#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cut_reset.py
# Top netlist whose pix_line flop loses its reset
# -----------------------------------------------------------------------------

import re
import sys

PORT = "pix_line"

source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

# Cell instances with their pin connections
instance_pattern = re.compile(r"\b(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);")
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
drivers = {}
for match in instance_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match.group(3)))
    for pin in ("Q", "X", "Y"):
        if pin in pins:
            drivers[pins[pin]] = (match, pins)

# Walk back from the port through buffers and inverters to its flop
net = PORT
while True:
    if net not in drivers:
        sys.exit(f"no cell drives {net}")
    match, pins = drivers[net]
    cell = match.group(1)
    if re.match(r"sg13g2_\w*df", cell):
        break
    if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
        sys.exit(f"{PORT} is driven through {cell} {match.group(2)}, not a flop")
    net = pins["A"]

# The flop takes its own output instead of its reset and data logic, so it
# keeps its power-up value.
instance = match.group(0)
broken = re.sub(r"\.D\(\s*[^()]*?\s*\)", lambda _: f".D({pins['Q']} )", instance, count=1)
if broken == instance:
    sys.exit(f"{match.group(2)} has no D pin")
text = text[:match.start()] + broken + text[match.end():]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"{match.group(2)} ({match.group(1)}) D tied to its own Q {pins['Q']}")
