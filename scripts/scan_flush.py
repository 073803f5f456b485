#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : shift simulation through every scan chain
# ============================================================================
"""Traces each scan chain of a placed netlist, compares it with the scan
definition, and shifts a pseudo-random pattern through every chain in a
gate-level simulation with the kit's cell models. At the top, each chain is
traced and simulated through the placed partition netlist of every
instance."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

CHAINS = 8
SHIFT_PERIOD_NS = 10.0
TAIL_BITS = 200
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width)
        self.instances = {}      # name -> (cell, {pin: [bits]})
        self.aliases = []        # (left bit, right bit)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def netref(index):
        # One net reference or a concatenation, as a list of bits, MSB first
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = netref(index)
                bits.extend(part)
            return bits, index + 1
        if token == ")":
            return [], index
        name = plain(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
            close = tokens.index("]", index)
            name = f"{name}[{''.join(tokens[index + 1:close])}]"
            index = close + 1
        return [name], index

    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(plain(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = 1
            if statement and statement[0] == "[":
                close = statement.index("]")
                msb, lsb = "".join(statement[1:close]).split(":")
                width = abs(int(msb) - int(lsb)) + 1
                statement = statement[close + 1:]
            if token in ("input", "output", "inout"):
                for name in statement:
                    if name != ",":
                        module.ports[plain(name)] = (token, width)
            position = end + 1
        elif token == "assign":
            left, index = netref(position + 1)
            right, index = netref(index + 1)
            for pair in zip(left, right):
                module.aliases.append(pair)
            position = tokens.index(";", index) + 1
        else:
            cell, name = token, plain(tokens[position + 1])
            index = position + 2
            if tokens[index] == "#":
                index = tokens.index(")", index) + 1
                name = plain(tokens[index])
                index += 1
            if tokens[index] != "(":
                position = tokens.index(";", position) + 1
                continue
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                bits, index = netref(index + 3)
                pins[pin] = bits
                index += 1
            module.instances[name] = (cell, pins)
            position = tokens.index(";", index) + 1
    return modules


def bus_bits(bits, width):
    """Maps a pin's bits (MSB first) to their indices."""
    if len(bits) == 1 and width > 1:
        return {index: f"{bits[0]}[{index}]" for index in range(width)}
    return {width - 1 - offset: bit for offset, bit in enumerate(bits)}


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Graph:
    """Net loads of one module, with assigned nets merged."""

    def __init__(self, module, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, bits in pins.items():
                if block is not None:
                    direction, width = block.ports.get(pin, ("input", 1))
                    indexed = bus_bits(bits, width)
                    for bit_index, net in indexed.items():
                        key = f"{pin}[{bit_index}]" if width > 1 else pin
                        self.add(name, key, net, direction == "output")
                else:
                    for net in bits:
                        self.add(name, pin, net, pin in CELL_OUTPUTS)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def add(self, instance, pin, net, is_output):
        if "'" in net:
            return
        net = self.find(net)
        table = self.outputs if is_output else self.loads
        if is_output:
            table[(instance, pin)] = net
        else:
            table.setdefault(net, []).append((instance, pin))

    def output_net(self, instance, pin):
        return self.outputs.get((instance, pin))


def cell_kind(cell):
    if cell.startswith(("SDFH", "SDFL")):
        return "scan"
    if cell.startswith(("DLL", "DHL")):
        return "latch"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    return "other"


def next_stage(graph, net, stop_port, block_cells):
    """Follows buffers and inverters from a net to the next chain stage."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    module = graph.module
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if stop_port is not None and net == graph.find(stop_port):
            found.append(("port", stop_port, None, inversions))
        for instance, pin in graph.loads.get(net, []):
            cell = module.instances[instance][0]
            kind = cell_kind(cell)
            if cell in block_cells and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inversions))
            elif kind == "scan" and pin == "SI":
                found.append(("scan", instance, pin, inversions))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                out = graph.output_net(instance, "Y")
                if out is not None:
                    frontier.append((out, inversions + (kind == "inverter")))
    return found


def trace_chain(graph, chain, blocks, block_chains):
    """Returns (stages, inversions, errors) of one chain; stages lists the scan
    cells in order, with each partition's chain expanded in place."""
    stages = []
    inversions = 0
    errors = []
    net = graph.find(f"scan_in[{chain}]")
    stop = f"scan_out[{chain}]"
    for _ in range(100000):
        found = next_stage(graph, net, stop, blocks)
        if len(found) != 1:
            what = "no next stage" if not found else f"{len(found)} next stages"
            errors.append(f"{what} after {stages[-1] if stages else 'scan_in'}")
            return stages, inversions, errors
        kind, instance, pin, extra = found[0]
        inversions += extra
        if kind == "port":
            return stages, inversions, errors
        cell = graph.module.instances[instance][0]
        if kind == "block":
            index = int(pin[len("scan_in["):-1])
            if index != chain:
                errors.append(f"enters {instance} on scan_in[{index}]")
            inner = block_chains[cell][index]
            stages.extend(f"{instance}/{name}" for name in inner[0])
            inversions += inner[1]
            errors.extend(f"{instance} chain {index}: {text}" for text in inner[2])
            net = graph.output_net(instance, f"scan_out[{index}]")
        elif kind == "scan":
            stages.append(instance)
            inversions += 1
            net = graph.output_net(instance, "QN")
        else:
            net = graph.output_net(instance, "Q")
        if net is None:
            errors.append(f"{instance} drives nothing")
            return stages, inversions, errors
    errors.append("chain does not end")
    return stages, inversions, errors


# ----------------------------------------------------------------------------
# Scan definition
# ----------------------------------------------------------------------------
def read_scandef(path):
    chains = {}
    declared = None
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SCANCHAINS\s+(\d+)", line)
            if match:
                declared = int(match.group(1))
            match = re.match(r"\s*-\s*chain_(\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"cells": [], "length": None}
            match = re.match(r"\s*\(\s*(\S+)\s+IN\s+SI\s+OUT\s+QN\s*\)", line)
            if match and current is not None:
                chains[current]["cells"].append(match.group(1).replace("\\", ""))
            match = re.match(r"#\s*chain_(\d+)\s+length\s+(\d+)", line)
            if match:
                chains[int(match.group(1))]["length"] = int(match.group(2))
    return declared, chains


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Verilator turns the kit's sequential UDPs into logic that passes data
# through a whole chain in one edge, so its sequential cells are modelled here
# from their Liberty functions. Icarus reads the kit's models unchanged.
SEQUENTIAL_MODELS = {
    "DFFHQN": ("QN, D, CLK", "always @(posedge CLK) QN <= ~D;", "QN"),
    "DFFHQ":  ("Q, D, CLK", "always @(posedge CLK) Q <= D;", "Q"),
    "DFFLQN": ("QN, D, CLK", "always @(negedge CLK) QN <= ~D;", "QN"),
    "DFFLQ":  ("Q, D, CLK", "always @(negedge CLK) Q <= D;", "Q"),
    "SDFH":   ("QN, D, SE, SI, CLK", "always @(posedge CLK) QN <= ~(SE ? SI : D);", "QN"),
    "SDFL":   ("QN, D, SE, SI, CLK", "always @(negedge CLK) QN <= ~(SE ? SI : D);", "QN"),
    "DHL":    ("Q, D, CLK", "always_latch if (CLK) Q = D;", "Q"),
    "DLL":    ("Q, D, CLK", "always_latch if (!CLK) Q = D;", "Q"),
}


def sequential_model(name):
    base = re.match(r"[A-Z]+", name).group(0)
    if base == "ICG":
        return (f"module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                "  reg open;\n  always_latch if (!CLK) open = ENA | SE;\n"
                "  assign GCLK = CLK & open;\nendmodule\n")
    for prefix in sorted(SEQUENTIAL_MODELS, key=len, reverse=True):
        if name.startswith(prefix):
            pins, body, output = SEQUENTIAL_MODELS[prefix]
            inputs = ", ".join(pin for pin in pins.split(", ") if pin != output)
            return (f"module {name} ({pins});\n  output reg {output};\n  input {inputs};\n"
                    f"  {body}\nendmodule\n")
    return None


def kit_library(build, flow_home, simulator):
    """The kit's models under each flavour's cell names, in one file."""
    path = os.path.join(build, f"asap7_cells_{simulator}.v")
    source = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    with open(path + ".tmp", "w") as out:
        for flavour in ("R", "L", "SL"):
            for name in KIT_MODELS:
                with open(os.path.join(source, name)) as handle:
                    text = handle.read()
                if simulator == "verilator" and "_SEQ_" in name:
                    for cell in re.findall(r"^module\s+(\w+)", text, re.M):
                        model = sequential_model(cell)
                        if model:
                            out.write(model.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                    continue
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                out.write("\n")
    os.replace(path + ".tmp", path)
    return path


def write_bench(path, top, ports, lengths, inversions, cycles, seed):
    rng = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    clocks = [name for name in ports if name.startswith("clk_")]
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;")
    lines.append(f"  reg [{CHAINS - 1}:0] scan_in = {CHAINS}'bx;")
    lines.append(f"  wire [{CHAINS - 1}:0] scan_out;")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            lines.append(f"  wire [{width - 1}:0] unused_{name};")
            connections.append(f".{name}(unused_{name})")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + ");")

    # Pattern and expected response
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{CHAINS - 1}];")
    lines.append(f"  integer length [0:{CHAINS - 1}];")
    lines.append(f"  reg invert [0:{CHAINS - 1}];")
    lines.append(f"  integer errors [0:{CHAINS - 1}];")
    lines.append(f"  integer unknown [0:{CHAINS - 1}];")
    lines.append(f"  integer early [0:{CHAINS - 1}];")
    lines.append(f"  integer checked [0:{CHAINS - 1}];")
    lines.append("  integer cycle, chain;")
    lines.append("  reg bit_out;")
    lines.append("  initial begin")
    for chain in range(CHAINS):
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits[::-1]};")
        lines.append(f"    length[{chain}] = {lengths[chain]};")
        lines.append(f"    invert[{chain}] = 1'b{inversions[chain] % 2};")
        lines.append(f"    errors[{chain}] = 0; unknown[{chain}] = 0; early[{chain}] = 0; checked[{chain}] = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clock);")
    lines.append(f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin")
    lines.append("        bit_out = scan_out[chain];")
    lines.append("        if (cycle >= length[chain]) begin")
    lines.append("          checked[chain] = checked[chain] + 1;")
    lines.append("          if (bit_out !== 1'b0 && bit_out !== 1'b1)")
    lines.append("            unknown[chain] = unknown[chain] + 1;")
    lines.append("          else if (bit_out !== (pattern[chain][cycle - length[chain]] ^ invert[chain]))")
    lines.append("            errors[chain] = errors[chain] + 1;")
    lines.append("        end else if (bit_out === 1'b0 || bit_out === 1'b1)")
    lines.append("          early[chain] = early[chain] + 1;")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("      end")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1)")
    lines.append('      $display("FLUSH chain %0d checked %0d errors %0d unknown %0d early %0d",'
                 " chain, checked[chain], errors[chain], unknown[chain], early[chain]);")
    lines.append('    $display("FLUSH done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(args, sources, bench, top):
    work = args.build
    started = time.time()
    if args.simulator == "icarus":
        binary = os.path.join(work, "flush.vvp")
        command = ["iverilog", "-g2005", "-o", binary, "-s", "scan_flush_tb", bench] + sources
        build = subprocess.run(command, capture_output=True, text=True)
        compiled = time.time()
        if build.returncode != 0:
            return None, build.stdout + build.stderr, compiled - started, 0.0
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, cwd=work)
    else:
        out_dir = os.path.join(work, "obj")
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                   "-CFLAGS", "-O0", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_flush_tb", "--Mdir", out_dir, "-o", "flush", bench] + sources
        build = subprocess.run(command, capture_output=True, text=True)
        compiled = time.time()
        if build.returncode != 0:
            return None, build.stdout + build.stderr, compiled - started, 0.0
        run = subprocess.run([os.path.join(out_dir, "flush"), "+verilator+rand+reset+2"],
                             capture_output=True, text=True, cwd=work)
    finished = time.time()
    return run, run.stdout + run.stderr, compiled - started, finished - compiled


# ----------------------------------------------------------------------------
# Broken copy for the check's own failure
# ----------------------------------------------------------------------------
def break_link(netlist, scandef, chain, position, out):
    """Ties one scan cell's SI low, which cuts its chain there."""
    _, chains = read_scandef(scandef)
    target = chains[chain]["cells"][position]
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\s\\?" + re.escape(target) + r"\s+\(", text)
    start = match.start() if match else -1
    if start < 0:
        sys.exit(f"scan_flush: {target} not found in {netlist}")
    end = text.index(";", start)
    statement = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end], count=1)
    with open(out, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"scan_flush: chain {chain} cut at {target} (SI tied low) in {out}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("scandef")
    parser.add_argument("--part-netlist", help="placed partition netlist, for the top")
    parser.add_argument("--part-scandef", help="partition scan definition, for the top")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", nargs=3, metavar=("CHAIN", "POSITION", "OUT"),
                        help="write a copy with one chain link cut, and stop")
    args = parser.parse_args()

    if args.break_chain:
        chain, position, out = args.break_chain
        break_link(args.netlist, args.scandef, int(chain), int(position), out)
        return 0

    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    failures = 0
    started = time.time()

    def result(ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {text}")

    # Netlists and scan definitions
    modules = read_netlist(args.netlist)
    blocks = {}
    block_chains = {}
    part_lengths = None
    if args.part_netlist:
        part_modules = read_netlist(args.part_netlist)
        part_name, part = next((name, module) for name, module in part_modules.items()
                               if any(p.startswith("scan_in") for p in module.ports))
        blocks[part_name] = part
        part_graph = Graph(part, {})
        traced = {chain: trace_chain(part_graph, chain, {}, {}) for chain in range(CHAINS)}
        block_chains[part_name] = traced
        _, part_def = read_scandef(args.part_scandef)
        part_lengths = {chain: part_def[chain]["length"] for chain in part_def}
    top_name = next(name for name, module in modules.items()
                    if not any(other for other in modules.values()
                               if any(cell == name for cell, _ in other.instances.values())))
    top = modules[top_name]
    graph = Graph(top, blocks)
    print(f"scan_flush: {top_name}, {len(top.instances)} cells, read in {time.time() - started:.1f} s")

    declared, scandef = read_scandef(args.scandef)
    result(declared == CHAINS and sorted(scandef) == list(range(CHAINS)),
           f"{top_name}: {declared} chains declared, {len(scandef)} defined, {CHAINS} required")
    scan_ports = top.ports.get("scan_in", (None, 0))[1], top.ports.get("scan_out", (None, 0))[1]
    result(scan_ports == (CHAINS, CHAINS),
           f"{top_name}: scan_in and scan_out are {scan_ports[0]} and {scan_ports[1]} bits wide")

    # Trace of every chain against its definition
    lengths = {}
    inversions = {}
    for chain in range(CHAINS):
        stages, inverted, errors = trace_chain(graph, chain, blocks, block_chains)
        inversions[chain] = inverted
        if chain not in scandef or scandef[chain]["length"] is None:
            result(False, f"chain {chain}: missing from the scan definition")
            lengths[chain] = None
            continue
        length = scandef[chain]["length"]
        own = [stage for stage in stages if "/" not in stage]
        if part_lengths:
            instances = sorted({stage.split("/")[0] for stage in stages if "/" in stage})
            length += part_lengths.get(chain, 0) * len(instances)
            if len(instances) != CHAINS:
                errors.append(f"passes {len(instances)} partitions, not {CHAINS}")
        lengths[chain] = length
        if own != scandef[chain]["cells"]:
            errors.append(f"order differs from the scan definition ({len(own)} own cells traced, "
                          f"{len(scandef[chain]['cells'])} defined)")
        if len(stages) != length:
            errors.append(f"{len(stages)} cells traced")
        if errors:
            # Every scan cell inverts, so a broken trace falls back on the cell count
            inversions[chain] = length
        detail = "; ".join(errors[:3])
        result(not errors, f"chain {chain}: trace of {length} cells, {inverted} inverting stages"
               + (f": {detail}" if detail else ""))

    if any(length is None for length in lengths.values()):
        print(f"FAIL scan_flush {top_name}: {failures} failures, simulation not run")
        return 1

    # Shift simulation
    cycles = max(lengths.values()) + TAIL_BITS
    bench = os.path.join(args.build, "scan_flush_tb.v")
    write_bench(bench, top_name, top.ports, lengths, inversions, cycles, args.seed)
    sources = [kit_library(args.build, os.environ.get("FLOW_HOME", "/opt/orfs/flow"), args.simulator)]
    sources += args.models + ([args.part_netlist] if args.part_netlist else []) + [args.netlist]
    run, output, compile_time, run_time = simulate(args, sources, bench, top_name)
    with open(os.path.join(args.build, "simulation.log"), "w") as handle:
        handle.write(output)
    print(f"scan_flush: {args.simulator}, {cycles} shift cycles, build {compile_time:.1f} s, run {run_time:.1f} s")
    reports = {int(m.group(1)): tuple(int(v) for v in m.groups()[1:])
               for m in re.finditer(r"FLUSH chain (\d+) checked (\d+) errors (\d+) unknown (\d+) early (\d+)", output)}
    if run is None or run.returncode != 0 or "FLUSH done" not in output:
        tail = "\n".join(output.strip().splitlines()[-10:])
        result(False, f"simulation did not complete\n{tail}")
    for chain in range(CHAINS):
        if chain not in reports:
            result(False, f"chain {chain}: no simulation result")
            continue
        checked, errors, unknown, early = reports[chain]
        # Icarus starts every flop at X, so nothing known may appear before
        # the pattern's first bit; Verilator starts from random values.
        early_bad = early if args.simulator == "icarus" else 0
        ok = checked == cycles - lengths[chain] and errors == 0 and unknown == 0 and early_bad == 0
        result(ok, f"chain {chain}: shift of {lengths[chain]} cycles, "
               f"{'inverted' if inversions[chain] % 2 else 'not inverted'}, {checked} bits checked, "
               f"{errors} wrong, {unknown} unknown, {early_bad} before the first bit")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} scan_flush {top_name}: {CHAINS} chains, {failures} failures, "
          f"{time.time() - started:.0f} s")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
