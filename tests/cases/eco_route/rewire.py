"""Moves cell pins to other nets in a copy of a routed DEF, as a netlist
edit of a metal-only ECO would, and lists the nets whose pins changed.

usage: python3 rewire.py BASE.def MOVES PATCHED.def NETS

Each line of MOVES is an instance, one of its pins and the net it moves to.
The old wiring of both nets stays in the copy.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow"))
from def_entries import entries, section, statements  # noqa: E402


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[3], file=sys.stderr)
        return 2
    base_path, moves_path, patched_path, nets_path = argv[1:]
    with open(base_path) as handle:
        text = handle.read()
    with open(moves_path) as handle:
        moves = [line.split() for line in handle if line.strip()]

    spans = entries(text, section(text, "NETS"))
    bodies = {name: text[start:end] for name, (start, end) in spans.items()}
    owner = {}
    for name, body in bodies.items():
        for connection in statements(body)[0]:
            owner[connection] = name

    changed = []
    for instance, pin, target in moves:
        source = owner.get((instance, pin))
        if source is None or target not in bodies or source == target:
            print(f"rewire: cannot move {instance} {pin} to {target}", file=sys.stderr)
            return 1
        token = f" ( {instance} {pin} )"
        if bodies[source].count(token) != 1:
            print(f"rewire: {instance} {pin} is not written once in {source}", file=sys.stderr)
            return 1
        bodies[source] = bodies[source].replace(token, "", 1)
        connections = statements(bodies[target])[0]
        last = f"( {connections[-1][0]} {connections[-1][1]} )"
        at = bodies[target].index(last) + len(last)
        bodies[target] = bodies[target][:at] + token + bodies[target][at:]
        owner[(instance, pin)] = target
        changed += [name for name in (source, target) if name not in changed]

    pieces = []
    position = 0
    for name, (start, end) in sorted(spans.items(), key=lambda item: item[1]):
        if name in changed:
            pieces += [text[position:start], bodies[name]]
            position = end
    pieces.append(text[position:])
    with open(patched_path, "w") as handle:
        handle.write("".join(pieces))
    with open(nets_path, "w") as handle:
        handle.write("".join(f"{name}\n" for name in changed))
    print(f"rewire: {len(moves)} pins moved, {len(changed)} nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
