#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import subprocess

from common import fail, say, update_pending

CHECK = "flat_timing"
HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]

# Block-wide clk_core skew in ps
CLK_CORE_SKEW_BLOCK = 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, nargs=2, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--libs", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-spef")
    parser.add_argument("--partition-sdc", nargs=2, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--skew-limit", type=float,
                        help=f"clk_core skew limit in ps, {CLK_CORE_SKEW_BLOCK:.0f} when partitions are read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    key = "flat_timing"
    skew_limit = arguments.skew_limit
    if skew_limit is None and arguments.instances:
        skew_limit = CLK_CORE_SKEW_BLOCK

    # The whole block's skew has its own pending row, and a level timed
    # alone reports a missed skew under flat_timing.
    skew_key = "clk_core_skew_top" if arguments.instances else key

    def give_up(text):
        if arguments.pending:
            rows = [(key, text)]
            if skew_key != key:
                rows.append((skew_key, f"not measured: {text}"))
            update_pending(arguments.pending, {key, skew_key}, rows, CHECK)
        fail(CHECK, text)

    # Check the inputs
    if not os.path.exists(arguments.netlist):
        give_up(f"not run: no final {arguments.top} netlist ({arguments.netlist})")
    inputs = [arguments.spef, *arguments.sdc]
    if arguments.instances:
        inputs += [arguments.partition_netlist, arguments.partition_spef, *arguments.partition_sdc]
    for path in inputs:
        if not path or not os.path.exists(path):
            give_up(f"not run: missing input {path}")
    netlists = ([arguments.partition_netlist] if arguments.instances else []) + [arguments.netlist]

    # Time each mode and corner in its own sta session
    sessions = []
    for mode_index, mode in enumerate(MODES):
        for corner, libs in zip(CORNERS, arguments.libs):
            name = f"{mode}_{corner}"
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=arguments.top,
                               FLAT_PARTITIONS=" ".join(arguments.instances), FLAT_LIBS=libs,
                               FLAT_NETLISTS=" ".join(netlists), FLAT_SPEF=arguments.spef,
                               FLAT_PARTITION_SPEF=arguments.partition_spef or "",
                               FLAT_PARTITION_SDC=arguments.partition_sdc[mode_index] if arguments.instances else "",
                               FLAT_SDC=arguments.sdc[mode_index],
                               FLAT_REPORT=os.path.join(arguments.out, name))
            log = os.path.join(arguments.out, f"{name}.log")
            say(CHECK, f"{arguments.top}: sta {mode} at {corner} > {log}")
            with open(log, "w") as handle:
                process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit",
                                            os.path.join(HERE, "flat_timing.tcl")],
                                           stdout=handle, stderr=subprocess.STDOUT, env=environment)
            sessions.append((mode, corner, log, process))

    # Collect the results
    results = []
    skews = {}
    for mode, corner, log, process in sessions:
        try:
            status = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            give_up(f"sta timed out on {mode} at {corner}, see {log}")
        with open(log) as handle:
            text = handle.read()
        match = re.search(rf"flat_timing: result {mode} {corner} setup (\S+) tns (\S+) hold (\S+)", text)
        if status != 0 or match is None or re.search(r"^Error", text, re.M):
            give_up(f"sta failed on {mode} at {corner}, see {log}")
        setup, tns, hold = (float(value) for value in match.groups())
        results.append((mode, corner, setup, tns, hold))
        say(CHECK, f"{arguments.top}: {mode} {corner}: setup {setup:.1f} ps (TNS {tns:.1f}), hold {hold:.1f} ps")
        if mode != "func":
            continue
        skew = re.search(rf"flat_timing: skew func {corner} (\S+) late (\S+) \[(.*?)\] early (\S+) \[(.*?)\] "
                         rf"common (\S+) credit (\S+)", text)
        spread = re.search(rf"flat_timing: spread func {corner} (\S+) latest (\S+) \[(.*?)\] "
                           rf"earliest (\S+) \[(.*?)\]", text)
        if skew is None or spread is None:
            give_up(f"sta gave no clk_core skew at {corner}, see {log}")
        skews[corner] = (float(skew.group(1)), float(spread.group(1)), skew.groups()[1:], spread.groups()[1:])

    # Report
    print(f"\n{'mode':<8}{'corner':<8}{'setup ps':>10}{'TNS ps':>12}{'hold ps':>10}")
    for mode, corner, setup, tns, hold in results:
        print(f"{mode:<8}{corner:<8}{setup:>10.1f}{tns:>12.1f}{hold:>10.1f}")
    print()
    print("clk_core skew in func mode, late on one register, early on the other, common path removed")
    for corner, (skew, spread, (late, late_region, early, early_region, common, credit),
                 (latest, latest_region, earliest, earliest_region)) in skews.items():
        print(f"  {corner}: {skew:.1f} ps, late at {late} ({late_region}),")
        print(f"    early at {early} ({early_region}), {float(credit):.1f} ps credited at {common}")
        print(f"  {corner}: {spread:.1f} ps on late arrivals alone, {latest} ({latest_region})")
        print(f"    to {earliest} ({earliest_region})")
    print()

    # Judge
    rows = {}
    messages = []
    worst_setup = min(results, key=lambda result: result[2])
    worst_hold = min(results, key=lambda result: result[4])
    if worst_setup[2] < 0 or worst_hold[4] < 0:
        rows[key] = (f"worst setup {worst_setup[2]:.1f} ps ({worst_setup[0]}, {worst_setup[1]}), "
                     f"worst hold {worst_hold[4]:.1f} ps ({worst_hold[0]}, {worst_hold[1]})")
        messages.append(rows[key])
    worst_corner = max(skews, key=lambda corner: skews[corner][0])
    worst_skew, worst_spread = skews[worst_corner][:2]
    skew_text = f"{worst_skew:.1f} ps at {worst_corner} ({worst_spread:.1f} ps on late arrivals)"
    if skew_limit is None:
        say(CHECK, f"{arguments.top}: clk_core skew {skew_text}, not judged")
    elif worst_skew > skew_limit:
        skew_text = f"{skew_text}, limit {skew_limit:.1f} ps, missed"
        messages.append(f"clk_core skew {skew_text}")
        rows[skew_key] = skew_text if skew_key != key else "; ".join(messages)
    else:
        say(CHECK, f"{arguments.top}: clk_core skew {skew_text}, limit {skew_limit:.1f} ps, met")
    if arguments.pending:
        update_pending(arguments.pending, {key, skew_key}, list(rows.items()), CHECK)
    if messages:
        fail(CHECK, "; ".join(messages))
    say(CHECK, f"PASS {arguments.top}: worst setup {worst_setup[2]:.1f} ps, worst hold {worst_hold[4]:.1f} ps, "
               f"clk_core skew {worst_skew:.1f} ps")


if __name__ == "__main__":
    main()
