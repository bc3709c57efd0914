#!/usr/bin/env python3
# Bad low-power spin layouts and feed points

import os
import re
import sys

PIN = "in_valid"
FEED_NET = "VDD"
FEED_SHIFT = 1.0

if len(sys.argv) != 4:
    sys.exit("usage: make_cases.py ROUTED.def FEEDS.toml OUT")
source, feeds, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)
print(f"make_cases: reading {source}")

# Copy the DEF three times, with one edit in each copy
names = ("pin_moved", "pin_layer", "die_narrower")
outputs = {name: open(os.path.join(folder, name + ".def"), "w") for name in names}
place = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
edits = dict.fromkeys(names, 0)
dbu = None
section = None
pin = None
with open(source) as file:
    for line in file:
        words = line.split()
        cases = dict.fromkeys(names, line)
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line))
            cases["die_narrower"] = f"DIEAREA ( {x0} {y0} ) ( {x1 - round(0.48 * dbu)} {y1} ) ;\n"
            edits["die_narrower"] += 1
        elif words[:1] == ["PINS"]:
            section = "PINS"
        elif words[:1] == ["END"]:
            section = None
        elif section == "PINS":
            if words[:1] == ["-"]:
                pin = words[1]
            if pin == PIN and "LAYER Metal3" in line:
                cases["pin_layer"] = line.replace("LAYER Metal3", "LAYER Metal2")
                edits["pin_layer"] += 1
            if pin == PIN and place.search(line):
                cases["pin_moved"] = place.sub(lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) + 1}{m.group(4)}",
                                               line, count=1)
                edits["pin_moved"] += 1
        for name in names:
            outputs[name].write(cases[name])
for handle in outputs.values():
    handle.close()

# Move the first feed point of one net east
point = re.compile(r'(\["\w+", )(-?\d+\.\d+)(, -?\d+\.\d+\])')
net = None
moved = 0
with open(feeds) as file, open(os.path.join(folder, "feed_moved.toml"), "w") as out:
    for line in file:
        start = re.match(r"(\w+) = \[", line)
        if start:
            net = start.group(1)
        elif net == FEED_NET and not moved and point.search(line):
            line = point.sub(lambda m: f"{m.group(1)}{float(m.group(2)) + FEED_SHIFT:.3f}{m.group(3)}", line, count=1)
            moved = 1
        out.write(line)
edits["feed_moved"] = moved

# Check that each case made exactly one edit
for name, count in edits.items():
    if count != 1:
        sys.exit(f"make_cases: FAIL, case {name} made {count} edits instead of one")
print(f"make_cases: wrote {', '.join(names)} and feed_moved in {folder}")
