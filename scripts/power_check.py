#!/usr/bin/env python3
"""Standard-cell power at idle, half and full load, and its ratios."""

import argparse
import os
import re
import shlex
import subprocess
import sys

SAIF_NET = re.compile(r"^(\s*\((\S+) )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


class CheckError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    with open(log) as handle:
        return status, handle.read()


def bench_window(simulation, plusargs, folder, name):
    """Runs the bench once on the netlist and returns its power window in ns."""
    status, text = run([simulation, *plusargs], os.path.join(folder, f"{name}.log"))
    last = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0 or not last or last[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        raise CheckError(f"{name}: the bench run {' '.join(plusargs)} fails on the netlist (see {folder}/{name}.log)")
    window = {}
    for key in ("power_from_ns", "power_to_ns"):
        match = re.search(rf"^FIGURE {key} (\d+)", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{name}: the run prints no {key}")
        window[key] = int(match.group(1))
    if window["power_to_ns"] <= window["power_from_ns"]:
        raise CheckError(f"{name}: empty power window {window}")
    return window["power_from_ns"], window["power_to_ns"]


def dump(simulation, plusargs, folder, name, to_ns):
    path = os.path.join(folder, f"{name}_to_{to_ns}.saif")
    status, text = run([simulation, *plusargs, f"+activity_to_ns={to_ns}", f"+activity={path}"],
                       os.path.join(folder, f"{name}_to_{to_ns}.log"))
    if status != 0 or f"ACTIVITY {to_ns} " not in text or not os.path.exists(path):
        raise CheckError(f"{name}: no activity dumped up to {to_ns} ns")
    return path


def window_activity(early, late, output, from_ns, to_ns):
    """The difference of two dumps from time zero: the activity between their ends."""
    duration = None
    nets = 0
    with open(early) as first, open(late) as second, open(output, "w") as result:
        for line_early, line_late in zip(first, second):
            match_late = SAIF_NET.match(line_late)
            if not match_late:
                words = line_late.split()
                if words and words[0] == "(TIMESCALE" and words[1] != "1ps)":
                    raise CheckError(f"{late}: time unit {line_late.strip()}, expected 1ps")
                if words and words[0] == "(DURATION":
                    duration = (to_ns - from_ns) * 1000
                    line_late = f"(DURATION {duration})\n"
                elif line_late != line_early:
                    raise CheckError(f"the two dumps differ: {line_early.strip()} / {line_late.strip()}")
                result.write(line_late)
                continue
            match_early = SAIF_NET.match(line_early)
            if not match_early or match_early.group(2) != match_late.group(2):
                raise CheckError(f"the two dumps list different nets at {line_late.strip()}")
            counts = [int(match_late.group(index)) - int(match_early.group(index)) for index in range(3, 9)]
            if min(counts) < 0:
                raise CheckError(f"the later dump has less of {match_late.group(2)}")
            t0, t1, tz, tx, tb, tc = counts
            result.write(f"{match_late.group(1)}(T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
            nets += 1
    if duration is None or not nets:
        raise CheckError(f"unreadable activity in {late}")
    return nets


def power(sta, folder, name, activity, scope):
    env = dict(os.environ, PEA_RUN=name, PEA_ACTIVITY=activity, PEA_ACTIVITY_SCOPE=scope)
    status, text = run(shlex.split(sta), os.path.join(folder, f"{name}_power.log"), env)
    match = re.search(rf"^POWER {name} cells (\S+) sequential (\S+) combinational (\S+) clock (\S+) "
                      r"macros (\S+) annotated (\S+)$", text, re.MULTILINE)
    spares = re.search(rf"^SPARES {name} flops (\d+) top (\d+) running (\d+) power (\S+)$", text, re.MULTILINE)
    if status != 0 or not match or not spares:
        failure = re.search(r"^FAIL .*$", text, re.MULTILINE)
        raise CheckError(f"{name}: no power figures ({failure.group() if failure else 'see ' + folder + '/' + name + '_power.log'})")
    return [float(value) for value in match.groups()], [float(value) for value in spares.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulation", required=True, help="the bench built on the netlist with activity dumps")
    parser.add_argument("--sta", required=True, help="command that runs scripts/power.tcl")
    parser.add_argument("--scope", required=True, help="the design's instance in the dumps")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", action="append", required=True, help="LOAD=PLUSARGS, for idle, half and full")
    parser.add_argument("--idle-limit", type=float, required=True, help="idle over full, percent")
    parser.add_argument("--half-limit", type=float, required=True, help="half over full, percent")
    options = parser.parse_args()

    os.makedirs(options.folder, exist_ok=True)
    runs = dict(entry.split("=", 1) for entry in options.run)
    if set(runs) != {"idle", "half", "full"}:
        sys.exit(f"FAIL  power: runs {sorted(runs)} given, idle, half and full needed")

    figures = {}
    spares = {}
    try:
        for load in ("full", "half", "idle"):
            plusargs = ["+" + word for word in runs[load].split(",")] + [f"+period_ns={options.period_ns}"]
            from_ns, to_ns = bench_window(options.simulation, plusargs, options.folder, load)
            early = dump(options.simulation, plusargs, options.folder, load, from_ns)
            late = dump(options.simulation, plusargs, options.folder, load, to_ns)
            activity = os.path.join(options.folder, f"{load}.saif")
            nets = window_activity(early, late, activity, from_ns, to_ns)
            os.remove(early)
            os.remove(late)
            cells, spares[load] = power(options.sta, options.folder, load, activity, options.scope)
            figures[load] = cells + [from_ns, to_ns, nets]
    except CheckError as error:
        print(f"FAIL  power: {error}")
        sys.exit(2)

    print("load   run                window ns        cells mW   sequential   combinational   clock   memories mW")
    for load in ("full", "half", "idle"):
        cells, sequential, combinational, clock, macros, annotated, from_ns, to_ns, _ = figures[load]
        print(f"{load:<6} {runs[load]:<18} {from_ns:>6} to {to_ns:<6} {cells:>10.3f} {sequential:>12.3f} "
              f"{combinational:>15.3f} {clock:>7.3f} {macros:>13.3f}")
    count, top = (int(value) for value in spares["full"][:2])
    if count:
        # A tile's count comes from its four instances.
        print(f"info  {count} spare flops ({top} in the top, {(count - top) // 4} in each tile), "
              "their clock pins counted above: "
              + ", ".join(f"{load} {spares[load][3]:.3f} mW with {int(spares[load][2])} clocks running"
                          for load in ("full", "half", "idle")))
    else:
        print("info  no spare flops")
    full = figures["full"][0]
    failures = 0
    for load, limit in (("idle", options.idle_limit), ("half", options.half_limit)):
        ratio = 100.0 * figures[load][0] / full
        good = ratio <= limit
        failures += not good
        print(f"{'pass' if good else 'FAIL'}  {load} over full load: {ratio:.1f}% (at most {limit:.0f}%)")
    print(f"{'FAIL' if failures else 'PASS'}  standard-cell power ratios")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
