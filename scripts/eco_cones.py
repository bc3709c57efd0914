#!/usr/bin/env python3
# Functional ECO patch from two gate netlists

import argparse
import json
import random
import re
import sys

FANOUT_LIMIT = 8

parser = argparse.ArgumentParser(description="Write the database edits that give an old gate netlist the "
                                 "function of a new one, by copying the changed registers' fan-in cones.")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and memories")
parser.add_argument("--old", required=True, help="netlist of the routed database")
parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--scan-master", default="sg13g2_sdfrbp_1", help="scan flop that new registers become")
parser.add_argument("--inserted-ports", nargs="*", default=[], help="output ports that layout drives, such as scan outputs")
parser.add_argument("--patterns", type=int, default=4096, help="random patterns per net")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--tcl", required=True, help="edits as calls of the ECO script's procedures")
parser.add_argument("--json", required=True, help="summary of the patch")
args = parser.parse_args()


# Read cell pins and functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": set(), "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
    # Memories and cells with state are sources, like registers
    for cell in cells.values():
        for function in cell["outputs"].values():
            if not function or re.search(r"\b(IQ|IQN|int_GATE)\b", function):
                cell["sequential"] = True
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    body = re.sub(r"[A-Za-z_]\w*", lambda match: f"v['{match.group(0)}']", expression)
    return eval(f"lambda v, one: ({body}) & one" if names else f"lambda v, one: ({body}) * one")


# Read a flat structural netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


def clean(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = {"inputs": [], "outputs": [], "instances": {}, "escaped": set()}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
        if head:
            names = [name.strip() for name in head.group(5).split(",") if name.strip()]
            for name in names:
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist[head.group(1) + "s"].append(f"{clean(name)}[{bit}]")
                else:
                    netlist[head.group(1) + "s"].append(clean(name))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or match.group(1) in ("module", "wire", "assign"):
            if statement.startswith("assign"):
                sys.exit(f"eco_cones: assign statements are not handled ({statement[:60]})")
            continue
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r")?\s*\)", body):
            if not value:
                continue
            if value.startswith("{"):
                parts = re.findall(IDENTIFIER, value)
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = clean(part)
                    if part.startswith("\\"):
                        netlist["escaped"].add(clean(part))
            else:
                pins[pin] = clean(value)
                if value.startswith("\\"):
                    netlist["escaped"].add(clean(value))
        netlist["instances"][name] = (master, pins)
    return netlist


cells = read_liberty(args.liberty)
old = read_netlist(args.old)
new = read_netlist(args.new)


def base_pin(pin):
    return pin.split("[")[0]


def is_output(master, pin):
    cell = cells.get(master)
    return cell is not None and base_pin(pin) in cell["outputs"]


def is_register(master):
    cell = cells.get(master)
    return cell is not None and cell["sequential"] and "Q" in cell["outputs"]


# Drivers and loads of each net
def connectivity(netlist):
    drivers = {}
    loads = {}
    for port in netlist["inputs"]:
        drivers[port] = ("port", port)
    for port in netlist["outputs"]:
        loads.setdefault(port, []).append(("port", port))
    for name, (master, pins) in netlist["instances"].items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


old_drivers, old_loads = connectivity(old)
new_drivers, new_loads = connectivity(new)

# Random values on every source that both netlists share
# Ports, register outputs (paired by instance name), memory and clock gate outputs take one value each.
one = (1 << args.patterns) - 1
generator = random.Random(args.seed)
source_values = {}


def source(key):
    if key not in source_values:
        source_values[key] = generator.getrandbits(args.patterns)
    return source_values[key]


functions = {}


def simulate(netlist, drivers):
    values = {}
    instances = netlist["instances"]

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = one
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                values[current] = source(("port", pin))
                stack.pop()
                continue
            master, pins = instances[instance]
            cell = cells.get(master)
            if cell is None or cell["sequential"]:
                if pin == "Q_N":
                    values[current] = ~source(("cell", instance, "Q")) & one
                else:
                    values[current] = source(("cell", instance, pin))
                stack.pop()
                continue
            inputs = [pins.get(name) for name in sorted(cell["inputs"])]
            pending = [net for net in inputs if net is not None and net not in values]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(cell["outputs"][pin])
            operands = {name: (values[pins[name]] if name in pins else 0) for name in cell["inputs"]}
            values[current] = functions[key](operands, one)
            stack.pop()
        return values[net]

    for net in list(drivers):
        value(net)
    return values


old_values = simulate(old, old_drivers)
new_values = simulate(new, new_drivers)

# Index the old nets by value, leaving out constants, clock nets and input port nets
# Every input port of the layout has its own port buffer, and a copied gate on the port's net would bypass it.
clock_nets = set()
for name, (master, pins) in old["instances"].items():
    if is_register(master) and "CLK" in pins:
        clock_nets.add(pins["CLK"])
by_value = {}
for net, value in old_values.items():
    if value in (0, one) or net in clock_nets or net not in old_drivers or old_drivers[net][0] == "port":
        continue
    by_value.setdefault(value, []).append(net)


# A net that is 1 or 0 in almost every pattern is not matched, because rare functions can agree by chance
least_count = 32


def candidates(net):
    value = new_values.get(net)
    if value is None or min(bin(value).count("1"), args.patterns - bin(value).count("1")) < least_count:
        return []
    found = by_value.get(value, [])
    return sorted(found, key=lambda candidate: (len(old_loads.get(candidate, [])), candidate))


# Registers that are new, and registers whose next state differs
new_registers = []
changed_registers = []
old_register_names = {name for name, (master, pins) in old["instances"].items() if is_register(master)}
for name, (master, pins) in sorted(new["instances"].items()):
    if not is_register(master):
        continue
    if name not in old_register_names:
        new_registers.append(name)
        continue
    old_pins = old["instances"][name][1]
    if new_values.get(pins.get("D")) != old_values.get(old_pins.get("D")):
        changed_registers.append(name)
missing = sorted(old_register_names - {name for name, (master, pins) in new["instances"].items() if is_register(master)})
if missing:
    sys.exit(f"eco_cones: {len(missing)} registers of the old netlist are gone from the new one, such as {missing[0]}")

# Every other sink must keep its value: memory and clock gate inputs, and output ports
for name, (master, pins) in new["instances"].items():
    if is_register(master) or name not in old["instances"]:
        continue
    cell = cells.get(master)
    if cell is not None and not cell["sequential"]:
        continue
    old_pins = old["instances"][name][1]
    for pin, net in pins.items():
        if is_output(master, pin):
            continue
        if new_values.get(net) != old_values.get(old_pins.get(pin)):
            sys.exit(f"eco_cones: input {pin} of {name} ({master}) changes, which this script does not patch")
for port in new["outputs"]:
    if base_pin(port) in args.inserted_ports:
        continue
    if new_values.get(port) != old_values.get(port):
        sys.exit(f"eco_cones: output port {port} changes, which this script does not patch")


# Edits
def odb_name(net, netlist):
    return net.replace("[", "\\[").replace("]", "\\]") if net in netlist["escaped"] else net


# The database keeps the brackets of flattened instance names escaped
def instance_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


lines = []
added = {}
register_nets = {}
copied = {}
counter = [0]


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def new_net():
    counter[0] += 1
    name = f"eco_net_{counter[0]}"
    lines.append(f"eco_net {name}")
    return name


def realize(net):
    """Return the database net that carries the new netlist's net, copying gates where none exists."""
    if net in copied:
        return copied[net]
    driver = new_drivers.get(net)
    if driver is not None and driver[0] in register_nets:
        result = ("net", register_nets[driver[0]][driver[1]])
    elif candidates(net):
        result = ("old", candidates(net))
    elif driver is None or driver[0] == "port":
        sys.exit(f"eco_cones: net {net} has no equal in the old netlist and no gate to copy")
    else:
        instance, pin = driver
        master, pins = new["instances"][instance]
        if cells[master]["sequential"] and instance in old_register_names:
            # Take the old register's own output pin, which the old netlist leaves free
            old_net = old["instances"][instance][1].get(pin)
            if old_net is not None:
                result = ("old", [old_net])
            else:
                output = new_net()
                lines.append(f"eco_connect {{{instance_name(instance)}}} {pin} {output}")
                result = ("net", output)
            copied[net] = result
            return result
        if cells[master]["sequential"]:
            sys.exit(f"eco_cones: net {net} comes from {instance}, a sequential cell that is neither new nor old")
        counter[0] += 1
        gate = f"eco_{counter[0]}"
        lines.append(f"eco_cell {gate} {master} {{{instance}}}")
        added[gate] = master
        output = new_net()
        copied[net] = ("net", output)
        lines.append(f"eco_connect {gate} {pin} {output}")
        for input_pin in sorted(pins):
            if is_output(master, input_pin):
                continue
            connect(gate, input_pin, realize(pins[input_pin]))
        return copied[net]
    copied[net] = result
    return result


def connect(instance, pin, target):
    kind, value = target
    if kind == "net":
        lines.append(f"eco_connect {{{instance}}} {pin} {value}")
    else:
        lines.append(("pick", instance, pin, value))


# Create the new registers first, so that cones can reach their outputs
for name in new_registers:
    master, pins = new["instances"][name]
    lines.append(f"eco_cell {{{instance_name(name)}}} {args.scan_master} {{{name}}}")
    added[name] = args.scan_master
    register_nets[name] = {}
    for pin in ("Q", "Q_N"):
        if pin in pins and new_loads.get(pins[pin]):
            net = new_net()
            register_nets[name][pin] = net
            lines.append(f"eco_connect {{{instance_name(name)}}} {pin} {net}")

for name in new_registers:
    master, pins = new["instances"][name]
    clock = new_drivers.get(pins["CLK"])
    if clock is None or clock[0] != "port":
        sys.exit(f"eco_cones: new register {name} is clocked by {pins['CLK']}, not by a clock port")
    lines.append(f"eco_clock {{{instance_name(name)}}} {clock[1]}")
    connect(instance_name(name), "D", realize(pins["D"]))
    connect(instance_name(name), "RESET_B", realize(pins["RESET_B"]))
    lines.append(("pick", instance_name(name), "SCE", by_value.get(source(("port", "scan_en")), [])))
    lines.append(f"eco_scan {{{instance_name(name)}}}")

# Give each changed register its new cone
old_d_nets = {}
for name in changed_registers:
    master, pins = new["instances"][name]
    old_d_nets[name] = old["instances"][name][1]["D"]
    lines.append(f"eco_disconnect {{{instance_name(name)}}} D")
    connect(instance_name(name), "D", realize(pins["D"]))

# Remove the gates that drive nothing once the changed registers have left their old nets
# A net that a new pin can take only from a removed gate keeps its gate, and the sweep runs again.
def sweep(kept_nets):
    load_count = {net: len(items) for net, items in old_loads.items()}
    for net in kept_nets:
        load_count[net] = load_count.get(net, 0) + 1
    removed = []
    work = list(old_d_nets.values())
    for net in work:
        load_count[net] -= 1
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in old["outputs"]:
            continue
        driver = old_drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance, pin = driver
        master, pins = old["instances"][instance]
        cell = cells.get(master)
        if cell is None or cell["sequential"] or instance in removed:
            continue
        if any(load_count.get(pins[other], 0) > 0 for other in pins if is_output(master, other)):
            continue
        removed.append(instance)
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin):
                load_count[input_net] -= 1
                work.append(input_net)
    return removed


kept_nets = set()
while True:
    removed = sweep(kept_nets)
    dead_nets = set()
    for instance in removed:
        master, pins = old["instances"][instance]
        dead_nets.update(net for pin, net in pins.items() if is_output(master, pin))
    starved = [line[3][0] for line in lines if isinstance(line, tuple) and not set(line[3]) - dead_nets]
    if not starved:
        break
    kept_nets.update(starved)
for instance in removed:
    lines.append(f"eco_remove {{{instance_name(instance)}}}")

with open(args.tcl, "w") as handle:
    handle.write("# Generated by scripts/eco_cones.py from " + args.old + " and " + args.new + "\n")
    for line in lines:
        if isinstance(line, tuple):
            kind, instance, pin, nets = line
            usable = [odb_name(net, old) for net in nets if net not in dead_nets]
            line = f"eco_pick {{{instance}}} {pin} {tcl_list(usable)}"
        handle.write(line + "\n")

summary = {
    "old": args.old,
    "new": args.new,
    "patterns": args.patterns,
    "new_registers": new_registers,
    "changed_registers": changed_registers,
    "copied_gates": {gate: master for gate, master in added.items() if gate not in new_registers},
    "removed_gates": {instance: old["instances"][instance][0] for instance in removed},
}
with open(args.json, "w") as handle:
    json.dump(summary, handle, indent=1, sort_keys=True)

kinds = {}
for master in summary["copied_gates"].values():
    kinds[master] = kinds.get(master, 0) + 1
print(f"eco_cones: {len(new_registers)} new registers, {len(changed_registers)} changed registers")
for name in changed_registers:
    print(f"eco_cones: changed {name}")
print(f"eco_cones: {len(summary['copied_gates'])} gates copied ({', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))})")
print(f"eco_cones: {len(removed)} gates of the old netlist drive nothing afterwards and are removed")
