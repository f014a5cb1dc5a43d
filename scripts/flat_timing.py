#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py  Flat timing across both levels, both modes, SS and FF
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CHECKS, CORNERS, Report, missing_files, parasitics, stage_of, timer

report = Report('flat timing', 'flat_timing.txt', "the quad timed flat with its lanes' netlists, both modes, SS and FF")
folder = CHECKS / 'flat'
folder.mkdir(parents=True, exist_ok=True)
modes = ('func', 'shift')

stages = {level: stage_of(level) for level in ('lane', 'quad')}
for stage in stages.values():
    report.say(f"files {stage.describe()}")

missing = missing_files([stage.netlist for stage in stages.values()] + ['constraints/quad_func.sdc', 'constraints/quad_shift.sdc'])
if missing:
    report.not_run('inputs', 'missing ' + ', '.join(missing))
    report.finish()

# ============================================================================
# Parasitics by level and corner
# ============================================================================

found = parasitics(report, stages, folder)
if found is None:
    report.finish()
spef, source = found
report.say(f"parasitics {source}")

# ============================================================================
# One timer session for each mode and corner
# ============================================================================

# A memory row: pin, gate, lead, gate delay, hold at the memory's inputs,
# setup at the gate's enable, corner, mode. A pin without its gate is a
# row of five fields.
memories = []


def memory_row(session, line, fields):
    if len(fields) == 5 and fields[2] == 'no gate':
        report.item(False, f'{fields[1]} {fields[4]} {fields[3]}', 'memory clock pin not driven by a clock gate')
    elif len(fields) == 9 and all(re.fullmatch(r'-?\d+(\.\d+)?', text) for text in fields[3:7]):
        memories.append(fields[1:])
    else:
        report.not_run(session, f"row not understood: {line}")


rows = []
for mode in modes:
    for corner in CORNERS:
        session = f'{mode}_{corner}'
        rows_file = folder / f'{session}.rows'
        rows_file.unlink(missing_ok=True)
        log = folder / f'{session}.log'
        status, reason = timer(report, 'scripts/flat_timing.tcl', log, {
            'FLAT_CORNER': corner, 'FLAT_MODE': mode,
            'FLAT_LANE_NETLIST': stages['lane'].netlist, 'FLAT_QUAD_NETLIST': stages['quad'].netlist,
            'FLAT_LANE_SPEF': spef['lane'][corner], 'FLAT_QUAD_SPEF': spef['quad'][corner],
            'FLAT_PARASITICS': source, 'FLAT_REPORTS': folder, 'FLAT_ROWS': rows_file})
        if status != 0 or not rows_file.exists():
            report.not_run(session, f"{reason}, see {log}")
            continue
        clocks = [line for line in log.read_text().splitlines() if line.startswith('flat timing: clocks')]
        report.say(f"{session}: {clocks[0][len('flat timing: '):] if clocks else 'clock line missing'}")
        for line in rows_file.read_text().splitlines():
            fields = line.split('|')
            if fields[0] == 'memory':
                memory_row(session, line, fields)
                continue
            if len(fields) != 6 or not all(re.fullmatch(r'none|-?\d+(\.\d+)?', text) for text in fields[2:4]):
                report.not_run(session, f"row not understood: {line}")
                continue
            rows.append(fields)

# ============================================================================
# Judgement
# ============================================================================

def slack_of(text):
    return None if text == 'none' else float(text)


def judged(fields):
    kind, width, setup, hold, corner, mode = fields
    return kind, width, slack_of(setup), slack_of(hold), corner, mode


for fields in rows:
    if fields[0] == 'tap':
        continue
    name, width, setup, hold, corner, mode = judged(fields)
    label = f'{name} {mode} {corner}'
    # Every data bus between strip and lanes carries timed paths in the
    # functional mode; no path there means a lost constraint or connection.
    if setup is None or hold is None:
        needed = mode == 'func' and name.split()[0] in ('cmd_', 'ld_', 'st_', 'worst')
        report.item(not needed, label, f"setup {fields[2]}, hold {fields[3]} ps: no timed path")
        continue
    if name == 'worst' or setup < 0 or hold < 0:
        report.item(setup >= 0 and hold >= 0, label, f"worst setup {setup:.1f} ps, hold {hold:.1f} ps")

for mode in modes:
    for corner in CORNERS:
        buses = [judged(fields) for fields in rows
                 if fields[0] not in ('tap', 'worst') and fields[4] == corner and fields[5] == mode]
        timed = [bus for bus in buses if bus[2] is not None and bus[3] is not None]
        if timed:
            setup = min(timed, key=lambda bus: bus[2])
            hold = min(timed, key=lambda bus: bus[3])
            report.say(f"     {mode} {corner}: {len(buses)} bus rows, worst setup {setup[2]:.1f} ps ({setup[0]}), "
                       f"worst hold {hold[3]:.1f} ps ({hold[0]})")

taps = [fields for fields in rows if fields[0] == 'tap']
if taps and all(fields[2] == 'none' for fields in taps):
    report.not_run('clock taps', 'no clock tree, clocks ideal')
else:
    for fields in taps:
        report.say(f"     tap {fields[1]} {fields[5]} {fields[4]}: vclk arrives {fields[3]} to {fields[2]} ps")

# Memory clocks: every port behind its gate in every session, with hold at
# the memory inputs and setup at the gate enables
for mode in modes:
    for corner in CORNERS:
        found = [row for row in memories if row[6] == corner and row[7] == mode]
        if not found:
            report.item(False, f'memory clocks {mode} {corner}', 'no memory clock rows')
            continue
        leads = [float(row[2]) for row in found]
        hold = min(found, key=lambda row: float(row[4]))
        setup = min(found, key=lambda row: float(row[5]))
        report.item(float(hold[4]) >= 0 and float(setup[5]) >= 0, f'memory clocks {mode} {corner}',
                    f"{len(found)} ports, lead {min(leads):.1f} to {max(leads):.1f} ps, "
                    f"worst hold at the inputs {float(hold[4]):.1f} ps ({hold[0]}), "
                    f"worst setup at the gate enable {float(setup[5]):.1f} ps ({setup[1]})")

# The gates by group: each lane's banks, and the strip's load-return and
# store buffers, by port
def gate_group(row):
    unit = 'lane banks' if row[0].startswith('u_lane') else row[0].split('.')[0]
    return f"{unit} {'read' if row[0].endswith('/rclk') else 'write'}"


for mode in modes:
    for corner in CORNERS:
        found = [row for row in memories if row[6] == corner and row[7] == mode]
        for group in sorted({gate_group(row) for row in found}):
            members = [row for row in found if gate_group(row) == group]
            report.say(f"     memory gates {group} {mode} {corner}: {len(members)} gates, "
                       f"worst enable setup {min(float(row[5]) for row in members):.1f} ps, "
                       f"lead {min(float(row[2]) for row in members):.1f} to {max(float(row[2]) for row in members):.1f} ps, "
                       f"gate {min(float(row[3]) for row in members):.1f} to {max(float(row[3]) for row in members):.1f} ps, "
                       f"worst input hold {min(float(row[4]) for row in members):.1f} ps")

memory_table = folder.parent / 'memory_clocks_table.txt'
heading = ('Memory clock pin', 'Gate', 'Lead, ps', 'Gate, ps', 'Hold, ps', 'Enable setup, ps', 'Corner', 'Mode')
widths = [max(len(str(row[column])) for row in [heading] + memories) for column in range(8)]
rule = '  '.join('=' * width for width in widths)
lines = [f"Memory clocks of the {stages['quad'].name} quad with {stages['lane'].name} lanes, parasitics {source}", '',
         rule, '  '.join(text.ljust(width) for text, width in zip(heading, widths)), rule]
for row in memories:
    lines.append('  '.join(str(text).ljust(width) for text, width in zip(row, widths)))
lines.append(rule)
memory_table.write_text('\n'.join(lines) + '\n')
report.say(f"table {memory_table}, {len(memories)} rows")

sessions = {(fields[5], fields[4]) for fields in rows}
if len(sessions) != len(modes) * len(CORNERS):
    report.item(False, 'sessions', f"{len(sessions)} of {len(modes) * len(CORNERS)} mode and corner sessions gave rows")

# ============================================================================
# Table for the bus plan
# ============================================================================

table = folder.parent / 'flat_timing_table.txt'
heading = ('Bus', 'Width', 'Setup, ps', 'Hold, ps', 'Corner', 'Mode')
body = [tuple(fields) for fields in rows if fields[0] != 'tap']
widths = [max(len(str(row[column])) for row in [heading] + body) for column in range(6)]
rule = '  '.join('=' * width for width in widths)
lines = [f"Flat timing of the {stages['quad'].name} quad with {stages['lane'].name} lanes, parasitics {source}", '', rule,
         '  '.join(text.ljust(width) for text, width in zip(heading, widths)), rule]
for row in body:
    lines.append('  '.join(str(text).ljust(width) for text, width in zip(row, widths)))
lines.append(rule)
table.write_text('\n'.join(lines) + '\n')
report.say(f"table {table}, {len(body)} rows")

report.finish()
