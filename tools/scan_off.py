#!/usr/bin/env python3
"""Routed netlist for eqcheck, scan off and gate copies merged back."""
import re
import sys

source, target, top = sys.argv[1:4]
blocks = sys.argv[4:]
text = open(source).read()

# The reference drops scan_out (--remove-port), so here it becomes a wire.
header = re.search(r'module\s+%s\s*\((.*?)\);' % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(',') if port.strip() != 'scan_out']
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out;', r'wire\1 scan_out;', text)
if count != 1:
    sys.exit('scan_out is not an output of %s' % top)

# The RTL ties the scan inputs of hardened blocks low, since the chains run
# through them only after layout.
for block in blocks:
    # a constant as wide as the connection it replaces
    def zero(connection):
        inner = connection.group(1).strip()
        width = inner.count(',') + 1 if inner.startswith('{') else 1
        return ".scan_in(%d'b0)" % width

    def tie(match):
        return re.sub(r'\.scan_in\s*\(((?:[^()]|\{[^}]*\})*)\)', zero, match.group(0))
    text, count = re.subn(r'\b%s\s+\S+\s*\(.*?\);' % re.escape(block), tie, text, flags=re.S)
    if not count:
        sys.exit('no instance of %s' % block)

# The clock tree hook copies gates whose registers spread far apart
# (NAME_copyN beside NAME). eqcheck pairs each gate's latch with one of the
# RTL's, so each copy's output net is renamed to its gate's and the copy goes.
# A copy must be its gate's cell with the same enable and test enable
# (through buffers) and a clock from the same tree.
instance_pattern = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
cells = {}
buffer_input = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    cells[name] = (master, pins, match)
    if re.match(r'sg13g2_buf_\d+$', master) and 'X' in pins and 'A' in pins:
        buffer_input[pins['X']] = pins['A']


def source(net):
    seen = set()
    while net in buffer_input and net not in seen:
        seen.add(net)
        net = buffer_input[net]
    return net


merged = []
for name, (master, pins, match) in cells.items():
    found = re.match(r'^(.*)_copy\d+$', name)
    if not found or master != 'sg13g2_slgcp_1':
        continue
    gate = found.group(1)
    if gate not in cells or cells[gate][0] != master:
        sys.exit('clock gate copy %s has no gate %s of its cell' % (name, gate))
    gate_pins = cells[gate][1]
    for pin in ('GATE', 'SCE'):
        if source(pins.get(pin, '')) != source(gate_pins.get(pin, '')):
            sys.exit('clock gate copy %s takes %s from %s, its gate from %s'
                     % (name, pin, source(pins.get(pin, '')), source(gate_pins.get(pin, ''))))
    merged.append((match, pins['GCLK'], gate_pins['GCLK']))

# the copies go, the last first so that the offsets hold
for match, _, _ in sorted(merged, key=lambda entry: entry[0].start(), reverse=True):
    text = text[:match.start()] + text[match.end():]

# clock nets renamed to their gates', escaped names keeping their space
renames = {copy_net: gate_net for _, copy_net, gate_net in merged}


def rename(connection):
    net = renames.get(connection.group(2).strip(), connection.group(2).strip())
    return '.%s(%s%s)' % (connection.group(1), net, ' ' if net.startswith('\\') else '')


if renames:
    text = pin_pattern.sub(rename, text)
print('%s: %d clock gate copies merged into their gates' % (target, len(merged)))

open(target, 'w').write(text)
