#!/usr/bin/env python3
"""Scan chains of a layout netlist, from scan_in to scan_out."""

import argparse
import re
import sys

import cell_models
import netlist


def successors(level, cells, net):
    """Scan steps reachable from a net through buffers and inverters."""
    found = []
    front = [(net, False)]
    seen = set()
    while front:
        net, inverted = front.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for port in level.outputs.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, inverted))
        for instance, pin in level.loads.get(net, []):
            kind = cells.kinds.get(instance.master)
            if pin == "SCD":
                found.append(("flop", instance, inverted))
            elif kind:
                output = instance.pins.get(kind[2])
                if output:
                    front.append((level.root(output[0]), inverted ^ (kind[0] == "inverter")))
            elif match := re.fullmatch(r"scan_in\[(\d+)\]", pin):
                found.append(("block", (instance, int(match.group(1))), inverted))
    return found


def follow(level, cells, chain, block_chains):
    """Flops, blocks passed, inversion, end and last element of the chain from scan_in[chain]."""
    start = f"scan_in[{chain}]" if f"scan_in[{chain}]" in level.module.ports["scan_in"][1] else "scan_in"
    net = level.root(start)
    flops = 0
    passed = []
    inverted = False
    last = start
    seen = set()
    while True:
        if net in seen:
            return flops, passed, inverted, "a loop", last
        seen.add(net)
        found = successors(level, cells, net)
        if len(found) != 1:
            names = ", ".join(str(item[1] if item[0] != "flop" else item[1].name) for item in found[:4])
            return flops, passed, inverted, f"{len(found)} successors after {flops} flops ({names})", last
        kind, item, flip = found[0]
        inverted ^= flip
        if kind == "port":
            return flops, passed, inverted, item, last
        if kind == "flop":
            flops += 1
            last = item.name
            output = item.pins.get("Q")
            if not output:
                output = item.pins.get("Q_N")
                inverted = not inverted
        else:
            instance, inner = item
            length, inner_inverted = block_chains[instance.master][inner]
            flops += length
            inverted ^= inner_inverted
            passed.append(f"{instance.name}/{inner}")
            last = f"{instance.name}/scan_out[{inner}]"
            bits = instance.pins.get("scan_out", [])
            output = [bits[len(bits) - 1 - inner]] if len(bits) > inner else None
        if not output:
            return flops, passed, inverted, "an open scan output", last
        net = level.root(output[0])


def chains_of(level, cells, block_chains):
    count = len(level.module.ports["scan_in"][1])
    return [follow(level, cells, chain, block_chains) for chain in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True, help="module whose chains are wanted")
    parser.add_argument("--plusargs", help="write the chain lengths here, for the shift bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    cells = cell_models.Cells(options.liberty)
    modules = netlist.read(*options.netlists)
    if options.top not in modules:
        sys.exit(f"FAIL  no module {options.top} in {' '.join(options.netlists)}")

    # Blocks below the top first, so that a chain passing one knows its length.
    block_chains = {}
    blocks = {name: module for name, module in modules.items() if name != options.top}
    for name, module in blocks.items():
        level = netlist.Level(module, cells, {})
        block_chains[name] = []
        for chain, (flops, _, inverted, end, _) in enumerate(chains_of(level, cells, {})):
            if end != f"scan_out[{chain}]":
                sys.exit(f"FAIL  {name} chain {chain} ends at {end}")
            block_chains[name].append((flops, inverted))

    level = netlist.Level(modules[options.top], cells, blocks)
    failures = 0
    plusargs = []
    results = chains_of(level, cells, block_chains)
    for chain, (flops, passed, inverted, end, last) in enumerate(results):
        good = end == f"scan_out[{chain}]" and flops > 0
        failures += not good
        through = f", through {' '.join(passed)}" if passed else ""
        print(f"{'pass' if good else 'FAIL'}  {options.top} chain {chain}: {flops} flops{through}"
              f"{', inverted' if inverted else ''}, ends at {end} after {last}")
        plusargs += [f"+length{chain}={flops}", f"+invert{chain}={int(inverted)}"]
    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write("\n".join([f"+chains={len(results)}"] + plusargs) + "\n")
    print(f"{'FAIL' if failures else 'PASS'}  {options.top} scan chains from scan_in to scan_out")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (netlist.NetlistError, ValueError, OSError) as error:
        print(f"FAIL  scan chains: {error}")
        sys.exit(2)
