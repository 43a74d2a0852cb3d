#!/usr/bin/env python3
"""Floorplan and scan check of a placed level, against the specification's targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Targets of the specification
UTILIZATION = {"slot_bank": 62.0, "issue_engine": 64.0}
UTILIZATION_TOLERANCE = 1.0
ROUTE_LAYERS = {"slot_bank": "M2-M5", "issue_engine": "M2-M5", "lupine_iob": "M2-M7"}
SUPPLY_PIN_LAYER = {"slot_bank": "M5", "issue_engine": "M5", "lupine_iob": "M9"}
CHAINS = {"slot_bank": range(0, 6), "issue_engine": range(0, 7), "lupine_iob": range(31, 34)}
CHAIN_CLOCK = {31: "clk", 32: "clk", 33: "reg_clk"}
MAX_CHAIN = 3000
CHANNEL_MAX = 12.0
TAP_ROWS_MIN = 14.0
MACRO_HALO = 0.54
SYNC_FIRST_STAGE = re.compile(r"sync.*meta")
CLOCK_MIDPOINT_TOLERANCE = 2.0
SRAMS = ("fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x64")
SPARE = re.compile(r"^spare_\d+_")


class Misses:
    def __init__(self):
        self.items = []

    def add(self, group, text):
        self.items.append((group, text))

    def check(self, condition, group, text):
        if not condition:
            self.add(group, text)


def read_lef(path, macros):
    """Size and signal pin boxes of each MACRO in a LEF file."""
    macro = None
    pin = None
    use = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "name": words[1]}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                box = tuple(float(value) for value in words[1:5])
                macro["pins"].setdefault(pin, (layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None


def def_statements(text, section):
    """Statements of one DEF section, each starting with '-' and ending with ';'."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [statement.strip() for statement in re.split(r";\s*\n", body) if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orientation)
        else:
            name, master = statement.split()[1:3]
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS") or []:
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS") or []:
        name = statement.split()[1]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = terminals
    design["nets"] = nets

    vias = defaultdict(list)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for statement in re.split(r";\s*\n", special.group(1)):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for match in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+(?=(\w+))", statement):
                name = match.group(3)
                if name.upper().startswith("VIA"):
                    vias[words[1]].append((int(match.group(1)) / scale, int(match.group(2)) / scale, name))
    design["vias"] = vias
    return design


def side_of(point, die, tolerance=0.2):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


def placed_box(component, macros):
    master, x, y, orientation = component
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side_of_macro(master, orientation, macros):
    """Edge of a placed macro that holds all its signal pins, or None."""
    width, height = macros[master]["size"]
    sides = set()
    for layer, (x0, y0, x1, y1) in macros[master]["pins"].values():
        if x0 <= 0.05:
            side = "west"
        elif x1 >= width - 0.05:
            side = "east"
        elif y0 <= 0.05:
            side = "south"
        elif y1 >= height - 0.05:
            side = "north"
        else:
            side = "inside"
        sides.add(side)
    if len(sides) != 1:
        return None
    side = sides.pop()
    mirror = {"N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
              "FS": {"north": "south", "south": "north"}}
    if orientation not in mirror:
        return None
    return mirror[orientation].get(side, side)


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def check_utilization(level, floorplan, macros, misses):
    if level not in UTILIZATION:
        return
    rows = floorplan["rows"]
    misses.check(rows, "utilization", "floorplan DEF has no rows")
    if not rows:
        return
    height = 0.27
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in floorplan["components"].items():
        master = component[0]
        if master not in macros:
            misses.add("utilization", "no LEF view of %s (%s)" % (master, name))
            continue
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        width, height_cell = macros[master]["size"]
        used += width * height_cell
    utilization = 100.0 * used / core_area
    target = UTILIZATION[level]
    print("utilization at the start of placement: %.2f%% (target %.0f%%)" % (utilization, target))
    misses.check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                 "%.2f%% is not within %.0f point of %.0f%%" % (utilization, UTILIZATION_TOLERANCE, target))


def check_keepouts(placed, macros, misses, blocks):
    boxes = [(name, placed_box(component, macros)) for name, component in placed["components"].items()
             if component[0] in blocks and component[1] is not None]
    crowded = 0
    for name, component in placed["components"].items():
        master = component[0]
        if master in blocks or component[1] is None or master not in macros:
            continue
        box = placed_box(component, macros)
        for block_name, block_box in boxes:
            if overlaps(box, block_box, MACRO_HALO - 0.01):
                crowded += 1
                if crowded <= 5:
                    misses.add("keep-out", "%s lies within the %.2f um halo of %s" % (name, MACRO_HALO, block_name))
    print("keep-outs: %d macros, %d cells inside a halo" % (len(boxes), crowded))
    short = [row for row in placed["rows"] if row[2] - row[0] < TAP_ROWS_MIN
             and any(abs(row[0] - box[2]) < MACRO_HALO + 0.1 or abs(row[2] - box[0]) < MACRO_HALO + 0.1 for _, box in boxes)]
    return boxes, short


def check_pins(level, placed, misses, expectations):
    die = placed["die"]
    counted = defaultdict(int)
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        misses.check(pin["xy"] is not None, "pins", "%s is not placed" % name)
        if pin["xy"] is None:
            continue
        side = side_of(pin["xy"], die)
        for pattern, sides, layers, span in expectations:
            if re.fullmatch(pattern, name):
                counted[pattern] += 1
                misses.check(side in sides, "pins", "%s is on the %s edge, not %s" % (name, side, "/".join(sides)))
                misses.check(pin["layer"] in layers, "pins", "%s is on %s, not %s" % (name, pin["layer"], "/".join(layers)))
                if span:
                    low, high = span
                    coordinate = pin["xy"][0] if side in ("north", "south") else pin["xy"][1]
                    misses.check(low <= coordinate <= high, "pins",
                                 "%s at %.2f is outside %.2f to %.2f" % (name, coordinate, low, high))
                break
        else:
            misses.add("pins", "%s matches no pin rule of %s" % (name, level))
    for pattern, _, _, _ in expectations:
        misses.check(counted[pattern] > 0, "pins", "no port matches %s" % pattern)
    print("pins: %d signal pins checked against %d rules" % (sum(counted.values()), len(expectations)))


def clock_midpoint(placed):
    x0, _, x1, _ = placed["die"]
    middle = (x0 + x1) / 2
    return (middle - CLOCK_MIDPOINT_TOLERANCE, middle + CLOCK_MIDPOINT_TOLERANCE)


def check_macro_orientation(placed, macros, boxes, misses):
    die = placed["die"]
    for name, box in boxes:
        master, _, _, orientation = placed["components"][name]
        if master not in SRAMS:
            continue
        side = pin_side_of_macro(master, orientation, macros)
        misses.check(side in ("west", "east"), "macros", "%s (%s %s) has its pins on no single side edge" % (name, master, orientation))
        if side not in ("west", "east"):
            continue
        if side == "east":
            front = (box[2], box[1], box[2] + TAP_ROWS_MIN, box[3])
        else:
            front = (box[0] - TAP_ROWS_MIN, box[1], box[0], box[3])
        inside = front[0] >= die[0] and front[2] <= die[2]
        blocked = [other for other, other_box in boxes if other != name and overlaps(front, other_box, -0.01)]
        misses.check(inside and not blocked, "macros",
                     "%s faces its pins %s into %s" % (name, side, "the die edge" if not inside else ", ".join(blocked)))
        on_grid = all(abs(value * 1000 - round(value * 1000)) < 1e-6 for value in box[:2])
        misses.check(on_grid, "macros", "%s is off the manufacturing grid" % name)
    print("macros: %d SRAMs face their logic" % sum(1 for name, _ in boxes if placed["components"][name][0] in SRAMS))


def read_setting(level, name):
    path = os.path.join("flow", level, "setup.tcl")
    with open(path) as handle:
        match = re.search(r"^set %s (\S+)" % name, handle.read(), re.M)
    return match.group(1) if match else None


def check_layers(level, placed, misses):
    layers = read_setting(level, "route_layers")
    misses.check(layers == ROUTE_LAYERS[level], "layers",
                 "flow/%s/setup.tcl routes on %s, not %s" % (level, layers, ROUTE_LAYERS[level]))
    supply = [pin["layer"] for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    misses.check(supply, "layers", "no supply pins")
    misses.check(all(layer == SUPPLY_PIN_LAYER[level] for layer in supply), "layers",
                 "supply pins on %s, not %s" % (sorted(set(supply)), SUPPLY_PIN_LAYER[level]))
    print("layers: signals %s, supply pins on %s" % (layers, sorted(set(supply))))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def check_chains(level, placed, misses):
    nets = placed["nets"]
    components = placed["components"]
    net_of = {}
    driver_of = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            net_of[(owner, pin)] = net
            if owner != "PIN" and pin in OUTPUT_PINS:
                driver_of[net] = (owner, pin)

    def clock_root(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for owner, pin in nets[net] if owner == "PIN"]
            if ports:
                return ports[0]
            driver = driver_of.get(net)
            if driver is None:
                return None
            master = components[driver[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    # Buffers and inverters that repair put on a chain net are looked through
    def reached(net, pin_name, depth=0):
        found = []
        ports = []
        deepest = depth
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                ports.append(pin)
            elif pin == pin_name:
                found.append(owner)
            elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", components[owner][0]) and depth < 64:
                inner, inner_ports, inner_depth = reached(net_of.get((owner, "Y")), pin_name, depth + 1)
                found += inner
                ports += inner_ports
                deepest = max(deepest, inner_depth)
        return found, ports, deepest

    def chain_net_of_port(port):
        for net, terminals in nets.items():
            if ("PIN", port) in terminals:
                return net
        return None

    # Spare flops stay off the chains, with every input tied low
    spares = {name for name in components if SPARE.match(name)}
    scan_flops = {name for name, component in components.items() if component[0].startswith("SDFH")} - spares
    seen = set()
    for index in CHAINS[level]:
        head = "scan_in[%d]" % index
        tail = "scan_out[%d]" % index
        net = chain_net_of_port(head)
        misses.check(net is not None, "chains", "%s drives no net" % head)
        chain = []
        while net is not None:
            readers, ports, _ = reached(net, "SI")
            if tail in ports:
                misses.check(not readers, "chains", "chain %d goes on past %s" % (index, tail))
                break
            if len(readers) != 1:
                misses.add("chains", "chain %d stops at net %s with %d scan inputs and no %s" % (index, net, len(readers), tail))
                break
            flop = readers[0]
            if flop in seen or flop in chain:
                misses.add("chains", "chain %d meets %s twice" % (index, flop))
                break
            chain.append(flop)
            net = net_of.get((flop, "QN"))
            misses.check(net is not None, "chains", "chain %d ends at %s, whose QN drives nothing" % (index, flop))
        seen.update(chain)
        clocks = {clock_root(flop) for flop in chain}
        expected = CHAIN_CLOCK.get(index, "clk")
        misses.check(clocks == {expected}, "chains", "chain %d mixes or misses clocks: %s" % (index, sorted(map(str, clocks))))
        misses.check(0 < len(chain) <= MAX_CHAIN, "chains", "chain %d has %d flops (at most %d)" % (index, len(chain), MAX_CHAIN))
        if chain:
            misses.check(not SYNC_FIRST_STAGE.search(chain[-1]), "chains",
                         "chain %d ends on a synchronizer's first stage, %s" % (index, chain[-1]))
        print("chain %d: %d flops on %s" % (index, len(chain), "/".join(sorted(map(str, clocks)))))
    loose = scan_flops - seen
    misses.check(not loose, "chains", "%d scan flops on no chain, such as %s" % (len(loose), sorted(loose)[:3]))

    scan_enable = chain_net_of_port("scan_en")
    fanout = len([owner for owner, _ in nets.get(scan_enable, []) if owner != "PIN"]) if scan_enable else 0
    enabled, _, depth = reached(scan_enable, "SE") if scan_enable else ([], [], 0)
    enabled = set(enabled) & scan_flops
    misses.check(scan_enable is not None and 0 < fanout <= 64, "chains",
                 "scan_en drives %d pins straight from its port, with no buffer tree" % fanout)
    misses.check(enabled == scan_flops, "chains",
                 "scan_en reaches %d of %d scan flops" % (len(enabled), len(scan_flops)))
    print("scan_en: %d loads on the port's net, %d scan flops reached through %d buffer levels" % (fanout, len(enabled), depth))


def check_top_regions(placed, macros, boxes, misses):
    """Stations stand in the station channel beside the engine on their
    bank's side, and each mesh adapter's flops in the north band over its
    bank."""
    by_name = dict(boxes)
    engine = by_name.get("u_engine")
    banks = {int(name[-1]): box for name, box in boxes if re.fullmatch(r"u_bank\d", name)}
    if engine is None or len(banks) != 4:
        misses.add("regions", "the top has no engine or not four banks")
        return
    west = (banks[1][2], engine[0])
    east = (engine[2], banks[2][0])
    partition_top = max(box[3] for box in banks.values())
    stations = 0
    adapters = defaultdict(lambda: [0, 0])
    for name, (master, x, y, _) in placed["components"].items():
        if x is None or not master.startswith("SDFH"):
            continue
        station = re.match(r"u_(issue|completion)_station(\d)\.", name)
        adapter = re.match(r"u_mesh(\d)\.", name)
        if station:
            low, high = west if int(station.group(2)) < 2 else east
            stations += 1
            misses.check(low <= x <= high, "regions", "%s at x = %.1f is outside its station channel" % (name, x))
        elif adapter:
            bank = banks[int(adapter.group(1))]
            counts = adapters[int(adapter.group(1))]
            counts[1] += 1
            if y >= partition_top and bank[0] <= x <= bank[2]:
                counts[0] += 1
    misses.check(stations > 0, "regions", "no station flops found")
    for bank in range(4):
        inside, total = adapters[bank]
        misses.check(total > 0 and inside >= 0.9 * total, "regions",
                     "%d of %d flops of mesh adapter %d lie in the north band over bank %d" % (inside, total, bank, bank))
    print("regions: %d station flops in their channels, mesh adapters %s" % (
        stations, ", ".join("%d/%d" % tuple(adapters[bank]) for bank in range(4))))


def check_grid(placed, boxes, misses, via_prefix):
    """Each macro's supply pins are reached: the grid drops vias of the given
    kind inside the macro for both supplies."""
    for name, box in boxes:
        for net in ("VDD", "VSS"):
            count = sum(1 for x, y, via in placed["vias"].get(net, [])
                        if via.upper().startswith(via_prefix) and box[0] <= x <= box[2] and box[1] <= y <= box[3])
            misses.check(count > 0, "grid", "no %s via of %s inside %s" % (via_prefix, net, name))
    print("grid: %d macros checked for %s vias on VDD and VSS" % (len(boxes), via_prefix))


def check_channels(placed, macros, boxes, misses):
    row = sorted(boxes, key=lambda item: item[1][0])
    for (left, left_box), (right, right_box) in zip(row, row[1:]):
        gap = right_box[0] - left_box[2]
        misses.check(0 < gap <= CHANNEL_MAX + 1e-6, "channels",
                     "channel between %s and %s is %.3f um, more than %.1f" % (left, right, gap, CHANNEL_MAX))
        print("channel %s to %s: %.3f um" % (left, right, gap))


def partition_facing(placed, macros, boxes, misses):
    """Each bank's engine-bus pins lie on the edge nearer the engine."""
    engine = [box for name, box in boxes if placed["components"][name][0] == "issue_engine"]
    if len(engine) != 1:
        misses.add("macros", "the top has %d issue_engine instances" % len(engine))
        return
    engine_center = (engine[0][0] + engine[0][2]) / 2
    for name, box in boxes:
        master, _, _, orientation = placed["components"][name]
        if master != "slot_bank":
            continue
        width = macros[master]["size"][0]
        bus_x = [pin_box[0] for pin, (layer, pin_box) in macros[master]["pins"].items() if pin.startswith("iss_")]
        misses.check(bus_x, "macros", "slot_bank's LEF has no iss_ pins")
        if not bus_x:
            continue
        local = sum(bus_x) / len(bus_x)
        absolute = box[0] + (width - local if orientation == "FN" else local)
        facing = abs(absolute - engine_center) < abs((box[0] + box[2] - absolute) - engine_center)
        misses.check(facing, "macros", "%s (%s) turns its engine bus away from the engine" % (name, orientation))


def level_pins(level, placed, boxes):
    die = placed["die"]
    if level == "slot_bank":
        return [
            (r"clk", ["north"], ["M5"], clock_midpoint(placed)),
            (r"mesh_.*", ["north"], ["M5"], None),
            (r"(iss|cpl)_.*", ["east"], ["M4"], None),
            (r"(cfg_.*|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|evt_.*)", ["north"], ["M5"], None),
        ]
    if level == "issue_engine":
        return [
            (r"clk", ["north"], ["M5"], clock_midpoint(placed)),
            (r"bank[01]_.*", ["west"], ["M4"], None),
            (r"bank[23]_.*", ["east"], ["M4"], None),
            (r"fab_.*", ["south"], ["M5"], None),
            (r"(ctx_.*|cfg_.*|evt_.*|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])", ["north"], ["M5"], None),
        ]
    spans = {}
    for name, box in boxes:
        match = re.match(r"u_bank(\d)$", name)
        if match:
            spans["mesh%s_.*" % match.group(1)] = (box[0], box[2])
        elif name == "u_engine":
            spans["fab_.*"] = (box[0], box[2])
    rules = [(r"clk", ["north"], ["M7"], clock_midpoint(placed))]
    for pattern, span in sorted(spans.items()):
        side = "south" if pattern.startswith("fab") else "north"
        rules.append((pattern, [side], ["M5"], span))
    rules.append((r"(reg_.*|scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode|rst_n)", ["west"], ["M6"], None))
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(ROUTE_LAYERS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--placed", help="placed DEF, default BUILD/LEVEL/place.def")
    parser.add_argument("--pending", default=os.path.join("signoff", "pending"))
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef")] + [os.path.join(platform, name + ".lef") for name in SRAMS]
    blocks = set(SRAMS)
    if args.level == "lupine_iob":
        for partition in ("slot_bank", "issue_engine"):
            lefs.append(os.path.join(args.build, partition, "abstract", partition + ".lef"))
            blocks.add(partition)
    floorplan_def = os.path.join(args.build, args.level, "floorplan.def")
    placed_def = args.placed or os.path.join(args.build, args.level, "place.def")
    missing = [path for path in lefs + [floorplan_def, placed_def, os.path.join("flow", args.level, "setup.tcl")]
               if not os.path.isfile(path)]
    if missing:
        print("FAIL: missing inputs: %s" % ", ".join(missing))
        return 1

    macros = {}
    for path in lefs:
        read_lef(path, macros)
    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)
    misses = Misses()

    unplaced = [name for name, component in placed["components"].items() if component[1] is None]
    misses.check(not unplaced, "placement", "%d instances are not placed, such as %s" % (len(unplaced), unplaced[:3]))
    unknown = sorted({component[0] for component in placed["components"].values() if component[0] not in macros})
    misses.check(not unknown, "placement", "no LEF view of %s" % unknown[:5])
    if unknown:
        for group, text in misses.items:
            print("MISS %s: %s" % (group, text))
        print("FAIL: %s, %d misses" % (args.level, len(misses.items)))
        return 1

    check_utilization(args.level, floorplan, macros, misses)
    boxes, short_rows = check_keepouts(placed, macros, misses, blocks)
    check_pins(args.level, placed, misses, level_pins(args.level, placed, boxes))
    check_layers(args.level, placed, misses)
    if args.level == "lupine_iob":
        check_channels(placed, macros, boxes, misses)
        partition_facing(placed, macros, boxes, misses)
        check_top_regions(placed, macros, boxes, misses)
        check_grid(placed, boxes, misses, "VIA56")
    else:
        check_grid(placed, boxes, misses, "VIA45")
        check_macro_orientation(placed, macros, boxes, misses)
        misses.check(not short_rows, "keep-out", "%d rows beside a macro are under %.0f um" % (len(short_rows), TAP_ROWS_MIN))
    check_chains(args.level, placed, misses)

    # A miss that signoff/pending lists under floorplan_scan.LEVEL.GROUP is
    # printed and does not fail; a listed group that no longer misses fails.
    listed = read_pending(args.pending, args.level)
    failing = 0
    for group, text in misses.items:
        if group in listed:
            print("PENDING %s: %s (%s)" % (group, text, listed[group]))
        else:
            print("MISS %s: %s" % (group, text))
            failing += 1
    for group in sorted(set(listed) - {group for group, _ in misses.items}):
        print("MISS pending: floorplan_scan.%s.%s is listed, but nothing misses there" % (args.level, group))
        failing += 1
    if failing:
        print("FAIL: %s, %d misses" % (args.level, failing))
        return 1
    print("PASS: %s floorplan and scan%s" % (args.level, ", with pending misses" if misses.items else ""))
    return 0


def read_pending(path, level):
    listed = {}
    if not os.path.isfile(path):
        return listed
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan_scan.%s." % level):
                listed[words[0].split(".", 2)[2]] = words[1].strip() if len(words) > 1 else ""
    return listed


if __name__ == "__main__":
    sys.exit(main())
