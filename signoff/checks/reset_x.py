#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess

from common import CheckError, cell_library, fail, run, say, update_pending, write_without_physical_cells

CHECK = "reset_x"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", help="designs/NAME.json, for the RTL")
    parser.add_argument("--netlist", action="append", default=[], help="final netlist, top first")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    view = "netlist" if arguments.netlist else "rtl"
    key = f"reset_x_{arguments.level}_{view}"
    os.makedirs(arguments.out, exist_ok=True)

    def give_up(text):
        if arguments.pending:
            update_pending(arguments.pending, {key}, [(key, text)], CHECK)
        fail(CHECK, text)

    # Collect the sources
    if view == "rtl":
        if not arguments.design:
            give_up("no design file for the RTL")
        with open(arguments.design) as handle:
            sources = json.load(handle)["files"]
        if arguments.patch:
            copy = os.path.join(arguments.out, "rtl")
            shutil.rmtree(copy, ignore_errors=True)
            for path in sources:
                os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
                shutil.copy(path, os.path.join(copy, path))
            say(CHECK, f"applying {arguments.patch} to a copy in {copy}")
            result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(arguments.patch)],
                                    capture_output=True, text=True)
            print(result.stdout, end="")
            if result.returncode != 0:
                give_up(f"{arguments.patch} does not apply: {result.stderr.strip()}")
            sources = [os.path.join(copy, path) for path in sources]
    else:
        missing = [path for path in arguments.netlist if not os.path.exists(path)]
        if missing:
            give_up(f"not run: no final {arguments.level} netlist ({missing[0]})")
        sources = [write_without_physical_cells(path, os.path.join(arguments.out, f"netlist{index}.v"))
                   for index, path in enumerate(arguments.netlist)]
    for path in sources + arguments.model + [arguments.bench]:
        if not os.path.exists(path):
            give_up(f"no source {path}")
    say(CHECK, f"{arguments.level} {view}: {len(sources)} sources, bench {arguments.bench}")

    # Compile and run
    # The kit cells that the RTL instantiates come from the platform's
    # models, like the netlist's cells.
    try:
        cells = cell_library(os.path.join(arguments.out, "cells.v"))
    except CheckError as error:
        give_up(str(error))
    binary = os.path.join(arguments.out, "reset_x.vvp")
    top = os.path.splitext(os.path.basename(arguments.bench))[0]
    run(["iverilog", "-g2012", "-I", os.path.dirname(os.path.abspath(arguments.bench)), "-o", binary, "-s", top, cells, *arguments.model, *sources, arguments.bench],
        os.path.join(arguments.out, "iverilog.log"), CHECK)
    log = os.path.join(arguments.out, "vvp.log")
    run(["vvp", "-n", binary], log, CHECK, timeout=3600)

    # Read the bench's verdict
    unknown = []
    summary = None
    with open(log) as handle:
        for line in handle:
            if line.startswith("reset_x: unknown"):
                unknown.append(line.split("reset_x: ")[1].strip())
            elif line.startswith("reset_x: checked"):
                summary = re.search(r"checked (\d+) samples from cycle (\d+), (\d+) unknown", line)
            if line.startswith("reset_x") and len(unknown) <= 20:
                print(line, end="", flush=True)
    if summary is None:
        give_up(f"{arguments.level} {view}: the bench ended without its summary, see {log}")
    if unknown or summary.group(3) != "0":
        outputs = sorted({entry.split()[1] for entry in unknown})
        give_up(f"{arguments.level} {view}: {len(unknown)} unknown samples on {', '.join(outputs)}, "
                f"first {unknown[0]}")
    if arguments.pending:
        update_pending(arguments.pending, {key}, [], CHECK)
    say(CHECK, f"PASS {arguments.level} {view}: {summary.group(1)} samples, no output unknown")


if __name__ == "__main__":
    main()
