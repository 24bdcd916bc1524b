"""Splices the routed nets of a metal-only ECO into the patched DEF.

usage: python3 eco_splice.py PATCHED.def ROUTED.def NETS OUT.def

Every byte of PATCHED.def outside the listed nets' NETS entries goes to
OUT.def unchanged. A listed entry keeps its connections and attributes and
takes its wiring from ROUTED.def.
"""
import re
import sys

from def_entries import DefError, WIRING, entries, section, statements, wiring_text


def read_nets(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and name not in names:
                names.append(name)
    return names


def net_entries(text, path):
    span = section(text, "NETS")
    if not span:
        raise DefError(f"{path} has no NETS section")
    return entries(text, span)


def via_definitions(text):
    span = section(text, "VIAS")
    if not span:
        return {}
    return {name: " ".join(text[start:end].split()) for name, (start, end) in entries(text, span).items()}


def vias_used(wiring):
    return set(re.findall(r"\)\s+(\S+)", wiring)) - {"(", "RECT", "NEW", "MASK", "VIRTUAL", ";"}


def spliced_entry(patched, routed):
    """The patched entry with its wiring taken out and the routed wiring put in."""
    _, found = statements(patched)
    spans = [(start, end) for keyword, start, end in found if keyword in WIRING]
    kept = patched
    for start, end in reversed(spans):
        cut = len(kept[:start].rstrip())
        kept = kept[:cut] + kept[end:]
    wiring = wiring_text(routed)
    if not wiring:
        return kept
    _, routed_found = statements(routed)
    first = next(start for keyword, start, end in routed_found if keyword in WIRING)
    gap = routed[len(routed[:first].rstrip()):first]
    at = len(patched[:spans[0][0]].rstrip()) if spans else len(kept[:-1].rstrip())
    return kept[:at] + gap + wiring + kept[at:]


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    patched_path, routed_path, nets_path, out_path = argv[1:]
    with open(patched_path) as handle:
        patched = handle.read()
    with open(routed_path) as handle:
        routed = handle.read()
    names = read_nets(nets_path)
    listed = set(names)

    patched_nets = net_entries(patched, patched_path)
    routed_nets = net_entries(routed, routed_path)
    errors = []
    for name in names:
        if name not in patched_nets:
            errors.append(f"{name}: not in {patched_path}")
        if name not in routed_nets:
            errors.append(f"{name}: not in {routed_path}")

    # A routed net outside the list must not bring wiring of its own
    for name, (start, end) in routed_nets.items():
        if name in listed:
            continue
        wiring = wiring_text(routed[start:end])
        if not wiring:
            continue
        before = patched_nets.get(name)
        if before is None or " ".join(wiring_text(patched[before[0]:before[1]]).split()) != " ".join(wiring.split()):
            errors.append(f"{name}: not listed, but its wiring would change")

    patched_vias = via_definitions(patched)
    routed_vias = via_definitions(routed)
    replacements = []
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            continue
        old = patched[slice(*patched_nets[name])]
        new = routed[slice(*routed_nets[name])]
        old_connections, _ = statements(old)
        new_connections, _ = statements(new)
        if sorted(old_connections) != sorted(new_connections):
            errors.append(f"{name}: its connections differ between the two DEFs")
            continue
        # Tech vias are not in a DEF's VIAS, so only the DEF's own vias must match
        for via in sorted(vias_used(wiring_text(new)) & set(routed_vias)):
            if patched_vias.get(via) != routed_vias[via]:
                errors.append(f"{name}: via {via} is not defined the same way in {patched_path}")
        replacements.append((patched_nets[name], spliced_entry(old, new)))

    if errors:
        for text in errors:
            print(f"eco_splice: {text}", file=sys.stderr)
        return 1

    pieces = []
    position = 0
    for (start, end), text in sorted(replacements):
        pieces.append(patched[position:start])
        pieces.append(text)
        position = end
    pieces.append(patched[position:])
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    print(f"eco_splice: {len(replacements)} nets spliced into {out_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (DefError, OSError) as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        sys.exit(1)
