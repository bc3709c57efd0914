#!/usr/bin/env python3
# Floorplan case with one pin moved along its edge

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with one pin moved along its edge")
parser.add_argument("--pin", required=True)
parser.add_argument("--shift", type=float, required=True, help="distance in um, north or east when positive")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

print(f"move_pin: reading {args.source}")
text = open(args.source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    sys.exit("move_pin: FAIL, no UNITS or DIEAREA in " + args.source)
dbu = int(units.group(1))
x0, y0, x1, y1 = map(int, die.groups())

# Find the pin's placement inside the PINS section
pins = re.search(r"^PINS \d+ ;\n.*?^END PINS", text, re.M | re.S)
pattern = re.compile(r"(^\s*- " + re.escape(args.pin) + r" [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
found = pattern.search(text, pins.start(), pins.end()) if pins else None
if not found:
    sys.exit(f"move_pin: FAIL, {args.pin} has no placed pin in {args.source}")

# Move west and east pins up the edge, north and south pins along it
x, y = int(found.group(2)), int(found.group(3))
step = round(args.shift * dbu)
if min(x - x0, x1 - x) <= dbu:
    y += step
else:
    x += step
moved = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]
with open(args.target, "w") as out:
    out.write(moved)
print(f"move_pin: {args.pin} placed at ({x / dbu:.3f}, {y / dbu:.3f}) um, {args.shift:+.3f} um along its edge, "
      f"wrote {args.target}")
