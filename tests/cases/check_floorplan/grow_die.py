"""Writes a copy of a placed DEF whose die is two rows taller.

usage: grow_die.py GOOD.def BAD.def

Only the top edge of the DIEAREA moves, so the floorplan check must fail on
the frozen outline and on nothing else.
"""
import re
import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    with open(argv[1]) as f:
        text = f.read()
    match = re.search(r"DIEAREA (.*?);", text)
    if not match:
        print(f"grow_die: no DIEAREA in {argv[1]}", file=sys.stderr)
        return 1
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    top = max(y for _, y in points)
    grown = " ".join(f"( {x} {y + 540 if y == top else y} )" for x, y in points)
    text = text[:match.start()] + f"DIEAREA {grown} ;" + text[match.end():]
    with open(argv[2], "w") as f:
        f.write(text)
    print(f"grow_die: top edge moved from {top} to {top + 540} in {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
