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


def follow(level, cells, chain, block_chains, members):
    """Flops, blocks passed, inversion, end and last element of the chain from scan_in[chain].

    The level's own flops on the chain are added to members.
    """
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
            members.add(item.name)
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


def chains_of(level, cells, block_chains, members):
    count = len(level.module.ports["scan_in"][1])
    return [follow(level, cells, chain, block_chains, members) for chain in range(count)]


class Ties:
    """Clear functions of the flops and the tie cells' values, from Liberty."""

    def __init__(self, paths):
        self.clears = {}
        self.values = {}
        for path in paths:
            with open(path) as handle:
                library = cell_models.parse_liberty(handle.read())
            for group in library.find("library"):
                for cell in group.find("cell"):
                    name = cell.arguments[0]
                    storage = cell.find("ff")
                    if storage and "clear" in storage[0].attributes:
                        self.clears.setdefault(name, cell_models.verilog_expression(storage[0].attributes["clear"]))
                    pins = cell.find("pin")
                    if len(pins) == 1 and pins[0].attributes.get("function") in ("0", "1"):
                        self.values.setdefault(name, pins[0].attributes["function"])

    def value(self, level, bits):
        """0 or 1 where a pin is tied to a constant or a tie cell, else None."""
        if len(bits) != 1:
            return None
        bit = level.root(bits[0])
        if bit in ("1'b0", "1'b1"):
            return bit[-1]
        drivers = level.drivers.get(bit, [])
        if len(drivers) == 1 and drivers[0][0].master in self.values:
            return self.values[drivers[0][0].master]
        return None

    def held_in_reset(self, level, instance):
        """Whether the flop's clear is asserted by the constants on its pins."""
        clear = self.clears.get(instance.master)
        if not clear or "^" in clear:
            return False
        text = clear
        for pin in sorted(set(re.findall(r"[A-Za-z_]\w*", clear)), key=len, reverse=True):
            value = self.value(level, instance.pins.get(pin, []))
            if value is None:
                return False
            text = re.sub(rf"\b{pin}\b", "True" if value == "1" else "False", text)
        text = text.replace("1'b0", "False").replace("1'b1", "True")
        return bool(eval(text.replace("~", " not ").replace("&", " and ").replace("|", " or "), {"__builtins__": {}}))


def off_chains(name, level, cells, ties, members, placed):
    """Flops of the level on no chain: spares are listed with their reason, any other fails."""
    left = [instance for instance in level.module.instances
            if instance.master in cells.flops and instance.name not in members]
    spares = sorted(instance.name for instance in left if instance.name.startswith("spare_"))
    others = sorted(instance.name for instance in left if not instance.name.startswith("spare_"))
    loose = sorted(instance.name for instance in left
                   if instance.name.startswith("spare_") and not ties.held_in_reset(level, instance))
    failures = 0
    if others:
        failures += 1
        print(f"FAIL  {name}: flops on no chain that are not spares: {len(others)} ({', '.join(others[:10])})")
    if loose:
        failures += 1
        print(f"FAIL  {name}: spare flops not held in reset: {len(loose)} ({', '.join(loose[:10])})")
    if len(spares) != placed:
        failures += 1
        print(f"FAIL  {name}: {len(spares)} spare flops in the netlist off the chains, {placed} placed")
    print(f"{'FAIL' if failures else 'pass'}  {name}: {len(members)} of its {len(members) + len(left)} flops on chains, "
          f"{len(spares)} spare flops and {len(others)} other flops on none")
    if spares:
        print(f"info    spare flops on no chain, kept for metal-only ECOs and held in reset: {', '.join(spares)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True, help="module whose chains are wanted")
    parser.add_argument("--plusargs", help="write the chain lengths here, for the shift bench")
    parser.add_argument("--spare-flops", type=int, required=True, help="spare flops that the top's layout places")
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
        for chain, (flops, _, inverted, end, _) in enumerate(chains_of(level, cells, {}, set())):
            if end != f"scan_out[{chain}]":
                sys.exit(f"FAIL  {name} chain {chain} ends at {end}")
            block_chains[name].append((flops, inverted))

    level = netlist.Level(modules[options.top], cells, blocks)
    failures = 0
    plusargs = []
    members = set()
    results = chains_of(level, cells, block_chains, members)
    for chain, (flops, passed, inverted, end, last) in enumerate(results):
        good = end == f"scan_out[{chain}]" and flops > 0
        failures += not good
        through = f", through {' '.join(passed)}" if passed else ""
        print(f"{'pass' if good else 'FAIL'}  {options.top} chain {chain}: {flops} flops{through}"
              f"{', inverted' if inverted else ''}, ends at {end} after {last}")
        plusargs += [f"+length{chain}={flops}", f"+invert{chain}={int(inverted)}"]
    failures += off_chains(options.top, level, cells, Ties(options.liberty), members, options.spare_flops)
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
