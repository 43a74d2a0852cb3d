#!/usr/bin/env python3
"""Peak memory of a command and everything it starts, and the swap in use while it runs."""

import argparse
import os
import subprocess
import sys
import time


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/status") as status:
                resident = next((line.split()[1] for line in status if line.startswith("VmRSS:")), "0")
        except (OSError, StopIteration, IndexError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        rss[int(entry)] = int(resident)
    total = 0
    largest = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        largest = max(largest, rss.get(pid, 0))
        stack += children.get(pid, [])
    return total, largest


def swap_used_kb():
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":")
            values[name] = int(value.split()[0])
    return values["SwapTotal"] - values["SwapFree"], values["MemTotal"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--every", type=float, default=5.0, help="seconds between samples")
    parser.add_argument("--log", required=True, help="file for one line per sample")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command")

    start = time.time()
    child = subprocess.Popen(args.command)
    peak = largest_peak = swap_peak = 0
    swap_start, total_kb = swap_used_kb()
    with open(args.log, "w") as log:
        while child.poll() is None:
            rss, largest = tree_rss_kb(child.pid)
            swap, _ = swap_used_kb()
            peak = max(peak, rss)
            largest_peak = max(largest_peak, largest)
            swap_peak = max(swap_peak, swap - swap_start)
            log.write(f"{time.time() - start:.0f} {rss} {largest} {swap}\n")
            log.flush()
            time.sleep(args.every)
    print(f"memory: {time.time() - start:.0f} s, exit {child.returncode}, peak {peak / 1048576:.1f} GB in all,"
          f" largest process {largest_peak / 1048576:.1f} GB, swap taken {swap_peak / 1048576:.1f} GB,"
          f" machine {total_kb / 1048576:.1f} GB", file=sys.stderr)
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
