#!/usr/bin/env python3
# Pictures of the spare cells and of a fix on them

import argparse
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_revb  # noqa: E402

BACKGROUND = (24, 24, 28)
CORE = (44, 44, 52)
CELL = (92, 92, 104)
MEMORY = (140, 140, 150)
TEXT = (230, 230, 230)
CLUSTER = (200, 200, 200)
WINDOW = (255, 255, 255)
USED = (80, 255, 80)
DIMMED = (40, 100, 40)

GROUPS = (
    ("gates", (255, 64, 48), ("nand2", "nor2", "nand3", "nor3", "and2", "or2", "a21oi", "o21ai", "xor2")),
    ("inverters/buffers", (64, 130, 255), ("inv", "buf")),
    ("multiplexers", (70, 220, 70), ("mux2",)),
    ("flops", (255, 214, 0), ("sdfrbp",)),
    ("tie cells", (235, 80, 235), ("tielo", "tiehi")),
    ("diodes", (0, 230, 230), ("antennanp",)),
)
GROUP_OF = {kind: group for group, _, kinds in GROUPS for kind in kinds}
GROUP_COLOR = {group: color for group, color, _ in GROUPS}

# Lower metals in blues, upper metals in warm colours, drawn in this order
LAYERS = {
    "Metal1": (120, 110, 255),
    "Metal2": (0, 160, 255),
    "Metal3": (0, 230, 200),
    "Metal4": (255, 150, 0),
    "Metal5": (255, 60, 60),
    "TopMetal1": (255, 80, 220),
    "TopMetal2": (255, 255, 255),
}

SPARE = re.compile(r"spare_c(\d+)_([a-z][a-z0-9]*)_(\d+)$")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SCALE_BARS = (5, 10, 20, 50, 100, 200, 500, 1000)
MARGIN_UM = 25

FONT = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
}


def fail(message):
    print(f"spare_picture: FAIL, {message}")
    sys.exit(1)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def rect(self, left, top, right, bottom, color):
        left, right = max(0, left), min(self.width, right)
        if right <= left:
            return
        run = bytes(color) * (right - left)
        for row in range(max(0, top), min(self.height, bottom)):
            self.pixels[row][3 * left:3 * right] = run

    def frame(self, left, top, right, bottom, color, thickness=1):
        self.rect(left, top, right, top + thickness, color)
        self.rect(left, bottom - thickness, right, bottom, color)
        self.rect(left, top, left + thickness, bottom, color)
        self.rect(right - thickness, top, right, bottom, color)

    def text(self, left, top, string, color, size):
        for character in string.upper():
            if character not in FONT:
                fail(f"no glyph for {character!r} in {string!r}")
            rows = FONT[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        x = left + column * size
                        y = top + row * size
                        self.rect(x, y, x + size, y + size, color)
            left += 6 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(line) for line in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


# Window of the layout in DEF units, drawn at a place on the canvas and clipped to it
class View:
    def __init__(self, window, width, left=0, top=0):
        self.window = window
        self.width = width
        self.scale = width / (window[2] - window[0])
        self.height = int(round((window[3] - window[1]) * self.scale))
        self.left = left
        self.top = top
        self.canvas = None

    def column(self, x):
        return int((x - self.window[0]) * self.scale)

    def row(self, y):
        return self.height - int((y - self.window[1]) * self.scale)

    def rect(self, left, top, right, bottom, color):
        self.canvas.rect(self.left + max(0, left), self.top + max(0, top),
                         self.left + min(self.width, right), self.top + min(self.height, bottom), color)

    def fill(self, box, color, least=1):
        left = self.column(box[0])
        right = max(left + least, self.column(box[2]))
        bottom = self.row(box[1])
        top = min(self.row(box[3]), bottom - least)
        self.rect(left, top, right, bottom, color)

    # Cells wider than a few pixels get a dark edge, so that neighbours stay apart
    def cell(self, box, color):
        self.fill(box, color)
        left, right = self.column(box[0]), self.column(box[2])
        top, bottom = self.row(box[3]), self.row(box[1])
        if right - left >= 6 and bottom - top >= 6:
            self.frame(box, CORE, 1)

    def marker(self, box, color, side):
        x = self.column((box[0] + box[2]) / 2) - side // 2
        y = self.row((box[1] + box[3]) / 2) - side // 2
        self.rect(x, y, x + side, y + side, color)

    def line(self, start, end, color, thickness):
        half = thickness // 2
        left = min(self.column(start[0]), self.column(end[0])) - half
        right = max(self.column(start[0]), self.column(end[0])) - half + thickness
        top = min(self.row(start[1]), self.row(end[1])) - half
        bottom = max(self.row(start[1]), self.row(end[1])) - half + thickness
        self.rect(left, top, right, bottom, color)

    def frame(self, box, color, thickness, margin=0):
        left, right = self.column(box[0]) - margin, self.column(box[2]) + margin + 1
        top, bottom = self.row(box[3]) - margin, self.row(box[1]) + margin + 1
        self.rect(left, top, right, top + thickness, color)
        self.rect(left, bottom - thickness, right, bottom, color)
        self.rect(left, top, left + thickness, bottom, color)
        self.rect(right - thickness, top, right, bottom, color)


def read_sizes():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("256x16", "256x32", "256x48", "256x64")]
    for path in lefs:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
    sizes, _ = compare_revb.read_lef(lefs)
    return sizes


def read_layout(path):
    print(f"spare_picture: reading {path}", flush=True)
    try:
        design = compare_revb.read_def(path, False)
    except (OSError, compare_revb.ParseError) as error:
        fail(f"{path}: {error}")
    sizes = read_sizes()
    boxes = {}
    for name, (master, place) in design.components.items():
        if place is None:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (place[0], place[1], place[0] + round(width * design.dbu), place[1] + round(height * design.dbu))
    return design, boxes


def find_spares(design, boxes):
    spares = {}
    for name in design.components:
        found = SPARE.match(name)
        if not found:
            continue
        if found.group(2) not in GROUP_OF:
            fail(f"spare {name} is of no known kind")
        if name not in boxes:
            fail(f"spare {name} is not placed")
        spares[name] = (found.group(1), GROUP_OF[found.group(2)])
    if not spares:
        fail(f"{design.path} holds no spare cells")
    return spares


def parse_window(text, design):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
        fail(f"--window takes x0,y0,x1,y1 in um (or auto for a fix), not {text}")
    return tuple(round(value * design.dbu) for value in values)


def extent(box, design):
    return f"{(box[2] - box[0]) / design.dbu:.0f} x {(box[3] - box[1]) / design.dbu:.0f} um"


def widen(box, margin, design):
    die = design.die
    return (max(die[0], box[0] - margin), max(die[1], box[1] - margin),
            min(die[2], box[2] + margin), min(die[3], box[3] + margin))


def draw_layout(view, design, boxes):
    view.fill(design.die, CORE)
    memories = []
    for name, (master, place) in design.components.items():
        category = compare_revb.kind(master)
        if place is None or category == "fill":
            continue
        if category == "memory":
            memories.append(name)
        else:
            view.cell(boxes[name], CELL)
    for name in memories:
        view.cell(boxes[name], MEMORY)


# Legend: a title with a scale bar, then swatches with labels, wrapped to the width
class Legend:
    def __init__(self, width, title, entries, size, stacked=False):
        longest = max(len(label) for label, _, _ in entries) if stacked else 0
        self.size = max(1, min(size, width // (6 * longest + 17)))
        self.glyph = 7 * self.size
        self.pad = 4 * self.size
        self.width = width
        self.title = title
        self.entries = entries
        self.places = []
        left, row = self.pad, 1
        for label, _, _ in entries:
            step = self.glyph + self.pad // 2 + 6 * self.size * len(label)
            if left > self.pad and (stacked or left + step > width - self.pad):
                left, row = self.pad, row + 1
            self.places.append((left, row))
            left += step + 2 * self.pad
        self.height = (row + 1) * (self.glyph + self.pad) + self.pad

    def draw(self, canvas, left, top, view):
        size, glyph, pad = self.size, self.glyph, self.pad
        canvas.text(left + pad, top + pad, self.title, TEXT, size)

        # Draw a scale bar of a round length near a seventh of the width
        target = self.width / 7 / (view.scale * 1000)
        length = max([bar for bar in SCALE_BARS if bar <= target] or [SCALE_BARS[0]])
        label = f"{length} um"
        bar = int(round(length * 1000 * view.scale))
        label_left = left + self.width - pad - 6 * size * len(label)
        middle = top + pad + glyph // 2
        canvas.text(label_left, top + pad, label, TEXT, size)
        canvas.rect(label_left - pad - bar, middle - size, label_left - pad, middle + size, TEXT)

        for (label, color, style), (x, row) in zip(self.entries, self.places):
            x += left
            y = top + pad + row * (glyph + pad)
            if style == "square":
                canvas.rect(x, y, x + glyph, y + glyph, color)
            elif style in ("frame", "bold"):
                canvas.frame(x, y, x + glyph, y + glyph, color, size if style == "bold" else max(1, size // 2))
            else:
                canvas.rect(x, y + glyph // 2 - size, x + glyph, y + glyph // 2 + size, color)
            canvas.text(x + glyph + pad // 2, y, label, TEXT, size)


def draw_spares(view, spares, boxes, counts, side):
    # Draw the most numerous groups first, so that the rarer kinds stay on top
    for group in sorted(GROUP_COLOR, key=lambda group: -counts[group]):
        for name, (_, kind_group) in spares.items():
            if kind_group == group:
                view.cell(boxes[name], GROUP_COLOR[group])
                view.marker(boxes[name], GROUP_COLOR[group], side)


def bounds(names, boxes):
    return (min(boxes[name][0] for name in names), min(boxes[name][1] for name in names),
            max(boxes[name][2] for name in names), max(boxes[name][3] for name in names))


def spares_picture(args):
    design, boxes = read_layout(args.def_path)
    spares = find_spares(design, boxes)
    window = design.die if args.window is None else parse_window(args.window, design)
    view = View(window, args.width)

    # Group the spares into clusters and kinds
    clusters = defaultdict(list)
    counts = defaultdict(int)
    for name, (cluster, group) in spares.items():
        clusters[cluster].append(name)
        counts[group] += 1
    frames = {cluster: bounds(names, boxes) for cluster, names in clusters.items()}

    # Enlarge one cluster, the one nearest the window centre unless named
    if args.detail is None:
        middle = ((window[0] + window[2]) / 2, (window[1] + window[3]) / 2)
        detail = min(frames, key=lambda cluster: (frames[cluster][0] - middle[0]) ** 2
                     + (frames[cluster][1] - middle[1]) ** 2)
    elif args.detail.zfill(2) in clusters:
        detail = args.detail.zfill(2)
    else:
        fail(f"no spare cluster {args.detail}")
    inset_window = widen(frames[detail], 4 * design.dbu, design)
    inset_width = args.width // 5

    # Lay out the band: legend at the left, the enlarged cluster at the right
    entries = [(f"{counts[group]} {group}: {' '.join(kinds)}", color, "square") for group, color, kinds in GROUPS]
    entries += [(f"{len(clusters)} clusters", CLUSTER, "frame"), (f"cluster {detail}, enlarged", WINDOW, "bold")]
    legend = Legend(args.width - inset_width, f"{len(spares)} spare cells in {len(clusters)} clusters", entries,
                    args.width // 450, True)
    inset = View(inset_window, inset_width - 2 * legend.pad, args.width - inset_width + legend.pad,
                 view.height + 2 * legend.pad + legend.glyph)
    band = max(legend.height, inset.height + 4 * legend.pad + 2 * legend.glyph)
    canvas = Canvas(args.width, view.height + band)
    view.canvas = inset.canvas = canvas

    side = max(3, args.width // 350)
    for target, marker in ((view, side), (inset, 0)):
        draw_layout(target, design, boxes)
        draw_spares(target, spares, boxes, counts, marker)
    for cluster, box in frames.items():
        if cluster != detail:
            view.frame(box, CLUSTER, 1, side)
    view.frame(frames[detail], WINDOW, 2, side + 1)
    legend.draw(canvas, 0, view.height, view)
    canvas.text(inset.left, view.height + legend.pad, f"cluster {detail}", TEXT, legend.size)
    canvas.text(inset.left, inset.top + inset.height + legend.pad, extent(inset_window, design), TEXT, legend.size)

    canvas.write(args.out)
    groups = ", ".join(f"{counts[group]} {group}" for group, _, _ in GROUPS)
    print(f"spare_picture: {len(spares)} spares in {len(clusters)} clusters ({groups}), cluster {detail} enlarged, "
          f"{canvas.width} x {canvas.height} pixels, wrote {args.out}")


def read_gates(path):
    gates = []
    nets = []
    in_nets = False
    try:
        with open(path) as handle:
            lines = list(enumerate(handle, 1))
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if words[1:] == ["rerouted", "nets"]:
                in_nets = True
            continue
        if in_nets and len(words) == 1:
            nets.append(words[0])
        elif not in_nets and len(words) == 4:
            try:
                gates.append((words[0], words[1], float(words[2]), float(words[3])))
            except ValueError:
                fail(f"{path} line {number}: {line.strip()}")
        else:
            fail(f"{path} line {number}: {line.strip()}")
    if not gates:
        fail(f"{path} lists no gates")
    if not nets:
        fail(f"{path} lists no rerouted nets")
    return gates, nets


# Read the routed wires of the named nets, in DEF units
def read_wires(path, wanted):
    statements = {}
    tokens = None
    in_nets = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if tokens is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END":
                    break
                if words[0] != "-" or len(words) < 2 or words[1].replace("\\", "") not in wanted:
                    continue
                tokens = []
            tokens.extend(line.replace(";", " ; ").split())
            if tokens[-1] == ";":
                statements[tokens[1].replace("\\", "")] = tokens
                tokens = None
    missing = sorted(wanted - set(statements))
    if missing:
        fail(f"{len(missing)} of the rerouted nets are missing from {path}, first {missing[0]}")
    return {name: parse_routing(name, tokens) for name, tokens in statements.items()}


def parse_routing(name, tokens):
    wires = []
    patches = []
    pins = 0
    index = 0
    routing = False
    layer = None
    last = None
    try:
        while tokens[index] != ";":
            token = tokens[index]
            if token == "+":
                routing = tokens[index + 1] in ROUTING
                index += 2
                if routing:
                    layer, last, index = tokens[index], None, index + 1
                continue
            if not routing:
                pins += token == "("
                index += 1
                continue
            if token == "NEW":
                layer, last, index = tokens[index + 1], None, index + 2
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise ValueError
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    wires.append((layer, last, (x, y)))
                last = (x, y)
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                    raise ValueError
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                patches.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                index += 7
            elif token == "VIRTUAL":
                last = None
                index += 1
            elif re.match(r"[A-Za-z_][\w\[\]$.]*$", token):
                index += 1
            else:
                raise ValueError
    except (ValueError, IndexError, TypeError):
        fail(f"net {name}: routing near token {index} ({' '.join(tokens[index:index + 8])}) is not understood")
    for layer in [wire[0] for wire in wires] + [patch[0] for patch in patches]:
        if layer not in LAYERS:
            fail(f"net {name}: layer {layer} has no colour")
    return wires, patches, pins


def fix_picture(args):
    gates, net_names = read_gates(args.gates)
    design, boxes = read_layout(args.def_path)
    spares = find_spares(design, boxes)

    # Check the gate list against the layout
    used = set()
    for gate, spare, x, y in gates:
        if spare not in spares:
            fail(f"gate {gate} uses {spare}, which is no spare cell of {args.def_path}")
        place = design.components[spare][1]
        if abs(place[0] / design.dbu - x) > 0.01 or abs(place[1] / design.dbu - y) > 0.01:
            fail(f"{spare} is at ({place[0] / design.dbu:.3f}, {place[1] / design.dbu:.3f}) um in the layout, "
                 f"the gate list has ({x:.3f}, {y:.3f})")
        used.add(spare)
    print(f"spare_picture: reading the routes of {len(net_names)} nets", flush=True)
    routes = read_wires(args.def_path, set(net_names))

    # Find the fix's window from its wires and spares
    xs = [point[0] for wires, _, _ in routes.values() for _, start, end in wires for point in (start, end)]
    ys = [point[1] for wires, _, _ in routes.values() for _, start, end in wires for point in (start, end)]
    xs += [boxes[name][corner] for name in used for corner in (0, 2)]
    ys += [boxes[name][corner] for name in used for corner in (1, 3)]
    region = widen((min(xs), min(ys), max(xs), max(ys)), round(args.margin * design.dbu), design)
    if args.window is None:
        window = design.die
    elif args.window == "auto":
        window = region
    else:
        window = parse_window(args.window, design)
    view = View(window, args.width)

    used_layers = {layer for wires, _, _ in routes.values() for layer, _, _ in wires}
    shown = [layer for layer in LAYERS if layer in used_layers or layer.startswith("Metal")]
    entries = [(f"{len(used)} used spares", USED, "square"), ("other spares", DIMMED, "square")]
    entries += [(layer, LAYERS[layer], "line") for layer in shown]
    if args.window is None:
        entries.append(("fix window", WINDOW, "frame"))
    size_um = extent(window, design)
    legend = Legend(args.width, f"{len(gates)} gates on spares, {len(net_names)} nets rerouted, {size_um}", entries,
                    args.width // 450)
    canvas = Canvas(args.width, view.height + legend.height)
    view.canvas = canvas
    draw_layout(view, design, boxes)

    # Draw the spares, then the wires from the lowest layer up, then the used spares on top
    side = max(3, args.width // 350)
    for name in spares:
        if name not in used:
            view.cell(boxes[name], DIMMED)
            view.marker(boxes[name], DIMMED, side)
    thickness = max(2, args.width // 450)
    counts = defaultdict(int)
    for layer in LAYERS:
        for wires, patches, _ in routes.values():
            for wire_layer, start, end in wires:
                if wire_layer == layer:
                    view.line(start, end, LAYERS[layer], thickness)
                    counts[layer] += 1
            for patch_layer, box in patches:
                if patch_layer == layer:
                    view.fill(box, LAYERS[layer])
    for name in used:
        view.cell(boxes[name], USED)
        view.marker(boxes[name], USED, side + 2)

    # Name the clusters of the used spares in a window, outline the window on the whole die
    if args.window is None:
        view.frame(region, WINDOW, 1)
    else:
        for cluster in sorted({spares[name][0] for name in used}):
            box = bounds([name for name in spares if spares[name][0] == cluster], boxes)
            view.frame(box, CLUSTER, 1, side)
            canvas.text(view.column(box[0]) - side, view.row(box[3]) - side - 9 * legend.size, f"cluster {cluster}",
                        TEXT, legend.size)
    legend.draw(canvas, 0, view.height, view)

    canvas.write(args.out)
    upper = sum(counts[layer] for layer in LAYERS if layer not in ("Metal1", "Metal2", "Metal3"))
    layer_counts = ", ".join(f"{counts[layer]} {layer}" for layer in LAYERS if counts[layer])
    unrouted = sorted(name for name, (wires, _, _) in routes.items() if not wires)
    for name in unrouted:
        pins = routes[name][2]
        note = "a single pin, so no wire is due" if pins < 2 else f"{pins} pins, so the net is open"
        print(f"spare_picture: {'' if pins < 2 else 'WARNING, '}net {name} has no wires and {note}")
    print(f"spare_picture: {len(used)} used spares, {len(spares) - len(used)} dimmed, {len(routes) - len(unrouted)} "
          f"nets with {sum(counts.values())} wires ({layer_counts}; {upper} above Metal3), window {size_um}, "
          f"{canvas.width} x {canvas.height} pixels, wrote {args.out}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(
        description="Draw a layout's spare cells by kind, or the spares and routes of a fix")
    commands = parser.add_subparsers(dest="command", required=True)
    spares_command = commands.add_parser("spares", help="spare cells by kind")
    fix_command = commands.add_parser("fix", help="spares that a fix uses and its rerouted nets")
    for command in (spares_command, fix_command):
        command.add_argument("def_path", metavar="DEF", help="routed DEF")
        command.add_argument("--out", required=True)
        command.add_argument("--width", type=int, default=1400)
    spares_command.add_argument("--window", help="x0,y0,x1,y1 in um, the whole die if not given")
    spares_command.add_argument("--detail",
                                help="number of the cluster to enlarge, by default the one nearest the centre")
    fix_command.add_argument("--gates", required=True, help="gate list of the fix, with its rerouted nets")
    fix_command.add_argument("--window",
                             help="auto for the fix's region, or x0,y0,x1,y1 in um; the whole die if not given")
    fix_command.add_argument("--margin", type=float, default=MARGIN_UM, help="margin of the auto window in um")
    args = parser.parse_args()
    if args.command == "spares":
        spares_picture(args)
    else:
        fix_picture(args)
