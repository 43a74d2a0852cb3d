#!/usr/bin/env python3
"""Copy a DEF with one pin moved onto another die edge, as a bad input for the floorplan check."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: move_pin.py IN.def OUT.def PIN north|south|east|west")
        return 2
    source, target, pin, edge = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    entry = re.search(r"^\s*- %s \+ NET.*?;" % re.escape(pin), text, re.S | re.M)
    if not entry:
        print("no pin %s in %s" % (pin, source))
        return 1
    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry.group(0))
    x, y = int(place.group(2)), int(place.group(3))
    x, y = {"north": (x, y1), "south": (x, y0), "east": (x1, y), "west": (x0, y)}[edge]
    moved = entry.group(0).replace(place.group(0), "+ %s ( %d %d )" % (place.group(1), x, y))
    with open(target, "w") as handle:
        handle.write(text[:entry.start()] + moved + text[entry.end():])
    print("moved %s to the %s edge at (%d %d) in %s" % (pin, edge, x, y, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
