#!/usr/bin/env python3
"""SPEF copy with every capacitance scaled for a corner."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scale", type=float, required=True)
    options = parser.parse_args()

    done = False
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            if not done and line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*", line)
                if not match:
                    sys.exit(f"spef_corner: unreadable {line.strip()} in {options.source}")
                line = f"*C_UNIT {float(match.group(1)) * options.scale:g} {match.group(2)}\n"
                done = True
            target.write(line)
    if not done:
        sys.exit(f"spef_corner: no *C_UNIT line in {options.source}")


if __name__ == "__main__":
    main()
