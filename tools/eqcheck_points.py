#!/usr/bin/env python3
"""Prints the registers of an eqcheck points sweep that differ, one a line.

usage: eqcheck_points.py REPORT.json EXIT_STATUS
"""
import json
import re
import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    with open(argv[1]) as f:
        report = json.load(f)
    status = int(argv[2])

    # Equal netlists end in exit 0 with nothing listed; a sweep that finds
    # differences ends in exit 2 with every point decided
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return 0
    reasons = [r for r in report.get("reasons", []) if r.get("code") == "points-left"]
    if status != 2 or len(reasons) != 1:
        print(f"eqcheck_points: FAIL, exit {status}, verdict {report.get('verdict')}: {report.get('why')}",
              file=sys.stderr)
        return 1
    detail = reasons[0].get("detail", "")
    undecided = re.search(r"(\d+) are not decided", detail)
    if not undecided or int(undecided.group(1)) != 0:
        print(f"eqcheck_points: FAIL, points left undecided: {detail}", file=sys.stderr)
        return 1
    objects = reasons[0].get("objects", [])
    if len(objects) != reasons[0].get("objects_count"):
        print(f"eqcheck_points: FAIL, {reasons[0].get('objects_count')} points, {len(objects)} listed",
              file=sys.stderr)
        return 1
    registers = []
    for item in objects:
        match = re.fullmatch(r"differs (\S+?)(\$[^.:]*)?:data", item)
        if not match:
            print(f"eqcheck_points: FAIL, a point that is not a register's data input: {item}", file=sys.stderr)
            return 1
        registers.append(match.group(1))
    for name in sorted(registers):
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
