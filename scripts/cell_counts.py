#!/usr/bin/env python3
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")


def parse(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "latches": 0, "slvt": 0, "macros": 0}
            continue
        row = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not row or name is None:
            continue
        count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
        entry = modules[name]
        if cell == "cells":
            entry["cells"], entry["area"] = count, area
        elif FLOP.match(cell):
            entry["flops"] += count
        elif LATCH.match(cell):
            entry["latches"] += count
        elif cell.endswith("_SL"):
            entry["slvt"] += count
        elif cell.startswith("fake"):
            entry["macros"] += count
        if cell.endswith("_SL") and FLOP.match(cell):
            entry["slvt"] += count
    return modules


def main():
    modules = parse(sys.argv[1])
    if not modules:
        sys.exit(f"no module in {sys.argv[1]}")
    print(f"{'module':40s} {'cells':>8s} {'area um2':>10s} {'flops':>7s} {'latches':>7s} {'macros':>6s} {'SLVT %':>7s}")
    for name, entry in modules.items():
        share = 100.0 * entry["slvt"] / entry["cells"] if entry["cells"] else 0.0
        print(f"{name:40s} {entry['cells']:8d} {entry['area']:10.1f} {entry['flops']:7d} {entry['latches']:7d} "
              f"{entry['macros']:6d} {share:7.1f}")


if __name__ == "__main__":
    main()
