#!/usr/bin/env python3
"""Flops cleared asynchronously by a reset that reach the controls of storage the reset keeps."""

import argparse
import re
import sys

import cell_models
import netlist

CONSTANTS = ("1'b0", "1'b1")


class Library:
    """Pin directions and the role of every cell in the Liberty files."""

    def __init__(self, paths):
        self.directions = {}
        self.combinational = set()
        self.flops = {}          # cell -> (clock pins, asynchronous pins, data pins)
        self.gates = {}          # cell -> (clock pin, enable pins)
        for path in paths:
            with open(path) as handle:
                library = cell_models.parse_liberty(handle.read())
            for group in library.find("library"):
                for cell in group.find("cell"):
                    self.add(cell)

    def add(self, cell):
        name = cell.arguments[0]
        if name in self.directions:
            return
        pins = {}
        cell_models.collect_pins(cell, None, pins)
        self.directions[name] = pins
        storage = cell.find("ff") + cell.find("latch")
        if "clock_gating_integrated_cell" in cell.attributes:
            clock = [pin.arguments[0] for pin in cell.find("pin") if pin.attributes.get("clock_gate_clock_pin") == "true"]
            enables = [pin.arguments[0] for pin in cell.find("pin")
                       if pin.attributes.get("clock_gate_enable_pin") == "true"
                       or pin.attributes.get("clock_gate_test_pin") == "true"]
            self.gates[name] = (clock[0], enables)
        elif cell.find("ff"):
            group = cell.find("ff")[0]
            clocks = pin_names(group.attributes.get("clocked_on", ""))
            asynchronous = set()
            for key in ("clear", "preset"):
                asynchronous |= pin_names(group.attributes.get(key, ""))
            self.flops[name] = (clocks, asynchronous, pin_names(group.attributes.get("next_state", "")))
        elif not storage and not cell.find("statetable") and not cell.find("memory"):
            outputs = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "output"]
            if outputs and all("function" in pin.attributes for pin in outputs):
                self.combinational.add(name)


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


class Design:
    """Drivers and loads of every net bit of one level, with assigns folded."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            left, right = root(left), root(right)
            if left != right:
                alias[left] = right
        self.root = root
        self.drivers = {}
        self.loads = {}
        self.inputs = {}
        for direction, bits in module.ports.values():
            if direction == "input":
                for bit in bits:
                    self.inputs[root(bit)] = bit
        for instance in module.instances:
            directions = library.directions.get(instance.master)
            for pin, bit in self.bits(instance):
                net = root(bit)
                base = pin.split("[")[0]
                if directions is None or directions.get(base) == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                elif directions.get(base) == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))

    @staticmethod
    def bits(instance):
        for pin, bits in instance.pins.items():
            for index, bit in enumerate(bits):
                yield (pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"), bit

    def pin_nets(self, instance, names):
        return [(pin, self.root(bit)) for pin, bit in self.bits(instance) if pin.split("[")[0] in names]

    def outputs(self, instance):
        directions = self.library.directions.get(instance.master, {})
        return [self.root(bit) for pin, bit in self.bits(instance) if directions.get(pin.split("[")[0]) == "output"]

    def inputs_of(self, instance):
        directions = self.library.directions.get(instance.master, {})
        return [self.root(bit) for pin, bit in self.bits(instance) if directions.get(pin.split("[")[0]) == "input"]


def reset_sources(design, library, port):
    """Flops whose asynchronous pins lie on the port's tree, through logic and through such flops."""
    start = design.root(port)
    seen = {start}
    front = [start]
    sources = {}
    while front:
        net = front.pop()
        for instance, pin in design.loads.get(net, []):
            following = []
            if instance.master in library.combinational:
                following = design.outputs(instance)
            elif instance.master in library.flops and pin in library.flops[instance.master][1]:
                sources.setdefault(instance.name, pin)
                following = design.outputs(instance)
            for output in following:
                if output not in seen and output not in CONSTANTS:
                    seen.add(output)
                    front.append(output)
    return sources, seen


def clock_gates(design, library, instance):
    """Clock gates on a flop's clock path, walked back through buffers and inverters."""
    found = []
    clocks = library.flops[instance.master][0]
    for _pin, net in design.pin_nets(instance, clocks):
        for _ in range(64):
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                break
            driver, _output = drivers[0]
            if driver.master in library.gates:
                found.append(driver)
                clock, _enables = library.gates[driver.master]
                net = design.pin_nets(driver, [clock])[0][1]
            elif driver.master in library.combinational and len(design.inputs_of(driver)) == 1:
                net = design.inputs_of(driver)[0]
            else:
                break
    return found


def fan_in_nets(design, library, net):
    """Nets that reach a net through logic alone, the net included."""
    seen = {net}
    front = [net]
    while front:
        net = front.pop()
        for driver, _pin in design.drivers.get(net, []):
            if driver.master in library.combinational:
                for source in design.inputs_of(driver):
                    if source not in seen and source not in CONSTANTS:
                        seen.add(source)
                        front.append(source)
    return seen


def fan_in(design, library, net):
    """Flops and input ports that reach a net through logic alone."""
    nets = fan_in_nets(design, library, net)
    flops = {driver.name for bit in nets for driver, _pin in design.drivers.get(bit, [])
             if driver.master in library.flops}
    ports = {design.inputs[bit] for bit in nets if bit in design.inputs}
    return flops, ports


def pin_summary(targets):
    """Pins grouped by instance, with the bits of a bus as one range."""
    pins = {}
    for target in set(targets):
        instance, _, pin = target.rpartition("/")
        base, _, bit = pin.partition("[")
        pins.setdefault(instance, {}).setdefault(base, []).append(int(bit[:-1]) if bit else None)
    groups = []
    for instance in sorted(pins):
        names = []
        for base, bits in sorted(pins[instance].items()):
            numbers = sorted(bit for bit in bits if bit is not None)
            if not numbers:
                names.append(base)
            elif len(numbers) == numbers[-1] - numbers[0] + 1:
                names.append(f"{base}[{numbers[-1]}:{numbers[0]}]" if len(numbers) > 1 else f"{base}[{numbers[0]}]")
            else:
                names.append(f"{base}[{','.join(str(bit) for bit in numbers)}]")
        groups.append(f"{instance}/{' '.join(names)}")
    return ", ".join(groups)


def pin_list(text):
    master, _, pins = text.partition("=")
    if not master or not pins:
        raise ValueError(f"expected MASTER=PIN,PIN: {text!r}")
    return master, pins.split(",")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True, help="reset port whose tree is traced")
    parser.add_argument("--macro-pins", action="append", default=[], metavar="MASTER=PIN,PIN",
                        help="controls of a memory that the reset keeps, repeatable")
    parser.add_argument("--block-pins", action="append", default=[], metavar="MASTER=PIN,PIN",
                        help="pins of a hardened block that carry write enables of its kept storage, repeatable")
    parser.add_argument("--storage", action="append", default=[], metavar="REGEX",
                        help="flops that the reset keeps, by instance name; their clock gate enables are traced")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    library = Library(options.liberty)
    modules = netlist.read(*options.netlists)
    if options.top not in modules:
        sys.exit(f"FAIL  no module {options.top} in {' '.join(options.netlists)}")
    design = Design(modules[options.top], library)
    if options.reset not in design.module.ports:
        sys.exit(f"FAIL  {options.top} has no port {options.reset}")
    failures = 0

    # reset tree
    sources, _tree = reset_sources(design, library, options.reset)
    print(f"info  {len(sources)} flops take an asynchronous reset from {options.reset}")
    if not sources:
        failures += 1
        print(f"FAIL  no flop takes an asynchronous reset from {options.reset}, so the tree was not found")

    # controls of kept storage
    targets = []
    for text in options.macro_pins + options.block_pins:
        master, pins = pin_list(text)
        found = [instance for instance in design.module.instances if instance.master == master]
        count = 0
        for instance in found:
            nets = design.pin_nets(instance, pins)
            targets += [(f"{instance.name}/{pin}", net) for pin, net in nets]
            count += len(nets)
        print(f"info  {count} pins {' '.join(pins)} on {len(found)} {master}")
        if not count:
            failures += 1
            print(f"FAIL  no pin {' '.join(pins)} of a {master} to trace from")
    for pattern in options.storage:
        kept = [instance for instance in design.module.instances
                if instance.master in library.flops and re.search(pattern, instance.name)]
        gates = {}
        loads = 0
        for instance in kept:
            for gate in clock_gates(design, library, instance):
                gates[gate.name] = gate
            # A flop that keeps its value through a feedback mux has its load
            # enable in the logic ahead of D.
            state = set(design.outputs(instance))
            for pin, net in design.pin_nets(instance, library.flops[instance.master][2]):
                if state & fan_in_nets(design, library, net):
                    targets.append((f"{instance.name}/{pin}", net))
                    loads += 1
        for gate in gates.values():
            _clock, enables = library.gates[gate.master]
            targets += [(f"{gate.name}/{pin}", net) for pin, net in design.pin_nets(gate, enables)]
        print(f"info  {len(kept)} flops matching {pattern!r}: {len(gates)} clock gates above them, "
              f"{loads} with a load enable ahead of D")
        if not kept or not gates and not loads:
            failures += 1
            print(f"FAIL  no write enable of a flop matching {pattern!r} to trace from")

    if not targets:
        failures += 1
        print("FAIL  no control of kept storage to trace from")

    # flops of the reset tree behind each control
    reached = {}
    drivers = {}
    for target, net in targets:
        flops, ports = fan_in(design, library, net)
        for name in flops & set(sources):
            reached.setdefault(name, []).append(target)
        if options.reset in ports:
            reached.setdefault(f"port {options.reset}", []).append(target)
        for name in flops - set(sources):
            drivers.setdefault(name, target)
    for name in sorted(reached):
        print(f"FAIL  {name} reaches {pin_summary(reached[name])}")
    failures += bool(reached)

    # The registers that drive a control may themselves sit behind a clock
    # gate whose enable the reset clears. That is shown, not judged.
    instances = {instance.name: instance for instance in design.module.instances}
    gated = {}
    for name, target in sorted(drivers.items()):
        for gate in clock_gates(design, library, instances[name]):
            _clock, enables = library.gates[gate.master]
            for _pin, net in design.pin_nets(gate, enables):
                flops, ports = fan_in(design, library, net)
                found = sorted(flops & set(sources)) + ([f"port {options.reset}"] if options.reset in ports else [])
                for source in found:
                    gated.setdefault((source, gate.name), (name, target))
    for (source, gate), (name, target) in sorted(gated.items()):
        print(f"note  {source} reaches the enable of {gate}, which clocks {name} ahead of {target}")

    summary = f"{len(reached)} flops with an asynchronous reset from {options.reset} reach controls of storage it keeps " \
        f"({len(targets)} pins traced)"
    print(f"{'FAIL' if failures else 'PASS'}  reset structure: {summary}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (netlist.NetlistError, ValueError, OSError, IndexError) as error:
        print(f"FAIL  reset structure: {error}")
        sys.exit(2)
