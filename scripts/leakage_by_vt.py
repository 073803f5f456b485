#!/usr/bin/env python3
# ============================================================================
# leakage_by_vt.py : Liberty leakage estimate of routed netlists by flavour
# ============================================================================
"""Estimates the standard-cell leakage of one or more netlists from the
kit's Liberty tables at one corner, by threshold flavour, and what it would
be with every cell at RVT. Each cell's leakage is the mean of its VDD
leakage_power values over the states that the library lists, so the figure
is an estimate without the run's state probabilities; the power ratio
check's analysis gives the measured figure. A netlist is given as
PATH[:COUNT], COUNT being how many copies the chip holds.

It is a measurement, not a check: it fails only when it cannot measure
(a missing file, a library without leakage, a logic cell without a view)."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL_HEAD = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
LEAKAGE = re.compile(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([0-9.eE+-]+)\s*;"
                     r"\s*when\s*:[^;]*;\s*related_pg_pin\s*:\s*VDD\s*;")
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?1(\w+)"?')
SCALE = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL leakage_by_vt: {message}")
    sys.exit(1)


def read_libraries(lib_dir, corner):
    files = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*.lib")))
    if not files:
        fail(f"no Liberty file of corner {corner} in {lib_dir}")
    leakage = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        unit = UNIT.search(text)
        if not unit or unit.group(1) not in SCALE:
            fail(f"{path}: no leakage_power_unit that this script reads")
        scale = SCALE[unit.group(1)]
        parts = CELL_HEAD.split(text)
        for index in range(1, len(parts), 2):
            values = [float(value) for value in LEAKAGE.findall(parts[index + 1])]
            if values:
                leakage[parts[index]] = scale * sum(values) / len(values)
    if not leakage:
        fail("the libraries give no leakage")
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="PATH[:COUNT]")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    leakage = read_libraries(args.lib_dir, args.corner)
    total = Counter()
    all_rvt = 0.0
    for item in args.netlists:
        path, _, count = item.partition(":")
        copies = int(count or 1)
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        own = Counter()
        own_rvt = 0.0
        cells = 0
        for cell, base, flavour in CELL.findall(text):
            if base.startswith(PHYSICAL):
                continue
            if cell not in leakage:
                fail(f"{path}: no leakage for {cell}")
            rvt = f"{base}_ASAP7_75t_R"
            own[flavour] += leakage[cell]
            own_rvt += leakage.get(rvt, leakage[cell])
            cells += 1
        if cells == 0:
            fail(f"{path}: no logic cell of the kit")
        line = ", ".join(f"{NAMES[f]} {own[f] * copies:.3f}" for f in ("R", "L", "SL"))
        print(f"leakage_by_vt: {path} x{copies}, {cells} cells each: {line} mW; "
              f"all RVT {own_rvt * copies:.3f} mW")
        for flavour, value in own.items():
            total[flavour] += value * copies
        all_rvt += own_rvt * copies
    line = ", ".join(f"{NAMES[f]} {total[f]:.3f}" for f in ("R", "L", "SL"))
    print(f"leakage_by_vt: corner {args.corner}, in all {sum(total.values()):.3f} mW ({line}); "
          f"every cell at RVT {all_rvt:.3f} mW")


if __name__ == "__main__":
    main()
