#!/usr/bin/env python3
# Slew at every clock-tree pin of the final layouts, against the constraints' clock-path limit

import argparse
import concurrent.futures
import os
import shutil
import sys

from flat_timing import command, run, session_environment
from readable import CannotRun, read_text, write_summary

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)

LEVELS = ["cqd_lane", "cqd_bank", "cqd_top"]
CORNERS = ["slow", "fast"]
MODES = ["func", "mbist", "shift"]
KINDS = ["root", "buffer", "gate", "register", "macro", "partition"]
EDGES = ["rise", "fall"]

# One thread a session, so that --jobs sessions side by side take that
# many threads.
OPENROAD = command("SLEW_OPENROAD", "openroad -threads 1 -no_splash -exit")


def session(options, level, corner, mode):
    directory = os.path.join(options.out, level, f"{corner}_{mode}")
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    environment = session_environment(options, LEVEL=level, CORNER=corner, MODE=mode, SLEW_DIR=directory,
                                      NETLIST=os.path.join(options.build, level, "final.v"),
                                      MODE_SDC=options.sdc or "")
    log = os.path.join(directory, "session.log")
    status, seconds = run(OPENROAD + ["scripts/clock_slew.tcl"], environment, log)
    return status, seconds, log, os.path.join(directory, "figures.txt")


def read_figures(path):
    figures = {"limits": {}, "pins": [], "clocks": [], "complete": False}
    for line in read_text(path, "session figures").splitlines():
        words = line.split("\t")
        if words[0] == "limit" and len(words) == 4:
            figures["limits"].setdefault(words[1], {})[words[2]] = float(words[3])
        elif words[0] == "pin" and len(words) == 6:
            kind, clocks, rise, fall, name = words[1:]
            figures["pins"].append({"kind": kind, "clocks": clocks.split(","), "name": name,
                                    "slew": {"rise": float(rise), "fall": float(fall)}})
        elif words[0] == "clock" and len(words) == 2:
            figures["clocks"].append(words[1])
        elif words[0] in ("unannotated", "nets", "dangling"):
            figures[words[0]] = words[1:]
        elif words == ["complete"]:
            figures["complete"] = True
        else:
            raise CannotRun(f"unreadable line in {path}: {line}")
    return figures


# Each pin is held to the limit of every clock that reaches it, edge by
# edge. The worst pin is the one with the least margin.
def judge(figures):
    failures = []
    pins = figures["pins"]
    limits = figures["limits"]
    if not any(pin["kind"] != "root" for pin in pins):
        return None, ["the clock network is empty, no clock reaches a pin beyond its source"]
    clocks = sorted({clock for pin in pins for clock in pin["clocks"]})
    for clock in figures["clocks"]:
        if not any(pin["kind"] != "root" and clock in pin["clocks"] for pin in pins):
            failures.append(f"{clock} reaches no pin beyond its source")
    for clock in clocks:
        missing = [edge for edge in EDGES if edge not in limits.get(clock, {})]
        if missing:
            failures.append(f"the constraints set no clock-path transition limit on {clock} "
                            f"({' and '.join(missing)})")
    if failures:
        return None, failures

    worst = None
    over = 0
    no_slew = []
    for pin in pins:
        if pin["kind"] != "root" and min(pin["slew"].values()) <= 0:
            no_slew.append(pin["name"])
            continue
        margins = [(limits[clock][edge] - pin["slew"][edge], clock, edge) for clock in pin["clocks"] for edge in EDGES]
        margin, clock, edge = min(margins)
        pin["margin"] = margin
        if margin < 0:
            over += 1
        if worst is None or margin < worst["margin"]:
            worst = dict(pin, clock=clock, edge=edge)
    if no_slew:
        failures.append(f"{len(no_slew)} clock pins have no slew, first {no_slew[0]}")
    if worst is None:
        return None, failures
    count = int(figures.get("unannotated", ["-1"])[0])
    if count != 0:
        failures.append(f"{count} clock nets without parasitics, first {' '.join(figures['unannotated'][1:2])}"
                        if count > 0 else "the count of clock nets without parasitics is missing")
    slew = worst["slew"][worst["edge"]]
    limit = limits[worst["clock"]][worst["edge"]]
    line = (f"worst {worst['name']} ({worst['kind']}, {worst['clock']} {worst['edge']}) {slew:.1f} ps, "
            f"limit {limit:.1f} ps, {over} of {len(pins)} pins over")
    if over:
        failures.insert(0, line)
    return line, failures


def kind_rows(level, corner, mode, figures):
    rows = []
    for clock in sorted({clock for pin in figures["pins"] for clock in pin["clocks"]}):
        for kind in KINDS:
            found = [pin for pin in figures["pins"] if pin["kind"] == kind and clock in pin["clocks"]]
            if not found:
                continue
            top = max(found, key=lambda pin: max(pin["slew"].values()))
            rows.append(f"{level:8} {corner:7} {mode:5} {clock:7} {kind:9} {len(found):6} "
                        f"{max(top['slew'].values()):7.1f}  {top['name']}")
    return rows


def inputs_problem(options, level, corner):
    layout = os.path.join(options.build, level, "final.def")
    spef = os.path.join(options.build, level, f"{level}_{corner}.spef")
    if os.path.exists(layout) and os.path.exists(spef) and os.path.getmtime(spef) < os.path.getmtime(layout):
        return f"{spef} is older than {layout}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"))
    parser.add_argument("--out", help="output folder (default BUILD/clock_slew)")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--sdc", help="constraints to read in place of the mode's (one level and mode only)")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    options.out = options.out or os.path.join(options.build, "clock_slew")
    if options.sdc and (len(options.modes) != 1 or len(options.levels) != 1):
        parser.error("--sdc needs exactly one level and one mode")
    os.makedirs(options.out, exist_ok=True)

    # The bank's sessions take longest, so they start first.
    runs = [(level, corner, mode) for level in sorted(options.levels, key=lambda level: level != "cqd_bank")
            for corner in options.corners for mode in options.modes]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        sessions = {key: pool.submit(session, options, *key) for key in runs}
        for key, future in sessions.items():
            status, seconds, log, path = future.result()
            try:
                figures = read_figures(path)
            except (CannotRun, ValueError) as error:
                figures = {"pins": [], "complete": False, "error": str(error)}
            results[key] = {"status": status, "seconds": seconds, "log": log, "figures": figures}

    lines = ["Clock-tree slew of the final layouts (ps, the larger of rise and fall, max analysis)", "",
             f"{'level':8} {'corner':7} {'mode':5} {'clock':7} {'kind':9} {'pins':>6} {'worst':>7}  pin"]
    verdicts = []
    notes = []
    failed = 0
    for level, corner, mode in sorted(results, key=lambda key: (LEVELS.index(key[0]), key[1:])):
        result = results[(level, corner, mode)]
        figures = result["figures"]
        name = f"{level} {corner} {mode}"
        failures = []
        line = None
        if not figures["complete"]:
            prefix = f"FAIL {name}: "
            if os.path.exists(result["log"]):
                for text in read_text(result["log"], "session log").splitlines():
                    if text.startswith(prefix):
                        failures.append(text[len(prefix):])
                    elif text.startswith(("FAIL ", "Error", "[ERROR")):
                        failures.append(text)
            if "error" in figures:
                failures.append(figures["error"])
            failures.append(f"session ended without all its figures (exit {result['status']}), see {result['log']}")
        else:
            lines += kind_rows(level, corner, mode, figures)
            line, failures = judge(figures)
            dangling = figures.get("dangling", ["0"])
            if dangling[0] != "0":
                notes.append(f"note {name}: {dangling[0]} clock nets drive nothing, first {dangling[1]}")
        problem = inputs_problem(options, level, corner)
        if problem:
            failures.append(problem)
        if failures:
            failed += 1
            verdicts += [f"FAIL {name}: {failure}" for failure in failures]
        else:
            verdicts.append(f"PASS {name}: {line}")
    lines += [""] + notes + verdicts
    if failed:
        lines.append(f"FAIL clock slew: {failed} of {len(results)} level, corner and mode runs failed")
    else:
        lines.append(f"PASS clock slew: all {len(results)} level, corner and mode runs")
    return write_summary(options.out, lines, failed)


if __name__ == "__main__":
    sys.exit(main())
