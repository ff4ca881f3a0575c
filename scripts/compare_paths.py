#!/usr/bin/env python3
"""Slack of the worst setup paths of two flat runs, endpoint by endpoint."""

import sys


def read(path):
    rows = {}
    order = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] not in ("path", "endpoint"):
                continue
            if len(fields) < 15:
                sys.exit(f"FAIL  short line in {path}: {line.strip()}")
            row = {"slack": float(fields[2]), "skew": fields[5], "cells": float(fields[6]),
                   "wires": float(fields[7]), "levels": fields[8], "end": fields[13],
                   "where": " ".join(fields[14:])}
            if fields[0] == "path":
                order.append(row["end"])
            rows.setdefault(row["end"], row)
    return rows, order


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_paths.py LABEL BEFORE AFTER")
    label, before_path, after_path = sys.argv[1:]
    before, before_order = read(before_path)
    after, after_order = read(after_path)
    if len(before_order) < 10 or len(after_order) < 10:
        print(f"FAIL  {label}: fewer than ten worst paths in a run")
        return 2
    print(f"{label}: rank before, rank after, slack before, after and change (ns), wires before and after, endpoint, where")
    for end in before_order + [end for end in after_order if end not in before_order]:
        if end not in before or end not in after:
            print(f"FAIL  {label}: {end} is missing from a run")
            return 2
        first, second = before[end], after[end]
        rank_before = before_order.index(end) + 1 if end in before_order else "-"
        rank_after = after_order.index(end) + 1 if end in after_order else "-"
        print(f"  {rank_before!s:>2} {rank_after!s:>2}  {first['slack']:7.3f} {second['slack']:7.3f} "
              f"{second['slack'] - first['slack']:+7.3f}  {first['wires']:.3f} {second['wires']:.3f}  {end}  {first['where']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
