#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import os
import sys

# View of each file by its name's ending: view, source files, command
VIEWS = [
    ("_pg.v", "netlist with supplies", ("odb",), "write_verilog -include_pwr_gnd"),
    (".v", "netlist", ("odb",), "write_verilog"),
    (".gds", "GDS", ("gds",), "copy"),
    (".lef", "abstract LEF", ("odb",), "write_abstract_lef"),
    ("_slow.lib", "Liberty SS", ("odb", "spef"), "write_timing_model"),
    ("_typical.lib", "Liberty TT", ("odb", "spef"), "write_timing_model"),
    ("_fast.lib", "Liberty FF", ("odb", "spef"), "write_timing_model"),
    (".spef", "SPEF SS, TT, FF", ("spef",), "copy"),
    ("_func.sdc", "SDC func", ("odb", "spef"), "write_sdc"),
    ("_shift.sdc", "SDC shift", ("odb", "spef"), "write_sdc"),
]

NOTES = [
    "The kit has one set of extraction rules, so the one SPEF of each level serves SS, TT and FF.",
    "The SRAM macros have typical views only. The eab_top Liberty reads them at every corner, "
    "so its SS and FF views are estimates.",
    "A budget that the source SDC counts from at_mean_arrival is written against the register clock pin "
    "nearest the mean arrival (-reference_pin), found on the final database with its SPEF. A budget against "
    "a clock that reaches no register counts from the clock's edge at its port.",
]


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view_of(name):
    for ending, view, sources, command in VIEWS:
        if name.endswith(ending):
            return view, sources, command
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--source", action="append", default=[], help="LEVEL=final database without its suffix")
parser.add_argument("files", nargs="+", help="files relative to the root, LEVEL/NAME")
args = parser.parse_args()

if os.path.exists(args.out):
    os.remove(args.out)

finals = dict(item.split("=", 1) for item in args.source)
problems = []

# Check the listed files
rows = []
for name in args.files:
    level = name.split("/")[0]
    path = os.path.join(args.root, name)
    found = view_of(name)
    if level not in finals:
        problems.append(f"{name} belongs to no level given with --source")
        continue
    if found is None:
        problems.append(f"{name} is no hand-off view")
        continue
    if not os.path.isfile(path):
        problems.append(f"{name} is missing")
        continue
    size = os.path.getsize(path)
    if size == 0:
        problems.append(f"{name} is empty")
        continue
    view, sources, command = found
    made_from = " + ".join(f"{finals[level]}.{suffix}" for suffix in sources)
    if name.endswith(".sdc"):
        mode = name[len(level) + len("/") + len(level) + 1:-len(".sdc")]
        command += f" of constraints/{level}_{mode}.sdc"
    rows.append((name, size, sha1(path), view, f"{made_from}, {command}"))
    print(f"handoff: {name} {size} bytes", flush=True)

# Check for files that the manifest would leave out
listed = set(args.files)
for level in finals:
    folder = os.path.join(args.root, level)
    if not os.path.isdir(folder):
        continue
    for entry in sorted(os.listdir(folder)):
        if f"{level}/{entry}" not in listed:
            problems.append(f"{level}/{entry} is in the hand-off but not in the manifest")

# Hash the final files
# A final file that changed after its views were written, or a copy that
# differs from its final file, means that the level was rebuilt during the
# hand-off.
sources = []
digests = {}
for level, final in sorted(finals.items()):
    for suffix in ("odb", "spef", "gds"):
        path = f"{final}.{suffix}"
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path} is missing or empty")
            continue
        digest = sha1(path)
        digests[path] = digest
        sources.append((level, path, os.path.getsize(path), digest))
        stamp = os.path.join(args.root, "hash", f"{path}.sha")
        if os.path.isfile(stamp) and open(stamp).read().split()[0] != digest:
            problems.append(f"{path} changed after its views were written")
for name, size, digest, view, made_from in rows:
    source = made_from.split(",")[0]
    if made_from.endswith(", copy") and source in digests and digests[source] != digest:
        problems.append(f"{name} differs from {source}")

if problems:
    for problem in problems:
        print(f"handoff: {problem}", file=sys.stderr)
    print(f"handoff: FAIL, {len(problems)} problems, no manifest written", file=sys.stderr)
    sys.exit(1)

# Write the manifest
written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
lines = ["Kalamazoo-EAB hand-off", "", f"commit   {args.commit}", f"written  {written}", "",
         "Final databases", ""]
path_width = max(len(source[1]) for source in sources) if sources else 0
for level, path, size, digest in sources:
    lines.append(f"{level:<9} {path:<{path_width}} {size:>11} {digest}")
lines += ["", "Files", ""]
name_width = max(len(row[0]) for row in rows)
view_width = max(len(row[3]) for row in rows)
lines.append(f"{'file':<{name_width}} {'bytes':>11} {'sha1':<40} {'view':<{view_width}} made from")
for name, size, digest, view, made_from in rows:
    lines.append(f"{name:<{name_width}} {size:>11} {digest} {view:<{view_width}} {made_from}")
lines += ["", "Notes", ""]
lines += [f"- {note}" for note in NOTES]

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"handoff: PASS, {len(rows)} files in {args.out}, commit {args.commit}", flush=True)
