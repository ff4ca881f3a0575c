"""Plan of a logic ECO: the cones that differ between two synthesized netlists, mapped onto a routed one."""

import argparse
import json
import re
import random
import sys
import threading

import cell_models
import netlist

PREFIX = "eco1_"
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_signature(key):
    return random.Random(repr(key)).getrandbits(WIDTH)


def cell_functions(paths):
    """Output functions of the library's combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        with open(path) as handle:
            library = cell_models.parse_liberty(handle.read())
        for group in library.find("library"):
            for cell in group.find("cell"):
                if cell.find("ff") + cell.find("latch") + cell.find("statetable"):
                    continue
                for pin in cell.find("pin"):
                    function = pin.attributes.get("function")
                    if pin.attributes.get("direction") != "output" or not function:
                        continue
                    text = cell_models.verilog_expression(function.strip('"'))
                    text = text.replace("1'b1", "MASK").replace("1'b0", "0")
                    functions[(cell.arguments[0], pin.arguments[0])] = compile(text, "liberty", "eval")
    return functions


def base_name(name):
    return name.split("$")[0]


class Functions:
    """Random-pattern signature of every net bit, so that restructured logic of the same function matches."""

    def __init__(self, level, cells, blocks, evaluate):
        self.level = level
        self.cells = cells
        self.blocks = blocks
        self.evaluate = evaluate
        self.memo = {}

    def is_leaf(self, master):
        return (master in self.cells.flops or master in self.cells.gates or master in self.blocks
                or master.startswith("RM_IHPSG13"))

    def of(self, bit):
        bit = self.level.root(bit)
        if bit in self.memo:
            return self.memo[bit]
        if bit == "1'b0":
            value = 0
        elif bit == "1'b1":
            value = MASK
        elif bit in self.level.inputs:
            value = leaf_signature(("port", self.level.inputs[bit]))
        elif bit not in self.level.drivers:
            value = leaf_signature(("undriven", bit))
        else:
            instance, pin = self.level.drivers[bit][0]
            if self.is_leaf(instance.master):
                value = leaf_signature(("leaf", base_name(instance.name), pin))
            else:
                self.memo[bit] = leaf_signature(("loop", bit))
                inputs = {name: self.of(bits[0]) for name, bits in instance.pins.items()
                          if self.cells.directions[instance.master][name] == "input"}
                value = self.evaluate(instance.master, pin, inputs)
        self.memo[bit] = value
        return value


def endpoints(level, cells, blocks):
    """Input pins of registers, clock gates, macros and blocks, and output port bits, with their nets."""
    found = {}
    for instance in level.module.instances:
        master = instance.master
        if not (master in cells.flops or master in cells.gates or master in blocks or master.startswith("RM_IHPSG13")):
            continue
        directions = ({name: direction for name, (direction, _) in blocks[master].ports.items()}
                      if master in blocks else cells.directions[master])
        for pin, bits in instance.pins.items():
            if directions[pin] != "input":
                continue
            for index, bit in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                found[(base_name(instance.name), name)] = bit
    for bit, ports in level.outputs.items():
        for port in ports:
            found[("port", port)] = bit
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, for its pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--scope", default="u_ring.", help="instances whose pins are preferred for shared nets")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    cells = cell_models.Cells(options.liberty)
    blocks = {}
    for path in options.block:
        blocks.update(netlist.read(path))

    def level_of(path):
        modules = netlist.read(path)
        if options.top not in modules:
            sys.exit(f"FAIL  no module {options.top} in {path}")
        return netlist.Level(modules[options.top], cells, blocks)

    old = level_of(options.old)
    new = level_of(options.new)
    routed = level_of(options.routed)

    functions = cell_functions(options.liberty)

    def evaluate(master, pin, inputs):
        return eval(functions[(master, pin)], {"MASK": MASK}, inputs) & MASK

    old_functions = Functions(old, cells, blocks, evaluate)
    new_functions = Functions(new, cells, blocks, evaluate)
    old_ends = endpoints(old, cells, blocks)
    new_ends = endpoints(new, cells, blocks)
    removed_ends = sorted(end for end in old_ends if end not in new_ends)
    if removed_ends:
        sys.exit(f"FAIL  {len(removed_ends)} endpoints of the release are gone, first {removed_ends[0]}")
    old_signature = {end: old_functions.of(bit) for end, bit in old_ends.items()}
    differing = sorted(end for end, bit in new_ends.items() if old_signature.get(end) != new_functions.of(bit))
    changed = [end for end in differing if end[0].startswith(options.scope)]
    outside = [end for end in differing if not end[0].startswith(options.scope)]
    if outside:
        sys.exit(f"FAIL  {len(outside)} endpoints outside {options.scope} differ, first {outside[0]}")

    # routed instances by base name, clock gate copies with their gate
    routed_instances = {}
    for instance in routed.module.instances:
        name = base_name(instance.name)
        routed_instances.setdefault(name, []).append(instance)
        copy = re.match(r"(.*)_copy\d+$", name)
        if copy:
            routed_instances.setdefault(copy.group(1), []).append(instance)
    new_registers = {base_name(instance.name): instance for instance in new.module.instances
                     if new_functions.is_leaf(instance.master) and base_name(instance.name) not in routed_instances}

    def routed_pin_net(instance, pin):
        return routed.root(instance.pins[pin][0])

    # Nets of the routed database with a known function: pins of the scope's
    # registers first, so that a new load joins a nearby branch of a buffered
    # tree, then nets that kept the name and driver that synthesis gave them.
    known = {}
    for (name, pin), signature in sorted(old_signature.items()):
        if name == "port" or not name.startswith(options.scope) or pin == "CLK":
            continue
        for instance in routed_instances.get(name, []):
            if pin in instance.pins and base_name(instance.name) == name:
                nets = known.setdefault(signature, [])
                if routed_pin_net(instance, pin) not in nets:
                    nets.append(routed_pin_net(instance, pin))
    routed_driver = {bit: drivers[0][0].name for bit, drivers in routed.drivers.items()}
    for bit, drivers in old.drivers.items():
        instance, _ = drivers[0]
        if routed_driver.get(bit) == instance.name and not old_functions.is_leaf(instance.master):
            nets = known.setdefault(old_functions.of(bit), [])
            if bit not in nets:
                nets.append(bit)

    cells_out = []
    nets_out = []
    clocks = []
    realized = {}
    outputs = {}
    counter = [0]

    def new_net(hint):
        counter[0] += 1
        name = PREFIX + re.sub(r"[^A-Za-z0-9_]+", "_", hint).strip("_") + f"_{counter[0]}"
        nets_out.append(name)
        return name

    def register_output(name, pin):
        if (name, pin) not in outputs:
            outputs[(name, pin)] = ("new", new_net(f"{name}_{pin}"))
        return outputs[(name, pin)]

    def leaf_net(name, pin):
        if name in new_registers:
            return register_output(name, pin)
        instances = [instance for instance in routed_instances.get(name, []) if base_name(instance.name) == name]
        if not instances:
            sys.exit(f"FAIL  leaf {name} is in neither the routed database nor the new registers")
        return ("existing", [routed_pin_net(instances[0], pin)])

    def port_net(port):
        for bit, name in routed.inputs.items():
            if name != port:
                continue
            loads = routed.loads.get(bit, [])
            if len(loads) == 1 and cells.kinds.get(loads[0][0].master, ("",))[0] == "buffer":
                instance = loads[0][0]
                return ("existing", [routed.root(instance.pins[cells.kinds[instance.master][2]][0])])
            return ("existing", [bit])
        sys.exit(f"FAIL  no input port {port} in the routed database")

    def realize(bit):
        """A routed or new net with the function of a net of the new netlist."""
        bit = new.root(bit)
        signature = new_functions.of(bit)
        if signature in realized:
            return realized[signature]
        if signature in (0, MASK):
            net = new_net("tie_net")
            high = signature == MASK
            cells_out.append({"name": f"{PREFIX}tie_{counter[0]}", "master": "sg13g2_tiehi" if high else "sg13g2_tielo",
                              "pins": {"L_HI" if high else "L_LO": ("new", net)}})
            return ("new", net)
        if signature in known:
            realized[signature] = ("existing", known[signature])
            return realized[signature]
        if bit in new.inputs:
            net = port_net(new.inputs[bit])
        elif bit not in new.drivers:
            sys.exit(f"FAIL  undriven net {bit} in the new netlist")
        else:
            instance, pin = new.drivers[bit][0]
            if new_functions.is_leaf(instance.master):
                net = leaf_net(base_name(instance.name), pin)
            elif cells.kinds.get(instance.master, ("",))[0] == "buffer":
                net = realize(instance.pins[cells.kinds[instance.master][1]][0])
            else:
                inputs = {name: bits[0] for name, bits in instance.pins.items()
                          if cells.directions[instance.master][name] == "input"}
                # a redundant gate (a consensus term) equals one of its inputs
                same = [input_bit for input_bit in inputs.values() if new_functions.of(input_bit) == signature]
                if same:
                    return realize(same[0])
                pins = {name: realize(input_bit) for name, input_bit in inputs.items()}
                net = ("new", new_net(bit))
                pins[pin] = net
                cells_out.append({"name": PREFIX + re.sub(r"[^A-Za-z0-9_]+", "_", instance.name).strip("_"),
                                  "master": instance.master, "pins": pins})
        realized[signature] = net
        return net

    # new registers and clock gates, under their own names
    entries = {}
    for name, instance in sorted(new_registers.items()):
        pins = {pin: register_output(name, pin) for pin, bits in instance.pins.items()
                if cells.directions[instance.master][pin] != "input"}
        # the database keeps a flattened register's brackets escaped
        escaped = instance.name.replace("[", "\\[").replace("]", "\\]")
        entries[name] = {"name": escaped, "master": instance.master, "pins": pins,
                         "register": instance.master in cells.flops, "clock_gate": instance.master in cells.gates}
        cells_out.append(entries[name])

    # clock pins go onto the tree in the layout; every other changed pin gets its cone
    reconnect = []
    for name, pin in changed:
        bit = new.root(new_ends[(name, pin)])
        if pin == "CLK":
            name = entries[name]["name"] if name in entries else name
            instance, driver_pin = new.drivers[bit][0] if bit in new.drivers else (None, None)
            if bit in new.inputs:
                clocks.append({"inst": name, "pin": pin, "clock": new.inputs[bit]})
            elif instance is not None and instance.master in cells.gates:
                clocks.append({"inst": name, "pin": pin, "net": leaf_net(base_name(instance.name), driver_pin)})
            else:
                sys.exit(f"FAIL  clock pin {name}/{pin} is driven by neither a port nor a clock gate")
            continue
        net = realize(bit)
        if name in entries:
            entries[name]["pins"][pin] = net
        else:
            for instance in routed_instances.get(name, []):
                reconnect.append({"inst": instance.name, "pin": pin, "net": net})
            if not routed_instances.get(name):
                sys.exit(f"FAIL  changed endpoint {name}/{pin} is not in the routed database")

    def braced(text):
        return "{" + text + "}"

    def connection(pin, net):
        kind, names = net
        names = [names] if kind == "new" else names
        return braced(" ".join([braced(pin), kind] + [braced(name) for name in names]))

    with open(options.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {options.old}, {options.new} and {options.routed}\n")
        handle.write("# changed endpoints\n")
        for name, pin in changed:
            handle.write(f"#   {name}/{pin}\n")
        handle.write("set eco_nets {\n" + "".join(f"  {braced(name)}\n" for name in nets_out) + "}\n")
        handle.write("set eco_cells {\n")
        for cell in cells_out:
            kind = "register" if cell.get("register") else "clock_gate" if cell.get("clock_gate") else "gate"
            pins = " ".join(connection(pin, net) for pin, net in sorted(cell["pins"].items()))
            handle.write(f"  {{{braced(cell['name'])} {cell['master']} {kind} {{{pins}}}}}\n")
        handle.write("}\nset eco_reconnect {\n")
        for entry in reconnect:
            handle.write(f"  {{{braced(entry['inst'])} {entry['pin']} {connection('net', entry['net'])}}}\n")
        handle.write("}\nset eco_clocks {\n")
        for entry in clocks:
            if "clock" in entry:
                handle.write(f"  {{{braced(entry['inst'])} {entry['pin']} port {entry['clock']}}}\n")
            else:
                handle.write(f"  {{{braced(entry['inst'])} {entry['pin']} gate {braced(entry['net'][1])}}}\n")
        handle.write("}\n")
    gates = sum(1 for cell in cells_out if not cell.get("register") and not cell.get("clock_gate"))
    print(f"changed endpoints {len(changed)}")
    print(f"new registers {sum(1 for cell in cells_out if cell.get('register'))}, "
          f"new clock gates {sum(1 for cell in cells_out if cell.get('clock_gate'))}, gates {gates}")
    print(f"pins reconnected {len(reconnect)}, clock pins {len(clocks)}, new nets {len(nets_out)}")


if __name__ == "__main__":
    # cones are followed by recursion, deep in the datapath
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    thread = threading.Thread(target=main)
    thread.start()
    thread.join()
