#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of both levels added per rail
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_corner import limits_corner, supply_volts  # noqa: E402

RAILS = {"VDD": "power", "VSS": "ground"}
LEVELS = (("sdu_part", "partition"), ("sdu_top", "top"))
REPORT_TOLERANCE_PCT = 0.01
SUPPLY_TOLERANCE_V = 1e-4


def worst_drop(path, kind, supply):
    """Worst drop of one rail in volts, where it is, and the highest node."""
    worst = None
    where = None
    highest = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if kind == "power" else volts
            highest = volts if highest is None else max(highest, volts)
            if worst is None or drop > worst:
                worst = drop
                where = f"{row['Instance']}/{row['Terminal']} ({row['X location']}, {row['Y location']})"
    return worst, where, highest


def reported_drops(report):
    """Drop of each rail as the sign-off report states it, in percent."""
    drops = {}
    for check in report.get("checks", {}).values() if isinstance(report.get("checks"), dict) else []:
        for item in check.get("items", []):
            match = re.match(r"drop/(\w+)$", item.get("name", ""))
            number = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
            if match and number:
                drops[match.group(1)] = float(number.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default="build/signoff/sdu_part", help="sign-off folder of the partition")
    parser.add_argument("--top", default="build/signoff/sdu_top", help="sign-off folder of the top")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--lib-dir", default="build/kit/lib")
    parser.add_argument("--limits", nargs=2, default=["signoff/sdu_part.limits.toml", "signoff/sdu_top.limits.toml"],
                        help="limits files of the partition and the top, whose [power] corner is taken")
    args = parser.parse_args()

    # Supply of the corner that both levels' ir checks use
    corners = {limits_corner(path) for path in args.limits}
    if len(corners) != 1:
        print(f"FAIL ir_sum: the levels name different power corners {sorted(corners)}")
        return 1
    corner = corners.pop()
    supply = supply_volts(args.lib_dir, corner)
    print(f"ir_sum: corner {corner}, supply {supply} V from the kit's libraries")

    failures = 0
    drops = {rail: {} for rail in RAILS}
    folders = {"sdu_part": args.part, "sdu_top": args.top}

    # Worst drop of each rail at each level
    for name, level in LEVELS:
        folder = folders[name]
        report_path = os.path.join(folder, "report.json")
        if not os.path.exists(report_path):
            print(f"MISS {level}: {report_path}")
            failures += 1
            report = None
        else:
            with open(report_path) as handle:
                report = json.load(handle)
            if report.get("name") != name and report.get("top") != name:
                print(f"FAIL {level}: {report_path} is the run of {report.get('name')}, not {name}")
                failures += 1
        stated = reported_drops(report) if report else {}
        for rail, kind in RAILS.items():
            path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
            if not os.path.exists(path):
                print(f"MISS {level} {rail}: {path}")
                failures += 1
                continue
            drop, where, highest = worst_drop(path, kind, supply)
            if drop is None:
                print(f"MISS {level} {rail}: {path} holds no node")
                failures += 1
                continue
            # A power node above the supply means the run used another corner
            if kind == "power" and highest > supply + SUPPLY_TOLERANCE_V:
                print(f"FAIL {level} {rail}: node at {highest} V, above the {corner} supply of {supply} V")
                failures += 1
                continue
            percent = 100.0 * drop / supply
            drops[rail][name] = percent
            agrees = rail not in stated or abs(stated[rail] - percent) <= REPORT_TOLERANCE_PCT
            note = f", report states {stated[rail]:.4f}%" if rail in stated else ", not in the report"
            mark = "ok  " if agrees else "FAIL"
            print(f"{mark} {level:<9} {rail}: {1000 * drop:6.2f} mV, {percent:.4f}% of {supply} V at {where}{note}")
            if not agrees:
                failures += 1

    # Sum per rail
    for rail in RAILS:
        levels = drops[rail]
        total = sum(levels.values())
        complete = len(levels) == len(LEVELS)
        over = total > args.limit_pct
        parts = " + ".join(f"{levels[name]:.3f}%" if name in levels else "missing" for name, _ in LEVELS)
        if over:
            mark = "FAIL"
        elif complete:
            mark = "ok  "
        else:
            mark = "MISS"
        qualifier = "" if complete else " at least"
        print(f"{mark} {rail} partition + top: {parts} ={qualifier} {total:.3f}% (at most {args.limit_pct}%)")
        if over or not complete:
            failures += 1
        if over:
            print(f"FAIL ir_sum {rail} over {args.limit_pct}%")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} ir_sum: {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
