#!/usr/bin/env python3
"""Write the integration notes' outline, pin and scan chain tables from the final DEF and chain reports of every level."""

import argparse
import os
import re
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
CHAIN = re.compile(r"^chain (\d+) clock (\S+) length (\d+) head \S+ tail \S+$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class TableError(Exception):
    pass


def read_def(path, blocks=()):
    units = None
    die = None
    pins = []
    components = []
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
                elif line.startswith("COMPONENTS ") and blocks:
                    section = "components"
                continue

            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                found = COMPONENT.match(line)
                if found and found.group(2) in blocks:
                    inst, master, x, y, orient = found.groups()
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
    return {"units": units, "die": die, "pins": pins, "components": components}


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


def write(path, header, body):
    temporary = path + ".new"
    with open(temporary, "w") as out:
        out.write(header + "\n\n" + body)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="the build folder with every level's final DEF and reports")
    parser.add_argument("--out", default="doc/generated")
    args = parser.parse_args()

    try:
        designs = {}
        for level in LEVELS:
            blocks = PARTITIONS if level == TOP else ()
            designs[level] = read_def(os.path.join(args.build, level, "final.def"), blocks)
        outline = outline_text(designs)
        top_pins, supplies = top_pins_text(designs[TOP])
        partition_pins = partition_pins_text(designs)
        scan = scan_text(args.build, designs[TOP])
    except (OSError, TableError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1

    # The first line of each file names its generator, the tables their sources
    command = "python3 flow/integration_tables.py (make integration-tables)"
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "outline.rst"),
          f".. Generated by {command} from the final DEF of every level. Do not edit.", outline)
    write(os.path.join(args.out, "pins.rst"),
          f".. Generated by {command} from the final DEF of every level. Do not edit.",
          top_pins + "\nSupply pins of the top:\n\n" + supplies
          + "\nPartition pins by edge:\n\n" + partition_pins)
    write(os.path.join(args.out, "scan_chains.rst"),
          f".. Generated by {command} from every level's scan_chains.rpt and the top's final DEF. Do not edit.",
          scan)
    print(f"integration_tables: {len(designs[TOP]['pins'])} top pins, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
