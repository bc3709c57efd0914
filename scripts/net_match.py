#!/usr/bin/env python3
"""Net matching between two flat netlists of one design"""

# Each net's value is simulated over random states of the registers, memory outputs and ports, which both
# netlists share by name. Nets of the first netlist are then matched to nets of the second with the same
# values. Buffers, inverters and restructured logic do not matter, only the function of the named state.

import argparse
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1


def read_functions(liberty):
    """Return {cell: {output pin: expression}} and the set of sequential cells."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                cell_depth = depth
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
            if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                sequential.add(cell)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
            depth += line.count('{') - line.count('}')
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    return functions, sequential


def compile_function(text):
    """Turn a Liberty function into a Python expression over pin values."""
    tokens = re.findall(r'[A-Za-z_][\w]*|[()!*+^&|]|[01]', text)
    out = []
    for token in tokens:
        if token == '!':
            out.append('MASK ^ ')
        elif token in ('*', '&'):
            out.append(' & ')
        elif token in ('+', '|'):
            out.append(' | ')
        elif token == '^':
            out.append(' ^ ')
        elif token in '()':
            out.append(token)
        elif token == '0':
            out.append('0')
        elif token == '1':
            out.append('MASK')
        else:
            out.append('v["%s"]' % token)
    # Give ! its tight binding
    expression = ''.join(out)
    expression = re.sub(r'MASK \^ (v\["\w+"\])', r'(MASK ^ \1)', expression)
    return compile(expression, text, 'eval')


def read_netlist(path):
    """Return a list of (cell, instance, {pin: net}) and the port names."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index('module'):]
    statements = body.split(';')
    instances = []
    ports = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'(input|output|inout)\s+(\[[^\]]+\]\s*)?(.*)$', statement, re.S)
        if match:
            rng = match.group(2)
            for name in match.group(3).split(','):
                name = name.strip()
                if rng:
                    high, low = [int(x) for x in rng.strip()[1:-1].split(':')]
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((match.group(1), '%s[%d]' % (name, bit)))
                else:
                    ports.append((match.group(1), name))
            continue
        match = re.match(r'([\w]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('wire', 'module', 'assign', 'reg'):
            continue
        cell, instance, connections = match.groups()
        instance = instance.lstrip('\\')
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', connections):
            net = net.strip().lstrip('\\')
            if net:
                pins[pin] = net
        instances.append((cell, instance, pins))
    return instances, ports


def simulate(instances, ports, functions, sequential, seed):
    """Return {net: value} for random state keyed by register, memory and port names."""
    def state(key):
        generator = random.Random('%d:%s' % (seed, key))
        return generator.getrandbits(WIDTH)

    values = {}
    drivers = {}
    for direction, name in ports:
        if direction == 'input':
            values[name] = state('port:' + name)
    for cell, instance, pins in instances:
        outputs = functions.get(cell)
        if outputs is None or cell in sequential:
            # Registers, latches, clock gates and memories are sources of state
            for pin, net in pins.items():
                if outputs is not None and pin in outputs:
                    key = 'q:%s' % instance
                    value = state(key)
                    values[net] = value if pin in ('Q', 'GCLK') else MASK ^ value if pin == 'Q_N' else state(key + pin)
                elif outputs is None and re.match(r'[AB]_DOUT', pin):
                    values[net] = state('mem:%s/%s' % (instance, pin))
            continue
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (cell, instance, pins, pin)
    compiled = {}
    pending = list(drivers)
    order = []
    visiting = set()

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = 0
                stack.pop()
                continue
            cell, instance, pins, pin = drivers[current]
            inputs = [n for p, n in pins.items() if p not in functions[cell]]
            missing = [n for n in inputs if n not in values]
            if missing:
                if current in visiting:
                    values[current] = 0
                    stack.pop()
                    continue
                visiting.add(current)
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile_function(functions[cell][pin])
            environment = {p: values[n] for p, n in pins.items() if p not in functions[cell]}
            values[current] = eval(compiled[key], {'MASK': MASK, 'v': environment}) & MASK
            stack.pop()

    for net in pending:
        evaluate(net)
    return values, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--nets', nargs='*', default=[])
    parser.add_argument('--pins', nargs='*', default=[], help='INSTANCE/PIN of the first netlist')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    functions, sequential = read_functions(arguments.liberty)
    print('net_match: %d cells, %d sequential' % (len(functions), len(sequential)))
    netlists = []
    for path in (arguments.old, arguments.new):
        instances, ports = read_netlist(path)
        values, drivers = simulate(instances, ports, functions, sequential, arguments.seed)
        netlists.append((instances, values))
        print('net_match: %s: %d instances, %d nets' % (path, len(instances), len(values)))
    (old_instances, old_values), (new_instances, new_values) = netlists
    by_value = {}
    for net, value in new_values.items():
        by_value.setdefault(value, []).append(net)

    def sinks(instances):
        table = {}
        for cell, instance, pins in instances:
            for pin, net in pins.items():
                table.setdefault(net, []).append('%s/%s' % (instance, pin))
        return table

    failed = 0
    for net in arguments.nets:
        if net not in old_values:
            print('net %s: not in the first netlist' % net)
            failed += 1
            continue
        value = old_values[net]
        same = sorted(by_value.get(value, []))
        inverse = sorted(by_value.get(MASK ^ value, []))
        constant = value in (0, MASK)
        print('net %s: equal %s%s' % (net, ' '.join(same[:12]) or '-', ' (constant)' if constant else ''))
        print('net %s: inverse %s' % (net, ' '.join(inverse[:12]) or '-'))
        if not same:
            failed += 1

    old_sinks = {}
    for cell, instance, pins in old_instances:
        for pin, net in pins.items():
            old_sinks['%s/%s' % (instance, pin)] = (cell, net, pins)
    new_outputs = {}
    for cell, instance, pins in new_instances:
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin in outputs and net in new_values:
                new_outputs.setdefault(new_values[net], []).append((cell, instance, pins))
    for item in arguments.pins:
        if item not in old_sinks:
            print('pin %s: not in the first netlist' % item)
            failed += 1
            continue
        cell, net, pins = old_sinks[item]
        pin = item.rsplit('/', 1)[1]
        output = [n for p, n in pins.items() if p in functions.get(cell, {})]
        candidates = []
        if output and output[0] in old_values:
            for new_cell, new_instance, new_pins in new_outputs.get(old_values[output[0]], []):
                if pin in new_pins and new_values.get(new_pins[pin]) == old_values[net]:
                    candidates.append('%s/%s (%s)' % (new_instance, pin, new_cell))
        print('pin %s (%s on %s): %s' % (item, cell, net, ' '.join(candidates) or '-'))
        if not candidates:
            failed += 1
    print('net_match: %d not matched' % failed)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
