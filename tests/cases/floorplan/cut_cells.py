#!/usr/bin/env python3
"""Floorplan case: a copy of a floorplan DEF with a share of its standard cells left out."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--share", type=float, required=True, help="share of the standard cells to leave out")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    cells = [i for i in range(start + 1, end)
             if re.match(r"\s*- \S+ sg13g2_", lines[i])]
    if not cells:
        sys.exit("cut_cells: no standard cells in " + args.source)

    # Leave out every n-th cell, so that the cut is spread over all units
    step = max(1, round(1.0 / args.share))
    dropped = set(cells[::step])
    kept = [line for i, line in enumerate(lines) if i not in dropped]
    count = end - start - 1 - len(dropped)
    kept[start] = re.sub(r"COMPONENTS \d+", "COMPONENTS %d" % count, kept[start])
    open(args.target, "w").write("\n".join(kept))
    print("cut_cells: left out %d of %d standard cells, wrote %s" % (len(dropped), len(cells), args.target))


if __name__ == "__main__":
    main()
