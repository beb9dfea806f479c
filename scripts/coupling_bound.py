#!/usr/bin/env python3
# Flat timing with the coupling capacitance of data nets doubled for setup and left out for hold

import argparse
import concurrent.futures
import os
import sys

import flat_timing
from readable import CannotRun, write_summary

# Factors on the coupling capacitance of data nets, grounded. A neighbour
# that switches the other way at the same time doubles it, one that switches
# with the net takes it away. Clock nets keep theirs as extracted.
FACTORS = {"late": 2.0, "early": 0.0}
CHECKS = {"late": "setup", "early": "hold"}
MODE = "func"
COPY_PREFIX = {"cqd_lane": "u_lane", "cqd_bank": "u_bank"}


# Clock nets of the whole block, from a flat session without parasitics
# beyond the top's own
def clock_nets(options, top_spef):
    path = os.path.join(options.out, "clock_nets.txt")
    directory = os.path.join(options.out, "clock_nets")
    os.makedirs(directory, exist_ok=True)
    environment = flat_timing.session_environment(options, CORNER="slow", MODE=MODE, FLAT_DIR=directory,
                                                  TOP_SPEF=top_spef, MODE_SDC="", SPEF_OVERRIDES="",
                                                  CLOCK_NETS=path)
    log = os.path.join(directory, "session.log")
    status, _ = flat_timing.run(flat_timing.STA + ["scripts/flat_timing.tcl"], environment, log)
    figures = flat_timing.read_figures(os.path.join(directory, "figures.txt"))
    if status != 0 or "complete" not in figures or not os.path.exists(path):
        raise CannotRun(f"the clock nets were not listed (exit {status}), see {log}")
    with open(path) as file:
        clocks = {line.strip() for line in file if line.strip()}
    return clocks, figures.get("copies", [])


# Nets of one SPEF file by name, as the netlist writes them
def spef_names(path):
    names = {}
    with open(path) as file:
        in_map = False
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                elif line.strip():
                    break
    return names


# Copy of a SPEF file in which every data net's coupling capacitors are
# scaled. Each capacitor stands in the sections of both its nets, and the
# timer grounds it on the net whose section it is in.
def scale_spef(source, target, factor, clocks):
    names = spef_names(source)
    scaled = 0
    found_clocks = 0
    with open(source) as file, open(target, "w") as output:
        net = None
        for line in file:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                is_clock = names.get(key, key) in clocks
                found_clocks += is_clock
                net = [line]
                ground = 0.0
                coupled = 0.0
                section = None
                continue
            if net is None:
                output.write(line)
                continue
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and len(words) == 4:
                value = float(words[3])
                coupled += value
                if not is_clock:
                    line = f"{words[0]} {words[1]} {words[2]} {value * factor:.6g}\n"
                    scaled += 1
            elif section == "*CAP" and len(words) == 3:
                ground += float(words[2])
            net.append(line)
            if words and words[0] == "*END":
                head = net[0].split()
                total = ground + coupled * (1.0 if is_clock else factor)
                net[0] = f"{head[0]} {head[1]} {total:.6g}\n"
                output.writelines(net)
                net = None
    if net is not None:
        raise CannotRun(f"{source} ends inside a net")
    return scaled, found_clocks


def partition_clocks(clocks, copy):
    prefix = copy + "/"
    return {name[len(prefix):] for name in clocks if name.startswith(prefix)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"))
    parser.add_argument("--out", help="output folder (default BUILD/coupling)")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    options.out = options.out or os.path.join(options.build, "coupling")
    options.spef = []
    options.sdc = None
    os.makedirs(options.out, exist_ok=True)

    tops = {}
    for corner in flat_timing.CORNERS:
        spef, _, error = flat_timing.extract(options, corner)
        if error:
            raise CannotRun(error)
        tops[corner] = spef
    clocks, copies = clock_nets(options, tops["slow"])
    lines = [f"{len(clocks)} clock nets keep their coupling"]

    # Scaled parasitics, each partition's once for all its copies
    sessions = {}
    for corner in flat_timing.CORNERS:
        for side, factor in FACTORS.items():
            files = {}
            top_file = os.path.join(options.out, f"cqd_top_{corner}_{side}.spef")
            top_clocks = {name for name in clocks if "/" not in name}
            scaled, found = scale_spef(tops[corner], top_file, factor, top_clocks)
            lines.append(f"cqd_top {corner} {side}: {scaled} coupling capacitors scaled by {factor}, "
                         f"{found} of {len(top_clocks)} clock nets found")
            if found != len(top_clocks):
                raise CannotRun(f"the top's parasitics at {corner} lack {len(top_clocks) - found} clock nets")
            for block in flat_timing.BLOCKS:
                users = sorted(copy for copy in copies if copy.startswith(COPY_PREFIX[block]))
                if not users:
                    raise CannotRun(f"no copy of {block} among the clock nets")
                block_clocks = partition_clocks(clocks, users[0])
                source = os.path.join(options.build, block, f"{block}_{corner}.spef")
                target = os.path.join(options.out, f"{block}_{corner}_{side}.spef")
                scaled, found = scale_spef(source, target, factor, block_clocks)
                lines.append(f"{block} {corner} {side}: {scaled} coupling capacitors scaled by {factor}, "
                             f"{found} of {len(block_clocks)} clock nets found")
                if found != len(block_clocks):
                    raise CannotRun(f"{source} lacks {len(block_clocks) - found} clock nets")
                for copy in users:
                    files[copy] = target
            sessions[(corner, side)] = (top_file, files)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {}
        for (corner, side), (top_file, files) in sessions.items():
            run_options = argparse.Namespace(**vars(options))
            run_options.out = os.path.join(options.out, side)
            run_options.spef = sorted(files.items())
            futures[(corner, side)] = pool.submit(flat_timing.time_session, run_options, corner, MODE, top_file)
        for key, future in futures.items():
            status, seconds, log, figures_path = future.result()
            figures = flat_timing.read_figures(figures_path)
            results[key] = (status, seconds, log, figures)

    failed = 0
    lines += ["", f"{'corner':6} {'side':5} {'check':5} {'WNS':>7} {'TNS':>9} {'fail':>5}  worst endpoint"]
    for (corner, side), (status, seconds, log, figures) in results.items():
        check = CHECKS[side]
        values = [flat_timing.number(figures, f"{check}_{key}") for key in ("worst", "tns", "failing")]
        unannotated = flat_timing.number(figures, "unannotated")
        if "complete" not in figures or None in values or unannotated is None:
            failed += 1
            lines.append(f"FAIL {corner} {side}: session ended without all its figures (exit {status}), see {log}")
            continue
        if unannotated > 0 or flat_timing.number(figures, "spef_warnings"):
            failed += 1
            lines.append(f"FAIL {corner} {side}: parasitics missing or read with warnings, see {log}")
            continue
        paths = [words for words in figures["path"] if words[0] == check]
        worst = f"{paths[0][3]}  ->  {paths[0][4]}" if paths else "-"
        lines.append(f"{corner:6} {side:5} {check:5} {values[0]:7.1f} {values[1]:9.1f} {values[2]:5.0f}  {worst}")
        for words in figures["failing"]:
            if words[0] == check:
                lines.append(f"{'':24} {words[1]:>6} failing from {words[2]} into {words[3]}")
    lines.append("")
    if failed:
        lines.append(f"FAIL coupling bound: {failed} of {len(results)} sessions did not give their figures")
    else:
        lines.append(f"DONE coupling bound: {len(results)} sessions; the figures above are bounds, not a verdict")
    return write_summary(options.out, lines, failed)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL coupling bound: {error}")
        sys.exit(1)
