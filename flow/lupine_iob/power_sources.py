#!/usr/bin/env python3
"""Print the top's supply feed points for the sign-off configuration: one every 40 um along each M9 strap."""

import argparse
import re
import sys

PITCH_UM = 40.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a DEF of the top with its power grid")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_top = float(die.group(4)) / units
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        print("power_sources: no SPECIALNETS in the DEF", file=sys.stderr)
        return 1

    points = {}
    for net_text in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        net = net_text.split()[0]
        straps = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", net_text)
        for x0, y0, x1, y1 in straps:
            if x0 != x1:
                continue
            x = float(x0) / units
            low = max(0.0, float(y0) / units)
            high = min(die_top, float(y1) / units)
            y = low + (high - low - PITCH_UM * int((high - low) / PITCH_UM)) / 2
            while y <= high:
                points.setdefault(net, []).append((x, y))
                y += PITCH_UM
    if sorted(points) != ["VDD", "VSS"]:
        print(f"power_sources: M9 straps found for {sorted(points)}", file=sys.stderr)
        return 1

    print("[power]")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net]))
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
