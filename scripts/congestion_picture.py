#!/usr/bin/env python3
# Global-route congestion picture

import argparse
import bisect
import csv
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_revb  # noqa: E402
import spare_picture  # noqa: E402

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
COLUMNS = ["layer", "gx", "gy", "x_um", "y_um", "width_um", "height_um", "capacity", "usage"]

# Metal1 is left out of the horizontal share because rails and cell pins block most of it
DIRECTIONS = (("vertical", ("Metal2", "Metal4")), ("horizontal", ("Metal3", "Metal5")))

# Colour stops of usage over capacity
STOPS = ((0.0, (255, 255, 255)), (0.5, (100, 150, 235)), (0.8, (250, 215, 40)), (1.0, (215, 25, 25)))
OVER = (190, 0, 200)
EMPTY = (150, 150, 150)
MEMORY = (0, 0, 0)
BLOCKED = (205, 205, 205)
BLOCKAGE = (0, 120, 60)
PAPER = (255, 255, 255)
INK = (20, 20, 20)
TICKS = (0, 50, 80, 100)
CROWDED = 10


def fail(message):
    print(f"congestion_picture: FAIL, {message}")
    sys.exit(1)


def read_map(path):
    print(f"congestion_picture: reading {path}", flush=True)
    cells = defaultdict(dict)
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                fail(f"{path} has the columns {reader.fieldnames}, not {COLUMNS}")
            for row in reader:
                box = tuple(float(row[name]) for name in ("x_um", "y_um", "width_um", "height_um"))
                cells[row["layer"]][int(row["gx"]), int(row["gy"])] = (box, float(row["capacity"]),
                                                                       float(row["usage"]))
    except OSError as error:
        fail(f"{path}: {error}")
    except (ValueError, TypeError) as error:
        fail(f"{path} line {reader.line_num}: {error}")
    missing = [layer for layer in LAYERS if layer not in cells]
    if missing:
        fail(f"{path} holds no gcells of {', '.join(missing)}")
    keys = set(cells[LAYERS[0]])
    for layer in LAYERS[1:]:
        if set(cells[layer]) != keys:
            fail(f"{path}: {layer} has another gcell set than {LAYERS[0]}")
    columns = max(gx for gx, _ in keys) + 1
    rows = max(gy for _, gy in keys) + 1
    if len(keys) != columns * rows:
        fail(f"{path}: {len(keys)} gcells do not fill a {columns} x {rows} grid")
    return cells, columns, rows


# Die, memory outlines and placement blockages in um
def read_layout(path):
    print(f"congestion_picture: reading {path}", flush=True)
    try:
        design = compare_revb.read_def(path, False)
    except (OSError, compare_revb.ParseError) as error:
        fail(f"{path}: {error}")
    sizes = spare_picture.read_sizes()
    memories = []
    for name, (master, place) in design.components.items():
        if compare_revb.kind(master) != "memory":
            continue
        if place is None:
            fail(f"memory {name} is not placed")
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = place[0] / design.dbu, place[1] / design.dbu
        memories.append((left, bottom, left + width, bottom + height))
    if not memories:
        fail(f"{path} holds no memories")

    # Read the placement blockages, which the DEF reader skips
    blockages = []
    in_section = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
            if not in_section:
                in_section = words[:1] == ["BLOCKAGES"]
                continue
            if words[:2] == ["END", "BLOCKAGES"]:
                break
            if words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
                index = words.index("RECT")
                x0, y0, x1, y1 = (int(value) / design.dbu for value in words[index + 1:index + 5])
                blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    die = tuple(value / design.dbu for value in design.die)
    return die, memories, blockages


def ratio(capacity, usage):
    if capacity > 0:
        return usage / capacity
    return None if usage == 0 else float("inf")


def color(value):
    if value is None:
        return EMPTY
    if value > 1.0:
        return OVER
    for (low, low_color), (high, high_color) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return STOPS[-1][1]


# Sum the layers of every gcell, and flag the gcells where one of them alone is over its capacity
def combine(cells, layers):
    total = {}
    for key, (box, _, _) in cells[layers[0]].items():
        capacity = sum(cells[layer][key][1] for layer in layers)
        usage = sum(cells[layer][key][2] for layer in layers)
        over = any(cells[layer][key][2] > cells[layer][key][1] for layer in layers)
        total[key] = (box, capacity, usage, over)
    return total


def level(capacity, usage, over):
    value = ratio(capacity, usage)
    return max(value, 1.0 + 1e-9) if over and value is not None else value


def inside(box, outlines):
    right = box[0] + box[2]
    top = box[1] + box[3]
    return any(box[0] < x1 and x0 < right and box[1] < y1 and y0 < top for x0, y0, x1, y1 in outlines)


# Map um to pixels through the gcell edges, so that the wider last column and row stay exact
class Grid:
    def __init__(self, cells, columns, rows, block):
        self.block = block
        self.rows = rows
        self.xs = [cells[gx, 0][0][0] for gx in range(columns)]
        self.ys = [cells[0, gy][0][1] for gy in range(rows)]
        self.xs.append(self.xs[-1] + cells[columns - 1, 0][0][2])
        self.ys.append(self.ys[-1] + cells[0, rows - 1][0][3])

    @staticmethod
    def scale(edges, value):
        index = min(max(bisect.bisect_right(edges, value) - 1, 0), len(edges) - 2)
        share = (value - edges[index]) / (edges[index + 1] - edges[index])
        return index + min(max(share, 0.0), 1.0)

    def column(self, x):
        return int(round(self.scale(self.xs, x) * self.block))

    def row(self, y):
        return int(round((self.rows - self.scale(self.ys, y)) * self.block))


def dashed_frame(canvas, grid, outline, ink, thickness, dash):
    left, right = grid.column(outline[0]), grid.column(outline[2])
    top, bottom = grid.row(outline[3]), grid.row(outline[1])
    for x in range(left, right, 2 * dash):
        end = min(x + dash, right)
        canvas.rect(x, top, end, top + thickness, ink)
        canvas.rect(x, bottom - thickness, end, bottom, ink)
    for y in range(top, bottom, 2 * dash):
        end = min(y + dash, bottom)
        canvas.rect(left, y, left + thickness, end, ink)
        canvas.rect(right - thickness, y, right, end, ink)


def draw(args, cells, columns, rows, memories, blockages):
    shown = combine(cells, args.layers)
    grid = Grid(shown, columns, rows, args.block)
    width = columns * args.block
    height = rows * args.block
    size = max(1, width // 400)
    glyph = 7 * size
    pad = 4 * size
    band = 4 * glyph + 6 * pad
    canvas = spare_picture.Canvas(width, height + band)
    canvas.rect(0, 0, width, height + band, PAPER)

    # Fill one block per gcell
    # The gcells that a memory covers in part or whole are greyed unless over 100%, because the memory's blocked
    # tracks count as used.
    empty = False
    for (gx, gy), (box, capacity, usage, over) in shown.items():
        value = level(capacity, usage, over)
        empty = empty or value is None
        fill = color(value)
        if not args.memory_data and value is not None and value <= 1.0 and inside(box, memories):
            fill = BLOCKED
        top = (rows - 1 - gy) * args.block
        canvas.rect(gx * args.block, top, (gx + 1) * args.block, top + args.block, fill)

    # Outline the memories and the placement blockages
    thickness = max(1, args.block // 2)
    for outline in blockages:
        dashed_frame(canvas, grid, outline, BLOCKAGE, thickness, 3 * args.block)
    for outline in memories:
        canvas.frame(grid.column(outline[0]), grid.row(outline[3]), grid.column(outline[2]), grid.row(outline[1]),
                     MEMORY, thickness)

    # Draw the gcells over 100% again, so that no outline hides them
    for (gx, gy), (_, capacity, usage, over) in shown.items():
        if color(level(capacity, usage, over)) == OVER:
            top = (rows - 1 - gy) * args.block
            canvas.rect(gx * args.block, top, (gx + 1) * args.block, top + args.block, OVER)

    # Write the title
    top = height + pad
    names = " and ".join(args.layers)
    canvas.text(pad, top, f"{names} usage over capacity, {columns} x {rows} gcells", INK, size)

    # Draw the colour bar with its ticks
    top += glyph + pad
    bar = width // 2
    for x in range(bar):
        canvas.rect(pad + x, top, pad + x + 1, top + glyph, color(x / (bar - 1)))
    canvas.frame(pad, top, pad + bar, top + glyph, INK, 1)
    for tick in TICKS:
        x = pad + round(tick / 100 * (bar - 1))
        canvas.rect(x, top + glyph, x + size, top + glyph + pad // 2, INK)
        label = str(tick)
        canvas.text(min(x - 3 * size * len(label), pad + bar - 6 * size * len(label)) if tick else pad,
                    top + glyph + pad // 2 + size, label, INK, size)

    # Draw the swatches
    top += 2 * glyph + 2 * pad
    left = pad
    swatches = [("over 100 in a layer", OVER, "square")]
    if empty:
        swatches.append(("no capacity", EMPTY, "square"))
    swatches.append(("memory" if args.memory_data else "memory, tracks blocked", MEMORY, "frame"))
    if blockages:
        swatches.append(("placement blockage", BLOCKAGE, "frame"))
    for label, swatch, style in swatches:
        if style == "square":
            canvas.rect(left, top, left + glyph, top + glyph, swatch)
        else:
            if label.startswith("memory") and not args.memory_data:
                canvas.rect(left, top, left + glyph, top + glyph, BLOCKED)
            canvas.frame(left, top, left + glyph, top + glyph, swatch, max(1, size))
        canvas.text(left + glyph + pad // 2, top, label, INK, size)
        left += glyph + pad // 2 + 6 * size * len(label) + 3 * pad
    canvas.write(args.out)
    print(f"congestion_picture: {names}, {width} x {height + band} pixels, wrote {args.out}")


def report(cells, die, memories, layers):
    shown = combine(cells, layers)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    names = "+".join(layers)

    # List the most crowded gcells outside the memories, whose blocked tracks count as used
    free = [(key, value) for key, value in shown.items() if not inside(value[0], memories)]
    ranked = sorted(free, key=lambda item: (level(*item[1][1:]) or 0.0, ratio(*item[1][1:3]) or 0.0, item[1][2]),
                    reverse=True)
    print(f"congestion_picture: the {CROWDED} most crowded gcells of {names} outside the memories")
    for (gx, gy), (box, capacity, usage, over) in ranked[:CROWDED]:
        value = ratio(capacity, usage)
        shown_ratio = "no capacity" if value == float("inf") else f"{100 * value:5.1f}%"
        layers_over = [layer for layer in layers if cells[layer][gx, gy][2] > cells[layer][gx, gy][1]]
        note = f", {' and '.join(layers_over)} over" if layers_over else ""
        print(f"  gcell ({gx:3d},{gy:3d}) at ({box[0]:7.1f},{box[1]:7.1f}) um  {usage:4.0f} of {capacity:4.0f}"
              f"  {shown_ratio}{note}")

    # Give the die's share above 80% and 100% by direction, whole and outside the memories
    # A gcell counts as over 100% when one layer alone is, even if the sum of the direction is not.
    for direction, direction_layers in DIRECTIONS:
        totals = combine(cells, direction_layers)
        area = defaultdict(float)
        for box, capacity, usage, over in totals.values():
            value = level(capacity, usage, over)
            if value is None:
                continue
            under_memory = inside(box, memories)
            for limit in (0.8, 1.0):
                if value > limit:
                    area[limit, under_memory] += box[2] * box[3]
        shares = []
        for limit in (0.8, 1.0):
            whole = 100 * (area[limit, False] + area[limit, True]) / die_area
            outside = 100 * area[limit, False] / die_area
            shares.append(f"{whole:5.2f}% above {100 * limit:.0f}% ({outside:5.2f}% outside the memories)")
        print(f"congestion_picture: {direction:10s} {'+'.join(direction_layers)}, die share {', '.join(shares)}")


parser = argparse.ArgumentParser(description="Draw a heat map of the stored global-route usage of a layout")
parser.add_argument("csv_path", metavar="CSV", help="gcell map from scripts/congestion_map.tcl")
parser.add_argument("def_path", metavar="DEF", help="the layout's DEF, for the die, memories and blockages")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--layers", default="Metal2,Metal4", help="comma-separated layers whose sums are drawn")
parser.add_argument("--block", type=int, default=4, help="pixels per gcell side")
parser.add_argument("--memory-data", action="store_true", help="colour the gcells under the memories too")
args = parser.parse_args()
args.layers = tuple(args.layers.split(","))
for layer in args.layers:
    if layer not in LAYERS:
        fail(f"--layers takes {', '.join(LAYERS)}, not {layer}")
if args.block < 1:
    fail(f"--block must be at least 1, not {args.block}")

cells, columns, rows = read_map(args.csv_path)
die, memories, blockages = read_layout(args.def_path)
print(f"congestion_picture: {columns} x {rows} gcells, {len(memories)} memories, {len(blockages)} placement blockages")
draw(args, cells, columns, rows, memories, blockages)
report(cells, die, memories, args.layers)
