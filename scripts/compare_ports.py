#!/usr/bin/env python3
"""Port slack tables of scripts/port_timing.tcl against each other

usage: compare_ports.py REFERENCE TABLE TOLERANCE_NS LABEL [SKIPPED_PORT ... REASON]
"""
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f'FAIL  unreadable line {number} of {path}: {line.strip()}')
            values = []
            for field in fields[1:]:
                if field == 'none':
                    values.append(None)
                else:
                    try:
                        values.append(float(field))
                    except ValueError:
                        raise SystemExit(f'FAIL  unreadable line {number} of {path}: {line.strip()}')
            table[fields[0]] = values
    if not table:
        raise SystemExit(f'FAIL  {path} is empty')
    return table


def main():
    if len(sys.argv) < 5 or len(sys.argv) == 6:
        raise SystemExit(__doc__)
    reference, table, tolerance, label = read(sys.argv[1]), read(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    skipped, reason = sys.argv[5:-1], sys.argv[-1] if len(sys.argv) > 5 else ''
    for port in skipped:
        if port not in reference:
            raise SystemExit(f'FAIL  {label}: no port {port} to leave out')
        print(f'note  {label}: {port} not compared, {reason}')
        reference.pop(port)
        table.pop(port, None)
    problems = []
    worst = {'setup': (0.0, ''), 'hold': (0.0, '')}
    timed = 0
    for port in sorted(set(reference) | set(table)):
        if port not in reference or port not in table:
            problems.append(f'{port} only in {"the reference" if port in reference else "the table"}')
            continue
        for kind, expected, found in zip(('setup', 'hold'), reference[port], table[port]):
            if (expected is None) != (found is None):
                problems.append(f'{port} {kind}: {expected} against {found}')
                continue
            if expected is None:
                continue
            timed += 1
            difference = found - expected
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
            if abs(difference) > tolerance:
                problems.append(f'{port} {kind}: {found:.4f} against {expected:.4f} ns')
    figures = ', '.join(f'{kind} off by at most {value:+.4f} ns ({port or "-"})' for kind, (value, port) in worst.items())
    if problems:
        print(f'FAIL  {label}: {len(problems)} ports beyond {tolerance} ns or unmatched, {problems[:4]}; {figures}')
        sys.exit(1)
    print(f'PASS  {label}: {len(reference)} ports, {timed} slacks within {tolerance} ns; {figures}')


if __name__ == '__main__':
    main()
