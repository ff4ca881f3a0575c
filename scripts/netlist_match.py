#!/usr/bin/env python3
"""Netlist written from a routed layout against the proven netlist

usage: netlist_match.py LAYOUT_NETLIST PROVEN_NETLIST MODULE
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

DIODE = 'sg13g2_antennanp'


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    layout_path, proven_path, name = sys.argv[1:]
    try:
        layout = netlist.read(layout_path).get(name)
        proven = netlist.read(proven_path).get(name)
    except netlist.NetlistError as error:
        raise SystemExit(f'FAIL  netlist {name}: {error}')
    if layout is None or proven is None:
        raise SystemExit(f'FAIL  netlist {name}: module missing from {layout_path if layout is None else proven_path}')
    problems = []
    if layout.ports != proven.ports:
        problems.append('the ports differ')
    layout_instances = {instance.name: instance for instance in layout.instances}
    proven_instances = {instance.name: instance for instance in proven.instances}
    for instance in proven.instances:
        other = layout_instances.get(instance.name)
        if other is None:
            problems.append(f'{instance.name} ({instance.master}) missing')
        elif other.master != instance.master:
            problems.append(f'{instance.name} is {other.master}, proven {instance.master}')
        elif other.pins != instance.pins:
            problems.append(f'{instance.name} ({instance.master}) is connected otherwise')
    extra = [instance for instance in layout.instances if instance.name not in proven_instances]
    others = [instance for instance in extra if instance.master != DIODE]
    problems += [f'{instance.name} ({instance.master}) more' for instance in others]
    # a diode hangs on a net that the proven netlist has
    proven_nets = {bit for instance in proven.instances for bits in instance.pins.values() for bit in bits}
    proven_nets |= {bit for _, bits in proven.ports.values() for bit in bits}
    problems += [f'{instance.name} on a net that the proven netlist lacks' for instance in extra
                 if instance.master == DIODE
                 and not all(bit in proven_nets for bits in instance.pins.values() for bit in bits)]
    if problems:
        print(f'FAIL  netlist {name}: {len(problems)} differences from the proven netlist: {problems[:5]}')
        sys.exit(1)
    print(f'PASS  netlist {name}: the {len(proven.instances)} instances of the proven netlist, '
          f'same cells and nets, and {len(extra)} antenna diodes more')


if __name__ == '__main__':
    main()
