#!/usr/bin/env python3
"""check_eco.py REPORT LEVEL: judge the closing ECO's report of a level, exit 1 on any failed item."""

import argparse
import re
import sys

import pending

LIMITS = {
    "setup_wns_slow": 0.0,
    "hold_wns_slow": 0.0,
    "hold_wns_fast": 0.0,
}
COUNTS = ("slew_violations", "capacitance_violations", "fanout_violations")
TALLIES = {"cells_added": "added", "cells_removed": "removed", "cells_resized": "resized"}
DETAIL_WIDTHS = {"added": 3, "removed": 2, "resized": 4}
MODE_HOLD = re.compile(r"^\w+_hold_wns_(slow|fast)$")


def read_report(path):
    figures, tallies, details = {}, {}, {name: 0 for name in DETAIL_WIDTHS}
    margins = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key == "margins" and len(fields) == 5 and fields[1] == "setup" and fields[3] == "hold":
                    margins = (float(fields[2]), float(fields[4]))
                elif (key in LIMITS or key in COUNTS or key == "setup_tns_slow" or MODE_HOLD.match(key)) and len(fields) == 3:
                    figures[key] = (float(fields[1]), float(fields[2]))
                elif (key in TALLIES or key in ("cells_moved", "nets_routed")) and len(fields) == 2:
                    tallies[key] = int(fields[1])
                elif key in DETAIL_WIDTHS and len(fields) == DETAIL_WIDTHS[key]:
                    details[key] += 1
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}, line {number} not understood: {line.rstrip()}")
    return margins, figures, tallies, details


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("level")
    arguments = parser.parse_args()
    check = f"check_eco {arguments.level}"
    try:
        margins, figures, tallies, details = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL  report: {error}")
        print(f"{check}: FAIL, 1 items")
        return 1

    failures = 0
    misses = []

    def judge(ok, key, figure):
        nonlocal failures
        verdict, text = pending.listed_verdict(ok, f"{arguments.level}.eco.{key}", figure)
        print(f"{verdict:<5} {key}: {text}")
        if verdict == "FAIL":
            failures += 1
        elif verdict == "MISS":
            misses.append(key)

    missing = [name for name in list(LIMITS) + list(COUNTS) + ["setup_tns_slow"] if name not in figures]
    missing += [name for name in list(TALLIES) + ["cells_moved", "nets_routed"] if name not in tallies]
    if margins is None:
        missing.append("margins")
    if missing:
        print(f"FAIL  report: no line for {', '.join(missing)} in {arguments.report}")
        print(f"{check}: FAIL, {len(missing)} items")
        return 1

    modes = sorted(name for name in figures if MODE_HOLD.match(name) and name not in LIMITS)
    for name in list(LIMITS) + modes:
        limit = LIMITS.get(name, 0.0)
        before, after = figures[name]
        judge(after >= limit, name, f"{after:+.3f} ns after the ECO ({before:+.3f} before), at least {limit:.3f}")
    for name in COUNTS:
        before, after = figures[name]
        judge(after == 0, name, f"{after:.0f} after the ECO ({before:.0f} before), none allowed")
    for name, detail in TALLIES.items():
        if tallies[name] != details[detail]:
            print(f"FAIL  {name}: {tallies[name]} counted, {details[detail]} listed")
            failures += 1
    print(f"----  changes: {tallies['cells_added']} cells added, {tallies['cells_removed']} removed, "
          f"{tallies['cells_resized']} resized, {tallies['cells_moved']} moved, {tallies['nets_routed']} nets routed "
          f"again, at margins of {margins[0]:.3f} ns for setup and {margins[1]:.3f} ns for hold")
    print(pending.last_line(check, failures, misses))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
