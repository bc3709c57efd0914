#!/usr/bin/env python3
# Spare cell report

import argparse
import csv
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

# Hold the BLAS pool to one thread, because the machine is shared and the report makes no BLAS call
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np  # noqa: E402

TIE_FANOUT = 8
KIND_ORDER = ("inv", "buf", "nand2", "nor2", "nand3", "nor3", "and2", "or2", "a21oi", "o21ai", "xor2", "mux2",
              "sdfrbp", "tielo", "tiehi", "antennanp")
SPLIT_UNITS = ("u_shaper", "u_cic")
CLOCK_PORTS = ("clk_core", "clk_ring")
REPEATERS = ("buf", "inv")

# The compact's tree leaves its own flops up to 343 um from their leaf driver, and its spare flops up to 317 um.
LEAF_LIMIT_UM = 350.0

SPARE = re.compile(r"spare_c(\d{2,})_([a-z][a-z0-9]*)_(\d+)$")
TIE_NET = re.compile(r"spare_c(\d{2,})_lo_(\d+)$")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
MEMORY = re.compile(r"RM_IHPSG13_")
MASTER_KIND = re.compile(r"sg13g2_([a-z][a-z0-9]*?)(?:_\d+)?$")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)_\d+$")
HIERARCHY = re.compile(r"((?:\\.|[^.\\])+)\.((?:\\.|[^.\\])+)(\.)?")
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)[^()]*\)|\+")
ROTATED = {"E", "W", "FE", "FW"}
STDCELL_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")


class ParseError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}{'s' if count != 1 else ''}"


def progress(message):
    print(f"spare_report: {message}", flush=True)


# Read macro sizes and signal pin directions
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise ParseError(f"{path}: unparsed SIZE of {words}")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del macro["pins"][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


class Design:
    def __init__(self):
        self.dbu = None
        self.names = []
        self.masters = []
        self.places = []
        self.nets = {}


# Read the placements and pin lists of a DEF, skipping the wiring
def read_def(path):
    design = Design()
    section = None
    declared = 0
    statement = []
    header = False
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            try:
                if section is None:
                    if words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                        declared = int(words[1])
                        count = 0
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design.dbu = int(words[3])
                    continue
                if words[:2] == ["END", section]:
                    if count != declared:
                        raise ParseError(f"{path}: {section} declares {declared} and holds {count}")
                    section = None
                    continue

                if section == "COMPONENTS":
                    statement += words
                    if statement[-1] != ";":
                        continue
                    if statement[0] != "-":
                        raise ParseError(f"{path} line {number}: component without a leading dash")
                    design.names.append(statement[1])
                    design.masters.append(statement[2])
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    design.places.append(place)
                    count += 1
                    statement = []
                    continue

                # Keep only the pin list of each net
                if words[0] == "-":
                    net = words[1]
                    header = True
                    statement = [line[line.index(net) + len(net):]]
                    count += 1
                elif header and words[0] == "(":
                    statement.append(line)
                else:
                    header = False
                if net is not None and (not header or line.rstrip().endswith(";")):
                    pins = []
                    for match in CONNECTION.finditer(" ".join(statement)):
                        if match.group(0) == "+":
                            break
                        if match.group(1) != "*":
                            pins.append((match.group(1), match.group(2)))
                    design.nets[net] = pins
                    net = None
                    header = False
            except (IndexError, ValueError) as error:
                raise ParseError(f"{path} line {number}: {error}")
    if section is not None:
        raise ParseError(f"{path}: {section} section not closed")
    if design.dbu is None or not design.names or not design.nets:
        raise ParseError(f"{path}: no UNITS, COMPONENTS or NETS")
    return design


def unit_of(name):
    match = HIERARCHY.match(name)
    if not match:
        return None
    if match.group(1) == "u_burst":
        return f"u_burst.{match.group(2)}" if match.group(3) and match.group(2) in SPLIT_UNITS else "u_burst (rest)"
    return match.group(1)


def centres(design, macros, indices):
    points = np.zeros((len(indices), 2))
    for row, index in enumerate(indices):
        x, y, orient = design.places[index]
        width, height = macros[design.masters[index]]["size"]
        if orient in ROTATED:
            width, height = height, width
        points[row] = (x / design.dbu + width / 2, y / design.dbu + height / 2)
    return points


# Find the Manhattan distance from each cell to its nearest point, in blocks to bound the memory
def nearest(cells, points):
    if not len(points):
        return np.full(len(cells), np.inf)
    result = np.empty(len(cells))
    for start in range(0, len(cells), 8192):
        block = cells[start:start + 8192]
        distance = (np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1]))
        result[start:start + 8192] = distance.min(axis=1)
    return result


# Index the drivers, ports and pins of every net
class Netlist:
    def __init__(self, design, macros):
        self.masters = dict(zip(design.names, design.masters))
        self.drivers = defaultdict(list)
        self.ports = defaultdict(list)
        self.net_of = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                self.net_of[instance, pin] = net
                if instance == "PIN":
                    self.ports[net].append(pin)
                elif macros.get(self.masters.get(instance), {"pins": {}})["pins"].get(pin) == "OUTPUT":
                    self.drivers[net].append(instance)
        self.macros = macros


# Follow a clock net up through buffers and inverters to a clock port
def trace_clock(netlist, net, ports=CLOCK_PORTS):
    stages = []
    while len(stages) < 64:
        if TIE_NET.match(net):
            return "tied", f"CLK on the tie net {net}", None, stages
        cells = netlist.drivers.get(net, [])
        if len(cells) > 1:
            return "contention", f"{net} has {len(cells)} drivers", None, stages
        if not cells:
            reached = [port for port in netlist.ports.get(net, []) if port in ports]
            if reached and stages:
                return "leaf", "", reached[0], stages
            if reached:
                return "no leaf", f"CLK on the port net {net} without a leaf buffer", reached[0], stages
            if netlist.ports.get(net):
                return "no port", f"{net} comes from the port {netlist.ports[net][0]}", None, stages
            return "open", f"{net} has no driver", None, stages
        instance = cells[0]
        master = netlist.masters[instance]
        match = MASTER_KIND.match(master)
        kind = match.group(1) if match else master
        if kind in ("tielo", "tiehi"):
            return "tied", f"{net} driven by {instance} ({master})", None, stages
        if CLOCK_GATE.match(master):
            place = f"above {plural(len(stages), 'buffer stage')}" if stages else "on CLK"
            return "gated", f"clock gate {instance} ({master}) {place}", None, stages
        inputs = [pin for pin, direction in netlist.macros[master]["pins"].items() if direction == "INPUT"]
        if kind not in REPEATERS or len(inputs) != 1:
            return "other cell", f"{instance} ({master}) on the clock path", None, stages
        stages.append(instance)
        net = netlist.net_of.get((instance, inputs[0]))
        if net is None:
            return "open", f"{instance}/{inputs[0]} unconnected", None, stages
    return "loop", f"more than {len(stages)} stages above {stages[0]}", None, stages


def sort_kinds(kinds):
    return sorted(kinds, key=lambda kind: (KIND_ORDER.index(kind) if kind in KIND_ORDER else len(KIND_ORDER), kind))


# Sort the instances into spares, standard cells and unit cells
def classify(design, macros):
    spares = {}
    standard = 0
    units = defaultdict(list)
    for index, (name, master) in enumerate(zip(design.names, design.masters)):
        if FILL.match(master) or MEMORY.match(master):
            continue
        match = SPARE.match(name)
        if match:
            spares[name] = {"index": index, "master": master, "cluster": "c" + match.group(1),
                            "kind": match.group(2)}
            continue
        standard += 1
        unit = unit_of(name)
        if unit:
            units[unit].append(index)
    missing = sorted({design.masters[index] for members in units.values() for index in members}
                     .union(spare["master"] for spare in spares.values()) - set(macros))
    if missing:
        raise ParseError(f"no LEF macro for {', '.join(missing[:5])}")
    unplaced = [design.names[index] for members in units.values() for index in members
                if design.places[index] is None]
    unplaced += [name for name, spare in spares.items() if design.places[spare["index"]] is None]
    if unplaced:
        raise ParseError(f"{len(unplaced)} cells not placed, such as {unplaced[0]}")
    return spares, standard, units


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed DEF: counts, use and distances")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF with the cell sizes and pins, repeatable "
                        "(default: the kit's standard-cell LEF)")
    parser.add_argument("--limit-um", type=float, default=250.0,
                        help="largest distance from a unit's cell to an unused spare of each kind")
    parser.add_argument("--min-cells", type=int, default=20, help="smallest unit that is judged")
    parser.add_argument("--flop-clock", choices=("tied", "leaf"), default="tied",
                        help="clock of an unused spare flop: tied low, or on an ungated leaf of a clock port")
    parser.add_argument("--leaf-limit-um", type=float, default=LEAF_LIMIT_UM,
                        help="largest distance from a spare flop to its leaf driver (with --flop-clock leaf)")
    parser.add_argument("--clock-port", action="append",
                        help=f"clock port, repeatable (default: {', '.join(CLOCK_PORTS)})")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--csv", help="distance table as CSV")
    args = parser.parse_args()
    began = time.time()
    faults = Counter()

    def verdict(item, ok, detail):
        if not ok:
            faults[item] += 1
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)

    # Read the LEF and the DEF
    lefs = args.lef or [STDCELL_LEF]
    try:
        progress(f"reading {', '.join(lefs)}")
        macros = read_lef(lefs)
        progress(f"reading {args.def_file}")
        design = read_def(args.def_file)
        progress(f"{len(design.names)} instances, {len(design.nets)} nets, {time.time() - began:.1f} s")
        spares, standard, units = classify(design, macros)
    except OSError as error:
        print(f"FAIL parse: cannot read {error.filename}: {error.strerror}")
        print("spare_report: FAIL")
        return 1
    except ParseError as error:
        print(f"FAIL parse: {error}")
        print("spare_report: FAIL")
        return 1

    # Place the spares and check their names
    if not spares:
        verdict("spares", False, f"no instance named spare_cNN_KIND_I in {args.def_file}")
        print("spare_report: FAIL")
        return 1
    kinds = sort_kinds({spare["kind"] for spare in spares.values()})
    clusters = sorted({spare["cluster"] for spare in spares.values()}, key=lambda cluster: int(cluster[1:]))
    names = sorted(spares, key=lambda name: (int(spares[name]["cluster"][1:]), name))
    for name in names:
        spare = spares[name]
        spare["centre"] = centres(design, macros, [spare["index"]])[0]
        match = MASTER_KIND.match(spare["master"])
        if not match or match.group(1) != spare["kind"]:
            progress(f"note: {name} has the master {spare['master']}")

    # Map the pins of every spare and find the tie nets
    connected = defaultdict(dict)
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance in spares:
                connected[instance][pin] = net
    ties = {net: pins for net, pins in design.nets.items() if TIE_NET.match(net)}

    # Sort the spares into unused and used
    leaf = args.flop_clock == "leaf"
    flops = [name for name in names if "CLK" in macros[spares[name]["master"]]["pins"]]
    floating = []
    used = []
    for name in names:
        spare = spares[name]
        pins = connected.get(name, {})
        floating += [f"{name}/{pin}" for pin, direction in sorted(macros[spare["master"]]["pins"].items())
                     if direction == "INPUT" and pin not in pins]
        spare["used"] = any(not TIE_NET.match(net) for pin, net in pins.items()
                            if not (leaf and pin == "CLK" and name in flops))
        if spare["used"]:
            used.append(name)

    # Count the spares by kind and cluster
    table = {cluster: Counter() for cluster in clusters}
    places = defaultdict(list)
    for spare in spares.values():
        table[spare["cluster"]][spare["kind"]] += 1
        places[spare["cluster"]].append(spare["centre"])
    middle = {cluster: np.mean(places[cluster], axis=0) for cluster in clusters}
    busy = Counter(spares[name]["cluster"] for name in used)
    totals = Counter(spare["kind"] for spare in spares.values())
    share = 100.0 * len(spares) / standard if standard else 0.0
    verdict("spares", True, f"{len(spares)} spares in {len(clusters)} clusters, {share:.2f} % of the "
            f"{standard} standard cells")
    print()
    widths = [max(5, len(kind)) for kind in kinds]
    print(f"{'cluster':<7} {'x um':>7} {'y um':>7}  "
          + " ".join(f"{kind:>{width}}" for kind, width in zip(kinds, widths)) + "  total   used")
    for cluster in clusters:
        print(f"{cluster:<7} {middle[cluster][0]:7.1f} {middle[cluster][1]:7.1f}  "
              + " ".join(f"{table[cluster][kind]:{width}d}" for kind, width in zip(kinds, widths))
              + f" {sum(table[cluster].values()):6d} {busy[cluster]:6d}")
    print(f"{'all':<24}" + " ".join(f"{totals[kind]:{width}d}" for kind, width in zip(kinds, widths))
          + f" {len(spares):6d} {len(used):6d}")
    print()

    # Check the tie nets
    crowded = []
    undriven = []
    for net, pins in sorted(ties.items()):
        drivers = [(instance, pin) for instance, pin in pins if instance in spares
                   and macros[spares[instance]["master"]]["pins"].get(pin) == "OUTPUT"]
        if len(drivers) != 1 or spares[drivers[0][0]]["kind"] != "tielo":
            undriven.append(net)
        if len(pins) - len(drivers) > TIE_FANOUT:
            crowded.append(f"{net} {len(pins) - len(drivers)}")
    verdict("ties", bool(ties) and not crowded and not undriven,
            f"{len(ties)} tie nets, at most {TIE_FANOUT} loads each and one spare tielo driving each"
            + (f", {len(crowded)} with more loads ({', '.join(crowded[:5])})" if crowded else "")
            + (f", {len(undriven)} without exactly one tielo driver ({', '.join(undriven[:5])})" if undriven else ""))

    # Report unconnected inputs and the used spares
    verdict("inputs", not floating, f"{plural(len(floating), 'spare input')} unconnected"
            + (f" ({', '.join(floating[:8])}{', ...' if len(floating) > 8 else ''})" if floating else ""))
    progress(f"{len(spares) - len(used)} spares unused (every input on a tie net"
             f"{', flop clocks aside' if leaf else ''}), {len(used)} used")
    for name in used:
        print(f"  {name} {spares[name]['master']}: "
              + ", ".join(f"{pin}={net}" + ("" if TIE_NET.match(net) else f" ({plural(len(design.nets[net]), 'pin')})")
                          for pin, net in sorted(connected[name].items())))
    print()

    # Trace each spare flop's clock to its leaf driver and port
    clocks = []
    if leaf:
        ports = args.clock_port or list(CLOCK_PORTS)
        progress(f"clocks of {plural(len(flops), 'spare flop')} traced through buffers and inverters to "
                 f"{' or '.join(ports)}, leaf driver limit {args.leaf_limit_um:g} um")
        netlist = Netlist(design, macros)
        index_of = {name: index for index, name in enumerate(design.names)}
        for name in flops:
            net = connected.get(name, {}).get("CLK")
            row = {"name": name, "net": net, "domain": None, "sinks": None, "driver": None, "distance_um": None,
                   "stages": 0, "used": spares[name]["used"]}
            if net is None:
                status, detail = "open", "CLK unconnected"
            else:
                status, detail, row["domain"], stages = trace_clock(netlist, net, ports)
                row["stages"] = len(stages)
                row["sinks"] = sum(instance != "PIN" for instance, _ in design.nets[net]) - len(netlist.drivers[net])
                if stages:
                    row["driver"] = stages[0]
                    points = centres(design, macros, [spares[name]["index"], index_of[stages[0]]])
                    row["distance_um"] = round(float(np.abs(points[0] - points[1]).sum()), 1)
                if status == "leaf" and row["distance_um"] > args.leaf_limit_um:
                    status = "far"
                    detail = f"leaf driver {stages[0]} {row['distance_um']:.1f} um away"
            row["status"] = status
            row["detail"] = detail
            clocks.append(row)

        # Print the clock table and judge the unused flops
        columns = (("flop", "name", "<"), ("domain", "domain", "<"), ("leaf net", "net", "<"),
                   ("sinks", "sinks", ">"), ("leaf driver", "driver", "<"), ("um", "distance_um", ">"),
                   ("stages", "stages", ">"), ("status", "status", "<"))
        text = [[("-" if row[key] is None else f"{row[key]:.1f}" if key == "distance_um" else str(row[key]))
                 + (", used" if key == "status" and row["used"] else "") for _, key, _ in columns]
                for row in clocks]
        widths = [max([len(title)] + [len(line[column]) for line in text]) for column, (title, _, _)
                  in enumerate(columns)]
        print("  ".join(f"{title:{align}{width}}" for (title, _, align), width in zip(columns, widths)).rstrip())
        for line in text:
            print("  ".join(f"{value:{align}{width}}" for value, (_, _, align), width
                            in zip(line, columns, widths)).rstrip())
        domains = Counter(row["domain"] or "none" for row in clocks)
        progress("spare flops by domain: " + ", ".join(f"{domain} {domains[domain]}" for domain in
                                                         [port for port in ports if port in domains]
                                                         + sorted(set(domains) - set(ports))))
        judged = [row for row in clocks if not row["used"]]
        bad = [row for row in judged if row["status"] != "leaf"]
        reaches = [row["distance_um"] for row in judged if row["status"] == "leaf"]
        verdict("clocks", bool(judged) and not bad,
                f"{len(judged) - len(bad)} of {plural(len(judged), 'unused spare flop')} on an ungated leaf of "
                f"{' or '.join(ports)} within {args.leaf_limit_um:g} um"
                + (f", the farthest {max(reaches):.1f} um" if reaches else "")
                + (f", {len(flops) - len(judged)} used and not judged" if len(flops) > len(judged) else ""))
        for row in bad:
            print(f"  {row['name']}: {row['status']}, {row['detail']}")
        print()

    # Measure from each unit's cells to the nearest unused spare of each kind
    order = sorted(units)
    progress(f"distances from {sum(len(units[unit]) for unit in order)} cells of {len(order)} units "
             f"to the unused spares of {len(kinds)} kinds")
    cells = np.concatenate([centres(design, macros, units[unit]) for unit in order])
    starts = np.cumsum([0] + [len(units[unit]) for unit in order])
    distances = {unit: {} for unit in order}
    worst = {}
    for kind in kinds:
        free = [spare["centre"] for spare in spares.values() if spare["kind"] == kind and not spare["used"]]
        reach = nearest(cells, np.array(free).reshape(-1, 2))
        for row, unit in enumerate(order):
            first = starts[row]
            far = first + int(np.argmax(reach[first:first + len(units[unit])]))
            distances[unit][kind] = float(reach[far])
            if reach[far] > worst.get(unit, (-1,))[0]:
                worst[unit] = (reach[far], kind, units[unit][far - first], cells[far])

    # Print the distance table and judge the large units
    skipped = [unit for unit in order if len(units[unit]) < args.min_cells]
    progress(f"largest distance in um from a unit's cell to an unused spare, limit {args.limit_um:g} um, "
             f"units under {args.min_cells} cells not judged (-)")
    widths = [max(6, len(kind)) for kind in kinds]
    print(f"{'unit':<18} {'cells':>6}  " + " ".join(f"{kind:>{width}}" for kind, width in zip(kinds, widths)))
    for unit in order:
        values = []
        for kind, width in zip(kinds, widths):
            value = distances[unit][kind]
            mark = "*" if unit not in skipped and value > args.limit_um else ""
            values.append(f"{('none' if value == np.inf else f'{value:.0f}') + mark:>{width}}")
        print(f"{unit:<18} {len(units[unit]):6d}{'-' if unit in skipped else ' '} " + " ".join(values))
    print()
    over = {unit: [kind for kind in kinds if distances[unit][kind] > args.limit_um]
            for unit in order if unit not in skipped}
    over = {unit: kinds_over for unit, kinds_over in over.items() if kinds_over}
    verdict("distance", not over, f"{len(order) - len(skipped)} units judged against {args.limit_um:g} um, "
            f"{len(over)} over it" + (f", {', '.join(skipped)} not judged (under {args.min_cells} cells)"
                                       if skipped else ""))
    for unit, kinds_over in over.items():
        distance, kind, index, (x, y) = worst[unit]
        print(f"  {unit}: {plural(len(kinds_over), 'kind')} over {args.limit_um:g} um, worst {distance:.1f} um "
              f"to {kind} from {design.names[index]} at ({x:.1f}, {y:.1f})")

    # Write the figures
    def rounded(value):
        return None if value == np.inf else round(value, 1)

    figures = {
        "def": args.def_file,
        "limit_um": args.limit_um,
        "min_cells": args.min_cells,
        "spares": len(spares),
        "standard_cells": standard,
        "spare_share_percent": round(share, 3),
        "by_kind": {kind: {"total": totals[kind],
                           "used": sum(1 for name in used if spares[name]["kind"] == kind)} for kind in kinds},
        "by_cluster": {cluster: {"centre_um": [round(float(value), 1) for value in middle[cluster]],
                                 "kinds": dict(table[cluster]), "used": busy[cluster]} for cluster in clusters},
        "distances_um": {unit: {"cells": len(units[unit]), "judged": unit not in skipped,
                                "kinds": {kind: rounded(distances[unit][kind]) for kind in kinds}}
                         for unit in order},
        "used": [{"name": name, "master": spares[name]["master"], "pins": connected[name]} for name in used],
        "unused": [name for name in names if not spares[name]["used"]],
        "unconnected_inputs": floating,
    }
    if leaf:
        figures["flop_clock"] = {"leaf_limit_um": args.leaf_limit_um, "by_domain": dict(domains),
                                 "flops": clocks}
    figures |= {
        "faults": sorted(faults),
        "passed": not faults,
    }
    if args.json:
        with open(args.json, "w") as file:
            json.dump(figures, file, indent=1)
            file.write("\n")
        progress(f"figures written to {args.json}")
    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["unit", "cells", "judged"] + kinds)
            for unit, row in figures["distances_um"].items():
                writer.writerow([unit, row["cells"], int(row["judged"])]
                                + ["" if value is None else value for value in row["kinds"].values()])
        progress(f"distance table written to {args.csv}")

    progress(f"{time.time() - began:.1f} s")
    print(f"spare_report: {'PASS' if not faults else 'FAIL, ' + ', '.join(sorted(faults))}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
