#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CHAINS = {"hb_tile": 1, "hb_dce": 8}


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# NETLIST READER
# Only what the physical flow writes: port and wire declarations, cell
# instances with named pins, and single-bit assigns.

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.wires = set()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = [match.group(match.lastindex) for match in TOKEN.finditer(text)]

    modules = {}
    module = None
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "module":
            module = Module(tokens[i + 1])
            i = tokens.index(";", i) + 1
        elif word == "endmodule":
            modules[module.name] = module
            module = None
            i += 1
        elif word in ("input", "output", "inout"):
            i += 1
            bits = None
            if tokens[i] == "[":
                high, low = int(tokens[i + 1]), int(tokens[i + 3])
                bits = range(min(high, low), max(high, low) + 1)
                i += 5
            while tokens[i] != ";":
                if tokens[i] != ",":
                    names = [tokens[i]] if bits is None else [f"{tokens[i]}[{bit}]" for bit in bits]
                    for name in names:
                        module.directions[name] = word
                i += 1
            i += 1
        elif word in ("wire", "supply0", "supply1"):
            end = tokens.index(";", i)
            if tokens[i + 1] == "[":
                module.wires.update(tokens[i + 6:end:2])
            else:
                module.wires.update(tokens[i + 1:end:2])
            i = end + 1
        elif word == "assign":
            end = tokens.index(";", i)
            if end - i != 4 or tokens[i + 2] != "=":
                fail(f"{path}: unsupported assign {' '.join(tokens[i:end])}")
            module.assigns.append((tokens[i + 1], tokens[i + 3]))
            i = end + 1
        elif module is not None:
            cell, name = word, tokens[i + 1]
            if tokens[i + 2] != "(":
                fail(f"{path}: cannot read the statement at {cell} {name}")
            i += 3
            pins = {}
            while tokens[i] != ")":
                if tokens[i] == ",":
                    i += 1
                    continue
                if tokens[i] != ".":
                    fail(f"{path}: {name} has a connection by position")
                pin = tokens[i + 1]
                i += 3
                nets = []
                while tokens[i] != ")":
                    if tokens[i] not in "{},":
                        nets.append(tokens[i])
                    i += 1
                i += 1
                pins[pin] = nets
            module.instances.append((cell, name, pins))
            i += 2
        else:
            fail(f"{path}: unexpected '{word}' outside a module")
    return modules


# The fanout trees of the physical flow give a buffer and the net it drives
# one name, which Verilog does not allow in one scope. Such instances are
# renamed in a copy for the simulator.
def simulation_copy(path, modules, copy):
    clashes = set()
    for module in modules.values():
        nets = module.wires | {port.split("[")[0] for port in module.directions}
        clashes |= {name for cell, name, pins in module.instances if name in nets}
    if not clashes:
        return path, 0
    instance = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()")
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            match = instance.match(line)
            if match and match.group(2).strip().lstrip("\\") in clashes:
                name = match.group(2).strip()
                renamed = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
                line = match.group(1) + renamed + line[match.end(2):]
            target.write(line)
    return copy, len(clashes)


# LIBERTY PINS
# Output pins of every cell, and the buffers and inverters among the cells
# (one input A, one output with function A or !A), which a chain may pass.
def liberty_cells(files):
    outputs = {}
    stages = {}
    pattern = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|direction\s*:\s*(\w+)"
                         r"|(?<!\w)function\s*:\s*\"([^\"]*)\"", re.M)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        functions = {}
        for match in pattern.finditer(text):
            if match.group(1) == "cell":
                cell, pin, functions = match.group(2), None, {}
                outputs.setdefault(cell, set())
            elif match.group(1):
                pin = match.group(2)
            elif match.group(3) == "output" and cell and pin:
                outputs[cell].add(pin)
            elif match.group(4) is not None and cell and pin:
                function = match.group(4).replace(" ", "")
                if function in ("A", "(A)"):
                    stages[cell] = (pin, False)
                elif function in ("!A", "(!A)"):
                    stages[cell] = (pin, True)
    return outputs, stages


# CONNECTIVITY
class Graph:
    def __init__(self, module, outputs, stages):
        self.module = module
        self.stages = stages
        self.parent = {}
        for left, right in module.assigns:
            self.parent[self.find(left)] = self.find(right)
        self.drivers = {}
        self.pins = {}
        for port, direction in module.directions.items():
            if direction == "input":
                self.drivers.setdefault(self.find(port), []).append(("port", port))
        for cell, name, pins in module.instances:
            self.pins[name] = (cell, pins)
            for pin, nets in pins.items():
                if pin in outputs.get(cell, ()):
                    for net in nets:
                        self.drivers.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def input_net(self, name, pin):
        nets = self.pins[name][1].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None


# CHAIN TRACE
# Each chain is followed backwards from its scan output port, through
# buffers, inverters, scan flops (SI to QN) and hardened tiles, to its scan
# input port. Every flop has only QN, so it inverts, as does every inverter.

def trace_chain(graph, scan_in, scan_out, tile_chain):
    registers = 0
    inversions = 0
    flops = []
    tiles = []
    net = graph.find(scan_out)
    start = graph.find(scan_in)
    visited = set()

    def traced(error):
        return (registers, inversions, flops, tiles), error

    while net != start:
        if net in visited:
            return traced(f"{scan_out} runs into a loop at net {net}")
        visited.add(net)
        drivers = graph.drivers.get(net, [])
        where = f" before {flops[-1]}" if flops else ""
        if not drivers:
            return traced(f"{scan_out} breaks at net {net}{where}, which has no driver")
        if len(drivers) > 1:
            return traced(f"{scan_out} reaches net {net}{where} with {len(drivers)} drivers")
        name, pin = drivers[0]
        if name == "port":
            return traced(f"{scan_out} reaches input port {pin}, not {scan_in}")
        cell = graph.pins[name][0]
        if cell.startswith("SDF") and pin == "QN":
            registers += 1
            inversions += 1
            flops.append(name)
            net = graph.input_net(name, "SI")
        elif cell in graph.stages and pin == graph.stages[cell][0]:
            inversions += graph.stages[cell][1]
            net = graph.input_net(name, "A")
        elif cell == "hb_tile" and pin == "scan_out" and tile_chain:
            registers += tile_chain[0]
            inversions += tile_chain[1]
            tiles.append(name)
            net = graph.input_net(name, "scan_in")
        else:
            return traced(f"{scan_out} passes through {cell} {name} pin {pin}")
        if net is None:
            return traced(f"{scan_out} breaks at {name}, whose scan input is open")
    return traced(None)


# A broken chain keeps the part traced back from its scan output, which the
# simulation still shifts and checks.
def trace_design(graph, chains, tile_chain):
    found = []
    errors = []
    on_chain = set()
    tiles_on_chain = set()
    for c in range(chains):
        suffix = f"[{c}]" if chains > 1 else ""
        chain, error = trace_chain(graph, f"scan_in{suffix}", f"scan_out{suffix}", tile_chain)
        found.append(chain)
        on_chain.update(chain[2])
        tiles_on_chain.update(chain[3])
        if error:
            errors.append(error)
    flops = [name for cell, name, pins in graph.module.instances if cell.startswith("SDF")]
    tiles = [name for cell, name, pins in graph.module.instances if cell == "hb_tile"]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        errors.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, for example {missing[0]}")
    missing_tiles = [name for name in tiles if name not in tiles_on_chain]
    if missing_tiles:
        errors.append(f"tiles on no chain: {' '.join(missing_tiles)}")
    return found, errors, len(flops)


# CELL MODELS
# Models come from the kit's typical Liberty through yosys, which builds
# them from the function and ff groups. Clock gates come from the bench.

def cell_models(cells, out_dir):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    thresholds = sorted({m.group(1) for cell in cells for m in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if m})
    files = []
    for suffix in thresholds:
        if suffix not in THRESHOLDS:
            fail(f"no kit Liberty for cells ending in _{suffix}")
        matched = sorted(glob.glob(f"{kit}/asap7sc7p5t_*_{THRESHOLDS[suffix]}_TT_nldm_*.lib*"))
        if not matched:
            fail(f"no typical {THRESHOLDS[suffix]} Liberty under {kit}")
        files += matched
    sram_lib = f"{kit}/fakeram_256x64.lib"
    if not os.path.exists(sram_lib):
        fail(f"missing {sram_lib}")

    models = os.path.join(out_dir, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(out_dir, "cells.ys"), "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "cells.log"), "-s",
                             os.path.join(out_dir, "cells.ys")], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not build the cell models: {result.stderr.strip()[-300:]}")
    return models, *liberty_cells(files + [sram_lib])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", choices=sorted(CHAINS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="netlist that supplies hb_tile, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the simulation")
    args = parser.parse_args()
    started = time.time()

    netlists = [args.netlist]
    if args.top == "hb_dce":
        if not args.tile_netlist:
            fail("hb_dce needs --tile-netlist")
        netlists.append(args.tile_netlist)
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    os.makedirs(args.out, exist_ok=True)

    # NETLISTS
    modules_of = {path: read_netlist(path) for path in netlists}
    modules = {name: module for found in modules_of.values() for name, module in found.items()}
    if args.top not in modules:
        fail(f"{args.netlist} holds no module {args.top}")
    if args.top == "hb_dce" and "hb_tile" not in modules:
        fail(f"{args.tile_netlist} holds no module hb_tile")
    cells = {cell for module in modules.values() for cell, name, pins in module.instances} - set(modules)
    models, outputs, stages = cell_models(cells, args.out)
    for name, module in modules.items():
        outputs[name] = {port for port, direction in module.directions.items() if direction == "output"}
        outputs[name] |= {port.split("[")[0] for port in outputs[name]}
    unknown = sorted(cell for cell in cells if cell not in outputs)
    if unknown:
        fail(f"no Liberty cell for {' '.join(unknown[:10])}")

    # CHAINS
    errors = []
    tile_chain = None
    if args.top == "hb_dce":
        found, tile_errors, tile_flops = trace_design(Graph(modules["hb_tile"], outputs, stages), 1, None)
        errors += [f"hb_tile: {error}" for error in tile_errors]
        if not tile_errors:
            tile_chain = found[0][:2]
            print(f"hb_tile chain: {tile_chain[0]} registers of {tile_flops} scan flops, "
                  f"{tile_chain[1]} inverting stages")
    found, top_errors, _ = trace_design(Graph(modules[args.top], outputs, stages), CHAINS[args.top],
                                   tile_chain)
    errors += [f"{args.top}: {error}" for error in top_errors]

    chains_file = os.path.join(args.out, "chains.txt")
    with open(chains_file, "w") as handle:
        for c, chain in enumerate(found):
            if chain[0]:
                handle.write(f"{c} {chain[0]} {chain[1] % 2}\n")
            tiles = " ".join(chain[3])
            print(f"chain {c}: {chain[0]} registers, {chain[1]} inverting stages, "
                  f"{len(chain[2])} flops of {args.top}{' and ' + tiles if tiles else ''}")
    for error in errors:
        print(f"SCAN FAIL {error}")

    # SIMULATION
    # A broken chain still goes to the simulator, which must see it fail too.
    vvp = os.path.join(args.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2005", "-o", vvp, "-s", "scan_shift_tb"]
    if args.top == "hb_dce":
        compile_command.append("-DSCAN_TOP_HB_DCE")
    compile_command += [os.path.join(ROOT, "tb", name)
                        for name in ("scan/scan_shift_tb.v", "scan/asap7_clock_gates.v", "fakeram_256x64.v")]
    compile_command.append(models)
    for index, path in enumerate(netlists):
        copy, renamed = simulation_copy(path, modules_of[path], os.path.join(args.out, f"netlist_{index}.v"))
        if renamed:
            print(f"note: {renamed} instances of {path} share their name with a net and are renamed for the simulator")
        compile_command.append(copy)
    compile_started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True)
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed: {result.stderr.strip()[-500:]}")
    print(f"compiled in {time.time() - compile_started:.0f} s")

    simulation_started = time.time()
    log_path = os.path.join(args.out, "scan_shift.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", vvp, f"+chains={chains_file}", f"+seed={args.seed}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    simulated = time.time() - simulation_started
    with open(log_path) as handle:
        lines = handle.read().splitlines()

    # VERDICT
    for line in lines:
        if line.startswith(("SCAN ", "CHAIN ")):
            print(line)
    chain_lines = [line for line in lines if line.startswith("CHAIN ")]
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    passed = (result.returncode == 0 and verdicts == ["SCAN PASS"] and not errors
              and len(chain_lines) == CHAINS[args.top])
    if result.returncode != 0:
        print(f"SCAN FAIL vvp exited with {result.returncode}")
    if len(verdicts) != 1:
        print(f"SCAN FAIL the simulation printed no verdict, see {log_path}")
    registers = sum(chain[0] for chain in found)
    longest = max(chain[0] for chain in found)
    verdict = "PASS" if passed else "FAIL"
    print(f"SCAN {args.top} {verdict} chains={CHAINS[args.top]} registers={registers} longest={longest} "
          f"simulation_s={simulated:.0f} total_s={time.time() - started:.0f}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
