#!/usr/bin/env python3
"""Layout netlist copy with no net named like an instance."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    with open(options.source) as handle:
        lines = handle.readlines()
    instances = set()
    wires = set()
    for line in lines:
        if (match := INSTANCE.match(line)) and match.group(1) not in KEYWORDS:
            instances.add(match.group(2))
        elif match := WIRE.match(line):
            wires.add(match.group(1))
    # The layout tools allow a buffer and its net one name, which the
    # standard and some simulators don't, so such nets get a suffix.
    shared = sorted(name for name in wires & instances if not name.startswith("\\"))
    if any(f"{name}_net" in wires or f"{name}_net" in instances for name in shared):
        sys.exit(f"FAIL  sim_netlist: a renamed net would clash in {options.source}")

    with open(options.target, "w") as handle:
        if not shared:
            handle.writelines(lines)
        else:
            pattern = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, shared)) + r")(?![\w$])")
            for line in lines:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    head, tail = line[:match.end()], line[match.end():]
                    line = head + pattern.sub(r"\1_net", tail)
                else:
                    line = pattern.sub(r"\1_net", line)
                handle.write(line)
    print(f"sim_netlist: {len(shared)} nets renamed in {options.target}")


if __name__ == "__main__":
    main()
