#!/usr/bin/env python3
# Testbench runs and the per-macro memory test on the RTL and on the routed netlists

import argparse
import json
import os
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
PARTITIONS = {"cqd_lane", "cqd_bank"}
MACRO_CELLS = ["fakeregfile_128x64", "fakeregfile_32x46", "fakeram_256x64"]
FAULT_PACKAGE = "tb/models/cqd_fault_pkg.sv"
CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_L.sv"
MACRO_BENCH = "tests/mbist_macros_tb.sv"


def write_list(path, files):
    for name in files:
        if not os.path.exists(name):
            raise CannotRun(f"{name} is missing")
    with open(path, "w") as file:
        file.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    return path


# Instances of the given cells in a netlist, by cell
def instances(netlist, cells):
    found = {}
    pattern = re.compile(rf"^\s*({'|'.join(cells)})\s+(\\\S+|\w+)\s*\(", re.M)
    for cell, name in pattern.findall(read_text(netlist, "netlist")):
        found.setdefault(cell, []).append(name.lstrip("\\"))
    return found


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


# Power-up contents
# The macro models start unknown and stay so where nothing is written. The
# RTL reads such words without harm, since an unknown select or enable takes
# one branch there, while the gates spread the unknown to control outputs.
# The chip powers up with random words, so the wrapper fills every macro
# with seeded random words when rst_n first rises.
def write_power_up(path, bench_top, netlists):
    paths = []
    top = instances(netlists["cqd_top"], sorted(PARTITIONS))
    for level in sorted(PARTITIONS):
        macros = [name for names in instances(netlists[level], MACRO_CELLS).values() for name in names]
        for copy in top.get(level, []):
            paths += [f"bench.dut.{escaped(copy)}.{escaped(name)}" for name in macros]
    if not paths:
        raise CannotRun("no macro found in the netlists")
    lines = ["`timescale 1ns/1ps", "module netlist_bench_top;", "", f"  {bench_top} bench ();", "",
             "  initial begin", "    @(posedge bench.rst_n);"]
    for name in paths:
        lines.append(f"    for (int word = 0; word < $size({name}.memory); word++)")
        lines.append(f"      {name}.memory[word] = {{$urandom, $urandom}};")
    lines += ["  end", "", "endmodule"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return len(paths)


def run(command, log_path, limit):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = None
            log.write(f"stopped after {limit} s\n")
    seconds = time.time() - started
    text = read_text(log_path, "log")
    last = [line for line in text.splitlines() if line.strip()][-1:] or [""]
    passed = status == 0 and last[0].startswith("BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    return {"passed": passed, "status": status, "seconds": seconds, "figures": figures, "log": log_path,
            "text": text, "last": last[0]}


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/macros/bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--targets", nargs="+", default=["rtl", "netlist"], choices=["rtl", "netlist"])
    parser.add_argument("--runs", nargs="*", help="bench runs by name (default: every run of the design)")
    parser.add_argument("--unfilled", action="store_true",
                        help="leave the macros of the netlists unknown until written")
    parser.add_argument("--limit", type=float, default=1800, help="seconds a run may take")
    parser.add_argument("--rtl-simulator", default=os.environ.get("RTL_SIMULATOR", ""),
                        help="command with {top} and {files}")
    parser.add_argument("--netlist-simulator", default=os.environ.get("NETLIST_SIMULATOR", ""),
                        help="command with {top} and {files}, without the cells' timing blocks")
    options = parser.parse_args()

    design = json.loads(read_text(options.design, "design description"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    plusargs = bench["plusargs"]
    if options.runs:
        plusargs = [words for words in plusargs if run_name(words) in options.runs]
    models = [name for name in bench["files"] if name.startswith("tb/models/")]
    bench_files = [name for name in bench["files"] if name not in models]
    os.makedirs(options.out, exist_ok=True)

    # File lists
    lists = {}
    netlists = {level: os.path.join(options.build, level, "final.v") for level in LEVELS}
    for target in options.targets:
        folder = os.path.join(options.out, target)
        os.makedirs(folder, exist_ok=True)
        if target == "rtl":
            if not options.rtl_simulator:
                raise CannotRun("no simulator command for the RTL (--rtl-simulator or RTL_SIMULATOR)")
            sources = models + [CLOCK_GATE_MODEL] + design["files"]
            lists[target] = {"bench": (bench["top"], write_list(f"{folder}/bench.f", sources + bench_files)),
                             "macros": ("mbist_macros_tb", write_list(f"{folder}/macros.f", sources + [MACRO_BENCH]))}
        else:
            if not options.netlist_simulator:
                raise CannotRun("no simulator command for the netlists (--netlist-simulator or NETLIST_SIMULATOR)")
            cells = write_cell_models(os.path.join(options.out, "cells"))
            sources = cells + models + [netlists[level] for level in LEVELS] + ["rtl/cqd_pkg.sv"]
            if options.unfilled:
                bench_run = (bench["top"], write_list(f"{folder}/bench.f", sources + bench_files))
            else:
                wrapper = os.path.join(folder, "netlist_bench_top.sv")
                filled = write_power_up(wrapper, bench["top"], netlists)
                print(f"netlist: {filled} macros filled at the first rise of rst_n")
                bench_run = ("netlist_bench_top", write_list(f"{folder}/bench.f", sources + bench_files + [wrapper]))
            lists[target] = {"bench": bench_run,
                             "macros": ("mbist_macros_tb", write_list(f"{folder}/macros.f", sources + [MACRO_BENCH]))}

    # Runs
    results = {}
    for target in options.targets:
        simulator = options.rtl_simulator if target == "rtl" else options.netlist_simulator
        jobs = [(run_name(words), "bench", words.split() + [f"+period_ns={period}"]) for words in plusargs]
        jobs.append(("mbist_macros", "macros", []))
        for name, bench_kind, arguments in jobs:
            top, file_list = lists[target][bench_kind]
            command = [word.format(top=top, files=file_list) for word in shlex.split(simulator)] + arguments
            log = os.path.join(options.out, target, f"{name}.log")
            result = run(command, log, options.limit)
            results[(target, name)] = result
            print(f"{target:8} {name:34} {'PASS' if result['passed'] else 'FAIL'} {result['seconds']:6.0f} s  "
                  + " ".join(f"{key} {value}" for key, value in result["figures"].items()), flush=True)

    lines = summary(results, options, plusargs, netlists)
    with open(os.path.join(options.out, "summary.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = [key for key, result in results.items() if not result["passed"]]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def macro_rows(results, targets):
    rows = {}
    pattern = re.compile(r"^macro (\d+) (\S+) stuck (\d) word (\d+) bit (\d+): fail bits (\w+), (\d+) cycles, (\w+)",
                         re.M)
    for target in targets:
        result = results.get((target, "mbist_macros"))
        if not result:
            continue
        for index, name, value, word, bit, fails, cycles, verdict in pattern.findall(result["text"]):
            row = rows.setdefault(int(index), {"name": name, "cycles": set(), "marks": {}, "alone": {}})
            row["cycles"].add(cycles)
            mark = f"{value}@{word}.{bit}" if verdict == "alone" else f"{value}@{word}.{bit}:{fails}"
            row["marks"].setdefault(target, []).append(mark)
            row["alone"][target] = row["alone"].get(target, True) and verdict == "alone"
    return rows


# The bench's last line of completions and cycles
def closing_count(result):
    found = re.findall(r"^test \w+: (.*)$", result["text"], re.M)
    return found[-1] if found else None


def summary(results, options, plusargs, netlists):
    targets = options.targets
    lines = ["Bench runs (simulator, four-state)", ""]
    header = f"{'run':34}" + "".join(f" {target:>8} {'s':>5}" for target in targets) + "  figures (" + " / ".join(targets) + ")"
    lines.append(header)
    for name in [run_name(words) for words in plusargs] + ["mbist_macros"]:
        row = f"{name:34}"
        figures = {}
        for target in targets:
            result = results.get((target, name))
            if result is None:
                row += f" {'-':>8} {'-':>5}"
                continue
            row += f" {'PASS' if result['passed'] else 'FAIL':>8} {result['seconds']:5.0f}"
            for key, value in result["figures"].items():
                figures.setdefault(key, {})[target] = value
        text = [f"{key} " + " / ".join(values.get(target, "-") for target in targets) for key, values in figures.items()]
        counts = {closing_count(results[(target, name)]) for target in targets if (target, name) in results}
        if len(targets) > 1 and name != "mbist_macros":
            text.insert(0, "same counts" if len(counts) == 1 and None not in counts else "counts differ")
        lines.append(row + "  " + ", ".join(text))

    lines += ["", "Memory test by macro: a stuck-at value at word.bit, flagged alone in BIST_FAIL", ""]
    lines.append(f"{'bit':>3}  {'instance':36} {'cycles':>6}  " + "  ".join(f"{target:28}" for target in targets))
    for index, row in sorted(macro_rows(results, targets).items()):
        verdicts = []
        for target in targets:
            if target in row["marks"]:
                state = "alone" if row["alone"][target] else "WRONG"
                verdicts.append(f"{state + ' ' + ' '.join(row['marks'][target]):28}")
            else:
                verdicts.append(f"{'-':28}")
        lines.append(f"{index:>3}  {row['name']:36} {'/'.join(sorted(row['cycles'])):>6}  " + "  ".join(verdicts))

    lines += ["", "Inputs"]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests"], capture_output=True,
                             text=True).stdout.strip()
    lines.append(f"commit {commit or 'unknown'}{' with local changes in rtl, tb or tests' if changed else ''}")
    for level in LEVELS:
        path = netlists[level]
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) \
            if os.path.exists(path) else "missing"
        lines.append(f"{stamp}  {path}")
    return lines


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL netlist bench: {error}")
        sys.exit(1)
