"""Worst setup slack of the leaf-loop stages and of every other unit, from an endpoint report."""

import re
import sys
from collections import defaultdict

# Leaf-loop stages in loop order, then the units; the first match names an endpoint
STAGES = (
    ("leaf unit, sub-tree", r"u_leaf_unit\.(?:tree_|valid_tree)"),
    ("leaf unit, candidates", r"u_leaf_unit\.out_"),
    ("sorter, level {}", r"u_sorter\.g_level\[(\d+)\]"),
    ("sorter, best", r"u_sorter\.out_best"),
    ("sorter, valid", r"u_sorter\."),
    ("survivor, metrics and word", r"u_survivor\."),
    ("survivor, partial sums", r"u_psum\.g_path"),
    ("survivor, pointer table", r"u_llr_xbar\.pointer"),
    ("survivor, crossbar select", r"u_llr_xbar\.select"),
    ("next node, f/g result", r"u_fg_array\.g_path\[\d+\]\.u_slice\.result"),
)

UNITS = r"u_dec_core\.(u_[a-z_]+|g_leaf)|u_[a-z_]+"


def classify(name):
    """Label of an endpoint, and the place of its stage in the loop (None outside it)."""
    for place, (label, pattern) in enumerate(STAGES):
        match = re.search(pattern, name)
        if match:
            level = int(match.group(1)) if match.groups() else 0
            return label.format(*match.groups()), (place, level)
    if "/" not in name:
        return "ports", None
    match = re.match(UNITS, name)
    return (match.group(0) if match else "top level"), None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: g1250_stages.py ENDPOINT_REPORT")
    line_format = re.compile(r"^(\S+) (?:\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
    groups = defaultdict(list)
    places = {}
    for line in open(sys.argv[1]):
        match = line_format.match(line)
        if not match:
            continue
        label, place = classify(match.group(1))
        groups[label].append((float(match.group(4)), float(match.group(3))))
        places[label] = place
    if not groups:
        sys.exit(f"no endpoints in {sys.argv[1]}")

    def order(label):
        return (places[label] is None, places[label] or (0, 0), label)

    print(f"{'endpoints of':32} {'count':>6} {'worst ps':>9} {'arrival':>8} {'failing':>8}")
    for label in sorted(groups, key=order):
        worst, arrival = min(groups[label])
        failing = sum(slack < 0 for slack, _ in groups[label])
        print(f"{label:32} {len(groups[label]):6} {worst:9.1f} {arrival:8.1f} {failing:8}")
    every = [slack for paths in groups.values() for slack, _ in paths]
    print(f"{'all':32} {len(every):6} {min(every):9.1f} {'':8} {sum(s < 0 for s in every):8}"
          f"   TNS {sum(s for s in every if s < 0):.1f}")


if __name__ == "__main__":
    try:
        main()
    except BrokenPipeError:
        sys.exit(1)
