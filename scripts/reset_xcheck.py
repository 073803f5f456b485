#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : unknown control outputs after reset
# ============================================================================
"""Simulates a synthesized netlist in four states from an all-X start, with
every reset held for its minimum length and released, and requires each
control output to be 0 or 1 at every clock edge of the window after the
last release."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import read_netlist, kit_library  # noqa: E402

# Clock periods in ns, and reset lengths in cycles of each reset's own clock
CLOCKS = {"clk_core": 0.909, "clk_link": 3.125, "clk_reg": 10.0}
CLOCK_PHASE = {"clk_core": 0.1, "clk_link": 0.37, "clk_reg": 1.3}
RESETS = {"rst_core_n": ("clk_core", 128), "rst_link_n": ("clk_link", 32), "rst_reg_n": ("clk_reg", 16)}
WINDOW_CYCLES = 400
CONTROL = {
    "sdu_part": ["head_valid", "head_eoc", "head_next_valid", "head_next_eoc", "cfg_done"],
    "sdu_top": ["route_valid", "route_eoc", "reg_ack"],
}


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(path, top, ports, controls):
    clocks = [name for name in CLOCKS if name in ports]
    resets = [name for name in RESETS if name in ports]
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]

    # Clocks, mutually asynchronous
    for name in clocks:
        lines.append(f"  reg {name} = 1'b0;")
        lines.append(f"  initial begin #{CLOCK_PHASE[name]}; forever #{CLOCKS[name] / 2:.4f} {name} = ~{name}; end")

    # Resets, released after a falling edge of their own clock
    for name in resets:
        clock, cycles = RESETS[name]
        lines.append(f"  reg {name} = 1'b0;")
        lines.append(f"  initial begin repeat ({cycles}) @(posedge {clock}); @(negedge {clock}); {name} = 1'b1; "
                     f'$display("RESET {name} released at %0.3f ns", $realtime); end')

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks or name in resets:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + ");")

    # Each control output is sampled at every edge of the fastest clock
    lines.append("  integer cycle;")
    for name in controls:
        lines.append(f"  integer unknown_{name} = 0;")
        lines.append(f"  integer first_{name} = -1;")
    lines.append("  initial begin")
    lines.append("    #0.05;")
    for name in controls:
        lines.append(f'    $display("START before reset {name} = %b", {name});')
    lines.append(f"    wait ({' && '.join(resets)});")
    lines.append(f"    for (cycle = 0; cycle < {WINDOW_CYCLES}; cycle = cycle + 1) begin")
    lines.append("      @(posedge clk_core); #0.05;")
    for name in controls:
        lines.append(f"      if ((^{name}) === 1'bx) begin")
        lines.append(f"        unknown_{name} = unknown_{name} + 1;")
        lines.append(f'        if (first_{name} < 0) begin first_{name} = cycle; '
                     f'$display("XVALUE {name} = %b at %0.3f ns", {name}, $realtime); end')
        lines.append("      end")
    lines.append("    end")
    for name in controls:
        lines.append(f'    $display("XCHECK {name} {ports[name][1]} %0d %0d", unknown_{name}, first_{name});')
    lines.append('    $display("XCHECK done at %0t ps", $time);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Bad copy for the check's own failure
# ----------------------------------------------------------------------------
def spoil_output_flop(netlist, output, out):
    """Ties to X the D pin of the flop behind one output bit."""
    modules = read_netlist(netlist)
    module = next(m for m in modules.values() if output.split("[")[0] in m.ports)
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("Y", "Q", "QN"):
            for net in pins.get(pin, []):
                drivers[net] = (name, cell)
    aliases = dict(module.aliases)
    net = output
    for _ in range(64):
        net = aliases.get(net, net)
        if net not in drivers:
            sys.exit(f"reset_xcheck: no driver of {net} in {netlist}")
        name, cell = drivers[net]
        if cell.startswith(("DFF", "SDF")):
            break
        if not cell.startswith(("BUF", "INV")):
            sys.exit(f"reset_xcheck: {output} comes through {cell} {name}, not from a flop")
        net = module.instances[name][1]["A"][0]
    else:
        sys.exit(f"reset_xcheck: no flop found behind {output}")

    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    start = match.start() if match else -1
    if start < 0:
        sys.exit(f"reset_xcheck: {name} not found in {netlist}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.D\([^()]*\)", ".D(1'bx)", text[start:end], count=1)
    if count != 1:
        sys.exit(f"reset_xcheck: {name} has no D pin")
    with open(out, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"reset_xcheck: D of {cell} {name} behind {output} tied to X in {out}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="top netlist last")
    parser.add_argument("--top", required=True, choices=sorted(CONTROL))
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--spoil", nargs=2, metavar=("OUTPUT_BIT", "OUT"),
                        help="write a copy of the netlist with the flop behind one output bit fed X, and stop")
    args = parser.parse_args()

    if args.spoil:
        spoil_output_flop(args.netlists[-1], args.spoil[0], args.spoil[1])
        return 0

    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    started = time.time()
    failures = 0

    def result(ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {text}")

    modules = read_netlist(args.netlists[-1])
    if args.top not in modules:
        print(f"FAIL reset_xcheck: module {args.top} not in {args.netlists[-1]}")
        return 1
    ports = modules[args.top].ports
    controls = CONTROL[args.top]
    missing = [name for name in controls if name not in ports or ports[name][0] != "output"]
    for name in missing:
        result(False, f"{name}: no such output of {args.top}")
    controls = [name for name in controls if name not in missing]

    bench = os.path.join(args.build, "reset_xcheck_tb.v")
    write_bench(bench, args.top, ports, controls)
    library = kit_library(args.build, os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "icarus")
    binary = os.path.join(args.build, "xcheck.vvp")
    command = ["iverilog", "-g2005", "-o", binary, "-s", "reset_xcheck_tb", bench, library] + args.models + args.netlists
    build = subprocess.run(command, capture_output=True, text=True)
    compiled = time.time()
    output = build.stdout + build.stderr
    if build.returncode == 0:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, cwd=args.build)
        output += run.stdout + run.stderr
    finished = time.time()
    with open(os.path.join(args.build, "simulation.log"), "w") as handle:
        handle.write(output)
    print(f"reset_xcheck: {args.top}, icarus, build {compiled - started:.1f} s, run {finished - compiled:.1f} s")
    for line in re.findall(r"^(?:RESET|START) .*$", output, re.M):
        print(f"reset_xcheck: {line.split(' ', 1)[1]}")

    if "XCHECK done" not in output:
        tail = "\n".join(output.strip().splitlines()[-10:])
        result(False, f"simulation did not complete\n{tail}")
    reports = {m.group(1): (int(m.group(2)), int(m.group(3)), int(m.group(4)))
               for m in re.finditer(r"^XCHECK (\w+) (\d+) (\d+) (-?\d+)$", output, re.M)}
    first_values = dict(re.findall(r"^XVALUE (\w+) = (\S+ at \S+ ns)", output, re.M))
    for name in controls:
        if name not in reports:
            result(False, f"{name}: no simulation result")
            continue
        width, unknown, first = reports[name]
        label = f"{name}[{width - 1}:0]" if width > 1 else name
        detail = f", first in cycle {first} ({first_values.get(name, '?')})" if unknown else ""
        result(unknown == 0, f"{label}: X or Z in {unknown} of {WINDOW_CYCLES} clk_core cycles after reset{detail}")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} reset_xcheck {args.top}: {len(controls)} control outputs, {failures} failures, "
          f"{time.time() - started:.0f} s")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
