#!/usr/bin/env python3
"""Judge the flat timing reports of the assembled top against the specification's limits."""

import argparse
import re
import sys

LIMITS = {
    "clock_insertion_ps": 650.0,
    "partition_skew_ps": 60.0,
    "flat_skew_ps": 120.0,
    "tap_spread_ps": 20.0,
}

PARTITIONS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_engine"]

NUMBER = r"(-?[0-9.]+|none)"
LINES = [
    ("head", re.compile(r"^flat corner (\w+) mode (\w+) stage (\w+)$")),
    ("unannotated", re.compile(r"^unannotated_nets (\d+)$")),
    ("unannotated_driver", re.compile(r"^unannotated_driver (\S+)$")),
    ("design", re.compile(r"^design (setup|hold) wns (-?[0-9.]+|inf|-inf) tns (-?[0-9.]+)$")),
    ("registers", re.compile(r"^registers (setup|hold) worst (-?[0-9.]+|inf) failing (\d+)$")),
    ("boundary", re.compile(r"^boundary (\S+) (input|output) (setup|hold) endpoints (\d+) worst " + NUMBER
                            + r" failing (\d+) tns (-?[0-9.]+) between (\S*)$")),
    ("worst", re.compile(r"^worst (setup|hold) (-?[0-9.]+) (\S+) (\S+) (\S+)$")),
    ("clock", re.compile(r"^clock (\S+) flops (\d+) least (-?[0-9.]+) most (-?[0-9.]+)( mean (-?[0-9.]+))?$")),
    ("tap", re.compile(r"^tap (\S+) (-?[0-9.]+)$")),
    ("end", re.compile(r"^end$")),
]


class ReportError(Exception):
    pass


def parse(path):
    report = {"design": {}, "registers": {}, "boundary": [], "worst": [], "clock": {}, "tap": {}}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    for number, line in enumerate(text, 1):
        for kind, pattern in LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        groups = match.groups()
        if kind == "head":
            report["corner"], report["mode"], report["stage"] = groups
        elif kind == "unannotated_driver":
            report.setdefault("unannotated_drivers", []).append(groups[0])
        elif kind == "unannotated":
            report["unannotated"] = int(groups[0])
        elif kind == "design":
            report["design"][groups[0]] = float(groups[1])
        elif kind == "registers":
            report["registers"][groups[0]] = (float(groups[1]), int(groups[2]))
        elif kind == "boundary":
            report["boundary"].append({
                "inst": groups[0], "direction": groups[1], "check": groups[2], "endpoints": int(groups[3]),
                "worst": None if groups[4] == "none" else float(groups[4]), "failing": int(groups[5]),
                "between": groups[7]})
        elif kind == "worst":
            report["worst"].append((groups[0], float(groups[1]), groups[2], groups[3], groups[4]))
        elif kind == "clock":
            report["clock"][groups[0]] = (int(groups[1]), float(groups[2]), float(groups[3]))
        elif kind == "tap":
            report["tap"][groups[0]] = float(groups[1])
        elif kind == "end":
            report["complete"] = True
    for section in ("corner", "unannotated", "complete"):
        if section not in report:
            raise ReportError(f"{path}: no {section} line")
    for check in ("setup", "hold"):
        if check not in report["design"]:
            raise ReportError(f"{path}: no design {check} line")
        if check not in report["registers"]:
            raise ReportError(f"{path}: no registers {check} line")
    for inst in PARTITIONS:
        found = {(entry["direction"], entry["check"]) for entry in report["boundary"] if entry["inst"] == inst}
        if len(found) != 4:
            raise ReportError(f"{path}: boundary lines of {inst} missing")
        if inst not in report["tap"] or inst not in report["clock"]:
            raise ReportError(f"{path}: no tap or clock line of {inst}")
    for level in ("top", "flat"):
        if level not in report["clock"]:
            raise ReportError(f"{path}: no clock line of {level}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="flat timing reports, one per corner and mode")
    args = parser.parse_args()

    try:
        reports = [parse(path) for path in args.reports]
    except ReportError as error:
        print(f"flat: {error}")
        print("flat: FAIL")
        return 1
    seen = {(report["corner"], report["mode"]) for report in reports}
    wanted = {(corner, mode) for corner in ("SS", "FF") for mode in ("func", "shift")}
    if not wanted <= seen:
        print(f"flat: reports missing for {sorted(wanted - seen)}")
        print("flat: FAIL")
        return 1

    results = []

    def judge(name, value, limit, passed, where):
        results.append(passed)
        verdict = "PASS" if passed else "FAIL"
        print(f"{name} {value:.1f} (limit {limit}) {where} {verdict}")

    # Boundary paths, every corner and mode
    print("Paths between the levels (worst slack in ps, failing endpoints)")
    for report in reports:
        for entry in report["boundary"]:
            worst = "none" if entry["worst"] is None else f"{entry['worst']:.1f}"
            print(f"  {report['corner']} {report['mode']:5} {entry['inst']:8} {entry['direction']:6} "
                  f"{entry['check']:5} {entry['endpoints']:5} ends  worst {worst:>8}  failing {entry['failing']}"
                  f"  {entry['between']}")

    # Port paths count from a reference that sign-off takes over the top's
    # own registers, so they are shown here and judged by the top's own run.
    for check in ("setup", "hold"):
        worst = min((report["design"][check], report["corner"], report["mode"]) for report in reports)
        print(f"ports_and_registers_{check}_ps {worst[0]:.1f} at {worst[1]} {worst[2]} (shown only)")
    for check, name in (("setup", "flat_setup_ps"), ("hold", "flat_hold_ps")):
        worst = min((report["registers"][check][0], report["corner"], report["mode"]) for report in reports)
        boundary = [entry["worst"] for report in reports for entry in report["boundary"]
                    if entry["check"] == check and entry["worst"] is not None]
        judge(name, worst[0], ">= 0", worst[0] >= 0, f"at {worst[1]} {worst[2]}")
        if boundary:
            judge(f"boundary_{check}_ps", min(boundary), ">= 0", min(boundary) >= 0, "on every corner and mode")

    for report in reports:
        if report["mode"] != "func":
            continue
        corner = report["corner"]
        clocks = report["clock"]
        judge("unannotated_nets", report["unannotated"], 0, report["unannotated"] == 0, f"at {corner}")
        insertion = clocks["flat"][2]
        judge("clock_insertion_ps", insertion, LIMITS["clock_insertion_ps"],
              insertion <= LIMITS["clock_insertion_ps"], f"at {corner}")
        for inst in PARTITIONS:
            skew = clocks[inst][2] - clocks[inst][1]
            judge("partition_skew_ps", skew, LIMITS["partition_skew_ps"], skew <= LIMITS["partition_skew_ps"],
                  f"in {inst} at {corner}")
        flat_skew = clocks["flat"][2] - clocks["flat"][1]
        judge("flat_skew_ps", flat_skew, LIMITS["flat_skew_ps"], flat_skew <= LIMITS["flat_skew_ps"], f"at {corner}")
        taps = report["tap"]
        spread = max(taps.values()) - min(taps.values())
        arrivals = " ".join(f"{inst}={taps[inst]:.1f}" for inst in PARTITIONS)
        judge("tap_spread_ps", spread, LIMITS["tap_spread_ps"], spread <= LIMITS["tap_spread_ps"],
              f"at {corner} ({arrivals})")

    print("Worst paths")
    for report in reports:
        for kind in ("setup", "hold"):
            paths = sorted((path for path in report["worst"] if path[0] == kind), key=lambda path: path[1])
            for check, slack, levels, start, end in paths[:5]:
                print(f"  {report['corner']} {report['mode']:5} {check:5} {slack:8.1f} {levels:18} {start} -> {end}")

    passed = all(results)
    print(f"flat: {sum(results)} passed, {len(results) - sum(results)} failed")
    print("flat: PASS" if passed else "flat: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
