#!/usr/bin/env python3
# Mask changes between two layouts

import argparse
import collections
import json
import os
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

DESCRIPTION = """\
List the masks that differ between a base layout and its stepping. Every layer
of the flattened top cell is compared with a tiled XOR, and the layer names are
read from the kit's sg13g2.lyp. The table gives each file's shape count (texts
included on rows that make no mask) and the XOR's shapes and area in um2."""

RULE = """\
Masks and datatypes:
  A mask is one GDS layer number of the flattened top cell. On every layer
  that is not a marker layer, the datatypes that the kit names drawing, pin
  and filler are merged into one region and compared with one XOR, because
  they print together on the mask. Datatypes that the kit names label, net,
  boundary, lvs, nofill, text, noqrc, res, iprobe or diffprb make no mask and
  are compared on their own. Any other datatype, including one the kit does
  not name, is compared on its own and counts as part of its layer's mask.
  Text objects never make a mask. They are compared only on datatypes that
  make no mask.
  Marker layers make no mask on any datatype: prBoundary, TEXT, Recog,
  DigiBnd, DigiSub, SRAM, RES, TRANS, IND, PolyRes, Substrate, EdgeSeal,
  HeatTrans, HeatRes, NoRCX, NoMetFiller, NoDRC and Exchange0 to Exchange4.
  A datatype found in one file only makes its row changed.

Exit status:
  0 when no mask outside --allowed changed, 1 when one did (with no --allowed,
  any changed mask), 2 when the comparison cannot be made."""

MERGED = {"drawing", "pin", "filler"}
NO_MASK = {"label", "net", "boundary", "lvs", "nofill", "text", "noqrc", "res", "iprobe", "diffprb"}
MARKERS = {"prBoundary", "TEXT", "Recog", "DigiBnd", "DigiSub", "SRAM", "RES", "TRANS", "IND", "PolyRes", "Substrate",
           "EdgeSeal", "HeatTrans", "HeatRes", "NoRCX", "NoMetFiller", "NoDRC",
           "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4"}


def fail(message):
    print(f"mask_diff: ERROR, {message}", flush=True)
    sys.exit(2)


def say(message):
    print(f"mask_diff: {message}", flush=True)


# Read layer names and purposes from the kit's layer properties
def kit_names():
    folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
    path = os.path.join(folder, "sg13g2.lyp")
    purposes = {}
    layers = {}
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"cannot read the kit's layer properties: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "." not in name or "/" not in source:
            continue
        layer, purpose = name.split(".", 1)
        number, datatype = (int(word) for word in source.split("/"))
        purposes[number, datatype] = purpose
        layers.setdefault(number, layer)
    if not layers:
        fail(f"no layer names in {path}")
    return path, layers, purposes


def read_layout(path, role):
    if not os.path.isfile(path):
        fail(f"no {role} GDS at {path}")
    began = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read the {role} GDS {path}: {error}")
    if layout.cells() == 0:
        fail(f"the {role} GDS {path} holds no cell")
    say(f"read {role} {path} in {time.time() - began:.1f} s, {layout.cells()} cells, "
        f"{len(layout.layer_indexes())} layers")
    return layout


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in {path}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)}), give one with --top")
    return tops[0]


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Group the datatypes into compared rows
def make_rows(keys, layers, purposes):
    rows = []
    for number in sorted({number for number, _ in keys}):
        name = layers.get(number, f"L{number}")
        datatypes = sorted(datatype for layer, datatype in keys if layer == number)
        marker = name in MARKERS
        merged = [datatype for datatype in datatypes if not marker and purposes.get((number, datatype)) in MERGED]
        if merged:
            rows.append({"layer": number, "datatypes": merged, "name": name, "mask": True})
        for datatype in datatypes:
            if datatype in merged:
                continue
            purpose = purposes.get((number, datatype), "?")
            mask = not marker and purpose not in NO_MASK
            rows.append({"layer": number, "datatypes": [datatype], "name": f"{name}.{purpose}", "mask": mask})
    for row in rows:
        row["mask_name"] = layers.get(row["layer"], f"L{row['layer']}")
    return rows


def texts_of(cell, indexes):
    found = collections.Counter()
    for index in indexes:
        for text in db.Texts(cell.begin_shapes_rec(index)).each():
            found[str(text)] += 1
    return found


# XOR every row on tiles of the die
def xor_rows(rows, sides, dbu, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    keep = []
    for row_number, row in enumerate(rows):
        terms = {}
        for side, cell, indexes in sides:
            names = []
            for datatype in row["datatypes"]:
                variable = f"{side[0]}_{row['layer']}_{datatype}"
                if (row["layer"], datatype) in indexes:
                    processor.input(variable, cell.begin_shapes_rec(indexes[row["layer"], datatype]))
                else:
                    # Hold the empty stand-in for the processor's lifetime, because it keeps only a reference.
                    empty = db.Region()
                    keep.append(empty)
                    processor.input(variable, empty)
                names.append(variable)
            terms[side] = " + ".join(names)
        row["_xor"] = db.Region()
        processor.output(f"x{row_number}", row["_xor"])
        processor.queue(f"_output(x{row_number}, ({terms['base']}) ^ ({terms['stepping']}))")
    processor.execute("mask_diff XOR")
    for row in rows:
        result = row.pop("_xor")
        result.merge()
        row["xor_shapes"] = result.count()
        row["xor_area"] = result.area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(
        prog="mask_diff.py", formatter_class=argparse.RawDescriptionHelpFormatter,
        description=DESCRIPTION,
        epilog=RULE)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("stepping", help="GDS of the stepping")
    parser.add_argument("--top", help="top cell in both files (default: the single top cell of each)")
    parser.add_argument("--allowed", nargs="+", default=[], metavar="LAYER",
                        help="masks that may change, by kit layer name (Metal1 Via1 Metal2)")
    parser.add_argument("--json", metavar="OUT", help="write the figures to this file")
    parser.add_argument("--threads", type=int, default=4, help="XOR threads (default 4)")
    parser.add_argument("--tile", type=float, default=100.0, help="XOR tile size in um (default 100)")
    arguments = parser.parse_args()
    began = time.time()

    # Check the allowed names against the kit
    kit_path, layers, purposes = kit_names()
    say(f"layer names from {kit_path}")
    spelled = {name.lower(): name for name in layers.values()}
    allowed = []
    for name in arguments.allowed:
        if name.lower() not in spelled:
            fail(f"{name} in --allowed is no layer of the kit")
        allowed.append(spelled[name.lower()])

    # Read both layouts
    base = read_layout(arguments.base, "base")
    stepping = read_layout(arguments.stepping, "stepping")
    if abs(base.dbu - stepping.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} um in the base, {stepping.dbu} um in the stepping")
    base_top = top_cell(base, arguments.top, arguments.base)
    stepping_top = top_cell(stepping, arguments.top, arguments.stepping)
    say(f"top cells {base_top.name} and {stepping_top.name}")
    sides = (("base", base_top, layer_map(base)), ("stepping", stepping_top, layer_map(stepping)))
    rows = make_rows(set(sides[0][2]) | set(sides[1][2]), layers, purposes)
    read_time = time.time() - began

    # Count shapes and compare texts
    count_began = time.time()
    in_base, in_stepping = sides[0][2], sides[1][2]
    for row in rows:
        keys = [(row["layer"], datatype) for datatype in row["datatypes"]]
        row["only_base"] = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in in_stepping]
        row["only_stepping"] = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in in_base]
        texts = {}
        for side, cell, indexes in sides:
            present = [indexes[key] for key in keys if key in indexes]
            row[f"shapes_{side}"] = sum(db.Region(cell.begin_shapes_rec(index)).count() for index in present)
            texts[side] = texts_of(cell, present) if not row["mask"] else collections.Counter()
            row[f"texts_{side}"] = sum(texts[side].values())
        row["text_xor"] = sum(((texts["base"] - texts["stepping"]) + (texts["stepping"] - texts["base"])).values())
    say(f"counted shapes and compared texts in {time.time() - count_began:.1f} s")

    # XOR the rows
    xor_began = time.time()
    say(f"XOR of {len(rows)} rows on {arguments.tile:g} um tiles with {arguments.threads} threads")
    xor_rows(rows, sides, base.dbu, arguments.threads, arguments.tile)
    xor_time = time.time() - xor_began
    say(f"XOR done in {xor_time:.1f} s")

    # Flag the changed rows and masks
    for row in rows:
        row["changed"] = bool(row["xor_shapes"] or row["text_xor"] or row["only_base"] or row["only_stepping"])
    changed = []
    for row in rows:
        if row["mask"] and row["changed"] and row["mask_name"] not in changed:
            changed.append(row["mask_name"])
    refused = [name for name in changed if name not in allowed]

    # Print the table
    header = ("layer", "datatypes", "name", "mask", "shapes base", "shapes stepping", "XOR shapes",
              "XOR area um2", "changed")
    lines = [header]
    for row in rows:
        notes = [f"only in base: {' '.join(row['only_base'])}"] if row["only_base"] else []
        notes += [f"only in stepping: {' '.join(row['only_stepping'])}"] if row["only_stepping"] else []
        notes += [f"{row['text_xor']} texts differ"] if row["text_xor"] else []
        lines.append((str(row["layer"]), " ".join(str(datatype) for datatype in row["datatypes"]), row["name"],
                      "yes" if row["mask"] else "no",
                      str(row["shapes_base"] + row["texts_base"]), str(row["shapes_stepping"] + row["texts_stepping"]),
                      str(row["xor_shapes"] + row["text_xor"]), f"{row['xor_area']:.4f}",
                      ("yes" if row["changed"] else "no") + (f" ({', '.join(notes)})" if notes else "")))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header) - 1)]
    for line in lines:
        print("  ".join(word.ljust(width) if column < 3 else word.rjust(width)
                        for column, (word, width) in enumerate(zip(line, widths))) + "  " + line[-1])

    # Write the figures
    total_time = time.time() - began
    if arguments.json:
        figures = {"base": arguments.base, "stepping": arguments.stepping, "top": [base_top.name, stepping_top.name],
                   "layer_names": kit_path, "threads": arguments.threads, "tile_um": arguments.tile,
                   "rows": rows, "changed_masks": changed, "allowed": allowed, "not_allowed": refused,
                   "seconds": {"read": round(read_time, 1), "xor": round(xor_time, 1), "total": round(total_time, 1)}}
        with open(arguments.json, "w") as file:
            json.dump(figures, file, indent=1)
        say(f"figures written to {arguments.json}")

    # Report the masks
    say(f"done in {total_time:.1f} s")
    if not changed:
        say("no mask changed")
        return 0
    say(f"changed masks: {' '.join(changed)}")
    if refused:
        say(f"FAIL, masks changed outside the allowed list: {' '.join(refused)}")
        return 1
    say(f"every changed mask is allowed ({' '.join(allowed)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
