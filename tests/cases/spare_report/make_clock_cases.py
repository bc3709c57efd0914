#!/usr/bin/env python3
# Bad spare flop clocks

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import spare_report as report  # noqa: E402
import numpy as np  # noqa: E402

CASES = ("clock_gated", "clock_gated_leaf", "clock_tied")


def stop(message):
    sys.exit(f"make_clock_cases: {message}")


parser = argparse.ArgumentParser(description="Copies of a DEF whose spare flops sit on clock leaves, one fault each")
parser.add_argument("source", metavar="SOURCE.def")
parser.add_argument("folder", metavar="OUT")
args = parser.parse_args()

# Read the layout
print(f"make_clock_cases: reading {args.source}", flush=True)
try:
    macros = report.read_lef([report.STDCELL_LEF])
    design = report.read_def(args.source)
    spares, _, _ = report.classify(design, macros)
except (OSError, report.ParseError) as error:
    stop(f"cannot read the layout, {error}")
netlist = report.Netlist(design, macros)
index_of = {name: index for index, name in enumerate(design.names)}
flops = sorted((name for name in spares if "CLK" in macros[spares[name]["master"]]["pins"]),
               key=lambda name: (int(spares[name]["cluster"][1:]), name))
if not flops:
    stop(f"no spare flops in {args.source}")


def centre(name):
    return report.centres(design, macros, [index_of[name]])[0]


def loads(net):
    return [(instance, pin) for instance, pin in design.nets[net] if instance not in netlist.drivers.get(net, [])]


# Check that every spare flop of the source is on an ungated leaf
for name in flops:
    net = netlist.net_of.get((name, "CLK"))
    status, detail, _, _ = report.trace_clock(netlist, net) if net else ("open", "CLK unconnected", None, [])
    if status != "leaf":
        stop(f"{name} of the source is not on an ungated leaf ({status}, {detail})")

# Pick the first flop with a tie net of its cluster that can take one more load
tied = None
for name in flops:
    cluster = spares[name]["cluster"][1:]
    nets = sorted((net for net in design.nets if report.TIE_NET.match(net)
                   and report.TIE_NET.match(net).group(1) == cluster), key=lambda net: len(loads(net)))
    if nets and len(loads(nets[0])) < report.TIE_FANOUT:
        tied = (name, nets[0])
        break
if tied is None:
    stop(f"no spare flop whose cluster has a tie net under {report.TIE_FANOUT} loads")
flop = tied[0]
here = centre(flop)

# Pick the clock gate nearest the flop, and the nearest buffered leaf with flops below any gate
gates = [name for name, master in netlist.masters.items() if report.CLOCK_GATE.match(master)]
if not gates:
    stop(f"no clock gate in {args.source}")
gate = min(gates, key=lambda name: np.abs(centre(name) - here).sum())
outputs = [pin for pin, direction in macros[netlist.masters[gate]]["pins"].items() if direction == "OUTPUT"]
gated = netlist.net_of.get((gate, outputs[0])) if len(outputs) == 1 else None
if gated is None:
    stop(f"the clock gate {gate} has no single connected output")
below = []
for net, cells in netlist.drivers.items():
    kind = report.MASTER_KIND.match(netlist.masters[cells[0]])
    if len(cells) != 1 or not kind or kind.group(1) not in report.REPEATERS:
        continue
    if any("CLK" in macros.get(netlist.masters.get(instance), {"pins": {}})["pins"] for instance, _ in loads(net)):
        if report.trace_clock(netlist, net)[0] == "gated":
            below.append((float(np.abs(centre(cells[0]) - here).sum()), net))
if not below:
    stop(f"no buffered clock leaf below a gate in {args.source}")
gated_leaf = min(below)[1]

source = netlist.net_of[flop, "CLK"]
targets = {"clock_gated": gated, "clock_gated_leaf": gated_leaf, "clock_tied": tied[1]}
taken = re.compile(r"\(\s*" + re.escape(flop) + r"\s+CLK\s*\) ?")

# Copy the source line by line, moving the flop's CLK in each case
os.makedirs(args.folder, exist_ok=True)
outputs = {case: open(os.path.join(args.folder, case + ".def"), "w") for case in CASES}
removed = dict.fromkeys(CASES, 0)
added = dict.fromkeys(CASES, 0)
section = None
header = False
net = None
with open(args.source) as file:
    for line in file:
        words = line.split()
        cases = dict.fromkeys(CASES, line)
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:1] == ["END"] and section:
            section = None
        elif section == "NETS":
            if words[:1] == ["-"]:
                net = words[1]
                header = True
            elif words[:1] != ["("]:
                header = False
            edited = line
            if header and net == source:
                edited = taken.sub("", edited)
                for case in CASES:
                    removed[case] += edited != line
            for case, target in targets.items():
                cases[case] = edited
                if words[:2] == ["-", target]:
                    cases[case] = edited.replace(f"- {target}", f"- {target} ( {flop} CLK )", 1)
                    added[case] += 1
        for case, output in outputs.items():
            output.write(cases[case])
for output in outputs.values():
    output.close()

# Check that every edit was made
for case in CASES:
    if removed[case] != 1 or added[case] != 1:
        stop(f"{case}: CLK taken off {source} {removed[case]} times and put on {targets[case]} {added[case]} times, "
             f"expected once each")
print(f"make_clock_cases: clock_gated moves {flop}/CLK from {source} to {gated}, the output of {gate}")
print(f"make_clock_cases: clock_gated_leaf moves it to {gated_leaf}, "
      f"{min(below)[0]:.0f} um away and below a gate through {netlist.drivers[gated_leaf][0]}")
print(f"make_clock_cases: clock_tied moves it to {tied[1]}, {len(loads(tied[1])) + 1} loads in all")
print(f"make_clock_cases: {', '.join(CASES)} written to {args.folder}")
