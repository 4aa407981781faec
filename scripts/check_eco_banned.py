#!/usr/bin/env python3
# No withdrawn cell in the ECO's netlist.
# Usage: check_eco_banned.py NETLIST BANNED_LIST

import re
import sys


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(2)


if len(sys.argv) != 3:
    fail("usage: check_eco_banned.py NETLIST BANNED_LIST")
netlist, listing = sys.argv[1:]

try:
    banned = [line.split()[0] for line in open(listing) if line.strip() and not line.startswith("#")]
    text = open(netlist).read()
except OSError as error:
    fail(str(error))
if not banned:
    fail(f"{listing} lists no withdrawn cell")

# Instances as write_verilog gives them: CELL NAME (
cells = re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", text, re.M)
cells = [(cell, name) for cell, name in cells if cell not in ("module", "input", "output", "inout", "wire")]
if not any(cell.startswith("sg13g2_") for cell, name in cells):
    fail(f"{netlist} has no kit cell instance")

found = {}
for cell, name in cells:
    if cell in banned:
        found.setdefault(cell, []).append(name)
print(f"{len(cells)} instances in {netlist}, {len(banned)} withdrawn cells")
for cell in banned:
    print(f"  {cell} {len(found.get(cell, []))}")
if found:
    for cell, names in found.items():
        print(f"FAIL: {len(names)} instances of {cell}, for example {names[0]}")
    sys.exit(1)
print("PASS: no withdrawn cell")
