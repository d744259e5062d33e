#!/usr/bin/env python3
"""Cells and area of the memory self-test in a netlist of the flow.

The self-test's units are its controller (u_mbist_controller) and the collar of each of the nine
SRAM wrappers (*.u_collar). A cell with a hierarchical name in one of them belongs to it. A logic
cell with a flat name, as synthesis writes most gates, is shared out over the units of the named
cells that its output reaches first, as the power table by unit does, so a gate between a collar
and a functional register counts half to each. Clock tree cells and hold buffers are left out
(the power table by unit counts the hold buffers at the BIST inputs), and so are the read-register
bits that the wrappers keep for the compare.

The script fails if the controller or any of the nine collars has no cell, or if a counted cell
has no area in the Liberty files.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_by_unit import REGISTER, group_of, load_map, read_netlist, read_outputs, sharer  # noqa: E402

COLLARS = [
    'u_core.u_framer.rx_block_ram', 'u_core.u_engine.delay128_ram', 'u_core.u_engine.delay64_ram',
    'u_core.u_canceller.spectrum_ram', 'u_core.u_canceller.reorder_ram', 'u_core.u_framer.out_half_ram',
    'u_core.u_canceller.coef_ram', 'u_core.u_canceller.power_ram', 'u_core.u_framer.history_ram',
]
UNITS = ['u_mbist_controller'] + [ram + '.u_collar' for ram in COLLARS]
OTHER = '(function)'


def unit_of(name):
    """Self-test unit of a named cell, OTHER for any other named cell, None for a flat name."""
    for unit in UNITS:
        if name.startswith(unit + '.'):
            return unit
    return OTHER if '.' in name or name.startswith('pad_') else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    args = parser.parse_args()

    areas = {}
    for path in args.liberty:
        cell = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))

    outputs = read_outputs(args.liberty)
    netlist = read_netlist(args.netlist)
    share = sharer(netlist, load_map(netlist, outputs), outputs, unit_of)

    named = collections.Counter()
    registers = collections.Counter()
    shared = collections.Counter()
    area = collections.Counter()
    for name, (cell, _) in netlist.items():
        unit = unit_of(name)
        if unit is None:
            if group_of(name, cell) != 'combinational':
                continue
            weights = share(name)
        else:
            weights = {unit: 1.0}
        for target, weight in weights.items():
            if target not in UNITS:
                continue
            if cell not in areas:
                sys.exit(f'selftest_size: no area for {cell} ({name})')
            area[target] += weight * areas[cell]
            if unit is None:
                shared[target] += weight
            else:
                named[target] += 1
                registers[target] += REGISTER.match(cell) is not None
    missing = [unit for unit in UNITS if named[unit] == 0]
    if missing:
        sys.exit('selftest_size: no cell in ' + ', '.join(missing))

    print(f'{"unit":42s} {"named":>6s} {"registers":>9s} {"shared":>7s} {"cells":>6s} {"area um2":>9s}')
    for unit in UNITS:
        print(f'{unit:42s} {named[unit]:6d} {registers[unit]:9d} {shared[unit]:7.0f} '
              f'{named[unit] + shared[unit]:6.0f} {area[unit]:9.0f}')
    print(f'{"total":42s} {sum(named.values()):6d} {sum(registers.values()):9d} {sum(shared.values()):7.0f} '
          f'{sum(named.values()) + sum(shared.values()):6.0f} {sum(area.values()):9.0f}')


if __name__ == '__main__':
    main()
