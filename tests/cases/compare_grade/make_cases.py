#!/usr/bin/env python3
# Bad speed grade layouts
#
# Writes four copies of the grade's routed DEF with one fault each: pin_moved.def (in_valid one database unit up
# its edge), pin_layer.def (in_valid's shape on Metal2 instead of Metal3), die_narrower.def (the die 0.48 um
# narrower) and sram_moved.def (one memory 10 um east). Everything else is copied as it is, because the
# comparison reads only the outline, the pins and the memories.
# Usage: tests/cases/compare_grade/make_cases.py GRADE.def OUT

import os
import re
import sys

PIN = "in_valid"
MEMORY = "u_fir.u_table4.u_sram"

if len(sys.argv) != 3:
    sys.exit("usage: make_cases.py GRADE.def OUT")
source, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)
names = ("pin_moved", "pin_layer", "die_narrower", "sram_moved")
outputs = {name: open(os.path.join(folder, name + ".def"), "w") for name in names}
place = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")

dbu = None
section = None
pin = None
edits = dict.fromkeys(names, 0)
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
        elif words[:1] in (["COMPONENTS"], ["PINS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:2] == ["-", MEMORY]:
            found = place.search(line)
            cases["sram_moved"] = place.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 10 * dbu} {m.group(3)}{m.group(4)}",
                                            line, count=1)
            edits["sram_moved"] += found is not None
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

# Each case must have made exactly one edit
for name, count in edits.items():
    if count != 1:
        sys.exit(f"make_cases: FAIL, case {name} made {count} edits instead of one")
print(f"make_cases: wrote {', '.join(names)} in {folder}")
