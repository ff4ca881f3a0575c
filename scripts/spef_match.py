#!/usr/bin/env python3
"""Net capacitance of a SPEF file against sign-off's extraction

usage: spef_match.py SPEF REFERENCE TOLERANCE_FF TOLERANCE_PCT LABEL
"""
import re
import sys

UNITS = {'PF': 1.0, 'FF': 1e-3, 'NF': 1e3}


def read(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    unit = re.search(r'^\*C_UNIT\s+(\S+)\s+(\S+)\s*$', text, re.M)
    if not design or not unit or unit.group(2).upper() not in UNITS:
        raise SystemExit(f'FAIL  {path}: no design name or readable C_UNIT')
    scale = float(unit.group(1)) * UNITS[unit.group(2).upper()]
    names = {}
    start = text.find('*NAME_MAP')
    if start >= 0:
        end = re.compile(r'^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)\b', re.M).search(text, start)
        for index, name in re.findall(r'^(\*\d+)\s+(\S+)', text[start:end.start() if end else len(text)], re.M):
            names[index] = name.replace('\\', '')
    nets = {}
    for index, value in re.findall(r'^\*D_NET\s+(\S+)\s+(\S+)\s*$', text, re.M):
        nets[names.get(index, index).replace('\\', '')] = float(value) * scale
    if not nets:
        raise SystemExit(f'FAIL  {path}: no nets')
    if text.count('*D_NET') != len(nets):
        raise SystemExit(f'FAIL  {path}: {text.count("*D_NET") - len(nets)} unreadable or repeated *D_NET lines')
    return design.group(1), nets


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    path, reference_path, tolerance_ff, tolerance_pct, label = sys.argv[1:]
    tolerance_ff, tolerance_pct = float(tolerance_ff), float(tolerance_pct)
    design, nets = read(path)
    reference_design, reference = read(reference_path)
    problems = []
    if design != reference_design:
        problems.append(f'design {design} against {reference_design}')
    only_here = sorted(set(nets) - set(reference))
    only_there = sorted(set(reference) - set(nets))
    if only_here or only_there:
        problems.append(f'{len(only_here)} nets only in the hand-off file ({only_here[:3]}), '
                        f'{len(only_there)} only in the reference ({only_there[:3]})')
    worst = (0.0, '')
    beyond = []
    for name in set(nets) & set(reference):
        difference = (nets[name] - reference[name]) * 1e3
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if abs(difference) > max(tolerance_ff, tolerance_pct / 100 * reference[name] * 1e3):
            beyond.append(f'{name} {nets[name] * 1e3:.3f} against {reference[name] * 1e3:.3f} fF')
    if beyond:
        problems.append(f'{len(beyond)} nets beyond {tolerance_ff} fF and {tolerance_pct}% ({beyond[:3]})')
    total, reference_total = sum(nets.values()), sum(reference.values())
    figures = (f'{len(nets)} nets, total {total:.3f} pF against {reference_total:.3f} pF, '
               f'largest difference {worst[0]:+.4f} fF ({worst[1] or "-"})')
    if problems:
        print(f'FAIL  {label}: {"; ".join(problems)}; {figures}')
        sys.exit(1)
    print(f'PASS  {label}: {figures}')


if __name__ == '__main__':
    main()
