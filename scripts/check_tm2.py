#!/usr/bin/env python3
# TopMetal2 check of a GDS

import os
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db


def fail(message):
    print(f"check_tm2: FAIL, {message}")
    sys.exit(1)


# Find TopMetal2's GDS layer and datatypes in the kit's layer map and layer properties
def kit_datatypes(folder):
    datatypes = {}
    layer_map = os.path.join(folder, "sg13g2.map")
    with open(layer_map) as file:
        for line in file:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            name, purpose = (words[1], "NAME") if words[0] == "NAME" else (words[0], words[1])
            if name.split("/")[0] == "TopMetal2":
                datatypes.setdefault((int(words[-2]), int(words[-1])), set()).add(purpose)
    properties = os.path.join(folder, "sg13g2.lyp")
    for entry in tree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if name.split(".")[0] == "TopMetal2" and "/" in source:
            layer, datatype = source.split("/")
            datatypes.setdefault((int(layer), int(datatype)), set()).add(name.split(".", 1)[1])
    return datatypes, (layer_map, properties)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_tm2.py LAYOUT.gds")
    path = sys.argv[1]
    folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")

    # Read TopMetal2's layer from the kit
    try:
        datatypes, files = kit_datatypes(folder)
    except (OSError, tree.ParseError) as error:
        fail(f"cannot read the kit's layer files: {error}")
    layers = {layer for layer, _ in datatypes}
    if len(layers) != 1:
        fail(f"TopMetal2 has GDS layers {sorted(layers)} in the kit's files, expected exactly one")
    metal = layers.pop()
    print(f"check_tm2: TopMetal2 is GDS layer {metal} with datatypes "
          f"{' '.join(str(datatype) for _, datatype in sorted(datatypes))} in {' and '.join(files)}", flush=True)

    # Read the GDS
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    began = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{path} holds no cell")
    present = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                     for index in layout.layer_indexes())
    print(f"check_tm2: read {path} in {time.time() - began:.1f} s, top cell {' '.join(cell.name for cell in tops)}, "
          f"{layout.cells()} cells, {len(present)} layers", flush=True)
    print(f"check_tm2: layers {' '.join(f'{layer}/{datatype}' for layer, datatype, _ in present)}")

    # Count shapes on every TopMetal2 datatype through the whole hierarchy
    counts = {datatype: 0 for layer, datatype in datatypes}
    holders = set()
    for layer, datatype, index in present:
        if layer != metal:
            continue
        counts.setdefault(datatype, 0)
        for top in tops:
            shapes = db.RecursiveShapeIterator(layout, top, index)
            shapes.shape_flags = db.Shapes.SAll
            while not shapes.at_end():
                counts[datatype] += 1
                holders.add(layout.cell(shapes.cell_index()).name)
                shapes.next()
    for datatype, count in sorted(counts.items()):
        purposes = ", ".join(sorted(datatypes.get((metal, datatype), {"not in the kit's files"})))
        print(f"check_tm2: {metal}/{datatype} ({purposes}): {count} shapes")

    total = sum(counts.values())
    if total:
        names = sorted(holders)
        fail(f"{total} TopMetal2 shapes in {path}, in cells {', '.join(names[:5])}"
             + (f" and {len(names) - 5} more" if len(names) > 5 else ""))
    print(f"check_tm2: PASS, no TopMetal2 shape in {path}")


if __name__ == "__main__":
    main()
