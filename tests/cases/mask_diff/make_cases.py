#!/usr/bin/env python3
# Changed copies of a GDS for the mask comparison
#
# Writes activ_moved.gds (the placed cell with Activ nearest the middle flattened into the top cell and one of its
# Activ shapes moved 0.1 um east), metal2_moved.gds (the top-level Metal2 wire of 5 um or more nearest the middle
# whose move changes the merged Metal2, moved 0.2 um north), tm2_base.gds and tm2_moved.gds (a 10 x 10 um TopMetal2
# rectangle at the middle of the top cell, moved 5 um east in the second) and truncated.gds (the first half of the
# source's bytes). The routed block has no TopMetal2, so the rectangle is added to both of its copies.
# Usage: $PYTHON_EXE tests/cases/mask_diff/make_cases.py SOURCE.gds OUT

import os
import sys

import klayout.db as db

ACTIV = (1, 0)
METAL2 = (10, 0)
TOPMETAL2 = (134, 0)


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"make_cases: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def nearest_first(items, center):
    return sorted(items, key=lambda item: (abs(item[0].center().x - center.x) + abs(item[0].center().y - center.y),
                                           item[0].left, item[0].bottom))


if len(sys.argv) != 3:
    sys.exit("usage: make_cases.py SOURCE.gds OUT")
source, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)

# Flatten the placed cell nearest the middle that has Activ, then move one of its Activ shapes
layout, top = load(source)
activ = layout.find_layer(*ACTIV)
if activ is None:
    sys.exit(f"make_cases: no Activ ({ACTIV[0]}/{ACTIV[1]}) in {source}")
center = top.bbox().center()
candidates = [(instance.bbox(), instance) for instance in top.each_inst()
              if not instance.is_regular_array() and not layout.cell(instance.cell_index).bbox_per_layer(activ).empty()]
if not candidates:
    sys.exit(f"make_cases: no placed cell with Activ under {top.name}")
box, instance = nearest_first(candidates, center)[0]
name = layout.cell(instance.cell_index).name
transform = instance.cplx_trans
moved = None
for index in layout.layer_indexes():
    shapes = layout.begin_shapes(instance.cell_index, index)
    while not shapes.at_end():
        copy = top.shapes(index).insert(shapes.shape(), transform * shapes.trans())
        if index == activ and moved is None:
            moved = copy
        shapes.next()
instance.delete()
before = moved.bbox()
moved.transform(db.Trans(round(0.1 / layout.dbu), 0))
layout.write(os.path.join(folder, "activ_moved.gds"))
print(f"make_cases: activ_moved.gds, {name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um "
      f"flattened into {top.name}, its Activ shape at {before.to_dtype(layout.dbu)} moved 0.1 um east")

# Move one top-level Metal2 wire
layout, top = load(source)
metal2 = layout.find_layer(*METAL2)
if metal2 is None or top.shapes(metal2).is_empty():
    sys.exit(f"make_cases: no Metal2 ({METAL2[0]}/{METAL2[1]}) shape in {top.name} of {source}")
center = top.bbox().center()
length = round(5.0 / layout.dbu)
wires = [(shape.bbox(), shape) for shape in top.shapes(metal2).each()
         if max(shape.bbox().width(), shape.bbox().height()) >= length]
if not wires:
    sys.exit(f"make_cases: no Metal2 wire of 5 um or longer in {top.name} of {source}")
# Take the nearest wire whose move changes the merged Metal2, since a wire that other shapes cover moves unseen
step = round(0.2 / layout.dbu)
margin = round(1.0 / layout.dbu)


def merged_near(window):
    return db.Region(top.begin_shapes_rec_overlapping(metal2, window)) & db.Region(window)


for box, wire in nearest_first(wires, center):
    window = box.enlarged(margin, margin)
    before = merged_near(window)
    wire.transform(db.Trans(0, step))
    if not (before ^ merged_near(window)).is_empty():
        break
    wire.transform(db.Trans(0, -step))
else:
    sys.exit(f"make_cases: no Metal2 wire of 5 um or longer in {top.name} changes the mask when moved")
layout.write(os.path.join(folder, "metal2_moved.gds"))
print(f"make_cases: metal2_moved.gds, Metal2 wire at {box.to_dtype(layout.dbu)} in {top.name} moved 0.2 um north")

# Add the TopMetal2 rectangle, then move it
layout, top = load(source)
if layout.find_layer(*TOPMETAL2) is not None:
    sys.exit(f"make_cases: {source} already has TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
center = top.bbox().center()
size = round(10.0 / layout.dbu)
rectangle = top.shapes(layout.layer(*TOPMETAL2)).insert(db.Box(center.x, center.y, center.x + size, center.y + size))
layout.write(os.path.join(folder, "tm2_base.gds"))
rectangle.transform(db.Trans(round(5.0 / layout.dbu), 0))
layout.write(os.path.join(folder, "tm2_moved.gds"))
print(f"make_cases: tm2_base.gds, 10 x 10 um TopMetal2 at ({center.x * layout.dbu:.3f}, {center.y * layout.dbu:.3f}) "
      f"um in {top.name}, and tm2_moved.gds with it 5 um east")

# Cut the source in half
with open(source, "rb") as file:
    data = file.read()
with open(os.path.join(folder, "truncated.gds"), "wb") as file:
    file.write(data[:len(data) // 2])
print(f"make_cases: truncated.gds, the first {len(data) // 2} of {len(data)} bytes")
