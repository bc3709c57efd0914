#!/usr/bin/env python3
# Faulty hand-off views
#
# Replaces one view in a folder of links to the built views by a faulty copy, which check_views must reject.
# Usage: make_case.py swapped_pins|moved_pin|slow_as_fast FOLDER NAME

import os
import re
import sys

case, folder, name = sys.argv[1:]
prefix = os.path.join(folder, name)


def replace(path, text):
    # Remove the link first, so that the built view stays as it is
    os.unlink(path)
    with open(path, "w") as file:
        file.write(text)


def read(path):
    with open(path) as file:
        return file.read()


if case == "swapped_pins":
    # Swap the names of the first two west pins, which leaves each row's place as it was
    path = f"{prefix}.pins.csv"
    lines = read(path).splitlines(keepends=True)
    rows = [number for number, line in enumerate(lines) if line.startswith(("west,1,", "west,2,"))]
    if len(rows) != 2:
        sys.exit(f"make_case: {path} has no first and second west pin")
    first, second = (lines[number].split(",") for number in rows)
    first[2], second[2] = second[2], first[2]
    lines[rows[0]], lines[rows[1]] = ",".join(first), ",".join(second)
    replace(path, "".join(lines))
    print(f"make_case: swapped {second[2]} and {first[2]} in {path}")

elif case == "moved_pin":
    # Move in_valid's shape 10 um north in the abstract
    path = f"{prefix}.lef"
    text = read(path)
    pattern = re.compile(r"(PIN in_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"make_case: {path} has no shape for in_valid")
    left, bottom, right, top = (float(value) for value in match.groups()[1:])
    text = pattern.sub(lambda found: f"{found.group(1)}{left:g} {bottom + 10:g} {right:g} {top + 10:g}", text, count=1)
    replace(path, text)
    print(f"make_case: moved in_valid from y = {bottom:g} to {bottom + 10:g} um in {path}")

elif case == "slow_as_fast":
    # Put the slow functional view where the fast one belongs
    path = f"{prefix}.func_fast.lib"
    replace(path, read(f"{prefix}.func_slow.lib"))
    print(f"make_case: {path} holds the slow corner's view")

else:
    sys.exit(f"make_case: unknown case {case}")
