#!/usr/bin/env python3
# Bad revision B layouts
#
# Writes base.def, a copy of the source, and two copies with one fault each: sram_moved.def (one memory 10 um
# east) and west_pin_shifted.def (in_valid 10 um up its edge). With --cut the source is revision A, and all three
# first get revision B's die top and north pins. Rows, grid and wires are left as they are, because the comparison
# does not read them.
# Usage: tests/cases/compare_revb/make_cases.py SOURCE.def OUT [--cut]

import math
import os
import re
import sys

SHIFT = 10.0
MEMORY = "u_fir.u_table4.u_sram"
WEST_PIN = "in_valid"

arguments = [word for word in sys.argv[1:] if word != "--cut"]
if len(arguments) != 2:
    sys.exit("usage: make_cases.py SOURCE.def OUT [--cut]")
source, folder = arguments
cut = "--cut" in sys.argv
os.makedirs(folder, exist_ok=True)
names = ("base", "sram_moved", "west_pin_shifted")
outputs = {name: open(os.path.join(folder, name + ".def"), "w") for name in names}
place = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")

# Copy the source line by line, editing the few lines of each case
dbu = None
lowered = 0
edits = {"outline": 0, "ring": 0, "memory": 0, "pin": 0}
section = None
pin = None
with open(source) as file:
    for line in file:
        words = line.split()
        cases = dict.fromkeys(names, line)
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[:1] == ["DIEAREA"] and cut:
            x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line))
            step = round(0.005 * dbu)
            top = math.floor(0.9 * (y1 - y0) / step) * step + y0
            lowered = y1 - top
            line = f"DIEAREA ( {x0} {y0} ) ( {x1} {top} ) ;\n"
            cases = dict.fromkeys(names, line)
            edits["outline"] += 1
        elif words[:1] in (["COMPONENTS"], ["PINS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[1:2] == [MEMORY]:
            cases["sram_moved"] = place.sub(lambda m: f"{m[1]}{int(m[2]) + round(SHIFT * dbu)} {m[3]}{m[4]}", line)
            edits["memory"] += cases["sram_moved"] != line
        elif section == "PINS":
            if words[:1] == ["-"]:
                pin = words[1]
            if place.search(line):
                if cut and pin.startswith("ring_"):
                    line = place.sub(lambda m: f"{m[1]}{m[2]} {int(m[3]) - lowered}{m[4]}", line)
                    cases = dict.fromkeys(names, line)
                    edits["ring"] += 1
                if pin == WEST_PIN:
                    cases["west_pin_shifted"] = place.sub(
                        lambda m: f"{m[1]}{m[2]} {int(m[3]) + round(SHIFT * dbu)}{m[4]}", line)
                    edits["pin"] += 1
        for name in names:
            outputs[name].write(cases[name])
for output in outputs.values():
    output.close()

# Check that every edit was made
expected = {"outline": 1 if cut else 0, "memory": 1, "pin": 1}
for edit, count in expected.items():
    if edits[edit] != count:
        sys.exit(f"make_cases: {edit} edited {edits[edit]} times in {source}, expected {count}")
if cut and not edits["ring"]:
    sys.exit(f"make_cases: no ring pin in {source}")
print(f"make_cases: {', '.join(names)} written to {folder} from {source}"
      + (f", die top and {edits['ring']} ring pins lowered by {lowered / dbu:.3f} um" if cut else ""))
