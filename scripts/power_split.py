#!/usr/bin/env python3
import argparse
import collections
import json
import math
import pathlib
import re
import sys
import tomllib

FIGURES = ('power_mw', 'macro_power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
           'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw')
TOLERANCE = 0.005  # of each sign-off figure
TOLERANCE_FLOOR_MW = 0.001

STANDARD_CELL = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL)$')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINV)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out', 'rdata_out'}
CLOCK_PIN = 'CLK'
SCAN_PINS = {'SI', 'SE'}

UNIT_RULES = [
    (re.compile(r'u_ingest\.'), 'ingest'),
    (re.compile(r'u_(re|channel)_buffer\.'), 'RE and channel buffers'),
    (re.compile(r'u_mfilt\.'), 'matched filter'),
    (re.compile(r'u_metric_loop\.g_lane\[(\d+)\]\.'), 'lane {}'),
    (re.compile(r'u_metric_loop\.u_hub\.'), 'hub'),
    (re.compile(r'u_metric_loop\.(u_store\.|place_line\[|line_valid\[|u_line_gate\.)'), 'store and place line'),
    (re.compile(r'u_metric_loop\.(u_sched\.|bundle_|result_seen)'), 'scheduler'),
    (re.compile(r'u_(ring|pull)\.'), 'ring and pull'),
    (re.compile(r'u_(ring_)?rst_sync\.|scan_enable_buffer_'), 'scan and reset'),
]
PORT_UNITS = [
    (re.compile(r'(smp|chn)_'), 'ingest'),
    (re.compile(r'dec_'), 'scheduler'),
    (re.compile(r'ring_out_'), 'ring and pull'),
    (re.compile(r'scan_out'), 'scan and reset'),
]
UNIT_ORDER = ['ingest', 'RE and channel buffers', 'matched filter', 'lane', 'hub', 'store and place line',
              'scheduler', 'ring and pull', 'scan and reset', 'clock tree', 'unattributed']
UNATTRIBUTED = 'unattributed'

CLOCK_KIND = 'clock tree (clkbuf and wrapper buffers)'
REPAIR_KINDS = [
    (re.compile(r'load_slew\d+$'), 'slew and load repair (load_slew)'),
    (re.compile(r'hold\d+$'), 'hold repair (hold)'),
    (re.compile(r'(rebuffer|split|wire)\d+$'), 'rebuffer, split and wire'),
    (re.compile(r'input\d+$'), 'input port buffers (input)'),
    (re.compile(r'output\d+$'), 'output port buffers (output)'),
    (re.compile(r'scan_enable_buffer_'), 'scan enable tree (scan_enable_buffer)'),
    (re.compile(r'_\d+_$'), 'synthesized buffers and inverters'),
]


class SplitError(Exception):
    pass


def milliwatts(watts):
    return watts * 1e3


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise SplitError(f'{where}: "{text}" is not a number') from None
    if not math.isfinite(value):
        raise SplitError(f'{where}: "{text}" is not a finite number')
    return value


def existing(path):
    if not path.is_file():
        raise SplitError(f'{path} is missing')
    return path


# INPUTS

def read_figures(path):
    try:
        report = json.loads(existing(path).read_text())
    except json.JSONDecodeError as error:
        raise SplitError(f'{path} is not JSON: {error}') from None
    figures = report.get('figures') if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise SplitError(f'{path} has no figures')
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name]):
            raise SplitError(f'{path} has no figure {name}')
    clocks = {match[1]: value for name, value in figures.items()
              if (match := re.fullmatch(r'period_(\w+)_ns', name)) and isinstance(value, (int, float))}
    if not clocks:
        raise SplitError(f'{path} names no clock period (period_PORT_ns)')
    return figures, clocks


def read_macro_power(path):
    try:
        limits = tomllib.loads(existing(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise SplitError(f'{path}: {error}') from None
    table = limits.get('power', {}).get('macro_mw', {})
    if not table:
        raise SplitError(f'{path} has no power.macro_mw table')
    return {master: number(value, f'{path} power.macro_mw.{master}') for master, value in table.items()}


def read_instances(path):
    lines = existing(path).read_text().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        raise SplitError(f'{path} line 1: not the header of an instance power table')
    rows = {}
    for number_of_line, line in enumerate(lines[1:], 2):
        where = f'{path} line {number_of_line}'
        fields = line.split('\t')
        if len(fields) != 6 or not fields[0] or not re.fullmatch(r'\w+', fields[1]):
            raise SplitError(f'{where}: cannot parse "{line[:120]}"')
        internal, switching, leakage, total = (number(text, where) for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise SplitError(f'{where}: the parts do not add up to total_w')
        if fields[0] in rows:
            raise SplitError(f'{where}: {fields[0]} is listed twice')
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise SplitError(f'{path} lists no instance')
    return rows


def read_activity(path):
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    for number_of_line, line in enumerate(existing(path).read_text().splitlines(), 1):
        # The file ends with the loop that applies the settings.
        if line.startswith('foreach {objects setter}'):
            break
        match = setting.fullmatch(line)
        if not match:
            raise SplitError(f'{path} line {number_of_line}: cannot parse "{line[:120]}"')
        where = f'{path} line {number_of_line}'
        rate, duty = number(match[2], where), number(match[3], where)
        if rate < 0 or not 0 <= duty <= 1:
            raise SplitError(f'{where}: activity out of range')
        activity[re.sub(r'\\(.)', r'\1', match[1])] = rate
    else:
        raise SplitError(f'{path} ends without its annotation loop, so it may be cut short')
    if not activity:
        raise SplitError(f'{path} holds no activity')
    return activity


def net_names(text, where):
    text = text.strip()
    if text.startswith('{'):
        if not text.endswith('}'):
            raise SplitError(f'{where}: cannot parse the concatenation "{text[:80]}"')
        parts = [part.strip() for part in text[1:-1].split(',')]
    else:
        parts = [text]
    names = []
    for part in parts:
        if not re.fullmatch(r'\\\S+|[A-Za-z_][\w$]*(\[\d+\])?', part):
            raise SplitError(f'{where}: cannot parse the net "{part[:80]}"')
        names.append(part.lstrip('\\'))
    return names


def read_netlist(path):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', existing(path).read_text(), flags=re.S)
    instance = re.compile(r'([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)', re.S)
    pin = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)\s*(,|$)')
    cells = {}
    inputs, outputs = set(), set()
    modules = 0
    for statement in text.split(';'):
        statement = statement.strip()
        if statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == 'module':
            modules += 1
            continue
        if keyword in ('input', 'output'):
            match = re.fullmatch(r'(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)', statement)
            if not match:
                raise SplitError(f'{path}: cannot parse the port "{statement[:80]}"')
            name = match[5].lstrip('\\')
            if match[2]:
                low, high = sorted((int(match[3]), int(match[4])))
                names = [f'{name}[{bit}]' for bit in range(low, high + 1)]
            else:
                names = [name]
            (inputs if keyword == 'input' else outputs).update(names)
            continue
        if keyword in ('wire', 'supply0', 'supply1'):
            continue
        if keyword == 'assign':
            raise SplitError(f'{path}: assign statements are not followed ("{statement[:80]}")')
        match = instance.fullmatch(statement)
        if not match:
            raise SplitError(f'{path}: cannot parse "{statement[:120]}"')
        master, name, body = match[1], match[2].lstrip('\\'), match[3].strip()
        where = f'{path}: {name}'
        pins = {}
        position = 0
        while position < len(body):
            found = pin.match(body, position)
            if not found:
                raise SplitError(f'{where}: cannot parse the pins "{body[position:position + 80]}"')
            pins[found[1]] = net_names(found[2], where) if found[2].strip() else []
            position = found.end()
            while position < len(body) and body[position].isspace():
                position += 1
        if not pins:
            raise SplitError(f'{where} has no pins')
        cells[name] = (master, pins)
    if modules != 1 or not cells:
        raise SplitError(f'{path} must hold exactly one module with cells')
    return cells, inputs, outputs


# CONNECTIVITY

class Design:
    def __init__(self, cells, inputs, outputs):
        self.cells = cells
        self.inputs = inputs
        self.outputs = outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name in inputs:
            self.driver[name] = ('port', name)
        for name, (master, pins) in cells.items():
            for pin_name, nets in pins.items():
                for bit, net in enumerate(nets):
                    pin_label = pin_name if len(nets) == 1 else f'{pin_name}[{len(nets) - 1 - bit}]'
                    if pin_name in OUTPUT_PINS:
                        if net in self.driver:
                            raise SplitError(f'net {net} has two drivers: {self.driver[net][0]} and {name}')
                        self.driver[net] = (name, pin_label)
                    else:
                        self.loads[net].append((name, pin_label))
        for name in outputs:
            self.loads[name].append(('port', name))
        for net in self.loads:
            if net not in self.driver:
                raise SplitError(f'net {net} has loads but no driver (an output pin name may be unknown)')

    def family(self, name):
        match = STANDARD_CELL.match(self.cells[name][0])
        return match[1] if match else None

    def is_macro(self, name):
        return self.family(name) is None

    def is_register(self, name):
        family = self.family(name)
        return bool(family and SEQUENTIAL.match(family))

    def is_gate(self, name):
        family = self.family(name)
        return bool(family and GATE.match(family))

    def output_nets(self, name):
        return [net for pin_name, nets in self.cells[name][1].items() if pin_name in OUTPUT_PINS for net in nets]

    def pin_net(self, name, pin_name):
        nets = self.cells[name][1].get(pin_name)
        if not nets or len(nets) != 1:
            raise SplitError(f'{name} has no single net on its pin {pin_name}')
        return nets[0]


def clock_tree(design, clock_ports):
    """{cell: (root port, level, driving clock cell)} of every cell that the clocks reach."""
    tree = {}
    for port in clock_ports:
        if port not in design.inputs:
            raise SplitError(f'the clock {port} is not an input port of the netlist')
        front = [(port, 0, None)]
        while front:
            following = []
            for net, level, parent in front:
                for name, pin_name in design.loads.get(net, []):
                    if name == 'port' or name in tree:
                        continue
                    if design.is_macro(name) or design.is_register(name):
                        continue
                    if design.is_gate(name) and pin_name != CLOCK_PIN:
                        continue
                    tree[name] = (port, level + 1, parent)
                    following.extend((out, level + 1, name) for out in design.output_nets(name))
            front = following
    return tree


def clock_source(design, tree, name, pin_name):
    """The port and the nearest clock gate above a register's or macro's clock pin."""
    net = design.pin_net(name, pin_name)
    cell = design.driver.get(net, (None, None))[0]
    gate = None
    while cell in tree:
        if design.is_gate(cell) and gate is None:
            gate = cell
        port, _, parent = tree[cell]
        if parent is None:
            return port, gate
        cell = parent
    if cell == 'port' and net in design.inputs:
        return net, None
    return None, None


def unit_of_name(name):
    for pattern, label in UNIT_RULES:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def attribute(design, tree, named):
    """Unit of each cell without one in its name: the unit of most of what its loads feed."""
    shares = {}
    cycles = 0

    def contribution(name, pin_name):
        if name == 'port':
            for pattern, unit in PORT_UNITS:
                if pattern.match(pin_name):
                    return {unit: 1.0}
            raise SplitError(f'the output port {pin_name} has no unit rule')
        if pin_name in SCAN_PINS and (design.is_register(name) or design.is_gate(name)):
            return {'scan and reset': 1.0}
        if name in named:
            return {named[name]: 1.0}
        if name in tree:
            return {'clock tree': 1.0}
        return None

    unnamed = [name for name in design.cells if name not in named and name not in tree]
    state = {}
    for start in unnamed:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                total = collections.Counter()
                for net in design.output_nets(name):
                    for load, pin_name in design.loads.get(net, []):
                        direct = contribution(load, pin_name)
                        total.update(direct if direct is not None else shares.get(load, {}))
                weight = sum(total.values())
                shares[name] = {unit: value / weight for unit, value in total.items()} if weight else {}
                state[name] = 'done'
                continue
            if state.get(name) == 'done':
                continue
            if state.get(name) == 'open':
                cycles += 1
                continue
            state[name] = 'open'
            stack.append((name, True))
            for net in design.output_nets(name):
                for load, pin_name in design.loads.get(net, []):
                    if contribution(load, pin_name) is None and state.get(load) is None:
                        stack.append((load, False))
    units = {}
    tied = {}
    narrow = 0
    for name in unnamed:
        ranked = sorted(shares[name].items(), key=lambda item: -item[1])
        if not ranked:
            units[name] = UNATTRIBUTED
        elif len(ranked) > 1 and math.isclose(ranked[0][1], ranked[1][1]):
            tied[name] = {unit for unit, share in ranked if math.isclose(share, ranked[0][1])}
        else:
            units[name] = ranked[0][0]
            narrow += ranked[0][1] <= 0.5

    # A tie goes to the tied unit that drives most of the cell's inputs.
    for name, candidates in tied.items():
        votes = collections.Counter()
        for pin_name, nets in design.cells[name][1].items():
            if pin_name in OUTPUT_PINS:
                continue
            for net in nets:
                driver = design.driver[net][0]
                unit = named.get(driver) or units.get(driver)
                if unit in candidates:
                    votes[unit] += 1
        ranked = votes.most_common(2)
        if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]):
            units[name] = ranked[0][0]
            narrow += 1
        else:
            units[name] = UNATTRIBUTED
    return units, narrow, cycles, len(tied)


# TABLES

def table(title, columns, rows, note=None):
    """Fixed columns: a spec is (heading, width, format), format '' for text."""
    lines = [title, '']
    heading = [f'{name:<{width}}' if not style else f'{name:>{width}}' for name, width, style in columns]
    lines.append('  '.join(heading).rstrip())
    lines.append('  '.join('-' * width for _, width, _ in columns))
    for row in rows:
        cells = []
        for value, (_, width, style) in zip(row, columns):
            cells.append(f'{value:<{width}}' if not style else f'{value:>{width}{style}}')
        lines.append('  '.join(cells).rstrip())
    if note:
        lines += [''] + note
    return '\n'.join(lines) + '\n\n'


def write_tsv(path, columns, rows):
    with open(path, 'w') as handle:
        handle.write('\t'.join(name for name, _, _ in columns) + '\n')
        for row in rows:
            handle.write('\t'.join(str(value) for value in row) + '\n')


def unit_key(unit):
    if unit.startswith('lane '):
        return (UNIT_ORDER.index('lane'), int(unit.split()[1]))
    return (UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER), 0)


def units_text(owners):
    owners = sorted(set(owners), key=unit_key)
    lanes = [int(unit.split()[1]) for unit in owners if unit.startswith('lane ')]
    if len(owners) == 1 or len(lanes) != len(owners):
        return ', '.join(owners)
    if lanes == list(range(lanes[0], lanes[-1] + 1)):
        return f'lanes {lanes[0]}-{lanes[-1]}'
    return 'lanes ' + ','.join(str(lane) for lane in lanes)


def size_of(master):
    match = STANDARD_CELL.match(master)
    return match[1] if match else master


def main():
    parser = argparse.ArgumentParser(description='Split the sign-off power of a build.')
    parser.add_argument('--signoff', required=True, type=pathlib.Path, help='the sign-off run folder')
    parser.add_argument('--netlist', required=True, type=pathlib.Path, help='the routed Verilog netlist')
    parser.add_argument('--limits', required=True, type=pathlib.Path, help='the limits with power.macro_mw')
    parser.add_argument('--out', required=True, type=pathlib.Path)
    options = parser.parse_args()

    figures, periods = read_figures(options.signoff / 'report.json')
    macro_adder = read_macro_power(options.limits)
    power = read_instances(options.signoff / 'power' / 'instances.tsv')
    activity = read_activity(options.signoff / 'activity' / 'activity.tcl')
    design = Design(*read_netlist(options.netlist))

    # INSTANCES
    missing = [name for name in design.cells if name not in power]
    if missing:
        raise SplitError(f'{len(missing)} cells of the netlist have no power row, such as {missing[0]}')
    physical = [name for name in power if name not in design.cells]
    for name in physical:
        if any(power[name][1:]):
            raise SplitError(f'{name} has power but is not in the netlist')
    for name in design.cells:
        if power[name][0] != design.cells[name][0]:
            raise SplitError(f'{name} is a {design.cells[name][0]} in the netlist and a {power[name][0]} in the power table')

    def rate(name, pin_name):
        key = f'{name}.{pin_name}'
        if key not in activity:
            raise SplitError(f'the activity has no figure for the pin {key}')
        return activity[key]

    for port, period in periods.items():
        expected = 2e9 / period
        if not 0.98 * expected < activity.get(port, 0) < 1.02 * expected:
            raise SplitError(f'the clock {port} toggles {activity.get(port, 0):.4g} times a second in the '
                             f'workload, not the {expected:.4g} of its {period} ns period')

    # GROUPS
    tree = clock_tree(design, periods)
    macros = [name for name in design.cells if design.is_macro(name)]
    for name in macros:
        if design.cells[name][0] not in macro_adder:
            raise SplitError(f'the macro {name} ({design.cells[name][0]}) has no power.macro_mw in {options.limits}')

    def group_of(name):
        if name in tree:
            return 'clock'
        if design.is_macro(name):
            return 'macro'
        if design.is_register(name):
            return 'sequential'
        return 'combinational'

    groups = {group: [0, 0.0, 0.0, 0.0] for group in ('clock', 'sequential', 'combinational', 'macro')}
    for name in design.cells:
        entry = groups[group_of(name)]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += power[name][index + 1]
    groups['macro'][1] += sum(macro_adder[design.cells[name][0]] / 1e3 for name in macros)
    adder_mw = sum(macro_adder[design.cells[name][0]] for name in macros)

    checks = []
    for group in groups:
        ours = milliwatts(sum(groups[group][1:]))
        theirs = figures[f'{group}_power_mw']
        checks.append((f'{group}_power_mw', ours, theirs))
    for part, index in (('internal', 1), ('switching', 2), ('leakage', 3)):
        ours = milliwatts(sum(entry[index] for entry in groups.values()))
        if part == 'internal':
            ours -= adder_mw
        checks.append((f'{part}_power_mw', ours, figures[f'{part}_power_mw']))
    checks.append(('power_mw', milliwatts(sum(sum(entry[1:]) for entry in groups.values())), figures['power_mw']))
    failures = [f'{name}: split {ours:.4f} mW, report {theirs:.4f} mW' for name, ours, theirs in checks
                if abs(ours - theirs) > max(TOLERANCE * abs(theirs), TOLERANCE_FLOOR_MW)]
    if failures:
        raise SplitError('the split does not add up to the sign-off figures within '
                         f'{TOLERANCE * 100:g}%: ' + '; '.join(failures))

    # UNITS
    named = {}
    for name in design.cells:
        unit = unit_of_name(name)
        if unit is None and (design.is_register(name) or design.is_macro(name)):
            raise SplitError(f'the register or macro {name} matches no unit rule')
        if unit is not None:
            named[name] = unit
    attributed, narrow, cycles, ties = attribute(design, tree, named)

    def row_unit(name):
        if name in tree:
            return 'clock tree'
        return named.get(name) or attributed[name]

    units = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    for name in design.cells:
        if design.is_macro(name):
            continue
        entry = units[row_unit(name)]
        entry[0] += 1
        entry[1] += name in attributed
        entry[2] += design.is_register(name)
        for index in range(3):
            entry[index + 3] += power[name][index + 1]

    # GATES AND REGISTERS
    sources = {}
    for name in design.cells:
        if design.is_register(name):
            sources[name] = clock_source(design, tree, name, CLOCK_PIN)
            if sources[name][0] is None:
                raise SplitError(f'the register {name} is clocked by no clock port')
    behind = collections.defaultdict(list)
    for name, (_, gate) in sources.items():
        if gate:
            behind[gate].append(name)
    below = collections.defaultdict(float)
    for name in tree:
        cell = tree[name][2]
        while cell is not None and not design.is_gate(cell):
            cell = tree[cell][2]
        if cell is not None and not design.is_gate(name):
            below[cell] += sum(power[name][1:])

    registers = {}
    for name in sources:
        pins = design.cells[name][1]
        output = 'QN' if 'QN' in pins else 'Q'
        edges = rate(name, CLOCK_PIN) / 2
        changes = rate(name, output)
        if changes > 1.01 * edges:
            raise SplitError(f'the output of {name} changes {changes:.4g} times a second, more than its '
                             f'{edges:.4g} clock edges')
        registers[name] = (edges, max(edges - changes, 0.0), changes, sum(power[name][1:]))

    # REPORT
    options.out.mkdir(parents=True, exist_ok=True)
    text = []
    source = options.signoff.resolve()
    text.append(f'Power split of {source}\n'
                f'netlist {options.netlist.resolve()}, workload {figures.get("workload_ns", float("nan")):.1f} ns\n'
                f'sign-off power {figures["power_mw"]:.3f} mW, of which macros {figures["macro_power_mw"]:.3f} mW '
                f'({len(macros)} macros, {adder_mw:g} mW of them from power.macro_mw), '
                f'standard cells {figures["power_mw"] - figures["macro_power_mw"]:.3f} mW\n\n')

    columns = [('group', 14, ''), ('cells', 7, 'd'), ('internal', 9, '.3f'), ('switching', 9, '.3f'),
               ('leakage', 8, '.3f'), ('total', 8, '.3f'), ('report', 8, '.3f')]
    rows = []
    for group, (count, internal, switching, leakage) in groups.items():
        rows.append((group, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(internal + switching + leakage), figures[f'{group}_power_mw']))
    rows.append(('all', sum(row[1] for row in rows), *(sum(row[index] for row in rows) for index in range(2, 6)),
                 figures['power_mw']))
    note = [f'Every group, part and the total agree with the sign-off report within {TOLERANCE * 100:g}% '
            f'(at least {TOLERANCE_FLOOR_MW:g} mW).',
            'Clock is every cell that the clock ports reach through buffers, inverters and the clock pins of',
            'gates; sequential is the flops and latches. The macro row holds power.macro_mw of each macro in',
            f'its internal power. {len(physical)} fill, decap and tap cells are not in the netlist and have no power.']
    text.append(table('1. POWER BY GROUP (mW)', columns, rows, note))
    write_tsv(options.out / 'group.tsv', columns, rows)

    columns = [('unit', 22, ''), ('cells', 7, 'd'), ('by rule', 7, 'd'), ('flops', 6, 'd'), ('internal', 9, '.3f'),
               ('switching', 9, '.3f'), ('leakage', 8, '.3f'), ('total', 8, '.3f')]
    rows = []
    for unit in sorted(units, key=unit_key):
        count, ruled, flops, internal, switching, leakage = units[unit]
        rows.append((unit, count, ruled, flops, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(internal + switching + leakage)))
    rows.append(('standard cells', *(sum(row[index] for row in rows) for index in range(1, 4)),
                 *(sum(row[index] for row in rows) for index in range(4, 8))))
    macro_parts = [sum(power[name][index] for name in macros) for index in (1, 2, 3)]
    rows.append(('SRAM macros', len(macros), 0, 0, milliwatts(macro_parts[0]) + adder_mw, milliwatts(macro_parts[1]),
                 milliwatts(macro_parts[2]), milliwatts(sum(macro_parts)) + adder_mw))
    rows.append(('all', *(sum(row[index] for row in rows[-2:]) for index in range(1, 4)),
                 *(sum(row[index] for row in rows[-2:]) for index in range(4, 8))))
    note = ['A cell takes the unit of its hierarchical name. A cell without one (repair, hold and port buffers,',
            'synthesized _N_ cells) takes the unit that most of its loads belong to: each load pin counts once,',
            'and a load that is itself such a cell passes on its own shares, so buffer chains and logic are',
            'followed to the registers, clock gates, macros and ports they feed. Scan-in and scan-enable pins',
            'count for scan and reset. A tie goes to the tied unit that drives most of the cell\'s inputs. A tie',
            'that this does not break, or loads that reach nothing, leave the cell unattributed.',
            f'"by rule" counts the cells placed by that rule; {narrow} of them were decided by a share of one half',
            f'or less ({ties} ties), and {cycles} load loops were cut. The clock tree row is the clock group of table 1.']
    text.append(table('2. POWER BY UNIT (mW)', columns, rows, note))
    write_tsv(options.out / 'unit.tsv', columns, rows)

    columns = [('clock gate', 56, ''), ('unit', 20, ''), ('flops', 6, 'd'), ('open %', 7, '.2f'),
               ('gate mW', 8, '.4f'), ('tree mW', 8, '.4f'), ('flops mW', 8, '.3f')]
    rows = []
    gates = sorted((name for name in tree if design.is_gate(name)), key=lambda name: (unit_key(named.get(name, UNATTRIBUTED)), name))
    for name in gates:
        share = rate(name, 'GCLK') / rate(name, CLOCK_PIN) if rate(name, CLOCK_PIN) else 0.0
        rows.append((name, named.get(name, UNATTRIBUTED), len(behind[name]), 100 * share,
                     milliwatts(sum(power[name][1:])), milliwatts(below[name]),
                     milliwatts(sum(registers[flop][3] for flop in behind[name]))))
    note = ['Open is the share of the clock\'s cycles that pass the gate (GCLK transitions over CLK transitions).',
            'Tree mW is the clock buffers between the gate and its flops.']
    text.append(table('3. CLOCK GATES', columns, rows, note))
    write_tsv(options.out / 'gate.tsv', columns, rows)

    columns = [('unit', 22, ''), ('clocking', 8, ''), ('flops', 6, 'd'), ('idle', 6, 'd'), ('mW', 8, '.3f'),
               ('edges/cycle', 11, '.1f'), ('held %', 7, '.1f')]
    summary = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    clock_rate = {port: 1e9 / period for port, period in periods.items()}
    for name, (edges, held, changes, watts) in registers.items():
        port, gate = sources[name]
        for key in ((named[name], 'gated' if gate else 'free'), ('all', 'gated' if gate else 'free'), ('all', 'both')):
            entry = summary[key]
            entry[0] += 1
            entry[1] += changes == 0 and edges > 0
            entry[2] += watts
            entry[3] += edges / clock_rate[port]
            entry[4] += held / clock_rate[port]
    rows = []
    for unit, clocking in sorted(summary, key=lambda key: (unit_key(key[0]) if key[0] != 'all' else (99, 0), key[1])):
        count, idle, watts, edges, held = summary[(unit, clocking)]
        rows.append((unit, clocking, count, idle, milliwatts(watts), edges, 100 * held / edges if edges else 0.0))
    note = ['Free flops are behind no clock gate. Edges/cycle is the rising edges at the flops\' clock pins in a cycle',
            'of their clock, summed. A flop changes only at an edge where D differs from its output, so the held',
            'edges are the rising edges less the output transitions, from the workload\'s toggle counts. Idle flops',
            'were clocked and never changed. mW is the flops\' own power, their clock pins included; the clock',
            'wires are charged to the tree.']
    text.append(table('4. REGISTERS BY UNIT', columns, rows, note))
    write_tsv(options.out / 'register.tsv', columns, rows)

    register_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, set()])
    for name, (edges, held, changes, watts) in registers.items():
        base = re.sub(r'\[\d+\]', '[]', re.sub(r'\$.*$', '', name))
        entry = register_groups[base]
        port, gate = sources[name]
        entry[0] += 1
        entry[1] += watts
        entry[2] += edges / clock_rate[port]
        entry[3] += held / clock_rate[port]
        entry[4].add('gated' if gate else 'free')
        entry.append(named[name])
    columns = [('register group', 63, ''), ('unit', 20, ''), ('clocking', 8, ''), ('flops', 6, 'd'),
               ('mW', 7, '.3f'), ('held %', 7, '.1f')]
    rows = []
    for base, (count, watts, edges, held, kinds, *owners) in sorted(register_groups.items(), key=lambda item: -item[1][1])[:30]:
        rows.append((base, units_text(owners), '+'.join(sorted(kinds)), count, milliwatts(watts),
                     100 * held / edges if edges else 0.0))
    text.append(table(f'4a. LARGEST REGISTER GROUPS BY POWER (30 of {len(register_groups)})', columns, rows))
    write_tsv(options.out / 'register_group.tsv', columns, rows)

    kinds = {label: [0, 0, 0.0, 0.0, 0.0] for label in [label for _, label in REPAIR_KINDS] + [CLOCK_KIND]}
    repair_units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in design.cells:
        family = design.family(name)
        if not family or not (BUFFER.match(family) or INVERTER.match(family)):
            continue
        label = CLOCK_KIND if name in tree else next((label for pattern, label in REPAIR_KINDS if pattern.match(name)), None)
        if label is None:
            continue
        entry = kinds[label]
        entry[0] += 1
        entry[1] += bool(INVERTER.match(family))
        for index in range(3):
            entry[index + 2] += power[name][index + 1]
        if label.startswith(('slew', 'hold')):
            slot = repair_units[row_unit(name)]
            offset = 0 if label.startswith('slew') else 2
            slot[offset] += 1
            slot[offset + 1] += sum(power[name][1:])
    columns = [('kind', 40, ''), ('cells', 6, 'd'), ('inverters', 9, 'd'), ('internal', 9, '.3f'),
               ('switching', 9, '.3f'), ('leakage', 8, '.4f'), ('total', 8, '.3f')]
    rows = [(label, count, inverters, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
             milliwatts(internal + switching + leakage))
            for label, (count, inverters, internal, switching, leakage) in kinds.items()]
    note = ['Buffers and inverters only, by their name, but every one in the clock tree is counted there. The',
            'synthesized ones are the _N_ buffers and inverters outside the tree.']
    text.append(table('5. BUFFERS AND INVERTERS BY KIND (mW)', columns, rows, note))
    write_tsv(options.out / 'repair.tsv', columns, rows)
    columns = [('unit', 22, ''), ('slew cells', 10, 'd'), ('slew mW', 8, '.3f'), ('hold cells', 10, 'd'),
               ('hold mW', 8, '.3f')]
    rows = [(unit, slew, milliwatts(slew_watts), hold, milliwatts(hold_watts))
            for unit, (slew, slew_watts, hold, hold_watts) in sorted(repair_units.items(), key=lambda item: unit_key(item[0]))]
    text.append(table('5a. SLEW AND HOLD REPAIR BY UNIT', columns, rows))
    write_tsv(options.out / 'repair_unit.tsv', columns, rows)

    def gated(name):
        cell = tree[name][2]
        while cell is not None:
            if design.is_gate(cell):
                return True
            cell = tree[cell][2]
        return False

    kind_order = ['gate', 'buffer', 'inverter', 'other']
    levels = {}
    for name, (port, level, _) in tree.items():
        family = design.family(name) or ''
        kind = 'gate' if design.is_gate(name) else 'buffer' if BUFFER.match(family) \
            else 'inverter' if INVERTER.match(family) else 'other'
        key = (list(periods).index(port), port, level, kind_order.index(kind), gated(name), kind)
        entry = levels.setdefault(key, [0, collections.Counter(), 0.0, 0.0, 0.0, collections.Counter()])
        entry[0] += 1
        entry[1][size_of(design.cells[name][0])] += 1
        for index in range(3):
            entry[index + 2] += power[name][index + 1]
        for net in design.output_nets(name):
            for load, pin_name in design.loads.get(net, []):
                if load == 'port':
                    entry[5]['port'] += 1
                elif load in tree:
                    entry[5]['gate' if design.is_gate(load) else 'buffer'] += 1
                elif design.is_macro(load):
                    entry[5]['macro'] += 1
                elif design.is_register(load):
                    entry[5]['flop'] += 1
                else:
                    entry[5]['other'] += 1
    columns = [('clock', 8, ''), ('level', 5, 'd'), ('kind', 8, ''), ('below', 5, ''), ('cells', 5, 'd'),
               ('sizes', 42, ''), ('internal', 8, '.3f'), ('switching', 9, '.3f'), ('loads', 34, '')]
    rows = []
    for key in sorted(levels):
        _, port, level, _, below_gate, kind = key
        count, sizes, internal, switching, leakage, loads = levels[key]
        rows.append((port, level, kind, 'gate' if below_gate else '', count,
                     ' '.join(f'{size}:{number}' for size, number in sorted(sizes.items())),
                     milliwatts(internal), milliwatts(switching),
                     ' '.join(f'{load}:{number}' for load, number in sorted(loads.items()))))
    note = ['Level 1 is the cell on the clock port\'s net. A gate counts as a level of its own, and the buffers',
            'below it go on counting ("below" marks them). Switching power is that of the wires and pins each',
            'level drives. The port\'s own net is charged to no cell.']
    text.append(table('6. CLOCK TREE BY LEVEL (mW)', columns, rows, note))
    write_tsv(options.out / 'tree.tsv', columns, rows)

    (options.out / 'split.rpt').write_text(''.join(text))
    print(f'power split: {len(design.cells)} cells, groups agree with the sign-off report within '
          f'{TOLERANCE * 100:g}%, {options.out / "split.rpt"}')


if __name__ == '__main__':
    try:
        main()
    except SplitError as error:
        print(f'power split: FAIL: {error}', file=sys.stderr)
        sys.exit(1)
