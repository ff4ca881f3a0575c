#!/usr/bin/env python3
"""Copy of a routed netlist for eqcheck, with scan taken off as the RTL has it."""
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

# The RTL ties the scan inputs of hardened blocks low; the chains run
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

open(target, 'w').write(text)
