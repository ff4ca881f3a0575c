#!/usr/bin/env python3
"""Small-signal VDD-VSS capacitance of standard cells from the kit's CDL, by AC analysis."""

import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
CDL = os.path.join(KIT, "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")
SPICEINIT = os.path.join(KIT, "libs.tech/ngspice/.spiceinit")
MODELS = os.path.join(KIT, "libs.tech/ngspice/models/cornerMOSlv.lib")
LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

CORNERS = [
    ("typ", "mos_tt", 1.20, 25),
    ("slow", "mos_ss", 1.08, 125),
    ("fast", "mos_ff", 1.32, -40),
]
FREQUENCIES = (10e6, 150e6)

# Static states of the cells with inputs. A stored latch node gets a 100 ohm
# keeper to the rail it holds, because ngspice falls back to gmin stepping on
# these cells and drops a .nodeset. The keeper leaves the 10 MHz figure as a
# converged .nodeset gives it, but lowers the flop's series resistance at 150 MHz.
STATES = {
    "sg13g2_inv_1": [
        ("A=0", {"A": 0}, {}, {"Y": 1}),
        ("A=1", {"A": 1}, {}, {"Y": 0}),
    ],
    "sg13g2_dfrbp_1": [
        ("D=0 Q=0", {"CLK": 0, "D": 0, "RESET_B": 1}, {"net5": 0}, {"Q": 0, "Q_N": 1}),
        ("D=0 Q=1", {"CLK": 0, "D": 0, "RESET_B": 1}, {"net5": 1}, {"Q": 1, "Q_N": 0}),
        ("D=1 Q=0", {"CLK": 0, "D": 1, "RESET_B": 1}, {"net5": 0}, {"Q": 0, "Q_N": 1}),
        ("D=1 Q=1", {"CLK": 0, "D": 1, "RESET_B": 1}, {"net5": 1}, {"Q": 1, "Q_N": 0}),
    ],
    "sg13g2_sdfrbpq_1": [
        ("D=0 Q=0", {"CLK": 0, "D": 0, "RESET_B": 1, "SCD": 0, "SCE": 0}, {"net5": 0}, {"Q": 0}),
        ("D=0 Q=1", {"CLK": 0, "D": 0, "RESET_B": 1, "SCD": 0, "SCE": 0}, {"net5": 1}, {"Q": 1}),
        ("D=1 Q=0", {"CLK": 0, "D": 1, "RESET_B": 1, "SCD": 0, "SCE": 0}, {"net5": 0}, {"Q": 0}),
        ("D=1 Q=1", {"CLK": 0, "D": 1, "RESET_B": 1, "SCD": 0, "SCE": 0}, {"net5": 1}, {"Q": 1}),
    ],
}
STATES["sg13g2_sdfrbpq_2"] = STATES["sg13g2_sdfrbpq_1"]


def static_states(cell):
    """All inputs low, then all high, for a cell without states of its own."""
    inputs = [pin for pin, direction in cell["directions"].items() if direction == "I"]
    outputs = [pin for pin, direction in cell["directions"].items() if direction == "O"]
    if not inputs:
        return [("-", {}, {}, {})]
    return [(f"inputs={level}", dict.fromkeys(inputs, level), {}, dict.fromkeys(outputs, None))
            for level in (0, 1)]


def read_cdl(path):
    cells = {}
    name = None
    for line in open(path):
        words = line.split()
        if words and words[0].upper() == ".SUBCKT":
            name = words[1]
            cells[name] = {"pins": words[2:], "directions": {}, "lines": [line.rstrip()]}
            continue
        if name is None:
            continue
        cells[name]["lines"].append(line.rstrip())
        if line.startswith("*.PININFO"):
            for item in words[1:]:
                pin, direction = item.split(":")
                cells[name]["directions"][pin] = direction
        if words and words[0].upper() == ".ENDS":
            name = None
    return cells


def spice_subckt(cell, keepers):
    """The CDL writes the kit's MOS models as M devices, but in ngspice they are subcircuits."""
    lines = []
    for line in cell["lines"]:
        if re.match(r"^M\S+\s", line, re.IGNORECASE):
            line = "X" + line
        if line.split()[:1] == [".ENDS"]:
            for node, level in keepers.items():
                lines.append(f"Rkeep_{node} {node} {'VDD' if level else 'VSS'} 100")
        lines.append(line)
    return "\n".join(lines)


def read_lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = float(words[1]) * float(words[3])
            macro = None
    return sizes


def write_deck(folder, name, cell_name, cell, corner, state):
    label, section, supply, temperature = corner
    state_label, inputs, keepers, outputs = state
    rail = {0: "vss", 1: "vdd"}
    connections = []
    for pin in cell["pins"]:
        direction = cell["directions"].get(pin)
        if pin == "VDD":
            connections.append("vdd")
        elif pin == "VSS":
            connections.append("vss")
        elif direction == "I":
            connections.append(rail[inputs[pin]])
        else:
            connections.append(f"out_{pin.lower()}")

    deck = [
        f"* {cell_name} VDD-VSS capacitance, {label} corner, {state_label}",
        f".lib cornerMOSlv.lib {section}",
        spice_subckt(cell, keepers),
        f".temp {temperature}",
        f"vdd vdd 0 dc {supply} ac 1",
        "vss vss 0 dc 0",
        f"x1 {' '.join(connections)} {cell_name}",
    ]

    deck += [".control", "op"]
    for pin in outputs:
        deck += [f"let node_{pin.lower()} = v(out_{pin.lower()})", f"echo NODE {pin} $&node_{pin.lower()}"]
    for frequency in FREQUENCIES:
        deck += [
            f"ac lin 1 {frequency:g} {frequency:g}",
            "let frequency_hz = real(frequency)",
            "let current_real = real(i(vdd))",
            "let current_imag = imag(i(vdd))",
            "echo POINT $&frequency_hz $&current_real $&current_imag",
        ]
    deck += ["quit", ".endc", ".end", ""]

    path = os.path.join(folder, f"{name}.sp")
    with open(path, "w") as handle:
        handle.write("\n".join(deck))
    return path


def simulate(folder, name, deck, supply, outputs):
    environment = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    log = os.path.join(folder, f"{name}.log")
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{name}: ngspice ran past 300 s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise RuntimeError(f"{name}: ngspice exits {result.returncode} (see {log})")
    if re.search(r"^\s*error", result.stdout, re.IGNORECASE | re.MULTILINE):
        raise RuntimeError(f"{name}: ngspice reports an error (see {log})")

    # Outputs must sit at their rails, or the state is not the one asked for
    nodes = dict(re.findall(r"^NODE (\S+) (\S+)$", result.stdout, re.MULTILINE))
    for pin, level in outputs.items():
        if pin not in nodes:
            raise RuntimeError(f"{name}: no operating point for {pin} (see {log})")
        voltage = float(nodes[pin])
        expected = [supply * level] if level is not None else [0, supply]
        if min(abs(voltage - target) for target in expected) > 0.05 * supply:
            wanted = " or ".join(f"{target:.2f} V" for target in expected)
            raise RuntimeError(f"{name}: {pin} at {voltage:.3f} V, expected {wanted}")

    points = re.findall(r"^POINT (\S+) (\S+) (\S+)$", result.stdout, re.MULTILINE)
    if len(points) != len(FREQUENCIES):
        raise RuntimeError(f"{name}: {len(points)} AC points parsed, expected {len(FREQUENCIES)} (see {log})")
    figures = {}
    for frequency, real, imag in points:
        frequency, admittance = float(frequency), complex(float(real), float(imag))
        # ngspice gives the current into the source's + node, negative for a load
        admittance = -admittance
        capacitance = admittance.imag / (2 * math.pi * frequency)
        if not math.isfinite(capacitance) or capacitance <= 0:
            raise RuntimeError(f"{name}: capacitance {capacitance} F at {frequency:g} Hz (see {log})")
        figures[round(frequency)] = (capacitance, (1 / admittance).real)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", nargs="*", default=["sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_inv_1",
                                                     "sg13g2_dfrbp_1", "sg13g2_sdfrbpq_1"])
    parser.add_argument("--work", default="/var/cache/gooding-pea/decap_probe")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    for path in (CDL, SPICEINIT, MODELS, LEF):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  missing {path}")
    if shutil.which("ngspice") is None:
        sys.exit("FAIL  no ngspice on the path")

    cells = read_cdl(CDL)
    sizes = read_lef_sizes(LEF)
    for cell_name in options.cells:
        if cell_name not in cells:
            sys.exit(f"FAIL  {cell_name} is not a subcircuit of {CDL}")
        if cell_name not in sizes:
            sys.exit(f"FAIL  {cell_name} has no SIZE in {LEF}")

    os.makedirs(options.work, exist_ok=True)
    shutil.copy(SPICEINIT, os.path.join(options.work, ".spiceinit"))

    # One deck per cell, corner and state
    jobs = []
    for cell_name in options.cells:
        for corner in CORNERS:
            for state in STATES.get(cell_name) or static_states(cells[cell_name]):
                tag = re.sub(r"[^A-Za-z0-9]+", "_", state[0]).strip("_")
                name = "_".join(part for part in (cell_name, corner[0], tag) if part)
                deck = write_deck(options.work, name, cell_name, cells[cell_name], corner, state)
                jobs.append((cell_name, corner, state[0], state[3], name, deck))

    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        futures = {pool.submit(simulate, options.work, name, deck, corner[2], outputs): (cell_name, corner, state)
                   for cell_name, corner, state, outputs, name, deck in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except RuntimeError as error:
                failures.append(str(error))
    if failures:
        for failure in sorted(failures):
            print(f"FAIL  {failure}")
        sys.exit(1)

    low, high = (round(frequency) for frequency in FREQUENCIES)
    print(f"{'cell':<20} {'corner':<6} {'state':<10} {'C 10MHz fF':>11} {'C 150MHz fF':>12} "
          f"{'ESR ohm':>8} {'area um2':>9} {'fF/um2':>7}")
    for cell_name, corner, state, outputs, name, deck in jobs:
        figures = results[(cell_name, corner, state)]
        area = sizes[cell_name]
        capacitance = figures[low][0] * 1e15
        print(f"{cell_name:<20} {corner[0]:<6} {state:<10} {capacitance:11.2f} {figures[high][0] * 1e15:12.2f} "
              f"{figures[high][1]:8.0f} {area:9.4f} {capacitance / area:7.3f}")
    print("corners: " + ", ".join(f"{label} {section} {supply:.2f} V {temperature} C"
                                   for label, section, supply, temperature in CORNERS))


if __name__ == "__main__":
    main()
