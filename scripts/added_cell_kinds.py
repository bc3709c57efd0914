# Added and removed cells by kind between two layouts

import collections
import csv
import os
import re

PAIRS = [
    ("revision C to D", "build/flow/revc/route.def", "build/flow/revd/route.def"),
    ("revision B to C", "build/flow/revb/route.def", "build/flow/revc/route.def"),
    ("release to speed grade", "build/flow/route.def", "build/flow160/route.def"),
]
OUT = "build/revd1_cause"
FILL = ("sg13g2_fill_", "sg13g2_decap_")


def read_layout(path):
    """Cell masters, and the number of signal connections of each cell."""
    masters = {}
    connections = collections.Counter()
    section = None
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    masters[words[1].replace("\\", "")] = words[2]
            elif section == "nets" and not line.lstrip().startswith(("+", "NEW")):
                for inst, _ in re.findall(r"\( (\S+) (\S+) \)", line):
                    if inst != "PIN":
                        connections[inst.replace("\\", "")] += 1
    return masters, connections


def main():
    os.makedirs(OUT, exist_ok=True)
    rows = []
    for label, start, final in PAIRS:
        print(f"added cells: reading {start} and {final}", flush=True)
        before, _ = read_layout(start)
        after, connections = read_layout(final)

        # Count the changed cells without fill by kind
        for change, names, masters, pins in (("added", [name for name in after if name not in before], after, connections),
                                              ("removed", [name for name in before if name not in after], before, None)):
            kinds = collections.Counter()
            open_cells = collections.Counter()
            for name in names:
                master = masters[name]
                if master.startswith(FILL):
                    continue
                kinds[master] += 1
                if pins is not None and pins[name] == 0:
                    open_cells[master] += 1
            total = sum(kinds.values())
            diodes = kinds["sg13g2_antennanp"]
            unconnected = sum(open_cells.values())
            print(f"added cells: {label}, {change} {total} without fill, of them {diodes} antenna diodes and "
                  f"{unconnected} cells with no connected pin; {total - diodes - unconnected} others")
            for master, count in sorted(kinds.items()):
                rows.append([label, change, master, count, open_cells[master]])
                if label == PAIRS[0][0]:
                    print(f"  {master:20} {count:5d}  no connected pin: {open_cells[master]}")

    with open(os.path.join(OUT, "added_cells.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layouts", "change", "master", "cells", "with_no_connected_pin"])
        writer.writerows(rows)
    print(f"added cells: wrote {OUT}/added_cells.csv")


if __name__ == "__main__":
    main()
