#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# targets.py  Targets that the sign-off command does not measure
# ----------------------------------------------------------------------------

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import verilog_netlist
from check_common import BUILD, CHECKS, CORNERS, Report, missing_files, parasitics, stage_of, timer

report = Report('targets', 'targets.txt', 'utilization, SLVT share, clock trees and fixed latencies')
folder = CHECKS / 'targets'
folder.mkdir(parents=True, exist_ok=True)
platform = Path(os.environ.get('PLATFORM_DIR', ''))
views = Path(os.environ.get('LANE_VIEWS', BUILD / 'lane' / 'views'))

stages = {level: stage_of(level) for level in ('lane', 'quad')}
for stage in stages.values():
    report.say(f"files {stage.describe()}")

SLVT_LIMIT = 0.35
VCLK_PERIOD_PS = 1250.0

# Register skew within a level, held at 5% of the vclk period, flat across
# both levels too. The memory taps are planned about 70 ps (SS) and 38 ps
# (FF) ahead of the registers, and are reported, not held.
SKEW_LIMIT_PS = 0.05 * VCLK_PERIOD_PS
MEMORY_OFFSET_PS = {'SS': 70, 'FF': 38}

# Fixed latencies in cycles, as the interface document's section 8 lists
# them, and the composites that the bench measures at the ports. A
# composite's bound adds the plan's stage timing: a dependent store may wait
# for the source's last word (3 cycles after a load, 6 after an FMA), reads
# the new word one cycle after its bank write, and takes 8 cycles from its
# read to the cache's sample of st_valid.
LATENCIES = {
    'lat_handshake_to_read':     (5, 'issue to first bank read'),
    'lat_read_to_store_buffer':  (6, 'bank read to store-buffer write'),
    'lat_bank_to_operand':       (1, 'bank read through the crossbar to an operand register'),
    'lat_fma_forward':           (5, 'dependent FMA with forwarding'),
    'lat_load_to_bank_write':    (7, 'load-return buffer read to bank write'),
    'lat_credit_to_store_valid': (3, 'store credit to st_valid'),
    'lat_store_path':            (13, 'handshake to bank read 5, then 8 to the sampled st_valid'),
    'lat_load_store_path':       (23, 'handshake to buffer read 5, to the last bank write 6 + 3, '
                                      'read 1, then 8 to the sampled st_valid'),
    'lat_load_store_worst':      (23, 'as lat_load_store_path, over every load offset and count'),
    'lat_fma_store_path':        (28, 'handshake to read 5, operand 1, last word readable 14, '
                                      'then 8 to the sampled st_valid'),
}

# ============================================================================
# Physical views
# ============================================================================

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif len(words) >= 4 and words[0] == 'SIZE' and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, core box from the rows, and components with their places;
    an unplaced component has no place."""
    units = None
    rows = []
    components = []
    in_components = False
    placed = re.compile(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
    statement = ''
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('ROW '):
            words = line.split()
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            in_components = False
        elif in_components:
            statement += line
            if ';' not in line:
                continue
            words = statement.split()
            place = placed.search(statement)
            if place:
                components.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
            elif words[0] == '-' and (len(words) == 4 or 'UNPLACED' in words):
                components.append((words[1], words[2], None, None, 'N'))
            else:
                raise ValueError(f"component not understood: {statement.strip()[:80]}")
            statement = ''
    if units is None or not rows or not components:
        raise ValueError("units, rows or components missing")
    return units, rows, components


def settings_of(level):
    text = Path(f'flow/{level}/settings.tcl').read_text()
    target = float(re.search(r'^set utilization_target\s+([\d.]+)', text, re.M).group(1))
    least, most = map(float, re.search(r'^set utilization_range\s+\{([\d.]+) ([\d.]+)\}', text, re.M).groups())
    channel = re.search(r'^set channel_width\s+([\d.]+)', text, re.M)
    return target, least, most, float(channel.group(1)) if channel else 0.0


def scan_master(name):
    found = re.match(r'^DFFHQNx(\d)_ASAP7_75t_(\w+)$', name)
    return f'SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}' if found else name


def utilization(level, definition, sizes):
    """Cells and macros over the lane's core or the strip's region, with
    every plain flop counted as the scan flop that replaces it. Cells not
    yet placed count in the level's own region."""
    units, rows, components = read_def(definition)
    site_height = 0.27 * units
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[3] for row in rows)
    y1 = max(row[1] for row in rows) + site_height
    if level == 'quad':
        lanes = [component for component in components if component[1] == 'vpu_lane']
        if not lanes:
            raise ValueError(f"{definition}: no lane placed")
        west = min(lanes, key=lambda component: component[2])
        channel = settings_of('quad')[3]
        x1 = west[2] - channel * units
        y1 = west[3] + sizes['vpu_lane'][1] * units
    used = 0.0
    for name, master, x, y, orient in components:
        if master.startswith(('FILLER', 'DECAP')) or master == 'vpu_lane':
            continue
        width, height = sizes[scan_master(master)]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        if x is None:
            used += width * height
            continue
        centre_x = x + width * units / 2
        centre_y = y + height * units / 2
        if x0 <= centre_x <= x1 and y0 <= centre_y <= y1:
            used += width * height
    area = (x1 - x0) * (y1 - y0) / units / units
    return used / area, (x1 - x0) / units, (y1 - y0) / units


report.say('')
report.say('Utilization with scan flops')
lefs = [platform / 'lef' / f'asap7sc7p5t_28_{flavour}_1x_220121a.lef' for flavour in ('L', 'R', 'SL')]
lefs += [platform / 'lef' / 'fakeregfile_128x64.lef', views / 'vpu_lane.lef']
missing = missing_files(lefs)
if missing:
    report.not_run('utilization', 'missing ' + ', '.join(missing))
else:
    sizes = lef_sizes(lefs)
    for level, region in (('lane', 'lane core'), ('quad', 'strip region')):
        target, least, most, _ = settings_of(level)
        for when, definition in (('start', BUILD / level / '1_floorplan.def'), ('now', stages[level].definition)):
            label = f'utilization {level} {when}'
            if missing_files([definition]):
                report.not_run(label, f'no {definition}')
                continue
            try:
                share, width, height = utilization(level, definition, sizes)
            except (ValueError, KeyError) as error:
                report.not_run(label, f'{definition}: {error}')
                continue
            text = f"{region} {100 * share:.1f}%, {width:.2f} x {height:.2f} um, {definition}"
            # The target is the starting utilization, and a later stage only adds cells.
            if when == 'start':
                report.item(least <= share <= most, label, f"{text}; target {100 * target:.0f}% within {100 * least:.0f} to {100 * most:.0f}%")
            else:
                report.say(f"     {label:<28} {text}")

# ============================================================================
# SLVT share and clock trees, from the netlists
# ============================================================================

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def cells_of(module):
    return [cell.cell for cell in module.instances.values()
            if cell.cell.endswith(('_ASAP7_75t_R', '_ASAP7_75t_L', '_ASAP7_75t_SL')) and not PHYSICAL.match(cell.cell)]


def direct_clock_sinks(module):
    return len([pin for cell, pin in module.loads.get(module.net('vclk'), []) if pin == 'CLK'])


report.say('')
report.say('SLVT share and clock trees')
modules = {}
for level, top in (('lane', 'vpu_lane'), ('quad', 'vpu_quad')):
    blocks = {'vpu_lane': modules['lane'].ports} if 'lane' in modules else {}
    try:
        if missing_files([stages[level].netlist]):
            raise FileNotFoundError(f"no {stages[level].netlist}")
        modules[level] = verilog_netlist.read(stages[level].netlist, blocks)[top]
    except (FileNotFoundError, KeyError, verilog_netlist.NetlistError) as error:
        report.not_run(f'{level} netlist', f"not read: {error}")

counts = {}
for level, module in modules.items():
    cells = cells_of(module)
    counts[level] = (len([name for name in cells if name.endswith('_SL')]), len(cells))
if len(counts) == 2:
    lanes = len([cell for cell in modules['quad'].instances.values() if cell.cell == 'vpu_lane'])
    counts['both levels'] = (counts['quad'][0] + lanes * counts['lane'][0], counts['quad'][1] + lanes * counts['lane'][1])
for level, (slvt, total) in counts.items():
    share = slvt / total if total else 1.0
    report.item(total > 0 and share <= SLVT_LIMIT, f'slvt {level}',
                f"{100 * share:.1f}% of {total} cells ({slvt} SLVT), limit {100 * SLVT_LIMIT:.0f}%")

# ============================================================================
# Clock insertion delay and skew
# ============================================================================

def clock_level(level):
    """Arrival of vclk at the registers and memories of the lane alone, or
    of the quad flat with its lanes."""
    needed = ['lane'] if level == 'lane' else ['lane', 'quad']
    for other in needed:
        if other not in modules:
            report.not_run(f'clock tree {level}', f"no {other} netlist")
            return
        sinks = direct_clock_sinks(modules[other])
        if sinks > 16:
            report.not_run(f'clock tree {level}', f"no clock tree in the {other} netlist: {sinks} register clock pins on the vclk port")
            return
    found = parasitics(report, {other: stages[other] for other in needed}, folder)
    if found is None:
        return
    spef, source = found
    report.say(f"     clock tree {level}: parasitics {source}")
    for corner in CORNERS:
        label = f'clock {level} {corner}'
        rows_file = folder / f'clock_{level}_{corner}.rows'
        rows_file.unlink(missing_ok=True)
        status, reason = timer(report, 'scripts/clock_tree.tcl', folder / f'clock_{level}_{corner}.log', {
            'CLOCK_LEVEL': level, 'FLAT_CORNER': corner,
            'FLAT_LANE_NETLIST': stages['lane'].netlist, 'FLAT_QUAD_NETLIST': stages['quad'].netlist,
            'FLAT_LANE_SPEF': spef['lane'][corner], 'FLAT_QUAD_SPEF': spef.get('quad', spef['lane'])[corner],
            'FLAT_ROWS': rows_file})
        if status != 0 or not rows_file.exists():
            report.not_run(label, f"{reason}, see {folder}")
            continue
        groups = {}
        for line in rows_file.read_text().splitlines():
            fields = line.split('|')
            groups[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]))
        registers = [values for group, values in groups.items() if group.endswith('registers')]
        memories = [values for group, values in groups.items() if group.endswith('memories')]
        if not registers:
            report.not_run(label, f"no register groups in {rows_file}")
            continue
        skew = max(values[3] for values in registers) - min(values[1] for values in registers)
        report.item(skew <= SKEW_LIMIT_PS, f'{label} skew',
                    f"{skew:.1f} ps over {sum(values[0] for values in registers)} registers, limit {SKEW_LIMIT_PS:.1f} ps")
        for group, (count, low, mean, high) in sorted(groups.items()):
            report.say(f"     {label} {group}: {count}, insertion {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps")
        if memories:
            register_mean = sum(values[0] * values[2] for values in registers) / sum(values[0] for values in registers)
            memory_mean = sum(values[0] * values[2] for values in memories) / sum(values[0] for values in memories)
            report.say(f"     {label} memories ahead of registers by {register_mean - memory_mean:.1f} ps, "
                       f"planned about {MEMORY_OFFSET_PS[corner]} ps")


for level in ('lane', 'quad'):
    clock_level(level)

# ============================================================================
# Fixed latencies from the bench
# ============================================================================

report.say('')
report.say('Fixed latencies')
# The lane's own bench drives one lane at its ports and prints no latencies,
# so only the quad bench's logs are read.
given = os.environ.get('BENCH_LOGS', '').strip()
candidates = [Path(given)] if given else [BUILD / 'checks' / 'lanes', BUILD / 'signoff' / 'quad' / 'bench',
                                          BUILD / 'ci' / 'signoff' / 'quad' / 'bench']
folders = [path for path in candidates if list(path.glob('run.*.log'))]
if not folders:
    report.not_run('latencies', f"no bench logs in {', '.join(map(str, candidates))}")
else:
    logs_folder = max(folders, key=lambda path: max(log.stat().st_mtime for log in path.glob('run.*.log')))
    report.say(f"     bench logs {logs_folder}")
    figures = {}
    for log in sorted(logs_folder.glob('run.*.log')):
        for line in log.read_text(errors='replace').splitlines():
            if not line.startswith('FIGURE lat_'):
                continue
            found = re.fullmatch(r'FIGURE (lat_\w+) (-?\d+(?:\.\d+)?)', line.strip())
            if not found:
                report.not_run('latencies', f"line not understood in {log.name}: {line.strip()}")
                continue
            figures.setdefault(found.group(1), []).append((float(found.group(2)), log.name))

    # A figure can carry a lane suffix; without one it is the slowest lane,
    # since a line leaves the quad only when every lane's word is in it.
    for name, (bound, meaning) in LATENCIES.items():
        held = [(figure, values) for figure, values in figures.items()
                if figure == name or re.fullmatch(name + r'_lane\d', figure)]
        if not held:
            report.not_run(name, f"no FIGURE {name} in the bench logs ({meaning})")
            continue
        for figure, values in held:
            worst = max(value for value, _ in values)
            where = ', '.join(sorted({log for _, log in values}))
            lanes = 'per lane' if figure != name else 'slowest of the four lanes'
            report.item(worst <= bound, figure, f"{worst:g} edges, bound {bound} ({meaning}); {lanes}; {where}")
    for figure in sorted(set(figures) - set(LATENCIES)):
        if not any(re.fullmatch(name + r'_lane\d', figure) for name in LATENCIES):
            values = ', '.join(f"{value:g}" for value, _ in figures[figure])
            report.say(f"     {figure:<28} {values} edges, composite of the bench, no bound of its own here")

report.finish()
