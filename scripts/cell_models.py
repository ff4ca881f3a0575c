#!/usr/bin/env python3
"""Zero-delay models of the cells that netlists use, from Liberty."""

import argparse
import re
import sys

import netlist

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    items = [token for token in LIBERTY_TOKEN.findall(text)
             if token.strip() and not token.startswith("/*") and token != "\\\n"]
    stack = [Group("file", [])]
    index = 0
    while index < len(items):
        word = items[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if items[index + 1] == ":":
            # The semicolon is optional, and the kit's memories leave it out.
            stack[-1].attributes[word] = items[index + 2].strip('"')
            index += 4 if index + 3 < len(items) and items[index + 3] == ";" else 3
            continue
        if items[index + 1] != "(":
            raise ValueError(f"Liberty: unexpected {word!r} {items[index + 1]!r}")
        end = items.index(")", index)
        arguments = [item.strip('"') for item in items[index + 2:end] if item != ","]
        if items[end + 1] == "{":
            group = Group(word, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index = end + 2
        else:
            stack[-1].attributes.setdefault(word, arguments)
            index = end + 2 if items[end + 1] == ";" else end + 1
    return stack[0]


# Precedence is ' and ! first, then ^, then * & or space, then + |
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()])")


def verilog_expression(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable function {text!r}")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        word = take()
        if word == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif word == "!":
            result = f"~{primary()}"
        elif word in ("0", "1"):
            result = f"1'b{word}"
        else:
            result = word
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if position != len(items):
        raise ValueError(f"unreadable function {text!r}")
    return result


def model(cell):
    name = cell.arguments[0]
    pins = [pin for pin in cell.find("pin") if pin.attributes.get("direction") in ("input", "output", "inout")]
    if cell.find("bus"):
        raise ValueError(f"{name}: bus pins are not modelled")
    lines = [f"module {name} ({', '.join(pin.arguments[0] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.attributes['direction']} {pin.arguments[0]};")

    gating = cell.attributes.get("clock_gating_integrated_cell")
    storage = cell.find("ff") + cell.find("latch")
    if gating:
        # The enable is caught while the clock is low, so the gated clock
        # never cuts a high phase short.
        clock = next(pin.arguments[0] for pin in pins if pin.attributes.get("clock_gate_clock_pin") == "true")
        enable = [pin.arguments[0] for pin in pins
                  if pin.attributes.get("clock_gate_enable_pin") == "true"
                  or pin.attributes.get("clock_gate_test_pin") == "true"]
        output = next(pin.arguments[0] for pin in pins if pin.attributes.get("clock_gate_out_pin") == "true")
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate kind {gating} is not modelled")
        lines += ["  reg enable_latched;",
                  f"  always_latch if (!{clock}) enable_latched = {' | '.join(enable)};",
                  f"  assign {output} = {clock} & enable_latched;"]
    elif storage:
        group = storage[0]
        state, inverse = group.arguments[:2]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = group.attributes.get("clear")
        preset = group.attributes.get("preset")
        if clear and preset:
            raise ValueError(f"{name}: clear with preset is not modelled")
        if clear:
            lines.append(f"  wire clear_on = {verilog_expression(clear)};")
        if preset:
            lines.append(f"  wire preset_on = {verilog_expression(preset)};")
        if group.kind == "ff":
            lines.append(f"  wire clock_on = {verilog_expression(group.attributes['clocked_on'])};")
            lines.append(f"  wire next_value = {verilog_expression(group.attributes['next_state'])};")
            events = ["posedge clock_on"] + (["posedge clear_on"] if clear else []) + (["posedge preset_on"] if preset else [])
            lines.append(f"  always @({' or '.join(events)})")
            force = "clear_on" if clear else "preset_on" if preset else None
            if force:
                value = "1'b0" if clear else "1'b1"
                # An unknown clear leaves the flop unknown, as the kit's own models do.
                lines += [f"    if ({force} === 1'b1) {state} <= {value};",
                          f"    else if ({force} !== 1'b0) {state} <= 1'bx;",
                          f"    else {state} <= next_value;"]
            else:
                lines.append(f"    {state} <= next_value;")
        else:
            lines.append(f"  wire enable_on = {verilog_expression(group.attributes['enable'])};")
            lines.append(f"  wire data_value = {verilog_expression(group.attributes['data_in'])};")
            body = f"if (enable_on) {state} = data_value;"
            if clear:
                body = f"if (clear_on) {state} = 1'b0; else {body}"
            elif preset:
                body = f"if (preset_on) {state} = 1'b1; else {body}"
            lines.append(f"  always_latch {body}")
    elif cell.find("statetable"):
        raise ValueError(f"{name}: state tables are not modelled")

    if not gating:
        for pin in pins:
            function = pin.attributes.get("function")
            if pin.attributes["direction"] == "input" or not function:
                continue
            value = verilog_expression(function)
            if "three_state" in pin.attributes:
                value = f"({verilog_expression(pin.attributes['three_state'])}) ? 1'bz : {value}"
            lines.append(f"  assign {pin.arguments[0]} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def collect_pins(group, direction, pins):
    """Pin directions by base name, from any depth of a cell and its buses."""
    for child in group.groups:
        if child.kind == "test_cell":
            continue
        own = child.attributes.get("direction", direction)
        if child.kind == "pin" and own:
            pins[child.arguments[0].split("[")[0]] = own
        if child.kind in ("pin", "bus"):
            collect_pins(child, own, pins)


class Cells:
    """Pin directions, buffers, inverters, flops and clock gates of the cell libraries."""

    def __init__(self, paths):
        self.directions = {}
        self.kinds = {}
        self.flops = set()
        self.gates = set()
        for path in paths:
            with open(path) as handle:
                library = parse_liberty(handle.read())
            for group in library.find("library"):
                for cell in group.find("cell"):
                    name = cell.arguments[0]
                    pins = {}
                    collect_pins(cell, None, pins)
                    self.directions.setdefault(name, pins)
                    if cell.find("ff"):
                        self.flops.add(name)
                    if "clock_gating_integrated_cell" in cell.attributes:
                        self.gates.add(name)
                    inputs = [pin for pin, direction in pins.items() if direction == "input"]
                    outputs = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "output"]
                    if len(inputs) == 1 and len(outputs) == 1 and not cell.find("ff") + cell.find("latch"):
                        function = outputs[0].attributes.get("function")
                        function = verilog_expression(function) if function else ""
                        if function.replace("(", "").replace(")", "") == inputs[0]:
                            self.kinds.setdefault(name, ("buffer", inputs[0], outputs[0].arguments[0]))
                        elif function.replace("(", "").replace(")", "") == f"~{inputs[0]}":
                            self.kinds.setdefault(name, ("inverter", inputs[0], outputs[0].arguments[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="cell library, repeatable")
    parser.add_argument("--skip", action="append", default=[], help="master modelled elsewhere (macros, hardened blocks)")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = netlist.read(*options.netlists)
    masters = {instance.master for module in modules.values() for instance in module.instances}
    masters -= set(modules) | set(options.skip)

    cells = {}
    for path in options.liberty:
        with open(path) as handle:
            library = parse_liberty(handle.read())
        for library_group in library.find("library"):
            for cell in library_group.find("cell"):
                cells.setdefault(cell.arguments[0], cell)

    missing = sorted(masters - set(cells))
    if missing:
        sys.exit(f"FAIL  no Liberty cell for {', '.join(missing)}")
    with open(options.output, "w") as handle:
        handle.write("// Zero-delay cell models from Liberty\n\n`timescale 1ns / 1ps\n\n")
        for name in sorted(masters):
            handle.write(model(cells[name]) + "\n")
    print(f"cell_models: {len(masters)} cells modelled in {options.output}")


if __name__ == "__main__":
    try:
        main()
    except (netlist.NetlistError, ValueError, OSError) as error:
        print(f"FAIL  cell models: {error}")
        sys.exit(2)
