"""Writes a copy of a placed DEF with one spare gate input taken off its tie.

usage: untie_spare.py GOOD.def BAD.def

The first input pin on the net of the first cluster's tie-low cell is
dropped from that net, so the floorplan check must fail on spares and on
nothing else.
"""
import re
import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    with open(argv[1]) as f:
        text = f.read()
    net = re.search(r"^\s*- (spare_\d+_low)\b(.*?);", text, re.S | re.M)
    if not net:
        print("untie_spare: no spare tie-low net", file=sys.stderr)
        return 1
    body = net.group(2)
    pin = re.search(r"\( (spare_\d+_(?:inv|nor2|aoi22|buf)_\d+) (\w+) \)", body)
    if not pin:
        print(f"untie_spare: no gate input on {net.group(1)}", file=sys.stderr)
        return 1
    text = text[:net.start(2)] + body.replace(pin.group(0), "", 1) + text[net.end(2):]
    with open(argv[2], "w") as f:
        f.write(text)
    print(f"untie_spare: {pin.group(1)}/{pin.group(2)} taken off {net.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
