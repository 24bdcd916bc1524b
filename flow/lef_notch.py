"""Takes the notch out of the obstructions of the block's abstract.

The abstract writer obstructs the whole bounding box outside the L-shaped
die on every layer, which would keep the parent out of the notch that the
outline leaves to its neighbour. Each obstruction rectangle is cut back to
the L: the part west of the notch and the part south of it stay.
"""
import re
import sys


def frozen_outline(settings_path):
    with open(settings_path) as settings:
        match = re.search(r"^set frozen_outline \{([^}]*)\}", settings.read(), re.M)
    if not match:
        raise SystemExit(f"lef_notch: no frozen_outline in {settings_path}")
    return [float(value) for value in match.group(1).split()]


def cut(box, notch_x, notch_y):
    x1, y1, x2, y2 = box
    if x2 <= notch_x or y2 <= notch_y:
        return [box]
    pieces = []
    if x1 < notch_x:
        pieces.append((x1, y1, notch_x, y2))
    if y1 < notch_y:
        pieces.append((max(x1, notch_x), y1, x2, notch_y))
    return pieces


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_notch.py LEF SETTINGS")
    lef_path, settings_path = sys.argv[1:]
    width, height, notch_x, notch_y = frozen_outline(settings_path)
    text = open(lef_path).read()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        raise SystemExit(f"lef_notch: the abstract's size is not the frozen {width} x {height}")

    # Pins must stay out of the notch, or cutting the obstructions hides a fault
    start = text.index("\n  OBS")
    end = text.index("\n  END", start)
    rect = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")
    for line in text[:start].splitlines():
        found = rect.match(line)
        if found:
            x1, y1, x2, y2 = (float(value) for value in found.groups()[1:5])
            if x2 > notch_x and y2 > notch_y:
                raise SystemExit(f"lef_notch: a pin shape reaches into the notch: {line.strip()}")

    lines = []
    removed = 0
    for line in text[start:end].splitlines():
        found = rect.match(line)
        if not found:
            lines.append(line)
            continue
        box = tuple(float(value) for value in found.groups()[1:5])
        pieces = cut(box, notch_x, notch_y)
        if pieces != [box]:
            removed += 1
        for x1, y1, x2, y2 in pieces:
            lines.append(f"{found.group(1)}{x1:g} {y1:g} {x2:g} {y2:g}{found.group(6)}")

    with open(lef_path, "w") as lef:
        lef.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"lef_notch: {removed} obstruction rectangles cut back to the L outside ({notch_x}, {notch_y})")


if __name__ == "__main__":
    main()
