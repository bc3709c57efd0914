#!/usr/bin/env python3
# Nets crossing the memory rows

import argparse
import csv
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_revb  # noqa: E402

# Memory rows from south to north, each listed from west to east
ROWS = (
    ("FIR lower", ("u_hist_even", "u_table0", "u_table1", "u_table2", "u_table3")),
    ("FIR upper", ("u_hist_odd", "u_table4", "u_table5", "u_table6", "u_table7")),
    ("resampler lower", ("u_coef_even", "u_samp_even")),
    ("resampler upper", ("u_coef_odd", "u_samp_odd")),
)
MEMORY_COUNT = 14
VERTICAL = ("Metal2", "Metal4")
CLOCK_ENDINGS = ("clk_core", "clk_ring")
MAP_COLUMNS = ["layer", "gx", "gy", "x_um", "y_um", "width_um", "height_um", "capacity", "usage"]
CSV_COLUMNS = ["row", "passage", "kind", "x_from_um", "x_to_um", "width_um", "crossings", "clock_crossings",
               "capacity", "usage", "share"]


def fail(message):
    print(f"row_crossings: FAIL, {message}")
    sys.exit(1)


def is_clock(net):
    return net.startswith("clknet_") or net.endswith(CLOCK_ENDINGS)


def read_sizes():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(kit, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
            for size in ("256x16", "256x32", "256x48", "256x64")]
    for path in lefs:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
    sizes, _ = compare_revb.read_lef(lefs)
    return sizes


# Die, core and memory boxes in DB units
# Only the header and the components are read, because the nets take most of a routed DEF.
def read_def(path):
    print(f"row_crossings: reading {path}", flush=True)
    dbu = None
    die = None
    core = None
    memories = {}
    sizes = read_sizes()
    in_components = False
    statement = []
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.replace("(", " ").replace(")", " ").split()
                if not words:
                    continue
                if not in_components:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        die = tuple(int(value) for value in words[1:5])
                    elif words[0] == "ROW":
                        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        right = x + count * step
                        core = (x, y, right, y) if core is None else (min(core[0], x), min(core[1], y),
                                                                      max(core[2], right), max(core[3], y))
                    elif words[0] == "COMPONENTS":
                        in_components = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += words
                if statement[-1] != ";":
                    continue
                tokens, statement = statement, []
                if len(tokens) < 3 or tokens[0] != "-" or not compare_revb.MEMORY.match(tokens[2]):
                    continue
                name, master = tokens[1].replace("\\", ""), tokens[2]
                placed = [index for index, word in enumerate(tokens) if word in compare_revb.PLACEMENT]
                if not placed:
                    fail(f"memory {name} is not placed in {path}")
                index = placed[0]
                x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3]
                if master not in sizes:
                    fail(f"no LEF size for {master} of {name}")
                width, height = (round(value * dbu) for value in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                memories[name] = (x, y, x + width, y + height)
    except OSError as error:
        fail(f"{path}: {error}")
    except (ValueError, IndexError, TypeError) as error:
        fail(f"{path}: {error}")
    if dbu is None or die is None or core is None:
        fail(f"{path} lacks its units, die area or rows")
    if len(memories) != MEMORY_COUNT:
        fail(f"{path} holds {len(memories)} memories, not {MEMORY_COUNT}")
    return dbu, die, core, memories


# Find each row's memories and passages
def build_rows(memories, die, core, dbu):
    rows = []
    for label, instances in ROWS:
        boxes = []
        for instance in instances:
            found = [name for name in memories if name.endswith(f".{instance}.u_sram")]
            if len(found) != 1:
                fail(f"{len(found)} memories named {instance}.u_sram, not one")
            boxes.append((instance, memories[found[0]]))
        boxes.sort(key=lambda item: item[1][0])
        bottom = min(box[1] for _, box in boxes)
        top = max(box[3] for _, box in boxes)
        if max(box[1] for _, box in boxes) >= min(box[3] for _, box in boxes):
            fail(f"the memories of the {label} row do not line up")

        # List the passages from west to east
        # The strips between the die and the core carry no cells but can carry wires, so they are passages too.
        passages = [("west of the core", "edge", die[0], core[0]),
                    (f"west of {boxes[0][0]}", "west", core[0], boxes[0][1][0])]
        for (west, west_box), (east, east_box) in zip(boxes, boxes[1:]):
            passages.append((f"{west}/{east}", "gap", west_box[2], east_box[0]))
        passages += [(f"east of {boxes[-1][0]}", "east", boxes[-1][1][2], core[2]),
                     ("east of the core", "edge", core[2], die[2])]
        passages = [(name, kind, left, max(left, right)) for name, kind, left, right in passages]
        overs = [(f"over {instance}", "over", box[0], box[2]) for instance, box in boxes]
        rows.append({"label": label, "bottom": bottom, "top": top, "passages": passages, "overs": overs})
        print(f"row_crossings: {label} row from {bottom / dbu:.2f} to {top / dbu:.2f} um, "
              f"{len(boxes)} memories, {len(passages)} passages")
    return rows


# Metal2 and Metal4 guide boxes of every net
def read_guides(path):
    print(f"row_crossings: reading {path}", flush=True)
    guides = {}
    net = None
    inside = False
    count = 0
    number = 0
    try:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if inside:
                    if words == [")"]:
                        inside = False
                        net = None
                    elif len(words) == 5:
                        if words[4] in VERTICAL:
                            x1, y1, x2, y2 = (int(value) for value in words[:4])
                            guides[net].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        count += 1
                    else:
                        fail(f"{path} line {number}: '{line.strip()}' is no guide box")
                elif words == ["("]:
                    if net is None:
                        fail(f"{path} line {number}: a guide list without a net name")
                    inside = True
                elif len(words) == 1 and net is None:
                    net = words[0]
                    if net in guides:
                        fail(f"{path} line {number}: net {net} is listed twice")
                    guides[net] = []
                else:
                    fail(f"{path} line {number}: '{line.strip()}' is neither a net name nor a bracket")
    except OSError as error:
        fail(f"{path}: {error}")
    except ValueError:
        fail(f"{path} line {number}: '{line.strip()}' has a coordinate that is not an integer")
    if inside or net is not None:
        fail(f"{path} ends inside the guides of net {net}")
    if not guides or count == 0:
        fail(f"{path} holds no guides")
    vertical = sum(len(boxes) for boxes in guides.values())
    print(f"row_crossings: {len(guides)} nets, {count} guide boxes, {vertical} on {'/'.join(VERTICAL)}")
    return guides


# Metal2 and Metal4 capacity and usage of every gcell
def read_map(path, die, dbu):
    print(f"row_crossings: reading {path}", flush=True)
    cells = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != MAP_COLUMNS:
                fail(f"{path} has the columns {reader.fieldnames}, not {MAP_COLUMNS}")
            for row in reader:
                if row["layer"] not in VERTICAL:
                    continue
                box = tuple(float(row[name]) for name in ("x_um", "y_um", "width_um", "height_um"))
                key = (int(row["gx"]), int(row["gy"]))
                capacity, usage = cells.get(key, (box, 0.0, 0.0))[1:]
                cells[key] = (box, capacity + float(row["capacity"]), usage + float(row["usage"]))
    except OSError as error:
        fail(f"{path}: {error}")
    except (ValueError, TypeError) as error:
        fail(f"{path} line {reader.line_num}: {error}")
    if not cells:
        fail(f"{path} holds no {'/'.join(VERTICAL)} gcells")

    # Check the map belongs to this layout
    right = max(box[0] + box[2] for box, _, _ in cells.values())
    top = max(box[1] + box[3] for box, _, _ in cells.values())
    if abs(right - die[2] / dbu) > 0.01 or abs(top - die[3] / dbu) > 0.01:
        fail(f"{path} spans {right:.3f} x {top:.3f} um, but the die is {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um")
    return cells


# Pick the memory or passage of a row that an x-range belongs to
# A range lies over a memory only when it is wholly inside it. Otherwise it goes to the one passage it overlaps most,
# because gcell edges do not meet the memory edges and a gcell must not count in two passages.
def slot_of(row, left, right):
    for index, (_, _, memory_left, memory_right) in enumerate(row["overs"]):
        if memory_left <= left and right <= memory_right:
            return len(row["passages"]) + index
    best, most = None, 0
    for index, (_, _, passage_left, passage_right) in enumerate(row["passages"]):
        overlap = min(right, passage_right) - max(left, passage_left)
        if overlap > most:
            best, most = index, overlap
    return best


# Sum the gcells at each row's mid-height by memory and passage
def map_loads(cells, rows, dbu):
    for row in rows:
        middle = (row["bottom"] + row["top"]) / 2 / dbu
        loads = [[0.0, 0.0] for _ in row["passages"] + row["overs"]]
        for (x, y, width, height), capacity, usage in cells.values():
            if not y <= middle < y + height:
                continue
            slot = slot_of(row, round(x * dbu), round((x + width) * dbu))
            if slot is not None:
                loads[slot][0] += capacity
                loads[slot][1] += usage
        row["loads"] = loads


def covers(spans, bottom, top):
    reach = bottom
    for low, high in sorted(spans):
        if low > reach:
            break
        reach = max(reach, high)
    return reach >= top


# Sort every net's guide boxes into the passages and memories of each row
def count_crossings(rows, guides):
    print("row_crossings: counting crossings", flush=True)
    for row in rows:
        slots = row["passages"] + row["overs"]
        row["nets"] = [set() for _ in slots]
        for net, boxes in guides.items():
            spans = {}
            for x1, y1, x2, y2 in boxes:
                if y1 >= row["top"] or y2 <= row["bottom"]:
                    continue
                slot = slot_of(row, x1, x2)
                if slot is not None:
                    spans.setdefault(slot, []).append((y1, y2))
            for index, slot_spans in spans.items():
                if covers(slot_spans, row["bottom"], row["top"]):
                    row["nets"][index].add(net)


def share(capacity, usage):
    return f"{100.0 * usage / capacity:.1f}%" if capacity > 0 else "-"


def report(rows, cells, dbu, csv_path):
    records = []
    grand = {"crossings": 0, "clock": 0, "over": 0, "nets": set()}
    header = (f"{'passage':<28} {'x from':>9} {'x to':>9} {'width':>8} {'crossings':>9} {'clock':>6} "
              f"{'capacity':>9} {'usage':>8} {'share':>7}")
    for row in rows:
        print()
        print(f"{row['label']} row, {row['bottom'] / dbu:.2f} to {row['top'] / dbu:.2f} um")
        print(header)
        totals = {"crossings": 0, "clock": 0, "over": 0, "capacity": 0.0, "usage": 0.0}
        for slot, ((name, kind, left, right), nets) in enumerate(zip(row["passages"] + row["overs"], row["nets"])):
            clocks = sum(1 for net in nets if is_clock(net))
            capacity, usage = row["loads"][slot] if cells else (None, None)
            if kind == "over":
                totals["over"] += len(nets)
            else:
                totals["crossings"] += len(nets)
                totals["clock"] += clocks
                if cells:
                    totals["capacity"] += capacity
                    totals["usage"] += usage
            load = (f"{capacity:>9.0f} {usage:>8.0f} {share(capacity, usage):>7}" if cells
                    else f"{'-':>9} {'-':>8} {'-':>7}")
            print(f"{name:<28} {left / dbu:>9.2f} {right / dbu:>9.2f} {(right - left) / dbu:>8.2f} {len(nets):>9d} "
                  f"{clocks:>6d} {load}")
            records.append({"row": row["label"], "passage": name, "kind": kind, "x_from_um": f"{left / dbu:.3f}",
                            "x_to_um": f"{right / dbu:.3f}", "width_um": f"{(right - left) / dbu:.3f}",
                            "crossings": len(nets), "clock_crossings": clocks,
                            "capacity": f"{capacity:g}" if cells else "", "usage": f"{usage:g}" if cells else "",
                            "share": f"{usage / capacity:.4f}" if cells and capacity > 0 else ""})
        distinct = set().union(*row["nets"])
        load = (f"{totals['capacity']:>9.0f} {totals['usage']:>8.0f} {share(totals['capacity'], totals['usage']):>7}"
                if cells else "")
        print(f"{'passages':<57} {totals['crossings']:>9d} {totals['clock']:>6d} {load}".rstrip())
        print(f"{'over memories':<57} {totals['over']:>9d}")
        print(f"{'distinct nets':<57} {len(distinct):>9d}")
        if not distinct:
            print(f"row_crossings: warning, no net crosses the {row['label']} row")
        grand["crossings"] += totals["crossings"]
        grand["clock"] += totals["clock"]
        grand["over"] += totals["over"]
        grand["nets"] |= distinct
    print()
    print(f"row_crossings: total {grand['crossings']} crossings through passages ({grand['clock']} clock), "
          f"{grand['over']} over memories, {len(grand['nets'])} distinct nets over {len(rows)} rows")
    if grand["crossings"] + grand["over"] == 0:
        fail("no net crosses any memory row")
    if csv_path:
        with open(csv_path, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=CSV_COLUMNS)
            writer.writeheader()
            writer.writerows(records)
        print(f"row_crossings: wrote {csv_path}")


def main():
    parser = argparse.ArgumentParser(description="Count the nets that cross each memory row of the compact "
                                     "derivative on Metal2 or Metal4, by passage, from a DEF and a global-route guide "
                                     "file.")
    parser.add_argument("def_file", metavar="DEF", help="DEF that places the 14 memories")
    parser.add_argument("guide", help="global-route guide file of the same layout")
    parser.add_argument("--map", help="gcell CSV of scripts/congestion_map.tcl for capacity and usage")
    parser.add_argument("--csv", help="CSV of the passages to write")
    args = parser.parse_args()
    start = time.time()

    dbu, die, core, memories = read_def(args.def_file)
    rows = build_rows(memories, die, core, dbu)
    guides = read_guides(args.guide)

    # Check the guides lie on the die
    outside = [net for net, boxes in guides.items()
               if any(x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3] for x1, y1, x2, y2 in boxes)]
    if outside:
        fail(f"{len(outside)} nets have guides off the die of {args.def_file}, such as {outside[0]}")

    cells = read_map(args.map, die, dbu) if args.map else None
    count_crossings(rows, guides)
    if cells:
        map_loads(cells, rows, dbu)
        print("row_crossings: capacity and usage are Metal2 plus Metal4 at the gcells of each row's mid-height, "
              "with blockages and layer adjustments in the usage")
    report(rows, cells, dbu, args.csv)
    print(f"row_crossings: done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
