"""Cell counts of units synthesized alone, and the cells of each lane by function.

A register keeps its RTL name through synthesis. Every other cell is given to the registers whose
inputs it drives, through logic only, and split evenly where it drives several groups.
usage: unit_cells.py UNITS_DIR LANE_GROUPS
"""
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK'}
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)


def results(folder):
    figures = {}
    for line in (folder / 'results.rpt').read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ('cells', 'registers'):
            figures[words[0]] = int(words[1])
    if set(figures) != {'cells', 'registers'}:
        sys.exit(f'unit_cells: {folder}/results.rpt has no cell or register count')
    return figures


def by_function(netlist, groups):
    driver = {}
    inputs = {}
    master = {}
    for match in INSTANCE.finditer(netlist.read_text()):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        master[name] = cell
        inputs[name] = []
        for pin, net in PIN.findall(body):
            if pin in OUTPUT_PINS:
                driver[net.strip()] = name
            else:
                inputs[name].append((pin, net.strip()))
    if not master:
        sys.exit(f'unit_cells: no cells read from {netlist}')

    def is_register(name):
        return master[name].startswith(('DFF', 'SDF', 'ICG'))

    def group_of(name):
        base = re.sub(r'\[\d+\]', '', re.sub(r'\$.*', '', name.lstrip('\\')))
        for group, pattern in groups:
            if pattern.search(base):
                return group
        sys.exit(f'unit_cells: register {name} matches no group')

    feeds = collections.defaultdict(set)
    for name in master:
        if not is_register(name):
            continue
        group = group_of(name)
        stack = [net for pin, net in inputs[name] if pin in ('D', 'ENA')]
        seen = set()
        while stack:
            cell = driver.get(stack.pop())
            if cell is None or cell in seen or is_register(cell):
                continue
            seen.add(cell)
            feeds[cell].add(group)
            stack.extend(net for pin, net in inputs[cell])
    logic = collections.Counter()
    registers = collections.Counter()
    for name in master:
        if is_register(name):
            registers[group_of(name)] += 1
        elif feeds[name]:
            for group in feeds[name]:
                logic[group] += 1.0 / len(feeds[name])
        else:
            logic['(drives no register)'] += 1
    return logic, registers, len(master)


def main():
    folder = pathlib.Path(sys.argv[1])
    groups = []
    for line in pathlib.Path(sys.argv[2]).read_text().splitlines():
        line = line.split('#')[0].strip()
        if line:
            name, pattern = line.split(None, 1)
            groups.append((name, re.compile(pattern)))

    units = sorted(path for path in folder.iterdir() if (path / 'results.rpt').is_file())
    if not units:
        sys.exit(f'unit_cells: no synthesized unit in {folder}')
    print('UNITS')
    print(f"{'unit':16s} {'cells':>8s} {'registers':>10s}")
    lane_total = 0
    for unit in units:
        figures = results(unit)
        print(f"{unit.name:16s} {figures['cells']:8d} {figures['registers']:10d}")
        if unit.name.startswith('lane_'):
            lane_total += figures['cells']
    print(f"{'lanes together':16s} {lane_total:8d}")

    for unit in units:
        if not unit.name.startswith('lane_'):
            continue
        logic, registers, total = by_function(unit / 'iht.v', groups)
        print()
        print(f'{unit.name.upper()} BY FUNCTION')
        print(f"{'function':22s} {'logic':>7s} {'registers':>10s} {'cells':>7s}")
        names = sorted(set(logic) | set(registers), key=lambda g: -(logic[g] + registers[g]))
        for name in names:
            print(f"{name:22s} {logic[name]:7.0f} {registers[name]:10d} {logic[name] + registers[name]:7.0f}")
        if round(sum(logic.values())) + sum(registers.values()) != total:
            sys.exit(f'unit_cells: {unit.name} parts do not add up to {total}')
        print(f"{'all':22s} {sum(logic.values()):7.0f} {sum(registers.values()):10d} {total:7d}")


main()
