#!/usr/bin/env python3
"""Cells of routed layouts by kind, for the run records."""
import argparse
import re
import sys

KINDS = [
    ("spares", lambda name, cell: name.startswith("spare_c")),
    ("fill", lambda name, cell: cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap")),
    ("memories", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("diodes", lambda name, cell: cell.startswith("sg13g2_antenna")),
    ("ties", lambda name, cell: cell.startswith("sg13g2_tie")),
    ("flops", lambda name, cell: re.match(r"sg13g2_s?dfr", cell) is not None),
    ("clock gates", lambda name, cell: cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")),
    ("buffers and inverters", lambda name, cell: re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None),
    ("logic gates", lambda name, cell: True),
]


def census(path):
    counts = {kind: 0 for kind, _ in KINDS}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
            if match:
                name, cell = match.groups()
                for kind, test in KINDS:
                    if test(name, cell):
                        counts[kind] += 1
                        break
    if not inside:
        sys.exit("cell_census: no COMPONENTS section in " + path)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="LABEL=DEF")
    args = parser.parse_args()
    columns = []
    for item in args.defs:
        label, _, path = item.partition("=")
        print("cell_census: reading " + path, file=sys.stderr)
        columns.append((label, census(path)))
    print("%-24s" % "kind" + "".join("%12s" % label for label, _ in columns))
    for kind, _ in KINDS:
        print("%-24s" % kind + "".join("%12d" % counts[kind] for _, counts in columns))
    print("%-24s" % "cells without fill" + "".join(
        "%12d" % (sum(counts.values()) - counts["fill"] - counts["memories"]) for _, counts in columns))


if __name__ == "__main__":
    main()
