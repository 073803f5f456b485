#!/usr/bin/env python3
# ============================================================================
# route_regression.py : route outputs of the frozen RTL against the current
# ============================================================================
"""Builds the current testbench with Verilator twice, once on the RTL of the
frozen commit and once on the RTL of the working tree, runs every plusargs
entry of the design's bench on both with +route_trace, and requires the
ROUTE lines of each pair of runs to be equal. Every run must end with
BENCH PASS and print at least one ROUTE line.

With --bad, the working tree's RTL is copied into the build folder with one
lane bit of sdu_lane_pass inverted, and the check passes only if the
comparison finds that change as a differing ROUTE line while the frozen side
passes."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "designs/sdu_top.json"
FROZEN = "8b93cc7"
CLOCK_GATE_MODEL = "tests/cases/ICGx4_ASAP7_75t_R.v"
MODEL_FOLDER = "models"
TRACE_PLUSARG = "+route_trace"
SEED_PLUSARG = "+verilator+seed+1"
RUN_TIMEOUT_S = 300
BUILD_TIMEOUT_S = 900

# The bad copy: bit 24 of region 1's lane 0 (bit 0 of its group 2) inverted
# in every partition's lane AND-OR while that partition's lane 0 pick is set.
BAD_FILE = "rtl/sdu_lane_pass.sv"
BAD_PATTERN = r"\| \(\{12\{pick0\}\} & data\);"
BAD_REPLACEMENT = "| ({12{pick0}} & (data ^ {11'd0, region == 1 && group == 2}));"

ROUTE_LINE = re.compile(r"^ROUTE cycle \d+ region \d .*$", re.M)


class Failure(Exception):
    """A check that cannot run."""


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(args)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def read_design(text, where):
    try:
        design = json.loads(text)
        files = design["files"]
        bench = design["bench"]
        bench["files"], bench["plusargs"], bench["top"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{where}: no usable design description ({error})")
    if not files or not bench["plusargs"]:
        raise Failure(f"{where}: no RTL files or no bench runs")
    return design


def fetch_frozen(commit, folder):
    """Writes the RTL files that the commit's design lists into folder."""
    git("cat-file", "-e", f"{commit}^{{commit}}")
    design = read_design(git("show", f"{commit}:{DESIGN}"), f"{commit}:{DESIGN}")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    paths = []
    for name in design["files"]:
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "wb") as handle:
            handle.write(git("show", f"{commit}:{name}"))
        paths.append(path)
    return paths


def apply_patch(patch, folder):
    """Applies a patch of the RTL to the frozen copy in folder."""
    if not os.path.isfile(patch):
        raise Failure(f"frozen patch {patch} does not exist")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", patch],
                            cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"frozen patch {patch} does not apply: {(result.stdout + result.stderr).strip()}")
    changed = re.findall(r"^patching file (\S+)", result.stdout, re.M)
    if not changed:
        raise Failure(f"frozen patch {patch} changed no file")
    return changed


def copy_current(design, folder, bad):
    """Copies the working tree's RTL into folder, with the bad change if asked."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    paths = []
    for name in design["files"]:
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            raise Failure(f"{DESIGN} lists {name}, which does not exist")
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        paths.append(path)
    if bad:
        path = os.path.join(folder, BAD_FILE)
        if not os.path.isfile(path):
            raise Failure(f"bad copy: {BAD_FILE} is not among the design's files")
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(BAD_PATTERN, lambda _: BAD_REPLACEMENT, text)
        if count != 1:
            raise Failure(f"bad copy: the lane 0 AND-OR of {BAD_FILE} matched {count} times, expected once")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"route_regression: bad copy {path}: bit 24 of region 1's lane 0 inverted")
    return paths


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
def build(label, rtl, design, folder, jobs):
    """Builds the bench on the given RTL and returns the binary's path."""
    bench = design["bench"]
    macro_models = []
    for name in design.get("macros") or []:
        path = os.path.join(ROOT, MODEL_FOLDER, f"{name}.v")
        if os.path.isfile(path):
            macro_models.append(path)
        elif not any(os.path.basename(f) == f"{name}.sv" for f in rtl):
            raise Failure(f"macro {name}: neither {MODEL_FOLDER}/{name}.v nor RTL of it")
    bench_files = [os.path.join(ROOT, name) for name in bench["files"]]
    for path in [os.path.join(ROOT, CLOCK_GATE_MODEL)] + bench_files:
        if not os.path.isfile(path):
            raise Failure(f"{label}: {os.path.relpath(path, ROOT)} does not exist")
    obj = os.path.join(folder, "obj")
    if os.path.isdir(obj):
        shutil.rmtree(obj)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs),
               "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "-Mdir", obj, "-o", "sdu_tb"]
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        command.append(f"+define+{define}")
    for include in (design.get("inc") or []) + (bench.get("inc") or []):
        command.append(f"-I{os.path.join(ROOT, include)}")
    command += [os.path.join(ROOT, CLOCK_GATE_MODEL)] + macro_models + rtl + bench_files
    log = os.path.join(folder, "build.log")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"{label}: build stopped after {BUILD_TIMEOUT_S} s")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = os.path.join(obj, "sdu_tb")
    if result.returncode != 0 or not os.path.isfile(binary):
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        raise Failure(f"{label}: build failed, see {log}\n{tail}")
    print(f"route_regression: {label} built in {time.time() - started:.0f} s")
    return binary


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run(binary, plusargs, period_ns, folder):
    """Runs one plusargs entry and returns its name, problems and ROUTE lines."""
    name = run_name(plusargs)
    command = [binary, SEED_PLUSARG, *plusargs.split(), TRACE_PLUSARG, f"+period_ns={period_ns}"]
    log = os.path.join(folder, f"run.{name}.log")
    problems = []
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_TIMEOUT_S)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as stopped:
        output = (stopped.stdout or b"").decode(errors="replace") if isinstance(stopped.stdout, bytes) \
            else (stopped.stdout or "")
        code = None
        problems.append(f"stopped after {RUN_TIMEOUT_S} s")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    # Verilator's own report lines after $finish begin with "- "
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if code not in (0, None):
        problems.append(f"exit code {code}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        problems.append(f"does not end with BENCH PASS (last line: {lines[-1] if lines else 'none'})")
    if "BENCH FAIL" in output or "%Error" in output:
        problems.append("prints BENCH FAIL or %Error")
    beats = ROUTE_LINE.findall(output)
    if not beats:
        problems.append("prints no ROUTE line")
    return name, problems, beats, log


def first_difference(frozen, current):
    """Returns the first line number and both lines where the traces differ."""
    for index, (old, new) in enumerate(zip(frozen, current)):
        if old != new:
            return index + 1, old, new
    if len(frozen) != len(current):
        index = min(len(frozen), len(current))
        old = frozen[index] if index < len(frozen) else "(trace ended)"
        new = current[index] if index < len(current) else "(trace ended)"
        return index + 1, old, new
    return None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/regression/route", help="build folder")
    parser.add_argument("--frozen", default=FROZEN, help="commit of the frozen RTL")
    parser.add_argument("--bad", action="store_true",
                        help="compare against a copy with one lane bit inverted; passes only if a difference is found")
    parser.add_argument("--jobs", type=int, default=4, help="threads in all")
    parser.add_argument("--frozen-patch", help="patch applied to the frozen RTL before it is built")
    args = parser.parse_args()

    started = time.time()
    side = "bad" if args.bad else "current"
    title = f"route_regression{' --bad' if args.bad else ''}"
    folder = os.path.abspath(os.path.join(ROOT, args.build))
    try:
        for tool in ("git", "verilator", "make"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        with open(os.path.join(ROOT, DESIGN)) as handle:
            design = read_design(handle.read(), DESIGN)
        clocks = design.get("clocks") or []
        if not clocks or not clocks[0].get("period_ns"):
            raise Failure(f"{DESIGN}: no period of the first clock")
        period_ns = clocks[0]["period_ns"]
        plusargs = design["bench"]["plusargs"]

        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        print(f"route_regression: {shutil.which('verilator')}, {version or 'no version'}")

        os.makedirs(folder, exist_ok=True)
        frozen_rtl = fetch_frozen(args.frozen, os.path.join(folder, "frozen", "src"))
        if args.frozen_patch:
            changed = apply_patch(os.path.join(ROOT, args.frozen_patch), os.path.join(folder, "frozen", "src"))
            print(f"route_regression: {args.frozen_patch} applied to the frozen RTL ({', '.join(changed)})")
        current_rtl = copy_current(design, os.path.join(folder, side, "src"), args.bad)
        print(f"route_regression: frozen RTL of {args.frozen} ({len(frozen_rtl)} files) against the "
              f"{'bad copy of the ' if args.bad else ''}working tree ({len(current_rtl)} files), "
              f"{len(plusargs)} runs at {period_ns} ns")

        build_jobs = max(1, args.jobs // 2)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            frozen_build = pool.submit(build, "frozen", frozen_rtl, design, os.path.join(folder, "frozen"), build_jobs)
            current_build = pool.submit(build, side, current_rtl, design, os.path.join(folder, side), build_jobs)
            binaries = {"frozen": frozen_build.result(), side: current_build.result()}
        built = time.time()

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            jobs = {(label, entry): pool.submit(run, binaries[label], entry, period_ns, os.path.join(folder, label))
                    for entry in plusargs for label in ("frozen", side)}
            results = {key: job.result() for key, job in jobs.items()}
    except Failure as failure:
        print(f"FAIL {title}: {failure}")
        return 1

    failures = 0
    found = []
    compared = 0
    for entry in plusargs:
        name, frozen_problems, frozen_beats, frozen_log = results[("frozen", entry)]
        _, problems, beats, log = results[(side, entry)]
        for problem in frozen_problems:
            failures += 1
            print(f"FAIL run {name}: frozen RTL {problem} ({frozen_log})")
        for problem in problems:
            if args.bad:
                print(f"note run {name}: bad copy {problem}")
            else:
                failures += 1
                print(f"FAIL run {name}: current RTL {problem} ({log})")
        difference = first_difference(frozen_beats, beats)
        compared += min(len(frozen_beats), len(beats))
        if difference is None:
            clean = not frozen_problems and (args.bad or not problems)
            print(f"{'ok  ' if clean else '    '} run {name}: {len(beats)} ROUTE lines equal")
            continue
        line, old, new = difference
        if not args.bad:
            failures += 1
        elif old.startswith("ROUTE") and new.startswith("ROUTE"):
            found.append(name)
        print(f"{'FAIL' if not args.bad else 'diff'} run {name}: first differing ROUTE line {line} of "
              f"{len(frozen_beats)} (frozen) and {len(beats)} ({side})")
        print(f"       frozen:  {old}")
        print(f"       {side + ':':8} {new}")

    elapsed = time.time() - started
    timing = f"build {built - started:.0f} s, runs {elapsed - (built - started):.0f} s, {elapsed:.0f} s in all"
    if args.bad:
        if failures == 0 and found:
            print(f"PASS {title}: the comparison found the inverted lane bit in {len(found)} of {len(plusargs)} "
                  f"runs ({', '.join(found)}); {timing}")
            return 0
        reason = f"{failures} failures of the frozen side" if failures else "no run shows a differing ROUTE line"
        print(f"FAIL {title}: the inverted lane bit was not found: {reason}; {timing}")
        return 1
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} {title}: {len(plusargs)} runs, {compared} ROUTE lines compared, {failures} failures; {timing}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
