"""Layers, masks and cells that a metal-only ECO changed, from two DEFs.

usage: python3 eco_layers.py BASE.def ECO.def flow/settings.tcl [NETS]

It fails where a shape outside the ECO's layers (eco_layers in the settings,
with their vias) changed, a cell or pin changed, or, with a net list, the
wiring or the pins of a net outside it changed. A via's pad below the lowest
ECO layer (M1 under V1) counts as no change of that mask when it lies on a
pin of a cell of its net, which already draws it.
"""
import os
import re
import sys
import tkinter
from collections import Counter, defaultdict

from def_entries import DefError, WIRING, entries, section, statements


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    cell_lefs = list(tcl.splitlist(tcl.eval("concat $cell_lefs $macro_lefs")))
    layers = os.environ.get("ECO_LAYERS") or tcl.eval("set eco_layers")
    return tcl.eval("set tech_lef"), cell_lefs, layers.split("-")


class Tech:
    """Layer order and via shapes of the technology LEF, in DEF units."""

    def __init__(self, path, units):
        self.layers = []
        self.types = {}
        self.vias = {}
        block = None
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] == "LAYER" and len(words) == 2:
                        block = ("layer", words[1])
                        self.layers.append(words[1])
                    elif words[0] == "VIA" and len(words) >= 2:
                        block = ("via", words[1])
                        via = self.vias.setdefault(words[1], [])
                    elif words[0] in {"VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "SPACING", "NONDEFAULTRULE"}:
                        block = ("other", words[1] if len(words) > 1 else words[0])
                    continue
                if words[0] == "END" and len(words) >= 2 and words[1] == block[1]:
                    block = None
                    continue
                if block[0] == "layer" and words[0] == "TYPE":
                    self.types[block[1]] = words[1]
                elif block[0] == "via" and words[0] == "LAYER":
                    layer = words[1]
                elif block[0] == "via" and words[0] == "RECT":
                    x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                    via.append((layer, x1, y1, x2, y2))

    def cut_below(self, metal):
        index = self.layers.index(metal)
        for name in reversed(self.layers[:index]):
            if self.types.get(name) == "CUT":
                return name
        return None

    def routing_layers(self, bottom, top):
        low, high = self.layers.index(bottom), self.layers.index(top)
        return [name for name in self.layers[low:high + 1] if self.types.get(name) == "ROUTING"]


def read_def_vias(text, tech):
    """Layers of the LEF's and the DEF's vias, with rects where the file gives them."""
    vias = {}
    span = section(text, "VIAS")
    definitions = entries(text, span) if span else {}
    for name, (start, end) in definitions.items():
        body = text[start:end]
        rects = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        vias[name] = {"rects": rects, "layers": set(layers.groups()) if layers else {rect[0] for rect in rects}}
    for name, rects in tech.vias.items():
        vias.setdefault(name, {"rects": rects, "layers": {rect[0] for rect in rects}})
    for via in vias.values():
        via["metals"] = {layer for layer in via["layers"] if tech.types.get(layer) == "ROUTING"}
    return vias


def wiring_shapes(entry, special, vias):
    """Each wire segment, patch and via of an entry's wiring, as a hashable
    tuple that names its layer second."""
    _, found = statements(entry)
    shapes = []
    ndr = ""
    for keyword, start, end in found:
        if keyword == "NONDEFAULTRULE":
            ndr = entry[start:end].split()[2]
    for keyword, start, end in found:
        if keyword not in WIRING:
            continue
        tokens = entry[start:end].split()[2:]
        if keyword == "SHIELD":
            tokens = tokens[1:]
        shapes.extend(parse_wiring(tokens, special, vias, ndr))
    return shapes


def parse_wiring(tokens, special, vias, ndr):
    shapes = []
    index = 0
    count = len(tokens)

    def new_path(position):
        layer = tokens[position]
        position += 1
        width = ""
        if special:
            width = tokens[position]
            position += 1
        return layer, width, position

    layer, width, index = new_path(0)
    style = []
    mask = ""
    last = None
    while index < count:
        token = tokens[index]
        if token == "NEW":
            layer, width, index = new_path(index + 1)
            style, mask, last = [], "", None
            continue
        if token == "+":
            style.append(" ".join(tokens[index + 1:index + 3]))
            index += 3
            continue
        if token in {"TAPER", "TAPERRULE", "STYLE"}:
            size = 1 if token == "TAPER" else 2
            style.append(" ".join(tokens[index:index + size]))
            index += size
            continue
        if token == "MASK":
            mask = tokens[index + 1]
            index += 2
            continue
        if token in {"(", "VIRTUAL"}:
            virtual = token == "VIRTUAL"
            if virtual:
                index += 1
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            point = (x, y, extension)
            if last is not None and not virtual:
                first, second = sorted([last, point])
                shapes.append(("wire", layer, width, ndr, " ".join(style), mask, first, second))
                mask = ""
            last = point
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:close])
            shapes.append(("patch", layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, mask))
            mask = ""
            index = close + 1
            continue
        array = ""
        if index + 1 < count and tokens[index + 1] == "DO":
            array = " ".join(tokens[index + 1:index + 8])
            index += 7
        shapes.append(("via", token, last[0], last[1], mask, array))
        mask = ""
        other = vias.get(token, {}).get("metals", set()) - {layer}
        if len(other) == 1:
            layer = other.pop()
        index += 1
    return shapes


def transform(rect, orient, origin, size):
    """A master's rect placed at origin with a DEF orientation."""
    x1, y1, x2, y2 = rect
    width, height = size
    x, y = origin
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "E": (height - py, px), "W": (py, width - px), "FE": (py, px), "FW": (height - py, width - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)


def read_cell_pins(paths, units):
    """Master to its size and pin rects by pin and layer."""
    masters = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": (0, 0), "pins": defaultdict(list)})
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    rect = tuple(round(float(value) * units) for value in words[1:5])
                    macro["pins"][pin].append((layer, rect))
    return masters


def covered(rect, rects):
    """Whether the union of rects covers rect, on a grid of their edges."""
    x1, y1, x2, y2 = rect
    xs = sorted({x1, x2} | {value for r in rects for value in (r[0], r[2]) if x1 < value < x2})
    ys = sorted({y1, y2} | {value for r in rects for value in (r[1], r[3]) if y1 < value < y2})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


class Layout:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            raise DefError(f"{path} gives no UNITS")
        self.units = int(units.group(1))
        self.sections = {}
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            span = section(self.text, name)
            self.sections[name] = entries(self.text, span) if span else {}

    def entry(self, name, key):
        span = self.sections[name].get(key)
        return self.text[span[0]:span[1]] if span else None

    def components(self):
        placed = {}
        pattern = re.compile(r"^- (\S+) (\S+).*?(?:\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)|\+ UNPLACED)", re.S)
        for name in self.sections["COMPONENTS"]:
            match = pattern.match(self.entry("COMPONENTS", name))
            if match:
                status, x, y, orient = match.group(3, 4, 5, 6)
                place = (int(x), int(y), orient) if status else None
                placed[name] = (match.group(2), place, status or "UNPLACED")
            else:
                placed[name] = (None, None, "UNREAD")
        return placed


def landed(shape, pads, layout, net, masters):
    """Whether each pad of a via lies on the pins of the via's net."""
    _, via, x, y, _, _ = shape
    entry = layout.entry("NETS", net)
    connections = statements(entry)[0] if entry else []
    rects_by_layer = defaultdict(list)
    for instance, pin in connections:
        if instance == "PIN":
            continue
        component = layout.entry("COMPONENTS", instance)
        match = component and re.match(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", component, re.S)
        if not match or match.group(1) not in masters:
            continue
        master = masters[match.group(1)]
        origin = (int(match.group(2)), int(match.group(3)))
        for layer, rect in master["pins"].get(pin, []):
            rects_by_layer[layer].append(transform(rect, match.group(4), origin, master["size"]))
    for layer, x1, y1, x2, y2 in pads:
        if not covered((x + x1, y + y1, x + x2, y + y2), rects_by_layer[layer]):
            return False
    return True


def changed_entries(base, eco, name):
    keys = set(base.sections[name]) | set(eco.sections[name])
    return sorted(key for key in keys if base.entry(name, key) != eco.entry(name, key))


def main(argv):
    if len(argv) not in (4, 5):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    base_path, eco_path, settings_path = argv[1:4]
    listed = None
    if len(argv) == 5:
        with open(argv[4]) as handle:
            listed = {line.strip() for line in handle if line.strip()}
    tech_lef, cell_lefs, (bottom, top) = read_settings(settings_path)
    base = Layout(base_path)
    eco = Layout(eco_path)
    tech = Tech(tech_lef, base.units)
    metals = tech.routing_layers(bottom, top)
    cuts = [tech.cut_below(metal) for metal in metals]
    allowed = set(metals) | set(cuts)
    base_vias = read_def_vias(base.text, tech)
    eco_vias = read_def_vias(eco.text, tech)
    failures = []
    print(f"eco_layers: {eco_path} against {base_path}")

    # Cells and pins
    base_cells = base.components()
    eco_cells = eco.components()
    moved = sorted(name for name in set(base_cells) | set(eco_cells) if base_cells.get(name) != eco_cells.get(name))
    for name in moved[:10]:
        print(f"  cell {name}: {base_cells.get(name)} -> {eco_cells.get(name)}")
    print(f"cells changed: {len(moved)} of {len(base_cells)}")
    if moved:
        failures.append(f"{len(moved)} cells added, removed, moved, resized or swapped")
    pins = changed_entries(base, eco, "PINS")
    print(f"pins changed: {len(pins)}")
    if pins:
        failures.append(f"{len(pins)} pins changed: {' '.join(pins[:5])}")

    # Shapes of every changed net entry, by layer
    order = {layer: index for index, layer in enumerate(tech.layers)}
    counts = defaultdict(Counter)
    masks = set()
    landings = Counter()
    unlanded = []
    rewired = {}
    reconnected = []
    masters = None
    for kind, section_name in (("signal", "NETS"), ("special", "SPECIALNETS")):
        rewired[kind] = []
        for name in changed_entries(base, eco, section_name):
            before = base.entry(section_name, name) or ""
            after = eco.entry(section_name, name) or ""
            old_connections = sorted(statements(before)[0]) if before else None
            new_connections = sorted(statements(after)[0]) if after else None
            if old_connections != new_connections:
                reconnected.append(name)
            old_shapes = Counter(wiring_shapes(before, kind == "special", base_vias)) if before else Counter()
            new_shapes = Counter(wiring_shapes(after, kind == "special", eco_vias)) if after else Counter()
            added = new_shapes - old_shapes
            removed = old_shapes - new_shapes
            if not added and not removed:
                continue
            rewired[kind].append(name)
            for change, shapes, layout, vias in (("added", added, eco, eco_vias), ("removed", removed, base, base_vias)):
                for shape, number in shapes.items():
                    if shape[0] != "via":
                        counts[shape[1]][(kind, change)] += number
                        masks.add(shape[1])
                        continue
                    definition = vias.get(shape[1], {"rects": [], "layers": {"unknown via " + shape[1]}})
                    cut = next((layer for layer in definition["layers"] if tech.types.get(layer) == "CUT"), shape[1])
                    counts[cut][(kind, change)] += number
                    for layer in definition["layers"]:
                        if layer in allowed or order.get(layer, len(order)) > order[bottom]:
                            masks.add(layer)
                            continue
                        # A pad below the ECO layers must lie on a pin of its net
                        if masters is None:
                            masters = read_cell_pins(cell_lefs, base.units)
                        pads = [rect for rect in definition["rects"] if rect[0] == layer]
                        if kind == "signal" and pads and landed(shape, pads, layout, name, masters):
                            landings[change] += number
                        else:
                            masks.add(layer)
                            unlanded.append(f"{name} {shape[1]} at ({shape[2]} {shape[3]})")

    print()
    print(f"{'layer':8}{'signal +':>10}{'signal -':>10}{'special +':>11}{'special -':>11}")
    for layer in sorted(counts, key=lambda layer: order.get(layer, len(order))):
        row = counts[layer]
        print(f"{layer:8}{row['signal', 'added']:>10}{row['signal', 'removed']:>10}"
              f"{row['special', 'added']:>11}{row['special', 'removed']:>11}")
    print()
    print(f"nets with changed wiring: {len(rewired['signal'])} signal, {len(rewired['special'])} special")
    print(f"nets with changed connections: {len(reconnected)}")
    if landings:
        print(f"via pads on cell pins below {bottom}: {landings['added']} added, {landings['removed']} removed")
    for text in unlanded[:10]:
        print(f"  via pad off its pins: {text}")
    print(f"masks changed: {len(masks)} ({' '.join(sorted(masks, key=lambda layer: order.get(layer, len(order))))})")

    outside = sorted(masks - allowed, key=lambda layer: order.get(layer, len(order)))
    if outside:
        failures.append(f"shapes changed outside {' '.join(metals)} and {' '.join(cuts)}: {' '.join(outside)}")
    if listed is not None:
        stray = sorted(set(rewired["signal"] + rewired["special"]) - listed)
        if stray:
            failures.append(f"{len(stray)} nets outside the list changed wiring: {' '.join(stray[:5])}")
        unlisted = sorted(set(reconnected) - listed)
        if unlisted:
            failures.append(f"{len(unlisted)} nets outside the list changed pins: {' '.join(unlisted[:5])}")
    for text in failures:
        print(f"FAIL {text}")
    if failures:
        return 1
    print(f"PASS eco_layers: only {' '.join(metals)} and {' '.join(cuts)} changed, no cell or pin")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (DefError, OSError) as error:
        print(f"eco_layers: {error}", file=sys.stderr)
        sys.exit(1)
