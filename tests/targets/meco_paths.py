#!/usr/bin/env python3
"""Tabulates the rewired registers' slack before and after a metal-only change.

usage: meco_paths.py PATHS_DIR
"""
import os
import re
import sys


def read(path):
    found = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"path (\S+)\s+(slow|fast) setup\s+(-?[\d.]+) ps hold\s+(-?[\d.]+) ps", line)
            if match:
                found[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    return found


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    runs = {}
    for layout in ("base", "meco"):
        for corner in ("slow", "fast"):
            path = os.path.join(argv[1], f"{layout}_{corner}.log")
            runs[layout, corner] = read(path)
            if not runs[layout, corner]:
                print(f"FAIL no slack read from {path}")
                return 1
    names = sorted(runs["base", "slow"])
    if any(sorted(found) != names for found in runs.values()):
        print("FAIL the four runs do not report the same registers")
        return 1
    failed = 0
    print(f"{'register':34} {'setup SS before':>16} {'after':>8} {'hold FF before':>15} {'after':>8}")
    for name in names:
        before_setup = runs["base", "slow"][name][0]
        after_setup = runs["meco", "slow"][name][0]
        before_hold = runs["base", "fast"][name][1]
        after_hold = runs["meco", "fast"][name][1]
        failed += after_setup < 0 or after_hold < 0
        print(f"{name:34} {before_setup:16.1f} {after_setup:8.1f} {before_hold:15.1f} {after_hold:8.1f}")
    print(f"{'PASS' if not failed else 'FAIL'} rewired registers: {failed} with negative slack after the change")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
