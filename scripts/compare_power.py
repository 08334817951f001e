#!/usr/bin/env python3
"""Idle and sustained power of the released and the ECO'd chip, by clock branch, from two chip power reports."""

import argparse
import re
import sys


def read_report(path):
    """Cell power of each window with its span, and each branch's idle and sustained mW summed over its kinds."""
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise SystemExit(f"compare_power: cannot read {path}: {error.strerror}")
    windows = {}
    for window in ("sustained", "idle"):
        pattern = re.compile(rf"^{window}\s+(\d+) to\s+(\d+) ns\s+cells\s+([\d.]+) mW")
        matches = [pattern.match(line) for line in lines if pattern.match(line)]
        if len(matches) != 1:
            raise SystemExit(f"compare_power: {len(matches)} {window} lines in {path}, not 1")
        windows[window] = (float(matches[0].group(3)), f"{matches[0].group(1)} to {matches[0].group(2)} ns")

    headers = [index for index, line in enumerate(lines) if line.startswith("branch and kind")]
    if len(headers) != 1:
        raise SystemExit(f"compare_power: no table of branches in {path}")
    branches = {}
    for line in lines[headers[0] + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"compare_power: unread line in {path}: {line}")
        branch, _, idle, sustained = fields
        row = branches.setdefault(branch, [0.0, 0.0])
        row[0] += float(idle)
        row[1] += float(sustained)
    if not branches:
        raise SystemExit(f"compare_power: the table of branches in {path} is empty")
    return windows, branches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="chip power report of the released chip")
    parser.add_argument("eco", help="chip power report of the ECO'd chip")
    parser.add_argument("--rise-mw", type=float, required=True, help="largest rise of the chip's idle figure")
    arguments = parser.parse_args()

    released_windows, released = read_report(arguments.released)
    eco_windows, eco = read_report(arguments.eco)

    print("power by clock branch, mW")
    print(f"{'branch':<12} {'idle released':>14} {'ECO':>8} {'change':>8}   {'sustained released':>19} {'ECO':>8} {'change':>8}")
    rises = []
    for branch in sorted(set(released) | set(eco)):
        before = released.get(branch, [0.0, 0.0])
        after = eco.get(branch, [0.0, 0.0])
        idle_change = after[0] - before[0]
        rises.append((round(idle_change, 3), branch))
        print(f"{branch:<12} {before[0]:>14.3f} {after[0]:>8.3f} {idle_change:>+8.3f}   "
              f"{before[1]:>19.3f} {after[1]:>8.3f} {after[1] - before[1]:>+8.3f}")

    idle_before = released_windows["idle"][0]
    idle_after = eco_windows["idle"][0]
    sustained_before = released_windows["sustained"][0]
    sustained_after = eco_windows["sustained"][0]
    rise = round(idle_after - idle_before, 3)
    print(f"{'chip':<12} {idle_before:>14.3f} {idle_after:>8.3f} {rise:>+8.3f}   "
          f"{sustained_before:>19.3f} {sustained_after:>8.3f} {sustained_after - sustained_before:>+8.3f}")
    for window in ("idle", "sustained"):
        print(f"{window} window: released {released_windows[window][1]}, ECO {eco_windows[window][1]}")

    largest, branch = max(rises)
    if largest > 0:
        print(f"largest idle rise: {branch}, {largest:+.3f} mW")
    else:
        print("largest idle rise: none, no branch rose")
    limit = idle_before + arguments.rise_mw
    verdict = "FAIL" if rise > arguments.rise_mw else "PASS"
    print(f"eco-power {verdict}: chip idle {idle_after:.3f} mW after the ECO against {idle_before:.3f} mW released, "
          f"{rise:+.3f} mW, limit {arguments.rise_mw:+.3f} mW (at most {limit:.3f} mW)")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
