#!/usr/bin/env python3
# Spare cluster centres for revision D

import argparse
import collections
import re
import sys

import numpy

parser = argparse.ArgumentParser(description="Choose the centres of the spare cell clusters from a routed DEF: one "
                                 "on every tile of the pitch that holds logic, at the centroid of that logic, and more "
                                 "where a cell is still further than the radius from every centre.")
parser.add_argument("def_file", help="routed DEF of the base layout")
parser.add_argument("--pitch-um", type=float, default=250.0, help="tile size of the first centres")
parser.add_argument("--radius-um", type=float, default=200.0, help="largest Manhattan distance from a cell to a centre")
parser.add_argument("--min-cells", type=int, default=40, help="cells that a tile needs to get a centre")
parser.add_argument("--free-um", type=float, default=120.0,
                    help="length of fill row that a centre's bin of 30 um must hold, so that a cluster fits near it")
parser.add_argument("--tcl", required=True, help="centres as a Tcl list for the layout script")
args = parser.parse_args()

SKIP = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|RM_IHPSG13_)")
UNIT = re.compile(r"^\\?(u_burst\.u_(?:shaper|cic)|u_\w+)")

# Read the placed cells
print(f"spare_plan: reading {args.def_file}")
text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
cells = []
free = collections.Counter()
BIN = 30.0
for match in re.finditer(r"- \S+ sg13g2_fill_(\d+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end]):
    width, x, y = match.groups()
    free[(int(int(x) / dbu // BIN), int(int(y) / dbu // BIN))] += int(width) * 0.48
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end]):
    name, master, x, y = match.groups()
    if SKIP.match(master):
        continue
    unit = UNIT.match(name)
    cells.append((int(x) / dbu, int(y) / dbu, unit.group(1) if unit else None))
if not cells:
    sys.exit("spare_plan: no placed cells found")
print(f"spare_plan: {len(cells)} cells, {sum(1 for cell in cells if cell[2])} of them in units")

# First centres, at the centroid of each tile that holds enough logic
tiles = collections.defaultdict(list)
for x, y, unit in cells:
    tiles[(int(x // args.pitch_um), int(y // args.pitch_um))].append((x, y))
# Each centre goes to the nearest bin of 30 um with room, so that its cluster stays compact
roomy = [key for key, length in free.items() if length >= args.free_um]
if not roomy:
    sys.exit("spare_plan: no bin holds enough fill")
print(f"spare_plan: {len(roomy)} bins of {BIN:.0f} um hold {args.free_um:.0f} um of fill or more")


def snapped(x, y):
    key = min(roomy, key=lambda bin: abs((bin[0] + 0.5) * BIN - x) + abs((bin[1] + 0.5) * BIN - y))
    return ((key[0] + 0.5) * BIN, (key[1] + 0.5) * BIN)


centres = []
for key in sorted(tiles):
    members = tiles[key]
    if len(members) < args.min_cells:
        continue
    centres.append(snapped(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members)))
print(f"spare_plan: {len(centres)} centres on tiles of {args.pitch_um:.0f} um")


def nearest(x, y):
    return min(range(len(centres)), key=lambda index: abs(centres[index][0] - x) + abs(centres[index][1] - y))


def distance(x, y, index):
    return abs(centres[index][0] - x) + abs(centres[index][1] - y)


# Add centres until every cell is within the radius
# Cells are taken on a 10 um grid. Each new centre is the bin with room that reaches the most cells still out of
# reach, and added centres that the later ones made needless are dropped again.
points = numpy.array(sorted({(round(x / 10.0) * 10.0, round(y / 10.0) * 10.0) for x, y, _ in cells}))
candidates = numpy.array([((key[0] + 0.5) * BIN, (key[1] + 0.5) * BIN) for key in roomy])


# The grid moves a cell by up to 5 um in each axis, so the grid is covered with that much less radius
reach_radius = args.radius_um - 10.0
span = numpy.abs(points[:, None, 0] - candidates[None, :, 0]) + numpy.abs(points[:, None, 1] - candidates[None, :, 1])
covers = span <= reach_radius
first_added = len(centres)
spots = numpy.array(centres)
covered = ((numpy.abs(points[:, None, 0] - spots[None, :, 0]) + numpy.abs(points[:, None, 1] - spots[None, :, 1]))
           <= reach_radius).any(axis=1)
while not covered.all():
    gain = covers[~covered].sum(axis=0)
    best = int(gain.argmax())
    if gain[best] == 0:
        sys.exit("spare_plan: a cell has no bin with room within reach")
    centres.append((float(candidates[best][0]), float(candidates[best][1])))
    covered |= covers[:, best]
    print(f"spare_plan: added a centre at ({centres[-1][0]:.0f}, {centres[-1][1]:.0f}), reaching {gain[best]} more "
          f"grid points")
for index in range(len(centres) - 1, first_added - 1, -1):
    others = centres[:index] + centres[index + 1:]
    spots = numpy.array(others)
    if ((numpy.abs(points[:, None, 0] - spots[None, :, 0]) + numpy.abs(points[:, None, 1] - spots[None, :, 1]))
            <= reach_radius).any(axis=1).all():
        print(f"spare_plan: dropped the centre at ({centres[index][0]:.0f}, {centres[index][1]:.0f})")
        centres = others

# Unit of each cluster, by the cells nearest to it
owners = collections.defaultdict(collections.Counter)
largest = 0.0
for x, y, unit in cells:
    index = nearest(x, y)
    largest = max(largest, distance(x, y, index))
    if unit:
        owners[index][unit] += 1
share = collections.Counter()
for index in range(len(centres)):
    share[owners[index].most_common(1)[0][0] if owners[index] else "none"] += 1
print(f"spare_plan: {len(centres)} clusters, largest distance from a cell to a centre {largest:.0f} um")
for unit, count in share.most_common():
    print(f"spare_plan: {unit:18s} {count:3d} clusters")

with open(args.tcl, "w") as handle:
    handle.write(f"# Generated by scripts/spare_plan.py from {args.def_file}\n")
    handle.write("set spare_clusters {\n")
    for index, (x, y) in enumerate(centres):
        unit = owners[index].most_common(1)[0][0] if owners[index] else "none"
        handle.write(f"    {{{index:02d} {x:.3f} {y:.3f} {unit}}}\n")
    handle.write("}\n")
print(f"spare_plan: wrote {args.tcl}")
