# Track use in revision D1's fix window

import bisect
import collections
import csv
import os
import re
import statistics
import subprocess
import sys

BASE_DEF = "build/flow/revd/route.def"
BASE_DB = "build/flow/revd/route.odb"
FIX_DEF = "build/flow/revd1/route.def"
FIX_DB = "build/flow/revd1/route.odb"
FIX_GATES = "build/flow/revd1/fix_gates.txt"
OUT = "build/revd1_cause"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_tech.lef")
MEMORY_LEF = os.path.join(KIT, "sg13g2_sram/lef")
MEMORY_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
RUN_CAP = 50000

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VERTICAL = {"Metal2", "Metal4"}
TRACK_START = {"x": 480, "y": 420}
TRACK_STEP = {"x": 480, "y": 420}
TRACK_COUNT = {"x": 4825, "y": 3102}
WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
SPACING = {"Metal1": 180, "Metal2": 210, "Metal3": 210, "Metal4": 210, "Metal5": 210}
GCELL = 7200
MARGIN = 2 * GCELL
HIGH_LAYERS = {"Metal4", "Metal5"}
LOWER_LAYER = {"Metal4": "Metal2", "Metal5": "Metal3"}


def say(text):
    print(text, flush=True)


def read_vias(path):
    vias = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer in WIDTH:
                box = [round(float(value) * 1000) for value in words[1:5]]
                vias[name].append((layer, *box))
    return vias


def read_memory_sizes(folder):
    sizes = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(folder, name)) as lef:
            text = lef.read()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def read_nets(path):
    """Net name to its DEF text, and the nondefault rules' spacing by layer."""
    nets = {}
    rules = {}
    section = None
    current = []
    rule = None
    with open(path) as deffile:
        for line in deffile:
            if section is None:
                if line.startswith("NETS "):
                    section = "nets"
                elif line.startswith("NONDEFAULTRULES"):
                    section = "rules"
                continue
            if section == "rules":
                words = line.split()
                if line.startswith("END NONDEFAULTRULES"):
                    section = None
                elif words[:1] == ["-"]:
                    rule = words[1]
                elif words[:2] == ["+", "LAYER"] and words[2] in WIDTH:
                    rules.setdefault(rule, {})[words[2]] = int(words[words.index("SPACING") + 1])
                continue
            if line.startswith("END NETS"):
                break
            current.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(current)
                current = []
                nets[text.split(None, 2)[1].replace("\\", "")] = text
    return nets, rules


def read_generated_vias(path):
    """Metal rectangles of the via arrays that the DEF defines, by via name."""
    vias = {}
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("END VIAS"):
                break
            match = re.search(r"- (\S+) .*CUTSIZE (\d+) (\d+) .*LAYERS (\S+) \S+ (\S+) .*CUTSPACING (\d+) (\d+) "
                              r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*ROWCOL (\d+) (\d+)", line)
            if not match:
                continue
            name, cut_x, cut_y, bottom, top, space_x, space_y, *enclosure, rows, cols = match.groups()
            cut_x, cut_y, space_x, space_y, rows, cols = (int(value) for value in (cut_x, cut_y, space_x, space_y, rows, cols))
            array_x = cols * cut_x + (cols - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure)
            vias[name] = [(bottom, array_x + 2 * bottom_x, array_y + 2 * bottom_y), (top, array_x + 2 * top_x, array_y + 2 * top_y)]
    return vias


def read_specials(path):
    """Supply shapes on Metal1 to Metal5."""
    shapes = []
    inside = False
    generated = read_generated_vias(path)
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) (.*)", line)
            if not match:
                continue
            layer, width, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5)
            end = re.match(r"\( (\S+) (\S+) \)", rest)
            if end:
                if layer not in WIDTH:
                    continue
                x2 = x if end.group(1) == "*" else int(end.group(1))
                y2 = y if end.group(2) == "*" else int(end.group(2))
                half = width // 2
                shapes.append((layer, min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half))
                continue
            for name, size_x, size_y in generated.get(rest.split()[0], []):
                if name in WIDTH:
                    shapes.append((name, x - size_x // 2, y - size_y // 2, x + size_x // 2, y + size_y // 2))
    return shapes


def read_components(path, names):
    found = {}
    inside = False
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) > 2 and words[0] == "-" and (words[1] in names or words[2].startswith("RM_")):
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                found[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    return found


def route_shapes(text, vias, rules):
    """Metal shapes of one net: (layer, x1, y1, x2, y2, spacing, kind)."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
    shapes = []
    index = 0
    while index < len(tokens) and tokens[index] not in ("ROUTED", "FIXED", "COVER"):
        index += 1
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer in WIDTH:
                half = WIDTH[layer] // 2
                spacing = rules.get(rule, {}).get(layer, SPACING[layer])
                shapes.append((layer, min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half,
                               max(y, last[1]) + half, spacing, "wire"))
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            if layer in WIDTH and last:
                shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, SPACING[layer], "patch"))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = close + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token in ("TAPER", ";"):
            index += 1
            continue
        if token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            break
        if token in vias and last:
            for via_layer, x1, y1, x2, y2 in vias[token]:
                shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, SPACING[via_layer], "via"))
        index += 1
    return shapes


def track_axis(layer):
    return "x" if layer in VERTICAL else "y"


def tracks_between(axis, low, high):
    """Track indices with low < coordinate < high."""
    start, step = TRACK_START[axis], TRACK_STEP[axis]
    first = max(0, (low - start) // step + 1)
    last = min(TRACK_COUNT[axis] - 1, -((start - high) // step) - 1)
    return range(first, last + 1)


def track_coordinate(axis, index):
    return TRACK_START[axis] + index * TRACK_STEP[axis]


class Occupancy:
    """Blocked spans along each track, with the net that blocks them."""

    def __init__(self):
        self.spans = collections.defaultdict(list)

    def add(self, layer, x1, y1, x2, y2, spacing, owner):
        half = WIDTH[layer] // 2
        if layer in VERTICAL:
            across, along = (x1, x2), (y1, y2)
        else:
            across, along = (y1, y2), (x1, x2)
        for track in tracks_between(track_axis(layer), across[0] - spacing - half, across[1] + spacing + half):
            self.spans[(layer, track)].append((along[0] - spacing, along[1] + spacing, owner))

    def blocked(self, layer, track, low, high, skip=()):
        return [owner for start, end, owner in self.spans.get((layer, track), ())
                if start < high and end > low and owner not in skip]

    def free_run(self, layer, track, position, skip=()):
        """Free length along a track on either side of a position, up to the first blocking shape."""
        below, above = position - RUN_CAP, position + RUN_CAP
        for start, end, owner in self.spans.get((layer, track), ()):
            if owner in skip:
                continue
            if start <= position <= end:
                return 0, 0
            if end < position:
                below = max(below, end)
            elif start > position:
                above = min(above, start)
        return max(0, position - below), max(0, above - position)


def layout_tool():
    """The layout tool's command, as the make include in tools/ names it."""
    with open("tools/tools.mk") as include:
        match = re.search(r"^PNR\s*:?=\s*(\S+)", include.read(), re.M)
    if not match:
        sys.exit("fix window: tools/tools.mk names no layout tool (PNR)")
    return match.group(1)


def run_layout(mode, database, extra):
    environment = dict(os.environ, CAUSE_MODE=mode, CAUSE_DB=database, CAUSE_OUT=OUT, **extra)
    log = os.path.join(OUT, f"layout_{mode}.log")
    with open(log, "w") as handle:
        result = subprocess.run([layout_tool(), "-exit", "scripts/fix_window_usage.tcl"], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"fix window: the layout run ({mode}) failed, see {log}")


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    os.makedirs(OUT, exist_ok=True)

    # Read the gates and the nets that the fix rerouted
    spares = []
    touched = []
    with open(FIX_GATES) as gates:
        section = "gates"
        for line in gates:
            if line.startswith("# rerouted"):
                section = "nets"
            if line.startswith("#") or not line.strip():
                continue
            if section == "gates":
                spares.append(line.split()[1])
            else:
                touched.append(line.strip())
    say(f"fix window: {len(spares)} spares used, {len(touched)} nets touched by the fix")

    # Read both layouts' nets and find those whose wires changed
    say(f"fix window: reading {BASE_DEF}")
    base_nets, rules = read_nets(BASE_DEF)
    say(f"fix window: reading {FIX_DEF}")
    fix_nets, _ = read_nets(FIX_DEF)
    changed = sorted(name for name in fix_nets if base_nets.get(name) != fix_nets[name])
    moved = [name for name in changed if name not in touched]
    say(f"fix window: {len(changed)} nets differ between D and D1, {len(moved)} of them not touched: {', '.join(moved)}")

    # Measure each changed net's wire by layer in D1
    vias = read_vias(TECH_LEF)
    fix_shapes = {name: route_shapes(fix_nets[name], vias, rules) for name in changed}
    base_changed = {name: route_shapes(base_nets[name], vias, rules) for name in changed if name in base_nets}
    rows = []
    for name in changed:
        lengths = collections.Counter()
        before = collections.Counter()
        for layer, x1, y1, x2, y2, _, kind in fix_shapes[name]:
            if kind == "wire":
                lengths[layer] += max(x2 - x1, y2 - y1) - WIDTH[layer]
        for layer, x1, y1, x2, y2, _, kind in base_changed.get(name, []):
            if kind == "wire":
                before[layer] += max(x2 - x1, y2 - y1) - WIDTH[layer]
        rows.append([name, "touched" if name in touched else "moved"] +
                    [f"{before[layer] / 1000:.1f}" for layer in LAYERS] + [f"{lengths[layer] / 1000:.1f}" for layer in LAYERS])
    with open(os.path.join(OUT, "net_layers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "role"] + [f"D_{layer}_um" for layer in LAYERS] + [f"D1_{layer}_um" for layer in LAYERS])
        writer.writerows(rows)
    say("fix window: wire by layer (um), D then D1, nets with Metal4 or Metal5 in D1")
    say(f"  {'net':34} {'role':8} " + " ".join(f"{layer[-1]:>6}" for layer in LAYERS) + "  | " +
        " ".join(f"{layer[-1]:>6}" for layer in LAYERS))
    for row in rows:
        if float(row[10]) + float(row[11]) > 0 or float(row[5]) + float(row[6]) > 0:
            say(f"  {row[0]:34} {row[1]:8} " + " ".join(f"{value:>6}" for value in row[2:7]) + "  | " +
                " ".join(f"{value:>6}" for value in row[7:12]))

    # Take the window as the changed nets' wires plus margin, on whole gcells
    boxes = [shape for name in touched for shape in fix_shapes[name]]
    x_low = (min(shape[1] for shape in boxes) - MARGIN) // GCELL * GCELL
    y_low = (min(shape[2] for shape in boxes) - MARGIN) // GCELL * GCELL
    x_high = -((-(max(shape[3] for shape in boxes) + MARGIN)) // GCELL) * GCELL
    y_high = -((-(max(shape[4] for shape in boxes) + MARGIN)) // GCELL) * GCELL
    columns = range(x_low // GCELL, x_high // GCELL)
    gcell_rows = range(y_low // GCELL, y_high // GCELL)
    say(f"fix window: x {x_low / 1000:.1f} to {x_high / 1000:.1f} um, y {y_low / 1000:.1f} to {y_high / 1000:.1f} um, "
        f"{len(columns)} x {len(gcell_rows)} gcells of {GCELL / 1000:.1f} um")

    # Load revision D's wires, supply shapes and memories in the window
    def inside(shape):
        return shape[3] > x_low - MARGIN and shape[1] < x_high + MARGIN and shape[4] > y_low - MARGIN and shape[2] < y_high + MARGIN

    occupancy = Occupancy()
    loaded = 0
    for name, text in base_nets.items():
        for shape in route_shapes(text, vias, rules):
            if inside(shape):
                occupancy.add(*shape[:6], name)
                loaded += 1
    supply = 0
    for shape in read_specials(BASE_DEF):
        if inside(shape):
            occupancy.add(*shape, SPACING[shape[0]], "<supply>")
            supply += 1
    components = read_components(BASE_DEF, set(spares))
    sizes = read_memory_sizes(MEMORY_LEF)
    memories = 0
    for name, (master, x, y, _) in components.items():
        if master not in sizes:
            continue
        box = (x, y, x + sizes[master][0], y + sizes[master][1])
        if box[2] > x_low and box[0] < x_high and box[3] > y_low and box[1] < y_high:
            memories += 1
            for layer in MEMORY_LAYERS:
                occupancy.add(layer, *box, 0, "<supply>")
    say(f"fix window: {loaded} signal shapes and {supply} supply shapes of revision D loaded, "
        f"{memories} memories in the window taken as blocked on Metal1 to Metal4")
    ripped = set(touched)

    # Count tracks per gcell and layer
    grt = {}
    run_layout("base", BASE_DB, {"CAUSE_INSTS": ",".join(spares)})
    with open(os.path.join(OUT, "grt_map.csv")) as handle:
        for row in csv.DictReader(handle):
            grt[(row["layer"], int(row["gx"]), int(row["gy"]))] = (float(row["capacity"]), float(row["usage"]))
    gcell_table = {}
    with open(os.path.join(OUT, "window_gcells.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "gx", "gy", "x_um", "y_um", "tracks", "supply", "used_by_D", "used_at_fix_start",
                         "free_at_fix_start", "grt_capacity", "grt_usage"])
        for layer in LAYERS:
            axis = track_axis(layer)
            for gx in columns:
                for gy in gcell_rows:
                    x1, y1 = gx * GCELL, gy * GCELL
                    if layer in VERTICAL:
                        tracks = tracks_between(axis, x1 - 1, x1 + GCELL)
                        along = (y1, y1 + GCELL)
                    else:
                        tracks = tracks_between(axis, y1 - 1, y1 + GCELL)
                        along = (x1, x1 + GCELL)
                    supply_count = used_all = used_start = 0
                    for track in tracks:
                        owners = occupancy.blocked(layer, track, *along)
                        if "<supply>" in owners:
                            supply_count += 1
                            continue
                        if owners:
                            used_all += 1
                        if [owner for owner in owners if owner not in ripped]:
                            used_start += 1
                    free = len(tracks) - supply_count - used_start
                    capacity, usage = grt.get((layer, gx, gy), (float("nan"), float("nan")))
                    gcell_table[(layer, gx, gy)] = (len(tracks), supply_count, used_all, used_start, free, capacity, usage)
                    writer.writerow([layer, gx, gy, x1 / 1000, y1 / 1000, len(tracks), supply_count, used_all, used_start,
                                     free, capacity, usage])

    # Sum the tracks over the window and over the corridors where the fix went up
    areas = {"window": set((gx, gy) for gx in columns for gy in gcell_rows)}
    for name in touched:
        cluster = re.search(r"\( (spare_c\d+)_", fix_nets[name])
        group = {"spare_c37": "loader", "spare_c06": "ring"}.get(cluster.group(1) if cluster else "", "other")
        for layer, x1, y1, x2, y2, _, kind in fix_shapes[name]:
            if kind == "wire" and layer in HIGH_LAYERS:
                cells = areas.setdefault(f"{group} corridor", set())
                for gx in range(x1 // GCELL - 1, x2 // GCELL + 2):
                    for gy in range(y1 // GCELL - 1, y2 // GCELL + 2):
                        cells.add((gx, gy))
    say("fix window: tracks summed over gcells; a track counts as used in a gcell where a shape lies on it or within "
        "spacing of it; 'start' leaves out the 25 touched nets, whose wires the fix removed first")
    say(f"  {'area':15} {'layer':7} {'gcells':>6} {'tracks':>7} {'blocked':>7} {'used D':>7} {'used %':>7} {'start %':>8} "
        f"{'free/gcell':>10} {'no free':>7} {'GRT use %':>9}")
    summary = []
    for area, cells in areas.items():
        for layer in LAYERS:
            values = [gcell_table[(layer, gx, gy)] for gx, gy in cells if (layer, gx, gy) in gcell_table]
            tracks = sum(value[0] for value in values)
            blocked = sum(value[1] for value in values)
            used_all = sum(value[2] for value in values)
            used_start = sum(value[3] for value in values)
            free = sum(value[4] for value in values)
            no_free = sum(1 for value in values if value[4] <= 0)
            capacity = sum(value[5] for value in values)
            usage = sum(value[6] for value in values)
            row = [area, layer, len(values), tracks, blocked, used_all, f"{percent(used_all, tracks - blocked):.1f}",
                   used_start, f"{percent(used_start, tracks - blocked):.1f}", f"{free / len(values):.1f}", no_free,
                   capacity, usage, f"{percent(usage, capacity):.1f}"]
            summary.append(row)
            say(f"  {area:15} {layer:7} {len(values):6} {tracks:7} {blocked:7} {used_all:7} {row[6]:>6}% {row[8]:>7}% "
                f"{row[9]:>10} {no_free:7} {row[13]:>8}%")

    # Check the reading against the fix's own Metal2 and Metal3 wires
    # Each such wire must lie on a track that is free at the start or that a moved net cleared.
    verdicts = collections.Counter()
    for name in touched:
        for layer, x1, y1, x2, y2, _, kind in fix_shapes[name]:
            if kind != "wire" or layer not in ("Metal2", "Metal3"):
                continue
            half = WIDTH[layer] // 2
            if layer in VERTICAL:
                track = round((x1 + half - TRACK_START["x"]) / TRACK_STEP["x"])
                along = (y1 + 3 * half, y2 - 3 * half)
            else:
                track = round((y1 + half - TRACK_START["y"]) / TRACK_STEP["y"])
                along = (x1 + 3 * half, x2 - 3 * half)
            owners = set(occupancy.blocked(layer, track, *along, skip=ripped))
            verdicts["free" if not owners else "cleared" if owners <= set(moved) else "blocked"] += 1
            if owners and not owners <= set(moved):
                say(f"  {name} {layer} ({x1 / 1000:.2f}, {y1 / 1000:.2f})-({x2 / 1000:.2f}, {y2 / 1000:.2f}) meets {sorted(owners)}")
    say(f"fix window: D1's Metal2 and Metal3 wires of the touched nets on tracks free at the start "
        f"{verdicts['free']}, cleared by a moved net {verdicts['cleared']}, blocked {verdicts['blocked']}")
    if verdicts["blocked"]:
        sys.exit("fix window: the track reading disagrees with the fix's own wires")

    # Read the fix's guides and count free tracks along each net's path
    run_layout("fix", FIX_DB, {"CAUSE_NETS": ",".join(touched)})
    guides = collections.defaultdict(list)
    with open(os.path.join(OUT, "guides.csv")) as handle:
        for row in csv.DictReader(handle):
            guides[row["net"]].append((row["layer"], int(row["x1"]), int(row["y1"]), int(row["x2"]), int(row["y2"])))
    say("fix window: free tracks at the fix's start in the gcells of each touched net's guides on Metal2 and Metal3")
    say(f"  {'net':28} {'M2 gcells':>9} {'min':>4} {'median':>6} {'zero':>5} {'M3 gcells':>9} {'min':>4} {'median':>6} "
        f"{'zero':>5}  D1 wire on Metal4/5 (um)")
    path_rows = []
    for name in touched:
        figures = []
        for layer in ("Metal2", "Metal3"):
            cells = set()
            for guide_layer, x1, y1, x2, y2 in guides.get(name, []):
                if guide_layer != layer:
                    continue
                for gx in range(x1 // GCELL, (x2 - 1) // GCELL + 1):
                    for gy in range(y1 // GCELL, (y2 - 1) // GCELL + 1):
                        cells.add((gx, gy))
            free = [gcell_table[(layer, gx, gy)][4] for gx, gy in cells if (layer, gx, gy) in gcell_table]
            figures.append((len(cells), min(free) if free else "-", statistics.median(free) if free else "-",
                            sum(1 for value in free if value <= 0)))
        high = sum(max(x2 - x1, y2 - y1) - WIDTH[layer] for layer, x1, y1, x2, y2, _, kind in fix_shapes[name]
                   if kind == "wire" and layer in HIGH_LAYERS) / 1000
        path_rows.append([name, *figures[0], *figures[1], f"{high:.1f}"])
        say(f"  {name:28} {figures[0][0]:9} {figures[0][1]:>4} {figures[0][2]:>6} {figures[0][3]:>5} "
            f"{figures[1][0]:9} {figures[1][1]:>4} {figures[1][2]:>6} {figures[1][3]:>5}  {high:.1f}")
    with open(os.path.join(OUT, "guide_paths.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "m2_gcells", "m2_min_free", "m2_median_free", "m2_zero_free", "m3_gcells", "m3_min_free",
                         "m3_median_free", "m3_zero_free", "d1_metal4_metal5_um"])
        writer.writerows(path_rows)

    # Look for a same-direction track two layers down beside each Metal4 and Metal5 run
    say("fix window: each Metal4/Metal5 run of D1 against the tracks two layers down within one gcell of it, "
        "free over the run's whole length at the fix's start")
    with open(os.path.join(OUT, "high_runs.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "layer", "x1_um", "y1_um", "x2_um", "y2_um", "length_um", "lower_layer",
                         "lower_tracks", "lower_free_through", "lower_free_tracks"])
        for name in changed:
            for layer, x1, y1, x2, y2, _, kind in fix_shapes[name]:
                if kind != "wire" or layer not in HIGH_LAYERS:
                    continue
                length = max(x2 - x1, y2 - y1) - WIDTH[layer]
                if length < 1000:
                    continue
                lower = LOWER_LAYER[layer]
                axis = track_axis(lower)
                if lower in VERTICAL:
                    tracks = tracks_between(axis, x1 - GCELL, x2 + GCELL)
                    along = (y1, y2)
                else:
                    tracks = tracks_between(axis, y1 - GCELL, y2 + GCELL)
                    along = (x1, x2)
                skip = ripped | {name}
                free = [track for track in tracks if not occupancy.blocked(lower, track, *along, skip=skip)]
                coordinates = " ".join(f"{track_coordinate(axis, track) / 1000:.2f}" for track in free)
                writer.writerow([name, layer, x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000, length / 1000, lower, len(tracks),
                                 len(free), coordinates])
                say(f"  {name:28} {layer} {length / 1000:6.1f} um at ({x1 / 1000:.1f}, {y1 / 1000:.1f})-"
                    f"({x2 / 1000:.1f}, {y2 / 1000:.1f}): {len(free)} of {len(tracks)} {lower} tracks free through")

    # Check each access point of the used spares against revision D's other wires
    say("fix window: access points of the used spares' pins (pin_access), with Metal2 and Metal3 escape "
        "at the fix's start")
    with open(os.path.join(OUT, "access_points.csv")) as handle:
        points = list(csv.DictReader(handle))
    pins = collections.OrderedDict()
    for point in points:
        pins.setdefault((point["inst"], point["pin"]), []).append(point)
    with open(os.path.join(OUT, "pin_escape.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["inst", "pin", "points", "with_via_up", "on_metal2_track", "metal2_free", "best_metal2_run_um",
                         "metal3_reachable", "metal2_blockers"])
        say(f"  {'cell':22} {'pin':3} {'points':>6} {'via up':>6} {'on M2 track':>11} {'M2 free':>7} {'M2 run um':>9} {'M3 reach':>8}  blocking nets on Metal2")
        for (inst, pin), group in pins.items():
            up = sorted({(int(point["x"]), int(point["y"])) for point in group
                         if point["up"] == "1" and point["layer"] == "Metal1"})
            on_track = free_points = 0
            best_run = 0
            reach = 0
            blockers = collections.Counter()
            for x, y in up:
                track = round((x - TRACK_START["x"]) / TRACK_STEP["x"])
                if track_coordinate("x", track) != x:
                    continue
                on_track += 1
                owners = occupancy.blocked("Metal2", track, y - 145, y + 145, skip=ripped)
                if owners:
                    blockers.update(set(owners))
                    continue
                free_points += 1
                down, upward = occupancy.free_run("Metal2", track, y, skip=ripped)
                best_run = max(best_run, down + upward)
                for row in tracks_between("y", y - down, y + upward):
                    if not occupancy.blocked("Metal3", row, x - 145, x + 145, skip=ripped):
                        reach += 1
                        break
            names = ", ".join(f"{owner}" for owner, _ in blockers.most_common(3))
            positions = len({(point["x"], point["y"]) for point in group})
            writer.writerow([inst, pin, positions, len(up), on_track, free_points, best_run / 1000, reach, names])
            run = f"{best_run / 1000:.1f}" if best_run < 2 * RUN_CAP else f"over {RUN_CAP / 1000:.0f}"
            say(f"  {inst:22} {pin:3} {positions:6} {len(up):6} {on_track:11} {free_points:7} {run:>9} {reach:8}  {names}")

    # Write the summary
    with open(os.path.join(OUT, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["area", "layer", "gcells", "tracks", "blocked", "used_by_D", "used_by_D_pct", "used_at_fix_start",
                         "used_at_fix_start_pct", "free_per_gcell", "gcells_without_free_track", "grt_capacity",
                         "grt_usage", "grt_usage_pct"])
        writer.writerows(summary)
    say(f"fix window: wrote {OUT}/summary.csv, window_gcells.csv, guide_paths.csv, high_runs.csv, pin_escape.csv")


if __name__ == "__main__":
    main()
