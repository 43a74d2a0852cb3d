#!/usr/bin/env python3
"""Setup and hold slack of a level's final timing at every corner, against the pending list."""

import argparse
import os
import re
import sys

LINE = re.compile(r"^(\w+) (-?[0-9]+(?:\.[0-9]+)?)$")
CHECKS = (("setup", "wns_ps"), ("hold", "hold_wns_ps"))
CORNER_KEY = re.compile(r"^(?:hold_)?wns_ps_(\w+)$")

# The timer gives a corner without a single timed path an infinite slack.
NO_PATH_PS = 1.0e9


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_pending(path, level):
    listed = {}
    if not os.path.isfile(path):
        return listed
    prefix = "final_slack.%s." % level
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith(prefix):
                listed[words[0][len(prefix):]] = words[1].strip() if len(words) > 1 else ""
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="every corner that the final stage times")
    parser.add_argument("--summary", help="default build/LEVEL/reports/final_summary.rpt")
    parser.add_argument("--pending", default=os.path.join("signoff", "pending"))
    args = parser.parse_args()
    summary = args.summary or os.path.join("build", args.level, "reports", "final_summary.rpt")

    try:
        figures = read_summary(summary)
    except (OSError, ValueError) as error:
        print("MISS report: %s" % error)
        print("FAIL: %s final slack, the summary can't be read" % args.level)
        return 1
    listed = read_pending(args.pending, args.level)

    misses = []
    pending = []
    timed = {match.group(1) for match in map(CORNER_KEY.match, figures) if match}
    for corner in sorted(timed - {corner.lower() for corner in args.corners}):
        misses.append("report: %s has figures at %s, which the check was not given" % (summary, corner.upper()))

    for check, key in CHECKS:
        slacks = {}
        for corner in args.corners:
            name = "%s_%s" % (key, corner.lower())
            if name not in figures:
                misses.append("report: no %s figure at %s (%s) in %s" % (check, corner, name, summary))
            elif figures[name] >= NO_PATH_PS:
                misses.append("report: no %s path timed at %s in %s" % (check, corner, summary))
            else:
                slacks[corner] = figures[name]
        if len(slacks) < len(args.corners):
            continue
        print("%s %s: %s" % (args.level, check, ", ".join("%s %.1f ps" % item for item in slacks.items())))

        # The stage's own worst over its corners must be one of them, or
        # it timed a corner that the check was not given.
        corner, worst = min(slacks.items(), key=lambda item: item[1])
        if key not in figures:
            misses.append("report: no %s line in %s" % (key, summary))
        elif abs(figures[key] - worst) > 0.05:
            misses.append("report: %s %.1f ps in %s is not the worst of %s (%.1f ps at %s)"
                          % (key, figures[key], summary, " ".join(args.corners), worst, corner))

        if worst < 0 and check in listed:
            pending.append("%s: %.1f ps at %s (%s)" % (check, worst, corner, listed[check]))
        elif worst < 0:
            misses.append("%s: %.1f ps at %s" % (check, worst, corner))
        elif check in listed:
            misses.append("pending: final_slack.%s.%s is listed, but %s meets at every corner"
                          % (args.level, check, check))

    judged = {check for check, _ in CHECKS}
    for check in sorted(set(listed) - judged):
        misses.append("pending: final_slack.%s.%s names no check of this script" % (args.level, check))

    for text in pending:
        print("PENDING %s" % text)
    for text in misses:
        print("MISS %s" % text)
    if misses:
        print("FAIL: %s final slack, %d miss%s" % (args.level, len(misses), "" if len(misses) == 1 else "es"))
        return 1
    print("PASS: %s final slack%s" % (args.level, ", with pending misses" if pending else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
