#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : idle against load power of the whole chip
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import kit_library  # noqa: E402
from power_corner import cell_libraries, limits_corner  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TESTS = {"idle": "idle", "workload": "load"}
PARTITIONS = 8
SCOPE = "sdu_tb/dut"
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
WINDOW_TOLERANCE_NS = 0.15

MAIN_CPP = r"""
#include <verilated.h>
#include <verilated_vcd_c.h>
#include <cstdlib>
#include <memory>
#include <string>
#include "Vsdu_tb.h"

static uint64_t plusarg_time(VerilatedContext* context, const char* name) {
    const char* match = context->commandArgsPlusMatch(name);
    if (!match || !*match) return UINT64_MAX;
    return std::strtoull(match + std::string(name).size() + 2, nullptr, 10);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vsdu_tb> top{new Vsdu_tb{context.get(), ""}};

    // Activity window in ps
    const uint64_t from = plusarg_time(context.get(), "trace_from_ps");
    const uint64_t to = plusarg_time(context.get(), "trace_to_ps");
    const char* file = context->commandArgsPlusMatch("trace_file");
    const std::string path = (file && *file) ? std::string(file).substr(std::string("+trace_file=").size())
                                             : "activity.vcd";
    if (from == UINT64_MAX || to <= from) {
        VL_PRINTF("power_main: no activity window given\n");
        return 1;
    }

    VerilatedVcdC* trace = nullptr;
    bool traced = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!traced && !trace && now >= from) {
            trace = new VerilatedVcdC;
            top->trace(trace, 99);
            trace->open(path.c_str());
        }
        if (trace) {
            trace->dump(now);
            if (now >= to) {
                trace->close();
                delete trace;
                trace = nullptr;
                traced = true;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (trace) trace->close();
    top->final();
    return 0;
}
"""


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def run(command, log, cwd=None, timeout=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
            code = result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\npower_ratio: timed out after {timeout} s\n")
            code = -1
    return code, time.time() - started


def tail(path, count=15):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-count:])


def bench_figures(text):
    figures = {}
    for match in re.finditer(r"^FIGURE (\w+) (\S+)", text, re.M):
        figures[match.group(1)] = float(match.group(2))
    return figures


def bench_window(test, figures):
    prefix = TESTS[test]
    keys = (f"{prefix}_from_ns", f"{prefix}_to_ns")
    if not all(key in figures for key in keys):
        return None
    return figures[keys[0]], figures[keys[1]]


class Verdict:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures.append(text)
        return ok


# ----------------------------------------------------------------------------
# Window of each test from the RTL bench
# ----------------------------------------------------------------------------
# The bench prints its window only at the end of a run, so the RTL run
# predicts it and the gate run must print the same one.
def rtl_windows(args, design, verdict):
    work = os.path.join(args.build, "rtl")
    os.makedirs(work, exist_ok=True)
    bench = design["bench"]
    sources = bench["files"] + design["files"] + args.models
    sources.append(os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"))
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
               "--Mdir", os.path.join(work, "obj"), "-o", "sdu_tb"] + sources
    code, seconds = run(command, os.path.join(work, "build.log"))
    print(f"power_ratio: RTL bench built in {seconds:.0f} s")
    if not verdict.check(code == 0, "RTL bench builds"):
        print(tail(os.path.join(work, "build.log")))
        return None
    windows = {}
    for test in TESTS:
        log = os.path.join(work, f"{test}.log")
        code, seconds = run([os.path.join(work, "obj", "sdu_tb"), f"+test={test}"], log, cwd=work,
                            timeout=args.timeout)
        with open(log, errors="replace") as handle:
            text = handle.read()
        window = bench_window(test, bench_figures(text))
        ok = code == 0 and "BENCH PASS" in text and window is not None
        verdict.check(ok, f"RTL +test={test}: {'BENCH PASS' if 'BENCH PASS' in text else 'no BENCH PASS'}, "
                      f"window {window} ns, {seconds:.0f} s")
        windows[test] = window
    return windows


# ----------------------------------------------------------------------------
# Gate-level runs with the activity of each window
# ----------------------------------------------------------------------------
def build_gate_bench(args, design):
    work = os.path.join(args.build, "gate")
    os.makedirs(work, exist_ok=True)
    main = os.path.join(work, "power_main.cpp")
    with open(main, "w") as handle:
        handle.write(MAIN_CPP)
    cells = kit_library(work, FLOW_HOME, "verilator")
    sources = design["bench"]["files"] + [cells] + args.models + [args.part_netlist, args.top_netlist]

    # The trace set-up is tens of megabytes of straight-line code, which
    # takes minutes a file to optimize, so the slow files are built at -O0.
    # Netlist names such as _12345_ are traced only with --trace-underscore.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore",
               "-j", str(args.threads),
               "--threads", "1", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_FAST=-O1",
               "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "--top-module", design["bench"]["top"],
               "--Mdir", os.path.join(work, "obj"), "-o", "sdu_tb", main] + sources
    binary = os.path.join(work, "obj", "sdu_tb")
    stamp = os.path.join(work, "obj", "power_ratio.stamp")
    digest = " ".join(command) + "\n" + "\n".join(
        f"{hashlib.sha256(open(path, 'rb').read()).hexdigest()} {path}" for path in sources + [main])
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == digest:
                print("power_ratio: gate bench unchanged, not built again")
                return binary
    code, seconds = run(command, os.path.join(work, "build.log"))
    print(f"power_ratio: gate bench built in {seconds:.0f} s")
    if code != 0:
        print(tail(os.path.join(work, "build.log")))
        return None
    with open(stamp, "w") as handle:
        handle.write(digest)
    return binary


def gate_command(args, binary, test, window):
    work = os.path.join(args.build, "gate")
    vcd = os.path.join(work, f"{test}.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    from_ps = int(round(window[0] * 1000))
    to_ps = int(round(window[1] * 1000))
    return [binary, f"+test={test}", f"+trace_from_ps={from_ps}", f"+trace_to_ps={to_ps}",
            f"+trace_file={vcd}"], vcd, os.path.join(work, f"{test}.log")


def gate_runs(args, binary, windows):
    """Both tests at once, one core each."""
    work = os.path.join(args.build, "gate")
    started = time.time()
    processes = {}
    for test, window in windows.items():
        command, vcd, log = gate_command(args, binary, test, window)
        handle = open(log, "w")
        processes[test] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work),
                           handle, vcd, log)
    results = {}
    for test, (process, handle, vcd, log) in processes.items():
        try:
            code = process.wait(timeout=max(1, args.timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = -1
        handle.close()
        with open(log, errors="replace") as reader:
            text = reader.read()
        results[test] = (code, text, vcd, log, time.time() - started)
    return results


def simulate(args, design, verdict):
    windows = rtl_windows(args, design, verdict)
    if windows is None or any(window is None for window in windows.values()):
        return None
    binary = build_gate_bench(args, design)
    if not verdict.check(binary is not None, "gate-level bench builds (both netlists, kit cell models)"):
        return None
    results = gate_runs(args, binary, windows)

    # A gate run whose window differs from the RTL's runs again with its own
    again = {}
    for test, (code, text, vcd, log, seconds) in results.items():
        printed = bench_window(test, bench_figures(text))
        if printed is not None and any(abs(a - b) > WINDOW_TOLERANCE_NS for a, b in zip(printed, windows[test])):
            print(f"power_ratio: +test={test} window {printed} differs from the RTL's {windows[test]}, run again")
            again[test] = printed
    if again:
        windows.update(again)
        results.update(gate_runs(args, binary, again))

    runs = {}
    for test, (code, text, vcd, log, seconds) in results.items():
        window = windows[test]
        printed = bench_window(test, bench_figures(text))
        passed = code == 0 and "BENCH PASS" in text
        verdict.check(passed, f"gate +test={test}: {'BENCH PASS' if passed else 'bench did not pass'}, {seconds:.0f} s")
        verdict.check(printed is not None, f"gate +test={test}: window printed {printed} ns")
        same = printed is not None and all(abs(a - b) <= WINDOW_TOLERANCE_NS for a, b in zip(printed, window))
        verdict.check(same and os.path.exists(vcd),
                      f"gate +test={test}: activity recorded over {window[0]:.1f} to {window[1]:.1f} ns")
        if not passed:
            print(tail(log))
        if os.path.exists(vcd):
            repair_clocks(vcd, design["clocks"], window, verdict, test)
        runs[test] = {"vcd": vcd, "log": log, "window": window}
    return runs


# ----------------------------------------------------------------------------
# Clock records of the trace
# ----------------------------------------------------------------------------
# Verilator writes no change of the bench's clk_core under the name that the
# block's port shares with its whole buffered tree, though its copy in the
# bench interface is written. The block's clock codes are pointed at the
# interface's copy when theirs is found almost still, and every clock of the
# block must then toggle at its period.
def clock_codes(vcd, ports):
    codes = {}
    scope = []
    with open(vcd, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[4] in ports and len(scope) >= 2:
                codes.setdefault("/".join(scope[-2:]), {})[words[4]] = words[3]
            elif words[0] == "$enddefinitions":
                break
    return codes


def count_changes(vcd, codes):
    counts = {code: 0 for code in codes}
    in_body = False
    with open(vcd, errors="replace") as handle:
        for line in handle:
            if not in_body:
                in_body = line.startswith("$enddefinitions")
                continue
            if line[0] in "01xz" and line[1:].rstrip("\n") in counts:
                counts[line[1:].rstrip("\n")] += 1
    return counts


def repair_clocks(vcd, clocks, window, verdict, test):
    ports = {clock["port"]: clock["period_ns"] for clock in clocks}
    codes = clock_codes(vcd, ports)
    block = codes.get(SCOPE, {})
    bench = codes.get("sdu_tb/bench_if", {})
    counts = count_changes(vcd, set(block.values()) | set(bench.values()))
    swap = {}
    for port in ports:
        if port in block and port in bench and block[port] != bench[port]:
            if counts[block[port]] * 2 < counts[bench[port]]:
                swap[block[port]] = bench[port]
    if swap:
        text = open(vcd, errors="replace").read()
        head, body = text.split("$enddefinitions", 1)
        for old, new in swap.items():
            head = re.sub(r"(\$var \S+ \d+ )" + re.escape(old) + r"( )", r"\g<1>" + new.replace("\\", "\\\\") + r"\2", head)
        with open(vcd + ".tmp", "w") as handle:
            handle.write(head + "$enddefinitions" + body)
        os.replace(vcd + ".tmp", vcd)
        print(f"power_ratio: {test}: block clock codes {sorted(swap)} read from the bench interface's copies")
        codes = clock_codes(vcd, ports)
        block = codes.get(SCOPE, {})
        counts = count_changes(vcd, set(block.values()))
    for port, period in ports.items():
        expected = 2 * (window[1] - window[0]) / period
        seen = counts.get(block.get(port), 0)
        verdict.check(abs(seen - expected) <= 0.02 * expected + 2,
                      f"{test}: {port} toggles {seen} times in the trace, {expected:.0f} at {period} ns")


def read_runs(folder, design, verdict):
    """Activity of earlier gate runs: TEST.log and TEST.vcd in one folder."""
    runs = {}
    for test in TESTS:
        log = os.path.join(folder, f"{test}.log")
        vcd = os.path.join(folder, f"{test}.vcd")
        if not verdict.check(os.path.exists(log) and os.path.exists(vcd), f"{test}: {log} and {vcd}"):
            continue
        with open(log, errors="replace") as handle:
            text = handle.read()
        window = bench_window(test, bench_figures(text))
        verdict.check("BENCH PASS" in text, f"{test}: bench log passes")
        if not verdict.check(window is not None, f"{test}: window printed {window} ns"):
            continue
        repair_clocks(vcd, design["clocks"], window, verdict, test)
        runs[test] = {"vcd": vcd, "log": log, "window": window}
    return runs


# ----------------------------------------------------------------------------
# Development top from a database
# ----------------------------------------------------------------------------
def development_top(args):
    work = os.path.join(args.build, "development")
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "sdu_top.v")
    spef = os.path.join(work, "sdu_top_placement.spef")
    script = os.path.join(work, "top.tcl")
    with open(script, "w") as handle:
        handle.write(f"""
read_db {args.top_odb}
foreach lib {{{' '.join(cell_libraries(args.lib_dir, args.corner))}}} {{ read_liberty $lib }}
foreach lib {{{' '.join(args.part_libs)}}} {{ read_liberty $lib }}
read_sdc {args.sdc}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file {spef}
write_verilog {netlist}
""")
    code, seconds = run(["openroad", "-no_splash", "-no_init", "-exit", script], os.path.join(work, "top.log"))
    print(f"power_ratio: development top written from {args.top_odb} in {seconds:.0f} s")
    if code != 0 or not os.path.exists(netlist):
        print(tail(os.path.join(work, "top.log")))
        return None, None
    return netlist, spef


# ----------------------------------------------------------------------------
# Power at the corner of the limits
# ----------------------------------------------------------------------------
def power_script(args, test, vcd, top_spef, out):
    libs = cell_libraries(args.lib_dir, args.corner)
    libs += [os.path.join(args.lib_dir, f"{name}_{args.corner}.lib") for name in MACROS]
    parts = " ".join(f"u_part_{index}" for index in range(PARTITIONS))
    top_parasitics = f"read_spef {top_spef}" if top_spef else "puts \"power: top without parasitics\""
    return f"""
foreach lib {{{' '.join(libs)}}} {{ read_liberty $lib }}
read_verilog {args.part_netlist}
read_verilog {args.top_netlist}
link_design sdu_top
read_sdc {args.sdc}
{top_parasitics}
foreach part {{{parts}}} {{ read_spef -path $part {args.part_spef} }}
read_vcd -scope {SCOPE} {vcd}

# The timer gives every pin of a clock network the clock's full rate. The
# clocks go once the activity is read, so that gated and stopped branches
# keep their simulated rate.
delete_clock [all_clocks]
if {{[llength [all_clocks]]}} {{
  error "power: clocks left after delete_clock"
}}

# Nets whose driver has its activity from the run
set nets 0
set annotated 0
set missing {{}}
proc count_driver {{pin}} {{
  global nets annotated missing
  incr nets
  if {{[lindex [get_property $pin activity] 2] eq "vcd"}} {{
    incr annotated
  }} elseif {{[llength $missing] < 20}} {{
    lappend missing [get_full_name $pin]
  }}
}}
foreach port [get_ports -filter "direction == input" *] {{
  count_driver $port
}}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {{
  if {{![get_property $pin is_hierarchical] && [get_nets -quiet -of_objects $pin] ne ""}} {{
    count_driver $pin
  }}
}}
puts "POWER nets $nets annotated $annotated"
foreach pin $missing {{ puts "POWER missing $pin" }}

report_activity_annotation
report_power -digits 6 -format json > {out}
report_power -digits 6
"""


def analyse(args, runs, top_spef, verdict):
    work = os.path.join(args.build, "sta")
    os.makedirs(work, exist_ok=True)
    processes = {}
    for test, run_info in runs.items():
        script = os.path.join(work, f"{test}.tcl")
        out = os.path.join(work, f"{test}_power.json")
        if os.path.exists(out):
            os.remove(out)
        with open(script, "w") as handle:
            handle.write(power_script(args, test, run_info["vcd"], top_spef, out))
        log = open(os.path.join(work, f"{test}.log"), "w")
        processes[test] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script],
                                            stdout=log, stderr=subprocess.STDOUT), log, out)
    results = {}
    for test, (process, log, out) in processes.items():
        code = process.wait()
        log.close()
        with open(log.name, errors="replace") as handle:
            text = handle.read()
        if not verdict.check(code == 0 and os.path.exists(out), f"{test}: power analysis ran"):
            print(tail(log.name))
            continue
        with open(out) as handle:
            groups = json.load(handle)
        nets = re.search(r"POWER nets (\d+) annotated (\d+)", text)
        results[test] = {"groups": groups, "nets": int(nets.group(1)) if nets else 0,
                         "annotated": int(nets.group(2)) if nets else 0,
                         "missing": re.findall(r"^POWER missing (\S+)", text, re.M)}
    return results


def cell_power_mw(groups):
    """Standard-cell power: every group but the macros and pads, in mW."""
    if isinstance(groups, dict) and "Total" not in groups:
        groups = {key.capitalize(): value for key, value in groups.items()}
    total = groups["Total"]["total"] if "Total" in groups else None
    macro = groups.get("Macro", {}).get("total", 0.0)
    pad = groups.get("Pad", {}).get("total", 0.0)
    return 1e3 * (total - macro - pad), 1e3 * macro


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/sdu_top/6_final.v")
    parser.add_argument("--part-netlist", default="build/sdu_part/6_final.v")
    parser.add_argument("--top-spef", default="build/sdu_top/6_final.spef")
    parser.add_argument("--part-spef", default="build/sdu_part/6_final.spef")
    parser.add_argument("--design", default="designs/sdu_top.json")
    parser.add_argument("--sdc", default="constraints/sdu_top.sdc")
    parser.add_argument("--lib-dir", default="build/kit/lib")
    parser.add_argument("--models", nargs="*", default=["models/fakeregfile_128x64.v", "models/fakeregfile_64x64.v"])
    parser.add_argument("--build", default="build/power")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one gate-level run")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--limits", default="signoff/sdu_top.limits.toml", help="limits file whose [power] corner is taken")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--activity", help="folder of earlier gate runs (TEST.log, TEST.vcd): no simulation")
    parser.add_argument("--development", action="store_true",
                        help="allow a top without extracted parasitics (not a sign-off figure)")
    parser.add_argument("--top-odb", help="development: top netlist and placement parasitics from this database")
    parser.add_argument("--part-libs", nargs="*", default=[], help="development: partition views for --top-odb")
    args = parser.parse_args()
    args.corner = limits_corner(args.limits)

    started = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    verdict = Verdict()
    label = "DEVELOPMENT " if args.development else ""
    if args.development:
        print("power_ratio: DEVELOPMENT MODE, the top has no extracted parasitics; not a sign-off figure")

    # Inputs
    top_spef = args.top_spef
    if args.development:
        top_spef = args.top_spef if args.top_spef and os.path.exists(args.top_spef) else None
        if args.top_odb:
            if not verdict.check(os.path.exists(args.top_odb), f"development top database {args.top_odb}"):
                return finish(verdict, label, started)
            args.top_netlist, top_spef = development_top(args)
            if not verdict.check(args.top_netlist is not None, "development top written"):
                return finish(verdict, label, started)
    inputs = [args.top_netlist, args.part_netlist, args.part_spef, args.design, args.sdc] + args.models
    if top_spef is not None or not args.development:
        inputs.append(top_spef)
    for path in inputs:
        verdict.check(path is not None and os.path.exists(path), f"input {path}")
    if verdict.failures:
        return finish(verdict, label, started)
    with open(args.design) as handle:
        design = json.load(handle)

    # Activity
    if args.activity:
        runs = read_runs(args.activity, design, verdict)
    else:
        runs = simulate(args, design, verdict)
    if not runs or len(runs) != len(TESTS) or verdict.failures:
        return finish(verdict, label, started)

    # Power
    results = analyse(args, runs, top_spef, verdict)
    figures = {}
    for test, result in results.items():
        share = 100.0 * result["annotated"] / max(1, result["nets"])
        verdict.check(share >= args.min_annotated_pct,
                      f"{test}: {result['annotated']} of {result['nets']} nets with activity from the run "
                      f"({share:.1f}%, at least {args.min_annotated_pct:.0f}%)")
        if share < args.min_annotated_pct:
            print("     first without: " + " ".join(result["missing"][:8]))
        cells, macros = cell_power_mw(result["groups"])
        window = runs[test]["window"]
        figures[test] = cells
        print(f"     {test:<8} window {window[0]:.1f} to {window[1]:.1f} ns: standard cells {cells:.3f} mW "
              f"(SRAM macros {macros:.3f} mW, left out)")
    if len(figures) != len(TESTS):
        return finish(verdict, label, started)
    ratio = 100.0 * figures["idle"] / figures["workload"] if figures["workload"] > 0 else float("inf")
    verdict.check(ratio <= args.limit_pct,
                  f"{label}idle {figures['idle']:.3f} mW, load {figures['workload']:.3f} mW, "
                  f"ratio {ratio:.1f}% (at most {args.limit_pct:.0f}%), {args.corner}, whole chip")
    with open(os.path.join(args.build, "power_ratio.json"), "w") as handle:
        json.dump({"development": args.development, "idle_mw": figures["idle"], "load_mw": figures["workload"],
                   "ratio_pct": ratio, "corner": args.corner, "windows": {test: runs[test]["window"] for test in runs},
                   "nets": {test: [results[test]["annotated"], results[test]["nets"]] for test in results}},
                  handle, indent=1)
    return finish(verdict, label, started)


def finish(verdict, label, started):
    word = "PASS" if not verdict.failures else "FAIL"
    print(f"{word} power_ratio {label.strip() or 'final'}: {len(verdict.failures)} failures, "
          f"{time.time() - started:.0f} s")
    return 0 if not verdict.failures else 1


if __name__ == "__main__":
    sys.exit(main())
