#!/usr/bin/env python3
"""Scan chain description of the whole block, traced through the routed netlists."""

import argparse
import re
import sys

from readable import CannotRun, read_text

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--package", default="rtl/cqd_pkg.sv")
parser.add_argument("--out", required=True)
args = parser.parse_args()

PARTITIONS = ["cqd_lane", "cqd_bank"]


def package_value(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", read_text(args.package, "package"))
    if not match:
        raise CannotRun(f"{args.package} gives no value for {name}")
    return int(match.group(1))


# Chains of one level, as its stitching stage wrote them
def read_stitching(level):
    path = f"{args.build}/{level}/scan_chains.txt"
    pattern = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+) / (\S+)$")
    chains = {}
    for line in read_text(path, "chain description").splitlines()[1:]:
        match = pattern.match(line)
        if not match:
            raise CannotRun(f"{path}: cannot read the line '{line}'")
        number, clock, length, port_in, port_out, first, last = match.groups()
        chains[int(port_in)] = {"chain": int(number), "clock": clock, "length": int(length),
                                "port_out": int(port_out), "first": first, "last": last}
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    return chains


# Routed netlist
# Only the pins that a chain passes are kept: the input of a buffer or
# inverter, a scan flop's SI and QN, and a partition's scan ports.
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(level):
    path = f"{args.build}/{level}/final.v"
    text = read_text(path, "netlist")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()\\])*)\)")
    loads = {}
    outputs = {}
    cells = {}
    for cell, instance, body in statement.findall(text):
        if cell == "module":
            continue
        instance = plain(instance)
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        if cell.startswith(("BUF", "HB", "INV", "CKINVDC")) and "A" in pins and "Y" in pins:
            loads.setdefault(plain(pins["A"]), []).append((instance, "A"))
            outputs[instance] = (plain(pins["Y"]), cell.startswith(("INV", "CKINVDC")))
        elif cell.startswith("SDF") and "SI" in pins and "QN" in pins:
            loads.setdefault(plain(pins["SI"]), []).append((instance, "SI"))
            outputs[instance] = (plain(pins["QN"]), True)
        elif cell in PARTITIONS:
            bits = {}
            for port in ["scan_in", "scan_out"]:
                words = pins.get(port, "").strip()
                words = words[1:-1].split(",") if words.startswith("{") else [words]
                bits[port] = [plain(word) for word in reversed(words)]
            for bit, net in enumerate(bits["scan_in"]):
                loads.setdefault(net, []).append((instance, f"scan_in[{bit}]"))
            outputs[instance] = bits["scan_out"]
        cells[instance] = cell
    if not cells:
        raise CannotRun(f"{path} holds no cells")
    return {"path": path, "loads": loads, "outputs": outputs, "cells": cells}


# The next stop of a chain after a net: a scan flop, a partition's scan
# input or the level's scan output, through buffers and inverters only
def next_stop(netlist, net, port_out):
    stops = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port_out:
            stops.append(("port", None, inverted))
        for instance, pin in netlist["loads"].get(net, []):
            if pin == "A":
                output, inverts = netlist["outputs"][instance]
                waiting.append((output, inverted + inverts))
            else:
                stops.append((instance, pin, inverted))
    return stops


def trace(netlist, port, partition_chains, name):
    net = f"scan_in[{port}]"
    port_out = f"scan_out[{port}]"
    flops = []
    segments = []
    inversions = 0
    while True:
        stops = next_stop(netlist, net, port_out)
        if len(stops) != 1:
            where = ", ".join(f"{stop[0]} {stop[1] or ''}".strip() for stop in stops) or "nothing"
            raise CannotRun(f"{netlist['path']}: {name} after {flops[-1] if flops else net} reaches {where}")
        instance, pin, inverted = stops[0]
        inversions += inverted
        if instance == "port":
            return {"flops": flops, "inverts": inversions % 2 == 1, "segments": segments}
        if pin == "SI":
            flops.append(instance)
            net = netlist["outputs"][instance][0]
            inversions += 1
            if len(flops) > 100000:
                raise CannotRun(f"{netlist['path']}: {name} runs in a loop")
        else:
            bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            chain = partition_chains[netlist["cells"][instance]][bit]
            segments.append((instance, chain))
            flops.extend(f"{instance}/{flop}" for flop in chain["flops"])
            inversions += chain["inverts"]
            net = netlist["outputs"][instance][bit]


def level_chains(level, partition_chains):
    stitched = read_stitching(level)
    netlist = read_netlist(level)
    chains = {}
    if level == "cqd_top":
        width = sum(package_value(name) * (package_value("LANES") if name == "LANE_SCAN_CHAINS" else 1)
                    for name in ["LANE_SCAN_CHAINS", "BANK_SCAN_CHAINS", "TOP_SCAN_CHAINS"])
    else:
        width = package_value("LANE_SCAN_CHAINS" if level == "cqd_lane" else "BANK_SCAN_CHAINS")
    for port in range(width):
        chains[port] = trace(netlist, port, partition_chains, f"scan_in[{port}]")

    # Each chain is the level's own, as stitched, or one partition chain
    for port, chain in chains.items():
        segments = chain["segments"]
        if port in stitched:
            described = stitched[port]
            own = chain["flops"]
            if segments or described["port_out"] != port:
                raise CannotRun(f"{level} chain {described['chain']} does not run from scan_in[{port}] to "
                                f"scan_out[{port}] through its own flops alone")
            if (len(own), own[0], own[-1]) != (described["length"], described["first"], described["last"]):
                raise CannotRun(f"{level} scan_in[{port}]: traced {len(own)} flops {own[0]} / {own[-1]}, "
                                f"stitched {described['length']} flops {described['first']} / {described['last']}")
            chain.update(clock=described["clock"], instance=level, chain=described["chain"])
        elif len(segments) == 1 and len(segments[0][1]["flops"]) == len(chain["flops"]):
            copy, inner = segments[0]
            chain.update(clock=inner["clock"], instance=copy, chain=inner["chain"])
        else:
            raise CannotRun(f"{level} scan_in[{port}] is neither a chain of its own nor one partition chain")
    return chains


try:
    partition_chains = {level: level_chains(level, {}) for level in PARTITIONS}
    top = level_chains("cqd_top", partition_chains)
except CannotRun as error:
    print(f"FAIL scan description: {error}")
    sys.exit(1)

flops = sum(len(chain["flops"]) for chain in top.values())
longest = max(len(chain["flops"]) for chain in top.values())
with open(args.out, "w") as file:
    file.write("# Scan chains of cqd_top, traced by scripts/scan_description.py through the routed netlists\n")
    file.write(f"# {len(top)} chains, {flops} flops, longest {longest}. Shift at 100 MHz with scan_en = 1 and "
               "mbist_mode = 0.\n")
    file.write("# Polarity is that of scan_out against scan_in. Each flop passes its inverted output on.\n\n")
    file.write(f"{'scan_in':<14}{'scan_out':<15}{'clock':<9}{'instance':<10}{'chain':>5}{'length':>8}  "
               f"{'polarity':<14}first flop / last flop\n")
    for port, chain in sorted(top.items()):
        polarity = "inverting" if chain["inverts"] else "non-inverting"
        file.write(f"{'scan_in[' + str(port) + ']':<14}{'scan_out[' + str(port) + ']':<15}{chain['clock']:<9}"
                   f"{chain['instance']:<10}{chain['chain']:>5}{len(chain['flops']):>8}  {polarity:<14}"
                   f"{chain['flops'][0]} / {chain['flops'][-1]}\n")
    file.write("\n# Flop order of each chain, from scan_in to scan_out\n")
    for port, chain in sorted(top.items()):
        file.write(f"\nchain scan_in[{port}] scan_out[{port}] {chain['clock']} {chain['instance']} "
                   f"{len(chain['flops'])}\n")
        for index, flop in enumerate(chain["flops"], 1):
            file.write(f"{index:>5} {flop}\n")
        file.write("end\n")

print(f"scan description: {len(top)} chains, {flops} flops, longest {longest}, written to {args.out}")
