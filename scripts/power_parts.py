#!/usr/bin/env python3
# Power by part and by unit, register banks and memory reads, from a sign-off run's power and activity

import argparse
import collections
import csv
import json
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_ring")
FLOP = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_s?lgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
MEMORY = re.compile(r"^RM_IHPSG13_")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"power_parts: FAIL, no activity in {path}")
    return activity


def read_power(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise SystemExit(f"power_parts: FAIL, no instance power in {path}")
    kinds = {kind: sum(float(row[f"{kind}_w"]) for row in rows) for kind in ("internal", "switching", "leakage")}
    return {row["instance"]: (row["cell"], float(row["total_w"])) for row in rows}, kinds


def read_nets(path):
    """Connections of every net of a DEF: net -> [(instance, pin)], with PIN for the block's ports."""
    nets = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                current = line.split()[1].replace("\\", "")
                nets[current] = []
            if current is None:
                continue
            head = line.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                nets[current].append((instance.replace("\\", ""), pin))
            if "+" in line or line.rstrip().endswith(";"):
                current = None
    if not nets:
        raise SystemExit(f"power_parts: FAIL, no nets in {path}")
    return nets


def unit_of(name):
    if name.startswith("u_burst.u_shaper"):
        return "u_burst.u_shaper"
    if name.startswith("u_burst.u_cic"):
        return "u_burst.u_cic"
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    if name.startswith("spare_"):
        return "spares"
    return None


def main():
    parser = argparse.ArgumentParser(description="Power by part and unit, register banks and memory reads")
    parser.add_argument("signoff", help="folder of a sign-off run, with power/ and activity/")
    parser.add_argument("layout", help="routed DEF that the run read")
    parser.add_argument("--clock-mhz", type=float, default=137.5, help="core clock of the workload run")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--banks", help="write the register banks here as CSV")
    parser.add_argument("--run", help="name of the sign-off run, for the CSV's title line")
    args = parser.parse_args()

    print(f"power_parts: reading {args.signoff} and {args.layout}")
    power, kinds = read_power(f"{args.signoff}/power/instances.tsv")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    nets = read_nets(args.layout)
    cycle_rate = args.clock_mhz * 1e6

    # Map every output pin to its net, and find each net's driver
    driver = {}
    loads = collections.defaultdict(list)
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            cell = power.get(instance, ("",))[0]
            if instance == "PIN":
                if pin in CLOCK_PORTS or pin.startswith(("in_", "ring_in", "rst_", "scan_", "test_")):
                    driver[net] = (instance, pin)
            elif pin in ("X", "Y", "Q", "GCLK", "L_LO", "L_HI") or (MEMORY.match(cell) and pin.startswith("A_DOUT")):
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    # Walk the clock networks from the clock ports through repeaters and gates
    tree = set()
    gates = set()
    gate_of_net = {}
    clock_nets = [net for net, pins in nets.items() if ("PIN", "clk_core") in pins or ("PIN", "clk_ring") in pins]
    if len(clock_nets) != 2:
        raise SystemExit(f"power_parts: FAIL, found {len(clock_nets)} clock port nets, not 2")
    queue = [(net, None) for net in clock_nets]
    while queue:
        net, gate = queue.pop()
        gate_of_net[net] = gate
        for instance, pin in loads.get(net, []):
            cell = power.get(instance, ("",))[0]
            if REPEATER.match(cell) and pin == "A":
                tree.add(instance)
                out = pin_net.get((instance, "X"), pin_net.get((instance, "Y")))
                if out:
                    queue.append((out, gate))
            elif GATE.match(cell) and pin == "CLK":
                gates.add(instance)
                out = pin_net.get((instance, "GCLK"))
                if out:
                    queue.append((out, instance))

    # Sort every instance into its part, and give the flow's cells the unit of the cells that they drive
    def part_of(instance, cell):
        if MEMORY.match(cell):
            return "memories"
        if FLOP.match(cell):
            return "registers"
        if instance in gates:
            return "clock gates"
        if instance in tree:
            return "clock trees"
        return "other logic"

    def unit_by_loads(instance, depth=0):
        unit = unit_of(instance)
        if unit or depth > 3:
            return unit
        out = None
        for pin in ("X", "Y", "GCLK", "L_LO", "L_HI"):
            out = pin_net.get((instance, pin), out)
        if out is None:
            return None
        found = collections.Counter(unit_by_loads(load, depth + 1) for load, _ in loads.get(out, []))
        found.pop(None, None)
        return found.most_common(1)[0][0] if found else None

    by_part = collections.Counter()
    cells_by_part = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for instance, (cell, watts) in power.items():
        part = part_of(instance, cell)
        by_part[part] += watts
        cells_by_part[part] += 1
        unit = unit_by_loads(instance) or "top"
        by_unit[unit][part] += watts
    total = sum(by_part.values())

    # Register banks: clock pulses, value changes and the gate in front, per 1,000 cycles
    banks = collections.defaultdict(lambda: {"bits": 0, "clocked": 0.0, "changes": 0.0, "power_mw": 0.0, "gate": set()})
    clocked_per_cycle = 0.0
    for instance, (cell, watts) in power.items():
        if not FLOP.match(cell):
            continue
        clock = activity.get(f"{instance}.CLK", (0.0, 0.0))[0] / 2.0 / cycle_rate
        change = activity.get(f"{instance}.Q", (0.0, 0.0))[0] / cycle_rate
        clocked_per_cycle += clock
        name = re.sub(r"(\[\d+\])?\$.*$", "", instance)
        bank = banks[name]
        bank["bits"] += 1
        bank["clocked"] += clock
        bank["changes"] += change
        bank["power_mw"] += watts * 1e3
        gate = gate_of_net.get(pin_net.get((instance, "CLK")))
        # The RTL's gates are the cells of its clock_gate wrapper, named u_cell
        bank["gate"].add("RTL" if gate and gate.endswith(".u_cell") else ("inferred" if gate else "none"))

    # Memories: accessed, read and written cycles, and reads that a capture register takes
    memories = {}
    for instance, (cell, watts) in power.items():
        if not MEMORY.match(cell):
            continue
        enable = activity.get(f"{instance}.A_MEN", (0.0, 0.0))[1]
        write = activity.get(f"{instance}.A_WEN", (0.0, 0.0))[1]
        captured = []
        for (owner, pin), net in pin_net.items():
            if owner != instance or not pin.startswith("A_DOUT"):
                continue
            for load, load_pin in loads.get(net, []):
                if load_pin == "D" and FLOP.match(power.get(load, ("",))[0]):
                    captured.append(activity.get(f"{load}.CLK", (0.0, 0.0))[0] / 2.0 / cycle_rate)
        memories[instance] = {
            "cell": cell, "power_mw": watts * 1e3, "selected": 1000 * enable,
            "reads": 1000 * max(enable - write, 0.0), "writes": 1000 * write,
            "captured": 1000 * max(captured) if captured else 0.0, "capture_flops": len(captured)}

    # Report
    print(f"Total {total * 1e3:.3f} mW, {clocked_per_cycle:.0f} registers clocked per cycle")
    print("  ".join(f"{kind} {watts * 1e3:.3f} mW" for kind, watts in kinds.items()))
    print(f"{'part':<14}{'cells':>8}{'mW':>9}")
    for part in ("registers", "memories", "clock trees", "clock gates", "other logic"):
        print(f"{part:<14}{cells_by_part[part]:>8}{by_part[part] * 1e3:>9.3f}")
    print(f"{'unit':<18}{'registers':>10}{'memories':>10}{'trees':>8}{'gates':>8}{'other':>8}{'total':>8}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        parts = by_unit[unit]
        print(f"{unit:<18}{parts['registers'] * 1e3:>10.3f}{parts['memories'] * 1e3:>10.3f}"
              f"{parts['clock trees'] * 1e3:>8.3f}{parts['clock gates'] * 1e3:>8.3f}{parts['other logic'] * 1e3:>8.3f}"
              f"{sum(parts.values()) * 1e3:>8.3f}")
    print(f"{'memory':<32}{'mW':>7}{'selected':>9}{'reads':>7}{'writes':>7}{'captured':>9}  per 1,000 cycles")
    for instance in sorted(memories):
        item = memories[instance]
        print(f"{instance:<32}{item['power_mw']:>7.3f}{item['selected']:>9.1f}{item['reads']:>7.1f}"
              f"{item['writes']:>7.1f}{item['captured']:>9.1f}")
    print(f"{len(banks)} register banks; the 15 that draw most:")
    print(f"{'bank':<40}{'bits':>5}{'clocked':>9}{'changes':>9}{'mW':>8}  gate  (per bit and 1,000 cycles)")
    for name, bank in sorted(banks.items(), key=lambda item: -item[1]["power_mw"])[:15]:
        print(f"{name:<40}{bank['bits']:>5}{1000 * bank['clocked'] / bank['bits']:>9.1f}"
              f"{1000 * bank['changes'] / bank['bits']:>9.1f}{bank['power_mw']:>8.3f}  {'/'.join(sorted(bank['gate']))}")

    if args.banks:
        with open(args.banks, "w", newline="") as handle:
            writer = csv.writer(handle)
            handle.write(f"# Register banks of {args.run or args.signoff}, generated by scripts/power_parts.py; "
                         "per bit and 1,000 cycles of the workload\n")
            writer.writerow(["bank", "bits", "clocked_per_kcycle", "changes_per_kcycle", "power_mw", "gate"])
            for name, bank in sorted(banks.items()):
                writer.writerow([name, bank["bits"], f"{1000 * bank['clocked'] / bank['bits']:.1f}",
                                 f"{1000 * bank['changes'] / bank['bits']:.1f}", f"{bank['power_mw']:.4f}",
                                 "/".join(sorted(bank["gate"]))])
    if args.json:
        figures = {
            "total_mw": total * 1e3, "clocked_per_cycle": clocked_per_cycle,
            "kinds_mw": {kind: watts * 1e3 for kind, watts in kinds.items()},
            "parts_mw": {part: watts * 1e3 for part, watts in by_part.items()},
            "cells": dict(cells_by_part),
            "units_mw": {unit: {part: watts * 1e3 for part, watts in parts.items()} for unit, parts in by_unit.items()},
            "memories": memories}
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
