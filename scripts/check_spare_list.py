#!/usr/bin/env python3
"""Hand-off list of spare cells against the levels' DEF files

usage: check_spare_list.py STDCELL_LEF LIST LEVEL=DEF...

Every spare_ cell of a level's DEF but the spare_antenna_ diodes must have
exactly one line in the list, with the same cell, place, group, tie net and
clock leaf.
"""
import csv
import re
import sys

HEADER = ['instance', 'cell', 'x_um', 'y_um', 'orientation', 'group', 'tie_net', 'clock_leaf', 'level']
FIELDS = HEADER[1:-1]


class CheckError(Exception):
    pass


def pin_directions(path):
    """Signal pin directions of each cell in a LEF, supply pins left out"""
    cells = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                cell = words[1]
                cells[cell] = {}
            elif words[0] == 'PIN' and cell:
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin:
                cells[cell][pin] = words[1]
            elif words[0] == 'USE' and pin and words[1] in ('POWER', 'GROUND'):
                cells[cell][pin] = 'SUPPLY'
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    if not cells:
        raise CheckError(f'no cell in {path}')
    return cells


def section(text, name, path):
    start = re.search(rf'^{name} \d+ ;$', text, re.M)
    end = text.find(f'\nEND {name}\n')
    if not start or end < start.end():
        raise CheckError(f'no {name} section in {path}')
    return text[start.end():end]


def statements(body):
    for statement in body.split(';'):
        statement = statement.strip()
        if statement:
            if not statement.startswith('- '):
                raise CheckError(f'unparsed statement "{statement[:60]}"')
            yield statement[2:]


def read_def(path):
    """Spare cells of a DEF: name -> (cell, x, y, orientation), the nets on
    their pins, and the database units"""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;$', text, re.M)
    if not units:
        raise CheckError(f'no units in {path}')
    placed = re.compile(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
    spares = {}
    for statement in statements(section(text, 'COMPONENTS', path)):
        words = statement.split()
        name, cell = words[0], words[1]
        if not name.startswith('spare_') or name.startswith('spare_antenna_'):
            continue
        place = placed.search(statement)
        spares[name] = (cell, int(place[1]), int(place[2]), place[3]) if place else (cell, None, None, 'unplaced')
    pins = {}
    for statement in statements(section(text, 'NETS', path)):
        net, _, rest = statement.partition(' ')
        connections = rest.split('+', 1)[0]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections):
            if instance in spares:
                pins[(instance, pin)] = net
    return spares, pins, int(units[1])


def database_entries(spares, pins, cells):
    """The list's fields of each spare as the DEF gives them"""
    entries = {}
    for name, (cell, x, y, orientation) in spares.items():
        if cell not in cells:
            raise CheckError(f'{name}: cell {cell} is not in the LEF')
        group = re.match(r'spare_(\d\d)_', name)
        tie_nets = set()
        clock_leaf = ''
        for pin, direction in cells[cell].items():
            if direction != 'INPUT' and pin != 'L_LO':
                continue
            net = pins.get((name, pin), f'{pin} open')
            if pin == 'CLK':
                clock_leaf = net
            else:
                tie_nets.add(net)
        entries[name] = {
            'cell': cell,
            'x_um': x,
            'y_um': y,
            'orientation': orientation,
            'group': group[1] if group else '',
            'tie_net': ' '.join(sorted(tie_nets)),
            'clock_leaf': clock_leaf,
        }
    return entries


def read_list(path, levels):
    with open(path, newline='') as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        raise CheckError(f'{path} does not start with the header {",".join(HEADER)}')
    entries = {level: {} for level in levels}
    problems = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER):
            problems.append(f'line {number} has {len(row)} fields, not {len(HEADER)}')
            continue
        entry = dict(zip(HEADER, row))
        level, name = entry['level'], entry['instance']
        if level not in entries:
            problems.append(f'line {number}: {name} of an unknown level "{level}"')
        elif name in entries[level]:
            problems.append(f'line {number}: {name} listed twice for the {level}')
        else:
            try:
                entry['x_um'] = float(entry['x_um'])
                entry['y_um'] = float(entry['y_um'])
            except ValueError:
                problems.append(f'line {number}: {name} has no number for its place')
                continue
            entries[level][name] = entry
    if len(rows) < 2:
        raise CheckError(f'{path} lists no spare')
    return entries, problems


def compare(level, listed, database, units):
    missing = sorted(set(database) - set(listed))
    extra = sorted(set(listed) - set(database))
    differences = []
    for name in sorted(set(database) & set(listed)):
        have, want = listed[name], database[name]
        for field in FIELDS:
            if field in ('x_um', 'y_um'):
                same = want[field] is not None and round(have[field] * units) == want[field]
                shown = f'{have[field]:.3f}', 'none' if want[field] is None else f'{want[field] / units:.3f}'
            else:
                same = have[field] == want[field]
                shown = have[field], want[field]
            if not same:
                differences.append(f'{name} {field} "{shown[0]}" (database "{shown[1]}")')
    failed = False
    for count, text, names in ((len(missing), 'spares of the database missing from the list', missing),
                               (len(extra), 'entries not in the database', extra),
                               (len(differences), 'fields that differ from the database', differences)):
        if count:
            print(f'FAIL  spare list {level}: {count} {text}: {"; ".join(names[:5])}')
            failed = True
    if not database:
        print(f'FAIL  spare list {level}: no spare in the database')
        failed = True
    if not failed:
        flops = sum(1 for entry in database.values() if entry['clock_leaf'])
        print(f'PASS  spare list {level}: the {len(database)} spares of the database ({flops} flops), '
              f'each listed once with its cell, place, group, tie net and clock leaf')
    return not failed


def main():
    if len(sys.argv) < 4 or not all('=' in argument for argument in sys.argv[3:]):
        raise SystemExit(__doc__)
    lef_path, list_path = sys.argv[1:3]
    levels = dict(argument.split('=', 1) for argument in sys.argv[3:])
    try:
        cells = pin_directions(lef_path)
        listed, problems = read_list(list_path, levels)
        passed = not problems
        if problems:
            print(f'FAIL  spare list: {len(problems)} lines of the list not read: {"; ".join(problems[:5])}')
        for level, path in levels.items():
            spares, pins, units = read_def(path)
            database = database_entries(spares, pins, cells)
            passed = compare(level, listed[level], database, units) and passed
    except (CheckError, OSError) as error:
        print(f'FAIL  spare list: {error}')
        sys.exit(1)
    if not passed:
        print(f'FAIL  spare list {list_path} against {", ".join(levels.values())}')
        sys.exit(1)
    print(f'PASS  spare list {list_path}')


if __name__ == '__main__':
    main()
