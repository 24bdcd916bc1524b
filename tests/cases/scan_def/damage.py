#!/usr/bin/env python3
"""Writes damaged copies of a scan DEF for the negative test of check_scan_def.py.

usage: damage.py SCAN.def OUT_DIR
"""
import os
import re
import sys

SWAPPED_CHAIN = 4
INVERTED_CHAIN = 15
UNREAD_CHAIN = 0
EXTRA_INVERTER = "    # link scan_def_case_inverter INVx1_ASAP7_75t_R inverts"


def chain_spans(lines):
    """Line numbers of each chain's flops and of its STOP."""
    spans = {}
    current = None
    for number, line in enumerate(lines):
        match = re.fullmatch(r"- chain_(\d+)", line.strip())
        if match:
            current = spans.setdefault(int(match.group(1)), {"flops": [], "stop": None})
        elif current is not None and re.fullmatch(r"\S+ \( IN \S+ \) \( OUT \S+ \)", line.strip()):
            current["flops"].append(number)
        elif current is not None and line.strip().startswith("+ STOP "):
            current["stop"] = number
    return spans


def damaged_row(line):
    """A chain's table row with one more inverting link cell."""
    words = line.split()
    index, clock, edge, flops, inversions, at_flops, in_links, parity, inverters, cells = words[1:]
    return (f"# {index:>5}  {clock:<8}  {edge:<7}  {flops:>5}  {int(inversions) + 1:>10}  {at_flops:>8}  "
            f"{int(in_links) + 1:>8}  {1 - int(parity):>6}  {int(inverters) + 1:>9}  {int(cells) + 1:>10}")


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: damage.py SCAN.def OUT_DIR")
    with open(argv[1]) as f:
        lines = f.read().split("\n")
    spans = chain_spans(lines)
    for index in (SWAPPED_CHAIN, INVERTED_CHAIN, UNREAD_CHAIN):
        if index not in spans or len(spans[index]["flops"]) < 2 or spans[index]["stop"] is None:
            raise SystemExit(f"damage.py: {argv[1]} has no chain {index} of two flops or more")

    # Two flops of one chain swapped, and one more inverter on another
    bad = list(lines)
    flops = spans[SWAPPED_CHAIN]["flops"]
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    bad[first], bad[second] = bad[second], bad[first]
    row = re.compile(rf"#\s+{INVERTED_CHAIN}\s+\S+\s+(rising|falling)(\s+\d+){{7}}")
    rows = [n for n, line in enumerate(bad) if row.fullmatch(line.strip())]
    if len(rows) != 1:
        raise SystemExit(f"damage.py: {len(rows)} table rows for chain {INVERTED_CHAIN}")
    bad[rows[0]] = damaged_row(bad[rows[0]])
    bad.insert(spans[INVERTED_CHAIN]["stop"], EXTRA_INVERTER)
    with open(os.path.join(argv[2], "bad.def"), "w") as f:
        f.write("\n".join(bad))
    with open(os.path.join(argv[2], "bad.txt"), "w") as f:
        f.write(f"chain {SWAPPED_CHAIN}: {lines[first].split()[0]} and {lines[second].split()[0]} swapped, "
                f"chain {INVERTED_CHAIN}: one more inverter\n")

    # One flop's OUT pin cut off
    unread = list(lines)
    line = spans[UNREAD_CHAIN]["flops"][1]
    unread[line] = unread[line].replace(" ( OUT ", " ( ")
    with open(os.path.join(argv[2], "unread.def"), "w") as f:
        f.write("\n".join(unread))


if __name__ == "__main__":
    main(sys.argv)
