#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Workload power of a level by group and unit
# ----------------------------------------------------------------------------

"""Workload power of one level by group and unit, from the sign-off run's instance list."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MEMORY = 'fakeregfile_128x64'
GROUPS = ('memories', 'memory clock gates', 'other clock gates', 'clock tree', 'registers', 'logic', 'blocks',
          'fill and taps')
SHORT = ('memory', 'mem gates', 'gates', 'tree', 'registers', 'logic', 'blocks', 'fill')


def group_of(name, cell):
    if cell == MEMORY:
        return 'memories'
    if re.match(r'(FILLER|TAPCELL|DECAP)', cell):
        return 'fill and taps'
    if cell.startswith('ICG'):
        return 'memory clock gates' if re.search(r'u_(read|write)_gate', name) else 'other clock gates'
    if re.match(r'(clkbuf|clkload|memory_tap|early_clock)', name):
        return 'clock tree'
    if re.match(r'(SDF|DFF|DHL|DLL|ASYNC)', cell):
        return 'registers'
    if not cell.endswith('_ASAP7_75t_R') and not cell.endswith('_ASAP7_75t_L') and not cell.endswith('_ASAP7_75t_SL'):
        return 'blocks'
    return 'logic'


# The unit is the instance's first level of hierarchy, with generate
# indices dropped. Synthesis names most gates afresh (_12345_), so their
# unit is unknown.
def unit_of(name):
    first = re.split(r'[./]', name, maxsplit=1)[0]
    if re.fullmatch(r'_\d+_', first) or '.' not in name and '/' not in name:
        return '(gates named by synthesis or the flow)'
    return re.sub(r'\[\d+\]', '', first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--instances', required=True, help="the power check's instances.tsv")
    parser.add_argument('--limits', required=True, help="the level's limits file, for power added to each memory")
    parser.add_argument('--report', required=True, help="the sign-off run's report.json, whose totals the groups must match")
    parser.add_argument('--level', required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    path = Path(options.instances)
    if not path.exists():
        sys.exit(f'power groups: {path} is missing')
    added = tomllib.loads(Path(options.limits).read_text()).get('power', {}).get('macro_mw', {}).get(MEMORY, 0.0)

    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        sys.exit(f'power groups: {path} has no heading of the expected columns')
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 6:
            sys.exit(f'power groups: line not understood: {line}')
        name, cell = fields[0], fields[1]
        total = float(fields[5]) * 1e3
        group = group_of(name, cell)
        groups[group] += total
        units[unit_of(name)][group] += total
        counts[group] += 1

    memories = counts['memories']
    groups['memories, added by the limits'] = added * memories

    # Hardened blocks are listed without power, and the power check counts
    # each at its own run's figure within macro_power_mw, with the memories.
    report = Path(options.report)
    if not report.exists():
        sys.exit(f'power groups: {report} is missing')
    figures = json.loads(report.read_text()).get('figures', {})
    if 'power_mw' not in figures or 'macro_power_mw' not in figures:
        sys.exit(f'power groups: {report} gives no power_mw or macro_power_mw')
    if counts['blocks']:
        groups['blocks'] = figures['macro_power_mw'] - groups['memories'] - groups['memories, added by the limits']
    total = sum(groups.values())
    if abs(total - figures['power_mw']) > 0.05:
        sys.exit(f"power groups: the groups add up to {total:.2f} mW, the power check gives {figures['power_mw']:.2f} mW")

    out = [f'Workload power of the {options.level} by group, from {path}',
           f"power check {figures['power_mw']:.2f} mW, of which {figures['macro_power_mw']:.2f} mW macros and blocks", '']
    out.append(f"{'Group':34s} {'Instances':>9s} {'mW':>9s} {'Share':>7s}")
    for group in GROUPS + ('memories, added by the limits',):
        count = counts[group] if group in counts else (memories if group.startswith('memories, added') else 0)
        out.append(f'{group:34s} {count:9d} {groups[group]:9.2f} {100 * groups[group] / total:6.1f}%')
    out.append(f"{'total':34s} {sum(counts.values()):9d} {total:9.2f} {100.0:6.1f}%")
    out += ['', f'Workload power of the {options.level} by unit, mW (limits\' memory power and blocks not included)', '']
    out.append(f"{'Unit':40s} " + ' '.join(f'{short:>9s}' for short in SHORT) + f" {'total':>9s}")
    for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
        row = units[unit]
        out.append(f'{unit:40s} ' + ' '.join(f'{row[group]:9.2f}' for group in GROUPS) + f' {sum(row.values()):9.2f}')
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text('\n'.join(out) + '\n')
    print('\n'.join(out))


if __name__ == '__main__':
    main()
