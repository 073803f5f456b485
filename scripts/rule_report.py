#!/usr/bin/env python3
# ============================================================================
# rule_report.py : clock trunk layers, cell padding and M7 reserve
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

SITE_WIDTH = 0.054
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)] + ["Pad"]
ROW_CELL_TYPES = {"CORE", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}
FILL_CELL_TYPES = {"CORE_SPACER"}
OTHER_CELL_TYPES = {"BLOCK"}
SHOWN = 10


# ----------------------------------------------------------------------------
# Layout facts
# ----------------------------------------------------------------------------
def extract(args):
    out = os.path.join(args.build, f"{args.block}_facts.txt")
    script = os.path.join(args.build, f"{args.block}_facts.tcl")
    ports = [clock["port"] for clock in args.design["clocks"]]
    with open(script, "w") as handle:
        handle.write(f"set rule_odb {{{os.path.abspath(args.odb)}}}\n")
        handle.write(f"set rule_out {{{out}}}\n")
        handle.write(f"set rule_clock_ports {{{' '.join(ports)}}}\n")
        handle.write(f"source {{{os.path.join(os.path.dirname(os.path.abspath(__file__)), 'rule_report.tcl')}}}\n")
    if os.path.exists(out):
        os.remove(out)
    log = os.path.join(args.build, f"{args.block}_facts.log")
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(out):
        with open(log) as handle:
            print("".join(handle.readlines()[-10:]))
        return None
    return out


def read_facts(path):
    facts = {"layers": {}, "trunks": {}, "pins": {}, "wires": {}, "rows": [], "cells": [],
             "obstructions": [], "m7": [], "partition": None}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            kind = words[0]
            if kind == "BLOCK":
                facts["block"] = words[1]
                facts["dbu"] = int(words[2])
                facts["die"] = tuple(int(value) for value in words[3:7])
            elif kind == "LAYER":
                facts["layers"][words[1]] = (words[2], int(words[3]))
            elif kind == "PARTITION":
                facts["partition"] = (int(words[1]), int(words[2]))
            elif kind == "TRUNK":
                facts["trunks"][words[1]] = int(words[2]) + int(words[3])
            elif kind == "PIN":
                facts["pins"].setdefault(words[1], []).append((words[2], tuple(int(v) for v in words[3:7])))
            elif kind == "TRUNKWIRE":
                facts["wires"].setdefault(words[2], []).append((words[1], words[3], [int(v) for v in words[4:]]))
            elif kind == "ROW":
                facts["rows"].append((words[1], tuple(int(v) for v in words[2:6])))
            elif kind == "CELL":
                facts["cells"].append((words[1], words[2], words[3], words[4], int(words[5]),
                                       tuple(int(v) for v in words[6:10])))
            elif kind == "OBSTRUCTION":
                facts["obstructions"].append((words[1], tuple(int(v) for v in words[2:6])))
            elif kind == "ROUTED":
                facts["routed"] = (int(words[1]), int(words[2]))
            elif kind in ("M7", "M7WIRE"):
                facts["m7"].append((words[1], words[2], words[3], [int(v) for v in words[4:]]))
    return facts


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def segment_box(coordinates):
    """Box of a centre-line segment with its width."""
    x0, y0, x1, y1, width = coordinates
    half = width // 2
    if x0 == x1:
        return (x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half)
    return (min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half)


def length_outside(coordinates, zones):
    """Length of an axis-parallel segment outside the union of boxes."""
    x0, y0, x1, y1 = coordinates[:4]
    if x0 == x1:
        low, high, fixed, axis = min(y0, y1), max(y0, y1), x0, 1
    else:
        low, high, fixed, axis = min(x0, x1), max(x0, x1), y0, 0
    covered = []
    for box in zones:
        across = (box[1], box[3]) if axis == 0 else (box[0], box[2])
        along = (box[0], box[2]) if axis == 0 else (box[1], box[3])
        if across[0] <= fixed <= across[1]:
            start, end = max(low, along[0]), min(high, along[1])
            if start < end:
                covered.append((start, end))
    covered.sort()
    inside = 0
    reach = low
    for start, end in covered:
        start = max(start, reach)
        if end > start:
            inside += end - start
            reach = end
    return (high - low) - inside


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# ----------------------------------------------------------------------------
# Rule a: clock trunks on the clock layers
# ----------------------------------------------------------------------------
def rule_trunks(args, facts, settings, unknown):
    dbu = facts["dbu"]
    layers = settings.get("clock_layers")
    if not isinstance(layers, list) or any(layer not in ROUTING_LAYERS for layer in layers):
        unknown.append(f"clock_layers setting {layers}")
        return None
    allowed = set(f"M{index}" for index in range(int(layers[0][1:]), int(layers[-1][1:]) + 1))
    grow = int(round(args.pin_access_um * dbu))
    violations = []
    unrouted = []
    totals = {}
    for net in sorted(facts["trunks"]):
        zones = [(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
                 for _, box in facts["pins"].get(net, [])]
        wires = facts["wires"].get(net, [])
        if not wires:
            unrouted.append(net)
            continue
        off = 0
        outside = 0
        for kind, layer, coordinates in wires:
            if facts["layers"].get(layer, ("",))[0] not in ("ROUTING", "CUT"):
                unknown.append(f"layer {layer} on {net}")
                continue
            if kind != "SEG":
                continue
            length = abs(coordinates[2] - coordinates[0]) + abs(coordinates[3] - coordinates[1])
            totals[layer] = totals.get(layer, 0) + length
            if layer in allowed:
                continue
            off += length
            outside += length_outside(coordinates, zones)
        if outside > 0:
            violations.append((net, outside / dbu, off / dbu, facts["trunks"][net]))
    print(f"rule a: clock trunk nets on {'-'.join(layers)} beyond {args.pin_access_um} um of their pins")
    print(f"     {len(facts['trunks'])} trunk nets, wire by layer: "
          + ", ".join(f"{layer} {totals[layer] / dbu:.1f} um" for layer in sorted(totals)))
    for net, outside, off, pins in sorted(violations, key=lambda item: -item[1]):
        print(f"     {net:<40} {outside:7.2f} um off the clock layers beyond pin access "
              f"({off:.2f} um off in all, {pins} pins)")
    for net in unrouted[:SHOWN]:
        print(f"     {net:<40} not routed")
    return len(violations) + len(unrouted)


# ----------------------------------------------------------------------------
# Rule b: one free site each side of every wide cell
# ----------------------------------------------------------------------------
def rule_padding(args, facts, settings, unknown):
    dbu = facts["dbu"]
    min_pins = int(settings.get("padding_min_pins", args.padding_pins))
    sites = int(settings.get("padding_sites", args.padding_sites))
    gap = int(round(sites * SITE_WIDTH * dbu))
    rows = {}
    for name, master, kind, status, pins, box in facts["cells"]:
        if kind in FILL_CELL_TYPES or kind in OTHER_CELL_TYPES:
            continue
        if kind not in ROW_CELL_TYPES:
            unknown.append(f"cell {name} of {master}, type {kind}")
            continue
        rows.setdefault(box[1], []).append((box[0], box[2], name, master, pins))
    padded = 0
    violations = []
    for cells in rows.values():
        cells.sort()
        for index, (x0, x1, name, master, pins) in enumerate(cells):
            if pins < min_pins:
                continue
            padded += 1
            left = cells[index - 1] if index > 0 else None
            right = cells[index + 1] if index + 1 < len(cells) else None
            short = []
            if left is not None and x0 - left[1] < gap:
                short.append(f"west {(x0 - left[1]) / dbu:.3f} um to {left[2]}")
            if right is not None and right[0] - x1 < gap:
                short.append(f"east {(right[0] - x1) / dbu:.3f} um to {right[2]}")
            if short:
                violations.append((name, master, short))
    print(f"rule b: cells of {min_pins} or more signal pins with {sites} free site each side "
          f"({sites * SITE_WIDTH:.3f} um) against every non-filler cell of the row")
    print(f"     {padded} such cells, {len(violations)} without the padding")
    for name, master, short in violations[:SHOWN]:
        print(f"     {name} ({master}): {'; '.join(short)}")
    return len(violations)


# ----------------------------------------------------------------------------
# Rule c: M7 reserve free of wire
# ----------------------------------------------------------------------------
def rule_reserve(args, facts, settings, unknown):
    """The stripes are the full-height M7 obstructions that the top floorplan
    puts into the database, held to the count and share of its settings."""
    dbu = facts["dbu"]
    die = facts["die"]
    stripes = sorted((box[0], box[2]) for layer, box in facts["obstructions"]
                     if layer == "M7" and box[1] <= die[1] and box[3] >= die[3])
    count = 2 * int(settings["reserve_stripes"])
    share = sum(right - left for left, right in stripes) / (die[2] - die[0])
    print(f"rule c: no wire of any net, supply included, in the reserved M7 stripes")
    print(f"     {len(stripes)} stripes in the layout, {100 * share:.1f}% of the die width, at x "
          + ", ".join(f"{left / dbu:.2f}" for left, _ in stripes) + " um")
    if len(stripes) != count or share < float(settings["reserve_share"]) - 1e-3:
        unknown.append(f"M7 reserve: {len(stripes)} stripes and {100 * share:.1f}% in the layout, "
                       f"against {count} and {100 * float(settings['reserve_share']):.0f}% in the top's settings")
    boxes = [(left, die[1], right, die[3]) for left, right in stripes]
    by_net = {}
    for kind, net, layer, coordinates in facts["m7"]:
        shape = segment_box(coordinates) if kind == "SEG" else tuple(coordinates[:4])
        if any(overlap(shape, box) for box in boxes):
            by_net.setdefault((net, "supply" if kind == "SWIRE" else "signal"), []).append(shape)
    shapes = sum(len(items) for items in by_net.values())
    print(f"     {shapes} shapes of {len(by_net)} nets in the reserve "
          f"({len([key for key in by_net if key[1] == 'supply'])} of them supply nets)")
    for (net, kind), items in sorted(by_net.items(), key=lambda item: -len(item[1]))[:SHOWN]:
        box = items[0]
        print(f"     {net} ({kind}): {len(items)} shapes, first at x {box[0] / dbu:.3f} y {box[1] / dbu:.3f} um")
    return shapes


# ----------------------------------------------------------------------------
# Spoiled copies for the check's own failure
# ----------------------------------------------------------------------------
SPOIL_PADDING = """
read_db {odb}
set block [ord::get_db_block]
proc signal_pins {{master}} {{
  set pins 0
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr pins }}
  }}
  return $pins
}}
# The first wide cell is pushed against its east neighbour.
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[$master getType] ne "CORE" || [signal_pins $master] < 5}} continue
  set box [$inst getBBox]
  set best ""
  foreach other [$block getInsts] {{
    if {{$other eq $inst || [[$other getMaster] getType] in {{CORE_SPACER BLOCK}}}} continue
    set other_box [$other getBBox]
    if {{[$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]}} continue
    if {{$best eq "" || [$other_box xMin] < [[$best getBBox] xMin]}} {{ set best $other }}
  }}
  if {{$best eq ""}} continue
  set x [expr {{[[$best getBBox] xMin] - ([$box xMax] - [$box xMin])}}]
  $inst setLocation $x [$box yMin]
  puts "rule_report: [$inst getName] moved against [$best getName]"
  break
}}
write_db {out}
"""

SPOIL_RESERVE = """
read_db {odb}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
# A short M7 wire in the middle of the first reserved stripe
foreach obstruction [$block getObstructions] {{
  set box [$obstruction getBBox]
  if {{[[$box getTechLayer] getName] ne "M7"}} continue
  set x [expr {{([$box xMin] + [$box xMax]) / 2}}]
  set y [expr {{([$box yMin] + [$box yMax]) / 2}}]
  set net [odb::dbNet_create $block rule_report_spoil]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {{$y + 2000}}]
  $encoder end
  puts "rule_report: M7 wire of rule_report_spoil at x $x"
  break
}}
write_db {out}
"""


def spoil(args, kind, out):
    script = os.path.join(args.build, f"spoil_{kind}.tcl")
    text = SPOIL_PADDING if kind == "padding" else SPOIL_RESERVE
    with open(script, "w") as handle:
        handle.write(text.format(odb=os.path.abspath(args.odb), out=os.path.abspath(out)))
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script], capture_output=True, text=True)
    print("\n".join(line for line in result.stdout.splitlines() if line.startswith("rule_report")))
    if result.returncode != 0 or not os.path.exists(out):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"rule_report: spoiled copy {out} not written")
        return 1
    print(f"rule_report: spoiled copy ({kind}) written to {out}")
    return 0


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, choices=("sdu_part", "sdu_top"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--build", default="build/rules")
    parser.add_argument("--pin-access-um", type=float, default=0.5)
    parser.add_argument("--padding-pins", type=int, default=5)
    parser.add_argument("--padding-sites", type=int, default=1)
    parser.add_argument("--min-routed-pct", type=float, default=99.0)
    parser.add_argument("--facts", help="facts written by an earlier run, instead of the database")
    parser.add_argument("--spoil", nargs=2, metavar=("KIND", "OUT"),
                        help="write a copy with one padding (padding) or M7 reserve (reserve) violation, and stop")
    args = parser.parse_args()

    started = time.time()
    setup = os.path.join("flow", args.block, "setup.tcl")
    design_file = os.path.join("designs", f"{args.block}.json")
    for path in (args.odb, setup, design_file):
        if not os.path.exists(path):
            print(f"FAIL rule_report {args.block}: {path} missing")
            return 1
    os.makedirs(args.build, exist_ok=True)
    if args.spoil:
        if args.spoil[0] not in ("padding", "reserve"):
            print(f"rule_report: unknown spoil {args.spoil[0]}")
            return 1
        return spoil(args, *args.spoil)
    settings = read_settings(setup)
    with open(design_file) as handle:
        args.design = json.load(handle)

    facts_path = args.facts or extract(args)
    if facts_path is None:
        print(f"FAIL rule_report {args.block}: the database could not be read")
        return 1
    facts = read_facts(facts_path)
    if facts.get("block") != args.block:
        print(f"FAIL rule_report {args.block}: {args.odb} holds {facts.get('block')}")
        return 1
    print(f"rule_report: {args.block} from {args.odb}")

    # A layout without wires passes every wire rule, so it is refused
    routed, connections = facts.get("routed", (0, 0))
    share = 100.0 * routed / max(1, connections)
    unrouted = share < args.min_routed_pct or not facts["trunks"]
    print(f"     {routed} of {connections} signal nets routed ({share:.1f}%), "
          f"{len(facts['trunks'])} clock trunk nets")

    unknown = []
    counts = {"a trunk layers": rule_trunks(args, facts, settings, unknown),
              "b padding": rule_padding(args, facts, settings, unknown)}
    if args.block == "sdu_top":
        counts["c M7 reserve"] = rule_reserve(args, facts, settings, unknown)
    else:
        print("rule c: the M7 reserve is a rule of the top only")

    for text in unknown[:SHOWN]:
        print(f"     cannot classify: {text}")
    print()
    for rule, count in counts.items():
        mark = "ok  " if count == 0 else "FAIL"
        print(f"{mark} rule {rule:<16} {'not judged' if count is None else count} violations")
    if unknown:
        print(f"FAIL {len(unknown)} names or settings that cannot be classified")
    if unrouted:
        print(f"FAIL not a routed layout: at least {args.min_routed_pct:.0f}% of the signal nets "
              "and one clock trunk net are needed")
    failed = bool(unknown) or unrouted or any(count != 0 for count in counts.values())
    print(f"{'FAIL' if failed else 'PASS'} rule_report {args.block}: "
          + ", ".join(f"{rule.split()[0]} {count}" for rule, count in counts.items())
          + f", {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
