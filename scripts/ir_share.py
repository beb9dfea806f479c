#!/usr/bin/env python3
"""Static IR drop of the whole chip, from the sign-off reports of the three levels."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
SHARES_PCT = {"cqd_lane": 1.0, "cqd_bank": 1.0, "cqd_top": 2.0}
PARTITIONS = ("cqd_lane", "cqd_bank")
COPIES = 4
POWER_TOLERANCE = 0.02
FIGURE = re.compile(r"\s*([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?) %")


def load(level, path):
    """The report of one level, or the reason it cannot be used."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return f"{path} cannot be read ({error})"
    if not isinstance(report, dict) or report.get("top") != level:
        return f"{path} is not a report of {level}"
    return report


def drops(path, report):
    """The drop of each rail in percent of the supply, or the reason it is missing."""
    if isinstance(report, str):
        return {rail: report for rail in RAILS}
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        reason = "ir was not run" if "ir" in report.get("not_run", []) else "no ir check"
        return {rail: f"{path}: {reason}" for rail in RAILS}

    found = {}
    for rail in RAILS:
        items = [item for item in ir.get("items", []) if item.get("name") == f"drop/{rail}"]
        if not items:
            found[rail] = f"{path}: no drop for {rail} (ir {ir.get('status')})"
            continue
        match = FIGURE.match(items[0].get("text", ""))
        if items[0].get("status") == "error" or not match:
            found[rail] = f"{path}: {rail} {items[0].get('text', 'has no text')}"
        else:
            found[rail] = float(match[1])
    return found


def figure(report, name):
    if isinstance(report, dict):
        value = report.get("figures", {}).get(name)
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            return float(value)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in SHARES_PCT:
        option = level.removeprefix("cqd_")
        parser.add_argument(f"--{option}", dest=level, default=f"build/signoff/{level}/report.json",
                            help=f"report.json of {level}")
    arguments = parser.parse_args()

    paths = {level: getattr(arguments, level) for level in SHARES_PCT}
    reports = {level: load(level, path) for level, path in paths.items()}
    found = {level: drops(paths[level], reports[level]) for level in SHARES_PCT}
    failures = 0

    # The top's drop holds only if its grid carried the partitions' own
    # power, which its run takes from theirs when they are in place. A top
    # run without them counts its own cells alone.
    draw = [figure(reports["cqd_lane"], "power_mw"), figure(reports["cqd_bank"], "power_mw")]
    carried = figure(reports["cqd_top"], "macro_power_mw")
    if None in draw or carried is None:
        failures += 1
        print("FAIL chip IR drop partition power: missing, the reports give no power_mw for a partition "
              "or no macro_power_mw for the top")
    else:
        need = COPIES * draw[0] + draw[1]
        passed = carried >= need * (1 - POWER_TOLERANCE)
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} chip IR drop partition power: the top's grid carries {carried:.1f} mW, "
              f"at least {need:.1f} mW wanted ({COPIES} x {draw[0]:.1f} mW of cqd_lane and {draw[1]:.1f} mW of cqd_bank)")

    for rail in RAILS:
        missing = [f"{level} {found[level][rail]}" for level in SHARES_PCT if isinstance(found[level][rail], str)]
        if missing:
            failures += 1
            print(f"FAIL chip IR drop {rail}: missing, {'; '.join(missing)}")
            continue

        # The drops of the partition and of the top grid add at a cell.
        worst = max(PARTITIONS, key=lambda level: found[level][rail])
        total = found[worst][rail] + found["cqd_top"][rail]
        shares = ", ".join(f"{level} {found[level][rail]:.2f} % of its {SHARES_PCT[level]:g} %" for level in SHARES_PCT)
        passed = total <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} chip IR drop {rail}: {total:.2f} % "
              f"({worst} and cqd_top), at most {LIMIT_PCT:g} %; {shares}")

    print(f"chip IR drop: {len(RAILS) + 1} checks, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
