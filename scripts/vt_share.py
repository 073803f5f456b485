#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold-voltage mix of a placed or routed netlist
# ============================================================================
"""Counts the standard cells of a Verilog netlist by ASAP7 flavour and holds
the SLVT share to its limit. Physical cells (taps, fill, decap) are left out,
because they carry no logic."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="SLVT share limit in percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    flavours = Counter()
    for name, flavour in CELL.findall(text):
        if not name.startswith(PHYSICAL):
            flavours[flavour] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: no ASAP7 cell found in {args.netlist}")
        return 1

    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * flavours[flavour] / total
        print(f"vt_share: {label:<5} {flavours[flavour]:>7} cells {share:6.1f}%")

    slvt = 100.0 * flavours["SL"] / total
    verdict = "ok  " if slvt <= args.limit else "MISS"
    print(f"{verdict} SLVT share {slvt:.1f}% of {total} cells, limit {args.limit:.0f}%")
    return 0 if slvt <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
