#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_back.py  Quad hand-off views read back as an integrator would
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import verilog_netlist
from check_common import Report

CORNERS = ('SS', 'TT', 'FF')
MODES = ('func', 'shift')
DESIGN = 'vpu_quad'
LANE = 'vpu_lane'

# Port budgets of the functional mode, in ps, as the sign-off times them
BUDGETS = {'op_': 625.0, 'ahb_': 800.0, 'lr_': 680.0, 'st_': 680.0}

# The constraints drive every input with a BUFx4, about 15 to 20 ps at the
# pins. Each figure is the worst of its table up to this transition.
PORT_TRANSITION = 40.0

SUPPLY_PINS = {'VDD': 'POWER', 'VSS': 'GROUND'}


class ViewError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ''

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for found in LIBERTY_TOKEN.finditer(text):
        if found.start() != position:
            raise ViewError(f"{path}: text not understood near byte {position}")
        position = found.end()
        token = found.group()
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    if position != len(text):
        raise ViewError(f"{path}: text not understood near byte {position}")
    return tokens


def read_liberty(path):
    """The library group. Any statement outside Liberty's three forms
    (group, simple attribute, complex attribute) stops the read."""
    tokens = liberty_tokens(Path(path).read_text(), path)
    stack = [Group('file', [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise ViewError(f"{path}: statement cut short at '{token}'")
        following = tokens[index + 1]
        if following == ':':
            end = tokens.index(';', index + 2)
            value = ' '.join(tokens[index + 2:end])
            if end == index + 2:
                raise ViewError(f"{path}: attribute {token} without a value")
            stack[-1].attributes[token] = value
            index = end + 1
            continue
        if following != '(':
            raise ViewError(f"{path}: statement not understood at '{token} {following}'")
        close = tokens.index(')', index + 2)
        args = [word for word in tokens[index + 2:close] if word != ',']
        after = tokens[close + 1] if close + 1 < len(tokens) else ''
        if after == '{':
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index = close + 2
        elif after == ';':
            stack[-1].complex.setdefault(token, []).append(args)
            index = close + 2
        else:
            raise ViewError(f"{path}: {token}(...) followed by '{after}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open")
    libraries = stack[0].children('library')
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.split(',')]


class Table:
    """A lookup table with its variables, from its template."""

    def __init__(self, group, templates):
        template = templates.get(group.name(), {})
        self.variables = [template.get(f'variable_{axis}') for axis in (1, 2)]
        self.indices = []
        for axis in (1, 2):
            own = group.complex.get(f'index_{axis}')
            given = own[0][0] if own else template.get(f'index_{axis}')
            if given is not None:
                self.indices.append(numbers(given))
        self.rows = [numbers(row) for row in group.complex['values'][0]]
        if len(self.indices) == 2 and (len(self.rows) != len(self.indices[0])
                                       or any(len(row) != len(self.indices[1]) for row in self.rows)):
            raise ViewError(f"table {group.kind} does not fit its template {group.name()}")

    def worst(self, side, load=None):
        """Largest (max) or smallest (min) entry up to the port transition,
        at the given load where the table has a load axis."""
        pick = max if side == 'max' else min
        if not self.indices:
            return pick(value for row in self.rows for value in row)
        axes = list(zip(self.variables, self.indices))
        grid = self.rows if len(axes) == 2 else [[value] for value in self.rows[0]]
        if len(axes) == 1:
            axes.append((None, [0.0]))
        values = []
        for row_index, row_key in enumerate(axes[0][1]):
            for column_index, column_key in enumerate(axes[1][1]):
                keys = {axes[0][0]: row_key, axes[1][0]: column_key}
                if any('transition' in str(variable) and key > PORT_TRANSITION for variable, key in keys.items()):
                    continue
                values.append((row_index, column_index))
        if not values:
            raise ViewError("table has no entry up to the port transition")
        load_axis = next((axis for axis, (variable, _) in enumerate(axes) if 'capacitance' in str(variable)), None)
        if load_axis is None or load is None:
            return pick(grid[row][column] for row, column in values)
        other = 1 - load_axis
        lines = sorted({cell[other] for cell in values})
        found = []
        for line in lines:
            keys = axes[load_axis][1]
            series = [grid[line][k] if load_axis == 1 else grid[k][line] for k in range(len(keys))]
            found.append(interpolate(keys, series, load))
        return pick(found)


def interpolate(keys, values, at):
    if at <= keys[0]:
        low = 0
    elif at >= keys[-1]:
        low = len(keys) - 2
    else:
        low = max(index for index, key in enumerate(keys[:-1]) if key <= at)
    span = keys[low + 1] - keys[low]
    share = (at - keys[low]) / span if span else 0.0
    return values[low] + share * (values[low + 1] - values[low])


class Model:
    """One cell of a timing model: ports, capacitances, arcs and area."""

    def __init__(self, path, cell_name):
        library = read_liberty(path)
        self.path = path
        self.templates = {group.name(): {**group.attributes, **{key: value[0][0] for key, value in group.complex.items()}}
                          for group in library.children('lu_table_template')}
        bus_types = {group.name(): group.attributes for group in library.children('type')}
        cells = [group for group in library.children('cell') if group.name() == cell_name]
        if len(cells) != 1:
            raise ViewError(f"{path}: {len(cells)} cells named {cell_name}")
        cell = cells[0]
        self.area = float(cell.attributes['area']) if 'area' in cell.attributes else None
        self.supplies = {group.name(): group.attributes.get('pg_type') for group in cell.children('pg_pin')}
        self.pins = {}
        self.buses = {}
        for group in cell.children('pin'):
            self.pins[group.name()] = group
        for bus in cell.children('bus'):
            kind = bus_types.get(bus.attributes.get('bus_type'))
            if kind is None:
                raise ViewError(f"{path}: bus {bus.name()} has no type")
            self.buses[bus.name()] = (int(kind['bit_from']), int(kind['bit_to']), bus.attributes.get('direction'))
            for group in bus.children('pin'):
                self.pins[group.name()] = group
                group.attributes.setdefault('direction', bus.attributes.get('direction'))

    def direction(self, pin):
        return self.pins[pin].attributes.get('direction')

    def arcs(self, pin, kind, early=None):
        found = []
        for group in self.pins[pin].children('timing'):
            if group.attributes.get('timing_type') != kind:
                continue
            if early is not None and ('sdf_cond' in group.attributes) != early:
                continue
            found.append(group)
        return found

    def tables(self, arc, kinds):
        return [Table(group, self.templates) for group in arc.groups if group.kind in kinds]


# ============================================================================
# LEF
# ============================================================================

LEF_HEADER = re.compile(r'(VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE)\b.*;')
LEF_MACRO = re.compile(r'(FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE)\b.*;')


def read_lef(path, macro):
    """Outline, pins and obstructed layers of one macro. Every line must be
    one that an abstract holds."""
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    size = None
    pins = {}
    blocked = set()
    state = 'top'
    pin = layer = None
    for number, line in enumerate(lines, 1):
        if not line or line.startswith('#'):
            continue
        where = f"{path}:{number}"
        if state == 'top':
            if LEF_HEADER.fullmatch(line) or line == 'END LIBRARY':
                continue
            if line == 'UNITS':
                state = 'units'
            elif line.startswith('VIA ') and not line.endswith(';'):
                state = 'via'
            elif line == f'MACRO {macro}':
                state = 'macro'
            else:
                raise ViewError(f"{where}: not understood: {line}")
        elif state == 'units':
            if line == 'END UNITS':
                state = 'top'
            elif not re.fullmatch(r'DATABASE MICRONS \d+ ;', line):
                raise ViewError(f"{where}: not understood: {line}")
        elif state == 'via':
            if line.startswith('END '):
                state = 'top'
            elif not re.fullmatch(r'(VIARULE|CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|OFFSET|ORIGIN|RECT|LAYER)\b.*;?', line):
                raise ViewError(f"{where}: not understood: {line}")
        elif state == 'macro':
            found = re.fullmatch(r'SIZE (\S+) BY (\S+) ;', line)
            if found:
                size = (float(found.group(1)), float(found.group(2)))
            elif line.startswith('PIN '):
                pin = line.split(None, 1)[1]
                pins[pin] = {'direction': None, 'use': None, 'shapes': []}
                state = 'pin'
            elif line == 'OBS':
                state = 'obs'
            elif line == f'END {macro}':
                state = 'top'
            elif not LEF_MACRO.fullmatch(line):
                raise ViewError(f"{where}: not understood: {line}")
        elif state == 'pin':
            found = re.fullmatch(r'(DIRECTION|USE|SHAPE) (\w+) ;', line)
            if found:
                pins[pin][found.group(1).lower()] = found.group(2)
            elif line == 'PORT':
                state = 'port'
            elif line == f'END {pin}':
                state = 'macro'
            elif not re.fullmatch(r'ANTENNA\w+ .*;', line):
                raise ViewError(f"{where}: not understood: {line}")
        elif state == 'port':
            found = re.fullmatch(r'LAYER (\S+) ;', line)
            rect = re.fullmatch(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
            if found:
                layer = found.group(1)
            elif rect:
                pins[pin]['shapes'].append((layer, tuple(float(value) for value in rect.groups())))
            elif line == 'END':
                state = 'pin'
            elif not re.fullmatch(r'VIA \S+ \S+ \S+ ;|CLASS \w+ ;', line):
                raise ViewError(f"{where}: not understood: {line}")
        elif state == 'obs':
            found = re.fullmatch(r'LAYER (\S+) ;', line)
            if found:
                blocked.add(found.group(1))
            elif line == 'END':
                state = 'macro'
            elif not re.fullmatch(r'RECT\s+\S+ \S+ \S+ \S+ ;', line):
                raise ViewError(f"{where}: not understood: {line}")
    if size is None or state != 'top':
        raise ViewError(f"{path}: macro {macro} missing or not closed")
    return size, pins, blocked


def sides(rect, size, tolerance=0.001):
    x1, y1, x2, y2 = rect
    width, height = size
    touched = []
    if x1 <= tolerance:
        touched.append('west')
    if x2 >= width - tolerance:
        touched.append('east')
    if y1 <= tolerance:
        touched.append('south')
    if y2 >= height - tolerance:
        touched.append('north')
    return touched


# ============================================================================
# SDC
# ============================================================================

SDC_COMMANDS = {'current_design', 'create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_input_delay',
                'set_output_delay', 'set_max_delay', 'set_false_path', 'set_case_analysis', 'set_timing_derate',
                'set_driving_cell', 'set_load'}


def sdc_ports(text):
    names = []
    for found in re.finditer(r'get_ports \{([^}]*)\}', text):
        names.extend(found.group(1).split())
    return names


def read_sdc(path):
    """Clocks, port delays, case values and hold exceptions of a written SDC,
    with the mean clock arrival from its header."""
    text = Path(path).read_text().replace('\\\n', ' ')
    sdc = {'clocks': {}, 'uncertainty': {}, 'delays': {}, 'case': set(), 'no_hold': set(), 'loads': {}, 'arrival': {}}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        arrival = re.fullmatch(r'# Mean register clock arrival at \w+: (\w+) (\S+) ps', line)
        if arrival:
            sdc['arrival'][arrival.group(1)] = float(arrival.group(2))
            continue
        if not line or line.startswith('#'):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            raise ViewError(f"{path}:{number}: not understood: {line[:80]}")
        if command == 'create_clock':
            found = re.fullmatch(r'create_clock -name (\w+) -period (\S+) \[get_ports \{(\w+)\}\]', line)
            if not found:
                raise ViewError(f"{path}:{number}: clock not understood")
            sdc['clocks'][found.group(1)] = (float(found.group(2)), found.group(3))
        elif command == 'set_clock_uncertainty':
            found = re.fullmatch(r'set_clock_uncertainty -(setup|hold) (\S+) (\w+)', line)
            if not found:
                raise ViewError(f"{path}:{number}: uncertainty not understood")
            sdc['uncertainty'][(found.group(3), found.group(1))] = float(found.group(2))
        elif command in ('set_input_delay', 'set_output_delay'):
            found = re.match(r'\w+ (\S+) -clock \[get_clocks \{(\w+)\}\] (?:-(min|max) )?', line)
            if not found:
                raise ViewError(f"{path}:{number}: port delay not understood")
            for port in sdc_ports(line):
                for side in [found.group(3)] if found.group(3) else ['min', 'max']:
                    sdc['delays'][(command, port, side)] = (found.group(2), float(found.group(1)))
        elif command == 'set_case_analysis':
            sdc['case'].update(sdc_ports(line))
        elif command == 'set_false_path' and ' -hold' in line and '-to' not in line:
            sdc['no_hold'].update(sdc_ports(line))
        elif command == 'set_load':
            found = re.match(r'set_load -pin_load (\S+) ', line)
            if not found:
                raise ViewError(f"{path}:{number}: load not understood")
            for port in sdc_ports(line):
                sdc['loads'][port] = float(found.group(1))
    return sdc


def source_uncertainty(path):
    """Setup uncertainty of each clock as the project's constraints set it."""
    found = re.findall(r'^set_clock_uncertainty -setup (\S+) \[get_clocks (\w+)\]', Path(path).read_text(), re.M)
    return {clock: float(value) for value, clock in found}


# ============================================================================
# Checks
# ============================================================================

def bus_of(bit):
    found = re.fullmatch(r'(\w+)\[(\d+)\]', bit)
    return (found.group(1), int(found.group(2))) if found else (bit, None)


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else 'none'


def check_views(views, constraints, report):
    views = Path(views)
    names = {
        'lef': views / f'{DESIGN}.lef', 'netlist': views / f'{DESIGN}.v', 'lane_netlist': views / f'{LANE}.v',
        **{f'lib_{corner}': views / f'{DESIGN}_{corner}.lib' for corner in CORNERS},
        **{f'sdc_{mode}': views / f'{DESIGN}_{mode}.sdc' for mode in MODES},
    }
    missing = [str(path) for path in names.values() if not path.is_file()]
    if missing:
        report.not_run('files', 'missing ' + ', '.join(missing))
        return

    # Netlist ports, with inputs that nothing loads
    lane = verilog_netlist.read(names['lane_netlist'])
    modules = verilog_netlist.read(names['netlist'], verilog_netlist.port_directions(lane))
    if DESIGN not in modules:
        report.not_run('netlist', f"no module {DESIGN} in {names['netlist']}")
        return
    top = modules[DESIGN]
    ports = dict(top.ports)
    widths = dict(top.widths)
    unloaded = {bit for bit, direction in ports.items()
                if direction == 'input' and not top.loads.get(top.net(bit))}
    report.say(f"netlist: {len(ports)} port bits, {len(widths)} buses, {len(unloaded)} inputs that nothing loads")

    # Constraints of both modes
    sdc = {mode: read_sdc(names[f'sdc_{mode}']) for mode in MODES}
    func = sdc['func']
    for mode in MODES:
        ok = set(sdc[mode]['clocks']) == {'vclk', 'hclk'} and set(sdc[mode]['arrival']) == {'vclk', 'hclk'}
        report.item(ok, f'sdc {mode}', f"clocks {sorted(sdc[mode]['clocks'])}, mean arrival {sdc[mode]['arrival']}")
        outside = sorted(port for (_, port, _) in sdc[mode]['delays'] if port not in ports)
        report.item(not outside, f'sdc {mode} ports', f"{len(outside)} delayed ports not in the netlist {outside[:5]}")

    # Uncertainty as constraints/quad.sdc sets it, and as the written file holds it
    uncertainty = source_uncertainty(constraints)
    for clock in ('vclk', 'hclk'):
        written = func['uncertainty'].get((clock, 'setup'))
        report.item(clock in uncertainty and written == uncertainty.get(clock), f'uncertainty {clock}',
                    f"{uncertainty.get(clock)} ps in {constraints}, {written} ps in the written constraints")

    # Budgets as written for each port of each group
    for prefix, budget in BUDGETS.items():
        delays = [value for (command, port, side), (_, value) in func['delays'].items()
                  if side == 'max' and port.startswith(prefix)]
        covered = {port for (command, port, side) in func['delays'] if side == 'max' and port.startswith(prefix)}
        expected = {port for port in ports if port.startswith(prefix)}
        report.item(bool(delays) and set(delays) == {budget} and covered == expected, f'budget {prefix}',
                    f"{len(covered)} of {len(expected)} ports at {sorted(set(delays))} ps, expected {budget}")

    clock_ports = {port for _, port in func['clocks'].values()}
    timed_inputs = {port for port, direction in ports.items()
                    if direction == 'input' and port not in clock_ports | func['case'] | unloaded}
    outputs = {port for port, direction in ports.items() if direction == 'output'}

    # Liberty at each corner
    models = {}
    for corner in CORNERS:
        model = Model(names[f'lib_{corner}'], DESIGN)
        models[corner] = model
        label = f'liberty {corner}'

        lost = sorted(set(ports) - set(model.pins))
        extra = sorted(set(model.pins) - set(ports))
        turned = sorted(port for port in set(ports) & set(model.pins) if model.direction(port) != ports[port])
        report.item(not lost and not extra and not turned, f'{label} ports',
                    f"{len(model.pins)} pins; missing {lost[:5]}, extra {extra[:5]}, direction differs {turned[:5]}")
        buses = {name: (high, low) for name, (high, low, _) in model.buses.items()}
        report.item(buses == widths, f'{label} buses',
                    f"{len(buses)} buses; differ {sorted(set(buses.items()) ^ set(widths.items()))[:4]}")

        clocks = [port for port in clock_ports if port in model.pins]
        ok = sorted(clocks) == sorted(clock_ports) and all(
            model.pins[port].attributes.get('clock') == 'true'
            and model.arcs(port, 'max_clock_tree_path') and model.arcs(port, 'min_clock_tree_path')
            for port in clocks)
        report.item(ok, f'{label} clocks', f"{sorted(clocks)} with clock tree paths")

        report.item(model.area is not None and model.area > 0, f'{label} area', f"{model.area} um2")
        report.item(set(model.supplies) == set(SUPPLY_PINS), f'{label} supplies', f"{model.supplies}")
        uncapped = sorted(port for port in model.pins if 'capacitance' not in model.pins[port].attributes)
        report.item(not uncapped, f'{label} capacitance', f"{len(uncapped)} pins without {uncapped[:5]}")

        no_setup = sorted(port for port in timed_inputs if port in model.pins and not model.arcs(port, 'setup_rising'))
        no_hold = sorted(port for port in timed_inputs - func['no_hold']
                         if port in model.pins and not model.arcs(port, 'hold_rising'))
        no_output = sorted(port for port in outputs if port in model.pins
                           and not (model.arcs(port, 'rising_edge', True) and model.arcs(port, 'rising_edge', False)))
        report.item(not no_setup and not no_hold and not no_output, f'{label} arcs',
                    f"{len(timed_inputs)} timed inputs, {len(outputs)} outputs; without setup {no_setup[:4]}, "
                    f"hold {no_hold[:4]}, clock-to-output {no_output[:4]}")
        stray = sorted(port for port in unloaded | func['case'] if port in model.pins and model.pins[port].children('timing'))
        report.item(not stray, f'{label} untimed', f"{len(unloaded | func['case'])} unloaded or constant inputs, "
                    f"{len(stray)} with arcs {stray[:4]}")

        kinds = {}
        for port in model.pins:
            for arc in model.pins[port].children('timing'):
                kind = arc.attributes.get('timing_type')
                kinds[kind] = kinds.get(kind, 0) + 1
        report.say(f"{label}: area {model.area} um2, arcs " + ', '.join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Abstract
    size, pins, blocked = read_lef(names['lef'], DESIGN)
    signals = {pin: shape for pin, shape in pins.items() if pin not in SUPPLY_PINS}
    directions = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}
    lost = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(pin for pin in set(ports) & set(signals) if directions.get(signals[pin]['direction']) != ports[pin])
    report.item(not lost and not extra and not turned, 'lef ports',
                f"{len(signals)} signal pins; missing {lost[:5]}, extra {extra[:5]}, direction differs {turned[:5]}")
    inside = sorted(pin for pin, shape in signals.items()
                    if not shape['shapes'] or not all(sides(rect, size) for _, rect in shape['shapes']))
    report.item(not inside, 'lef pins on edge', f"{len(inside)} signal pins off the outline {inside[:5]}")
    for pin, use in SUPPLY_PINS.items():
        shape = pins.get(pin)
        layers = sorted({layer for layer, _ in shape['shapes']}) if shape else []
        report.item(shape is not None and shape['use'] == use and bool(layers), f'lef {pin}',
                    f"use {shape['use'] if shape else None}, {len(shape['shapes']) if shape else 0} shapes on {layers}")
    top_layer = max(int(layer[1:]) for shape in pins.values() for layer, _ in shape['shapes'] if re.fullmatch(r'M\d+', layer))
    unblocked = [f'M{index}' for index in range(1, top_layer + 1) if f'M{index}' not in blocked]
    report.item(not unblocked, 'lef obstructions', f"layers {sorted(blocked)}, metal up to M{top_layer} left open {unblocked}")
    report.say(f"lef: outline {size[0]} x {size[1]} um")
    placement = {}
    for pin, shape in signals.items():
        bus = bus_of(pin)[0]
        for layer, rect in shape['shapes']:
            for side in sides(rect, size):
                placement.setdefault(bus, set()).add(f"{side} {layer}")
    for bus in sorted(placement):
        report.say(f"lef: {bus:<14} {', '.join(sorted(placement[bus]))}")

    # Budgets at SS and figures at SS and FF
    for corner in ('SS', 'FF'):
        model = models[corner]
        for prefix, budget in BUDGETS.items():
            setup, hold, late, early = [], [], [], []
            clock = None
            for port in sorted(timed_inputs | outputs):
                if not port.startswith(prefix):
                    continue
                delay = func['delays'].get(('set_input_delay' if port in timed_inputs else 'set_output_delay', port, 'max'))
                if delay:
                    clock = delay[0]
                if port in timed_inputs:
                    for arc in model.arcs(port, 'setup_rising'):
                        setup.append((max(table.worst('max') for table in model.tables(arc, ('rise_constraint', 'fall_constraint'))), port))
                    for arc in model.arcs(port, 'hold_rising'):
                        hold.append((max(table.worst('max') for table in model.tables(arc, ('rise_constraint', 'fall_constraint'))), port))
                else:
                    load = func['loads'].get(port)
                    for arc in model.arcs(port, 'rising_edge', False):
                        late.append((max(table.worst('max', load) for table in model.tables(arc, ('cell_rise', 'cell_fall'))), port))
                    for arc in model.arcs(port, 'rising_edge', True):
                        early.append((min(table.worst('min', load) for table in model.tables(arc, ('cell_rise', 'cell_fall'))), port))
            report.say(f"{corner} {prefix:<5} setup {span([v for v, _ in setup])} ps, hold {span([v for v, _ in hold])} ps, "
                       f"clock-to-output {span([v for v, _ in early])} early, {span([v for v, _ in late])} late")
            if corner != 'SS':
                continue

            # The budgets count from the registers' mean clock arrival, and
            # the model's figures from the clock pin. An input's setup adds
            # that arrival, an output's clock-to-output loses it, and the
            # setup uncertainty of quad.sdc is taken once from the cycle that
            # the budget leaves, as the sign-off counts it.
            if clock is None or clock not in func['clocks'] or clock not in func['arrival'] or clock not in uncertainty:
                report.not_run(f'fit {prefix}', f"clock of the group not found in the constraints ({clock})")
                continue
            period = func['clocks'][clock][0]
            arrival = func['arrival'][clock]
            room = period - budget - uncertainty[clock]
            worst_in = max(setup, default=None)
            worst_out = max(late, default=None)
            if worst_in is None and worst_out is None:
                report.not_run(f'fit {prefix}', 'no setup or clock-to-output figure')
                continue
            used = []
            if worst_in:
                used.append((worst_in[0] + arrival, f"setup {worst_in[0]:.1f} + arrival {arrival:.1f} at {worst_in[1]}"))
            if worst_out:
                used.append((worst_out[0] - arrival, f"clock-to-output {worst_out[0]:.1f} - arrival {arrival:.1f} at {worst_out[1]}"))
            need, text = max(used)
            report.item(need <= room, f'fit {prefix}',
                        f"{text} = {need:.1f} ps, room {room:.1f} ps ({clock} {period:.0f} - {budget:.0f} - {uncertainty[clock]:.0f})")

    # Insertion delay as the models give it
    for corner in ('SS', 'FF'):
        model = models[corner]
        for port in sorted(clock_ports):
            low = [table.worst('min') for arc in model.arcs(port, 'min_clock_tree_path')
                   for table in model.tables(arc, ('cell_rise', 'cell_fall'))]
            high = [table.worst('max') for arc in model.arcs(port, 'max_clock_tree_path')
                    for table in model.tables(arc, ('cell_rise', 'cell_fall'))]
            report.say(f"{corner} {port} clock tree path {min(low, default=0):.1f} to {max(high, default=0):.1f} ps "
                       f"(rising and falling, up to {PORT_TRANSITION:.0f} ps at the pin)")


# ============================================================================
# Broken copies
# ============================================================================

class Quiet:
    """Collects the items of a run on broken views without a report file."""

    def __init__(self):
        self.failed = []

    def say(self, text=''):
        pass

    def item(self, ok, label, text):
        if not ok:
            self.failed.append((label, text))
        return ok

    def not_run(self, label, reason):
        self.failed.append((label, f"not run: {reason}"))


def rename_pin(folder):
    path = folder / f'{DESIGN}.lef'
    text = path.read_text()
    broken = text.replace('PIN op_valid\n', 'PIN op_valid_n\n').replace('END op_valid\n', 'END op_valid_n\n')
    if broken == text:
        raise ViewError('op_valid not found in the abstract')
    path.write_text(broken)


def raise_setup(folder):
    """Adds 300 ps to every setup entry of op_valid at SS."""
    path = folder / f'{DESIGN}_SS.lib'
    text = path.read_text()
    start = text.index('pin("op_valid")')
    arc = text.index('timing_type : setup_rising;', start)
    end = text.index('pin(', arc)

    def raised(found):
        return '"' + ','.join(f"{float(value) + 300:.2f}" for value in found.group(1).split(',')) + '"'

    body = re.sub(r'"([-\d.,e]+)"', raised, text[arc:end])
    path.write_text(text[:arc] + body + text[end:])


def stray_line(folder):
    path = folder / f'{DESIGN}_TT.lib'
    text = path.read_text()
    at = text.index('    pin("vclk")')
    path.write_text(text[:at] + '    clock_gating_integrated_cell latch_posedge\n' + text[at:])


BREAKS = {
    'renamed pin': (rename_pin, {'lef ports'}),
    'raised setup': (raise_setup, {'fit op_'}),
    'stray line': (stray_line, {'views'}),
}


def negative(views, constraints, folder, report):
    views = Path(views)
    folder = Path(folder)
    for name, (damage, expected) in BREAKS.items():
        copy = folder / name.replace(' ', '_')
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir(parents=True)
        for path in views.iterdir():
            if path.is_file():
                target = copy / path.name
                if path.suffix in ('.lef', '.lib'):
                    shutil.copyfile(path, target)
                else:
                    target.symlink_to(path.resolve())
        damage(copy)
        quiet = Quiet()
        try:
            check_views(copy, constraints, quiet)
        except (ViewError, verilog_netlist.NetlistError, KeyError, ValueError) as error:
            quiet.not_run('views', f"{type(error).__name__}: {error}")
        labels = {label for label, _ in quiet.failed}
        report.item(labels == expected, f'broken: {name}',
                    f"failed {sorted(labels)}, expected {sorted(expected)}: "
                    + '; '.join(f"{label} {text}" for label, text in quiet.failed)[:400])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Reads the hand-off views back.')
    parser.add_argument('--views', required=True)
    parser.add_argument('--constraints', default='constraints/quad.sdc')
    parser.add_argument('--negative', metavar='FOLDER', help='break copies of the views here and expect each break caught')
    options = parser.parse_args()

    if options.negative:
        report = Report('read-back negative', 'read_back_negative.txt', 'broken copies of the views must fail the read-back')
        negative(options.views, options.constraints, options.negative, report)
    else:
        report = Report('read-back', 'read_back.txt', f'hand-off views in {options.views}')
        try:
            check_views(options.views, options.constraints, report)
        except (ViewError, verilog_netlist.NetlistError, KeyError, ValueError) as error:
            report.not_run('views', f"{type(error).__name__}: {error}")
    report.finish()


if __name__ == '__main__':
    main()
