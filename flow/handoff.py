#!/usr/bin/env python3
"""Collect the hand-off views of one build into one folder, with a manifest of sizes and checksums."""

import argparse
import datetime
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

TOP = "lupine_iob"
PARTITIONS = ["slot_bank", "issue_engine"]
LEVELS = PARTITIONS + [TOP]
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
CHUNK = 1 << 22

# How each kind of file begins or ends, so that a view cut short fails
ENDINGS = {
    "gds": lambda head, tail: tail.endswith(b"\x00\x04\x04\x00"),
    "def": lambda head, tail: tail.rstrip().endswith(b"END DESIGN"),
    "lef": lambda head, tail: tail.rstrip().endswith(b"END LIBRARY"),
    "liberty": lambda head, tail: b"library (" in head and tail.rstrip().endswith(b"}"),
    "netlist": lambda head, tail: tail.rstrip().endswith(b"endmodule"),
    "spef": lambda head, tail: head.startswith(b"*SPEF"),
    "sdc": lambda head, tail: b"create_clock" in head,
}


# Where each level's build lies, and the name of its sign-off run: build/LEVEL and LEVEL, unless a release
# takes a level from elsewhere (an ECO's folder and configuration)
LEVEL_DIRS = {}
SIGNOFF_NAMES = {}


def level_dir(build, level):
    return LEVEL_DIRS.get(level, f"{build}/{level}")


def views(build):
    found = []

    def add(level, kind, name, source, note):
        found.append({"level": level, "kind": kind, "name": f"{level}/{name}", "source": source, "note": note})

    for partition in PARTITIONS:
        abstract = f"{level_dir(build, partition)}/abstract"
        add(partition, "gds", f"{partition}.gds", f"{level_dir(build, partition)}/final.gds", "routed and filled partition")
        add(partition, "lef", f"{partition}.lef", f"{abstract}/{partition}.lef",
            "abstract of the routed partition, the one the top was built on")
        for corner in CORNERS:
            add(partition, "liberty", f"{partition}_{corner}.lib", f"{abstract}/{partition}_{corner}.lib",
                f"timing view at {corner.upper()}, the one the top was built on")
    top = level_dir(build, TOP)
    add(TOP, "gds", f"{TOP}.gds", f"{top}/final.gds", "the top alone, with the partitions as empty cells")
    add(TOP, "gds", f"{TOP}_assembled.gds", f"{top}/assembled.gds",
        "the top with the partitions' GDS merged in")
    for level in LEVELS:
        add(level, "netlist", f"{level}.v", f"{level_dir(build, level)}/final.v",
            "final netlist, without filler and tap cells or supply nets")
        add(level, "def", f"{level}.def", f"{level_dir(build, level)}/final.def", "final DEF, routed and filled")
        for corner in CORNERS:
            add(level, "spef", f"{level}_{corner}.spef", f"{level_dir(build, level)}/final.spef",
                f"parasitics for {corner.upper()}: the level's one extraction, identical for every corner")
        for mode in MODES:
            add(level, "sdc", f"{level}.{mode}.sdc", f"constraints/{level}.{mode}.sdc", f"constraints of the {mode} mode")
    return found


# A derived file older than what it is built from belongs to another build
def build_order(build):
    pairs = []
    for partition in PARTITIONS:
        folder = level_dir(build, partition)
        odb = f"{folder}/final.odb"
        pairs.append((f"{folder}/final.gds", f"{folder}/final.def"))
        pairs.append((f"{folder}/abstract/{partition}.lef", odb))
        pairs += [(f"{folder}/abstract/{partition}_{corner}.lib", odb) for corner in CORNERS]
    for level in LEVELS:
        folder = level_dir(build, level)
        pairs += [(f"{folder}/final.{suffix}", f"{folder}/final.odb") for suffix in ("def", "v", "spef")]
    top = level_dir(build, TOP)
    pairs.append((f"{top}/final.gds", f"{top}/final.def"))
    pairs += [(f"{top}/assembled.gds", f"{level_dir(build, level)}/final.gds") for level in LEVELS]
    return pairs


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        while block := source.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def read_stamp(path):
    entries = {}
    threads = None
    with open(path) as stamp:
        for line in stamp:
            words = line.split()
            if len(words) == 2 and len(words[0]) == 64:
                entries[words[1]] = words[0]
            elif len(words) == 1:
                threads = words[0]
    return entries, threads


# Stamps and sign-off reports name files from the project's root, as build/...
def project_path(path, build):
    relative = os.path.relpath(path, build)
    return path if relative.startswith("..") else os.path.join("build", relative)


def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise OSError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def check(found, build, threads):
    problems = []
    for view in found:
        source = view["source"]
        if not os.path.isfile(source):
            problems.append(f"{view['name']}: {source} is missing")
            continue
        size = os.path.getsize(source)
        if size == 0:
            problems.append(f"{view['name']}: {source} is empty")
            continue
        with open(source, "rb") as data:
            head = data.read(4096)
            data.seek(max(0, size - 4096))
            tail = data.read()
        if not ENDINGS[view["kind"]](head, tail):
            problems.append(f"{view['name']}: {source} does not begin or end as a {view['kind']} file does (cut short?)")

    for derived, origin in build_order(build):
        if os.path.isfile(derived) and os.path.isfile(origin) and os.path.getmtime(derived) < os.path.getmtime(origin):
            problems.append(f"{derived} is older than {origin}, which it is made from")

    # Every final stage ran on the pinned thread count
    for level in LEVELS:
        stamp = f"{level_dir(build, level)}/final.sha"
        if not os.path.isfile(stamp):
            problems.append(f"{stamp} is missing, so the inputs of the {level} build are unknown")
            continue
        _, stamped = read_stamp(stamp)
        if stamped != threads:
            problems.append(f"{stamp} was stamped with {stamped} layout threads, and the pinned count is {threads}")

    # The partition views must be those that the top's final stage was stamped with
    stamp = f"{level_dir(build, TOP)}/final.sha"
    if not os.path.isfile(stamp):
        return problems
    entries, _ = read_stamp(stamp)
    for view in found:
        if view["kind"] not in ("lef", "liberty") or not os.path.isfile(view["source"]):
            continue
        recorded = entries.get(project_path(view["source"], build))
        if recorded is None:
            problems.append(f"{stamp} does not list {view['source']}")
        elif recorded != sha256(view["source"]):
            problems.append(f"{view['source']} is not the view that the top was built on ({stamp})")
    return problems


def level_record(build, level, hashes):
    record = {"level": level}
    folder = level_dir(build, level)
    stamp = f"{folder}/final.sha"
    _, record["stamp_threads"] = read_stamp(stamp)

    # Sources named in the synthesis and layout stamps that differ from the checkout now
    changed = set()
    for path in sorted(glob.glob(f"{folder}/*.sha") + glob.glob(f"{folder}/synth/*.sha")):
        entries, _ = read_stamp(path)
        for source, recorded in entries.items():
            if source.startswith("build/"):
                continue
            if not os.path.isfile(source) or sha256(source) != recorded:
                changed.add(source)
    record["sources_changed_since_build"] = sorted(changed)

    # The last sign-off run of the level, and whether it judged these files
    report = f"{build}/signoff/{SIGNOFF_NAMES.get(level, level)}/report.json"
    try:
        with open(report) as text:
            signoff = json.load(text)
        ours = {project_path(source, build): digest for source, digest in hashes.items()}
        inputs = {path: digest for path, digest in signoff["inputs"].items() if path in ours}
        record["signoff"] = {"report": report, "verdict": signoff["verdict"],
                             "judged": sorted(inputs),
                             "differs": sorted(path for path, digest in inputs.items() if ours[path] != digest)}
    except (OSError, ValueError, KeyError, AttributeError) as error:
        record["signoff"] = {"report": report, "verdict": None, "error": str(error)}
    return record


def collect(found, staging):
    hashes = {}
    first = {}
    for view in found:
        target = os.path.join(staging, view["name"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        source = view["source"]
        if source in first:
            # The three corners' SPEF are one file, so they are linked rather than copied
            os.link(first[source], target)
        else:
            digest = hashlib.sha256()
            with open(source, "rb") as data, open(target, "wb") as out:
                while block := data.read(CHUNK):
                    digest.update(block)
                    out.write(block)
            hashes[source] = digest.hexdigest()
            first[source] = target
        view["sha256"] = hashes[source]
        view["bytes"] = os.path.getsize(target)
    return hashes


def notes():
    return [
        "Parasitics: the kit has one set of extraction rules for every corner, so each level has one extraction"
        " (final.spef). Its SS, TT and FF files are that one extraction under three names, with one sha256;"
        " corner differences come from the Liberty views alone.",
        "Partition abstracts: the LEF and the SS, TT and FF Liberty views of each partition are the ones that the"
        " top's final stage was built on, checked against the sha256 in that stage's stamp (final.sha in the top's folder).",
        "Timing views: each Liberty view was written in its own session from the partition's functional SDC without"
        " its driving-cell line. The SRAM macros inside have a typical view only, derated by 10% both ways.",
        "SDC: every mode's SDC sources /opt/signoff/sdc.tcl for at_mean_arrival, which puts each port budget on the"
        " mean clock arrival at the level's registers. A reader without that file must set the reference pin itself.",
        "GDS: the top's own GDS holds the partitions as empty cells; the assembled GDS has them merged in.",
    ]


def write_manifest(staging, found, record):
    with open(os.path.join(staging, "MANIFEST.json"), "w") as out:
        json.dump({**record, "notes": notes(), "files": found}, out, indent=1)
        out.write("\n")

    lines = [f"Lupine-IOB hand-off views, release {record['release']}", ""]
    lines.append(f"Collected    {record['collected_utc']} from {record['build']}")
    lines.append(f"Git commit   {record['commit']}")
    dirty = record["dirty_paths"]
    lines.append(f"Dirty tree   {'yes, ' + str(len(dirty)) + ' paths' if dirty else 'no'}")
    lines += [f"             {path}" for path in dirty]
    lines.append(f"Threads      layout pinned at {record['layout_threads']} (PNR_THREADS), and every final stage ran on it")
    lines.append("")
    for level in record["levels"]:
        lines.append(f"Level {level['level']}")
        lines.append(f"  final stage stamped with {level['stamp_threads']} layout threads")
        changed = level["sources_changed_since_build"]
        lines.append(f"  sources changed since it was synthesized and laid out: {', '.join(changed) if changed else 'none'}")
        signoff = level["signoff"]
        if signoff["verdict"] is None:
            lines.append(f"  sign-off: no readable report ({signoff['report']})")
        else:
            if not signoff["judged"]:
                judged = "none of these files"
            elif signoff["differs"]:
                judged = "other versions of " + ", ".join(signoff["differs"])
            else:
                judged = "these files: " + ", ".join(signoff["judged"])
            lines.append(f"  sign-off: last run {signoff['verdict']} ({signoff['report']}), judged {judged}")
        lines.append("")
    lines.append("Notes")
    lines += [f"  {note}" for note in notes()]
    lines.append("")
    lines.append("Files")
    width = max(len(view["name"]) for view in found)
    for view in found:
        lines.append(f"  {view['name']:<{width}}  {view['bytes']:>12}  {view['sha256']}  {view['source']}")
    with open(os.path.join(staging, "MANIFEST"), "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--layout-threads", required=True, help="the pinned layout thread count")
    parser.add_argument("--release", required=True, help="the release that the views make up")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=FOLDER:RUN",
                        help="a level built outside build/LEVEL, and the name of its sign-off run")
    args = parser.parse_args()
    for entry in args.level:
        level, _, place = entry.partition("=")
        folder, _, run = place.partition(":")
        if level not in LEVELS or not folder or not run:
            parser.error(f"--level {entry}: give LEVEL=FOLDER:RUN for one of {', '.join(LEVELS)}")
        LEVEL_DIRS[level] = folder
        SIGNOFF_NAMES[level] = run

    found = views(args.build)
    problems = check(found, args.build, args.layout_threads)
    try:
        commit = git(".", "rev-parse", "HEAD").strip()
        dirty = [line[3:] for line in git(".", "status", "--porcelain").splitlines()]
    except OSError as error:
        problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        print(f"handoff: FAIL, {len(problems)} problems, nothing collected", file=sys.stderr)
        return 1

    staging = args.out + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    hashes = collect(found, staging)
    record = {
        "design": TOP,
        "release": args.release,
        "build": args.build,
        "level_folders": {level: level_dir(args.build, level) for level in LEVELS},
        "collected_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"),
        "commit": commit,
        "dirty_paths": dirty,
        "layout_threads": args.layout_threads,
        "levels": [level_record(args.build, level, hashes) for level in LEVELS],
    }
    write_manifest(staging, found, record)

    # Swapped in whole, so that a failed run leaves the last hand-off as it was
    previous = args.out + ".old"
    shutil.rmtree(previous, ignore_errors=True)
    if os.path.exists(args.out):
        os.rename(args.out, previous)
    os.rename(staging, args.out)
    shutil.rmtree(previous, ignore_errors=True)
    print(f"handoff: {len(found)} files in {args.out}, manifest {args.out}/MANIFEST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
