#!/usr/bin/env python3
"""Writes an ImageMagick draw file of a metal-only change: the changed nets'
wires and the spare cells that it uses, for a picture of the die at a given
resolution.

usage: meco_image.py FINAL.def NETS.txt CHANGES.rpt UM_PER_PIXEL OUT.mvg

It prints the crop (WxH+X+Y) that holds the change with 15 um around it.
"""
import re
import sys

COLOURS = {"M2": "#00e5ff", "M3": "#ffea00", "M4": "#ff3df5"}


def main(argv):
    if len(argv) != 6:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    def_path, nets_path, changes_path, resolution, out_path = argv[1:]
    resolution = float(resolution)
    with open(def_path) as f:
        text = f.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    height = max(die[1::2]) / dbu / resolution
    with open(nets_path) as f:
        wanted = {line.strip() for line in f if line.strip()}
    with open(changes_path) as f:
        spares = set(re.findall(r"^\S+\s+(spare_\S+)\s", f.read(), re.M))

    def pixel(x, y):
        return x / dbu / resolution, height - y / dbu / resolution

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    lines = ["stroke-linecap round"]
    drawn = set()
    for entry in nets.split(";"):
        head = entry.split()
        if len(head) < 2 or head[0] != "-":
            continue
        name = head[1].replace("\\", "")
        if name not in wanted:
            continue
        drawn.add(name)
        for layer, path in re.findall(r"(?:ROUTED|NEW) (M\d)\s+((?:\( [^)]* \)\s*)+)", entry):
            colour = COLOURS.get(layer, "#ffffff")
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                (pa, qa), (pb, qb) = pixel(xa, ya), pixel(xb, yb)
                lines.append(f"stroke {colour} stroke-width 3 line {pa:.1f},{qa:.1f} {pb:.1f},{qb:.1f}")
    missing = wanted - drawn
    if missing:
        print(f"meco_image: nets not found in {def_path}: {sorted(missing)[:5]}", file=sys.stderr)
        return 1

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    found = 0
    for name, x, y in re.findall(r"- (spare_\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        if name in spares:
            found += 1
            px, py = pixel(int(x), int(y))
            lines.append(f"fill none stroke #ff2020 stroke-width 3 circle {px:.1f},{py:.1f} {px + 9:.1f},{py:.1f}")
    if found != len(spares):
        print(f"meco_image: {found} of {len(spares)} spares placed in {def_path}", file=sys.stderr)
        return 1
    with open(out_path, "w") as f:
        f.write("\n".join(lines) + "\n")
    xs = [float(v) for v in re.findall(r"(-?[\d.]+),-?[\d.]+", "\n".join(lines))]
    ys = [float(v) for v in re.findall(r"-?[\d.]+,(-?[\d.]+)", "\n".join(lines))]
    margin = 15 / resolution
    width = max(die[0::2]) / dbu / resolution
    x0, y0 = max(0, min(xs) - margin), max(0, min(ys) - margin)
    x1, y1 = min(width, max(xs) + margin), min(height, max(ys) + margin)
    print(f"{x1 - x0:.0f}x{y1 - y0:.0f}+{x0:.0f}+{y0:.0f}")
    print(f"meco_image: {len(drawn)} nets and {found} spares drawn", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
