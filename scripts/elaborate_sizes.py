#!/usr/bin/env python3
"""Elaboration of the RTL at each value of the sizing parameter, without constant out-of-range selects."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Verilator folds a write to a row that does not exist onto row 0, and
# reports only the second driver of row 0.
VERILATOR_FAULTS = {"SELRANGE", "MULTIDRIVEN"}
VERILATOR_MESSAGE = re.compile(r"^%(Warning|Error)(?:-([A-Z0-9_]+))?: (?:([^:\s]+):(\d+):(?:\d+):)? ?(.*)$")
ICARUS_MESSAGE = re.compile(r"^([^:\s]+):(\d+): (error|warning|sorry): (.*)$")
ICARUS_FAULTS = re.compile(r"out of range|out of bound|(after|before) (the )?vector|multiple drivers")


def package_for(package, parameter, value, work):
    """The package itself where it already holds the value, else a copy that does."""
    text = package.read_text()
    pattern = re.compile(rf"(localparam\s+int\s+{parameter}\s*=\s*)(\d+)(\s*;)")
    found = pattern.findall(text)
    if len(found) != 1:
        raise ValueError(f"{package} sets {parameter} {len(found)} times, not once")
    if int(found[0][1]) == value:
        return package, "the package as it stands"
    copy = work / f"{parameter.lower()}_{value}" / package.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(pattern.sub(rf"\g<1>{value}\g<3>", text))
    return copy, f"a copy of the package in {copy.parent}"


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None, "timed out after 900 s"
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def verilator(label, sources, options, log):
    """Failures and other warnings of a lint run."""
    command = ["verilator", "--lint-only", "-Wno-fatal", "--top-module", options.top] + \
        [f"+define+{name}" for name in options.define] + sources
    status, output = run(command, log)
    if status is None:
        return [f"Verilator {label}: {output}"], {}
    failures = []
    others = {}
    seen = set()
    for line in output.splitlines():
        match = VERILATOR_MESSAGE.match(line)
        if not match or line.startswith("%Error: Exiting"):
            continue
        severity, kind, path, number, message = match.groups()
        key = (kind, path, number)
        if key in seen:
            continue
        seen.add(key)
        place = f"{path}:{number}: " if path else ""
        if severity == "Error" or kind in VERILATOR_FAULTS:
            failures.append(f"Verilator {label}: {place}{kind or 'error'} {message.strip()}")
        else:
            others.setdefault(kind or "other", []).append(f"{path}:{number}")
    if status != 0 and not failures:
        failures.append(f"Verilator {label}: stopped with status {status} (log {log})")
    return failures, others


def icarus(label, sources, options, log):
    """Failures and notes of an elaboration."""
    command = ["iverilog", "-g2012", "-Wselect-range", "-s", options.top, "-o", str(log.with_suffix(".vvp"))] + \
        [f"-D{name}" for name in options.define] + sources
    status, output = run(command, log)
    if status is None:
        return [f"Icarus {label}: {output}"], []
    failures = []
    notes = []
    seen = set()
    for line in output.splitlines():
        match = ICARUS_MESSAGE.match(line)
        if not match:
            continue
        path, number, severity, message = match.groups()
        if (path, number, message) in seen:
            continue
        seen.add((path, number, message))
        # An abort prints its own place inside the message.
        message = re.split(r"\S+:\d+: ", message)[0].strip()
        if ICARUS_FAULTS.search(message):
            failures.append(f"Icarus {label}: {path}:{number}: {message}")
        elif severity == "error":
            notes.append(f"{path}:{number}: {message}")
    # Icarus aborts on some selects past the end of a vector.
    if status >= 128 or status < 0 or re.search(r"assert: \S+:\d+: failed assertion", output):
        failures.append(f"Icarus {label}: stopped with status {status} (log {log})")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, type=Path)
    parser.add_argument("--parameter", required=True)
    parser.add_argument("--value", action="append", type=int, required=True, help="repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("sources", nargs="+")
    options = parser.parse_args()

    options.work.mkdir(parents=True, exist_ok=True)
    # Verilator misses some selects past the end of a packed array, so the
    # check needs both tools.
    missing = [tool for tool in ("verilator", "iverilog") if not shutil.which(tool)]
    if missing:
        print(f"FAIL  not on the path: {' '.join(missing)}")
        sys.exit(2)

    failures = []
    for value in options.value:
        label = f"at {options.parameter} = {value}"
        package, origin = package_for(options.package, options.parameter, value, options.work)
        print(f"info  {label}: {origin}")
        sources = [str(package)] + options.sources
        stem = options.work / f"{options.parameter.lower()}_{value}"
        stem.mkdir(parents=True, exist_ok=True)

        found, others = verilator(label, sources, options, stem / "verilator.log")
        failures += found
        for line in found:
            print(f"FAIL  {line}")
        if others:
            counts = ", ".join(f"{kind} {len(places)}" for kind, places in sorted(others.items()))
            print(f"info  Verilator {label}: other warnings {counts}")

        found, notes = icarus(label, sources, options, stem / "icarus.log")
        failures += found
        for line in found:
            print(f"FAIL  {line}")
        # Icarus does not take every construct that the RTL uses, so its
        # other errors are shown and the selects it did reach are judged.
        if notes:
            print(f"note  Icarus {label}: {len(notes)} other errors, such as {notes[0]}")

    values = " and ".join(str(value) for value in options.value)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  elaboration at {options.parameter} = {values}: {len(failures)} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        print(f"FAIL  elaboration: {error}")
        sys.exit(2)
