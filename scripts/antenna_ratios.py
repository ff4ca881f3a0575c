#!/usr/bin/env python3
"""Worst antenna ratios of the top's GDS, from the strict deck's gate list."""

import argparse
import bisect
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def read_lef_cells(paths):
    """Cell sizes and input pins from LEF files."""
    sizes = {}
    inputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    inputs[macro] = set()
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, inputs


def read_def(path):
    """Placed components and the nets on their pins."""
    units = 1000.0
    components = []
    pins = {}
    port_nets = set()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components.append((words[1], words[2], int(match.group(1)) / units,
                                       int(match.group(2)) / units, match.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    pins[(instance, pin)] = net
                    if instance == "PIN":
                        port_nets.add(net)
    return components, pins, port_nets


class Layout:
    """Cells of one level, found by location."""

    def __init__(self, def_path, sizes, inputs):
        self.components, self.pins, self.port_nets = read_def(def_path)
        self.sizes = sizes
        self.inputs = inputs
        self.rows = {}
        for component in self.components:
            name, master, x, y, orient = component
            if master not in sizes:
                fail(f"no LEF size for {master} ({name})")
            self.rows.setdefault(round(y, 2), []).append(component)
        for row in self.rows.values():
            row.sort(key=lambda component: component[2])
        self.row_keys = sorted(self.rows)
        self.blocks = [component for component in self.components if sizes[component[1]][1] > 10.0]

    def find(self, x, y):
        for name, master, left, bottom, orient in self.blocks:
            width, height = self.sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if left <= x < left + width and bottom <= y < bottom + height:
                return name, master, x - left, y - bottom
        index = bisect.bisect_right(self.row_keys, y) - 1
        if index < 0:
            return None
        row = self.rows[self.row_keys[index]]
        position = bisect.bisect_right([component[2] for component in row], x) - 1
        if position < 0:
            return None
        name, master, left, bottom, orient = row[position]
        width, height = self.sizes[master]
        if left <= x < left + width and bottom <= y < bottom + height:
            return name, master, x - left, y - bottom
        return None

    def input_nets(self, name, master):
        return sorted({self.pins.get((name, pin)) for pin in self.inputs.get(master, ())} - {None})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ratios", help="gate list: x y ratio, in um")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=200.0, help="the deck's ratio limit")
    parser.add_argument("--allowed", type=float, default=220.0, help="ratio that may stand")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    gates = []
    try:
        with open(arguments.ratios) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 3:
                    fail(f"{arguments.ratios} line {number} is not 'x y ratio': {line.strip()}")
                gates.append(tuple(float(word) for word in words))
    except (OSError, ValueError) as error:
        fail(f"unreadable gate list: {error}")
    if not gates:
        fail(f"{arguments.ratios} lists no gates")

    sizes, inputs = read_lef_cells(arguments.lef)
    top = Layout(arguments.top_def, sizes, inputs)
    tile = Layout(arguments.tile_def, sizes, inputs)

    # nets that cross a tile's edge: a tile's ports, and the top's nets on a
    # tile's pins
    tile_pins = {name for name, master, *_ in top.components if master == "pea_tile"}
    top_edge_nets = {net for (instance, pin), net in top.pins.items() if instance in tile_pins}

    # one line for each net, at its worst gate
    nets = {}
    edge = {}
    for x, y, ratio in gates:
        found = top.find(x, y)
        if found is None:
            place, net_names = f"({x:.2f}, {y:.2f})", ["?"]
        elif found[1] == "pea_tile":
            inner = tile.find(found[2], found[3])
            if inner is None:
                place, net_names = f"{found[0]} ({found[2]:.2f}, {found[3]:.2f})", ["?"]
            else:
                place = f"{found[0]}/{inner[0]} ({inner[1]})"
                inputs = tile.input_nets(inner[0], inner[1])
                net_names = [f"{found[0]}/{net}" for net in inputs] or ["?"]
                crossing = [f"{found[0]}/{net}" for net in inputs if net in tile.port_nets]
                for net in crossing:
                    if net not in edge or ratio > edge[net][0]:
                        edge[net] = (ratio, place)
        elif found[1] in [block[1] for block in top.blocks]:
            place, net_names = f"{found[0]} ({found[1]})", [f"inside {found[0]}"]
        else:
            place = f"{found[0]} ({found[1]})"
            net_names = top.input_nets(found[0], found[1]) or ["?"]
            for net in net_names:
                if net in top_edge_nets and (net not in edge or ratio > edge[net][0]):
                    edge[net] = (ratio, place)
        key = " ".join(net_names)
        if key not in nets or ratio > nets[key][0]:
            nets[key] = (ratio, place)

    ranked = sorted(nets.items(), key=lambda item: -item[1][0])
    over_limit = [item for item in ranked if item[1][0] >= arguments.limit]
    over_allowed = [item for item in ranked if item[1][0] > arguments.allowed]
    print(f"info  {len(gates)} gates on {len(nets)} nets; {len(over_limit)} nets at or over {arguments.limit:g}, "
          f"{len(over_allowed)} over {arguments.allowed:g}")
    for rank, (key, (ratio, place)) in enumerate(ranked[:arguments.worst], 1):
        print(f"worst {rank:2d}  ratio {ratio:8.2f}  net {key}  gate in {place}")
    edge_ranked = sorted(edge.items(), key=lambda item: -item[1][0])
    print(f"info  {len(edge)} nets cross a tile's edge to a gate")
    for rank, (net, (ratio, place)) in enumerate(edge_ranked[:arguments.worst], 1):
        print(f"edge  {rank:2d}  ratio {ratio:8.2f}  net {net}  gate in {place}")
    if over_allowed:
        print(f"FAIL  {len(over_allowed)} nets over an antenna ratio of {arguments.allowed:g}")
        return 1
    print(f"PASS  no net over an antenna ratio of {arguments.allowed:g} (worst {ranked[0][1][0]:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
