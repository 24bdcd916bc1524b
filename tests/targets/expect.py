#!/usr/bin/env python3
"""Whether a check's log holds exactly the verdicts wanted of it.

usage: expect.py LOG STATUS [--pending KEY_PREFIX] ITEM=PASS|FAIL...

With --pending, an item wanted to pass that failed is open rather than
failed where tb/pending holds a row whose key is KEY_PREFIX_ITEM, and
such a row fails once its item passes.
"""
import re
import sys


def pending_keys(path="tb/pending"):
    try:
        with open(path) as f:
            return {line.split()[0] for line in f if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()


def main(argv):
    prefix = None
    if len(argv) > 4 and argv[3] == "--pending":
        prefix = argv[4]
        argv = argv[:3] + argv[5:]
    if len(argv) < 4 or not all(re.fullmatch(r"\w+=(PASS|FAIL)", word) for word in argv[3:]):
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    wanted = dict(word.split("=") for word in argv[3:])
    try:
        with open(argv[2]) as f:
            status = int(f.read().strip())
        found = {}
        with open(argv[1]) as log:
            for line in log:
                match = re.match(r"(PASS|FAIL) (\w+)\b", line)
                if match:
                    found.setdefault(match.group(2), set()).add(match.group(1))
    except (OSError, ValueError) as error:
        print(f"expect.py: {error}", file=sys.stderr)
        return 1
    seen = {item: "FAIL" if "FAIL" in verdicts else "PASS" for item, verdicts in found.items()}
    listed = pending_keys() if prefix else set()
    open_items = [item for item in wanted if wanted[item] == "PASS" and seen.get(item) == "FAIL"
                  and f"{prefix}_{item}" in listed]
    stale = [item for item in wanted if f"{prefix}_{item}" in listed and seen.get(item) == "PASS"]
    judged = {item: ("PASS" if item in open_items else verdict) for item, verdict in seen.items()}
    failing = "FAIL" in wanted.values() or bool(open_items)
    ok = judged == wanted and (status != 0) == failing and not stale
    print(f"{'PASS' if ok else 'FAIL'} {argv[1]}: wanted {wanted}, found {seen}, exit {status}")
    for item in stale:
        print(f"FAIL {prefix}_{item}: passed, but tb/pending still lists it")
    for item in open_items:
        print(f"OPEN {prefix}_{item}: failed, listed in tb/pending")
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
