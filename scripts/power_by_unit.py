#!/usr/bin/env python3
"""Power of the final layout by cell group and by unit.

Reads the per-instance power table of the sign-off's power check (instance, cell, internal,
switching, leakage and total power in watts) and the final netlist. A cell with a hierarchical
name belongs to its unit. A cell that synthesis, the clock tree or repair named without a
hierarchy (a gate, a buffer) is shared out over the units of the named cells that its output
reaches first, so that a clock buffer counts towards the registers that it clocks and a gate
towards the registers that it feeds. Scan inputs are not followed.

It also counts the hold buffers (cells that repair named hold*) by the pin class of the end that
each chain of them reaches, past any buffer, inverter or delay cell that repair put after them:
SRAM inputs, the SRAMs' BIST inputs, register data, scan or reset inputs, or other logic.

Every instance of the table must be found in the netlist and the totals must add up, or the
script fails.
"""
import argparse
import collections
import csv
import re
import sys

REGISTER = re.compile(r'^sg13g2_(s?dfr|dfrbp|sdf|dll|dlh|dfe)')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp')
PAD = re.compile(r'^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)')
FILL = re.compile(r'^sg13g2_(fill|decap|antennanp)')
CLOCK_NAME = re.compile(r'^(clkbuf|clkload|.*_leaf$|.*_test_clock_|dac_(rise|fall)_)')
SCAN_PINS = {'SCD', 'SCE'}
REPEATER = re.compile(r'^sg13g2_(buf|inv|dlygate)')


def unit_of(name):
    """Unit of a hierarchical instance name, or None for a flat one."""
    if '.' not in name:
        return 'pads' if name.startswith('pad_') else None
    parts = name.split('.')
    if parts[0] != 'u_core':
        return parts[0]
    if len(parts) > 2 and parts[1] == 'u_engine':
        third = re.sub(r'\[\d+\]', '[*]', parts[2])
        if third.startswith('g_delay'):
            return 'u_core.u_engine.g_delay (register delay lines)'
        if third.startswith('g_pair'):
            return 'u_core.u_engine.g_pair (butterflies, twiddles)'
        if third in ('u_delay128', 'u_delay64', 'delay128_ram', 'delay64_ram'):
            return 'u_core.u_engine.' + third
        return 'u_core.u_engine (other)'
    if len(parts) > 2 and parts[1] in ('u_canceller', 'u_framer'):
        ram = re.match(r'^(\w+_ram)$', parts[2])
        if ram:
            return 'u_core.' + parts[1] + '.' + ram.group(1)
    return '.'.join(parts[:2]) if len(parts) > 2 else 'u_core (top)'


def group_of(name, cell):
    if cell.startswith('RM_IHP'):
        return 'macros'
    if PAD.match(cell):
        return 'pads'
    if FILL.match(cell):
        return 'fill, decap, antenna'
    if CLOCK_GATE.match(cell):
        return 'clock gates'
    if REGISTER.match(cell):
        return 'sequential'
    if CLOCK_NAME.match(name):
        return 'clock tree'
    if name.startswith('hold'):
        return 'hold buffers'
    return 'combinational'


def read_netlist(path):
    """Instance -> (cell, {pin: net}) of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'):
            continue
        name = name.lstrip('\\')
        pins = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)', body):
            for index, net in enumerate(nets.strip('{} \n').split(',')):
                net = net.strip().lstrip('\\')
                if net and not re.match(r"^\d+'[bh]", net):
                    pins[f'{pin}[{index}]' if nets.startswith('{') else pin] = net
        instances[name] = (cell, pins)
    return instances


def sharer(netlist, loads, outputs, unit_of):
    """share(name): the units that the output of an unnamed instance reaches first, as weights
    adding to 1, following unnamed loads up to 40 deep."""
    memo = {}

    def share(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = {}
        cell, pins = netlist[name]
        reached = collections.Counter()
        for pin, net in pins.items():
            if pin.split('[')[0] not in outputs.get(cell, ()):
                continue
            for load in loads.get(net, ()):
                unit = unit_of(load)
                if unit is not None:
                    reached[unit] += 1
                elif depth < 40:
                    for sub, weight in share(load, depth + 1).items():
                        reached[sub] += weight
        total = sum(reached.values())
        memo[name] = {unit: weight / total for unit, weight in reached.items()} if total else {'(no named load)': 1.0}
        return memo[name]

    return share


def read_outputs(paths):
    """Cell -> output pins, from Liberty files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if cell and re.match(r'\s*direction\s*:\s*"?output"?', line) and pin:
                outputs[cell].add(pin)
    return outputs


def load_map(netlist, outputs):
    """Net -> instances that read it, scan inputs left out."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin.split('[')[0] not in outputs.get(cell, ()) and pin not in SCAN_PINS:
                loads[net].append(name)
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--instances', help='per-instance power table (TSV); without it only the hold buffers are counted')
    parser.add_argument('--netlist', required=True, help='final netlist')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files naming output pins')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    outputs = read_outputs(args.liberty)
    netlist = read_netlist(args.netlist)
    loads = load_map(netlist, outputs)

    if not args.instances:
        holds = hold_classes(netlist, loads, outputs)
        print(f'hold buffers {sum(holds.values())}, by the pins that their chains reach')
        for kind, count in sorted(holds.items(), key=lambda item: -item[1]):
            print(f'  {kind:52s} {count:6d}')
        return

    rows = list(csv.DictReader(open(args.instances), delimiter='\t'))
    if not rows:
        sys.exit('power_by_unit: no rows in ' + args.instances)
    missing = [row['instance'] for row in rows if row['instance'] not in netlist]
    if missing:
        sys.exit(f'power_by_unit: {len(missing)} instances of the power table are not in the netlist, '
                 f'first {missing[:3]}')

    share = sharer(netlist, loads, outputs, unit_of)

    by_group = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    total = 0.0
    for row in rows:
        name, cell = row['instance'], row['cell']
        power = float(row['total_w']) * 1e3
        total += power
        group = group_of(name, cell)
        by_group[group] += power
        counts[group] += 1
        unit = unit_of(name)
        weights = {unit: 1.0} if unit is not None else share(name)
        for unit, weight in weights.items():
            by_unit[unit][group] += power * weight

    check = sum(sum(groups.values()) for groups in by_unit.values())
    if abs(check - total) > 1e-6 * max(total, 1.0) or abs(sum(by_group.values()) - total) > 1e-6 * max(total, 1.0):
        sys.exit(f'power_by_unit: the units add up to {check:.4f} mW against a total of {total:.4f} mW')

    holds = hold_classes(netlist, loads, outputs)

    if args.title:
        print(args.title)
    print(f'total {total:.2f} mW over {len(rows)} instances')
    print()
    print(f'{"group":28s} {"cells":>7s} {"mW":>8s} {"share":>6s}')
    for group, power in sorted(by_group.items(), key=lambda item: -item[1]):
        print(f'{group:28s} {counts[group]:7d} {power:8.2f} {100 * power / total:5.1f}%')
    print()
    columns = ['sequential', 'clock gates', 'clock tree', 'combinational', 'hold buffers', 'macros', 'pads']
    print(f'{"unit":52s} {"mW":>7s} ' + ' '.join(f'{c[:9]:>9s}' for c in columns))
    for unit, groups in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        power = sum(groups.values())
        if power < 0.005:
            continue
        print(f'{unit:52s} {power:7.2f} ' + ' '.join(f'{groups.get(c, 0.0):9.2f}' for c in columns))
    print()
    print(f'hold buffers {sum(holds.values())}, by the pins that their chains reach')
    for kind, count in sorted(holds.items(), key=lambda item: -item[1]):
        print(f'  {kind:52s} {count:6d}')


def hold_classes(netlist, loads, outputs):
    """Hold buffers by the class of the first pin past their chain and the buffers after it."""
    classes = collections.Counter()
    all_loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin.split('[')[0] not in outputs.get(cell, ()):
                all_loads[net].append((name, pin))
    for name, (cell, pins) in netlist.items():
        if not re.match(r'^hold\d+$', name):
            continue
        ends = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            current_cell, current_pins = netlist[current]
            for pin, net in current_pins.items():
                if pin.split('[')[0] not in outputs.get(current_cell, ()):
                    continue
                for load, load_pin in all_loads.get(net, ()):
                    load_cell = netlist[load][0]
                    if re.match(r'^hold\d+$', load) or REPEATER.match(load_cell):
                        stack.append(load)
                        continue
                    base = load_pin.split('[')[0]
                    if load_cell.startswith('RM_IHP') and 'BIST_' in base:
                        ends.add('SRAM BIST inputs')
                    elif load_cell.startswith('RM_IHP'):
                        ends.add('SRAM inputs')
                    elif REGISTER.match(load_cell) and base == 'D':
                        ends.add('register data')
                    elif REGISTER.match(load_cell) and base in SCAN_PINS:
                        ends.add('scan inputs')
                    elif REGISTER.match(load_cell):
                        ends.add('register reset or other pin')
                    elif PAD.match(load_cell):
                        ends.add('output pads')
                    else:
                        ends.add('logic cells')
        classes[' and '.join(sorted(ends)) or 'no load'] += 1
    return classes


if __name__ == '__main__':
    main()
