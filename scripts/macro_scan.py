#!/usr/bin/env python3
# Scan chains traced through the routed netlists, and the registers around every macro

import argparse
import glob
import gzip
import os
import re
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)

LEVELS = ["cqd_lane", "cqd_bank", "cqd_top"]
PARTITIONS = ["cqd_lane", "cqd_bank"]
MACRO_CELLS = ["fakeregfile_128x64", "fakeregfile_32x46", "fakeram_256x64"]
CLOCK_PINS = {"clk", "rclk", "wclk", "CLK"}
# Spare cells for metal-only changes are on no chain.
SPARE = re.compile(r"^spare_")


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            return file.read()
    except OSError as error:
        raise CannotRun(f"{what} {path} cannot be read: {error.strerror}")


# Pin directions and kinds of the library cells
def read_libraries():
    if not os.environ.get("FLOW_HOME"):
        raise CannotRun("FLOW_HOME is not set, so the libraries cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = []
    for threshold in ["LVT", "SLVT"]:
        for group in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]:
            found = glob.glob(f"{folder}/asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")
            if len(found) != 1:
                raise CannotRun(f"missing the {group} {threshold} library in {folder}")
            paths += found
    paths += [f"{folder}/{macro}.lib" for macro in MACRO_CELLS]
    cells = {}
    for path in paths:
        text = read_text(path, "library")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            pins = {}
            for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[match.end():match.end() + 4000])
                if direction:
                    pins[match.group(1)] = direction.group(1)
            kind = "flop" if re.search(r"\bff\s*\(", body) else "latch" if re.search(r"\blatch\s*\(", body) \
                else "macro" if name in MACRO_CELLS else "logic"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


# Netlist: instances with their pins' nets, and the ports
def read_netlist(path, module):
    text = read_text(path, "netlist")
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise CannotRun(f"{path} holds no module {module}")
    text = text[start.start():text.find("endmodule", start.end())]
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        for bit in bits:
            ports[bit] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
            connection = connection.strip()
            nets = [net.strip() for net in connection[1:-1].split(",")] if connection.startswith("{") \
                else [connection]
            # Buses are listed from the top bit down.
            for bit, net in enumerate(reversed(nets)):
                if net:
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    pins[key] = net.replace("\\", "").strip()
        instances[name.lstrip("\\")] = {"cell": cell, "pins": pins}
    return ports, instances


def base_pin(pin):
    return pin.split("[")[0]


class Graph:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, instance in instances.items():
            library = cells.get(instance["cell"])
            for pin, net in instance["pins"].items():
                direction = library["pins"].get(base_pin(pin)) if library else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        cell = self.instances[name]["cell"]
        if cell in self.cells:
            return self.cells[cell]["kind"]
        return "partition" if cell in PARTITIONS else "other"

    def inputs(self, name):
        cell = self.cells[self.instances[name]["cell"]]
        return [(pin, net) for pin, net in self.instances[name]["pins"].items()
                if cell["pins"].get(base_pin(pin)) == "input"]

    def outputs(self, name):
        cell = self.cells[self.instances[name]["cell"]]
        return [net for pin, net in self.instances[name]["pins"].items()
                if cell["pins"].get(base_pin(pin)) == "output"]

    def flops(self):
        return [name for name in self.instances if self.kind(name) == "flop"]

    # Buffers and inverters that a chain may pass
    def repeater(self, name):
        if self.kind(name) != "logic":
            return False
        return len(self.inputs(name)) == 1 and len(self.outputs(name)) == 1

    # Where a net leads through repeaters: scan inputs, ports and partition pins
    def chain_loads(self, net, seen=None):
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        if self.ports.get(net) == "output":
            found.append(("port", net))
        for name, pin in self.loads.get(net, []):
            kind = self.kind(name)
            if kind == "flop" and pin == "SI":
                found.append(("flop", name))
            elif kind == "partition" and base_pin(pin) == "scan_in":
                found.append(("partition", f"{name}/{pin}"))
            elif kind == "logic" and self.repeater(name):
                found += self.chain_loads(self.outputs(name)[0], seen)
        return found

    # Registers that the nets reach through logic alone: step gives the
    # (instance, pin) ends met from a net, and onward the nets that lead on
    # from a logic cell
    def registers_through_logic(self, nets, step, onward):
        registers = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in step(net):
                kind = self.kind(name)
                if kind == "flop" and pin not in CLOCK_PINS:
                    registers.add(name)
                elif kind == "logic":
                    stack += onward(name)
        return registers

    # Registers whose output reaches the pins through logic alone
    def fanin_registers(self, nets):
        return self.registers_through_logic(
            nets, lambda net: [self.drivers[net]] if net in self.drivers else [],
            lambda name: [net for pin, net in self.inputs(name)])

    # Registers whose data input the pins reach through logic alone
    def fanout_registers(self, nets):
        return self.registers_through_logic(nets, lambda net: self.loads.get(net, []), self.outputs)


def read_description(path):
    chains = {}
    pattern = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+) / (\S+)$")
    for line in read_text(path, "chain description").splitlines()[1:]:
        match = pattern.match(line)
        if not match:
            raise CannotRun(f"{path}: cannot read the line '{line}'")
        number, clock, length, port_in, port_out, first, last = match.groups()
        chains[int(port_in)] = {"chain": int(number), "length": int(length), "port_out": int(port_out),
                                "first": first, "last": last}
    return chains


def trace_chains(graph, description):
    problems = []
    on_chain = {}
    traced = {}
    for port_in, chain in sorted(description.items()):
        net = f"scan_in[{port_in}]"
        flops = []
        end = None
        while True:
            found = graph.chain_loads(net)
            flop_loads = [name for kind, name in found if kind == "flop"]
            ends = [name for kind, name in found if kind != "flop"]
            if len(flop_loads) > 1:
                problems.append(f"chain at scan_in[{port_in}] branches after {len(flops)} flops "
                                f"into {', '.join(flop_loads[:3])}")
                break
            if flop_loads:
                name = flop_loads[0]
                if name in on_chain or name in flops:
                    problems.append(f"chain at scan_in[{port_in}] meets {name} a second time")
                    break
                flops.append(name)
                outputs = graph.outputs(name)
                if len(outputs) != 1:
                    problems.append(f"{name} has {len(outputs)} outputs to follow")
                    break
                net = outputs[0]
                continue
            # The last flop may also drive a functional port.
            scan_ends = [name for name in ends if name.startswith("scan_out[")]
            end = scan_ends[0] if len(scan_ends) == 1 else ", ".join(ends) or None
            break
        for name in flops:
            on_chain[name] = port_in
        traced[port_in] = flops
        expected_end = f"scan_out[{chain['port_out']}]"
        if end != expected_end:
            problems.append(f"chain at scan_in[{port_in}] ends at {end or 'nothing'} after {len(flops)} flops, "
                            f"the description has {expected_end}")
        elif len(flops) != chain["length"] or flops[0] != chain["first"] or flops[-1] != chain["last"]:
            problems.append(f"chain at scan_in[{port_in}] has {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                            f"the description has {chain['length']} from {chain['first']} to {chain['last']}")
    return on_chain, traced, problems


# Partition chain ends at the top: each partition scan pin must reach its own top port
def partition_ports(graph):
    problems = []
    connected = 0
    for name, instance in graph.instances.items():
        if graph.kind(name) != "partition":
            continue
        for pin, net in instance["pins"].items():
            if base_pin(pin) != "scan_out":
                continue
            ends = [end for kind, end in graph.chain_loads(net) if kind == "port"]
            if len(ends) == 1 and ends[0].startswith("scan_out["):
                connected += 1
            else:
                problems.append(f"{name}/{pin} reaches {', '.join(ends) or 'no scan_out port'}")
    for port, direction in graph.ports.items():
        if direction == "input" and port.startswith("scan_in["):
            ends = [end for kind, end in graph.chain_loads(port) if kind == "partition"]
            if len(ends) > 1:
                problems.append(f"{port} reaches {', '.join(ends)}")
    return connected, problems


def check_level(level, cells, options):
    started = time.time()
    netlist = os.path.join(options.build, level, "final.v")
    ports, instances = read_netlist(netlist, level)
    graph = Graph(ports, instances, cells)
    unknown = sorted({instance["cell"] for instance in instances.values()
                      if instance["cell"] not in cells and instance["cell"] not in PARTITIONS
                      and not instance["cell"].startswith("TAPCELL")})
    if unknown:
        raise CannotRun(f"{netlist}: cells without a library view: {', '.join(unknown[:5])}")
    description = read_description(os.path.join(options.build, level, "scan_chains.txt"))
    on_chain, traced, problems = trace_chains(graph, description)
    flops = graph.flops()
    # A spare whose output drives a net has been taken into use by a change.
    spares = sorted(name for name in flops
                    if name not in on_chain and SPARE.match(name) and not graph.outputs(name))
    off_chain = sorted(name for name in flops if name not in on_chain and name not in spares)
    result = {"level": level, "flops": len(flops), "on_chain": len(on_chain), "off_chain": off_chain,
              "spares": spares, "chains": len(traced), "problems": problems, "macros": [],
              "partition_ports": None}
    if level == "cqd_top":
        connected, port_problems = partition_ports(graph)
        result["partition_ports"] = connected
        result["problems"] += port_problems

    # Registers around each macro
    for name, instance in sorted(instances.items()):
        if instance["cell"] not in MACRO_CELLS:
            continue
        library = cells[instance["cell"]]["pins"]
        pins_in = [net for pin, net in instance["pins"].items()
                   if library.get(base_pin(pin)) == "input" and base_pin(pin) not in CLOCK_PINS]
        pins_out = [net for pin, net in instance["pins"].items() if library.get(base_pin(pin)) == "output"]
        before = graph.fanin_registers(pins_in)
        after = graph.fanout_registers(pins_out)
        result["macros"].append({"name": name, "cell": instance["cell"], "before": len(before),
                                 "before_off": sorted(before - on_chain.keys()), "after": len(after),
                                 "after_off": sorted(after - on_chain.keys())})
    result["seconds"] = time.time() - started
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/macros/scan/summary.txt")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    options = parser.parse_args()

    failed = 0
    lines = ["Scan chains traced from scan_in to scan_out in each routed netlist, and the registers around each macro",
             "(before: registers that reach the macro's inputs through logic alone; after: registers that its",
             "read data reaches through logic alone)", ""]
    try:
        cells = read_libraries()
    except CannotRun as error:
        print(f"FAIL macro scan: {error}")
        return 1
    results = []
    for level in options.levels:
        try:
            results.append(check_level(level, cells, options))
        except CannotRun as error:
            lines.append(f"FAIL {level}: {error}")
            failed += 1

    lines.append(f"{'level':9} {'flops':>6} {'on chains':>9} {'on none':>7} {'spares':>6} {'chains':>6}  problems")
    for result in results:
        lines.append(f"{result['level']:9} {result['flops']:>6} {result['on_chain']:>9} {len(result['off_chain']):>7} "
                     f"{len(result['spares']):>6} {result['chains']:>6}  {len(result['problems'])}")
    lines.append("")
    lines.append(f"{'level':9} {'macro':36} {'cell':19} {'before':>6} {'off':>4} {'after':>6} {'off':>4}")
    for result in results:
        for macro in result["macros"]:
            lines.append(f"{result['level']:9} {macro['name']:36} {macro['cell']:19} {macro['before']:>6} "
                         f"{len(macro['before_off']):>4} {macro['after']:>6} {len(macro['after_off']):>4}")
    lines.append("")
    for result in results:
        if result["partition_ports"] is not None:
            lines.append(f"{result['level']}: {result['partition_ports']} partition scan outputs reach their own "
                         f"scan_out port")
        lines.append(f"{result['level']}: {len(result['spares'])} spare flops (spare_*) on no chain")
        for name in result["off_chain"]:
            lines.append(f"{result['level']}: on no chain: {name}")
        for macro in result["macros"]:
            for name in macro["before_off"] + macro["after_off"]:
                lines.append(f"FAIL {result['level']} {macro['name']}: register {name} is on no chain")
                failed += 1
        for problem in result["problems"]:
            lines.append(f"FAIL {result['level']}: {problem}")
            failed += 1
        if result["off_chain"]:
            lines.append(f"FAIL {result['level']}: {len(result['off_chain'])} flops on no chain")
            failed += 1

    lines += ["", "Inputs"]
    for level in options.levels:
        for name in ["final.v", "scan_chains.txt"]:
            path = os.path.join(options.build, level, name)
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) \
                if os.path.exists(path) else "missing"
            lines.append(f"{stamp}  {path}")
    lines.append("macro scan: " + ("PASS" if failed == 0 else f"FAIL, {failed} problems"))
    os.makedirs(os.path.dirname(options.out), exist_ok=True)
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
