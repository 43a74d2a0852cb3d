#!/usr/bin/env python3
"""Hold-buffer share of cell area and SLVT share of cells, flat over the top and its partitions."""

import argparse
import collections
import re
import sys

HOLD_LIMIT_PCT = 7.0
SLVT_LIMIT_PCT = 32.0

# Fill, decap and tap cells are not logic, and sign-off leaves them out of
# its cell figures too.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")


class NetlistError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        raise NetlistError("no cell sizes in the LEF files")
    return sizes


def read_netlist(path):
    """Instances of each module in a netlist: {module: [(master, name)]}"""
    modules = collections.defaultdict(list)
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            if line.strip().startswith("endmodule"):
                module = None
                continue
            match = INSTANCE.match(line)
            if match and module and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                modules[module].append((match.group(1), match.group(2).lstrip("\\")))
    if not modules:
        raise NetlistError(f"{path}: no module with instances")
    return modules


def tally(instances, sizes, modules, copies=1):
    counts = collections.Counter()
    for master, name in instances:
        if master in modules:
            continue
        if not CELL.match(master):
            if master.startswith("fake"):
                continue
            raise NetlistError(f"instance {name} of unknown master {master}")
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise NetlistError(f"no LEF size for {master}")
        area = sizes[master]
        vt = CELL.match(master).group(1)
        # Spare cells are counted apart from the function
        if SPARE_NAME.match(name):
            counts["spare_cells"] += copies
            counts["spare_area"] += copies * area
            continue
        counts["cells"] += copies
        counts["area"] += copies * area
        counts[f"cells_{vt}"] += copies
        if HOLD_NAME.match(name):
            counts["hold_cells"] += copies
            counts["hold_area"] += copies * area
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened partition")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        top_modules = read_netlist(args.top)
        partitions = {}
        for entry in args.partition:
            module, path = entry.split("=", 1)
            found = read_netlist(path)
            if module not in found:
                raise NetlistError(f"{path}: no module {module}")
            partitions[module] = found[module]
        top_name = [name for name in top_modules if name not in partitions]
        if len(top_name) != 1:
            raise NetlistError(f"{args.top}: expected one top module, found {top_name}")
        top = top_modules[top_name[0]]
        copies = collections.Counter(master for master, name in top if master in partitions)
        missing = {master for master, name in top if not CELL.match(master) and not master.startswith("fake")
                   and master not in partitions}
        if missing:
            raise NetlistError(f"no netlist for the partitions {sorted(missing)}")

        levels = {top_name[0]: tally(top, sizes, partitions)}
        for module, instances in partitions.items():
            levels[module] = tally(instances, sizes, partitions, copies[module])
    except (OSError, NetlistError, ValueError) as error:
        print(f"shares: {error}")
        print("shares: FAIL")
        return 1

    flat = collections.Counter()
    print(f"{'level':14} {'copies':>6} {'cells':>9} {'area um2':>10} {'hold cells':>10} {'hold um2':>9} {'SLVT':>8}")
    for name, counts in levels.items():
        flat.update(counts)
        print(f"{name:14} {copies.get(name, 1):6d} {counts['cells']:9d} {counts['area']:10.1f} "
              f"{counts['hold_cells']:10d} {counts['hold_area']:9.1f} {counts['cells_SL']:8d}")
    if not flat["cells"]:
        print("shares: no cells counted")
        print("shares: FAIL")
        return 1

    hold_pct = 100.0 * flat["hold_area"] / flat["area"]
    slvt_pct = 100.0 * flat["cells_SL"] / flat["cells"]
    hold_pass = hold_pct < HOLD_LIMIT_PCT
    slvt_pass = slvt_pct <= SLVT_LIMIT_PCT
    print(f"hold_buffer_share_pct {hold_pct:.2f} (limit under {HOLD_LIMIT_PCT}, {flat['hold_cells']} buffers, "
          f"{flat['hold_area']:.1f} of {flat['area']:.1f} um2) {'PASS' if hold_pass else 'FAIL'}")
    print(f"slvt_share_pct {slvt_pct:.2f} (limit {SLVT_LIMIT_PCT}, {flat['cells_SL']} of {flat['cells']} cells) "
          f"{'PASS' if slvt_pass else 'FAIL'}")
    print(f"spare_cells {flat['spare_cells']} ({flat['spare_area']:.1f} um2, outside the cell and area figures above)")
    print("shares: PASS" if hold_pass and slvt_pass else "shares: FAIL")
    return 0 if hold_pass and slvt_pass else 1


if __name__ == "__main__":
    sys.exit(main())
