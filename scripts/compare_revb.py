#!/usr/bin/env python3
# Revision B against revision A

import argparse
import fnmatch
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

HEIGHT_SHARE = 0.9
MOVED_LIMIT = 0.25
SRAM_COUNT = 14

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
DIODE = re.compile(r"sg13g2_antennanp$")
MEMORY = re.compile(r"RM_IHPSG13_1P_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
SIZED = re.compile(r"(.+)_(\d+)$")

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS",
                    "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "PINPROPERTIES", "BEGINEXT"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


def fail(message):
    print(f"compare_revb: FAIL, {message}")
    sys.exit(1)


def kind(master):
    if FILL.match(master):
        return "fill"
    if DIODE.match(master):
        return "diode"
    if MEMORY.match(master):
        return "memory"
    return "cell"


# Read macro sizes from the kit's LEFs
def read_lef(paths):
    sizes = {}
    grid = None
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, grid


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.connections = defaultdict(dict)
        self.nets = 0
        self.counts = {}
        self.ended = False


# Split the DEF into statements, skipping the sections that the comparison does not need
def statements(lines, design, with_nets):
    section = None
    skipping = None
    tokens = []
    start = 0
    for number, line in lines:
        if skipping:
            stripped = line.lstrip()
            if stripped.startswith("END") and stripped.split()[1:2] == [skipping]:
                skipping = None
            continue
        if not tokens:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END":
                if len(words) < 2:
                    raise ParseError(f"line {number}: {line.strip()}")
                if words[1] == "DESIGN":
                    design.ended = True
                    return
                if words[1] != section:
                    raise ParseError(f"line {number}: {line.strip()} inside {section or 'the header'}")
                section = None
                continue
            if section is None and (words[0] in SKIPPED_SECTIONS or (words[0] == "NETS" and not with_nets)):
                skipping = words[0]
                continue
            start = number
        if ";" in line:
            line = line.replace(";", " ; ")
        for token in line.split():
            tokens.append(token)
            if token == ";":
                if section is None and tokens[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = tokens[0]
                    if len(tokens) != 3 or not tokens[1].isdigit():
                        raise ParseError(f"line {start}: {' '.join(tokens)}")
                    design.counts[section] = int(tokens[1])
                else:
                    yield section, start, tokens
                tokens = []
    if tokens:
        raise ParseError(f"line {start}: statement without an end")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError
    return int(tokens[index + 1]), int(tokens[index + 2])


def parse_component(tokens):
    if tokens[0] != "-":
        raise ValueError
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError
        key = tokens[index + 1]
        index += 2
        if key in PLACEMENT:
            x, y = point(tokens, index)
            orient = tokens[index + 4]
            if orient not in ORIENTS:
                raise ValueError
            place = (x, y, orient)
            index += 5
        elif key == "UNPLACED":
            place = None
        elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif key == "HALO":
            index += 5 if tokens[index] == "SOFT" else 4
        elif key == "ROUTEHALO":
            index += 3
        elif key == "REGION":
            index += 8 if tokens[index] == "(" else 1
        elif key == "PROPERTY":
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise ValueError
    return name, master, place


def transform(rect, orient, origin):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    mapped = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]
        mapped.append((x + origin[0], y + origin[1]))
    (ax, ay), (bx, by) = mapped
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def parse_pin(tokens):
    if tokens[0] != "-":
        raise ValueError
    pin = {"name": tokens[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError
        key = tokens[index + 1]
        index += 2
        if key == "PORT" or (port is None and key in {"LAYER", "POLYGON", "VIA"} | PLACEMENT):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if key == "PORT":
                continue
        if key == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key in ("DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif key == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif key.startswith("ANTENNA"):
            while tokens[index] not in ("+", ";"):
                index += 1
        elif key in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while tokens[index] == "(":
                points.append(point(tokens, index))
                index += 4
            if len(points) < 2 or (key == "LAYER" and len(points) != 2):
                raise ValueError
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key == "VIA":
            index += 1
            if tokens[index] == "MASK":
                index += 2
            index += 4
        elif key in PLACEMENT:
            origin = point(tokens, index)
            orient = tokens[index + 4]
            if orient not in ORIENTS:
                raise ValueError
            port["place"] = (origin, orient)
            index += 5
        else:
            raise ValueError
    return pin


def parse_net(tokens, design):
    if tokens[0] != "-":
        raise ValueError
    index = 2
    while tokens[index] == "(":
        instance, pin = tokens[index + 1], tokens[index + 2]
        index += 3
        if tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
            index += 2
        if tokens[index] != ")":
            raise ValueError
        index += 1
        if instance != "PIN":
            design.connections[instance][pin] = tokens[1]
    if tokens[index] not in ("+", ";"):
        raise ValueError
    design.nets += 1


def read_def(path, with_nets):
    design = Design(path)

    def lines():
        with open(path, errors="replace") as file:
            yield from enumerate(file, 1)

    for section, number, tokens in statements(lines(), design, with_nets):
        try:
            if section == "COMPONENTS":
                name, master, place = parse_component(tokens)
                design.components[name] = (master, place)
            elif section == "PINS":
                pin = parse_pin(tokens)
                design.pins[pin["name"]] = pin
            elif section == "NETS":
                parse_net(tokens, design)
            elif tokens[0] not in HEADER:
                raise ValueError
            elif tokens[0] == "UNITS":
                design.dbu = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                points = []
                index = 1
                while tokens[index] == "(":
                    points.append(point(tokens, index))
                    index += 4
                if len(points) < 2 or tokens[index] != ";":
                    raise ValueError
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
        except (ValueError, IndexError):
            text = " ".join(tokens)
            raise ParseError(f"line {number}: {text[:160]}")

    # Check the file's completeness
    if not design.ended:
        raise ParseError("no END DESIGN, the file is cut short")
    if design.dbu is None or design.die is None:
        raise ParseError("no UNITS or DIEAREA statement")
    sections = [("COMPONENTS", len(design.components)), ("PINS", len(design.pins))]
    if with_nets:
        sections.append(("NETS", design.nets))
    for section, found in sections:
        if section not in design.counts:
            raise ParseError(f"no {section} section")
        if design.counts[section] != found:
            raise ParseError(f"{section} declares {design.counts[section]} entries, {found} parsed")
    return design


def pin_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            return None
        origin, orient = port["place"]
        shapes.extend((layer, transform(rect, orient, origin)) for layer, rect in port["shapes"])
    return sorted(shapes)


def shape_difference(first, second):
    if first is None or second is None or len(first) != len(second):
        return None
    worst = 0
    for (layer_a, rect_a), (layer_b, rect_b) in zip(first, second):
        if layer_a != layer_b:
            return None
        worst = max(worst, max(abs(a - b) for a, b in zip(rect_a, rect_b)))
    return worst


def few(names, count=5):
    names = list(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Compare revision B's DEF with revision A's")
    parser.add_argument("reva")
    parser.add_argument("revb")
    parser.add_argument("--report", help="instance list of moved, added and resized cells")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("256x16", "256x32", "256x48", "256x64")]

    # Read the kit's LEFs and both DEFs
    designs = []
    try:
        sizes, grid = read_lef(lefs)
        if grid is None:
            fail("no MANUFACTURINGGRID in the kit's technology LEF")
        for path, with_nets in ((args.reva, False), (args.revb, True)):
            began = time.time()
            print(f"compare_revb: reading {path}", flush=True)
            design = read_def(path, with_nets)
            print(f"compare_revb: {len(design.components)} instances, {len(design.pins)} pins"
                  + (f", {design.nets} nets" if with_nets else "") + f", {time.time() - began:.1f} s", flush=True)
            designs.append(design)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    except ParseError as error:
        fail(f"unparsed DEF in {path}, {error}")
    reva, revb = designs

    def um(value, design=reva):
        return value / design.dbu

    if reva.dbu != revb.dbu:
        fail(f"database units differ, {reva.dbu} and {revb.dbu} per um")
    for design in designs:
        unknown = sorted({master for master, _ in design.components.values() if master not in sizes})
        if unknown:
            fail(f"{design.path} has masters that the kit's LEFs lack: {few(unknown)}")

    results = []

    def verdict(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)

    # Compare the west, east and south pins
    signal_a = {name: pin for name, pin in reva.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    signal_b = {name: pin for name, pin in revb.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    side_a = sorted(name for name in signal_a if not name.startswith("ring_"))
    side_b = sorted(name for name in signal_b if not name.startswith("ring_"))
    changed = []
    worst = 0
    for name in side_a:
        difference = shape_difference(pin_shapes(signal_a[name]), pin_shapes(signal_b[name])) \
            if name in signal_b else None
        if difference is None or difference:
            changed.append(name)
        worst = max(worst, difference or 0)
    missing = [name for name in side_a if name not in signal_b]
    extra = [name for name in side_b if name not in signal_a]
    shape_changed = [name for name in changed if name not in missing]
    verdict("side_pins", not changed and not extra,
            f"{len(side_a)} west, east and south pins in A, {len(side_b)} in B, {len(shape_changed)} with another "
            f"place, layer or shape, worst difference {um(worst):.3f} um, {len(missing)} missing, {len(extra)} added"
            + (f" ({few(changed + extra)})" if changed or extra else ""))

    # Compare the north pins' x, layer, order and top edge
    def north(pins):
        placed = {}
        for name, pin in pins.items():
            if name.startswith("ring_"):
                placed[name] = pin_shapes(pin)
        order = sorted((name for name in placed if placed[name]), key=lambda name: (placed[name][0][1][0], name))
        return placed, order

    north_a, order_a = north(signal_a)
    north_b, order_b = north(signal_b)
    top = revb.die[3]
    worst_x = 0
    worst_top = 0
    faults = []
    for name, shapes_a in north_a.items():
        shapes_b = north_b.get(name)
        if not shapes_a or not shapes_b or len(shapes_a) != len(shapes_b):
            faults.append(f"{name} missing or unplaced")
            continue
        for (layer_a, rect_a), (layer_b, rect_b) in zip(shapes_a, shapes_b):
            if layer_a != layer_b:
                faults.append(f"{name} on {layer_b}, not {layer_a}")
            worst_x = max(worst_x, abs(rect_a[0] - rect_b[0]), abs(rect_a[2] - rect_b[2]))
            if rect_a[3] - rect_a[1] != rect_b[3] - rect_b[1]:
                faults.append(f"{name} of another height")
        offset = max(rect[3] for _, rect in shapes_b) - top
        worst_top = max(worst_top, abs(offset))
    extra = [name for name in north_b if name not in north_a]
    same_order = order_a == order_b
    ok = (len(north_a) > 0 and not faults and not extra and same_order and worst_x == 0 and worst_top == 0)
    verdict("north_pins", ok,
            f"{len(north_a)} ring pins in A, {len(north_b)} in B, order {'kept' if same_order else 'changed'}, "
            f"worst x difference {um(worst_x):.3f} um, worst top edge {um(worst_top):.3f} um off the die top at "
            f"{um(top, revb):.3f} um" + (f" ({few(faults + extra)})" if faults or extra else ""))

    # Check the outline against the specification's share of revision A's height
    step = round(grid * reva.dbu)
    x0, y0, x1, y1 = reva.die
    expected = math.floor(HEIGHT_SHARE * (y1 - y0) / step) * step
    bx0, by0, bx1, by1 = revb.die
    ok = (bx0, by0, bx1) == (x0, y0, x1) and by1 - by0 == expected
    verdict("outline", ok,
            f"A {um(x1 - x0):.3f} x {um(y1 - y0):.3f} um, B {um(bx1 - bx0):.3f} x {um(by1 - by0):.3f} um at "
            f"({um(bx0):.3f}, {um(by0):.3f}), expected height {HEIGHT_SHARE} of A on the {grid} um grid, "
            f"{um(expected):.3f} um")

    # Compare the memories
    memories = sorted(name for name, (master, _) in reva.components.items()
                      if fnmatch.fnmatch(name, "*u_sram") and MEMORY.match(master))
    moved = []
    worst = 0
    for name in memories:
        master, place = reva.components[name]
        master_b, place_b = revb.components.get(name, (None, None))
        if master_b != master or place_b is None:
            moved.append(f"{name} missing or of another master")
            continue
        worst = max(worst, abs(place[0] - place_b[0]), abs(place[1] - place_b[1]))
        if place_b != place:
            moved.append(f"{name} at ({um(place_b[0]):.3f}, {um(place_b[1]):.3f}) {place_b[2]}")
    memories_b = [name for name, (master, _) in revb.components.items() if MEMORY.match(master)]
    verdict("memories", len(memories) == SRAM_COUNT and not moved and len(memories_b) == len(memories),
            f"{len(memories)} memories in A, {len(memories_b)} in B, {len(moved)} moved or turned, worst shift "
            f"{um(worst):.3f} um" + (f" ({few(moved, 3)})" if moved else ""))

    # Count the standard cells that moved
    cells = [name for name, (master, _) in reva.components.items() if kind(master) == "cell"]
    relocated = []
    turned = []
    lost = []
    for name in cells:
        place = reva.components[name][1]
        master_b, place_b = revb.components.get(name, (None, None))
        if master_b is None or place_b is None:
            lost.append(name)
        elif place_b[:2] != place[:2]:
            relocated.append(name)
        elif place_b[2] != place[2]:
            turned.append(name)
    moved = len(relocated) + len(turned) + len(lost)
    share = moved / len(cells) if cells else 1.0
    verdict("cells_moved", bool(cells) and share <= MOVED_LIMIT,
            f"{moved} of {len(cells)} standard cells moved ({100 * share:.2f}%, limit {100 * MOVED_LIMIT:.0f}%): "
            f"{len(relocated)} relocated, {len(turned)} turned, {len(lost)} missing or unplaced in B. Standard cells "
            f"are A's instances other than memories, fill and decap (sg13g2_fill_*, sg13g2_decap_*) and antenna "
            f"diodes (sg13g2_antennanp)")

    # Count the fill too, for the share with fill counted
    fill = [name for name, (master, _) in reva.components.items() if kind(master) == "fill"]
    fill_moved = sum(1 for name in fill if revb.components.get(name, (None, None))[1] != reva.components[name][1])
    whole = len(cells) + len(fill)
    print(f"INFO cells_moved_with_fill: {moved + fill_moved} of {whole} cells with fill moved or missing "
          f"({100 * (moved + fill_moved) / whole if whole else 0:.2f}%), {fill_moved} of them fill")

    # Check the added instances
    # Only buffers may be added. An antenna diode or an inverter pair is an added cell of another kind.
    added = sorted(name for name, (master, _) in revb.components.items()
                   if name not in reva.components and kind(master) != "fill")
    wrong = [name for name in added if not BUFFER.match(revb.components[name][0])]
    masters = Counter(revb.components[name][0] for name in added)
    verdict("cells_added", not wrong,
            f"{len(added)} instances added besides fill "
            f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items())) or 'none'}), "
            f"{len(wrong)} other than buffers" + (f" ({few(wrong)})" if wrong else ""))

    # Check the changed masters
    resized = []
    swapped = []
    for name, (master, _) in reva.components.items():
        master_b = revb.components.get(name, (master, None))[0]
        if master_b == master or kind(master) in ("fill", "diode"):
            continue
        family_a = SIZED.match(master)
        family_b = SIZED.match(master_b)
        resized.append(name)
        if not family_a or not family_b or family_a.group(1) != family_b.group(1):
            swapped.append(f"{name} {master} to {master_b}")
    changes = Counter(f"{reva.components[name][0]} to {revb.components[name][0]}" for name in resized)
    verdict("cells_resized", not swapped,
            f"{len(resized)} instances with another master, {len(swapped)} of another function "
            f"(a master may change its size suffix only)"
            + (f" ({few(swapped, 3)})" if swapped else "")
            + (f", most common: {few(f'{count} {change}' for change, count in changes.most_common())}"
               if changes else ""))

    # Check for cells above the new die top
    above = []
    fill_above = 0
    for name, (master, place) in revb.components.items():
        if place is None:
            continue
        width, height = sizes[master]
        extent = height if place[2] in ("N", "S", "FN", "FS") else width
        if place[1] + round(extent * revb.dbu) > top:
            if kind(master) == "fill":
                fill_above += 1
            else:
                above.append(name)
    verdict("cells_above_top", not above,
            f"{len(above)} placed cells other than fill above the die top at {um(top, revb):.3f} um "
            f"({fill_above} fill cells)" + (f" ({few(above)})" if above else ""))

    # Write the instance list
    if args.report:
        with open(args.report, "w") as report:
            report.write(f"# Instances of {args.revb} against {args.reva}\n")
            for name in sorted(relocated):
                report.write(f"moved {name} {reva.components[name][0]}\n")
            for name in sorted(turned):
                report.write(f"turned {name} {reva.components[name][0]}\n")
            for name in sorted(lost):
                report.write(f"missing {name} {reva.components[name][0]}\n")
            for name in added:
                report.write(f"added {name} {revb.components[name][0]}\n")
            for name in sorted(resized):
                report.write(f"resized {name} {reva.components[name][0]} {revb.components[name][0]}\n")
        print(f"compare_revb: instance list in {args.report}")

    passed = sum(results)
    print(f"compare_revb: {passed} of {len(results)} items hold")
    print(f"compare_revb: {'PASS' if passed == len(results) else 'FAIL'}")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
