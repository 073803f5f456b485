#!/usr/bin/env python3
# ============================================================================
# power_corner.py : power corner of the limits and its kit libraries
# ============================================================================

import glob
import os
import re
import tomllib


def limits_corner(path):
    """Corner named in the [power] table of a limits file."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    corner = limits.get("power", {}).get("corner")
    if not corner:
        raise ValueError(f"{path}: no [power] corner")
    return corner


def cell_libraries(lib_dir, corner):
    """Standard-cell Liberty files of one corner, one per family."""
    libs = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*.lib")))
    if not libs:
        raise ValueError(f"{lib_dir}: no standard-cell library of corner {corner}")
    return libs


def supply_volts(lib_dir, corner):
    """VDD of the corner, which every standard-cell library must agree on."""
    values = set()
    for path in cell_libraries(lib_dir, corner):
        with open(path, errors="replace") as handle:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", handle.read(200000))
        if not match:
            raise ValueError(f"{path}: no voltage_map of VDD")
        values.add(float(match.group(1)))
    if len(values) != 1:
        raise ValueError(f"corner {corner}: libraries disagree on VDD {sorted(values)}")
    return values.pop()
