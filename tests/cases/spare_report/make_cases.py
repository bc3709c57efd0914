#!/usr/bin/env python3
# Bad spare layouts

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import spare_report as report  # noqa: E402
import numpy as np  # noqa: E402

CASES = ("cluster_removed", "input_unconnected", "tie_crowded", "truncated")


def stop(message):
    sys.exit(f"make_cases: {message}")


parser = argparse.ArgumentParser(description="Copies of a DEF with spares, one fault each")
parser.add_argument("source", metavar="SOURCE.def")
parser.add_argument("folder", metavar="OUT")
parser.add_argument("--limit-um", type=float, default=250.0)
parser.add_argument("--min-cells", type=int, default=20)
args = parser.parse_args()

# Read the layout
print(f"make_cases: reading {args.source}", flush=True)
try:
    macros = report.read_lef([report.STDCELL_LEF])
    design = report.read_def(args.source)
    spares, _, units = report.classify(design, macros)
except (OSError, report.ParseError) as error:
    stop(f"cannot read the layout, {error}")
if not spares:
    stop(f"no spares in {args.source}")
pins_of = {}
for net, pins in design.nets.items():
    for instance, pin in pins:
        if instance in spares:
            pins_of.setdefault(instance, {})[pin] = net
ties = {net: pins for net, pins in design.nets.items() if report.TIE_NET.match(net)}
for spare in spares.values():
    spare["centre"] = report.centres(design, macros, [spare["index"]])[0]
clusters = sorted({spare["cluster"] for spare in spares.values()}, key=lambda cluster: int(cluster[1:]))
if len(clusters) < 2:
    stop("fewer than two spare clusters")

# Pick the cluster whose loss leaves a judged unit's cell farthest from the next cluster
middle = np.array([np.mean([spare["centre"] for spare in spares.values() if spare["cluster"] == cluster], axis=0)
                   for cluster in clusters])
judged = [index for members in units.values() if len(members) >= args.min_cells for index in members]
cells = report.centres(design, macros, judged)
reach = np.abs(cells[:, None, 0] - middle[None, :, 0]) + np.abs(cells[:, None, 1] - middle[None, :, 1])
order = np.argsort(reach, axis=1)
nearest = order[:, 0]
second = reach[np.arange(len(cells)), order[:, 1]]
loss = [second[nearest == row].max(initial=0.0) for row in range(len(clusters))]
removed = clusters[int(np.argmax(loss))]
if max(loss) <= args.limit_um:
    stop(f"removing one cluster leaves every cell within {max(loss):.0f} um of another, under {args.limit_um:g} um")
gone = {name for name, spare in spares.items() if spare["cluster"] == removed}
gone_ties = {net for net in ties if report.TIE_NET.match(net).group(1) == removed[1:]}


# Pick one tied input of an unused logic spare
def loads(net):
    return [(instance, pin) for instance, pin in ties[net]
            if not (instance in spares and macros[spares[instance]["master"]]["pins"].get(pin) == "OUTPUT")]


floating = None
for name in sorted(spares, key=lambda name: (int(spares[name]["cluster"][1:]), name)):
    connected = pins_of.get(name, {})
    if spares[name]["kind"] == "tielo" or not all(net in ties for net in connected.values()):
        continue
    inputs = [pin for pin, direction in sorted(macros[spares[name]["master"]]["pins"].items())
              if direction == "INPUT" and pin in connected]
    if inputs:
        floating = (name, inputs[0], connected[inputs[0]])
        break
if floating is None:
    stop("no unused spare with a tied input")

# Pick two tie nets of one cluster with more than the allowed loads together
crowded = None
for cluster in clusters:
    nets = sorted((net for net in ties if report.TIE_NET.match(net).group(1) == cluster[1:]),
                  key=lambda net: -len(loads(net)))
    if len(nets) >= 2 and len(loads(nets[0])) + len(loads(nets[1])) > report.TIE_FANOUT:
        crowded = (nets[0], nets[1])
        break
if crowded is None:
    stop(f"no cluster whose two largest tie nets have more than {report.TIE_FANOUT} loads together")
moved = loads(crowded[1])


def connection(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\) ?")


spare_pin = re.compile(r"\(\s*spare_" + re.escape(removed) + r"_[a-z][a-z0-9]*_\d+\s+\S+\s*\) ?")

# Copy the source line by line, editing each case's lines
os.makedirs(args.folder, exist_ok=True)
outputs = {case: open(os.path.join(args.folder, case + ".def"), "w") for case in CASES}
edits = dict.fromkeys(("components", "nets", "cells", "tie_nets", "floating", "crowded_from", "crowded_to"), 0)
section = None
skipping = False
header = False
net = None
count = 0
with open(args.source) as file:
    for line in file:
        words = line.split()
        cases = dict.fromkeys(CASES, line)
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
            cases["cluster_removed"] = f"COMPONENTS {int(words[1]) - len(gone)} ;\n"
            edits["components"] += 1
        elif words[:1] == ["NETS"]:
            section = "NETS"
            half = int(words[1]) // 2
            cases["cluster_removed"] = f"NETS {int(words[1]) - len(gone_ties)} ;\n"
            edits["nets"] += 1
        elif words[:1] == ["END"] and section:
            section = None
        elif section == "COMPONENTS":
            if words[:1] == ["-"]:
                skipping = words[1] in gone
                edits["cells"] += skipping
            if skipping:
                cases["cluster_removed"] = ""
                skipping = not line.rstrip().endswith(";")
        elif section == "NETS":
            if words[:1] == ["-"]:
                net = words[1]
                header = True
                count += 1
                skipping = net in gone_ties
                edits["tie_nets"] += skipping
                if count == half + 1:
                    outputs.pop("truncated").close()
            elif words[:1] != ["("]:
                header = False
            if skipping:
                cases["cluster_removed"] = ""
                skipping = not line.rstrip().endswith(";")
            elif header:
                cases["cluster_removed"] = spare_pin.sub("", line)
            if header and net == floating[2]:
                cases["input_unconnected"] = connection(*floating[:2]).sub("", line)
                edits["floating"] += cases["input_unconnected"] != line
            if header and net == crowded[1]:
                edited = line
                for instance, pin in moved:
                    edited = connection(instance, pin).sub("", edited)
                cases["tie_crowded"] = edited
                edits["crowded_from"] += edited != line
            if words[:2] == ["-", crowded[0]]:
                extra = " ".join(f"( {instance} {pin} )" for instance, pin in moved)
                cases["tie_crowded"] = line.replace(f"- {crowded[0]}", f"- {crowded[0]} {extra}", 1)
                edits["crowded_to"] += cases["tie_crowded"] != line
        for case, output in outputs.items():
            output.write(cases[case])
for output in outputs.values():
    output.close()

# Check that every edit was made
expected = {"components": 1, "nets": 1, "cells": len(gone), "tie_nets": len(gone_ties), "floating": 1,
            "crowded_to": 1}
for edit, made in edits.items():
    if edit in expected and made != expected[edit] or edit == "crowded_from" and not made:
        stop(f"{edit} edited {made} times in {args.source}, expected {expected.get(edit, 'some')}")
print(f"make_cases: cluster_removed drops {removed} ({len(gone)} spares, {len(gone_ties)} tie nets), which leaves "
      f"a cell {max(loss):.0f} um from the next cluster centre")
print(f"make_cases: input_unconnected takes {floating[0]}/{floating[1]} off {floating[2]}")
print(f"make_cases: tie_crowded moves {len(moved)} loads of {crowded[1]} to {crowded[0]}, "
      f"{len(loads(crowded[0])) + len(moved)} in all")
print(f"make_cases: truncated ends after {half} of the nets")
print(f"make_cases: {', '.join(CASES)} written to {args.folder}")
