#!/usr/bin/env python3
"""Share of each level's flops behind a clock gate, from its netlist."""

import argparse
import sys

import cell_models
import netlist


def clock_source(level, cells, net):
    """What drives a clock net, seen through buffers and inverters: a gate, a port or other logic."""
    for _ in range(256):
        drivers = level.drivers.get(net, [])
        if not drivers:
            return ("port", level.inputs[net]) if net in level.inputs else ("open", net)
        instance, _pin = drivers[0]
        if instance.master in cells.gates:
            return "gate", instance.name
        kind = cells.kinds.get(instance.master)
        if not kind:
            return "logic", instance.name
        net = level.root(instance.pins[kind[1]][0])
    return "loop", net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--level", action="append", required=True, help="module to count, repeatable")
    parser.add_argument("--minimum", type=float, required=True, help="least share in percent")
    parser.add_argument("--spare-flops", action="append", default=[], metavar="LEVEL=COUNT",
                        help="spare flops that the level's layout places, repeatable")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    placed = dict(entry.split("=", 1) for entry in options.spare_flops)
    cells = cell_models.Cells(options.liberty)
    modules = netlist.read(*options.netlists)
    failures = 0
    for name in options.level:
        if name not in modules:
            sys.exit(f"FAIL  no module {name} in {' '.join(options.netlists)}")
        if not placed.get(name, "").isdigit():
            sys.exit(f"FAIL  no count of the spare flops placed in {name}")
        blocks = {other: module for other, module in modules.items() if other != name}
        level = netlist.Level(modules[name], cells, blocks)
        sources = {}
        free = {}
        spares = {}
        for instance in modules[name].instances:
            if instance.master not in cells.flops:
                continue
            clock = next((instance.pins[pin] for pin in ("CLK", "CLK_N") if pin in instance.pins), None)
            if not clock:
                sys.exit(f"FAIL  flop {instance.name} has no clock pin")
            kind, source = clock_source(level, cells, level.root(clock[0]))
            sources[kind] = sources.get(kind, 0) + 1
            if kind != "gate":
                free.setdefault(f"{kind} {source}", []).append(instance.name)
            if instance.name.startswith("spare_"):
                spares.setdefault((kind, source), []).append(instance.name)
        flops = sum(sources.values())
        gated = sources.get("gate", 0)
        share = 100.0 * gated / flops if flops else 0.0
        good = flops > 0 and share >= options.minimum
        failures += not good
        print(f"{'pass' if good else 'FAIL'}  {name}: {gated} of {flops} flops behind clock gates, "
              f"{share:.1f}% (at least {options.minimum:.0f}%)")
        for source, names in sorted(free.items(), key=lambda item: -len(item[1])):
            print(f"info    {len(names)} clocked from {source}, such as {names[0]}")

        # Spare flops count in the share like any other flop.
        found = sum(len(names) for names in spares.values())
        gated_spares = sum(len(names) for (kind, _), names in spares.items() if kind == "gate")
        if found != int(placed[name]):
            failures += 1
            print(f"FAIL  {name}: {found} spare flops in the netlist, {placed[name]} placed")
        elif found:
            print(f"info    {found} spare flops, counted above: {gated_spares} behind clock gates, "
                  f"{found - gated_spares} not")
        for (kind, source), names in sorted(spares.items()):
            print(f"info      {kind} {source}: {', '.join(sorted(names))}")
    print(f"{'FAIL' if failures else 'PASS'}  share of flops behind clock gates")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (netlist.NetlistError, ValueError, OSError) as error:
        print(f"FAIL  clock gating: {error}")
        sys.exit(2)
