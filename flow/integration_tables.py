#!/usr/bin/env python3
"""Write the integration notes' tables from the build's final DEFs, reports and logs and its whole sign-off runs."""

import argparse
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys

TOP = "lupine_iob"
PARTITIONS = ["slot_bank", "issue_engine"]
LEVELS = PARTITIONS + [TOP]

# Scan ports in the order that the top's RTL gives them to the partitions
SCAN_ORDER = [("u_bank0", "slot_bank"), ("u_bank1", "slot_bank"), ("u_bank2", "slot_bank"),
              ("u_bank3", "slot_bank"), ("u_engine", "issue_engine")]

EDGES = ["north", "south", "west", "east"]

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
COMPONENT_NAME = re.compile(r"^\s*- (\S+) (\S+)")
CHAIN = re.compile(r"^chain (\d+) clock (\S+) length (\d+) head \S+ tail \S+$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class TableError(Exception):
    pass


def read_def(path, blocks=()):
    units = None
    die = None
    pins = []
    components = []
    masters = {}
    spares = 0
    section = None
    pin = None
    pending = []
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("COMPONENTS "):
                    section = "components"
                continue

            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                found = COMPONENT_NAME.match(line)
                if not found:
                    continue
                name, master = found.groups()
                if name.startswith("spare_"):
                    spares += 1
                if name.startswith("htree_"):
                    masters[name] = master
                if master in blocks:
                    placed = COMPONENT.match(line)
                    if not placed:
                        raise TableError(f"{path}: partition {name} has no placement on its line")
                    inst, master, x, y, orient = placed.groups()
                    components.append((inst, master, int(x), int(y), orient))
                continue

            if line.startswith("END PINS"):
                section = None
                continue
            start = PIN_START.match(line)
            if start:
                if pending:
                    raise TableError(f"{path}: pin {pin['name']} has shapes without a placement")
                pin = {"name": start.group(1), "direction": None, "use": None, "shapes": []}
                pins.append(pin)
            if pin is None:
                continue
            words = line.split()
            if "DIRECTION" in words:
                pin["direction"] = words[words.index("DIRECTION") + 1]
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            for shape in LAYER.finditer(line):
                pending.append((shape.group(1), *[int(value) for value in shape.groups()[1:]]))
            placed = PLACEMENT.search(line)
            if placed:
                x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                if orient != "N":
                    raise TableError(f"{path}: pin {pin['name']} is placed {orient}, and only N is read")
                for layer, x0, y0, x1, y1 in pending:
                    pin["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
                pending = []

    if units is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA line")
    if section is not None:
        raise TableError(f"{path}: the {section} section has no end")
    if not pins:
        raise TableError(f"{path}: no pins")
    for pin in pins:
        if not pin["shapes"] or pin["direction"] is None:
            raise TableError(f"{path}: pin {pin['name']} has no placed shape or no direction")
    return {"units": units, "die": die, "pins": pins, "components": components, "masters": masters,
            "spares": spares}


def pin_edge(pin, design):
    x0, y0, x1, y1 = design["die"]
    left = min(shape[1] for shape in pin["shapes"])
    bottom = min(shape[2] for shape in pin["shapes"])
    right = max(shape[3] for shape in pin["shapes"])
    top = max(shape[4] for shape in pin["shapes"])
    gaps = {"north": y1 - top, "south": bottom - y0, "west": left - x0, "east": x1 - right}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > design["units"]:
        raise TableError(f"pin {pin['name']} stands {gaps[edge] / design['units']:.3f} um from the nearest edge")
    along = ((left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2) / design["units"]
    return edge, along


def bus_name(name, bits):
    if bits == [None]:
        return f"``{name}``"
    if len(bits) == 1:
        return f"``{name}[{bits[0]}]``"
    return f"``{name}[{max(bits)}:{min(bits)}]``"


def pin_groups(design):
    groups = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = BIT.match(pin["name"])
        name, bit = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        edge, along = pin_edge(pin, design)
        layers = tuple(sorted({shape[0] for shape in pin["shapes"]}))
        key = (edge, name, pin["direction"], layers)
        group = groups.setdefault(key, {"bits": [], "along": []})
        group["bits"].append(bit)
        group["along"].append(along)
    return groups


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def um(value, units):
    return f"{value / units:.3f}"


def outline_text(designs):
    top = designs[TOP]
    units = top["units"]
    x0, y0, x1, y1 = top["die"]
    rows = []
    for inst, master, x, y, orient in sorted(top["components"], key=lambda component: component[2]):
        px0, py0, px1, py1 = designs[master]["die"]
        width, height = px1 - px0, py1 - py0
        rows.append([f"``{inst}``", f"``{master}``", f"{um(x, units)}, {um(y, units)}", orient,
                     f"{um(width, units)} x {um(height, units)}", f"{um(x, units)} to {um(x + width, units)}"])
    if len(rows) != len(SCAN_ORDER):
        raise TableError(f"{len(rows)} partition instances in the top's DEF, {len(SCAN_ORDER)} expected")
    text = f"The die is {um(x1 - x0, units)} x {um(y1 - y0, units)} um.\n\n"
    return text + table(["Instance", "Master", "Origin (um)", "Orientation", "Size (um)", "x (um)"], rows)


def top_pins_text(design):
    rows = []
    order = sorted(pin_groups(design).items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]["along"])))
    for (edge, name, direction, layers), group in order:
        rows.append([edge, bus_name(name, group["bits"]), direction.lower(), len(group["bits"]), " ".join(layers),
                     f"{min(group['along']):.3f}", f"{max(group['along']):.3f}"])
    supplies = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            for layer in sorted({shape[0] for shape in pin["shapes"]}):
                count = sum(1 for shape in pin["shapes"] if shape[0] == layer)
                supplies.append([f"``{pin['name']}``", layer, count])
    text = ("Positions are pin centres, in x along the north and south edges and in y along the west edge.\n\n"
            + table(["Edge", "Pins", "Dir", "Width", "Layer", "From (um)", "To (um)"], rows))
    return text, table(["Net", "Layer", "Shapes"], supplies)


def partition_pins_text(designs):
    rows = []
    for level in PARTITIONS:
        summary = {}
        for (edge, name, direction, layers), group in pin_groups(designs[level]).items():
            entry = summary.setdefault((edge, layers), {"count": 0, "names": []})
            entry["count"] += len(group["bits"])
            entry["names"].append((min(group["along"]), name.split("_")[0] if "_" in name else name))
        for (edge, layers), entry in sorted(summary.items(), key=lambda item: EDGES.index(item[0][0])):
            prefixes = []
            for _, prefix in sorted(entry["names"]):
                if prefix not in prefixes:
                    prefixes.append(prefix)
            rows.append([f"``{level}``", edge, " ".join(layers), entry["count"], ", ".join(prefixes)])
    return table(["Partition", "Edge", "Layer", "Pins", "Groups, in order along the edge"], rows)


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            found = CHAIN.match(line.strip())
            if not found:
                raise TableError(f"{path}: unparsed line: {line.strip()}")
            chains.append((int(found.group(1)), found.group(2), int(found.group(3))))
    if not chains:
        raise TableError(f"{path}: no chains")
    return chains


def scan_text(build, design):
    reports = {level: read_chains(os.path.join(build, level, "reports", "scan_chains.rpt")) for level in LEVELS}
    rows = []
    port = 0
    total_flops = 0
    for inst, level in SCAN_ORDER:
        chains = reports[level]
        lengths = [length for _, _, length in chains]
        clocks = sorted({clock for _, clock, _ in chains})
        rows.append([f"[{port + len(chains) - 1}:{port}]", f"``{inst}``", ", ".join(clocks), len(chains),
                     " ".join(str(length) for length in lengths), f"{sum(lengths):,}"])
        port += len(chains)
        total_flops += sum(lengths)
    for number, clock, length in reports[TOP]:
        if number != port:
            raise TableError(f"the top's chain {number} follows port {port - 1}; its chains must come after the partitions'")
        rows.append([f"[{number}]", f"top (``{TOP}``)", clock, 1, str(length), f"{length:,}"])
        port += 1
        total_flops += length
    scan_inputs = [pin for pin in design["pins"] if BIT.match(pin["name"]) and BIT.match(pin["name"]).group(1) == "scan_in"]
    if len(scan_inputs) != port:
        raise TableError(f"{port} chains in the reports, {len(scan_inputs)} scan_in pins on the top")
    text = table(["Bits", "Instance", "Clock", "Chains", "Flops per chain", "Flops"], rows)
    return text + f"\nThat is {port} chains and {total_flops:,} scan flops in all.\n"


# Flat check reports

FLAT_INSTANCES = ["u_bank0", "u_bank1", "u_engine", "u_bank2", "u_bank3"]
CORNERS = ["SS", "TT", "FF"]
FLAT_LINES = [
    ("head", re.compile(r"^flat corner (\w+) mode (\w+) stage (\w+)$")),
    ("unannotated", re.compile(r"^unannotated_nets (\d+)$")),
    ("unannotated_driver", re.compile(r"^unannotated_driver (\S+)$")),
    ("design", re.compile(r"^design (setup|hold) wns (-?[0-9.]+|inf|-inf) tns (-?[0-9.]+)$")),
    ("registers", re.compile(r"^registers (setup|hold) worst (-?[0-9.]+|inf) failing (\d+)$")),
    ("boundary", re.compile(r"^boundary (\S+) (input|output) (setup|hold) endpoints (\d+) worst (-?[0-9.]+|none)"
                            r" failing (\d+) tns (-?[0-9.]+) between (\S*)$")),
    ("worst", re.compile(r"^worst (setup|hold) (-?[0-9.]+) (\S+) (\S+) (\S+)$")),
    ("clock", re.compile(r"^clock (\S+) flops (\d+) least (-?[0-9.]+) most (-?[0-9.]+)(?: mean (-?[0-9.]+))?$")),
    ("tap", re.compile(r"^tap (\S+) (-?[0-9.]+)$")),
    ("end", re.compile(r"^end$")),
]
JUDGED = re.compile(r"^(\w+) (-?[0-9.]+) \(limit ([^)]*)\) (.*) (PASS|FAIL)$")


def not_older(path, *inputs):
    try:
        made = os.path.getmtime(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    for source in inputs:
        try:
            if os.path.getmtime(source) > made:
                raise TableError(f"{path} is older than {source}, so it is not of this build")
        except OSError as error:
            raise TableError(f"{source}: {error.strerror}")


def read_lines(path):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")


def read_flat(build, corner, mode):
    path = os.path.join(build, TOP, "flat", f"{corner}_{mode}.rpt")
    not_older(path, *[os.path.join(build, level, name) for level in LEVELS for name in ("final.v", "final.spef")])
    report = {"boundary": {}, "clock": {}, "tap": {}, "registers": {}}
    for number, line in enumerate(read_lines(path), 1):
        if "end" in report:
            raise TableError(f"{path}:{number}: a line after the end line")
        for kind, pattern in FLAT_LINES:
            found = pattern.match(line)
            if found:
                break
        else:
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        values = found.groups()
        if kind == "head":
            report["head"] = values
        elif kind == "registers":
            report["registers"][values[0]] = float(values[1])
        elif kind == "boundary":
            if values[4] == "none":
                raise TableError(f"{path}:{number}: no path through the {values[1]}s of {values[0]}")
            report["boundary"][(values[0], values[1], values[2])] = float(values[4])
        elif kind == "clock":
            flops, least, most, mean = values[1:]
            report["clock"][values[0]] = {"flops": int(flops), "least": float(least), "most": float(most),
                                          "mean": None if mean is None else float(mean)}
        elif kind == "tap":
            report["tap"][values[0]] = float(values[1])
        elif kind == "end":
            report["end"] = True

    if report.get("head") != (corner, mode, "final"):
        raise TableError(f"{path}: the head line is not 'flat corner {corner} mode {mode} stage final'")
    if "end" not in report:
        raise TableError(f"{path}: no end line, so the report is cut short")
    for check in ("setup", "hold"):
        if check not in report["registers"]:
            raise TableError(f"{path}: no registers {check} line")
    for inst in FLAT_INSTANCES:
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                if (inst, direction, check) not in report["boundary"]:
                    raise TableError(f"{path}: no boundary line of {inst} {direction} {check}")
        if inst not in report["tap"]:
            raise TableError(f"{path}: no tap line of {inst}")
    for level in ["top", "flat"] + FLAT_INSTANCES:
        if level not in report["clock"]:
            raise TableError(f"{path}: no clock line of {level}")
        if level != "flat" and report["clock"][level]["mean"] is None:
            raise TableError(f"{path}: the clock line of {level} has no mean")
    if sum(report["clock"][level]["flops"] for level in ["top"] + FLAT_INSTANCES) != report["clock"]["flat"]["flops"]:
        raise TableError(f"{path}: the levels' flops don't add up to the flat count")
    return report


def read_verdict(build):
    folder = os.path.join(build, TOP, "flat")
    path = os.path.join(folder, "verdict.txt")
    not_older(path, *[os.path.join(folder, f"{corner}_{mode}.rpt") for corner in ("SS", "FF") for mode in ("func", "shift")])
    judged = []
    final = None
    for line in read_lines(path):
        found = JUDGED.match(line)
        if found:
            name, value, limit, where, verdict = found.groups()
            judged.append({"name": name, "value": float(value), "limit": limit, "where": where, "pass": verdict == "PASS"})
        elif line in ("flat: PASS", "flat: FAIL"):
            final = line.split()[1]
    if final is None:
        raise TableError(f"{path}: no 'flat: PASS' or 'flat: FAIL' line, so the verdict is cut short")
    names = {entry["name"] for entry in judged}
    for name in ("flat_setup_ps", "flat_hold_ps", "clock_insertion_ps", "partition_skew_ps", "flat_skew_ps",
                 "tap_spread_ps", "boundary_setup_ps", "boundary_hold_ps"):
        if name not in names:
            raise TableError(f"{path}: no {name} line")
    return {"judged": judged, "verdict": final}


def judged(verdict, name, where=""):
    found = [entry for entry in verdict["judged"] if entry["name"] == name and where in entry["where"]]
    if not found:
        raise TableError(f"verdict.txt: no {name} line {where}".rstrip())
    return found


def same(figure, expected, what, tolerance=0.051):
    if abs(figure - expected) > tolerance:
        raise TableError(f"{what}: {figure:.1f} in one source, {expected:.1f} in another")


# Top layout logs

HTREE_ROOT = re.compile(r"^htree: root at (-?[0-9.]+) (-?[0-9.]+), north band from ([0-9.]+) to ([0-9.]+) um$")
HTREE_TAP = re.compile(r"^htree: (\S+) tap at (-?[0-9.]+) um, stage lengths ([0-9. ]+) um$")
FINAL_TAP = re.compile(r"^final: tap (?!spread )(\S+) late (-?[0-9.]+) ps, early (-?[0-9.]+) ps$")
FINAL_SPREAD = re.compile(r"^final: tap spread late (-?[0-9.]+) ps, early (-?[0-9.]+) ps$")
TUNE_COUNT = re.compile(r"^tune: (\d+) swaps, tap spread late (-?[0-9.]+) ps, early (-?[0-9.]+) ps$")
SWAP = re.compile(r"^(htree_(\S+)_(\d+)) (\S+)$")
HTREE_CELL = "BUFx12f_ASAP7_75t_R"
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_htree(build):
    path = os.path.join(build, TOP, "logs", "cts.log")
    not_older(path, os.path.join(build, TOP, "place.odb"))
    root = None
    branches = {}
    for line in read_lines(path):
        found = HTREE_ROOT.match(line)
        if found:
            if root is not None:
                raise TableError(f"{path}: two root lines, so the log holds more than one tree")
            root = float(found.group(1))
        found = HTREE_TAP.match(line)
        if found:
            if found.group(1) in branches:
                raise TableError(f"{path}: two tap lines of {found.group(1)}")
            branches[found.group(1)] = {"x": float(found.group(2)), "stages": [float(value) for value in found.group(3).split()]}
    if root is None:
        raise TableError(f"{path}: no 'htree: root at' line")
    if sorted(branches) != sorted(FLAT_INSTANCES):
        raise TableError(f"{path}: tap lines for {sorted(branches)}, expected {sorted(FLAT_INSTANCES)}")
    return root, branches


def read_final_taps(build):
    path = os.path.join(build, TOP, "logs", "final.log")
    not_older(path, os.path.join(build, TOP, "eco.odb"))
    taps = {}
    spread = None
    for line in read_lines(path):
        found = FINAL_TAP.match(line)
        if found:
            if found.group(1) in taps:
                raise TableError(f"{path}: two 'final: tap' lines of {found.group(1)}")
            taps[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        found = FINAL_SPREAD.match(line)
        if found:
            spread = (float(found.group(1)), float(found.group(2)))
    if sorted(taps) != sorted(FLAT_INSTANCES) or spread is None:
        raise TableError(f"{path}: 'final: tap' lines for {sorted(taps)} and {'a' if spread else 'no'} spread line,"
                         f" expected all of {FLAT_INSTANCES} and the spread")
    for index, side in enumerate(("late", "early")):
        values = [tap[index] for tap in taps.values()]
        same(spread[index], max(values) - min(values), f"{path}: the {side} tap spread", 0.151)
    return taps, spread


def read_swaps(build, design):
    path = os.path.join(build, TOP, "tune_swaps.txt")
    log = os.path.join(build, TOP, "logs", "tune.log")
    swaps = []
    for number, line in enumerate(read_lines(path), 1):
        found = SWAP.match(line)
        if not found:
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        swaps.append((found.group(1), found.group(4)))
    counts = [int(found.group(1)) for found in map(TUNE_COUNT.match, read_lines(log)) if found]
    if len(counts) != 1:
        raise TableError(f"{log}: {len(counts)} 'tune: N swaps' lines, expected one")
    if counts[0] != len(swaps):
        raise TableError(f"{log} counts {counts[0]} swaps, {path} lists {len(swaps)}")

    # The last swap of each stage is what the final layout holds
    last = dict(swaps)
    stages = re.compile(rf"htree_({'|'.join(FLAT_INSTANCES)})_\d+")
    for name in last:
        if not stages.fullmatch(name) or name not in design["masters"]:
            raise TableError(f"{path} swaps {name}, which is no H-tree stage of the top's final DEF")
    for name, master in design["masters"].items():
        if not stages.fullmatch(name):
            continue
        if master != last.get(name, HTREE_CELL):
            raise TableError(f"{name} is {master} in the top's final DEF, and {path} leaves it {last.get(name, HTREE_CELL)}")
    return len(swaps)


def vt_of(master):
    found = re.fullmatch(r"BUFx12f_ASAP7_75t_(R|L|SL)", master)
    if not found:
        raise TableError(f"H-tree stage of master {master}, not a BUFx12f")
    return VT_NAMES[found.group(1)]


def tap_positions(designs):
    top = designs[TOP]
    units = top["units"]
    positions = {}
    for inst, master, x, y, orient in top["components"]:
        partition = designs[master]
        clocks = [pin for pin in partition["pins"] if pin["name"] == "clk"]
        if len(clocks) != 1:
            raise TableError(f"{master}: {len(clocks)} clk pins in its final DEF")
        shapes = clocks[0]["shapes"]
        middle = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2
        width = partition["die"][2] - partition["die"][0]
        if orient == "N":
            positions[inst] = (x + middle) / units
        elif orient == "FN":
            positions[inst] = (x + width - middle) / units
        else:
            raise TableError(f"{inst} is placed {orient}, and only N and FN are read")
    return positions


# Cell shares and spares

SHARE_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+(\d+)\s+([0-9.]+)\s+(\d+)$")
HOLD_SHARE = re.compile(r"^hold_buffer_share_pct ([0-9.]+) \(limit under ([0-9.]+), (\d+) buffers, ([0-9.]+) of ([0-9.]+) um2\) (PASS|FAIL)$")
SLVT_SHARE = re.compile(r"^slvt_share_pct ([0-9.]+) \(limit ([0-9.]+), (\d+) of (\d+) cells\) (PASS|FAIL)$")


def read_shares(build):
    path = os.path.join(build, TOP, "checks", "shares.txt")
    not_older(path, *[os.path.join(build, level, "final.v") for level in LEVELS])
    lines = read_lines(path)
    if not lines or not lines[0].startswith("level "):
        raise TableError(f"{path}: no header line")
    rows = {}
    shares = {}
    verdict = None
    for line in lines[1:]:
        found = SHARE_ROW.match(line)
        if found:
            level, copies, cells, area, hold_cells, hold_area, slvt = found.groups()
            rows[level] = {"copies": int(copies), "cells": int(cells), "area": float(area), "hold_cells": int(hold_cells),
                           "hold_area": float(hold_area), "slvt": int(slvt)}
            continue
        found = HOLD_SHARE.match(line)
        if found:
            share, limit, buffers, hold_area, area, outcome = found.groups()
            shares["hold"] = {"share": float(share), "limit": float(limit), "hold_cells": int(buffers),
                              "hold_area": float(hold_area), "area": float(area), "pass": outcome == "PASS"}
            continue
        found = SLVT_SHARE.match(line)
        if found:
            share, limit, slvt, cells, outcome = found.groups()
            shares["slvt"] = {"share": float(share), "limit": float(limit), "slvt": int(slvt), "cells": int(cells),
                              "pass": outcome == "PASS"}
        elif line.startswith("spare_cells "):
            continue
        elif line in ("shares: PASS", "shares: FAIL"):
            verdict = line.split()[1]
        else:
            raise TableError(f"{path}: unparsed line: {line}")
    if sorted(rows) != sorted(LEVELS) or sorted(shares) != ["hold", "slvt"] or verdict is None:
        raise TableError(f"{path}: rows for {sorted(rows)}, {len(shares)} share lines and "
                         f"{'a' if verdict else 'no'} verdict line, so the report is cut short")
    return rows, shares, verdict


def read_spares(build, level, design):
    path = os.path.join(build, level, "reports", "spares.rpt")
    figures = {}
    clusters = 0
    for line in read_lines(path):
        words = line.split()
        if len(words) == 3 and words[0] == "cluster":
            clusters += 1
        elif len(words) == 2 and words[0] in ("spare_clusters", "spare_cells", "spare_area_um2"):
            figures[words[0]] = float(words[1])
        else:
            raise TableError(f"{path}: unparsed line: {line}")
    if len(figures) != 3:
        raise TableError(f"{path}: {sorted(figures)} given, a figure is missing")
    if clusters != figures["spare_clusters"]:
        raise TableError(f"{path}: {clusters} cluster lines against spare_clusters {figures['spare_clusters']:.0f}")
    if design["spares"] != figures["spare_cells"]:
        raise TableError(f"{path}: {figures['spare_cells']:.0f} spare cells, {design['spares']} in the final DEF")
    return figures


# Whole sign-off runs

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_whole_run(signoff, level, root):
    path = os.path.join(signoff, level, "report.json")
    if not os.path.exists(path):
        raise TableError(f"{path} is missing: no whole sign-off run of ``{level}`` has finished on this build")
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise TableError(f"{path}: can't be read ({error})")
    if not isinstance(report, dict) or report.get("top") != level:
        raise TableError(f"{path}: not a report of {level}")
    if report.get("early") or report.get("not_run") != []:
        raise TableError(f"{path}: a partial run (not run: {', '.join(report.get('not_run') or ['early'])}), not a whole run")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("inputs"), dict):
        raise TableError(f"{path}: no figures or inputs")

    # The run must have judged this build's layout
    judged_def = f"build/{level}/final.def"
    if judged_def not in report["inputs"]:
        raise TableError(f"{path}: the run did not record {judged_def}")
    for name, digest in report["inputs"].items():
        if not name.startswith("build/") or name.startswith("build/signoff/"):
            continue
        current = os.path.join(root, name)
        if not os.path.exists(current) or sha256(current) != digest:
            raise TableError(f"{path}: {name} has changed since the run, so the run is not of this build")
    return report


def run_figure(report, level, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value != value:
        raise TableError(f"the whole run of {level} has no figure {name}")
    return value


def run_name(report):
    return f"whole run, SIGNOFF {report['verdict']}"


# Tables

def ps(value, signed=False):
    return f"{value:+.1f} ps" if signed else f"{value:.1f} ps"


def boundary_text(flat, verdict):
    setup, hold = flat[("SS", "func")], flat[("FF", "func")]
    rows = []
    for inst in FLAT_INSTANCES:
        rows.append([f"``{inst}``",
                     ps(setup["boundary"][(inst, "input", "setup")], True),
                     ps(setup["boundary"][(inst, "output", "setup")], True),
                     ps(hold["boundary"][(inst, "input", "hold")], True),
                     ps(hold["boundary"][(inst, "output", "hold")], True)])
    text = table(["Partition", "Inputs, setup", "Outputs, setup", "Inputs, hold", "Outputs, hold"], rows)

    # Both modes and corners, for the sentences below the table
    every = [(value, corner, mode, inst, direction, check) for (corner, mode), report in flat.items()
             for (inst, direction, check), value in report["boundary"].items()]
    failing = [entry for entry in every if entry[0] < 0]
    for name in ("boundary_setup_ps", "boundary_hold_ps"):
        entry = judged(verdict, name)[0]
        same(entry["value"], min(value for value, *rest in every if name.split("_")[1] == rest[-1]), f"verdict.txt: {name}")
    if failing:
        value, corner, mode, inst, direction, check = min(failing)
        summary = (f"{len(failing)} of the {len(every)} boundary figures miss, the worst being {inst}'s {direction}s"
                   f" at {ps(value, True)} of {check} at {corner} in ``{mode}``.")
    else:
        summary = "Every path across a boundary meets setup and hold at both corners in both modes."
    func = [entry for entry in every if entry[2] == "func"]
    least = min(entry[0] for entry in func)
    thinnest = " and ".join(f"``{inst}``'s {direction}s ({check} at {corner})"
                            for value, corner, mode, inst, direction, check in sorted(func) if value == least)
    shift_setup = min(entry[0] for entry in every if entry[2] == "shift" and entry[5] == "setup")
    shift_hold = {(corner, inst, direction): value for value, corner, mode, inst, direction, check in every
                  if mode == "shift" and check == "hold"}
    func_hold = {(corner, inst, direction): value for value, corner, mode, inst, direction, check in every
                 if mode == "func" and check == "hold"}
    hold_words = ("the same hold as ``func``" if shift_hold == func_hold
                  else f"at least {ps(min(shift_hold.values()), True)} of hold")
    registers = {}
    for check in ("setup", "hold"):
        entry = judged(verdict, f"flat_{check}_ps")[0]
        found = re.fullmatch(r"at (\w+) (\w+)", entry["where"])
        if not found:
            raise TableError(f"verdict.txt: flat_{check}_ps is judged '{entry['where']}', not at a corner and mode")
        registers[check] = f"{ps(entry['value'], True)} at {found.group(1)} in ``{found.group(2)}``"
    text += (f"\n{summary} The thinnest margin in ``func`` is {ps(least, True)}, at {thinnest}. ``shift`` has"
             f" {hold_words}, and at least {math.floor(shift_setup / 100) / 10:.1f} ns of setup. Register-to-register"
             f" paths, inside the levels and between them, meet setup by {registers['setup']} and hold by"
             f" {registers['hold']}.\n")
    return text


def tap_text(designs, flat, verdict, build):
    root, branches = read_htree(build)
    positions = tap_positions(designs)
    clock_pins = [group for (edge, name, direction, layers), group in pin_groups(designs[TOP]).items() if name == "clk"]
    if len(clock_pins) != 1:
        raise TableError("the top's final DEF has no single clk pin")
    pin_x = clock_pins[0]["along"][0]
    if abs(pin_x - root) > 0.002:
        raise TableError(f"cts.log puts the root at {root:.3f} um, the final DEF the clk pin at {pin_x:.3f} um")
    swaps = read_swaps(build, designs[TOP])
    late_early, spread = read_final_taps(build)

    order = sorted(FLAT_INSTANCES, key=lambda inst: positions[inst])
    branch_rows = []
    for inst in order:
        branch = branches[inst]
        if abs(branch["x"] - positions[inst]) > 0.002:
            raise TableError(f"cts.log puts {inst}'s tap at {branch['x']:.3f} um, the final DEFs at {positions[inst]:.3f} um")
        names = sorted((name for name in designs[TOP]["masters"] if re.fullmatch(rf"htree_{inst}_\d+", name)),
                       key=lambda name: int(name.rsplit("_", 1)[1]))
        if len(names) != len(branch["stages"]) + 1:
            raise TableError(f"{inst}'s branch has {len(names)} buffers in the final DEF and {len(branch['stages'])} stages in cts.log")
        vts = " ".join(vt_of(designs[TOP]["masters"][name]) for name in names)
        branch_rows.append([f"``{inst}``", f"{positions[inst]:.3f}", f"{abs(positions[inst] - pin_x):.1f}",
                            " ".join(f"{length:.1f}" for length in branch["stages"]), vts])
    longest = max(order, key=lambda inst: abs(positions[inst] - pin_x))
    count = len(branches[longest]["stages"])
    text = table(["Tap", "x (um)", "From the clk pin (um)", "Stage lengths (um)", f"Vt, buffers 0 to {count}"],
                 branch_rows)
    text += (f"\nThe ``clk`` pin is at x = {pin_x:.3f} um. The longest branch, to ``{longest}``, spans"
             f" {abs(positions[longest] - pin_x):.1f} um, so a stage is {abs(positions[longest] - pin_x) / count:.1f} um"
             f" long. The tap tuning made {swaps} swaps"
             f" (``build/{TOP}/tune_swaps.txt``), and the last column gives each buffer's Vt after them.\n\n")

    ss, ff = flat[("SS", "func")], flat[("FF", "func")]
    arrival_rows = []
    for inst in order:
        arrival_rows.append([f"``{inst}``", ps(ss["tap"][inst]), ps(ff["tap"][inst]),
                             f"{late_early[inst][0]:.1f} / {late_early[inst][1]:.1f} ps",
                             f"{ss['clock'][inst]['mean'] - ss['tap'][inst]:.1f} / "
                             f"{ff['clock'][inst]['mean'] - ff['tap'][inst]:.1f} ps"])
    text += table(["Tap", "SS, flat check", "FF, flat check", "Top's final stage, late / early",
                   "Tap to registers, SS / FF"], arrival_rows)

    spreads = {}
    for corner, report in (("SS", ss), ("FF", ff)):
        spreads[corner] = max(report["tap"].values()) - min(report["tap"].values())
        entry = judged(verdict, "tap_spread_ps", f"at {corner} ")[0]
        same(entry["value"], spreads[corner], f"verdict.txt: tap_spread_ps at {corner}")
    entries = judged(verdict, "tap_spread_ps")
    limit = entries[0]["limit"]
    outcome = "meets" if all(entry["pass"] for entry in entries) and max(spread) <= float(limit) else "misses"
    text += (f"\nThe tap spread is {ps(spreads['SS'])} at SS and {ps(spreads['FF'])} at FF in the flat check, and"
             f" {ps(spread[0])} late and {ps(spread[1])} early in the top's final stage, so every spread {outcome}"
             f" the specification's {float(limit):.0f} ps. The last column is the mean arrival at the partition's"
             f" registers less its tap's, in the flat check.\n")
    return text


def insertion_text(flat, verdict):
    ss, ff = flat[("SS", "func")], flat[("FF", "func")]
    rows = []
    for level in ["top"] + FLAT_INSTANCES + ["flat"]:
        cells = []
        for report in (ss, ff):
            clock = report["clock"][level]
            if level == "flat":
                parts = [report["clock"][name] for name in ["top"] + FLAT_INSTANCES]
                mean = sum(part["mean"] * part["flops"] for part in parts) / clock["flops"]
            else:
                mean = clock["mean"]
            cells += [f"{clock['least']:.1f} to {clock['most']:.1f} ps", ps(mean)]
        if ss["clock"][level]["flops"] != ff["clock"][level]["flops"]:
            raise TableError(f"the flat check counts {level}'s flops differently at SS and FF")
        skews = [report["clock"][level]["most"] - report["clock"][level]["least"] for report in (ss, ff)]
        name = {"top": "Top", "flat": "Flat"}.get(level, f"``{level}``")
        rows.append([name, f"{ss['clock'][level]['flops']:,}", *cells, f"{skews[0]:.1f} / {skews[1]:.1f} ps"])
    text = table(["Level", "Flops", "SS, least to most", "SS, mean", "FF, least to most", "FF, mean",
                  "Skew, SS / FF"], rows)

    insertion = judged(verdict, "clock_insertion_ps", "at SS")[0]
    same(insertion["value"], ss["clock"]["flat"]["most"], "verdict.txt: clock_insertion_ps at SS")
    partition_skews = judged(verdict, "partition_skew_ps")
    worst_skew = max(partition_skews, key=lambda entry: entry["value"])
    flat_skews = judged(verdict, "flat_skew_ps")
    limit = float(insertion["limit"])
    insertion_words = ("within" if insertion["pass"] else "beyond") + f" the specification's {limit:.0f} ps"
    skew_words = "meets" if all(entry["pass"] for entry in partition_skews) else "misses"
    flat_words = "meets" if all(entry["pass"] for entry in flat_skews) else "misses"
    text += (f"\nThe latest flop sees the edge {ps(insertion['value'])} after the ``clk`` pin at SS, {insertion_words}"
             f" by {abs(limit - insertion['value']):.1f} ps. The largest skew inside a partition,"
             f" {ps(worst_skew['value'])} ({worst_skew['where']}), {skew_words} the {float(worst_skew['limit']):.0f} ps"
             f" limit, and the flat skew, at most {ps(max(entry['value'] for entry in flat_skews))}, {flat_words}"
             f" its {float(flat_skews[0]['limit']):.0f} ps. The flat mean is the flops' mean over every level.\n")
    return text


def partition_arrivals_text(run):
    rows = []
    missing = []
    for level, label in (("slot_bank", "Bank"), ("issue_engine", "Engine")):
        try:
            report = run(level)
        except TableError as error:
            missing.append((label, str(error)))
            continue
        arrivals = [ps(1000 * run_figure(report, level, f"clock_arrival_clk_func_{corner}_ns")) for corner in CORNERS]
        slacks = []
        for side in ("setup", "hold"):
            worst = run_figure(report, level, f"{side}_slack_ns")
            where = sorted(name for name, value in report["figures"].items()
                           if re.fullmatch(rf"{side}_slack_\w+_(SS|TT|FF)_ns", name) and value == worst)
            if not where:
                raise TableError(f"the whole run of {level} has no {side}_slack_MODE_CORNER_ns equal to {side}_slack_ns")
            corner = where[0].rsplit("_", 2)[1]
            slacks.append(f"{1000 * worst:+.1f} ps ({corner})")
        rows.append([label, *arrivals, *slacks, run_name(report)])
    if not rows:
        raise TableError("; ".join(reason for label, reason in missing))
    text = table(["Partition", "SS", "TT", "FF", "Setup slack", "Hold slack", "Run"], rows)
    text += "".join(f"\nThe {label} row is not generated: {reason}.\n" for label, reason in missing)
    return text, [reason for label, reason in missing]


PERIOD_ITEM = re.compile(r"^(-?[0-9.e+-]+) ns \(at least 0\), (\S+)$")


def clock_arrivals_text(report):
    rows = []
    for clock, registers in (("clk", "the top's own"), ("reg_clk", "the register front end")):
        arrivals = [ps(1000 * run_figure(report, TOP, f"clock_arrival_{clock}_func_{corner}_ns")) for corner in CORNERS]
        rows.append([f"``{clock}``", registers, *arrivals])
    text = table(["Clock", "Registers", "SS", "TT", "FF"], rows)

    slack = report.get("checks", {}).get("slack", {})
    periods = [item for item in slack.get("items", []) if item.get("name", "").startswith("min_period/")]
    if not periods:
        raise TableError(f"the whole run of {TOP} has no min_period item in its slack check")
    parsed = []
    for item in periods:
        found = PERIOD_ITEM.match(item.get("text", ""))
        if not found:
            raise TableError(f"the whole run of {TOP}: unparsed {item['name']} item: {item.get('text')}")
        parsed.append((float(found.group(1)), found.group(2), item["name"].split("/", 1)[1], item["status"]))
    least = min(parsed)
    met = all(status == "pass" for *rest, status in parsed)
    text += (f"\nThe arrivals are the mean over each clock's registers in ``func``, from the top's whole run"
             f" (signoff {report.get('version')}, SIGNOFF {report['verdict']}). In that run every minimum period of the partition views and cells"
             f" is {'met' if met else 'not met'}, the least margin being {least[0] * 1000:+.1f} ps at ``{least[1]}``"
             f" ({least[2]}).\n")
    return text


def shares_text(build):
    rows, shares, verdict = read_shares(build)
    hold, slvt = shares["hold"], shares["slvt"]
    body = []
    for level, row in rows.items():
        body.append([f"``{level}``", row["copies"], f"{row['cells']:,}", f"{row['area']:,.1f}", f"{row['hold_cells']:,}",
                     f"{row['hold_area']:,.1f}", f"{row['slvt']:,}"])
    for key, total in (("cells", slvt["cells"]), ("hold_cells", hold["hold_cells"]), ("slvt", slvt["slvt"])):
        if sum(row[key] for row in rows.values()) != total:
            raise TableError(f"shares.txt: the levels' {key} don't add up to the flat figure {total}")
    for key in ("area", "hold_area"):
        same(sum(row[key] for row in rows.values()), hold[key], f"shares.txt: the levels' {key}", 0.05 * (len(rows) + 1))
    body.append(["Flat", "", f"{slvt['cells']:,}", f"{hold['area']:,.1f}", f"{hold['hold_cells']:,}",
                 f"{hold['hold_area']:,.1f}", f"{slvt['slvt']:,}"])
    text = table(["Level", "Copies", "Cells", "Area (um2)", "Hold buffers", "Hold area (um2)", "SLVT cells"], body)
    inside = [f"{100 * rows[level]['hold_area'] / rows[level]['area']:.1f}% in ``{level}``" for level in rows]
    text += (f"\nHold buffers take {hold['share']:.2f}% of the flat cell area, {'under' if hold['pass'] else 'over'} the"
             f" specification's {hold['limit']:.0f}%, and {slvt['share']:.2f}% of the cells are SLVT, against its"
             f" {slvt['limit']:.0f}% (shares: {verdict}). Of each level's own cell area the hold buffers take"
             f" {', '.join(inside[:-1])} and {inside[-1]}.\n")
    return text


def spares_text(build, designs):
    rows = []
    total = [0, 0, 0.0]
    for level, copies, label in (("slot_bank", 4, "``slot_bank``, each"), ("issue_engine", 1, "``issue_engine``"),
                                 (TOP, 1, f"``{TOP}``")):
        figures = read_spares(build, level, designs[level])
        rows.append([label, f"{figures['spare_clusters']:.0f}", f"{figures['spare_cells']:.0f}",
                     f"{figures['spare_area_um2']:.1f}"])
        total[0] += copies * figures["spare_clusters"]
        total[1] += copies * figures["spare_cells"]
        total[2] += copies * figures["spare_area_um2"]
    rows.append(["Block", f"{total[0]:.0f}", f"{total[1]:.0f}", f"{total[2]:.1f}"])
    return table(["Level", "Clusters", "Cells", "Area (um2)"], rows)


STAMP_LINE = re.compile(r"([0-9a-f]{64})  (\S+)")


def build_commit(build):
    stamps = sorted(glob.glob(os.path.join(build, "*", "*.sha")) + glob.glob(os.path.join(build, "*", "synth", "inputs.sha")))
    if not stamps:
        raise TableError(f"no stage stamps in {build}")
    sources = set()
    for stamp in stamps:
        for line in read_lines(stamp):
            found = STAMP_LINE.fullmatch(line)
            if not found:
                continue
            digest, name = found.groups()
            if not os.path.exists(name) or sha256(name) != digest:
                raise TableError(f"{name} has changed since the stage of {stamp} ran, so the build is not one build")
            if not name.startswith("build/") and not os.path.isabs(name):
                sources.add(name)
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=all", "--", *sorted(sources)],
                             capture_output=True, text=True)
    if head.returncode or changed.returncode:
        raise TableError(f"git can't tell the commit: {(head.stderr or changed.stderr).strip()}")
    if changed.stdout.strip():
        names = [line[3:] for line in changed.stdout.splitlines()]
        raise TableError(f"the build was made from files that differ from commit {head.stdout.strip()}: {', '.join(names)}")
    return head.stdout.strip()


def build_text(build):
    rows = []
    for level in LEVELS:
        path = os.path.join(build, level, "final.def")
        try:
            rows.append([f"``{level}``", sha256(path)[:16]])
        except OSError as error:
            raise TableError(f"{path}: {error.strerror}")
    text = table(["Level", "Final DEF, sha256 (first 16 digits)"], rows)
    try:
        commit = build_commit(build)
    except (OSError, TableError) as error:
        return (".. |build| replace:: a build that matches no commit\n\n"
                + not_generated(f"the build's commit, since {error}") + "\n" + text, [str(error)])
    return (f".. |build| replace:: the build of commit {commit}\n\n"
            f"Every stage's stamp matches the files of commit {commit}.\n\n" + text)


def not_generated(reason):
    return f"Not generated: {reason}.\n"


def write(path, header, body):
    temporary = path + ".new"
    with open(temporary, "w") as out:
        out.write(header + "\n\n" + body)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="the build folder with every level's final DEF and reports")
    parser.add_argument("--signoff", help="the whole sign-off runs' folder (default: BUILD/signoff)")
    parser.add_argument("--out", default="doc/generated")
    args = parser.parse_args()
    signoff = args.signoff or os.path.join(args.build, "signoff")
    root = os.getcwd()

    # Sources, each read once
    def designs():
        if "designs" not in cache:
            cache["designs"] = {level: read_def(os.path.join(args.build, level, "final.def"),
                                                PARTITIONS if level == TOP else ()) for level in LEVELS}
        return cache["designs"]

    def flat():
        if "flat" not in cache:
            cache["flat"] = {(corner, mode): read_flat(args.build, corner, mode)
                             for corner in ("SS", "FF") for mode in ("func", "shift")}
        return cache["flat"]

    def verdict():
        if "verdict" not in cache:
            cache["verdict"] = read_verdict(args.build)
        return cache["verdict"]

    def run(level):
        if level not in cache:
            cache[level] = read_whole_run(signoff, level, root)
        return cache[level]

    def pins():
        top_pins, supplies = top_pins_text(designs()[TOP])
        return top_pins + "\nSupply pins of the top:\n\n" + supplies + "\nPartition pins by edge:\n\n" + partition_pins_text(designs())

    cache = {}
    def_source = "the final DEF of every level"
    flat_source = f"{args.build}/{TOP}/flat/ (make top-checks)"
    tables = [
        ("build.rst", "every level's final DEF and stage stamps and the git checkout", lambda: build_text(args.build)),
        ("outline.rst", def_source, lambda: outline_text(designs())),
        ("pins.rst", def_source, pins),
        ("scan_chains.rst", "every level's scan_chains.rpt and the top's final DEF",
         lambda: scan_text(args.build, designs()[TOP])),
        ("boundary.rst", f"the flat check's reports and verdict in {flat_source}",
         lambda: boundary_text(flat(), verdict())),
        ("taps.rst", f"the flat check in {flat_source}, the top's final DEF, cts.log, tune.log, tune_swaps.txt and final.log",
         lambda: tap_text(designs(), flat(), verdict(), args.build)),
        ("insertion.rst", f"the flat check in {flat_source}", lambda: insertion_text(flat(), verdict())),
        ("partition_arrivals.rst", f"the partitions' whole sign-off runs in {signoff}/LEVEL/report.json",
         lambda: partition_arrivals_text(run)),
        ("clock_arrivals.rst", f"the top's whole sign-off run in {signoff}/{TOP}/report.json",
         lambda: clock_arrivals_text(run(TOP))),
        ("shares.rst", f"{args.build}/{TOP}/checks/shares.txt (make top-checks)", lambda: shares_text(args.build)),
        ("spares.rst", "every level's spares.rpt and final DEF", lambda: spares_text(args.build, designs())),
    ]

    # The first line of each file names its generator and sources
    command = "python3 flow/integration_tables.py (make integration-tables)"
    os.makedirs(args.out, exist_ok=True)
    failures = []
    for name, source, make in tables:
        try:
            body = make()
        except (OSError, TableError) as error:
            failures.append(f"{name}: {error}")
            body = not_generated(str(error).rstrip("."))
        if isinstance(body, tuple):
            body, missing = body
            failures += [f"{name}: {reason}" for reason in missing]
        write(os.path.join(args.out, name), f".. Generated by {command} from {source}. Do not edit.", body)

    for failure in failures:
        print(f"integration_tables: {failure}", file=sys.stderr)
    if failures:
        print(f"integration_tables: FAIL, {len(failures)} tables or rows not generated, each file says why",
              file=sys.stderr)
        return 1
    print(f"integration_tables: {len(tables)} tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
