#!/usr/bin/env python3
"""Write the scan shift testbench of the assembled top: a pattern into every chain, checked at its output after the chain's length."""

import argparse
import re
import sys

# Top chains by level, as the interface specification numbers them: a
# partition's chain k is the top's chain first + k.
CHAINS = [
    ("slot_bank", 0), ("slot_bank", 6), ("slot_bank", 12), ("slot_bank", 18),
    ("issue_engine", 24), ("lupine_iob", 31),
]
CHAIN_COUNT = 34
CHAIN_LINE = re.compile(r"^chain (\d+) clock (\w+) length (\d+) head \S+ tail \S+$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\\\[\]]+)\s*;")


class InputError(Exception):
    pass


def chain_lengths(report):
    lengths = {}
    with open(report) as lines:
        for number, line in enumerate(lines, 1):
            match = CHAIN_LINE.match(line.strip())
            if not match:
                raise InputError(f"{report}:{number}: unparsed line: {line.strip()}")
            lengths[int(match.group(1))] = (int(match.group(3)), match.group(2))
    if not lengths:
        raise InputError(f"{report}: no chains")
    return lengths


def top_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if re.match(rf"^\s*module\s+{top}\b", line):
                inside = True
            elif inside and line.strip().startswith("endmodule"):
                break
            elif inside:
                match = PORT_LINE.match(line)
                if match:
                    width = 1 if not match.group(2) else int(match.group(3)) - int(match.group(4)) + 1
                    ports.append((match.group(1), match.group(5), width))
    if not ports:
        raise InputError(f"{netlist}: no ports of {top}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the top, for its ports")
    parser.add_argument("--chains", action="append", required=True, metavar="LEVEL=REPORT",
                        help="chain report of a level")
    parser.add_argument("--out", required=True, help="testbench file to write")
    parser.add_argument("--physical-from", action="append", default=[], metavar="NETLIST",
                        help="netlist whose tap, fill and decap cells get empty models")
    args = parser.parse_args()

    try:
        reports = dict(entry.split("=", 1) for entry in args.chains)
        lengths = {}
        for level, first in CHAINS:
            if level not in reports:
                raise InputError(f"no chain report for {level}")
            for chain, (length, clock) in chain_lengths(reports[level]).items():
                index = chain if level == "lupine_iob" else first + chain
                lengths[index] = (length, clock)
        if sorted(lengths) != list(range(CHAIN_COUNT)):
            raise InputError(f"chains found {sorted(lengths)}, expected 0 to {CHAIN_COUNT - 1}")
        ports = top_ports(args.netlist, "lupine_iob")
        physical = set()
        for netlist in args.physical_from:
            with open(netlist) as lines:
                physical.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:R|L|SL))\s", lines.read(), re.M))
    except (OSError, InputError, ValueError) as error:
        print(f"scan: {error}")
        return 1

    longest = max(length for length, clock in lengths.values())
    cycles = longest + 64
    held = {"rst_n": 1, "reg_rst_n": 1, "scan_en": 1, "test_mode": 1}
    lines = ["// Scan shift of every chain of the assembled top, written by checks/scan_shift.py",
             "`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append("    // Ports")
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        value = f" = {held[name]}" if name in held else (" = 0" if direction == "input" else "")
        lines.append(f"    {kind} {range_text}{name}{value};")
    lines += ["", "    lupine_iob dut ("]
    lines.append(",\n".join(f"        .{name}({name})" for direction, name, width in ports))
    lines += ["    );", ""]
    lines.append("    // Chain lengths, and the clock of each chain (0 clk, 1 reg_clk)")
    lines.append(f"    integer length [0:{CHAIN_COUNT - 1}];")
    lines.append(f"    reg pattern [0:{CHAIN_COUNT - 1}][0:{cycles - 1}];")
    lines.append(f"    integer mismatches [0:{CHAIN_COUNT - 1}];")
    lines += ["    integer chain;", "    integer cycle;", "    integer failed;", "    reg [31:0] lfsr;", ""]
    lines.append("    initial begin")
    for index in range(CHAIN_COUNT):
        lines.append(f"        length[{index}] = {lengths[index][0]};")
    lines += [
        "",
        "        // Pseudo-random pattern for each chain",
        "        lfsr = 32'hACE1_2468;",
        f"        for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin",
        "            mismatches[chain] = 0;",
        f"            for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "                pattern[chain][cycle] = lfsr[0];",
        "            end",
        "        end",
        "",
        "        // Shift: new bits at the falling edge, outputs read there too",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"            for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin",
        "                if (cycle >= length[chain]) begin",
        "                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ length[chain][0]))",
        "                        mismatches[chain] = mismatches[chain] + 1;",
        "                end",
        "                scan_in[chain] = pattern[chain][cycle];",
        "            end",
        "            #5 clk = 1; reg_clk = 1;",
        "            #5 clk = 0; reg_clk = 0;",
        "        end",
        "",
        "        // Verdict by chain",
        "        failed = 0;",
        f"        for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin",
        "            if (mismatches[chain] != 0) failed = failed + 1;",
        "            $display(\"chain %0d length %0d mismatches %0d %s\", chain, length[chain], mismatches[chain],",
        "                     mismatches[chain] == 0 ? \"PASS\" : \"FAIL\");",
        "        end",
        f"        $display(\"scan: %0d passed, %0d failed\", {CHAIN_COUNT} - failed, failed);",
        "        if (failed != 0) $error(\"scan: broken chains\");",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    # Cells without logic, which have no simulation model
    for master in sorted(physical):
        lines += ["", f"module {master};", "endmodule"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan: testbench for {CHAIN_COUNT} chains, longest {longest}, {cycles} cycles, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
