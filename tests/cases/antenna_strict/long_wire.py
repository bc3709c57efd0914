# Gate with a long Metal1 antenna and no diode

import sys

import klayout.db as db

target = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dsrc")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# Draw one transistor: a 0.13 um gate across 2 um of active
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.935, -0.3, 1.065, 1.3)

# Contact the gate outside the active and run 200 um of Metal1 from it
# The gate is 0.26 um2 and the wire 60 um2, a ratio of about 230 against the deck's limit of 200.
box(5, 0.84, 1.3, 1.16, 1.62)
box(6, 0.92, 1.38, 1.08, 1.54)
box(8, 0.85, 1.31, 1.15, 1.61)
box(8, 0.85, 1.31, 200.85, 1.61)
layout.write(target)
print(f"long_wire: wrote {target} with a gate of 0.26 um2 under 60 um2 of Metal1")
