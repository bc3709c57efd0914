#!/usr/bin/env python3
# TopMetal2 rectangle in a child cell
#
# Writes a copy of a GDS with one 10 x 10 um rectangle on TopMetal2 drawing (134/0 in the kit's layer map) in a new
# cell, placed once under the top cell at the middle of its box, so that the check must search the hierarchy.
# Usage: $PYTHON_EXE tests/cases/tm2_shape/add_tm2_shape.py SOURCE.gds OUT.gds

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"add_tm2_shape: {source} has {len(tops)} top cells, expected one")
top = tops[0]

# Draw the rectangle in its own cell
cell = layout.create_cell("tm2_shape_case")
size = round(10.0 / layout.dbu)
cell.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, size, size))

# Place the cell once in the middle of the top cell
center = top.bbox().center()
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(center.x, center.y))))
layout.write(target)
print(f"add_tm2_shape: 10 x 10 um on 134/0 in cell {cell.name} at ({center.x * layout.dbu:.3f}, "
      f"{center.y * layout.dbu:.3f}) um under {top.name}, written to {target}")
