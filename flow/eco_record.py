#!/usr/bin/env python3
"""Difference of an ECO'd DEF against the release's: cells, connections and routed nets."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")
VIA = re.compile(r"\)\s+([A-Za-z]\w*)")


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"eco_record: no {name} section in {path}")
        found[name] = match.group(1)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    found["units"] = int(units.group(1)) if units else 1000
    return found


def items(section):
    for chunk in re.split(r"\n\s*(?=- )", "\n" + section):
        chunk = chunk.strip()
        if chunk.startswith("- "):
            yield chunk


def components(section):
    cells = {}
    for chunk in items(section):
        match = COMPONENT.match(chunk)
        placed = PLACED.search(chunk)
        cells[match.group(1)] = (match.group(2), placed.groups() if placed else None)
    return cells


def nets(section):
    result = {}
    for chunk in items(section):
        name = chunk.split()[1]
        head, _, route = chunk.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        route = " ".join(("+ ROUTED" + route).split()) if route else ""
        result[name] = (pins, route)
    return result


def route_layers(route):
    layers = set(ROUTE_LAYER.findall(route))
    for segment in re.split(r"\bNEW\b", route):
        layers.update(via for via in VIA.findall(segment) if via not in ("NEW",))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    release = sections(args.release)
    eco = sections(args.eco)
    units = release["units"]

    old_cells = components(release["COMPONENTS"])
    new_cells = components(eco["COMPONENTS"])
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    resized = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name][1] != new_cells[name][1])

    old_nets = nets(release["NETS"])
    new_nets = nets(eco["NETS"])
    new_names = sorted(set(new_nets) - set(old_nets))
    gone_names = sorted(set(old_nets) - set(new_nets))
    rewired = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][0] != new_nets[name][0])
    rerouted = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][1] != new_nets[name][1])
    rerouted = sorted(set(rerouted) | set(new_names))

    changed_pins = {}
    for name in rewired + new_names:
        before = old_nets.get(name, (frozenset(), ""))[0]
        after = new_nets[name][0]
        for pin in before ^ after:
            changed_pins.setdefault(pin[0], set()).add(pin[1])
    spares = sorted(name for name in changed_pins if name.startswith("spare_"))
    others = sorted(name for name in changed_pins if not name.startswith("spare_") and name != "PIN")

    layers = set()
    for name in rerouted:
        layers |= route_layers(old_nets.get(name, (None, ""))[1]) | route_layers(new_nets[name][1])

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"special_nets_changed {int(release['SPECIALNETS'] != eco['SPECIALNETS'])}")
    print(f"nets_added {len(new_names)}")
    print(f"nets_removed {len(gone_names)}")
    print(f"nets_rewired {len(rewired) + len(new_names)}")
    print(f"nets_rerouted {len(rerouted)}")
    print(f"spares_taken {len(spares)}")
    for name in spares:
        master, place = new_cells[name]
        x, y = (int(value) / units for value in place[:2])
        print(f"spare {name} {master} at {x:.3f} {y:.3f} pins {','.join(sorted(changed_pins[name]))}")
    for name in others:
        print(f"cell {name} {new_cells[name][0]} pins {','.join(sorted(changed_pins[name]))}")
    for name in rerouted:
        print(f"net {name} {','.join(sorted(route_layers(new_nets[name][1])))}")
    print(f"layers {','.join(sorted(layers))}")
    for name in added + removed + resized + moved:
        print(f"placement {name}")


if __name__ == "__main__":
    main()
