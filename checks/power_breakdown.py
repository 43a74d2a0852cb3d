#!/usr/bin/env python3
"""Where the power of one sign-off run goes: by group, by RTL unit, clock activity, SRAMs.

Reads what the sign-off command wrote for one level (it never runs it):

- RUN/power/instances.tsv: each leaf instance's internal, switching, leakage
  and total power in W at the workload's power window;
- RUN/activity/activity.tcl: each pin's toggle rate (per s) and duty;
- RUN/report.json: power_mw and its group figures;
- RUN/power/power.tcl: the Liberty files that the power was computed with,
  read here for pin directions, clock pins, flops, clock gates, memories and
  the memories' internal_power groups;
- the limits toml (and the files it includes): [power] macro_mw, the stated
  power per SRAM macro that sign-off adds to each of its instances, and for a
  top the [[macro]] report of each hardened partition;
- the netlist that the run was made from, with the DEF beside it for the
  physical-only cells (fillers, taps) that the Verilog does not hold.

Every instance of instances.tsv must be in the netlist (or, if physical
only, in the DEF) with the same cell, every netlist instance must be in
instances.tsv, every connected pin must have an activity, and every pin of a
net must have the same activity: a netlist that is not the run's fails here.
The total (the table plus the stated macro power plus each partition at its
own run's power) must be within 0.1% of the run's power_mw.

Writes reStructuredText tables to stdout or --out; exits 1 with a message on
stderr on any missing, unparsable or mismatched input.

Release 1.1's runs, from the repository's root:

    python3 checks/power_breakdown.py build/signoff/slot_bank build/slot_bank/final.v \
        signoff/slot_bank.limits.toml
    python3 checks/power_breakdown.py build/signoff/issue_engine_eco build/eco/issue_engine/final.v \
        signoff/issue_engine.limits.toml
    python3 checks/power_breakdown.py build/signoff/lupine_iob_eco build/eco/lupine_iob/final.v \
        signoff/lupine_iob.limits.toml --partition slot_bank=build/signoff/slot_bank \
        --partition issue_engine=build/signoff/issue_engine_eco
"""

import argparse
import collections
import gzip
import hashlib
import json
import math
import os
import re
import shlex
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_PCT = 0.1

# Names that the layout flow and synthesis give: they carry no hierarchy.
FLOW_NAMES = [
    ("clkbuf_", "clock tree buffer"),
    ("clock_macro", "clock buffer of a macro pin"),
    ("htree_", "clock H-tree buffer"),
    ("rebuffer", "repair buffer"),
    ("hold", "hold buffer"),
    ("port_buffer", "port buffer"),
    ("scan_enable", "scan-enable buffer"),
    ("test_mode_repeater", "test-mode buffer"),
    ("reset_release_delay", "reset delay buffer"),
    ("load_slew", "repair buffer"),
    ("max_length", "repair buffer"),
    ("wire", "repair buffer"),
    ("split", "repair buffer"),
    ("spare_", "spare cell"),
    ("_", "synthesized cell"),
]
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")
STD_CELL = re.compile(r"_ASAP7_75t_\w+$")

# Labels of the RTL units, by instance-name prefix (rtl/bank/slot_bank.v and
# rtl/bank/bank_slot_table.v for the tail table inside the slot table). Other
# levels take their units from the first hierarchy level of the names.
UNIT_LABELS = {
    "slot_bank": [
        ("u_slot_table.u_tail", "tail table"),
        ("u_slot_table", "slot table"),
        ("u_free_list", "free list"),
        ("u_scheduler", "issue scheduler"),
        ("u_payload_store", "payload store"),
        ("u_address_store", "address store"),
        ("u_mesh_input", "mesh input"),
        ("u_issue_output", "issue output"),
        ("u_status_queue", "status queue"),
    ],
}
OWN = "(own registers)"
CLOCK_TREE = "(clock tree)"
UNATTRIBUTED = "(unattributed)"
PHYSICAL = "(physical only)"


class InputError(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")
    return path


def rel(path):
    path = os.path.abspath(path)
    here = os.path.abspath(os.getcwd())
    return os.path.relpath(path, here) if path.startswith(here + os.sep) else path


# ---------------------------------------------------------------- inputs

def read_instances(path):
    rows = []
    with open(need(path, "power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise InputError(f"{path} line {number}: no line end, the table is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path} line {number}: {len(fields)} fields, not 6")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: a power is not a number") from None
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path} line {number}: a power is not finite")
            internal, switching, leakage, total = values
            # Internal power may fall slightly below zero, since the kit's
            # Liberty tables hold some negative internal energies; the
            # other parts and the total may not.
            if min(switching, leakage, total) < 0:
                raise InputError(f"{path} line {number}: a switching, leakage or total power is negative")
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise InputError(f"{path} line {number}: total is not internal + switching + leakage")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path}: no instance")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise InputError(f"{path}: an instance is listed twice")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path, "activity")) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                # The closing loop that applies the table to the pins and ports
                rest = line + handle.read()
                if "sta::set_power_pin_activity" not in rest or not rest.rstrip().endswith("}"):
                    raise InputError(f"{path} line {number}: the closing loop is cut short")
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path} line {number}: not an activity line")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path} line {number}: activity is not a number") from None
            if rate < 0 or not 0 <= duty <= 1:
                raise InputError(f"{path} line {number}: toggle rate or duty out of range")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_report(path):
    try:
        with open(need(path, "report")) as handle:
            report = json.load(handle)
        figures = report["figures"]
        figures["power_mw"] = float(figures["power_mw"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: not a sign-off report with power_mw ({error})") from None
    return report


def read_power_libs(path):
    with open(need(path, "power script")) as handle:
        text = handle.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError(f"{path}: no ::so::libs")
    libs = re.findall(r'"([^"]+)"', match.group(1))
    if not libs:
        raise InputError(f"{path}: ::so::libs is empty")
    return libs


def resolve(path, base):
    if os.path.isabs(path):
        return path
    for root in (ROOT, base, os.getcwd()):
        candidate = os.path.join(root, path)
        if os.path.exists(candidate):
            return candidate
    return os.path.join(ROOT, path)


def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value
    return into


def read_toml(path, seen=()):
    path = os.path.abspath(need(path, "limits"))
    if path in seen:
        raise InputError(f"{path} includes itself")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    files = [path]
    if "include" in data:
        base, more = read_toml(resolve(data.pop("include"), os.path.dirname(path)), seen + (path,))
        data = merge(base, data)
        files = more + files
    return data, files


# ---------------------------------------------------------------- Liberty

LIB_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff|latch|statetable|memory|internal_power)\s*\(\s*"?([^")]*?)"?\s*\)'
    r'|\b(direction|clock|function|clock_gating_integrated_cell|clock_gate_enable_pin'
    r'|when|cell_leakage_power|voltage_unit|leakage_power_unit)\s*:\s*"?([^";\n]*?)"?\s*;'
    r'|\b(capacitive_load_unit)\s*\(\s*([^)]*)\)'
    r'|\b(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]*)"')


class Cell:
    def __init__(self, name, lib):
        self.name, self.lib = name, lib
        self.pins = {}          # name -> dict(direction, clock, function, enable, bus, power=[...])
        self.kind = set()       # ff, latch, icg, memory
        self.leakage = None


def read_liberty(paths):
    cells = {}
    units = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(need(path, "Liberty"), "rt") as handle:
                text = handle.read()
        except (OSError, EOFError) as error:
            raise InputError(f"{path}: {error}") from None
        cell = pin = group = None
        lib_units = {"voltage": 1.0, "cap": 1e-12, "leak": 1e-6}
        for match in LIB_TOKEN.finditer(text):
            key = match.group(1) or match.group(3) or match.group(5) or match.group(7)
            value = match.group(2) if match.group(1) else match.group(4) if match.group(3) else \
                match.group(6) if match.group(5) else match.group(8)
            value = (value or "").strip()
            if key == "cell":
                cell = Cell(value, path)
                if value not in cells:
                    cells[value] = cell
                units[value] = lib_units
                pin = group = None
            elif key == "voltage_unit":
                lib_units["voltage"] = unit_value(value, {"V": 1.0, "mV": 1e-3})
            elif key == "leakage_power_unit":
                lib_units["leak"] = unit_value(value, {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12})
            elif key == "capacitive_load_unit":
                number, unit = [part.strip() for part in value.split(",")]
                lib_units["cap"] = float(number) * {"pf": 1e-12, "ff": 1e-15}[unit.lower()]
            elif cell is None:
                continue
            elif key in ("pin", "bus"):
                pin = cell.pins.setdefault(value, {"direction": None, "clock": False, "function": None,
                                                   "enable": False, "bus": key == "bus", "power": []})
                group = None
            elif key in ("ff", "latch", "memory", "statetable"):
                cell.kind.add(key)
            elif key == "clock_gating_integrated_cell":
                cell.kind.add("icg")
            elif key == "cell_leakage_power":
                cell.leakage = float(value)
            elif pin is None:
                continue
            elif key == "direction":
                pin["direction"] = value
            elif key == "clock":
                pin["clock"] = value == "true"
            elif key == "function":
                pin["function"] = value
            elif key == "clock_gate_enable_pin":
                pin["enable"] = value == "true"
            elif key == "internal_power":
                group = {"when": None, "rise": None, "fall": None}
                pin["power"].append(group)
            elif key == "when" and group is not None:
                group["when"] = value
            elif key in ("rise_power", "fall_power") and group is not None:
                numbers = [float(number) for number in re.split(r"[,\s\\]+", value) if number]
                group[key[:4]] = numbers
    for name, cell in cells.items():
        cell.units = units[name]
    return cells


def unit_value(text, table):
    match = re.match(r"^\s*([\d.eE+-]*)\s*([A-Za-z]+)\s*$", text)
    if not match or match.group(2) not in table:
        raise InputError(f"Liberty unit {text!r} not understood")
    return float(match.group(1) or 1) * table[match.group(2)]


def signal_pins(cell):
    return {name: pin for name, pin in cell.pins.items() if pin["direction"] in ("input", "output", "inout")}


def signal_inputs(cell):
    return [name for name, pin in cell.pins.items() if pin["direction"] == "input"]


def follows(cell):
    """The input pin of a buffer or inverter (one input, one output, function A or !A), else None."""
    pins = signal_pins(cell)
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.kind:
        return None
    function = (outputs[0]["function"] or "").replace(" ", "").strip("()")
    return inputs[0] if function in (inputs[0], "!" + inputs[0], "!(" + inputs[0] + ")") else None


# ---------------------------------------------------------------- netlist

REF = re.compile(r"^([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d+)'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")
CONNECTION = re.compile(r"\.\s*(\\\S+|[\w$]+)\s*\(([^()]*)\)")
HEAD = re.compile(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}         # bit -> direction
        self.vectors = {}       # name -> (msb, lsb)
        self.instances = {}     # name -> [master, {pin: net}]
        self.parent = {}        # union-find of assigned nets


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def expand(netlist, text, where):
    """Net bits of a connection expression, most significant first; None for a constant bit."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"{where}: connection {text[:40]!r} not understood")
        inner = text[1:-1].strip()
        if re.match(r"^\d+\s*\{", inner):
            raise InputError(f"{where}: replication {text[:40]!r} is not read")
        bits = []
        for part in split_top(inner):
            bits.extend(expand(netlist, part, where))
        return bits
    constant = CONSTANT.match(text)
    if constant:
        return [None] * int(constant.group(1))
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        rest = rest.strip()
        if not rest:
            return [name] if name not in netlist.vectors else vector_bits(netlist, name)
        text = "x" + rest
        match = REF.match(text)
    else:
        match = REF.match(text)
        name = match.group(1) if match else None
    if not match:
        raise InputError(f"{where}: connection {text[:40]!r} not understood")
    if match.group(2) is None:
        return [name] if name not in netlist.vectors else vector_bits(netlist, name)
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def vector_bits(netlist, name):
    high, low = netlist.vectors[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def find(netlist, net):
    parent = netlist.parent
    root = net
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(net, net) != root:
        parent[net], net = root, parent[net]
    return root


def read_netlist(path, cells):
    with open(need(path, "netlist")) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    netlist = Netlist()
    modules = 0
    pending = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            netlist.module = re.match(r"module\s+(\\\S+|\w+)", statement).group(1).lstrip("\\")
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (name.strip().lstrip("\\") for name in names.split(",")):
                if not name:
                    continue
                if high is not None:
                    netlist.vectors[name] = (int(high), int(low))
                if kind != "wire":
                    for bit in (vector_bits(netlist, name) if high is not None else [name]):
                        netlist.ports[bit] = kind
            continue
        if statement.startswith("assign "):
            left, equal, right = statement[len("assign "):].partition("=")
            if not equal:
                raise InputError(f"{path}: assign {statement[:60]!r} not understood")
            pending.append((left, right))
            continue
        head = HEAD.match(statement)
        if not head:
            raise InputError(f"{path}: statement {statement[:60]!r} not understood")
        master, name, body = head.group(1).lstrip("\\"), head.group(2).lstrip("\\"), head.group(3)
        if name in netlist.instances:
            raise InputError(f"{path}: instance {name} twice")
        cell = cells.get(master)
        if cell is None:
            raise InputError(f"{path}: instance {name} of {master}, which no Liberty of the run holds")
        pins = {}
        for pin, connection in CONNECTION.findall(body):
            pin = pin.lstrip("\\")
            bits = expand(netlist, connection, f"{path} {name}.{pin}")
            info = cell.pins.get(pin)
            if info is None:
                raise InputError(f"{path}: {name} ({master}) has no pin {pin} in Liberty")
            if info["bus"]:
                width = len(bits)
                for index, net in enumerate(bits):
                    if net is not None:
                        pins[f"{pin}[{width - 1 - index}]"] = net
            elif len(bits) > 1:
                raise InputError(f"{path}: {name}.{pin} is one bit but is connected to {len(bits)}")
            elif bits and bits[0] is not None:
                pins[pin] = bits[0]
        netlist.instances[name] = [master, pins]
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist of one module is expected")
    for left, right in pending:
        lefts, rights = expand(netlist, left, path), expand(netlist, right, path)
        if len(lefts) != len(rights):
            raise InputError(f"{path}: assign of {len(rights)} bits to {len(lefts)}")
        for a, b in zip(lefts, rights):
            if a is not None and b is not None:
                netlist.parent[find(netlist, a)] = find(netlist, b)
    for instance in netlist.instances.values():
        instance[1] = {pin: find(netlist, net) for pin, net in instance[1].items()}
    return netlist


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def recorded(report, path):
    """The sha256 that the run's report records for a file, by its path from the repository, or None."""
    inputs = report.get("inputs", {})
    real = os.path.realpath(path)
    for key, value in inputs.items():
        if os.path.realpath(resolve(key, ROOT)) == real:
            return key, value
    return None, None


def check_design_file(run, report, def_path):
    """The DEF beside the netlist must be the one the run's layout export read, unchanged since."""
    export = os.path.join(run, "layout", "export.tcl")
    with open(need(export, "layout export script")) as handle:
        text = handle.read()
    match = re.search(r'^set ::so::def "([^"]+)"', text, re.M)
    if not match:
        raise InputError(f"{export}: no ::so::def, so the run's design file is unknown")
    if not os.path.isfile(def_path):
        raise InputError(f"no DEF beside the netlist ({def_path}) to compare with the run's {match.group(1)}")
    key, value = recorded(report, match.group(1))
    if value is None:
        raise InputError(f"the run's report records no sha256 of its design file {match.group(1)}")
    if sha256(def_path) != value:
        if os.path.realpath(match.group(1)) == os.path.realpath(def_path):
            raise InputError(f"{def_path} has changed since the run (its sha256 is not the one in the"
                             f" report's inputs): the netlist beside it is not the run's")
        raise InputError(f"the run was made from {match.group(1)}, and the netlist given is beside {def_path},"
                         f" another file (sha256): not the run's netlist")
    return key


def check_partition_report(report, master, path):
    """A partition's run must be the one the top's run read, where the top's report records one."""
    key, value = recorded(report, path)
    if value is not None:
        if sha256(path) != value:
            raise InputError(f"{path} has changed since the top's run (sha256 differs from its inputs)")
        return True
    for other in report.get("inputs", {}):
        if other.endswith("report.json"):
            try:
                with open(resolve(other, ROOT)) as handle:
                    if json.load(handle).get("top") == master:
                        raise InputError(f"the top's run read {other} for {master}, not {path}")
            except (OSError, json.JSONDecodeError):
                continue


def read_def_components(path):
    components = {}
    with open(need(path, "DEF")) as handle:
        inside = False
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return components
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    raise InputError(f"{path}: no COMPONENTS section")


# ---------------------------------------------------------------- analysis

def unit_of_name(name, top, partitions):
    """The RTL unit that a name's hierarchy gives, OWN for the level's own registers, else None."""
    if name in partitions:
        return name
    if "." in name:
        for prefix, _ in UNIT_LABELS.get(top, []):
            if name.startswith(prefix + "."):
                return prefix
        parts = name.split(".")
        if parts[0].startswith("g_") and len(parts) > 2 and parts[1].startswith("u_"):
            return parts[0] + "." + parts[1]
        return parts[0]
    if "$_" in name:
        return OWN
    return None


def flow_kind(name):
    for prefix, kind in FLOW_NAMES:
        if name.startswith(prefix):
            return kind
    return "other"


def ratio_text(values):
    if not values:
        return "-", "-", "-"
    return (f"{min(values):.4f}", f"{sum(values) / len(values):.4f}", f"{max(values):.4f}")


def table(headers, rows, aligns=None):
    """A reStructuredText simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    aligns = aligns or ["l"] + ["r"] * (len(headers) - 1)
    keep = [i for i in range(len(headers)) if i == 0 or not rows or any(row[i] not in ("-", "") for row in rows)]
    headers = [headers[i] for i in keep]
    rows = [[row[i] for i in keep] for row in rows]
    aligns = [aligns[i] for i in keep]
    widths = [max(len(str(header)), *(len(row[i]) for row in rows)) if rows else len(str(header))
              for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        out = []
        for cell, width, align in zip(cells, widths, aligns):
            out.append(cell.rjust(width) if align == "r" else cell.ljust(width))
        return "  ".join(out).rstrip()
    lines = [rule, line([str(header) for header in headers]), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def heading(text):
    """A section inside the level's title: the title is underlined with ~, its sections with ^, so that
    the output can sit under the sections (= and -) of a run record."""
    return [text, "^" * len(text), ""]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "-"


def analyse(args):
    run = args.run.rstrip("/")
    notes = []
    report = read_report(os.path.join(run, "report.json"))
    figures = report["figures"]
    top = report.get("top") or report.get("name")
    libs = read_power_libs(os.path.join(run, "power", "power.tcl"))
    cells = read_liberty(libs)
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    limits, limit_files = read_toml(args.limits)
    netlist = read_netlist(args.netlist, cells)
    if netlist.module != top:
        raise InputError(f"{args.netlist} is module {netlist.module}, the run's top is {top}")

    # Stated macro power and partitions' runs
    macro_mw = dict(limits.get("power", {}).get("macro_mw", {}))
    partition_runs = {}
    for macro in limits.get("macro", []):
        if "report" in macro:
            partition_runs[macro["name"]] = os.path.dirname(resolve(macro["report"], ROOT))
    for given in args.partition:
        name, equal, folder = given.partition("=")
        if not equal:
            raise InputError(f"--partition {given}: NAME=RUN_FOLDER expected")
        partition_runs[name] = folder.rstrip("/")

    # 1. Every instance of the table in the netlist (or the DEF), and back
    table_names = {row[0] for row in rows}
    missing, mismatched, physical = [], [], {}
    def_path = os.path.splitext(args.netlist)[0] + ".def"
    made_from = check_design_file(run, report, def_path)
    components = read_def_components(def_path)
    if len(components) != len(rows):
        raise InputError(f"{def_path} has {len(components)} components and the power table {len(rows)} instances:"
                         f" the table is cut short or is another design's")
    for name, cell, *_ in rows:
        found = netlist.instances.get(name)
        if found:
            if found[0] != cell:
                mismatched.append(f"{name} is {cell} in the table, {found[0]} in the netlist")
            continue
        if PHYSICAL_CELL.match(cell) and not signal_pins(cells.get(cell, Cell(cell, ""))):
            if components.get(name) == cell:
                physical[name] = cell
                continue
        missing.append(f"{name} ({cell})")
    extra = [name for name in netlist.instances if name not in table_names]
    problems = []
    if missing:
        problems.append(f"{len(missing)} instances of the power table are not in {args.netlist}"
                        f" (nor, if physical only, in its DEF), e.g. {', '.join(missing[:3])}")
    if mismatched:
        problems.append(f"{len(mismatched)} instances have another cell in the netlist, e.g. {mismatched[0]}")
    if extra:
        problems.append(f"{len(extra)} netlist instances are not in the power table, e.g. {', '.join(extra[:3])}")
    if problems and not missing and not mismatched:
        raise InputError("the power table lacks instances of the netlist (cut short, or made from another"
                         " netlist): " + "; ".join(problems))
    if problems:
        raise InputError("the netlist is not the run's: " + "; ".join(problems))
    if physical and any(row[5] for row in rows if row[0] in physical):
        raise InputError("a physical-only cell has power in the table")

    # 2. Nets, pins and their activity
    nets = collections.defaultdict(list)    # net -> [(instance or '', pin, direction)]
    for bit, direction in netlist.ports.items():
        nets[find(netlist, bit)].append(("", bit, {"input": "output", "output": "input"}.get(direction, "inout")))
    no_activity = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            info = cell.pins[pin.split("[")[0]] if pin not in cell.pins else cell.pins[pin]
            nets[net].append((name, pin, info["direction"]))
            if f"{name}.{pin}" not in activity:
                no_activity.append(f"{name}.{pin}")
    if no_activity:
        raise InputError(f"{len(no_activity)} connected pins of the netlist have no activity in the run,"
                         f" e.g. {', '.join(no_activity[:3])}: the netlist is not the run's")
    disagree = []
    for net, pins in nets.items():
        seen = set()
        for name, pin, _ in pins:
            value = activity.get(f"{name}.{pin}" if name else pin)
            if value is not None:
                seen.add(value)
        if len(seen) > 1:
            rates = [rate for rate, _ in seen]
            duties = [duty for _, duty in seen]
            if max(rates) - min(rates) > 1e-6 * max(rates) + 1e-9 or max(duties) - min(duties) > 1e-6:
                disagree.append((net, pins, seen))
    if disagree:
        net, pins, seen = disagree[0]
        shown = ", ".join(f"{name + '.' if name else ''}{pin} {activity.get(f'{name}.{pin}' if name else pin)}"
                          for name, pin, _ in pins[:4])
        raise InputError(f"{len(disagree)} net(s) of {args.netlist} join pins of different activity in the run,"
                         f" e.g. net {net}: {shown}: the netlist is not the run's")
    drivers = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for name, pin, direction in pins:
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))

    def rate(name, pin):
        return activity[f"{name}.{pin}"][0] if f"{name}.{pin}" in activity else 0.0

    def duty(name, pin):
        return activity[f"{name}.{pin}"][1] if f"{name}.{pin}" in activity else 0.0

    # 3. Kinds of cells
    power = {row[0]: row[2:] for row in rows}
    kind = {}
    stated = collections.Counter()
    partitions = {}
    for name, (master, _) in netlist.instances.items():
        cell = cells[master]
        if "memory" in cell.kind:
            kind[name] = "sram"
        elif "icg" in cell.kind:
            kind[name] = "icg"
        elif "ff" in cell.kind or "latch" in cell.kind:
            kind[name] = "flop"
        elif not STD_CELL.search(master):
            if master not in partition_runs:
                raise InputError(f"{name} is a {master}, neither a memory nor a standard cell, and no run"
                                 f" is given for it (--partition {master}=RUN or [[macro]] report)")
            kind[name] = "partition"
            partitions[name] = master
        else:
            kind[name] = "logic"
    for name in physical:
        kind[name] = "physical"
    latches = sum(1 for name, (master, _) in netlist.instances.items() if "latch" in cells[master].kind)
    unknown_stated = [cell for cell in macro_mw if not any(netlist.instances[n][0] == cell for n in kind if kind[n] == "sram")]
    for name in kind:
        if kind[name] == "sram":
            master = netlist.instances[name][0]
            note = f"{master} has no stated power (macro_mw) in the limits: none is added"
            if master not in macro_mw and note not in notes:
                notes.append(note)
            stated[name] = float(macro_mw.get(master, 0.0)) * 1e-3
    if unknown_stated:
        notes.append(f"macro_mw names {', '.join(unknown_stated)}, which has no instance here")

    partition_reports = {}
    partition_checks = set()
    for name, master in partitions.items():
        folder = partition_runs[master]
        partition_reports[name] = (folder, read_report(os.path.join(folder, "report.json")))
        if check_partition_report(report, master, os.path.join(folder, "report.json")):
            partition_checks.add(f"{rel(os.path.join(folder, 'report.json'))} has the sha256 that the run's"
                                 f" report.json records.")
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            for name, master in partitions.items():
                if master == match.group(1):
                    used = partition_reports[name][1]["figures"]["power_mw"]
                    digits = len(match.group(2).split(".")[1]) if "." in match.group(2) else 0
                    if round(used, digits) != float(match.group(2)):
                        raise InputError(f"the run counts each {master} at {match.group(2)} mW, the partition run"
                                         f" {partition_reports[name][0]} has {used:.4f} mW: not the run it used")
                    partition_checks.add(f"The run's note '{note}' agrees with {rel(partition_reports[name][0])}"
                                         f" ({used:.4f} mW).")

    # 4. Clock network: buffers and inverters between the clock sources and the clock pins
    clock_tree = set()
    clock_sources = collections.Counter()
    other_drivers = collections.Counter()
    clock_sinks = []      # (instance, pin)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            info = cells[master].pins.get(pin.split("[")[0])
            if info and info["clock"] and info["direction"] == "input":
                clock_sinks.append((name, pin))
    visited = set()
    stack = [netlist.instances[name][1][pin] for name, pin in clock_sinks]
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        driver = drivers.get(net)
        if driver is None:
            other_drivers["undriven"] += 1
            continue
        name, pin = driver
        if name == "":
            clock_sources[pin] += 1
            continue
        master, pins = netlist.instances[name]
        cell = cells[master]
        if kind[name] == "icg":
            stack.append(pins[[p for p, info in cell.pins.items() if info["clock"]][0]])
            continue
        source = follows(cell)
        if source and kind[name] == "logic":
            clock_tree.add(name)
            if source in pins:
                stack.append(pins[source])
            continue
        other_drivers[f"{master}.{pin}"] += 1
    tied = sum(count for key, count in other_drivers.items()
               if key != "undriven" and not signal_inputs(cells[key.split(".")[0]]))
    if tied:
        notes.append(f"{tied} clock net(s) are driven by tie cells (the clock pins of unused spare flops)")
    others = {key: count for key, count in other_drivers.items()
              if key == "undriven" or signal_inputs(cells[key.split(".")[0]])}
    if others:
        notes.append("clock pins reached from other than ports, buffers, inverters, gates and ties: "
                     + ", ".join(f"{key} ({count} nets)" for key, count in sorted(others.items())))
    named_tree = {name for name in netlist.instances if kind[name] == "logic"
                  and flow_kind(name) in ("clock tree buffer", "clock buffer of a macro pin", "clock H-tree buffer")}
    if named_tree - clock_tree:
        notes.append(f"{len(named_tree - clock_tree)} cells named as clock buffers are not on a clock path"
                     f" (e.g. {sorted(named_tree - clock_tree)[0]}): counted with the logic")
    if clock_tree - named_tree:
        notes.append(f"{len(clock_tree - named_tree)} buffers and inverters on clock paths are not named as"
                     f" clock buffers (e.g. {sorted(clock_tree - named_tree)[0]}): counted in the clock network")
    for name in clock_tree:
        kind[name] = "clock"

    roots = {}

    def clock_root(net):
        """The clock port that a clock net comes from through buffers, inverters and gates, else None."""
        path, found = [], None
        while net not in roots:
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                break
            name, pin = driver
            if name == "":
                found = pin
                break
            master, pins = netlist.instances[name]
            cell = cells[master]
            if kind[name] == "icg":
                net = pins.get([p for p, info in cell.pins.items() if info["clock"]][0])
            elif name in clock_tree:
                net = pins.get(follows(cell))
            else:
                break
            if net is None:
                break
        else:
            found = roots[net]
        for step in path:
            roots[step] = found
        return found

    # 5. Units
    unit = {}
    method = {}
    for name in kind:
        if kind[name] == "physical":
            unit[name], method[name] = PHYSICAL, "physical"
        elif kind[name] == "clock":
            unit[name], method[name] = CLOCK_TREE, "clock path"
        else:
            found = unit_of_name(name, top, partitions)
            if found:
                unit[name], method[name] = found, "name"
    mixed = collections.Counter()

    def input_nets(name):
        master, pins = netlist.instances[name]
        cell = cells[master]
        return [net for pin, net in pins.items()
                if cell.pins.get(pin.split("[")[0], {}).get("direction") == "input"]

    def output_nets(name):
        master, pins = netlist.instances[name]
        cell = cells[master]
        return [net for pin, net in pins.items()
                if cell.pins.get(pin.split("[")[0], {}).get("direction") == "output"]

    def real(name):
        return name and unit.get(name) not in (None, CLOCK_TREE, PHYSICAL, UNATTRIBUTED)

    def attribute(candidates, neighbours, how):
        frontier = candidates
        while frontier:
            chosen = {}
            for name in frontier:
                votes = collections.Counter()
                for other in neighbours(name):
                    if real(other):
                        votes[unit[other]] += 1
                if votes:
                    ranked = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
                    chosen[name] = ranked[0][0]
                    if len(ranked) > 1:
                        mixed[how] += 1
            for name, found in chosen.items():
                unit[name], method[name] = found, how
            frontier = {other for name in chosen for other in next_candidates(name, how)}

    def by_loads(name):
        return [load for net in output_nets(name) for load, _ in loads.get(net, [])]

    def tie(name):
        return bool(name) and not input_nets(name) and kind.get(name) == "logic"

    def by_driver(name):
        # A tie cell gives no unit: spares tied to one would take the unit of whatever else it ties
        return [driver for driver in (drivers.get(net, ("", ""))[0] for net in input_nets(name))
                if not tie(driver)]

    def next_candidates(name, how):
        if how == "loads":
            found = [drivers.get(net, ("", ""))[0] for net in input_nets(name)]
        else:
            found = [load for net in output_nets(name) for load, _ in loads.get(net, [])]
        return [other for other in found if other and other not in unit]

    unassigned = {name for name in netlist.instances if name not in unit}
    attribute({name for name in unassigned if any(real(other) for other in by_loads(name))}, by_loads, "loads")
    unassigned = {name for name in netlist.instances if name not in unit}
    attribute({name for name in unassigned if any(real(other) for other in by_driver(name))}, by_driver, "driver")
    for name in netlist.instances:
        if name not in unit:
            unit[name], method[name] = UNATTRIBUTED, "none"

    # Clock tree cells by the units of the sinks that they reach
    sink_units = {}

    def reach(name):
        if name in sink_units:
            return sink_units[name]
        sink_units[name] = set()
        found = set()
        for net in output_nets(name):
            for load, _ in loads.get(net, []):
                if not load:
                    found.add("(port)")
                elif kind[load] == "clock":
                    found |= reach(load)
                else:
                    found.add(unit[load])
        sink_units[name] = found
        return found

    # Flops behind each clock gate
    behind = {}

    def gated(name, seen):
        count = 0
        for net in output_nets(name):
            for load, _ in loads.get(net, []):
                if load and load not in seen:
                    seen.add(load)
                    if kind[load] == "flop":
                        count += 1
                    elif kind[load] == "clock":
                        count += gated(load, seen)
        return count

    for name in kind:
        if kind[name] == "icg":
            behind[name] = gated(name, set())

    # ---------------------------------------------------------------- figures
    total_w = sum(row[5] for row in rows)
    stated_w = sum(stated.values())
    partition_w = sum(report_["figures"]["power_mw"] * 1e-3 for _, report_ in partition_reports.values())
    grand = total_w + stated_w + partition_w
    signoff = figures["power_mw"] * 1e-3
    difference = (grand - signoff) / signoff * 100 if signoff else math.inf
    return locals()


def render(data, command):
    d = data
    rows, kind, unit, method, power = d["rows"], d["kind"], d["unit"], d["method"], d["power"]
    netlist, cells, activity = d["netlist"], d["cells"], d["activity"]
    report, figures, top = d["report"], d["figures"], d["top"]
    grand, signoff = d["grand"], d["signoff"]
    out = []
    title = f"Power breakdown of {top}: {rel(d['run'])}"
    out += [title, "~" * len(title), ""]
    out.append(f"Generated by ``{command}``.")
    out.append("")
    out.append(f"Run: {rel(d['run'])}, signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')};"
               f" netlist {rel(d['args'].netlist)} (module {netlist.module}, {len(netlist.instances)} instances);"
               f" limits {', '.join(rel(path) for path in d['limit_files'])}.")
    out.append(f"The DEF beside the netlist, {rel(d['def_path'])}, has the sha256 that report.json records for"
               f" the run's design file ({d['made_from']}, which its layout/export.tcl reads).")
    out.append(f"Power table: {len(rows)} instances ({len(d['physical'])} physical only, found in the DEF beside the"
               f" netlist); activity: {len(activity)} pins; every connected pin has an activity and every net's"
               f" pins agree.")
    clock_ports = ", ".join(f"{port} {activity.get(port, (0, 0))[0]:.4g}/s" for port in sorted(d["clock_sources"]))
    out.append(f"Clock sources: {clock_ports or 'none'}. Power in mW; leakage is a column (a part of each row's"
               f" total), not a group of its own.")
    out.append("")

    # Group sums
    def sums(names):
        internal = switching = leakage = total = 0.0
        for name in names:
            a, b, c, t = power[name]
            internal, switching, leakage, total = internal + a, switching + b, leakage + c, total + t
        return internal, switching, leakage, total

    groups = [
        ("clock network", "clock tree buffers and inverters (found on the clock paths), and clock gates (ICG)",
         [n for n in kind if kind[n] in ("clock", "icg")]),
        ("flops", "all power of the flop cells" + (" and latches" if d["latches"] else "")
         + ": clock pin, internal, output switching",
         [n for n in kind if kind[n] == "flop"]),
        ("combinational logic", "every other standard cell (repair, hold and port buffers, ties, spares)",
         [n for n in kind if kind[n] == "logic"]),
        ("SRAMs, Liberty", "the macros' power from their Liberty at the run's activity",
         [n for n in kind if kind[n] == "sram"]),
    ]
    body = []
    groups = [group for group in groups if group[2] or group[0] != "SRAMs, Liberty"]
    for label, meaning, names in groups:
        internal, switching, leakage, total = sums(names)
        body.append([label, len(names), mw(internal), mw(switching), mw(leakage), mw(total), pct(total, grand)])
    stated_w = d["stated_w"]
    srams = [n for n in kind if kind[n] == "sram"]
    if srams:
        counts = collections.Counter(netlist.instances[n][0] for n in srams)
        body.append(["SRAMs, stated", len(srams), "-", "-", "-", mw(stated_w), pct(stated_w, grand)])
    for name, (folder, preport) in sorted(d["partition_reports"].items()):
        value = preport["figures"]["power_mw"] * 1e-3
        body.append([f"partition {name} ({d['partitions'][name]})", 1, "-", "-", "-", mw(value), pct(value, grand)])
    body.append(["total", len(rows), mw(sum(r[2] for r in rows)), mw(sum(r[3] for r in rows)),
                 mw(sum(r[4] for r in rows)), mw(grand), "100.0 %"])
    out += heading("Power by group")
    out.append(table(["group", "cells", "internal", "switching", "leakage", "total mW", "share"], body))
    out.append("")
    for label, meaning, _ in groups:
        out.append(f"- {label}: {meaning}.")
    if srams:
        out.append("- SRAMs, stated: the limits' macro_mw added to each instance by sign-off: "
                   + ", ".join(f"{count} x {cell} at {d['macro_mw'].get(cell, 0)} mW" for cell, count in sorted(counts.items()))
                   + ".")
    if d["partition_reports"]:
        out.append("- partitions: each at its own run's power_mw ("
                   + "; ".join(f"{name}: {rel(folder)}, signoff {pr.get('version', '?')} {pr.get('verdict', '?')}"
                               for name, (folder, pr) in sorted(d["partition_reports"].items())) + "). "
                   + " ".join(sorted(d["partition_checks"])))
        out.append("- the internal, switching and leakage of the total are the level's own cells alone.")
    out.append("- physical-only cells (fillers, taps: {}) have no power and are left out of the groups.".format(
        len(d["physical"])))
    out.append("")
    # Compare with sign-off's own groups
    sign = [("clock network", "clock_power_mw", groups[0][2]), ("flops", "sequential_power_mw", groups[1][2]),
            ("combinational logic", "combinational_power_mw", groups[2][2])]
    compare = []
    for label, key, names in sign:
        if key in figures:
            mine = sums(names)[3]
            compare.append([label, key, f"{figures[key]:.3f}", mw(mine), f"{(mine * 1e3 - figures[key]):+.4f}"])
    macros = sums(srams)[3] + stated_w + d["partition_w"]
    if "macro_power_mw" in figures:
        compare.append(["SRAMs and partitions", "macro_power_mw", f"{figures['macro_power_mw']:.3f}", mw(macros),
                        f"{(macros * 1e3 - figures['macro_power_mw']):+.4f}"])
    compare.append(["total", "power_mw", f"{figures['power_mw']:.4f}", f"{grand * 1e3:.4f}",
                    f"{(grand - signoff) * 1e3:+.4f}"])
    out.append("Against the sign-off report's own figures (mW):")
    out.append("")
    out.append(table(["group", "report figure", "report", "here", "difference"], compare))
    out.append("")
    out.append(f"Total here: {sum(r[5] for r in rows) * 1e3:.4f} mW of the power table + {stated_w * 1e3:.4f} mW stated"
               f" macro power + {d['partition_w'] * 1e3:.4f} mW of partitions = {grand * 1e3:.4f} mW; sign-off's"
               f" power_mw {figures['power_mw']:.4f} mW; difference {d['difference']:+.5f} % (limit"
               f" {TOLERANCE_PCT} %).")
    out.append("")

    # Units
    units = collections.defaultdict(list)
    for name in kind:
        units[unit[name]].append(name)
    labels = dict(UNIT_LABELS.get(top, []))
    labels[OWN] = f"{top}'s own registers"
    order = sorted((u for u in units if not u.startswith("(")), key=lambda u: -(
        sums(units[u])[3] + sum(d["stated"].get(n, 0) for n in units[u])
        + sum(d["partition_reports"][n][1]["figures"]["power_mw"] * 1e-3 for n in units[u] if n in d["partition_reports"])))
    order += [u for u in (OWN, CLOCK_TREE, UNATTRIBUTED, PHYSICAL) if u in units]
    body = []
    for u in order:
        names = units[u]
        std = [n for n in names if kind[n] not in ("sram", "partition", "physical")]
        std_w = sums(std)[3]
        sram_w = sums([n for n in names if kind[n] == "sram"])[3]
        stated_u = sum(d["stated"].get(n, 0) for n in names)
        part_u = sum(d["partition_reports"][n][1]["figures"]["power_mw"] * 1e-3 for n in names if n in d["partition_reports"])
        total = std_w + sram_w + stated_u + part_u
        flops = sum(1 for n in names if kind[n] == "flop")
        how = collections.Counter(method[n] for n in names)
        how_text = ", ".join(f"{how[m]} {m}" for m in ("name", "loads", "driver", "clock path", "none", "physical") if how[m])
        label = labels.get(u, u)
        if u == OWN:
            label = f"{top}'s own registers"
        flop_w = sums([n for n in names if kind[n] == "flop"])[3]
        body.append([label if label == u or u == OWN else f"{label} ({u})", len(names), flops,
                     mw(flop_w) if flops else "-", mw(std_w),
                     f"{std_w * 1e6 / flops:.2f}" if flops else "-",
                     mw(sram_w) if sram_w else "-", mw(stated_u) if stated_u else "-",
                     mw(part_u) if part_u else "-", mw(total), pct(total, grand), how_text])
    out += heading("Power by unit")
    out.append(table(["unit", "cells", "flops", "flops mW", "std cells mW", "uW/flop", "SRAM Lib.",
                      "SRAM stated", "partition", "total mW", "share", "cells attributed by"], body,
                     ["l", "r", "r", "r", "r", "r", "r", "r", "r", "r", "r", "l"]))
    out.append("")
    out.append("*std cells mW* is all the unit's standard cells (flops, clock gates, logic and the buffers"
               " attributed to it), *uW/flop* that over its flops; the SRAM columns are its macros at their"
               " Liberty power and their stated power; *partition* a hardened partition at its own run's power.")
    out.append("")
    mixed = d["mixed"]
    out.append("How the rows were attributed: *name*, by the instance name's hierarchy (the RTL instance, e.g."
               " u_slot_table.g_slot[3].u_slot...; names with '$_' and no hierarchy are the level's own"
               " registers); *loads*, a cell without hierarchy in its name (synthesized _N_ cells, repair,"
               " hold and port buffers, spares) takes the unit that most of the cells its output drives have,"
               " nearest first, repeated back through chains of such cells; *driver*, a cell whose loads have"
               " no unit (an output port, other such cells) takes the unit of the cells driving its inputs;"
               f" *clock path*, buffers and inverters on a clock path, kept as their own row; *none*, cells"
               f" reached by neither (unused spares and their ties). Cells with loads or drivers in more than one"
               f" unit went to the one with most: {mixed.get('loads', 0)} by loads, {mixed.get('driver', 0)} by"
               f" driver. SRAM stated power is counted with the unit of its macro; a partition at its own run's"
               f" power.")
    out.append("")
    kinds = collections.Counter(flow_kind(n) for n in kind if method[n] in ("loads", "driver", "none"))
    out.append("Cells attributed by connectivity, by name: " + ", ".join(
        f"{count} {label}" for label, count in sorted(kinds.items(), key=lambda item: -item[1])) + ".")
    out.append("")

    # Clock tree by the units of its sinks
    tree = [n for n in kind if kind[n] == "clock"]
    if tree:
        by_sink = collections.defaultdict(list)
        for name in tree:
            reached = d["reach"](name)
            by_sink[next(iter(reached)) if len(reached) == 1 else "(shared by several units)"].append(name)
        body = []
        for key, names in sorted(by_sink.items(), key=lambda item: -sums(item[1])[3]):
            body.append([labels.get(key, key), len(names), mw(sums(names)[3]), pct(sums(names)[3], grand)])
        out.append("The clock tree row split by the units of the clock pins that each buffer reaches"
                   " (through further buffers; a clock gate counts as a sink of its own unit):")
        out.append("")
        out.append(table(["sinks in", "buffers", "mW", "share"], body))
        out.append("")

    # Clock activity of flops and gates
    out += heading("Clock activity of flops and clock gates")
    body = []
    all_flops = all_toggling = 0
    all_edges = all_free = 0.0
    for u in order:
        names = units[u]
        flops = [n for n in names if kind[n] == "flop"]
        icgs = [n for n in names if kind[n] == "icg"]
        if not flops and not icgs:
            continue
        rates, frees = [], []
        for n in flops:
            master, pins = netlist.instances[n]
            clock_pin = [p for p, info in cells[master].pins.items() if info["clock"]][0]
            root = d["clock_root"](pins[clock_pin]) if clock_pin in pins else None
            rates.append(d["rate"](n, clock_pin))
            frees.append(activity[root][0] if root in activity else 0.0)
        toggling = sum(1 for r in rates if r > 0)
        all_flops += len(flops)
        all_toggling += toggling
        all_edges += sum(rates)
        all_free += sum(frees)
        duties = []
        for n in icgs:
            master, _ = netlist.instances[n]
            enable = [p for p, info in cells[master].pins.items() if info["enable"]]
            duties.append(d["duty"](n, enable[0]))
        counts = [d["behind"][n] for n in icgs]
        lo, mean, hi = ratio_text(duties)
        per_gate = (f"{min(counts)}/{sum(counts) / len(counts):.1f}/{max(counts)}" if counts else "-")
        label = labels.get(u, u)
        if u == OWN:
            label = f"{top}'s own registers"
        body.append([label, len(flops), toggling, pct(toggling, len(flops)) if flops else "-",
                     pct(sum(rates), sum(frees)) if sum(frees) else "-",
                     len(icgs), lo, mean, hi, sum(counts) if icgs else "-", per_gate])
    body.append(["all", all_flops, all_toggling, pct(all_toggling, all_flops),
                 pct(all_edges, all_free) if all_free else "-",
                 sum(1 for n in kind if kind[n] == "icg"), "", "", "",
                 sum(d["behind"].values()) if d["behind"] else "-", ""])
    out.append(table(["unit", "flops", "clock toggles", "share", "mean clock rate", "ICGs", "ENA duty min",
                      "mean", "max", "gated flops", "per ICG min/mean/max"], body))
    out.append("")
    out.append(f"A flop's clock toggles if its clock pin has a nonzero toggle rate in the window; mean clock"
               f" rate is the sum of the flops' clock-pin toggle rates over the sum of their clock ports' rates"
               f" (each flop's clock traced back to its port: {clock_ports}), so 100 % is every flop clocked"
               f" at every edge; flops whose clock is tied count in neither."
               f" ENA duty is the share of the window that each clock gate's enable is high; gated flops are"
               f" the flops whose clock pins a gate's output reaches through clock buffers.")
    out.append("")

    # SRAMs
    if srams:
        out += heading("SRAMs")
        body = []
        clock_estimate_total = 0.0
        conditions = set()
        for name in sorted(srams):
            master, pins = netlist.instances[name]
            cell = cells[master]
            clocks = sorted(p for p, info in cell.pins.items() if info["clock"])
            enables = sorted(p for p, info in cell.pins.items()
                             if info["direction"] == "input" and not info["clock"] and not info["bus"])
            energy = 0.0
            for p in clocks:
                for group in cell.pins[p]["power"]:
                    if group["when"]:
                        conditions.add(f"{master}.{p} when {group['when']}")
                    rise = max(group["rise"] or [0.0])
                    fall = max(group["fall"] or [0.0])
                    unit_j = cell.units["cap"] * cell.units["voltage"] ** 2
                    energy += (rise + fall) / 2 * unit_j * d["rate"](name, p)
            clock_estimate_total += energy
            internal, switching, leakage, total = power[name]
            body.append([name, master, labels.get(unit[name], unit[name]),
                         " ".join(f"{p} {d['rate'](name, p):.4g}" for p in clocks),
                         " ".join(f"{p} {d['duty'](name, p):.3f}" for p in enables),
                         mw(internal), mw(switching), mw(leakage), mw(total), mw(energy),
                         f"{d['stated'].get(name, 0) * 1e3:.3f}"])
        out.append(table(["instance", "cell", "unit", "clock pins, toggles/s", "enables, duty", "internal",
                          "switching", "leakage", "Liberty total", "clock pins' share", "stated"], body,
                         ["l", "l", "l", "l", "l", "r", "r", "r", "r", "r", "r"]))
        out.append("")
        lines = []
        for master in sorted({netlist.instances[n][0] for n in srams}):
            cell = cells[master]
            for p, info in sorted(cell.pins.items()):
                for group in info["power"]:
                    energy = (max(group["rise"] or [0]) + max(group["fall"] or [0])) / 2
                    lines.append(f"{master}.{p}{' (clock)' if info['clock'] else ''}"
                                 f"{' when ' + group['when'] if group['when'] else ''}: {energy:g}")
        lib_w = sum(power[n][3] for n in srams)
        out.append(f"Clock pins' share: each clock pin's Liberty internal energy (mean of rise_power and"
                   f" fall_power, in {cells[netlist.instances[srams[0]][0]].units['cap'] * 1e12:g} pF x"
                   f" {cells[netlist.instances[srams[0]][0]].units['voltage']:g} V squared = pJ) times its"
                   f" toggle rate: {clock_estimate_total * 1e3:.3f} mW of the SRAMs' {lib_w * 1e3:.3f} mW"
                   f" Liberty power ({pct(clock_estimate_total, lib_w)}). Clock-pin internal_power groups with"
                   f" a when condition: {', '.join(sorted(conditions)) or 'none'}.")
        out.append("")
        out.append("Internal energy per toggle in the macros' Liberty (pJ), by pin and condition: "
                   + "; ".join(lines) + ".")
        out.append("")

    # Partitions, chip-wide
    if d["partition_reports"]:
        out += heading("Partitions and the whole chip")
        body = []
        chip = collections.Counter()
        for name, (folder, preport) in sorted(d["partition_reports"].items()):
            pf = preport["figures"]
            prows = read_instances(os.path.join(folder, "power", "instances.tsv"))
            sram_lib = sum(row[5] for row in prows if "memory" in cells.get(row[1], Cell("", "")).kind)
            stated_p = pf["power_mw"] * 1e-3 - sum(row[5] for row in prows)
            body.append([name, rel(folder), f"{preport.get('version', '?')} {preport.get('verdict', '?')}",
                         f"{pf.get('clock_power_mw', 0):.3f}", f"{pf.get('sequential_power_mw', 0):.3f}",
                         f"{pf.get('combinational_power_mw', 0):.3f}", mw(sram_lib), mw(stated_p),
                         f"{pf['power_mw']:.3f}"])
            chip["clock network"] += pf.get("clock_power_mw", 0) * 1e-3
            chip["flops"] += pf.get("sequential_power_mw", 0) * 1e-3
            chip["combinational logic"] += pf.get("combinational_power_mw", 0) * 1e-3
            chip["SRAMs, Liberty"] += sram_lib
            chip["SRAMs, stated"] += stated_p
            chip["leakage"] += pf.get("leakage_power_mw", 0) * 1e-3
        out.append(table(["instance", "run", "signoff", "clock", "flops", "comb.", "SRAM Lib.", "SRAM stated",
                          "power_mw"], body))
        out.append("")
        out.append("Partition groups are their reports' ``clock_power_mw``, ``sequential_power_mw`` and"
                   " ``combinational_power_mw``; their"
                   " SRAMs' Liberty power is the sum of their power tables' memory instances, and their stated"
                   " power is power_mw less the table's sum.")
        out.append("")
        own = {"clock network": sums(groups[0][2])[3], "flops": sums(groups[1][2])[3],
               "combinational logic": sums(groups[2][2])[3], "SRAMs, Liberty": sums(srams)[3],
               "SRAMs, stated": stated_w}
        body = []
        for key in ("clock network", "flops", "combinational logic", "SRAMs, Liberty", "SRAMs, stated"):
            value = own[key] + chip[key]
            body.append([key, mw(own[key]), mw(chip[key]), mw(value), pct(value, grand)])
        body.append(["total", mw(sum(own.values())), mw(sum(chip[k] for k in own)),
                     mw(sum(own.values()) + sum(chip[k] for k in own)), "100.0 %"])
        out.append("The whole chip by group (the top's own cells and the partitions at their runs' power):")
        out.append("")
        out.append(table(["group", f"{top} own", "partitions", "chip mW", "share"], body))
        out.append("")
        leak = sum(r[4] for r in rows) + chip["leakage"]
        out.append(f"Leakage of the chip: {leak * 1e3:.3f} mW (the top's cells and the partitions' leakage_power_mw).")
        out.append("")

    if d["notes"]:
        out += heading("Notes")
        out += [f"- {note}" for note in d["notes"]]
        out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="the sign-off run folder, e.g. build/signoff/slot_bank")
    parser.add_argument("netlist", help="the netlist the run was made from, e.g. build/slot_bank/final.v")
    parser.add_argument("limits", help="the limits toml with [power] macro_mw (includes are followed)")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="the sign-off run of a hardened partition cell, where the limits name no report")
    parser.add_argument("--out", help="write the tables here instead of stdout")
    args = parser.parse_args()
    command = "python3 checks/power_breakdown.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
    try:
        data = analyse(args)
        if not math.isfinite(data["difference"]) or abs(data["difference"]) > TOLERANCE_PCT:
            raise InputError(f"the total here, {data['grand'] * 1e3:.4f} mW, differs from the run's power_mw"
                             f" {data['figures']['power_mw']:.4f} mW by {data['difference']:+.4f} %"
                             f" (limit {TOLERANCE_PCT} %)")
        text = render(data, command)
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    else:
        sys.stdout.write(text + "\n")
    print(f"power_breakdown: {data['top']}: {data['grand'] * 1e3:.4f} mW here, power_mw"
          f" {data['figures']['power_mw']:.4f} mW, difference {data['difference']:+.5f} %", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
