#!/usr/bin/env python3
# Flat timing of the routed block at every corner and mode, with one summary

import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys
import time

from readable import write_summary

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)

BLOCKS = ["cqd_lane", "cqd_bank"]
CORNERS = ["slow", "fast"]
MODES = ["func", "mbist", "shift"]

# The port budgets state no skew bound of their own. The mean clock arrival
# at a partition's port registers may differ from that at the registers on
# the other end of its ports by the top's tree target for clk (30 ps), and
# for reg_clk by its setup uncertainty, which the ring's budgets leave for
# skew between nodes.
SKEW_BOUND = {"clk": 30.0, "reg_clk": 100.0}

# Figures each session must give, with the number of values after the key
SCALARS = ["setup_worst", "setup_tns", "setup_failing", "hold_worst", "hold_tns", "hold_failing",
           "black_boxes", "spef_warnings", "unconstrained", "bounded_by_max_delay", "unclocked",
           "unannotated", "dangling_drivers"]


def command(variable, default):
    return shlex.split(os.environ.get(variable, default))


# The timing runs in OpenSTA itself. OpenROAD links the netlists flat,
# where read_spef -path finds no partition copy, or with link_design -hier
# leaves every partition port net without parasitics.
OPENROAD = command("FLAT_OPENROAD", "openroad -threads 4 -no_splash -exit")
STA = command("FLAT_STA", "sta -threads 4 -no_splash -exit")


def run(arguments, environment, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(arguments, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, time.time() - started


def session_environment(options, **settings):
    environment = dict(os.environ)
    environment.update(QT_QPA_PLATFORM="offscreen", BUILD_DIR=options.build, CONSTRAINTS="constraints")
    environment.update(settings)
    return environment


# Top's parasitics, one corner a session as for the partitions
def extract(options, corner):
    spef = os.path.join(options.out, f"cqd_top_{corner}.spef")
    if os.path.exists(spef):
        os.remove(spef)
    environment = session_environment(options, LEVEL="cqd_top", CORNER=corner, TOP_SPEF=spef,
                                      NETLIST=os.path.join(options.build, "cqd_top", "final.v"))
    log = os.path.join(options.out, f"extract_{corner}.log")
    status, seconds = run(OPENROAD + ["scripts/flat_extract.tcl"], environment, log)
    if status != 0 or not os.path.exists(spef):
        return None, seconds, f"extraction of the top's parasitics failed (exit {status}), see {log}"
    return spef, seconds, None


def time_session(options, corner, mode, spef):
    directory = os.path.join(options.out, f"{corner}_{mode}")
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    overrides = " ".join(f"{copy} {path}" for copy, path in options.spef)
    environment = session_environment(options, CORNER=corner, MODE=mode, FLAT_DIR=directory, TOP_SPEF=spef,
                                      MODE_SDC=options.sdc or "", SPEF_OVERRIDES=overrides)
    log = os.path.join(directory, "session.log")
    status, seconds = run(STA + ["scripts/flat_timing.tcl"], environment, log)
    return status, seconds, log, os.path.join(directory, "figures.txt")


def read_figures(path):
    figures = {"path": [], "failing": [], "latency": []}
    if not os.path.exists(path):
        return figures
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("path", "failing", "latency"):
                figures[words[0]].append(words[1:])
            else:
                figures[words[0]] = words[1:]
    return figures


def number(figures, key):
    try:
        return float(figures[key][0])
    except (KeyError, IndexError, ValueError):
        return None


def judge(corner, mode, status, log, figures):
    name = f"{corner} {mode}"
    failures = []
    if "complete" not in figures:
        lines = []
        if os.path.exists(log):
            with open(log, errors="replace") as file:
                lines = [line.rstrip() for line in file if line.startswith(("FAIL ", "Error"))]
        failures += [line[len(f"FAIL {name}: "):] if line.startswith(f"FAIL {name}: ") else line for line in lines]
        failures.append(f"session ended without all its figures (exit {status}), see {log}")
        return failures
    values = {}
    for key in SCALARS:
        values[key] = number(figures, key)
        if values[key] is None:
            failures.append(f"figure {key} could not be read, see {log}")
    if failures:
        return failures

    if values["setup_worst"] < 0:
        failures.append(f"setup worst slack {values['setup_worst']:.1f} ps, TNS {values['setup_tns']:.1f} ps, "
                        f"{int(values['setup_failing'])} failing endpoints")
    if values["hold_worst"] < 0:
        failures.append(f"hold worst slack {values['hold_worst']:.1f} ps, TNS {values['hold_tns']:.1f} ps, "
                        f"{int(values['hold_failing'])} failing endpoints")
    for key, text in [("unconstrained", "unconstrained endpoints"), ("unclocked", "unclocked register clock pins"),
                      ("unannotated", "nets without parasitics beyond the clock ports"),
                      ("spef_warnings", "warnings while reading the parasitics"),
                      ("black_boxes", "cells without a timing view")]:
        if values[key] > 0:
            first = " ".join(figures[key][1:2])
            failures.append(f"{int(values[key])} {text}" + (f", first {first}" if first else ""))

    sides = {}
    for words in figures["latency"]:
        sides[(words[0], words[1], words[2])] = words[3:]
    copies = figures.get("copies", [])
    if not copies:
        failures.append("no partition copy was found")
    for copy in copies:
        for clock in ["clk", "reg_clk"]:
            inside = sides.get((copy, clock, "inside"), [])
            outside = sides.get((copy, clock, "outside"), [])
            for side, words in [("partition", inside), ("other end", outside)]:
                if len(words) > 4 and words[4] != "0":
                    failures.append(f"{words[4]} port registers of {copy} on the {side} side have no rising "
                                    f"edge of {clock} at their clock pin")
            try:
                skew = float(inside[2]) - float(outside[2])
            except (IndexError, ValueError):
                failures.append(f"no clock arrival measured on both sides of {copy} for {clock}")
                continue
            if abs(skew) > SKEW_BOUND[clock]:
                failures.append(f"skew across the {copy} boundary for {clock} is {skew:.1f} ps, "
                                f"beyond {SKEW_BOUND[clock]:.0f} ps")
    return failures


def input_files(options):
    files = [os.path.join(options.build, level, name) for level in BLOCKS + ["cqd_top"]
             for name in ("final.v", "final.def")]
    for block in BLOCKS:
        files += [os.path.join(options.build, block, f"{block}_{corner}.{kind}")
                  for corner in options.corners for kind in ("spef", "latency")]
    return files


def stamps(options):
    return {path: os.path.getmtime(path) if os.path.exists(path) else None for path in input_files(options)}


# A partition's parasitics must come from its current layout, and the top
# must have been laid out on that layout's views, or the figures describe
# no block that exists.
def stale_inputs(options, before):
    problems = []
    top = before[os.path.join(options.build, "cqd_top", "final.def")]
    for block in BLOCKS:
        layout = before[os.path.join(options.build, block, "final.def")]
        if layout is None or top is None:
            continue
        if layout > top:
            problems.append(f"the {block} layout is newer than the top's, which was built on its older views")
        for corner in options.corners:
            for kind in ("spef", "latency"):
                path = os.path.join(options.build, block, f"{block}_{corner}.{kind}")
                if before[path] is not None and before[path] < layout:
                    problems.append(f"{path} is older than the {block} layout")
    return problems


def summary_lines(results, options):
    lines = ["Flat timing of cqd_top with both partitions' netlists linked in, propagated clocks (ps)", ""]
    lines.append(f"{'corner':6} {'mode':5} {'setup WNS':>9} {'setup TNS':>10} {'fail':>5} "
                 f"{'hold WNS':>9} {'hold TNS':>9} {'fail':>5} {'time':>6}  verdict")
    for (corner, mode), result in results.items():
        figures = result["figures"]
        row = []
        for key, width in [("setup_worst", 9), ("setup_tns", 10), ("setup_failing", 5),
                           ("hold_worst", 9), ("hold_tns", 9), ("hold_failing", 5)]:
            value = number(figures, key)
            row.append(f"{'-' if value is None else (f'{value:.1f}' if 'failing' not in key else f'{value:.0f}'):>{width}}")
        verdict = "FAIL" if result["failures"] else "PASS"
        lines.append(f"{corner:6} {mode:5} {' '.join(row)} {result['seconds']:5.0f}s  {verdict}")

    lines += ["", "Worst paths (slack, startpoint, endpoint)"]
    for (corner, mode), result in results.items():
        for words in result["figures"]["path"]:
            lines.append(f"{corner:6} {mode:5} {words[0]:5} {words[1]} {words[2]:>8}  {words[3]}  ->  {words[4]}")

    lines += ["", "Failing endpoints by startpoint and the side they end in"]
    for (corner, mode), result in results.items():
        for words in result["figures"]["failing"]:
            lines.append(f"{corner:6} {mode:5} {words[0]:5} {words[1]:>6}  {words[2]}  ->  {words[3]}")

    lines += ["", "Clock arrival at partition port registers (count, min, mean, max; midway between early and late)",
              f"Skew is the partition's mean less the other end's, bound {SKEW_BOUND['clk']:.0f} ps for clk and {SKEW_BOUND['reg_clk']:.0f} ps for reg_clk, "
              "and the margin is what is left of the bound. "
              "The other end counts registers in the top and in other partitions (top of them in brackets).",
              f"{'corner':6} {'mode':5} {'copy':8} {'clock':7} {'partition side':>26} {'other end':>32} "
              f"{'skew':>6} {'margin':>6} {'alone':>6}"]
    for (corner, mode), result in results.items():
        sides = {}
        for words in result["figures"]["latency"]:
            sides[(words[0], words[1], words[2])] = words[3:]
        if not sides:
            continue
        for copy in result["figures"].get("copies", []):
            for clock in ["clk", "reg_clk"]:
                inside = sides.get((copy, clock, "inside"), ["-"] * 5)
                outside = sides.get((copy, clock, "outside"), ["-"] * 6)
                alone = sides.get((copy, clock, "alone"), ["-"])
                try:
                    value = float(inside[2]) - float(outside[2])
                    skew = f"{value:.1f}"
                    margin = f"{SKEW_BOUND[clock] - abs(value):.1f}"
                except (IndexError, ValueError):
                    skew = "-"
                    margin = "-"
                near = f"{inside[0]:>5} {inside[1]:>6} {inside[2]:>6} {inside[3]:>6}"
                far = f"{outside[0]:>5} ({outside[5] if len(outside) > 5 else '-':>4}) {outside[1]:>6} " \
                      f"{outside[2]:>6} {outside[3]:>6}"
                lines.append(f"{corner:6} {mode:5} {copy:8} {clock:7} {near:>26} {far:>32} {skew:>6} {margin:>6} {alone[0]:>6}")

    lines += ["", "Inputs"]
    for path in input_files(options):
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) \
            if os.path.exists(path) else "missing"
        lines.append(f"{stamp}  {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"))
    parser.add_argument("--out", help="output folder (default BUILD/flat)")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--sdc", help="constraints to read in place of the mode's (one mode only)")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("COPY", "FILE"),
                        help="parasitics to read for one partition copy in place of its block's")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    options.out = options.out or os.path.join(options.build, "flat")
    if options.sdc and len(options.modes) != 1:
        parser.error("--sdc needs exactly one mode")
    os.makedirs(options.out, exist_ok=True)

    # Inputs the sessions share
    before = stamps(options)
    results = {}
    missing = []
    for level in BLOCKS + ["cqd_top"]:
        missing.append(os.path.join(options.build, level, "final.v"))
    missing.append(os.path.join(options.build, "cqd_top", "final.def"))
    missing = [path for path in missing if not os.path.exists(path)]
    for corner in options.corners:
        for mode in options.modes:
            results[(corner, mode)] = {"figures": read_figures(""), "seconds": 0.0,
                                       "failures": [f"missing {path}" for path in missing]}
    if not missing:
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            extractions = {corner: pool.submit(extract, options, corner) for corner in options.corners}
            sessions = {}
            for corner in options.corners:
                spef, seconds, error = extractions[corner].result()
                print(f"{corner}: top parasitics extracted in {seconds:.0f} s", flush=True)
                for mode in options.modes:
                    if error:
                        results[(corner, mode)]["failures"].append(error)
                    else:
                        sessions[(corner, mode)] = pool.submit(time_session, options, corner, mode, spef)
            for (corner, mode), future in sessions.items():
                status, seconds, log, figures_path = future.result()
                figures = read_figures(figures_path)
                results[(corner, mode)] = {"figures": figures, "seconds": seconds,
                                           "failures": judge(corner, mode, status, log, figures)}
                print(f"{corner} {mode}: timed in {seconds:.0f} s", flush=True)

    problems = stale_inputs(options, before)
    changed = [path for path, stamp in stamps(options).items() if stamp != before[path]]
    if changed:
        problems.append(f"{', '.join(changed)} changed while the sessions ran")

    lines = summary_lines(results, options)
    lines.append("")
    lines += [f"FAIL inputs: {problem}" for problem in problems]
    failed = 0
    for (corner, mode), result in results.items():
        if result["failures"]:
            failed += 1
            lines += [f"FAIL {corner} {mode}: {failure}" for failure in result["failures"]]
        else:
            lines.append(f"PASS {corner} {mode}")
    if failed or problems:
        lines.append(f"FAIL flat timing: {failed} of {len(results)} corner and mode runs failed"
                     + (", inputs inconsistent" if problems else ""))
    else:
        lines.append(f"PASS flat timing: all {len(results)} corner and mode runs")
    return write_summary(options.out, lines, failed or problems)


if __name__ == "__main__":
    sys.exit(main())
