#!/usr/bin/env python3
# Scan shift simulation of every chain of the stitched netlists

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

from cell_models import write_cell_models
from readable import CannotRun, read_text

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)

LEVELS = ["cqd_lane", "cqd_bank", "cqd_top"]
BENCH = "tb/scan/scan_shift_tb.sv"
MACRO_MODELS = ["tb/models/cqd_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv",
                "tb/models/fakeregfile_32x46.sv", "tb/models/fakeram_256x64.sv"]

# Every bit is compared over at least this many edges once it has come
# through, so a chance match of a wrong length is out of the question.
WINDOW = 100

# Spare cells for metal-only changes are on no chain.
SPARE = re.compile(r"^spare_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


# Chain description
def read_chains(path):
    chains = []
    pattern = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]")
    for line in read_text(path, "chain description").splitlines():
        match = pattern.match(line)
        if match:
            number, clock, length, port_in, port_out = match.groups()
            chains.append({"number": int(number), "clock": clock, "length": int(length),
                           "port_in": int(port_in), "port_out": int(port_out)})
    if not chains:
        raise CannotRun(f"chain description {path} lists no chain")
    return chains


def pick_netlist(level, description):
    # The layout may be running again: take the routed netlist only when it
    # is not older than the chain description.
    described = os.path.getmtime(description) if os.path.exists(description) else 0
    for stage in ["final", "place"]:
        path = f"{args.build}/{level}/{stage}.v"
        if os.path.exists(path) and os.path.getmtime(path) >= described:
            return path
    found = [f"{args.build}/{level}/{stage}.v" for stage in ["final", "place"]]
    found = [path for path in found if os.path.exists(path)]
    if found:
        path = max(found, key=os.path.getmtime)
        print(f"note: {path} is older than {description}")
        return path
    raise CannotRun(f"no netlist of {level} in {args.build}/{level} (final.v or place.v)")


# Port declarations of a netlist's module
def read_ports(path, module):
    text = read_text(path, "netlist")
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"netlist {path} holds no module {module}")
    header_end = text.find(";", start.end())
    body_end = re.search(r"^\s*(wire|[A-Za-z]\w*_ASAP7_75t_\w+)\s", text[header_end:], re.M)
    declarations = text[header_end + 1:header_end + 1 + (body_end.start() if body_end else 0)]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;",
                                             declarations, re.M):
        ports.append((direction, width, name))
    if not ports:
        raise CannotRun(f"netlist {path}: no port declarations found for {module}")
    return ports


# Registers of a netlist's module, as functional scan flops, functional
# flops or latches without scan, and spares. A spare whose output drives a
# net has been taken into use by a change and counts as functional.
def count_registers(path, module):
    text = read_text(path, "netlist")
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"netlist {path} holds no module {module}")
    end = text.find("endmodule", start.end())
    scan, plain, spares = 0, [], []
    for cell, name, pins in re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);",
                                       text[start.end():end], re.M | re.S):
        name = name.lstrip("\\")
        if not REGISTER.match(cell):
            continue
        if SPARE.match(name) and not re.search(r"\.QN?\s*\(\s*[^\s)]", pins):
            spares.append(name)
        elif cell.startswith("SDF"):
            scan += 1
        else:
            plain.append(name)
    return scan, plain, spares


def port_width(ports, name):
    for direction, width, port in ports:
        if port == name:
            if not width:
                return 1
            high, low = map(int, width[1:-1].split(":"))
            return abs(high - low) + 1
    raise CannotRun(f"netlist has no port {name}")


# Behavioural partition with its described chains, for the top's netlist
def write_partition(path, module, ports, chains):
    lines = [f"module {module} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    for chain in chains:
        port = chain["port_in"]
        length = chain["length"]
        stages = f"chain_{chain['number']}"
        lines.append(f"  reg [{length - 1}:0] {stages};")
        shifted = f"{{{stages}[{length - 2}:0], scan_in[{port}]}}" if length > 1 else f"scan_in[{port}]"
        lines.append(f"  always @(posedge {chain['clock']}) if (scan_en) {stages} <= ~{shifted};")
        lines.append(f"  assign scan_out[{chain['port_out']}] = {stages}[{length - 1}];")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# Expected chains at a level's ports
def expected_chains(level, netlist, description, folder):
    chains = []
    for chain in read_chains(description):
        chains.append(dict(chain, name=f"chain {chain['number']}"))
    partitions = []
    if level == "cqd_top":
        # Top scan ports, as the RTL connects them: the lanes' chains first,
        # lane by lane, then the bank's, then the top's own.
        lanes = len(re.findall(r"^\s*cqd_lane\s", read_text(netlist, "netlist"), re.M))
        if lanes == 0:
            raise CannotRun(f"netlist {netlist} holds no cqd_lane")
        first = 0
        for partition, copies in [("cqd_lane", lanes), ("cqd_bank", 1)]:
            partition_description = f"{args.build}/{partition}/scan_chains.txt"
            partition_netlist = pick_netlist(partition, partition_description)
            ports = read_ports(partition_netlist, partition)
            partition_chains = read_chains(partition_description)
            stub = os.path.join(folder, f"{partition}_chains.v")
            write_partition(stub, partition, ports, partition_chains)
            partitions.append(stub)
            width = port_width(ports, "scan_in")
            for copy in range(copies):
                instance = f"u_lane{copy}" if partition == "cqd_lane" else "u_bank"
                for chain in partition_chains:
                    chains.append(dict(chain, name=f"{instance} chain {chain['number']}",
                                       port_in=first + chain["port_in"], port_out=first + chain["port_out"]))
                first += width
    return chains, partitions


def measure(inputs, outputs):
    # inputs[i] is shifted in at edge i + 1, outputs[i] is sampled just
    # before edge i + 1, so a chain of n flops gives outputs[i] = inputs[i - n].
    edges = len(inputs)
    inverse = inputs.translate(str.maketrans("01", "10"))
    for length in range(edges + 2 - WINDOW):
        for inverts, source in [(False, inputs), (True, inverse)]:
            if outputs[length:] == source[:edges + 1 - length]:
                return length, inverts
    return None


def describe_stream(outputs):
    unknown = sum(1 for bit in outputs[-WINDOW:] if bit not in "01")
    if unknown == WINDOW:
        return "scan_out stays unknown"
    if len(set(outputs[-WINDOW:])) == 1:
        return f"scan_out stays at {outputs[-1]}"
    return "scan_out follows no scan_in"


def polarity(inverts):
    return "inverting" if inverts else "non-inverting"


def check_level(level):
    started = time.time()
    case = os.path.splitext(os.path.basename(args.chains or args.netlist or ""))[0]
    folder = os.path.join(args.build, "own", "scan", f"{level}-{case}" if case else level)
    os.makedirs(folder, exist_ok=True)
    description = args.chains or f"{args.build}/{level}/scan_chains.txt"
    if not os.path.exists(description):
        raise CannotRun(f"no chain description {description}")
    netlist = args.netlist or pick_netlist(level, f"{args.build}/{level}/scan_chains.txt")
    ports = read_ports(netlist, level)
    width = port_width(ports, "scan_in")
    chains, partitions = expected_chains(level, netlist, description, folder)

    # Ports and description
    results = []
    taken = {}
    for chain in chains:
        if chain["port_in"] != chain["port_out"]:
            results.append((False, chain["name"], f"runs from scan_in[{chain['port_in']}] to "
                            f"scan_out[{chain['port_out']}], the ends must share a bit"))
        if chain["port_in"] >= width:
            results.append((False, chain["name"], f"scan_in[{chain['port_in']}] is beyond the "
                            f"{width} scan ports"))
        if chain["clock"] not in ["clk", "reg_clk"]:
            results.append((False, chain["name"], f"unknown clock {chain['clock']}"))
        if chain["port_in"] in taken:
            results.append((False, chain["name"], f"scan_in[{chain['port_in']}] is also "
                            f"{taken[chain['port_in']]}"))
        taken[chain["port_in"]] = chain["name"]
    for port in range(width):
        if port not in taken:
            results.append((False, f"scan_in[{port}]", "no chain described"))
    chains = [chain for chain in chains if chain["port_in"] < width and chain["clock"] in ["clk", "reg_clk"]]
    if not chains:
        raise CannotRun(f"no chain of {description} can be shifted")

    # Stimulus
    edges = max(chain["length"] for chain in chains) + WINDOW
    streams = []
    for port in range(width):
        draw = random.Random(f"{level} {port}")
        streams.append("".join(draw.choice("01") for _ in range(edges)))
    stimulus = os.path.join(folder, "stimulus.mem")
    with open(stimulus, "w") as file:
        for count in range(edges):
            file.write("".join(streams[port][count] for port in reversed(range(width))) + "\n")

    # Bench
    with open(os.path.join(folder, "scan_shift_pkg.sv"), "w") as file:
        file.write("package scan_shift_pkg;\n"
                   f"  localparam int CHAINS = {width};\n"
                   f"  localparam int EDGES = {edges};\n"
                   f"  localparam string STIMULUS_FILE = \"{os.path.abspath(stimulus)}\";\n"
                   "endpackage\n")
    with open(os.path.join(folder, "scan_shift_dut.sv"), "w") as file:
        file.write("module scan_shift_dut (\n"
                   "  input  logic clk,\n"
                   "  input  logic reg_clk,\n"
                   "  input  logic scan_en,\n"
                   f"  input  logic [{width - 1}:0] scan_in,\n"
                   f"  output logic [{width - 1}:0] scan_out\n"
                   ");\n\n"
                   f"  {level} u_level (\n"
                   "    .clk(clk),\n"
                   "    .reg_clk(reg_clk),\n"
                   "    .scan_en(scan_en),\n"
                   "    .scan_in(scan_in),\n"
                   "    .scan_out(scan_out)\n"
                   "  );\n\n"
                   "endmodule\n")
    sources = cell_models + MACRO_MODELS + [netlist] + partitions + [
        os.path.join(folder, "scan_shift_pkg.sv"), os.path.join(folder, "scan_shift_dut.sv"), BENCH]
    for path in sources:
        if not os.path.exists(path):
            raise CannotRun(f"{path} is missing")
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as file:
        file.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    # Simulation
    command = [word.format(top="scan_shift_tb", files=file_list) for word in shlex.split(args.simulator)]
    log_path = os.path.join(folder, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = read_text(log_path, "simulation log")
    samples = {"clk": {}, "reg_clk": {}}
    for clock, count, bits in re.findall(r"^shift (clk|reg_clk) (\d+) ([01xzXZ]+)\s*$", log_text, re.M):
        samples[clock][int(count)] = bits.lower()
    complete = all(len(samples[clock]) == edges + 1 for clock in samples)
    if status != 0 or not complete or "shift done" not in log_text:
        tail = "\n".join(log_text.splitlines()[-10:])
        raise CannotRun(f"simulation of {netlist} did not finish (exit {status}), see {log_path}:\n{tail}")

    # Comparison
    def stream(clock, port):
        return "".join(samples[clock][count][width - 1 - port] for count in range(1, edges + 2))

    for chain in sorted(chains, key=lambda chain: chain["port_in"]):
        clock = chain["clock"]
        other = "reg_clk" if clock == "clk" else "clk"
        # Every scan flop drives the next from QN, so a chain of odd length inverts.
        expected = (chain["length"], chain["length"] % 2 == 1)
        outputs = stream(clock, chain["port_out"])
        found = measure(streams[chain["port_in"]], outputs)
        label = f"{chain['name']} {clock} scan_in[{chain['port_in']}]"
        if found is None:
            others = []
            for port in range(width):
                crossed = measure(streams[port], outputs) if port != chain["port_in"] else None
                if crossed:
                    others.append(f"follows scan_in[{port}] through {crossed[0]} flops")
            reason = ", ".join(others) if others else describe_stream(outputs)
            results.append((False, label, f"{reason}, the description has {chain['length']} flops"))
        elif found != expected:
            results.append((False, label, f"shifts through {found[0]} flops {polarity(found[1])}, "
                            f"the description has {expected[0]} flops {polarity(expected[1])}"))
        elif len(set(stream(other, chain["port_out"]))) > 1:
            results.append((False, label, f"{found[0]} flops as described but also moves on {other}"))
        else:
            results.append((True, label, f"{found[0]} flops {polarity(found[1])} as described"))

    # Flops on no chain
    # The shift has proved each chain's length, so the level's own chains
    # must hold every functional scan flop, and only spares may lack scan.
    scan, plain, spares = count_registers(netlist, level)
    own = read_chains(description)
    described = sum(chain["length"] for chain in own)
    spare_figure = f"{len(spares)} spare flops (spare_*)"
    if plain:
        results.append((False, "flops on no chain", f"{len(plain)} functional flops without scan "
                        f"(first {plain[0]}) and {spare_figure}"))
    elif scan != described:
        results.append((False, "flops on no chain", f"{scan} functional scan flops against {described} on the "
                        f"{len(own)} described chains, and {spare_figure}"))
    else:
        results.append((True, "flops on no chain", f"{spare_figure} and no functional flop, with all {scan} "
                        f"scan flops on the {len(own)} described chains"))

    failures = sum(1 for passed, _, _ in results if not passed)
    for passed, label, figure in results:
        print(f"{'PASS' if passed else 'FAIL'} {level} {label}: {figure}")
    print(f"{level}: {len(chains)} chains, {failures} failed, netlist {netlist}, "
          f"description {description}, {edges} edges a clock, {time.time() - started:.0f} s")
    return len(chains), failures


parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="*", default=LEVELS)
parser.add_argument("--build", default="build")
parser.add_argument("--chains", help="chain description in place of the level's own (one level)")
parser.add_argument("--netlist", help="netlist in place of the level's own (one level)")
parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR", ""),
                    help="command with {top} and {files} for the bench's top and file list")
args = parser.parse_args()

total_chains = 0
total_failures = 0
try:
    if not args.simulator:
        raise CannotRun("no simulator command given (--simulator or SCAN_SIMULATOR)")
    cell_models = write_cell_models(os.path.join(args.build, "own", "cells"))
except CannotRun as error:
    print(f"FAIL scan shift: {error}")
    sys.exit(1)
for level in args.levels:
    try:
        chains, failures = check_level(level)
    except CannotRun as error:
        print(f"FAIL {level}: {error}")
        chains, failures = 0, 1
    total_chains += chains
    total_failures += failures
print(f"scan shift: {len(args.levels)} levels, {total_chains} chains, {total_failures} failed")
sys.exit(1 if total_failures else 0)
